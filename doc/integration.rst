Integration notes
=================

Kakisa-WSU is delivered to the chip as one hardened block, ``kakisa_wsu``,
which contains four copies of the hardened lane partition ``wsu_lane``
(``u_lane0`` to ``u_lane3``). The chip places two units, one per
four-wavelength port. Both levels are handed over, so that the lane can be
checked on its own and the top can be read with its lanes as blocks.

The unit is not signed off. The lane's whole sign-off run passed, and the
top's is open on setup at SS, slew, unbuffered fabric and TAP ports and its
static drop (see `What was not checked`_). The views below are built from the
best routed databases as they stand.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layout
databases, after ``final-lane`` and ``final-top``, into
``build/handoff/<level>/`` (``make handoff-lane`` and ``make handoff-top``
build one level). It writes nothing outside ``build/handoff/`` and fails when
an input is missing. Targets named in ``HANDOFF_EXTRA``, such as
``handoff-test-wsu_lane``, are built before the level's manifest. Each level
folder has a ``manifest.txt`` with every file's size, SHA-256, the step that
wrote it and the commit of the checkout, and it marks the estimates. The test hand-off (STIL files and the
test-mode note) goes into ``build/handoff/<level>/test/`` and is listed in the
same manifest.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Source
   * - GDS
     - ``<level>.gds``
     - the finish stage's merge with the cells' and macros' GDS, which in the
       top holds the lane's final GDS
   * - LEF abstract
     - ``<level>.lef``
     - written in the slow timing session, with every layer that the level
       uses blocked over the whole outline except at the pins
   * - Liberty
     - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one layout session a corner, with that corner's libraries alone, from
       the flow constraints without ``set_driving_cell``
   * - Verilog netlist
     - ``<level>.v``
     - the finish stage's netlist with scan and without physical cells, in
       which the top instantiates ``wsu_lane`` four times as a block
   * - SPEF
     - ``<level>_slow.spef.gz``, ``_typ``, ``_fast``
     - the finish stage's extraction of the final database
   * - SDC
     - ``sdc/<level>_<mode>.sdc`` for ``func``, ``shift``, ``capture``,
       ``mbist``
     - the files that ``signoff/<level>.toml`` lists for the mode, read on
       the final database as sign-off reads them and written as one resolved
       file
   * - Pin order
     - ``<level>_pins.txt``
     - read from the final DEF: direction, edge, layer, position and order
       along the edge for every signal pin, and the supply pins
   * - Scan chains, test modes
     - ``scan_chains.txt``, ``test_modes.txt``
     - the scan stitching's own files, written after global placement

The lane's pin order and abstract are in the lane's own coordinates. The top
places the lane as ``u_lane0`` (R0), ``u_lane1`` (MY), ``u_lane2`` (MX) and
``u_lane3`` (R180).

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Cells
     - Macros
     - Extraction
   * - slow
     - SS, 0.63 V, 100 C
     - typical only (0.7 V, 25 C), derated by 10%
     - ``rcx_patterns.rules``
   * - typ
     - TT, 0.70 V, 25 C
     - typical only, derated by 10%
     - ``rcx_patterns.rules``
   * - fast
     - FF, 0.77 V, 0 C
     - typical only, derated by 10%
     - ``rcx_patterns.rules``

The cell corners are the ASAP7 LVT, RVT and SLVT libraries of the flow. The
top's views read the lane's view of the same corner. The kit has one set of
extraction rules (the ASAP7 platform's ``rcx_patterns.rules``, a single
model), so the three SPEF files of a level are the same extraction and have
the same checksum. The top's SPEF holds the top's own nets, and each lane's
nets are in the lane's SPEF, which a flat analysis reads once for each lane
instance.

As built
~~~~~~~~

The views were built from the lane's final layout of 253f74e and the top's
of 19c6dd7 first: from an empty ``build/handoff/`` the whole target took
227 s and 295 s in two builds on three cores, two threads a session, and the
two builds gave the same checksum for every file. They were built again from
the lane's final layout of 2588a0a and the top's of 5078511, and then from
the top's of df0e777 (``make handoff handoff-test``, four threads, 122 s,
manifest of 176c4e3 from a clean tree); the sizes below are that build's.

.. list-table::
   :header-rows: 1

   * - File
     - ``wsu_lane`` (MB)
     - ``kakisa_wsu`` (MB)
   * - GDS
     - 131.5
     - 331.7
   * - LEF
     - 0.39
     - 0.90
   * - Liberty, each corner
     - 6.3
     - 13.2
   * - netlist
     - 14.4
     - 9.2
   * - SPEF, each corner, compressed
     - 38.0
     - 102.1
   * - SDC, each mode
     - 1.08
     - 2.5 (shift 9.9)
   * - pin order
     - 0.18
     - 0.42

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - func, mbist
     - shift, capture
   * - ``clk``
     - west, M4, at the spine centre line (y = 199.932 um)
     - 714 ps
     - 10 ns
   * - ``hclk``
     - east, M6 (y = 169.424 um)
     - 2,857 ps, asynchronous to ``clk``
     - 10 ns
   * - ``tck``
     - east, M6 (y = 181.328 um)
     - 20 ns, asynchronous to ``clk``
     - 10 ns

Each clock has 25 ps of setup and 8 ps of hold uncertainty and 5% of OCV in
the constraints. ``clk`` reaches the lanes and the top's own registers through
one trunk from the west pin to a root at the die centre. The insertion of the
rising edge from the unit's pin, with the 5% late derate of the constraints,
is:

.. list-table::
   :header-rows: 1

   * - Point
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Report
   * - lane clock pins ``u_lane0/clk`` to ``u_lane3/clk``
     - 245.8 to 251.2
     - 186.6 to 193.6
     - 152.9 to 160.3
     - hand-off constraint session, ``logs/kakisa_wsu/sdc_func.log``
   * - lane registers from the lane's own pin, mean (range)
     - 378.9 (367.5 to 391.4)
     - 276.1 (268.0 to 285.1)
     - 216.8 (207.0 to 224.2)
     - lane views (``reports/views.txt``)
   * - top registers, mean (range)
     - 672.4 (553.3 to 794.3)
     - 498.4 (413.1 to 582.5)
     - 396.9 (328.1 to 463.0)
     - hand-off views, ``logs/kakisa_wsu/views_*.log``

The skew of ``clk`` through the hierarchy is 211.0 ps at SS over 84,490
registers, against the specification's 120 ps, by ``check-targets-top`` on the
final top of 546bfa0 (``checks/clock_timing.txt``), which times the lanes flat
and reads the arrivals without derates (574.2 to 785.3 ps). The prefetch
buffers' data registers and the host read registers are clocked up to about
140 ps late on purpose, so that their setup paths across the library close,
and the registers on the core clock's port paths one buffer late, so that
they follow the registers' mean, from which the port budgets count. Without
that useful skew, the top of cb26aa2 read 65.2 ps. The top's SRAM clocks hang
early on the register tree on purpose and are left out of these figures.

``hclk`` and ``tck`` have small trees at the east end. With derates, the
hand-off constraint session gives ``hclk`` 413.4 to 518.0 ps and ``tck``
232.4 to 291.3 ps at SS (``logs/kakisa_wsu/sdc_func.log``).

Resets
------

``rst_n``, ``hresetn`` and ``trst_n`` are asynchronous at the pins. Each
reaches its domain through its own synchronizer, and each lane synchronizes
``rst_n`` itself. The minimum low times come from ``interface/top.rst``:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_n``
     - core logic of the top and the lanes
     - 200 ns (281 ``clk`` cycles)
   * - ``hresetn``
     - AHB control
     - 10 ``hclk`` cycles (28.6 ns)
   * - ``trst_n``
     - TAP, at once with TCK stopped
     - 9 ``tck`` cycles (180 ns) while TCK runs

The constraints give each reset pin one core period without clock latency and
no hold or removal check. The soft-bit bus has no reset, and a core reset
never touches its traffic.

Port timing
-----------

Every budget is the time outside the unit, in the specification's timing
table and in ``constraints/kakisa_wsu/interfaces.sdc`` and
``tester_ports.sdc``, against the clock of the logic behind the port. It counts from the
register nearest the mean clock arrival of that clock, which the resolved SDC
names with ``-reference_pin``. The chip therefore launches and captures the
port signals on a clock that arrives with the unit's mean register insertion
(about 614 ps at SS for ``clk``). Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, output (ps)
   * - capture and slot
     - ``lane*_cap_*``, ``slot_strobe``, ``slot_index``
     - ``clk``
     - 285, 285
   * - soft-bit bus
     - ``sbus_in_*``, ``sbus_out_*``
     - ``clk``
     - 390, 355
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``hclk``
     - 1,150, 1,150
   * - TAP
     - ``tms``, ``tdi``, ``tdo``, ``tdo_oe``
     - ``tck``
     - 8,000, 8,000 (40% of TCK)
   * - scan, func and mbist
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk``
     - 50, 285.6 with the setup check dropped
   * - every port, shift and capture
     - all but the clocks and resets
     - clock of the logic or chain behind the port
     - 4,000, 4,000 (40% of 10 ns)

Every minimum delay is 0. ``scan_out`` carries data only while shifting, so
the chip must not read it in the functional modes.

The lane's own budgets apply only inside the unit, where the top drives and
receives every lane port from registers: 330 ps for the capture ports (hold
margin 30 ps) and 360 ps for the state, configuration, status and MBIST ports
(``constraints/wsu_lane/interfaces.sdc``).

Power
-----

The unit routes signals on M1 to M7. M8 and M9 carry the supply, and the
abstract's ``VDD`` and ``VSS`` pins lie on them. The unit expects bumps at a
50 um pitch in both directions, VSS columns from x = 12.5 um and VDD columns
from x = 37.5 um, rows from y = 25 um, as ``signoff/kakisa_wsu.toml`` feeds
them to the drop check. Under each bump column M9 has a group
of five 2 um straps 5 um apart, with the bump on the middle strap, and M8 runs
east to west in 2 um straps at a 6 um pair pitch. The top's M7 straps land on
every M6 supply strap of the lanes, which run the lane's width at a 4.32 um
pitch (``runs/kakisa_wsu_ir.rst``, the lane's abstract).

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Static drop
     - Share of 2.4%
     - Run
   * - ``wsu_lane``
     - 51.9 mW
     - 0.27% (1.71 mV)
     - 0.4%
     - lane sign-off ``ir`` (``runs/wsu_lane_signoff.rst``), with the power
       of the lane's whole run (``runs/signoff.csv``)
   * - ``kakisa_wsu``
     - 258.4 mW with the four lanes
     - 2.87% VDD (18.1 mV), 2.72% VSS (17.2 mV)
     - 2.0%
     - top's whole sign-off run on 45487e9 (``runs/kakisa_wsu_ir.rst``,
       ``runs/signoff.csv``)

The 3% target at 1.25 times the workload power is 2.4% at the workload, so
the two levels' drops add against that. The top's figure is open: the check
feeds each lane's whole current into one node at the lane's centre. Our own
solution of the same network with each lane's current spread over its M6
straps gave 0.72% on VDD (``runs/kakisa_wsu_ir.rst``), which is an estimate.

Test and scan access
--------------------

The unit has full scan with 188 chains, each from ``scan_in[i]`` to
``scan_out[i]`` on the east edge, as the hand-off's chain files and pin order
give them. Chains 0 to 27 are the top's, of 556 to 557 flops, and the
top's ``scan_chains.txt`` lists them. The other 160 pins
reach the 40 chains of each lane, of 449 to 450 flops, which the lane's
``scan_chains.txt`` lists. Each lane chain ends in a lockup latch.

In shift and capture all three clock pins are driven from the tester at
100 MHz with ``test_mode`` at 1, ``trst_n`` held low and ``rst_n`` and
``hresetn`` high. ``scan_en`` is 1 in shift, when every clock pulses, and 0
in capture, when one clock pulses in each capture cycle. ``test_modes.txt``
gives these pin values, and ``scan_chains.txt`` each chain's flops in order.

MBIST of all 46 macros runs through the TAP (IEEE 1149.1, IDCODE, BYPASS and
the MBIST registers) or through AHB. The register map is in
``interface/registers.rst``. A run through the TAP took 6,078 core cycles on
the layout netlists (``mbist-sim``, ``runs/gate_checks.rst``). The test
patterns, STIL files and test-mode details are in ``test.rst``.

Checks on the views
-------------------

We read each resolved SDC back once, alone, in a layout session with one
corner's libraries, the final database and the flow's SPEF. All eight files
loaded without an error, the lane's at FF and the top's at SS, although the
writer had named the slow library on every port driver. The slack they give
is close to the flow's and sign-off's, which extracts the layout again:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, hold (ps)
     - Flow's final stage report (ps)
     - Sign-off (ps)
   * - ``wsu_lane``, func, FF
     - +177.9, +2.0
     - +179.2, +3.4
     - +184.0, +4.1 (whole run, its ``report.json``)
   * - ``wsu_lane``, shift, FF
     - +683.6, +2.0
     - not timed by mode
     - +684.1, +4.1 (whole run)
   * - ``kakisa_wsu``, func, SS
     - -143.1, +12.5
     - -143.1, +12.5
     - -135.7 setup (``runs/kakisa_wsu_repair_margins.rst``)
   * - ``kakisa_wsu``, shift, SS
     - +9.0, +12.5
     - not timed by mode
     - passed

The top's GDS has one top cell, ``kakisa_wsu``, with four
instances of the lane's cell, which holds the lane's own 995,002 shapes. The
fast view's clock-to-output is the fast corner's own:
``sbus_out_valid`` rises 676.0 ps, 489.3 ps and 381.9 ps after ``clk`` at the
first table point of the slow, typical and fast views. The pin order script
stops on a pin that touches no edge and on a pin count that differs from the
DEF's, and the manifest stops on a missing file, an empty file or a file that
no step claims. We saw each of these fail on a doctored input.

What was not checked
--------------------

* Every Liberty view is an estimate. The SRAMs' Liberty is typical only and
  derated by 10% in the constraints, and the top's views rest on the lane's.
* The timing models leave out path exceptions with ``-through`` or ``-to``,
  as the router warns when it writes them, so they are too tight on such
  paths, for example the dropped setup check to ``scan_out`` and the lane
  scan outputs' multicycle window.
* The views are written from the flow constraints, which time the scan ports
  at the core clock and hold no case analysis on ``test_mode`` or
  ``scan_en``. They are not views of a single sign-off mode.
* The top carries its open misses into its views: setup at SS in func and
  mbist (-143.1 ps by the flow, -135.7 ps by sign-off, on the configuration
  wires and the soft-bit bus's first span), 11 slew pins at SS and 17
  unbuffered fabric and TAP ports (``signoff/pending``).
* In the resolved SDC each port budget refers to the register nearest the
  mean arrival at all three corners at once. Sign-off picks that register at
  each corner alone, so its reference can differ by a few picoseconds.
* The SPEF files of the three corners are one extraction with one set of
  rules, not corner extractions.
* The chain files are the stitching's own. We did not run ``shift-sim`` on
  these final databases for the hand-off.
* The manifest gives the commit of the checkout that ran ``make handoff``.
  It names the layout's commit only when the layout was built from the same
  checkout, as in a clean rebuild.
* The chip-level timing, the drop with the chip's grid and the GDS in the
  chip's DRC and LVS were not checked here.
