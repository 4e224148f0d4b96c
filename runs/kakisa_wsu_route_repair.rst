Top, route repair and timing repair on the routed database
==========================================================

The top's detailed route stalled at three shorts on M6 where the middle
library pair's west macro puts its read-data pins, at its lower corner
(x 284.7 to 285.0 um, y 158 to 161 um). The router's own further calls had
taken the count from 86 to 3 (:doc:`kakisa_wsu_spine`). We then took the
routed database through two repairs, both scripted stages after the route
stage, and read its timing on extracted wires for the first time.

Route repair
------------

The violations were shorts between a read-data pin's way up to M7 and M6
wires of repair buffers passing over the macro's edge::

  violation type: Short
    srcs: net:_016246_ net:net12104
    bbox = (284.6610, 158.0800) - (284.9630, 158.1120) on Layer M6

Each was tried on the routed database, on four threads:

.. list-table::
   :header-rows: 1

   * - Try
     - Violations after
   * - the router's window solver alone
     - 3
   * - wires of the 163 nets within 2 um taken up and routed again
     - 15
   * - wires of the 438 nets within 5 um taken up and routed again
     - 61
   * - a further call that lets wires leave the tracks
     - 3 to 16, stopped
   * - a further call with router seed 1
     - 4 to 10, stopped
   * - a further call with router seed 2
     - 0, in 72 s

``flow/kakisa_wsu/route_eco.tcl`` now makes up to three such calls with
seeds 2, 3 and 4 on the route stage's last database, and ends at the first
clean report. In the run on commit 3d26216 the first call ended clean.

Timing on extracted wires
-------------------------

Extraction of the clean route gave setup -348.1 ps at SS (TNS -151,801 ps)
and hold -8.3 ps at FF, against -2.8 ps after the tree on placement
estimates. The global route had been run without its repair while it could
not route. The worst paths are the library data bus into the macros' write
data and into the prefetch buffers, where small cells drive long wires
around the library::

  u_host.host_cmd_data[360]/QN       24.0 fF  218 ps
  _045804_/Y (OA332x1)               41.9 fF  238 ps
  load_slew34867/Y (BUFx3)           55.5 fF   53 ps, 77 ps of wire after it
  u_library.u_array.g_macro[2].u_macro.u_macro/wd_in[104]    slack -348.1 ps

Three repairs were tried:

* The repair on global-route parasitics, with its noise cures on, buffered
  30,198 nets over the macros (54,396 buffers), took the overflow from
  33,553 to 135,129 tracks and stopped at -225 ps. No limit asks for those
  cures.
* The same with noise cures off and area priced low added 2,579 buffers and
  reached -77.9 ps on global-route parasitics, worst on capture port paths.
  Its overflow rose to 41,011 tracks, and its detailed route swung between
  112 and 688 violations after 45 minutes, so it was stopped and dropped.
* A repair on extracted wires after the route repair, with noise cures off
  and area priced low, reroutes after each round and takes back rounds that
  route worse. This one is kept (``tools/pnr_timing_eco.tcl``).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Pins at or over slew and load limits
   * - before
     - -348.1
     - -151,801
     - -8.3 (FF)
     - 989
   * - 1
     - -347.9
     - -160,008
     - +5.3
     - 989
   * - 2
     - -336.8
     - -154,894
     - +5.3
     - 555
   * - 5 (last kept)
     - -334.3
     - -154,289
     - +5.3
     - 346

The finish stage on that database (commit 6a74101, local build on four
pinned threads) reports::

  stage report: slow setup WNS -334.4 ps, hold WNS 11.7 ps
  stage report: fast setup WNS -36.1 ps, hold WNS 5.4 ps
  final check: router violations 0
  final check: PASS

What is open
------------

Setup at SS misses by 334 ps on the library data bus. The repair on routed
wires changes few cells a round in the crowded spine, and the repair that
reached -78 ps could not be routed. Two ideas were not tried: a register
stage on the bus near the macros, and the global-route repair on a floorplan
with more room around the library. The 346 pins over slew
and load limits are left to the sign-off run's electrical check.
