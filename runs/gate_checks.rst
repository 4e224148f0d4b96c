Gate-level checks of the first full pass
========================================

We ran the project's own gate-level checks on the netlists in ``build/`` with the
scripts of commit fb79364. The lane's latest stage was its final database
(``6_final.odb``, routed, 118,353 cells without fill and taps, extracted
parasitics). The top's latest stage was its placement (``3_place.odb``,
67,575 cells, no clock tree), which is older than the top's synthesized
netlist (39,297 cells). Every run used one core and two threads, with
``GATE_CHECKS``, ``LANE_CHECKS`` and ``TOP_CHECKS`` pointing outside the
checkout.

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
     - Result
     - Core cycles
   * - placement (``3_place.odb``)
     - final
     - fail, status unknown, no ``done`` within the limit
     - over 50,000 (51,120 at the last scan)
   * - synthesized
     - final
     - pass, all 46 macros, IDCODE read back
     - 6,078 (5,630 from Update-DR), 3 status scans
   * - synthesized, lane 2 bank 3 read bit 17 stuck at 1
     - final
     - fail on macro 23 alone, as expected
     - 6,078
   * - synthesized, library macro 2 read bit 100 stuck at 0
     - final
     - fail on macro 42 alone, as expected
     - 6,078

The placed top fails because it was built from the RTL that timed the delayed
acknowledge clear in ``wsu_host`` with a counter (``u_host.reset_age``). That
counter has no reset, so it never leaves X in a four-state run. The host's
command flags, the library arbiter and ``u_library.stat_idle`` stay unknown
after the core reset, and the MBIST controller goes unknown when it tests its
start conditions. The RTL has used a shift register of the core reset since
8f1c498, and the synthesized netlist has it. The target therefore takes a
level's layout netlist only when the copy of the netlist that its layout
started from equals the current synthesized netlist, and otherwise takes the
synthesized netlist. It prints which it took. For this run that gave the
lane's final netlist and the top's synthesized netlist. The figure for the placed top will come
when the top is laid out again from the current synthesis.

The RTL bench gives the same 6,078 cycles, against a limit of 50,000. The
count moves in steps of one status scan (about 1,900 core cycles). Each run
simulates about 512,000 cells and took about 25 s on one core.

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
     - fail at 0.5 ns on ``a_no_write_in_landing`` in ``wsu_library_arbiter``
   * - ``shift-sim-lane``
     - lane stitched from ``6_final.odb``
     - pass, 40 chains of 449 to 450 flops
   * - ``shift-sim-top``
     - top stitched from ``3_place.odb``, lanes from ``6_final.odb``
     - pass, 24 top chains of 487 to 488 flops and 160 lane chains

``make`` synthesized the lane again for its netlist run, because an
assertion-only change to the lane's RTL was newer than its netlist. The new
netlist is byte for byte the one that the lane's layout started from.

The top's RTL run fails on an assertion, not on an output. The arbiter's
assertion is disabled only by ``reset``, which is unknown at the first clock
edge, so it fires before the reset has acted. The netlist run has no
assertions and passes. The placed top still has 24 chains where the current
RTL has 28.

Flat timing
-----------

``make flat-timing`` links the top's netlist with the lane's netlist four
times, reads the top's parasitics and the lane's extracted file for each copy,
and times each mode at each corner in its own session. The top's parasitics
are estimated from its placement. The fast corner reuses the slow corner's
files, and the macros have one Liberty corner only.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Skew 5% to 95% (ps)
     - Skew max (ps)
   * - func
     - SS
     - -46,670.6
     - -46,704.0
     - 22,403.7
     - 40,453.3
   * - func
     - FF
     - -39,238.2
     - -39,043.1
     - 14,606.6
     - 34,050.4
   * - shift
     - SS
     - -44,762.1
     - -46,704.0
     - 22,403.7
     - 40,453.3
   * - shift
     - FF
     - -41,220.7
     - -39,157.5
     - 14,606.6
     - 34,050.4
   * - capture
     - SS
     - -44,762.6
     - -46,704.0
     - 22,403.7
     - 40,453.3
   * - capture
     - FF
     - -41,220.9
     - -39,043.1
     - 14,606.6
     - 34,050.4
   * - mbist
     - SS
     - -46,670.6
     - -46,704.0
     - 22,403.7
     - 40,453.3
   * - mbist
     - FF
     - -39,238.2
     - -39,043.1
     - 14,606.6
     - 34,050.4

Every result misses, and none of these figures says anything about the design
yet. The top has no clock tree at its placement, so ``clk`` is one unbuffered net
from the west pin to about 8,670 pins (the top's registers, its 22 clock gates
and the four lane clock pins). Its estimated delay puts the earliest of the
82,579 registers at 4.1 ns and the latest, inside a lane, at 44.6 ns at SS. The skew over the
hierarchy can only be judged once the top has its tree.
Each result line starts with its key (``kakisa_wsu-flat-setup``,
``kakisa_wsu-flat-hold``, ``kakisa_wsu-core-skew``), which stands in
``signoff/pending`` until it is met. A run with the lane's parasitic file cut
short stopped at the file's syntax error, left no report and failed the
target, as a run that cannot be read must.

Not run
-------

- Flat timing on a top with a clock tree or routed wires, which the layout
  does not have yet.
- MBIST on the top's layout netlist built from the current RTL.
- MBIST from a random start state.
