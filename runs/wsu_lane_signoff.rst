Lane to GDS and sign-off
========================

The lane now goes from its routed database to GDS with ``make final-lane``.
The stock finish stage runs on ``5_route.odb`` (fill, which ASAP7 skips, the
final report with extraction, and the GDS merge), and the final DEF and GDS
are copied to ``build/wsu_lane/flow/final.def`` and ``final.gds``, where
sign-off reads them. The stage restarts from the routed database, because the
finish and view scripts are no longer inputs of the floorplan. After the
finish, ``flow/wsu_lane/final_check.tcl`` counts antenna violations on the
final database and the markers in the detailed router's last report, and
fails on either.

The views are written by ``make abstract-lane`` from ``6_final.odb`` and its
extracted SPEF, one corner a session, from the final constraints without
``set_driving_cell``. The kit has one set of extraction rules, so every
corner reads the same SPEF.

.. image:: wsu_lane_final.png

First run
---------

The first run took the lane as routed on the 275.232 x 121.500 um outline
(setup +14.0 ps at SS, hold +7.8 ps at FF by the stage report) to GDS in
50 s, and its views in 35 s. The final check passed::

  final check: antenna violations 0 (0 layers with antenna rules)
  final check: router violations 0

The technology LEF has no antenna rules, so the antenna count cannot fail on
this kit. The router count was seen to fail on an older report with six
markers.

A whole sign-off run was started on this layout. It was stopped by the
machine's out-of-memory killer after 80 minutes, with drc, gatesim,
mutants, clocks, sdc, constrained and exceptions still open. By then these
checks had failed::

  FAIL  structure    4 of 6 items passed, 111 s
          fail latch: 40 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
          fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cfg_cold_phase[10], ...
  FAIL  crossings    5 of 7 items passed, 766 s
          fail unlisted/capture: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage1 (clk).
  FAIL  electrical   24 of 25 items passed, 4113 s
          fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], scan_out[11], ...
  FAIL  ir           1 of 2 items passed, 4890 s
          fail drop/VDD: 0.41095 % (at most 0.4), 2.59 mV at u_correlator.beat_minus[1][3][1]$_DFF_P_ (4.968, 92.61)

Slack, routing, LVS, equivalence, the bench and coverage passed. Setup was
+19.2 ps at SS and hold +8.7 ps at FF in ``func``.

Diagnosis and fixes
-------------------

* The 40 latches are the lockup latches that end the scan chains. They are
  now listed under ``[[allow]]``.
* Of the 16 unread inputs, eight are the low four bits of the integer offset
  (``restore_state[573:570]`` and ``cfg_cold_phase[13:10]``), since pass 1
  takes from the offset only whether it is 16 or more, and eight are the
  flags byte of the restored state (``restore_state[639:632]``), which is
  written back and never read. Both are listed with their reasons.
* The reset crossing had an entry for ``func`` alone. The lane's reset goes
  through the same synchronizer in every mode, so the entry now covers
  ``capture`` and ``mbist`` too.
* The stock flow buffers the ports before global placement, and the chains
  are stitched after it, so 12 scan outputs were driven straight by their
  lockup latch. The stitching now puts a buffer beside each scan output pin
  and marks it don't-touch, so that later repairs do not remove it.
* The drop map (worst drop per 25 x 10 um tile) showed the lane at 1.0 to
  1.4 mV almost everywhere and 2.4 to 2.6 mV in the strip between the west
  core edge and the first bank's halo. Only rows about 5 um long are left
  there, and their rails meet the M5 straps on one side alone. Global
  placement is now kept out of both edge strips by soft blockages (the end
  caps and taps stand in them), and the rows there hold fill and decap only.

The scan wiring target was measured on the same layout at 12.76% of the
routed signal wire (82,370 of 645,449 um). Of that, the scan enable tree took
32,576 um, the scan-only branches of nets that also feed logic 39,791 um and
scan-only nets 10,003 um. The chains were stitched in serpentines over bands
of 48 rows (12.96 um), so each step from flop to flop crossed the band
height. With bands of 8 rows (2.16 um) a trial route on the new outline gave
10.14%, with 9,972 hold buffers in place of 11,208, so 8 rows is now the
setting.

Meanwhile the lane's outline changed to 293.856 x 113.940 um for a wider
spine, and the capture inputs got 30 ps of hold margin, so the lane was run
again from its floorplan with the fixes above.

Second run
----------

``make final-lane abstract-lane`` ran the whole lane from the floorplan in
5 min 36 s. The router ended with no violations after five passes (594, 158,
59, then 0). Global route used 29.4% of the tracks, with 19 gcell edges over
the reduced capacity and none over the real track count::

  stage report: slow setup WNS 8.7 ps, hold WNS 6.5 ps
  stage report: fast setup WNS 179.2 ps, hold WNS 3.4 ps
  stage report: register clock arrival 388.7 to 420.5 ps (5% 405.4, 95% 417.2), 18003 pins

The project's targets, from ``make check-targets-lane`` on the final
database and its SPEF::

  TARGET wsu_lane slvt-share: 9.5% of cells at routing (11280 of 118704), limit 28%: PASS
  TARGET wsu_lane hold-buffer-area: 5.41% of cell area at routing (11274 buffers, 915.04 of 16903.0 um2), limit under 7%: PASS
  TARGET wsu_lane scan-wiring: 9.95% of routed signal wirelength (62193 of 625280 um; ...), limit under 4%: MISS

The worst clock-network slew over the four modes at both corners was
55.9 ps (capture, SS). The lane's constraints set no clock-path slew limit,
so that figure is not judged by the script.

Clock insertion
---------------

The top balances its tree against the lane's clock pin, so the insertion
from that pin to the lane's registers is read in each view session, with the
routed wires and without the port's driving cell (17,973 register pins, late
arrivals, derates included):

.. list-table::
   :header-rows: 1

   * - Corner
     - 5% (ps)
     - Mean (ps)
     - 95% (ps)
     - Range (ps)
   * - SS
     - 371.1
     - 378.9
     - 382.9
     - 367.5 to 391.4
   * - TT
     - 271.1
     - 276.1
     - 280.3
     - 268.0 to 285.1
   * - FF
     - 212.2
     - 216.8
     - 221.5
     - 207.0 to 224.2

Early arrivals are 54 ps (SS) and 30 ps (FF) shorter. The stage report's
arrivals are about 30 ps later, because it keeps the port's driving cell.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - outline (um)
     - 275.232 x 121.500
     - 293.856 x 113.940
   * - setup WNS, SS, stage report (ps)
     - +14.0
     - +8.7
   * - hold WNS, worst corner, stage report (ps)
     - +7.8
     - +3.4
   * - hold buffers (share of cell area)
     - 11,208 (5.38%)
     - 11,274 (5.41%)
   * - scan wiring (share of routed signal wire)
     - 12.76%
     - 9.95%
   * - routed signal wire (um)
     - 645,449
     - 625,280
   * - router violations
     - 0
     - 0

Sign-off of the second run
--------------------------

A whole ``make signoff-lane`` ran on the second layout. Every check that has
reported so far passed, the four that failed on the first layout included::

  PASS  structure    6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  PASS  electrical   25 of 25 items passed
  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed

Setup was +13.0 ps at SS and hold +4.1 ps at FF in ``func`` and ``mbist``.
The worst static drop on VDD was 1.71 mV (0.27% against the lane's 0.4%),
at a clock buffer in the datapath, and no 25 x 10 um tile was above 2 mV.
The whole run was then stopped by the out-of-memory killer after 70 minutes,
as on the first layout, while other jobs on the machine held about 20 GB.
The checks that had not reported were run again by group with ``--only``,
each into a folder of its own (``build/signoff/wsu_lane.rest``,
``.gatesim`` and ``.mutants``)::

  PASS  gatesim      18 of 18 items passed, 770 s

  PASS  mutants      2 of 2 items passed, 1228 s
  PASS  drc          3 of 3 items passed, 2159 s

The drc check ran the flow's deck on 72 of the die's 360 windows and left
31,874 markers in ten rules that stock blocks break too. The clocks, sdc,
constrained, exceptions, goals, levels and record checks were still running
in ``build/signoff/wsu_lane.rest`` after an hour, in the timing audit, and
had not reported when this was written, so this layout has no whole sign-off
verdict yet.

Open points
-----------

* No whole sign-off run has reached its verdict. Both were stopped by the
  out-of-memory killer, and the clocks, sdc, constrained, exceptions, goals,
  levels and record checks are unchecked on this layout. There is no
  ``runs/signoff.csv`` yet for the record check.
* Scan wiring misses its target. The scan enable tree alone is 5.2% of the
  signal wire, so chains of no length would still miss. It stays in
  ``signoff/pending``.
* Hold at FF is down to +3.4 ps by the stage report, with the capture
  inputs' new 30 ps margin. A top that times the lane flat was seen 4 to
  6 ps worse than the lane alone elsewhere.
* The views leave out the false setup path to ``scan_out``, which has a
  ``-to``, so they time scan outputs at the core clock and are too tight
  there.
* The synthesized netlist was kept from before the capture hold change
  (``make -o``). That change only moves a minimum input delay.
* The first run's hold and setup figures, the drop map and the trial with
  8-row bands were read on different outlines, so the scan wiring gain is
  not a like-for-like figure.

Whole run on the final lane
---------------------------

A whole run (``signoff run signoff/wsu_lane.toml -j 2 --record``) was
started at 16:53 UTC on the final lane of 253f74e, on four pinned cores
with two checks at a time, which kept it within the machine's memory beside
the top's layout runs.
It ended after 5 hours 18 minutes with the verdict::

  PASS  lvs          7 of 7 items passed, 304 s
  PASS  ir           2 of 2 items passed, 2715 s
  PASS  electrical   25 of 25 items passed, 3892 s
  PASS  slack        72 of 72 items passed, 3900 s
  PASS  gatesim      18 of 18 items passed, 5044 s
  PASS  drc          3 of 3 items passed, 6122 s
  PASS  mutants      2 of 2 items passed, 6870 s
  PASS  exceptions   3 of 3 items passed, 19053 s
  PASS  constrained  33 of 33 items passed, 19055 s
  PASS  clocks       20 of 20 items passed, 19055 s
  PASS  sdc          42 of 42 items passed, 19058 s
  SIGNOFF PASS wsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The others that passed are lock, design, size, structure, placement,
crossings, equiv, grid, power, macros, coverage, rtl, routing, bench,
parasitics, corners and goals. The constraint audits of the four modes took
most of the time, on one thread each. The run wrote its 14 figures to
``runs/signoff.csv``, which the record check of later runs compares
against. The DRC deck ran on 72 of the die's 360 windows, as the command
draws them, and the timing views of the lane's fakeram7_128x64 macros are
typical only, so paths through them are estimates. The lane's scan wiring
share, measured by the project's own script, still misses (9.95%).

Whole run on the final lane of 2588a0a
--------------------------------------

A whole run (``signoff run signoff/wsu_lane.toml -j 4 --record``) was started
at 17:02 UTC on the final lane built from 2588a0a (the lane of the X-4 capture
scale and the nearest-neighbour chain order), pinned to eight cores. It ended
after 2 hours 12 minutes with the verdict::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  macros       7 of 7 items passed, 425 s
    PASS  crossings    7 of 7 items passed, 530 s
    PASS  power        3 of 3 items passed, 1351 s
    PASS  bench        12 of 12 items passed, 1466 s
    PASS  parasitics   3 of 3 items passed, 1537 s
    PASS  electrical   25 of 25 items passed, 1539 s
    PASS  slack        72 of 72 items passed, 1545 s
    PASS  corners      17 of 17 items passed, 1545 s
    PASS  routing      6 of 6 items passed, 1606 s
    PASS  ir           2 of 2 items passed, 1734 s
    PASS  coverage     3 of 3 items passed, 1967 s
    PASS  gatesim      18 of 18 items passed, 2115 s
    PASS  rtl          7 of 7 items passed, 2378 s
    PASS  drc          3 of 3 items passed, 2656 s
    PASS  mutants      2 of 2 items passed, 3094 s
    PASS  exceptions   3 of 3 items passed, 7911 s
    PASS  constrained  33 of 33 items passed, 7912 s
    PASS  clocks       20 of 20 items passed, 7913 s
    PASS  sdc          42 of 42 items passed, 7916 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_slot_cycles=1509 synth_cells=1.0001e+05 die_area_um2=33482 core_area_um2=33038 cell_area_um2=16783 wire_length_um=6.3042e+05 power_mw=52.677 period_ns=0.714 setup_slack_ns=0.008402 hold_slack_ns=0.008487 timed_endpoints=1.4963e+05 exceptions=12 excepted_endpoints=88 max_delays_ns=0.714
    SIGNOFF PASS wsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its 14 figures to ``runs/signoff.csv`` in place of those of the
lane of 253f74e: setup +8.4 ps and hold +8.5 ps, 52.677 mW, 16,783 um2 of
cells and 630,422 um of wire. The lane's timing views of fakeram7_128x64 are
typical only, so paths through those macros are estimates, as before.

Whole run on the repaired lane
------------------------------

The lane of the repaired RTL (lane commit 6f646ce), laid out on cb26aa2 with
setup +7.2 ps at SS and hold +8.5 ps at FF by the stage report, went
through a whole run with ``--record`` (12:50 to 15:48, beside the top's
layout trials and the project's gate-level checks)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  crossings    7 of 7 items passed, 843 s
    PASS  coverage     3 of 3 items passed, 1371 s
    PASS  electrical   25 of 25 items passed, 2055 s
    PASS  parasitics   3 of 3 items passed, 2058 s
    PASS  slack        72 of 72 items passed, 2071 s
    PASS  corners      17 of 17 items passed, 2076 s
    PASS  power        3 of 3 items passed, 2124 s
    PASS  macros       7 of 7 items passed, 2124 s
    PASS  routing      6 of 6 items passed, 2536 s
    PASS  ir           2 of 2 items passed, 2679 s
    PASS  bench        12 of 12 items passed, 2742 s
    PASS  rtl          7 of 7 items passed, 2842 s
    PASS  gatesim      18 of 18 items passed, 3063 s
    PASS  drc          3 of 3 items passed, 3595 s
    PASS  mutants      2 of 2 items passed, 4139 s
    PASS  exceptions   3 of 3 items passed, 10730 s
    PASS  clocks       20 of 20 items passed, 10732 s
    PASS  constrained  33 of 33 items passed, 10732 s
    PASS  sdc          42 of 42 items passed, 10736 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_slot_cycles=1509 synth_cells=1.0098e+05 die_area_um2=33482 core_area_um2=33038 cell_area_um2=17469 wire_length_um=6.2049e+05 power_mw=52.794 period_ns=0.714 setup_slack_ns=0.003558 hold_slack_ns=0.008782 timed_endpoints=1.4963e+05 exceptions=12 excepted_endpoints=88 max_delays_ns=0.714
    SIGNOFF PASS wsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its 14 figures to ``runs/signoff.csv`` in place of those of
2588a0a: setup +3.6 ps and hold +8.8 ps, 52.794 mW, 17,469 um2 of cells and
620,493 um of wire. Two mutants survive as before (a BIST fail bit and a
pass-number compare). A third, in the control draw, turns ``state ==
ST_WRITE`` into a constant in the slot-end condition. Since ``wb_ready`` now
counts only while ``wb_valid`` is high, and ``wb_valid`` is high exactly
while the sequencer is in ``ST_WRITE``, that mutant changes no behaviour at
the ports, so no test can kill it.

Whole run on the rebuilt lane
-----------------------------

The lane was rebuilt from a clean build folder on b5f47e0 (its inputs are
those of cb26aa2) and reproduced the stage report exactly: setup +7.2 ps at
SS and +182.6 ps at FF, hold +16.9 and +8.5 ps, no router violation. A whole
run (``signoff run signoff/wsu_lane.toml -j 6 --record``, on seven pinned
cores beside a top layout trial and a partial run of the top) started at
14:10 UTC on 2026-12-27 and ended after 2 hours 24 minutes::

    PASS  bench        15 of 15 items passed, 1458 s
    PASS  mutants      2 of 2 items passed, 2565 s
    PASS  exceptions   3 of 3 items passed, 8633 s
    PASS  clocks       20 of 20 items passed, 8634 s
    PASS  sdc          42 of 42 items passed, 8636 s
    figures: bench_slot_cycles=1509 synth_cells=1.0098e+05 die_area_um2=33482 core_area_um2=33038 cell_area_um2=17469 wire_length_um=6.2049e+05 power_mw=52.794 period_ns=0.714 setup_slack_ns=0.003558 hold_slack_ns=0.008782 timed_endpoints=1.4963e+05 exceptions=12 excepted_endpoints=88 max_delays_ns=0.714
    SIGNOFF PASS wsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its bench now ran all twelve lane runs, the three tests of the repaired port
rules among them. The figures equal those of the run before, so
``runs/signoff.csv`` is unchanged. The same mutants survive.

The run's ``report.json`` is kept as ``runs/wsu_lane_signoff.json``, a copy of
the file that the command wrote, and the top's configuration names it as the
lane macro's report. The top's ``levels`` check and its power and drop then
read this run, whose input hashes name the lane's final DEF and GDS, its
netlist, constraints, RTL and bench, rather than whatever lies in
``build/signoff/wsu_lane``. A partial run of the top with only ``levels``
passed with it (16 s), and failed with a copy whose GDS hash was altered
("no run of its own has judged this GDS"). A lane whose inputs change needs a
new whole run and a new copy.

Whole run on the lane with zeroed GDS times
-------------------------------------------

The lane of a second clean rebuild (1433a33, same inputs) had the same DEF
and netlist as the kept run names, but another GDS hash: the GDS merge writes
the time of the run into the library and structure headers. The top's
whole run on that rebuild therefore found no lane run for the lane's GDS, and
its power gave each lane 0 W (``runs/kakisa_wsu_signoff.rst``). Since
33769ac the finish sets those time fields to zero
(``scripts/gds_fixed_time.py``); two merges of the lane's final database,
3.5 hours apart, then gave the same bytes (sha256 ``bba3ea90...``). The
rebuilt lane's GDS was set so by hand with the same script, and a whole run
(``signoff run signoff/wsu_lane.toml -j 6``, on six pinned cores beside the
top's whole run) started at 01:46 UTC on 2026-12-28 and ended at 04:07::

    PASS  lvs          7 of 7 items passed, 521 s
    PASS  bench        15 of 15 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 2371 s
    PASS  mutants      2 of 2 items passed, 2694 s
    PASS  exceptions   3 of 3 items passed, 8441 s
    PASS  clocks       20 of 20 items passed, 8442 s
    PASS  constrained  33 of 33 items passed, 8443 s
    PASS  sdc          42 of 42 items passed, 8460 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_slot_cycles=1509 synth_cells=1.0098e+05 die_area_um2=33482 core_area_um2=33038 cell_area_um2=17469 wire_length_um=6.2049e+05 power_mw=52.794 period_ns=0.714 setup_slack_ns=0.003558 hold_slack_ns=0.008782 timed_endpoints=1.4963e+05 exceptions=12 excepted_endpoints=88 max_delays_ns=0.714
    SIGNOFF PASS wsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the run before; ``record`` compared them with
``runs/signoff.csv`` and passed (it wrote nothing). The same three mutants
survive. Its report replaces ``runs/wsu_lane_signoff.json`` (29be871), and a
partial run of the top with only ``levels`` passed with it (15 s).
