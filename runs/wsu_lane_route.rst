Lane, clock tree to detailed route
==================================

The lane was taken from a fresh synthesis through floorplan, placement, the
clock tree, global route and detailed route with ``make route-lane``, on four
pinned cores. The placed lane has 102,876 instances, taps and the ten banks
included. Every stage met setup and hold at both corners, and the router ended
with no violations.

.. image:: wsu_lane_routed.png

Clock tree
----------

The tree was built from the clock pin at the south-east corner in 5 s, with
an insertion of 407.7 to 419.7 ps and 11.9 ps of skew. The timer put the
registers 74.5 ps apart with derates. All ten banks sit behind their wrappers'
gates, so no SRAM clock pin was taken off, and they came out between 428.1 and
439.3 ps against the registers' mean of 432.9 ps, so none was moved.

The repair after the tree met the 286 setup endpoints that failed once the
clocks were propagated and inserted 8,224 hold buffers. The step took 117 s.
Most hold fixes sit on scan inputs (``SI``), where one flop's output runs
straight into the next flop of its chain. Of the 5,470 pins that the hold
buffers drive after global route, 3,056 are scan inputs, 1,594 data inputs
and 820 other pins.

The figures below are from ``flow/stage_report.tcl``, which reads each saved
database at both corners with the constraints as after the tree::

  stage report: slow setup WNS 12.2 ps, hold WNS 13.3 ps
  stage report: fast setup WNS 148.9 ps, hold WNS 10.0 ps
  stage report: register clock arrival 415.0 to 439.9 ps (5% 430.9, 95% 434.8), 15409 pins

Global route
------------

Global routing used 30.5% of the tracks on M2 to M6. Thirteen gcell edges
ended one track over the capacity left after the platform's 25% reduction, and
none over the real track count. The tightest spot, at (88.9, 80.9) um in the
datapath, is at 108% of what the detailed router can fill. The repair with
global-route parasitics added 199 buffers and 1,704 hold buffers, and left
11.2 ps of setup slack and 10.05 ps of hold slack. The step took 38 s.

The congestion map from the route guides (blue unused, green half, red full,
white over, grey blocked) shows the busiest area below the bank row, where
the capture registers meet the datapath, and a patch at the south-east corner
around the clock and state pins:

.. image:: wsu_lane_congestion.png

::

  gcell 0.570 um, 483 x 214, layers M2 M3 M4 M5 M6
  whole die: mean use 0.290, gcells over 90% 72, over 100% 37

Detailed route
--------------

Detailed routing took 20 s. The first pass left 7,452 violations, and the
fifth none. The wire is 655,475 um long (M2 99,355, M3 188,114, M4 143,824, M5
133,563, M6 90,616 um).

With the routed wires extracted by the platform's rules and read at each
corner::

  stage report: slow setup WNS 16.9 ps, hold WNS 10.5 ps
  stage report: fast setup WNS 173.8 ps, hold WNS 5.1 ps
  stage report: register clock arrival 373.1 to 403.0 ps (5% 386.6, 95% 400.4), 15409 pins

.. list-table:: Lane by stage (propagated clocks)
   :header-rows: 1

   * - Figure
     - Tree
     - Global route
     - Detailed route
   * - parasitics
     - placement
     - global route
     - extracted
   * - setup WNS, SS (ps)
     - +12.2
     - +11.2
     - +16.9
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - hold WNS, worst corner (ps)
     - +10.0
     - +10.05
     - +5.1
   * - instances, no fill
     - 113,950
     - 115,309
     - 115,309
   * - design area (um2)
     - 19,269
     - 19,407
     - 19,407
   * - utilization
     - 58%
     - 59%
     - 59%
   * - router violations
     - not routed
     - not routed
     - 0

The tool's own lines are in ``tools/pnr_runs.rst``.

Open points
-----------

* The tree's insertion is about 140 ps longer than in the trial on the
  previous outline (258.5 to 275.4 ps), with eight levels. We did not find out
  why before the top was started.
* The tree and global-route repairs inserted 9,928 hold buffers in all, more
  than half of them for scan inputs. Stitching chains along the tree's leaves
  may save many of them, which was not tried.
* Hold at the fast corner fell from 10.0 ps to 5.1 ps between the tree and
  routing. It still meets, but the 10 ps margin did not survive extraction.
* Timing was read with the platform's extraction rules, not by sign-off, and
  no sign-off check was run on this layout.

Lane after the port and counter changes
---------------------------------------

The lane was synthesized and routed again with ``make route-lane`` after the
lane ports were driven from the buffers again and the status counters got a
reset register of their own. The flow and its settings were unchanged. The
whole target, synthesis included, took about 10 minutes while the top's
synthesis ran beside it.

The tree's insertion came out at 382.5 to 402.8 ps with 20.2 ps of skew. The
tree repair met 430 setup endpoints and inserted 8,616 hold buffers, the
global-route repair 1,439 more. Every stage met setup and hold, but the
detailed route ended with six violations, all on M5 at the lane's south edge
between neighbouring state pins (``wb_state[466]`` and ``wb_state[478]``,
``restore_state[436]`` and ``wb_state[430]``), of end-of-line spacing and
keep-out. These pins stand on every M5 track, so a wire that leaves one pin
can end too close to the next. The first netlist routed these pins clean.

.. list-table:: Lane by stage, second netlist (propagated clocks)
   :header-rows: 1

   * - Figure
     - Tree
     - Global route
     - Detailed route
   * - setup WNS, SS (ps)
     - +4.3
     - +9.0
     - +10.1
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - hold WNS, worst corner (ps)
     - +10.0
     - +10.1
     - +7.7
   * - instances, no fill
     - 114,063
     - 115,443
     - 115,443
   * - design area (um2)
     - 19,263
     - 19,377
     - 19,377
   * - router violations
     - not routed
     - not routed
     - 6

Global route left 26 gcell edges over the reduced capacity and none over the
real track count, with the tightest spot at 105%. The routed wire is
661,028 um.

We then placed ``restore_state`` and ``wb_state`` on every other M5 track,
which takes 61 um more of the south edge (the pins now reach about 107 um from
the west corner, and the floorplan check still passes all 17 targets). The
lane ran again from its floorplan to detailed routing in 4 min 50 s and routed
with no violations::

  stage report: slow setup WNS 14.5 ps, hold WNS 11.2 ps
  stage report: fast setup WNS 177.5 ps, hold WNS 6.8 ps
  stage report: register clock arrival 432.6 to 468.4 ps (5% 454.5, 95% 466.2), 15410 pins

.. list-table:: Lane at detailed route, second netlist
   :header-rows: 1

   * - Figure
     - State pins on every track
     - On every other track
   * - setup WNS, SS (ps)
     - +10.1
     - +14.5
   * - hold WNS, worst corner (ps)
     - +7.7
     - +6.8
   * - gcell edges over the reduced capacity
     - 26
     - 5
   * - wire (um)
     - 661,028
     - 620,040
   * - design area (um2)
     - 19,377
     - 19,392
   * - router violations
     - 6
     - 0

The register clock arrivals moved about 50 ps later with the new placement,
and the top has not yet been run on views of this lane.
