Gate-level checks of the first full pass
========================================

We ran the project's own gate-level checks on the netlists in ``build/``,
with the scripts of commit c7c4cb9. The layout was re-run during the work, so
the checks ran on two sets of views, each written by the check from the
level's latest database at the time:

.. list-table::
   :header-rows: 1

   * - Set
     - Top
     - Lane
   * - first
     - ``3_place.odb``, 67,575 cells, no clock tree, built from an older
       synthesis than the one in ``build/``
     - ``6_final.odb``, 118,353 cells without fill and taps, extracted
   * - second
     - ``5_route.odb``, 64,848 cells with its clock tree and 28 scan chains,
       parasitics estimated from the placement (no extracted file existed)
     - ``6_final.odb`` written again, 118,704 cells, extracted
   * - third
     - ``4_cts.odb`` of the layout started again from the current synthesis,
       64,802 cells
     - as in the second set

Every run used one core and two threads, with ``GATE_CHECKS``,
``LANE_CHECKS`` and ``TOP_CHECKS`` pointing outside the checkout.

MBIST through the TAP
---------------------

``make mbist-sim`` runs the top with its four lanes as netlists and the
macros' models, from an unknown start. The bench walks the TAP to
Test-Logic-Reset, reads IDCODE, shifts ``MBIST_CTRL`` and a 1, and scans
``MBIST_STATUS`` until ``done`` is set. It counts core cycles from the first
instruction scan of the start, as the RTL bench does.

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Lane netlist
     - Start
     - Result
     - Core cycles
   * - routed (second set)
     - final (second set)
     - unknown
     - pass, all 46 macros, IDCODE read back
     - 6,078 (5,630 from Update-DR), 3 status scans
   * - routed (second set)
     - final (second set)
     - random, seeds 1 to 3
     - pass each time
     - 6,078
   * - routed, lane 2 bank 3 read bit 17 stuck at 1
     - final (second set)
     - unknown
     - fail on macro 23 alone, as expected
     - 6,078
   * - routed, library macro 2 read bit 100 stuck at 0
     - final (second set)
     - unknown
     - fail on macro 42 alone, as expected
     - 6,078
   * - with its tree (third set)
     - final (third set)
     - unknown
     - pass, all 46 macros
     - 6,078
   * - synthesized
     - final (first set)
     - unknown
     - pass, all 46 macros
     - 6,078
   * - placed (first set)
     - final (first set)
     - unknown
     - fail, status unknown, no ``done`` within the limit
     - over 50,000 (51,120 at the last scan)

The routed top with its four final lanes (about 540,000 cells) meets the
exit criterion: 6,078 core cycles against a limit of 50,000, the same count
as the RTL bench. The count moves in steps of one status scan (about 1,900
core cycles). A four-state run took under a minute on one core, and a
random-start run about 12 minutes, since the simulator runs two-state starts
at its plain pace.

The placed top of the first set failed because it was built from the RTL that
timed the delayed acknowledge clear in ``wsu_host`` with a counter
(``u_host.reset_age``). That counter has no reset, so it never leaves X in a
four-state run. The host's command flags, the library arbiter and
``u_library.stat_idle`` stayed unknown after the core reset, and the MBIST
controller went unknown when it tested its start conditions. The RTL has used
a shift register of the core reset since 8f1c498, and every later netlist has
it. The target now takes a level's layout netlist only when the copy of the
netlist that its layout started from equals the current synthesized netlist,
and otherwise the synthesized netlist. It prints which it took.

Reset and scan shift simulations
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Result
   * - ``reset-sim-lane-rtl``, ``reset-sim-lane-netlist``
     - lane RTL, lane synthesized
     - pass, 401 cycles with no control output unknown
   * - ``reset-sim-top-netlist``
     - top and lanes synthesized
     - pass, 1,398 samples to 1,000 ns with no control output unknown, ``tdo`` included
   * - ``reset-sim-top-rtl``
     - RTL
     - failed at 0.5 ns on ``a_no_write_in_landing`` at first, and passes since 98168b2
   * - ``shift-sim-lane``
     - lane stitched from ``6_final.odb`` (first set)
     - pass, 40 chains of 449 to 450 flops
   * - ``shift-sim-top``
     - top stitched from ``3_place.odb`` (first set), lanes from ``6_final.odb``
     - pass, 24 top chains of 487 to 488 flops and 160 lane chains
   * - ``shift-sim-lane``, ``shift-sim-top``
     - third set, stitched
     - pass, 40 lane chains of 449 to 450 flops, 28 top chains of 473 to 474
       flops and the 160 lane chains from the top's pins

The arbiter's assertion was disabled only by ``reset``, which is unknown at
the first clock edge, so it fired before the reset had acted. It now waits for
the first reset, as the other checks do.

``make`` synthesized the lane again for its netlist run, because an
assertion-only change to the lane's RTL was newer than its netlist. The new
netlist is byte for byte the one that the lane's layout started from.

A first attempt on the third set used the stitched netlists of the first set
with the new chain definitions. It failed the structure check with 69 misses
over the top's and the lanes' chains, as it must, and passed once the
netlists were written again.

Flat timing
-----------

``make flat-timing`` links the top's netlist with the lane's netlist four
times, reads the top's parasitics and the lane's extracted file for each copy,
and times each mode at each corner in its own session. The fast corner reuses
the slow corner's parasitics, and the macros have one Liberty corner only.
With the second set:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup between registers (ps)
     - Hold WNS (ps)
     - Hold between registers (ps)
     - Skew 5% to 95% / max (ps)
   * - func, mbist
     - SS
     - -697.8
     - -697.8
     - -529.1
     - +13.7
     - 33.4 / 101.5
   * - func, mbist
     - FF
     - -421.3
     - -421.3
     - -335.4
     - +7.5
     - 21.3 / 51.3
   * - shift
     - SS
     - -872.4
     - +297.0
     - -529.1
     - +13.7
     - 33.4 / 101.5
   * - shift
     - FF
     - -26.7
     - +523.4
     - -335.4
     - +7.5
     - 21.3 / 51.3
   * - capture
     - SS
     - -3,816.1
     - +297.0
     - -529.1
     - +13.7
     - 33.4 / 101.5
   * - capture
     - FF
     - -3,585.1
     - +491.8
     - -335.4
     - +7.5
     - 21.3 / 51.3

The core skew through the hierarchy meets the 120 ps target: 101.5 ps over
83,501 registers at SS, from a lane 3 lockup latch at 574.7 ps to a
write-back merge register at 676.2 ps.

Every setup and hold figure misses. The worst hold paths run from the ports
into the first register, for example ``sbus_in_data`` into
``u_sbus.stage1_data`` (-491 ps at SS) and the AHB inputs into ``u_ahb``, and
many setup misses in func run from the last register to ``sbus_out_data``
(to -542 ps at SS). The mode constraints place the port delays against the
clock at its pin, while the registers see the whole insertion delay of about
600 ps at SS. These port figures are set by how the budgets are referred to
the clock, and the constraints must state that reference before they can be
judged flat.

Between registers, hold is met in every run. In func and mbist the worst
setup path between registers sets the WNS. At FF it is a scan path from a
``clk`` lockup latch into the TAP (``scan_lockup_27_0`` to the scan input of
``u_tap.tdo_data``, -389.7 ps), which the functional constraints leave timed
from ``clk`` to ``tck``. The SS path (-697.8 ps) was not inspected. Within
the ``clk`` group alone, func at SS gives +46.1 ps setup and +23.5 ps hold,
and at FF +203.3 ps and +11.3 ps.

The third set, the top's new layout after its tree, gives the same pattern
with slightly better figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second set
     - Third set
   * - Core skew at SS, 5% to 95% / max
     - 33.4 / 101.5 ps
     - 11.2 / 40.5 ps
   * - Setup WNS, worst mode at SS (shift, ports)
     - -872.4 ps
     - -814.3 ps
   * - Setup between registers, func at SS
     - -697.8 ps
     - -605.9 ps
   * - Hold WNS at SS (ports)
     - -529.1 ps
     - -514.1 ps
   * - Hold between registers, worst (FF)
     - +7.5 ps
     - +7.5 ps

With the first set, whose top had no clock tree, every figure missed by tens
of nanoseconds (skew 40,453.3 ps max), because ``clk`` was one unbuffered net
to about 8,670 pins. A run with the lane's parasitic file cut short stopped at
the file's syntax error, left no report and failed the target, as a run that
cannot be read must.

Each result line starts with its key (``kakisa_wsu-flat-setup``,
``kakisa_wsu-flat-hold``, ``kakisa_wsu-core-skew``), which stands in
``signoff/pending`` while it misses.

Not run
-------

- Flat timing with the top's extracted parasitics, which no routed top had
  when its views were written.
- Any check on the top's layout beyond its tree, and the worst path between
  registers at SS, which was not inspected in either set.
