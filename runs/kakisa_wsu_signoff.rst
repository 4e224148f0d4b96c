Top sign-off by group
=====================

We ran the top's sign-off checks by group on two final layouts. The first
is the ``final.def`` and ``final.gds`` that the finish stage wrote at 16:58
UTC on 2026-12-24 after the route repair of commits 3d26216 and 59efca2.
The second was written at 18:42 after a timing repair on the routed
database (bdc06a8), and replaced the first while we worked. Every run used
``-j 2`` on three cores, each into a folder of its own. DRC and LVS were not
run.

Configuration added
-------------------

The configuration had been written before any layout. We added:

* feed points for the drop analysis, one for each bump on the M9 straps,
  50 um apart along each strap, with VSS straps from x = 12.5 um and VDD
  straps from x = 37.5 um, 96 points a rail;
* the two lockup latches of the top's chains (``scan_lockup_24_0`` from clk
  to hclk, ``scan_lockup_27_0`` from hclk to tck) under ``[[allow]]``;
* ``htrans[0]`` as an unread input, since the slave handles no bursts;
* the crossings that the first crossing check drafted, with their schemes:
  the handshake, MBIST and reset status synchronizers, the AHB data and
  configuration qualified by the request handshake, the read-back and MBIST
  results qualified by synchronized flags, ``rst_n`` straight into each
  lane's own synchronizer, and the chain ends in hclk and tck that drive
  ``scan_out``;
* the reset crossing in capture and mbist as well as func.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Result
   * - early
     - ``placed.def``
     - lock, placement, sdc, constrained, exceptions
     - SIGNOFF PARTIAL, all five passed (constraints of 46a44ab)
   * - run 1
     - 16:58 ``final.def``
     - structure, crossings, size, placement, macros, grid, routing, antenna
     - structure and crossings stopped with an error, the rest passed
   * - run 2
     - 16:58 ``final.def`` with four nets renamed
     - structure, crossings and the timing group
     - structure, crossings, electrical and slack failed; stopped during
       the constraint audits
   * - early
     - ``placed.def``
     - lock, placement, sdc, constrained, exceptions
     - SIGNOFF PARTIAL, all five passed (constraints of ff6d4aa, 21
       exceptions)
   * - run 3
     - 18:42 ``final.def`` with four nets renamed
     - structure, crossings, power, ir
     - structure and power passed, crossings failed on one crossing

Run 1 passed size (37,657 synthesized cells), placement, grid (7 of 7),
macros (15 of 15) and routing (6 of 6, 1,478 s, 2,465,000 um of signal
wire). The routing check found markers in two of its tiles on the first
pass and cleared them all when it checked those tiles again in strips.
Antenna is not applicable on ASAP7.

The netlist name clash
----------------------

Every check that reads the final netlist stops on both layouts::

  ERROR structure    0 of 1 items passed, 28 s
        error run: yosys exited with 1: .../layout/final.v:159358: ERROR: Cannot
        add cell `\clock_trunk_1' because a signal with the same name was already
        created at .../layout/final.v:39962.7-39962.20!

The clock trunk that ``flow/kakisa_wsu/cts_pre.tcl`` builds names each
buffer and the net that it drives alike (``clock_trunk_1`` to ``_4``). DEF
keeps instances and nets apart, but a Verilog module does not, so the
netlist that sign-off writes from the DEF cannot be read. This stops
structure, crossings, equivalence, the RTL comparison, gate-level
simulation and power, and the drop check after it. The trunk nets need
names of their own in the flow.

To go on, we copied each ``final.def`` to a scratch folder with the four
trunk nets renamed (``clock_trunk_net_1`` to ``_4``, four lines of the NETS
section and nothing else) and ran the netlist checks and timing on that copy.
Timing reads the DEF, whose wires and cells are unchanged, so its figures
stand for the real layout.

Structure and crossings
-----------------------

On the copy, structure failed only on ``htrans[0]``, which is now listed.
Crossings found 1,745 unlisted crossings in func, capture and mbist::

  fail unlisted/func: 1745 crossings with no [[crossing]] entry: core_reset (clk)
       to u_tap.u_status_sync.stage1[3] (tck), u_ahb.cfg_avg_log2[1] (hclk) to
       u_host.cfg_avg_log2[1] (clk), ...
  fail reset/rst_n: rst_n reaches u_lane0.rst_n, which is no flip-flop, ...

All but one group are the handshakes that the specification describes, and
are now listed. The exception is the busy flag into the AHB side:
``u_host.taken`` and ``u_host.library_busy`` reach
``u_ahb.u_core_busy_sync.stage1`` through an OR gate (``command_busy`` in
``wsu_host``), so the synchronizer does not start from one register. When
``taken`` falls in the cycle that ``library_busy`` rises, the OR can
glitch low. We found no case in which that changes a result, because a
glitch can only open ``readback_load`` while the core's read-back register
is not being written, but the structure is not a synchronizer's. The RTL is
frozen, so it stays as a miss.

On the second layout (run 3), structure passed 7 of 7, and crossings
passed 10 of 13 with only that crossing left::

  fail unlisted/func: 2 crossings with no [[crossing]] entry: u_host.library_busy (clk)
       to u_ahb.u_core_busy_sync.stage1 (hclk), u_host.taken (clk) to
       u_ahb.u_core_busy_sync.stage1 (hclk).

Timing
------

The timing group ran every mode at SS, TT and FF with extracted parasitics.
The first verdict lines were::

  FAIL  slack        77 of 96 items passed, 5274 s
    fail setup/func/SS: -0.78663 ns (at least 0), scan_lockup_27_0/Q to
         u_tap.tdo_data$_DFF_N_/SI; 2552 of 33852 endpoints miss, by 130.9 ns in all
    fail hold/func/FF: -0.008809 ns (at least 0), u_ahb.readback_copy[422]$_DFFE_PP_/QN
         to u_ahb.readback_copy[482]$_DFFE_PP_/SI; 2 of 33829 endpoints miss
    fail output_setup/shift/SS: -0.32615 ns (at least 0), u_lane2/scan_out[33] to
         scan_out[141]; 36 of 1190 endpoints miss, by 3.014 ns in all
    fail output_hold/shift/SS: -0.047284 ns (at least 0),
         u_tap.u_status_sync.q[0]$_DFF_P_/QN to scan_out[27]
    fail setup/capture/SS: -4.4101 ns (at least 0), scan_in[25] to
         u_ahb.readback_copy[558]$_DFFE_PP_/SI
    fail output_setup/capture/SS: -3.8251 ns (at least 0),
         u_ahb.readback_copy[394]$_DFFE_PP_/QN to scan_out[24]
  PASS  corners      17 of 17 items passed
  PASS  parasitics   3 of 3 items passed

Four of these came from the mode constraints, which we changed:

* In func, mbist and capture, ``scan_en`` is held low, so no flop takes its
  scan input, but ``scan_in`` was still timed into the lanes' views and into
  top chains that start in hclk, against one core period or the crossing
  bound (-658.5 ps into ``u_lane2`` in func, -4,410 ps in capture). These
  modes now hold ``scan_in`` at 0 by case analysis.
* In func and mbist, the only path from hclk to tck is chain 27 through
  ``scan_lockup_27_0``, and the two periods leave half a picosecond between
  their nearest edges (-786.6 ps). It now gets the crossings' bound of one
  core period without clock latency and no hold check, as the other clock
  pairs do.
* In shift and capture, every ``scan_out`` was strobed against clk, but
  chains 24 to 26 end in hclk and chain 27 in tck, whose trees are far
  shorter. Those four outputs are now found by their last flop's clock and
  timed against it.

We timed func at SS again with the changed constraints, in an OpenROAD
session of our own on sign-off's database and SPEF. The tck path then has
+107.2 ps, and the worst setup is in the library:

.. list-table::
   :header-rows: 1

   * - Figure, func at SS
     - Before
     - After
   * - setup WNS
     - -786.6 ps (scan path into the TAP)
     - -315.3 ps (library write data)
   * - setup TNS
     - -130.9 ns (sign-off)
     - -94.0 ns (own session)
   * - worst path into the lanes from ``scan_in``
     - -658.5 ps
     - not timed
   * - tck group
     - -786.6 ps
     - +1,749.3 ps
   * - hold WNS
     - +15.1 ps
     - +15.1 ps

In shift at SS, our own session with the new output constraints gave
+293.0 ps of hold at ``scan_out[27]`` (-47.3 ps before).

The same session on the second layout, with the constraints of ff6d4aa,
gave -316.3 ps of setup in func at SS (TNS -89.9 ns), on the same library
write data, and +14.4 ps of hold at SS.

Power and drop
--------------

Run 3 passed power and ir on the second layout, with the bumps as the only
feed points::

  PASS  power        5 of 5 items passed, 682 s
        note: the power of wsu_lane, fakeram_256x128, fakeram7_256x32 is only what
        Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 1312 s

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 630 mV
     - Limit
   * - VDD
     - 8.66 mV
     - 1.37%
     - 2.0%
   * - VSS
     - 6.70 mV
     - 1.06%
     - 2.0%

The power was 51.5 mW, and these figures are estimates. The lanes count
only with what their Liberty views state, because the lane has no finished
whole sign-off run whose power the top could take. The lane's own run in
progress gave 51.9 mW for one lane, so the four lanes' current is mostly
missing from this drop.

To see how much, we ran power and ir once more on the same copy with
``macro_mw.wsu_lane = 51.9`` in a scratch configuration (not committed,
since the lane's own run will give that figure once it passes)::

  FAIL  ir           0 of 2 items passed, 1159 s
        fail drop/VDD: 6.3033 % (at most 2), 39.7 mV at u_lane2 (147.867, 58.896)
        fail drop/VSS: 5.1716 % (at most 2), 32.6 mV at u_lane2 (147.867, 59.28)
  figures: power_mw=259.13

The worst point is the centre of ``u_lane2``, so the lane's current seems to
be drawn there rather than spread over its M6 supply pins, which would make
the figure pessimistic. We did not find out how the check places a hardened
block's current. Until that is known, the top's 2.0% share of the drop is
not shown to be met, and the whole run will judge it with the lane's power
as soon as the lane's run has passed.

Misses in the layout
--------------------

These remain after the constraint changes and are listed in
``signoff/pending``. The setup figures in func at SS were read on both
layouts, the others on the first:

* Setup in func and mbist at SS, on the library's write data and read data,
  which cross the spine to the middle library pair (first layout)::

    u_library.u_array.g_macro[2].u_macro.u_macro/wd_in[31] (fakeram_256x128)
        1186.84 1502.18 -315.34 (VIOLATED)
    u_library.u_host.read_data[360]$_DFFE_PP_/D  1266.47 1529.97 -263.50 (VIOLATED)

  The second layout gave -316.3 ps on the same pin. The flow's own final
  reports gave -348.1 ps and -334.4 ps.
* Setup from the lanes' chain ends to ``scan_out`` in shift and capture at
  SS, -326.2 ps on 36 outputs. A lane chain ends in a lockup latch that
  opens on the falling edge, so its scan output has half the 10 ns period
  less the tester's 40%, and the lane's insertion and about 250 um of wire
  to the east pins do not fit in it. TT and FF pass. On the second layout
  our own session gave -303.5 ps in shift (TNS -2.57 ns), with hold met in
  shift at SS (+14.4 ps).
* Hold at FF on two scan paths in the hclk domain,
  ``u_ahb.readback_copy[422]`` to ``[482]`` (-8.8 ps) and ``[535]`` to
  ``[154]`` (-0.7 ps), in every mode. The second layout's own report gives
  +5.4 ps at FF, which sign-off has not confirmed.
* Slew and capacitance, at every corner and mode::

    fail slew/func/SS: 914 pins over; worst load_slew35787/A 0.8223 ns (at most 0.32)
    fail capacitance/func/SS: 5 pins over; worst rebuffer16561/Y 35.98 fF (at most 23.04)

* The name clash of the clock trunk, and the busy flag crossing, both
  described above.

Not run or not read
-------------------

* DRC and LVS were not run.
* The clocks, sdc, constrained and exceptions checks of the timing group did
  not report: we stopped run 2 during its constraint audits, which were
  taking about 8 minutes a session. The early run checks the same
  constraints, but not clock skew, clock slew or port skew.
* The electrical check printed 12 of its 25 items. The other 13, which
  include the port buffers, were not read, because the stopped run wrote no
  report.
* Equivalence, the RTL comparison, gate-level simulation, levels, goals,
  rebuilt, faults and record were not run. Levels needs a whole lane run
  that passed on this GDS, and record needs the top's rows in
  ``runs/signoff.csv``, which do not exist. Equivalence, the RTL comparison
  and gate-level simulation read the final netlist, so on the real
  ``final.def`` they would stop on the name clash as structure did.
* Power and ir ran only on the renamed copy, and with the lanes' power only
  in the scratch run above.
* Slack was not timed again by sign-off after the constraint changes or on
  the second layout. The figures after the change come from our own
  sessions at SS in func and shift, and the other modes and corners are
  unchecked.

Final layout of 45487e9
-----------------------

The top was laid out again from its synthesis on 45487e9 (the library's
back-to-back gaps closed to cells, the middle pin channel at 50 um, the
widened M8 and M9 grid, the trunk nets named apart from their buffers, the
fabric's busy flag from one register, and the lanes' scan outputs timed in
the flow). Its final check passed with no router or antenna violation. We
ran sign-off on it by groups, each with its own folder, side by side on
pinned cores from 03:53 UTC::

  signoff run signoff/kakisa_wsu.toml -j 3 --only structure,crossings,equiv,rtl,size,placement,grid,macros,routing,corners,parasitics
  signoff run signoff/kakisa_wsu.toml -j 2 --only power,ir
  signoff run signoff/kakisa_wsu.toml -j 4 --only drc,lvs
  signoff run signoff/kakisa_wsu.toml -j 4 --only slack,electrical,clocks,sdc,constrained,exceptions
  signoff run signoff/kakisa_wsu.toml -j 4 --only gatesim,design,lock,goals,levels

The verdicts that had come in when this was written::

  PASS  size         2 of 2 items passed, 46 s
  FAIL  structure    7 of 8 items passed, 53 s
        fail pending/*: nothing fails under the pending row kakisa_wsu:structure: remove the row
  PASS  placement    4 of 4 items passed, 72 s
  PASS  equiv        6 of 6 items passed, 142 s
  OPEN  crossings    9 of 13 items passed, 267 s
  PASS  rtl          6 of 6 items passed, 327 s
  PASS  grid         7 of 7 items passed, 563 s
  PASS  power        5 of 5 items passed, 448 s
  FAIL  ir           0 of 2 items passed, 1248 s
        fail drop/VDD: 2.8749 % (at most 2), 18.1 mV at u_lane2 (147.867, 58.896)
        fail drop/VSS: 2.7221 % (at most 2), 17.1 mV at u_lane2 (147.867, 59.28)
  FAIL  electrical   12 of 26 items passed, 2806 s
        fail port_buffers: 2584 ports meet logic with no buffer or pad between
        fail slew/func/SS: 12 pins over; worst rebuffer784/A 0.4839 ns (at most 0.32)
  FAIL  slack        90 of 98 items passed, 2807 s
        fail setup/func/SS: -0.32161 ns (at least 0), u_library.u_array.g_macro[0].u_macro.u_macro/rd_out[31]
             to u_library.u_array.g_macro[0].u_macro.u_macro/wd_in[31]; 907 of 33666 endpoints miss
        fail setup/mbist/SS: -0.21607 ns (at least 0), u_library.u_array.g_macro[0].u_macro.u_macro/rd_out[31]
             to u_library.g_buffer[2].u_buffer.data[31]$_DFFE_PP_/D; 710 of 33553 endpoints miss
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 26 s
  PASS  gatesim      22 of 22 items passed, 402 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR goals        0 of 2 items passed, 0 s
        error bench_capture_samples_per_cycle: this run measured no figure bench_capture_samples_per_cycle

What they show:

* The netlist checks read the final netlist now that the trunk nets have
  names of their own. Structure passes its seven items, and its pending row
  is dropped. Equivalence with the synthesized netlist and the comparison
  with the RTL pass, and the gate-level bench passes on the final netlist
  (22 of 22).
* Crossings found the fabric's busy flag as one register into its
  synchronizer, which it drafted as a plain synchronizer, and two scan chain
  ends that the new stitching moved (``u_ahb.stage[14][6]`` and
  ``u_tap.dr_shift[49]``), which the entry for the hclk and tck chain ends
  named by register. The busy flag is added to the synchronizer entry, and
  the chain-end entry now names the AHB and TAP blocks. A run of crossings
  alone with that configuration then passed::

    PASS  crossings    13 of 13 items passed, 121 s
          note: listed with a reason, and not verified: other/rst_n, other/u_ahb.*
* Hold passes in every mode at every corner, and so do the lanes' scan
  outputs in shift and capture, which the flow now times and repairs. Their
  pending rows are dropped. Setup misses in func and mbist on the read data
  of library macro 0, by 321.6 ps at SS, 240.6 ps at TT and 191.6 ps at FF.
* The pins over the slew limit fell from 914 to 12 at SS, and none is over
  its load limit, so the capacitance row is dropped. The port-buffer item,
  which the earlier run did not print, fails on every port, since the top's
  ports are left without buffers by the flow's settings.
* The drop is 2.87% on VDD against 2.0%, with each lane counted at its own
  run's 51.9 mW and fed at its centre (``runs/kakisa_wsu_ir.rst``).
* Goals reads the bench's figures, which only a run with the bench measures.

Macros, routing, corners, parasitics, DRC, LVS, clocks, sdc, constrained and
exceptions had not reported when this was written, and bench, coverage and
mutants of this group set were not run (CI runs the bench, coverage and
mutants through sign-off's function checks). No whole run has been made on
the top.

Whole run on the layout of 45487e9
----------------------------------

We ran the top's whole sign-off once, beside layout trials on other cores,
on the build of 45487e9 (the configuration of
e2a118f), with eight cores and ``--record``. It started at 06:26 UTC on
2026-12-25 and ended after 2 hours 44 minutes, most of it in the four
constraint audits (2 hours 33 minutes, one mode each) and DRC (1 hour
31 minutes over 480 windows of 10 um, a fifth of the die)::

  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  crossings    13 of 13 items passed, 171 s
  PASS  equiv        6 of 6 items passed, 204 s
  PASS  bench        16 of 16 items passed, 651 s
  PASS  lvs          7 of 7 items passed, 1464 s
  PASS  gatesim      22 of 22 items passed, 1515 s
  OPEN  ir           0 of 2 items passed, 2506 s
  OPEN  electrical   12 of 25 items passed, 2954 s
  OPEN  slack        90 of 96 items passed, 2956 s
  PASS  mutants      2 of 2 items passed, 4521 s
  PASS  drc          3 of 3 items passed, 5451 s
  PASS  exceptions   3 of 3 items passed, 9168 s
  PASS  sdc          44 of 44 items passed, 9176 s
  SIGNOFF OPEN kakisa_wsu (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen,
    antenna, rebuilt, faults, record

Every check ran, and all that failed stands in ``signoff/pending``: setup in
func and mbist (-321.6 ps at SS), 12 slew pins and the unbuffered ports, and
the drop of 2.87% (a ``tool:`` row, seen again with signoff 1.6d). The top's
DRC and LVS ran here for the first time and pass. The mutants check caught
28 of 30 (93.3%, bar 85%) and 15 of 20 in control (75%, bar 70%), and
coverage reached 97.9% of lines and 97.0% of branches. The figures went to
``runs/signoff.csv``.

The machine's disk filled for a few minutes at about 08:50, from layout
trials, while the mbist audit was still writing its table. The audit read
the table and passed; we did not check it for lost lines.

The layout that now stands (19c6dd7, ``kakisa_wsu_repair_margins``) has had
slack and electrical only. Its drop, DRC, LVS and audits have not been run.

Whole run on the final top of 5078511
-------------------------------------

A whole run (``signoff run signoff/kakisa_wsu.toml -j 6 --record``, ten
pinned cores) was started at 19:50 UTC on the top of 5078511 (the routed
database of 2588a0a with the timing ECO) while a CI run used four other
cores. At 20:30 the machine's out-of-memory killer stopped the command's own
process (11.3 GB), with the DRC deck and eight timing sessions under way, so
the run gave no verdict and wrote no figures. The checks that had reported::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 37 s
  FAIL  placement    3 of 4 items passed, 46 s
          fail legal: check_placement: region placement (29): g_config[1].u_config.cfg_gains[123]$_SDFFE_PP0P_,
          g_config[1].u_config.cfg_gains[124]$_SDFFE_PP0P_ and 27 more
  PASS  structure    7 of 7 items passed, 52 s
  PASS  design       14 of 14 items passed, 84 s
  PASS  crossings    14 of 14 items passed, 171 s
  PASS  rtl          6 of 6 items passed, 235 s
  PASS  grid         7 of 7 items passed, 612 s
  PASS  equiv        6 of 6 items passed, 757 s
  PASS  coverage     3 of 3 items passed, 977 s
  PASS  bench        17 of 17 items passed, 977 s
  PASS  power        5 of 5 items passed, 1683 s
  PASS  macros       15 of 15 items passed, 1821 s
  OPEN  ir           0 of 2 items passed, 2243 s
          fail drop/VDD: 2.9192 % (at most 2), 18.4 mV at u_lane2 (147.867, 58.896) [open: tool: ...]
          fail drop/VSS: 2.7648 % (at most 2), 17.4 mV at u_lane2 (147.867, 59.28) [open: tool: ...]

The placement failure is the overlap of the bus stage 2 region with the east
configuration copies' regions (``flow/kakisa_wsu/regions_cut.tcl``); the
same 29 cells fail on the layout of 2588a0a. With the region cut of ec7cd31,
which keeps every cell and wire (the final DEF's components and nets have
the same checksums as those of 5078511), ``--only placement`` passes::

  PASS  placement    4 of 4 items passed, 36 s

Slack, electrical, routing, parasitics, gatesim, mutants, DRC, LVS, the
corners and the four constraint audits did not report in this run.

Checks run on their own after the stopped run
---------------------------------------------

``--only lvs`` on the top of 5078511 (its own folder, two checks at a time)::

  PASS  lvs          7 of 7 items passed, 1078 s
        note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
        note: traced to their pins, and not checked inside: wsu_lane

The GDS of the clean CI run of 1e55ede places every instance as that of
5078511 does (the two lists of top-level instances, 1,929,710 each, are
equal), and its DEF's components match 5078511's. An LVS run on a local copy
of the build, made to try the region cut, failed with 421,690 instances at
other places in its GDS, whose list differs from both; that copy's GDS merge
is not understood, and no figure here comes from it.

Whole run on the final layout of df0e777
----------------------------------------

The top of df0e777 (the routed database of 2588a0a's inputs through the
routed timing repair and the last ECO stage with its 86 slew buffers, built
by ``make final-top`` on four pinned threads) had a whole run of its own,
``make signoff-top`` with ``-j 4``. Beside it ran the gate-level MBIST and
shift simulations, the hand-off views, the project's drop check and, from
02:16 to 02:54, one CI run. It started at 23:37 UTC and ended at 03:34
(3 h 57 min). The verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  design       14 of 14 items passed, 61 s
  PASS  placement    4 of 4 items passed, 118 s
  PASS  crossings    14 of 14 items passed, 180 s
  PASS  equiv        6 of 6 items passed, 494 s
  PASS  grid         7 of 7 items passed, 497 s
  PASS  rtl          6 of 6 items passed, 597 s
  PASS  bench        17 of 17 items passed, 3197 s
  PASS  power        5 of 5 items passed, 3828 s
  PASS  macros       15 of 15 items passed, 4000 s
  PASS  coverage     3 of 3 items passed, 4662 s
  OPEN  ir           0 of 2 items passed, 5206 s
        fail drop/VDD: 2.9192 % (at most 2), 18.4 mV at u_lane2 (147.867, 58.896) [open: tool: ...]
        fail drop/VSS: 2.7648 % (at most 2), 17.4 mV at u_lane2 (147.867, 59.28) [open: tool: ...]
  PASS  lvs          7 of 7 items passed, 5328 s
  PASS  gatesim      24 of 24 items passed, 5597 s
  PASS  parasitics   3 of 3 items passed, 5652 s
  FAIL  electrical   24 of 26 items passed, 5654 s
        fail pending/slew/*: nothing fails under the pending row kakisa_wsu:electrical:slew/*: remove the row
        fail port_buffers: 2568 ports meet logic with no buffer or pad between: lane0_cap_data[0], ... [open: tool: ...]
  OPEN  slack        92 of 96 items passed, 5657 s
        fail hold/func/FF: -0.004984 ns (at least 0), sbus_in_data[233] to u_sbus.stage1_data[233]$_DFF_P_/D; 3 of 38271 endpoints miss, by 0.008855 ns in all [open: ...]
        (the same path in shift, capture and mbist)
  PASS  corners      17 of 17 items passed, 5657 s
  PASS  routing      6 of 6 items passed, 6035 s
  PASS  mutants      2 of 2 items passed, 12710 s
  PASS  exceptions   3 of 3 items passed, 13488 s
  PASS  clocks       44 of 44 items passed, 13490 s
  PASS  constrained  33 of 33 items passed, 13490 s
  PASS  sdc          44 of 44 items passed, 13500 s
  PASS  drc          3 of 3 items passed, 14046 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       14 of 21 items passed, 0 s
        fail cell_area_um2: 10739, recorded as 9366.1 (within 187)
        fail setup_slack_ns: 0.008173, recorded as -0.32161 (within 0.0143)
        fail synth_cells: 44800, recorded as 37641 (within 753)
        (and power, the exception count and the timed and excepted endpoints)
  SIGNOFF FAIL kakisa_wsu (not signed off): 26 passed; failed: electrical, record; open: ir, slack

Figures from its report: setup +8.2 ps, hold -5.0 ps at FF, 264.9 mW,
clock skew 48.0 ps, port skew 27.4 ps, clock slew 43.6 ps, 73,086 placed
cells, 2,386,054 um of wire, DRC with 0 violations (the deck on 480 of the
die's 2,400 windows, 620,092 markers in 17 rules that stock blocks break too),
lines 98.08% and branches 97.23% covered, mutants 93.3% and 75.0% in control.

What failed, and why:

* Electrical: no pin is over the slew limit in any mode or corner, so the
  pending row for the two slew pins of 5078511 matched nothing, and the
  check fails a row that matches nothing. The row is removed in d48bc1b.
  The port count stays on its ``tool:`` row, tried again here with the same
  2,568 lane-only ports.
* Record: ``runs/signoff.csv`` still holds the top's figures of its first
  whole run (45487e9). This run was not made with ``--record``, so it
  compared and did not write; its figures differ by the changes since then
  (configuration copies, the read-data exception, the timing ECO). The next
  whole run must record.
* Slack: the hold miss on ``sbus_in_data[233]`` (-5.0 ps, -5.1 ps on
  5078511), on its pending row.
* ``ir``: the ``tool:`` row, tried again with the same figures; the
  project's ``ir-top`` stands in (``runs/kakisa_wsu_ir.rst``).

DRC, the constraint audits, gatesim and mutants ran on the final top for
the first time since 45487e9 and pass. After the pending row's removal the
electrical check was not run again.

Whole run on the rebuilt top of 546bfa0
---------------------------------------

A clean build folder on 1433a33 rebuilt both levels (``make final-top`` on
eight pinned cores, 48 minutes) and reproduced the flow's figures exactly:
top -33.3 and +107.2 ps setup, +14.9 and -8.5 ps hold, no router or antenna
violation. Before the run, a probe session on the final database with the
flow's extracted parasitics (not committed; figures only) read the worst
clock pin, ``u_library.g_buffer[3].u_buffer.data[166]$_DFFE_PP_/CLK``, at
131.1 ps at SS, 85.0 ps at TT and 61.5 ps at FF. The pins over 60 ps lie
behind 64 ``BUFx2`` cells at the ends of the useful-skew chains, each
driving 14 to 24 register clock pins. The same probe counted 17 port
registers of ``clk`` more than 35.7 ps from the mean at SS, so six rows for
the clock check were listed before the run (48e204c).

``signoff run signoff/kakisa_wsu.toml -j 8 --record`` ran from 23:14 UTC on
2026-12-27 to 05:07 UTC on 2026-12-28 (5 h 53 min; the four constraint
audits at SS took about 80 minutes each, three at a time). Beside it ran the
project steps of ``make signoff`` and, from 01:46, the lane's whole run. The
verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  placement    4 of 4 items passed, 51 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  crossings    14 of 14 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 216 s
  PASS  rtl          6 of 6 items passed, 2161 s
  PASS  grid         7 of 7 items passed, 2310 s
  PASS  bench        17 of 17 items passed, 6571 s
  PASS  power        5 of 5 items passed, 7070 s
  PASS  gatesim      24 of 24 items passed, 7198 s
  PASS  coverage     3 of 3 items passed, 7298 s
  PASS  lvs          7 of 7 items passed, 7425 s
  PASS  macros       15 of 15 items passed, 7483 s
  PASS  ir           2 of 2 items passed, 7706 s
        note: nothing fails under the pending row kakisa_wsu:ir:drop/* in signoff 1.6d: remove the row if its fault is mended
  PASS  routing      6 of 6 items passed, 8602 s
  PASS  mutants      2 of 2 items passed, 9819 s
  PASS  drc          3 of 3 items passed, 10654 s
        note: the deck ran on 480 of the die's 2400 windows; --seed draws others
  PASS  parasitics   3 of 3 items passed, 11633 s
  OPEN  electrical   24 of 25 items passed, 11634 s
        fail port_buffers: 2568 ports meet logic with no buffer or pad between: ... [open: tool: ...]
  PASS  corners      17 of 17 items passed, 11638 s
  OPEN  slack        90 of 96 items passed, 11640 s
        fail setup/func/SS: -0.039706 ns (at least 0), u_sbus.stage1_valid$_DFF_P_/QN to u_sbus.g_slice[7].u_stage2_gate.u_icg/ENA; 1305 of 38296 endpoints miss, by 12.14 ns in all [open: ...]
        fail hold/func/FF: -0.008314 ns (at least 0), sbus_in_data[697] to u_sbus.stage1_data[697]$_DFF_P_/D; 452 of 38275 endpoints miss, by 1.395 ns in all [open: ...]
        (the same hold path in shift, capture and mbist, and setup/mbist/SS with 1303 endpoints)
  PASS  exceptions   3 of 3 items passed, 21118 s
  FAIL  clocks       40 of 46 items passed, 21119 s
        fail pending/port_skew/func/SS/clk: nothing fails under the pending row kakisa_wsu:clocks:port_skew/func/SS/clk: remove the row
        fail pending/port_skew/mbist/SS/clk: nothing fails under the pending row kakisa_wsu:clocks:port_skew/mbist/SS/clk: remove the row
        fail slew/func/TT: 79.369 ps (at most 60), u_library.g_buffer[3].u_buffer.data[166]$_DFFE_PP_/CLK; 1328 of 15590 pins over [open: ...]
        (the same in shift, capture and mbist)
  PASS  constrained  33 of 33 items passed, 21120 s
  PASS  sdc          44 of 44 items passed, 21130 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail wsu_lane: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL kakisa_wsu (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report: setup -39.7 ps at SS, hold -8.3 ps at FF, clock
skew 160.2 ps, port skew 36.0 ps (in shift and capture, limit 500 ps; 34.5 ps in
func and mbist, limit 35.7 ps), clock slew 79.4 ps at TT, 11,346 um2 of
cells, 2,468,800 um of wire, 44,759 synthesized cells, lines 98.09% and
branches 97.24% covered, mutants 28 of 30 and 15 of 20 in control.

What failed, and why:

* Clocks, port registers: the check counts 1,931 port registers of ``clk``
  and puts the farthest at 34.5 ps from the mean at SS
  (``u_sbus.stage1_data[620]``, limit 35.7 ps), 27.2 ps at TT and 24.6 ps at
  FF, so nothing failed under the two port-register rows. The probe's 17
  registers beyond the limit came from counting the reset synchronizers'
  first stages and from its own mean. The rows are removed. ``hclk`` port
  registers lie within 15.9 ps and ``tck``'s within 14.4 ps.
* Clocks, clock-pin slew: 79.4 ps at TT against 60 ps, 1,328 of 15,590
  pins, on the pending rows. The useful-skew chains' last cells are
  ``BUFx2`` driving 14 to 24 register clock pins each.
* Levels: the lane's kept run (``runs/wsu_lane_signoff.json`` before
  29be871) named the GDS of an earlier merge, and the rebuild's lane GDS
  differed from it only by the time fields the merge writes. With those
  fields zeroed (33769ac) and a new lane run kept (29be871), a partial run
  of ``levels`` alone passes (15 s).
* Power and drop: with no lane run for its GDS, the run gave each lane
  0 W, so its power (59.5 mW) and its drop (0.80%) leave the lanes out, and
  ``record`` wrote that power to ``runs/signoff.csv``. A partial run of
  power and drop with the new lane run gave each lane 52.79 mW (270.7 mW in
  all) and read 2.93% on VDD and 2.77% on VSS at the centre of ``u_lane2``,
  so the drop's ``tool:`` row stands; the next whole run must record again.
* Slack and electrical: on their pending rows, as in the runs before.

The project steps of ``make signoff`` ran on the same databases
(``build/signoff/steps13``, all but the two sign-off runs): hand-off views,
gate-level MBIST through the TAP (6,078 cycles, and from three random
states) and AHB (2,642 cycles) with both fault runs, scan shift (188
chains), four-state reset, the case checks and the flow's slack against the
pending list pass; ``ir-top`` passes (1.825% VDD, 1.769% VSS) and its fault
run fails as it must; ``check-port-buffers-top`` passes (2,568 of 2,568);
``flat-timing`` and ``check-targets`` fail on their listed misses with the
figures of the runs before (-50.6 ps and -22.9 ps flat, skew 211.0 ps, hold
buffers 7.15%, scan wiring 7.60%). ``ir-top`` read the lane's power from the
kept lane run (``IR_LANE_POWER``), since the lane's own run had not ended.
