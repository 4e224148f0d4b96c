Production test
===============

The unit is tested in three ways. Full scan covers the logic of both levels,
March C- MBIST covers all 46 SRAMs at 1.4 GHz, and an IEEE 1149.1 TAP gives
IDCODE, BYPASS and the MBIST registers. MBIST can also be started and read
over AHB-Lite. The chain structure and how the chains are stitched are given
in ``spec/floorplan.rst`` (section "Scan"), and the register tables in
``interface/registers.rst``.

For each level, ``make handoff-test-lane`` and ``make handoff-test-top`` write
into ``$(BUILD)/handoff/<level>/test/``:

* ``<level>.stil``, the scan test protocol in IEEE 1450 STIL,
* ``scan_chains.txt`` and ``test_modes.txt``, the chain and mode files of the
  final layout, as scan stitching wrote them,
* ``stil_check.txt``, the result of checking the protocol against the final
  netlists.

The targets read only the final netlist and the chain and mode files beside
it, and never start a layout run. A chain or mode file newer than the final
netlist belongs to a layout that is still running, and stops the target.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 9 8 8 7 9 9 18 16 16

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``hresetn``
     - ``trst_n``
     - Clocks
     - Also held
     - Left free
   * - func
     - 0
     - 0
     - system
     - system
     - system
     - ``clk`` 714 ps, ``hclk`` 2,857 ps, ``tck`` 20 ns, asynchronous
     - none
     - every other pin, as ``interface.rst`` gives it
   * - shift
     - 1
     - 1
     - 1
     - 1
     - 0
     - all three from one tester source at 10 ns, pulsing in every cycle
     - none; ``scan_in`` driven and ``scan_out`` strobed in every cycle
     - every other input, and every other output unstrobed
   * - capture
     - 1
     - 0
     - 1
     - 1
     - 0
     - all three at 10 ns, one pulsing in a capture cycle, the other two
       low
     - ``scan_in`` at 0
     - every other input, set by the pattern; every output is strobed
       before the pulse
   * - mbist
     - 0
     - 0
     - 1
     - 1 for AHB access
     - 1 for TAP access
     - ``clk`` 714 ps, ``hclk`` and ``tck`` as in func
     - lane enables clear, no host command open, capture and slot inputs
       idle
     - the soft-bit bus, and the interface not used for the run
   * - TAP access
     - 0
     - 0
     - system
     - system
     - 1
     - ``tck`` at most 50 MHz, asynchronous to ``clk``
     - none
     - every other pin; ``tms`` and ``tdi`` are taken on the rising edge of
       ``tck``, and ``tdo`` and ``tdo_oe`` change on the falling edge

The pin values of shift and capture are those of ``test_modes.txt``, which
the flow writes from the level's configuration (``SCAN_HOLD_PINS``). The lane
has only ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` of these pins, with
the same values. ``trst_n`` is held low in the scan modes because the TAP's
asynchronous-clear flops are off the chains, and ``test_mode`` holds the TAP
in Test-Logic-Reset as well. A core reset during an MBIST run stops it, so
``rst_n`` must stay high in mbist. TAP access needs no mode of its own, since
the TAP runs in func and mbist and its ports are timed there at 40% of TCK.

Capture pulses one clock at a time because the crossings between ``clk``,
``hclk`` and ``tck`` carry no hold check in any mode. A second domain is
captured in a later capture cycle of its own.

Tester timing
~~~~~~~~~~~~~

The shift and capture constraints time every port against a 10 ns clock with
40% of the period for the tester (``tester_ports.sdc``): an input may change
from 0 to 4 ns after a rising clock edge, and an output is valid from 6 ns
after the edge that launched it until the next rising edge. The protocol
places its events inside these windows.

.. list-table::
   :header-rows: 1

   * - Event
     - Time in the 10 ns cycle
     - Against the constraints
   * - Inputs change
     - 0 ns
     - 4 ns after the previous rising edge, the latest the constraints allow
   * - Clocks rise
     - 6 ns
     - one tester budget before the end of the cycle
   * - Clocks fall
     - 10 ns (the next cycle's 0 ns)
     -
   * - Outputs strobed
     - 4 ns
     - in the middle of the 2 to 6 ns window, which ends at the rising edge

Note that this gives the clocks a 4 ns high phase, where the constraints
assume 5 ns. The inputs need 6 ns before the rising edge and the clocks fall
at the end of the cycle, so 4 ns is all that remains. We timed the top's
final layout once at SS with copies of the shift and capture constraints
whose clocks have that high phase (``-waveform {0 4000}``), with the lanes
as their Liberty views:

.. list-table::
   :header-rows: 1

   * - Worst setup path at SS
     - 5 ns high
     - 4 ns high
   * - Rising to falling edge, shift and capture (``u_tap.state[3]`` to
       ``u_tap.tdo_data``)
     - +4,417.5 ps
     - +3,417.5 ps
   * - Falling to rising edge, shift
     - +8.8 ps (``u_lane0/scan_out[26]`` to ``scan_out[54]``, from the
       lane's last lockup latch)
     - +1,008.8 ps (the same path)
   * - Falling to rising edge, capture
     - +8.8 ps (the same path)
     - +405.6 ps (``scan_lockup_24_0`` to ``u_ahb.readback_copy[173]``)
   * - Setup WNS, shift and capture
     - +8.8 ps
     - +100.2 ps

Hold stayed at +12.5 ps. Paths from a falling edge gain the nanosecond that
paths into a falling edge lose, and the only paths of the second kind are
the TAP's, with over 3 ns to spare.

Scan chains
-----------

The figures below are those of the final layouts' chain files.
``shift-sim`` shifts all 40 lane chains and all 188 of the top's (the lanes'
through the top's pins) on the final netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Flops a chain
     - Lockup latches
     - Clock and edge, from scan input
   * - ``wsu_lane``
     - 40
     - 17,963
     - 449 (37 chains), 450 (3)
     - 40, one ending each chain
     - ``clk`` rising
   * - ``kakisa_wsu``, own chains
     - 28
     - 15,577
     - 556 (19 chains), 557 (9)
     - 2, where a chain passes from ``clk`` to ``hclk`` and from ``hclk`` to
       ``tck``
     - from chain 0: ``clk`` rising, ``hclk`` rising, ``tck`` falling
       (2 flops) and ``tck`` rising (64 flops)
   * - ``kakisa_wsu``, lane chains
     - 160
     - 71,852
     - as the lane
     - 160
     - ``clk`` rising

Every flop passes its inverted output to the next scan input, so a chain of
N flops inverts when N is odd. 37 of the 40 lane chains invert, and so do
the top's nine own chains of 557 flops.

Scan access of the assembled unit
---------------------------------

The unit has one scan access mode today, in which every chain has its own pin
pair. Chains 0 to 27 are the top's own. Chain ``c`` of lane ``L`` is on
``scan_in[28 + 40L + c]`` and ``scan_out[28 + 40L + c]``, so lane 0 has pins
28 to 67 and lane 3 pins 148 to 187. This follows the part-selects of each
lane's scan ports in ``rtl/top/kakisa_wsu.sv``
(``scan_in[TOP_CHAINS + LANE_SCAN_CHAINS*L +: LANE_SCAN_CHAINS]``) with the
sizes in ``rtl/common/wsu_pkg.sv`` (``TOP_SCAN_CHAINS`` = 28,
``LANE_SCAN_CHAINS`` = 40). Traced from the top's pins through the top's
netlist into the lane, every lane chain has the same length and inversion as
at the lane's own pins.

Scan test protocol
~~~~~~~~~~~~~~~~~~

``scripts/write_stil.py`` writes the protocol from the final netlist's ports,
the two flow files and the constraints. For the top it also reads the lane's
chain file and the pin mapping from the top's RTL. The protocol has these
blocks:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Block
     - Contents
   * - ``Signals``
     - every port bit of the final netlist, with ``ScanIn`` or ``ScanOut`` on
       the scan pins
   * - ``SignalGroups``
     - ``clocks`` (``clk``, ``hclk``, ``tck``), ``test_control``
       (``test_mode``, ``scan_en``), ``resets``, ``scan_inputs``,
       ``scan_outputs``, ``other_inputs``, ``other_outputs``, and
       ``data_inputs`` and ``all_outputs`` for the waveforms
   * - ``Timing``
     - one waveform table, ``scan_cycle``, for shift and capture
   * - ``ScanStructures "pin_access"``
     - one ``ScanChain`` per chain and access mode
   * - ``Procedures``
     - ``load_unload`` with its ``Shift`` vector, and ``capture_clk``,
       ``capture_hclk`` and ``capture_tck``, each pulsing its own clock once
   * - ``MacroDefs``
     - ``test_setup``, which holds ``test_mode``, the resets and ``scan_en`` = 0
   * - ``PatternBurst``, ``PatternExec``, ``Pattern``
     - the entry that runs ``test_setup``, to which pattern files add

Chains are named ``chain_<c>`` in the lane and ``top_chain_<c>`` and
``u_lane<L>_chain_<c>`` in the top. A lane cell reached from the top is named
``u_lane<L>/<cell>``. A ``!`` in the cell list marks an inverting hop where
it stands, before the first cell, between two cells or after the last one.
Every cell is followed by one, because every flop passes its inverted output
on, and ``ScanInversion`` is the chain's length modulo 2. Three statements declared
with ``UserKeywords`` carry what IEEE 1450 has no statement for:

* ``StageClock clock edge first last`` gives the clock and edge of the cells
  at positions ``first`` to ``last``, counted from 0 at the scan input.
* ``LockupLatch name position clock phase`` names a lockup latch that follows
  the cell at ``position``, its clock and its transparent phase.
* ``LanePins instance scan_in scan_out`` gives the lane pins of a lane chain.

``scripts/check_stil.py`` reads the protocol back and traces every chain in
the final netlists from its scan output port to its scan input port, through
buffers, inverters, lockup latches and, for lane chains, through the lane's
own netlist. It fails when a chain's length, cells, order, inversions,
lockup latches, clocks, edges or pins differ from the netlist. It also checks
the signals against the ports, the scan attributes of the chain pins, the
waveform times against the constraints, the width of every vector, the clock
pulses of every procedure, and the pins that ``load_unload``, the capture
procedures and ``test_setup`` hold. ``make check-stil-case`` makes three
faulty copies of the lane protocol, one chain a flop longer, one with a flop
left out of its cell list and one with an inversion mark left out, and fails
unless the check rejects each of them on that chain.

TAP and MBIST registers
-----------------------

The register note gives the TAP instruction codes, the data register lengths,
the IDCODE value and its fields (``interface/registers.rst``, "TAP
registers"), the AHB addresses of ``MBIST_CTRL``, ``MBIST_STATUS``,
``MBIST_FAIL0`` and ``MBIST_FAIL1`` ("AHB register map"), the status flags
("MBIST status") and the macro numbering ("Macro numbering"). These values are
set in the RTL as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Value
     - Source
   * - Instruction codes ``0001``, ``1000``, ``1001``, BYPASS otherwise
     - ``IDCODE``, ``MBIST_CTRL``, ``MBIST_STATUS`` in ``rtl/top/wsu_tap.sv``
   * - IDCODE ``0x14B57001``, status register of 52 bits
     - ``IDCODE_VALUE``, ``STATUS_BITS`` in ``rtl/top/wsu_tap.sv``
   * - AHB words ``0x44`` to ``0x47`` (bytes ``0x0110`` to ``0x011C``)
     - ``MBIST_CTRL_WORD`` to ``MBIST_FAIL1_WORD`` in ``rtl/top/wsu_ahb.sv``
   * - Flag order of ``MBIST_STATUS``
     - ``mbist_flags`` in ``rtl/top/wsu_ahb.sv``, the status capture in
       ``rtl/top/wsu_tap.sv``
   * - Drain 8, select 3, done guard 8 and time-out 4,095 core cycles
     - ``DRAIN_CYCLES``, ``SELECT_CYCLES``, ``DONE_GUARD``, ``RUN_LIMIT`` in
       ``rtl/top/wsu_mbist.sv``

The same result is read through both interfaces at these positions:

.. list-table::
   :header-rows: 1

   * - Result
     - TAP ``MBIST_STATUS`` bit
     - AHB register and bit
   * - ``done``, ``pass``, ``running``, ``rejected``, ``timeout``,
       ``core_reset``
     - 0 to 5
     - ``MBIST_STATUS`` 0 to 5
   * - Fail bit k, k = 0 to 31 (lanes 0 to 2, lane 3 banks 0 and 1)
     - 6 + k
     - ``MBIST_FAIL0`` k
   * - Fail bit k, k = 32 to 45 (lane 3 banks 2 to 9, library, schedule)
     - 6 + k
     - ``MBIST_FAIL1`` k - 32
   * - Start level
     - ``MBIST_CTRL`` data register, bit 0
     - ``MBIST_CTRL`` 0

Start and read sequences
------------------------

A run is accepted only while every lane enable is clear and no lane, library
access or host command is busy (``spec/top_control.rst``, "MBIST"). After a
core reset the host first waits for ``MBIST_STATUS.core_reset`` to clear.

Through AHB:

#. Write 1 to ``MBIST_CTRL`` (``0x0110``). If it already reads 1, write 0
   first, since only a rising level starts a run.
#. Wait at least 4 ``hclk`` cycles and read ``MBIST_STATUS`` (``0x0114``).
   If ``rejected`` is set, the start was refused and the other bits still
   belong to the previous run. Otherwise read it again until ``done`` is set.
#. Read ``pass`` and ``timeout`` in ``MBIST_STATUS``, then ``MBIST_FAIL0``
   (``0x0118``) and ``MBIST_FAIL1`` (``0x011C``).

Through the TAP, from Run-Test/Idle:

#. Shift ``1000`` into the instruction register and 1 through the 1-bit data
   register. Update-DR requests the run. If the captured bit is 1, shift 0
   and then 1.
#. Shift ``1001`` into the instruction register and scan the 52-bit data
   register. Bit 3 set means that the start was refused. Otherwise scan it
   again until bit 0 is set.
#. Bit 1 is ``pass``, bit 4 ``timeout``, and bits 51:6 are the fail bits.

We measured both sequences on the final netlists of both levels, the top
with its four lanes, with ``make mbist-sim`` (the netlists given on the make
command line) and ``make mbist-sim-ahb``:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Core cycles to the read that shows ``done``
     - Status reads
     - Limit
   * - TAP, TCK at 20 ns
     - 6,078 from the first instruction scan of the start, 5,630 from
       Update-DR
     - 3 scans
     - 50,000
   * - AHB, ``hclk`` at 2,857 ps
     - 2,642 from the address phase of the ``MBIST_CTRL`` write, 2,626 from
       its end
     - 161 reads, back to back
     - 50,000

The run itself takes about 2,580 core cycles, set by the top engine's March
C- on its 256-word macros. Each AHB status read takes 4 ``hclk`` cycles
(about 16 core cycles), so back-to-back AHB reads see ``done`` within about
16 core cycles of its arrival on ``hclk``.
A TAP status scan takes about 1,900 core cycles, so the TAP count moves in
steps of one scan.

Expected results
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Part
     - ``MBIST_STATUS`` (AHB)
     - ``MBIST_FAIL1``, ``MBIST_FAIL0``
     - TAP status (52 bits)
   * - Good
     - ``0x00000003``
     - ``0x00000000``, ``0x00000000``
     - ``0x0000000000003``
   * - Lane ``L`` bank ``b`` failing (k = 10L + b)
     - ``0x00000001``
     - bit k of the 46 set
     - bit 6 + k and bit 0 set
   * - Library macro ``m`` failing (k = 40 + m)
     - ``0x00000001``
     - ``MBIST_FAIL1`` bit 8 + m
     - bit 46 + m and bit 0 set
   * - Schedule failing (k = 45)
     - ``0x00000001``
     - ``MBIST_FAIL1`` bit 13
     - bit 51 and bit 0 set
   * - An engine that never finishes
     - ``0x00000011``
     - every fail bit of that engine (a lane's ten, or 40 to 45)
     - bits 4 and 0 and those fail bits set

The fault runs (``make mbist-sim-fault`` and ``make mbist-sim-ahb-fault``)
hold one read data bit of one macro stuck and check that the run names that
macro alone:

.. list-table::
   :header-rows: 1

   * - Stuck bit
     - Through AHB
     - Through the TAP
   * - Lane 2 bank 3, read bit 17 at 1
     - ``MBIST_STATUS`` ``0x00000001``, fail bits ``0x000000800000`` (bit 23)
     - ``0x0000020000001`` (bit 29)
   * - Library macro 2, read bit 100 at 0
     - ``MBIST_STATUS`` ``0x00000001``, fail bits ``0x040000000000`` (bit 42)
     - ``0x1000000000001`` (bit 48)

Both runs took 2,642 core cycles through AHB and 6,078 through the TAP, as
in the good part. A fault run whose expected macro was set to 24 instead of
23 failed the target, as it must. ``make mbist-sim-ahb-random`` repeats the
good AHB run from random register and memory values in two states, and
seeds 1, 2 and 3 passed in 2,642 core cycles each.

On two threads a four-state AHB run took about 20 s with its build, the two
AHB fault runs 31 s, the TAP run 35 s, the two TAP fault runs 47 s, and each
random-start AHB run about 10 minutes.

What was not checked
--------------------

* No pattern has been generated or simulated from the protocol. The scan
  shift simulation (``make shift-sim``) drives the chains with its own
  timing, not with the protocol's.
* The 4 ns clock high phase was timed once, at SS, on the top alone, with
  copies of the constraints that are not in the project. The fast corner and
  the lane's own timing have not been run with it.
* The time-out result is taken from the RTL. No run has made an engine hang.
