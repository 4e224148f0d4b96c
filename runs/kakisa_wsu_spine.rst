Top, spine congestion
=====================

The top's global route overflowed around the library in every earlier run
(:doc:`kakisa_wsu_clock_tree_route`, finding DR-1). We counted, on the placed
top, the nets whose pins lie on both sides of a vertical cut through the
spine, and looked at where the placer had put each unit. Then we took the top
through placement, tree and global route once for each change, on five
pinned cores, and read the overflow and the congestion map.

Cause
-----

Three things, in order of weight:

* The library data path. Each prefetch buffer took both the 640-bit read
  data and the 640-bit write data, so 1,280 nets reached all four corners of
  the spine, and the write data was picked from four held write-back states
  (2,560 nets) in the middle of the spine. About 5,500 nets crossed a cut
  through the library, against about 4,250 horizontal tracks there (M2, M4
  and M6 in the two 23 um bands, and M6 alone over the 84 um macros).
* The placer's default keep-out of 10 um around every macro, the lanes
  included, which left 3 um of each band above and below the library for
  cells. The buffers and merges were placed 60 to 150 um west and east of the
  library, away from the lanes' state pins that they serve.
* The macros' pin channels. The two macros of a pair put 530 pins into an
  8.64 um channel, which has fewer vertical tracks on M3, M5 and M7 than
  that.

Fixes
-----

* One 640-bit library data bus carries the write data in a write's access
  cycle and the read data in a read's landing cycle, and each side of the
  spine drives one write bus (:doc:`../doc/spec/library_protocol`). The top
  netlist fell from 42,081 to 37,536 cells.
* The keep-out follows the row halo (2.16 um and 1.08 um).
* The spine grows from 130 to 170 um, and the lanes become 293.856 x 113.940
  um so that the die stays at 1.5:1 (599.640 x 399.800 um).
* The library pairs get 30 um channels and stand 55 um apart, over the span
  of the lanes' state pins.

Runs
----

Each row changes one thing against the row above it. The first three rows
had the old library netlist; the 170 um rows before the real outline moved
the lanes apart without reshaping them. Every experiment used lane timing
views from an earlier lane, whose clock insertion did not match the top's
tree, so the tree step added 12,800 to 14,700 hold buffers and the timing of
these runs was not judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Library netlist
     - Pin channels
     - Overflow (tracks)
     - Die over capacity
     - Wirelength (m)
   * - CI on 3875fc7
     - 130
     - two data buses
     - 8.64 um, packed
     - 633,939
     - 21%
     - not read
   * - keep-out at the row halo
     - 130
     - two data buses
     - 8.64 um, packed
     - 560,000
     - 21%
     - 3.09
   * - spine 170 (lanes moved apart)
     - 170
     - two data buses
     - 8.64 um, packed
     - 236,001
     - 9%
     - 2.50
   * - channels 21.6 um
     - 170
     - two data buses
     - 21.6 um, packed
     - 156,225
     - 7%
     - 2.66
   * - one data bus
     - 170
     - one data bus
     - 21.6 um, packed
     - 51,986
     - no warning
     - 2.31
   * - one data bus, spine 130
     - 130
     - one data bus
     - 21.6 um, packed
     - 224,102
     - 10%
     - 2.33
   * - reshaped lanes, 599.64 x 399.8 um die
     - 170
     - one data bus
     - 21.6 um, packed
     - 70,920
     - no warning
     - 2.60
   * - pairs spread over 300 um
     - 170
     - one data bus
     - 30 um, 55 um apart
     - 44,710
     - no warning
     - 2.63
   * - placement density 0.40
     - 170
     - one data bus
     - 30 um, 55 um apart
     - 41,651
     - no warning
     - not read

"Die over capacity" is the router's share of the die whose demand exceeds
what detailed routing can fill, as its warning gives it. From the one-bus
library on, the router gave no such warning.

The lanes' state pins of the "one data bus" runs were packed on every M5
track (61 um), those of the reshaped lanes on every other track (123 um), so
the two rows differ in more than the die.

Layout on the routed lane's views
---------------------------------

This run was made locally and again by CI on a clean clone of 253f74e, with
the same figures.

With the lane's final views (setup +8.7 ps, its clock insertion 379 ps on
average at SS) and the pairs spread as above, the top went through
placement, tree, global and detailed route on four pinned threads. The tree
step added 6,832 hold buffers, against 12,800 to 14,700 on the stale views::

  stage report: slow setup WNS -2.8 ps, hold WNS 22.9 ps
  stage report: fast setup WNS 145.4 ps, hold WNS 3.1 ps
  stage report: register clock arrival 640.8 to 710.1 ps (5% 654.4, 95% 707.5), 11489 pins
  stage report: block clock pin u_lane0/clk at 253.4 ps

The lanes' registers land about 379 ps after their pins, at about 625 to
635 ps, against 654 to 708 ps for the top's. The global route overflowed by
33,553 tracks, with no warning that it would not close. The detailed route
came down from 16,184 violations to 86, where the router stopped because the
count no longer fell. Further calls from the wires it left gave 37, then 9,
and ended with three shorts on M6 at the east (pin) edge of the
middle pair's west macro::

  route: further call 1 with 86 violations left
  route: further call 2 with 37 violations left
  route: further call 3 with 9 violations left
  route: 3 violations after 3 further calls

Extraction refuses a layout with shorts, so the route's stage report reads
placement estimates, and the finish stage, GDS and sign-off of the top were
not run.

Tried and dropped, each on the same netlist and lane views:

.. list-table::
   :header-rows: 1

   * - Change
     - Global route overflow
     - Router violations after the first call
   * - as kept (M6 straps over the macros, pairs centred)
     - 33,553
     - 86
   * - M6 straps taken off the library macros
     - 25,278
     - about 270, not falling
   * - pairs 80 um apart
     - 38,098
     - about 400, not falling
   * - half of M6 held back over the macros in the global route
     - 49,243
     - 123, then 1,211 after taking up the violating nets' wires
   * - no macros at the die centre (two pairs west, one east)
     - 72,853
     - 758, then 1,646

Taking up the wires of the nets in violations before each further call made
the count grow in every trial, so the further calls start from the wires as
they are.

Open points
-----------

* The global route still overflows by 33,553 tracks, in the bands south of
  the middle pair and along the lanes' state pins.
* Three shorts remain at the middle pair's pin edge. The crowding there is
  the two side write buses, the library data drivers and the soft-bit bus,
  which all cross over the middle pair on M6.
* The timing of the routed top was read on placement estimates only.
