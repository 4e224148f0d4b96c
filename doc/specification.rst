Kakisa-WSU specification
========================

Kakisa-WSU is the burst warm-start unit for one four-wavelength port of a
coherent optical receiver behind a nanosecond optical circuit switch. Each
wavelength carries 14 GBd dual-polarization 16QAM. At every slot start each of
the four lanes restores the state last learned for the scheduled source (clock
phase, 2x2 equalizer taps, carrier phase and frequency), refines it by
replaying the captured burst preamble three times through its loops, and
writes it back to a library of 256 sources. The unit is built in ASAP7 for a
1.4 GHz core clock (714 ps) as four identical lane partitions and a shared top.

Preamble detection follows "Implementation of FPGA based Channel Sounder for
Large scale antenna systems using RFNoC on USRP Platform", sections "Spectrum
spreader" (LFSR m-sequence), "Correlator" (sign-select correlation) and
"Averaging Block" (power-of-two averaging).

The parts of the specification are:

* this note (levels, clocks, modes, resets, slot timing and budgets),
* ``spec/lane_datapath.rst`` (interpolator, timing loop, equalizer, carrier loop),
* ``spec/lane_control.rst`` (buffer, correlator, sequencer, lane MBIST),
* ``spec/library_protocol.rst`` (library, schedule, prefetch, write-back),
* ``spec/top_control.rst`` (AHB, TAP, MBIST control, soft-bit bus),
* ``spec/floorplan.rst`` (outlines, macro and pin placement, power grid, clock tree),
* ``interface.rst`` (ports, registers and the outcome wherever requests meet).

Levels
------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Instances
   * - ``kakisa_wsu``
     - state library, slot schedule, prefetch and write-back merge, AHB-Lite
       registers, TAP and MBIST control, soft-bit bus, four lanes
     - 1
   * - ``wsu_lane``
     - capture buffer of ten banks, correlator, interpolator, timing loop,
       2x2 equalizer, carrier loop, sequencer, MBIST engine
     - 4, hardened once and placed as ``u_lane0`` (NW, R0), ``u_lane1``
       (NE, MY), ``u_lane2`` (SW, MX) and ``u_lane3`` (SE, R180)

The lane is built as a hardened partition and placed four times in the top.
Every lane port is registered on the lane side, and the top drives and
receives the lane ports from registers, so no combinational path crosses the
partition boundary.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - func, mbist
     - shift, capture
   * - ``clk``
     - core: lanes and most of the top
     - 714 ps
     - 10 ns
   * - ``hclk``
     - AHB-Lite fabric
     - 2,857 ps, asynchronous to ``clk``
     - 10 ns
   * - ``tck``
     - TAP
     - 20 ns, asynchronous to ``clk``
     - 10 ns

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - What is timed
   * - ``func``
     - 0
     - 0
     - every domain at its own period, crossings by maximum delay
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with every SRAM wrapper selecting its BIST port
   * - ``shift``
     - 1
     - 1
     - scan paths at 10 ns, between domains only through lockup latches
   * - ``capture``
     - 1
     - 0
     - each domain alone at 10 ns

In ``shift`` and ``capture`` one tester source drives all three clock pins.
During shift the three clocks pulse together and the chains cross domains only
through lockup latches. During capture only one of the three clock pins is
pulsed in a capture cycle and the other two are held low, so a path between
two domains is never launched and captured by the same tester edge. The
capture constraints therefore time each domain alone.

Every crossing between ``clk``, ``hclk`` and ``tck`` is a synchronizer or
data qualified by one, and keeps the same bound in every mode: a maximum delay
of one core period (714 ps) without clock latency, and no hold check.

Resets
------

``rst_n`` (core), ``hresetn`` (fabric) and ``trst_n`` (TAP) are asynchronous
at the pins. Core and fabric flops reset synchronously, because no ASAP7 scan
flop has an asynchronous reset, so each domain samples its reset pin through a
two-stage synchronizer of its own and each lane synchronizes ``rst_n`` itself.
``trst_n`` clears the TAP controller, instruction register and TAP data
register update stages asynchronously through an asynchronous-assert,
TCK-released synchronizer, so the TAP reaches Test-Logic-Reset with TCK
stopped. These flops are left off the scan chains.

Every reset is also synchronized into each domain it shares a crossing with.
Both ends of a handshake clear when either side resets, and the command in
flight is dropped. While the core side is in reset the AHB side answers
``CMD`` writes and ``RDATA*`` reads with an error response, while ``STAGE*``
and ``CFG_*`` can still be written. The
minimum length of each reset and what a reset of one domain alone does are
given in ``interface/top.rst`` and ``interface/lane.rst``.

Slot operation
--------------

A slot lasts at least 2 us (2,800 core cycles). At ``slot_strobe`` the top
presents each enabled lane with the state prefetched for its scheduled source,
no later than 4 cycles after the strobe when the prefetch hit. The lane latches
it, captures the 64 beats of the burst preamble (20 T/2 samples a beat), and
then replays the window through its loops in three passes of W symbols a cycle
(W is ``REPLAY_WIDTH``).

* Pass 1 correlates 16 lags of one fixed window (lags 0 to 15 or 16 to 31 in
  T/2 samples from the first captured sample), the window that holds the
  restored offset, and runs the timing loop with taps and carrier held. With
  no peak above the threshold it is repeated on the other window. With no
  peak in either, the slot ends with a status flag and no write-back, so a
  dark or wrong burst never overwrites the library.
* Pass 2 adapts the equalizer and the carrier loop, with the timing loop at a
  low gain.
* Pass 3 runs all three loops at fine gains.

Each pass after pass 1 covers the symbols from the detected offset to the end
of the window, so replay never leaves its half of the banks. After each pass
the loops that advanced are rewound by the symbols they processed, so the
stored phases always refer to the preamble start. The refined state is then
written back with the source tag it was restored with.

Slot budget
~~~~~~~~~~~

The budget counts from ``slot_strobe`` to the last write-back accepted, and
must stay within 2,100 cycles. A pass takes about 640/W cycles, and each is
followed by the drain of the loop pipelines and a rewind. The slot budget in
``spec/lane_control.rst`` derives the worst case step by step, with the last
write-back accepted at cycle 2,785 at W = 1, 1,509 at W = 2 and 1,082 at
W = 3, so W is 2 or 3.
W is set at trial synthesis to come nearest the planned lane size.

Soft-bit bus
------------

The 960-bit soft-bit bus from the DSP to the FEC decoder crosses the outline
from west to east through three register stages, with a latency of exactly 3
cycles. The stages have no reset, so a core reset never touches the DSP's
traffic, and valid flushes within 3 cycles of ``sbus_in_valid`` held low.
Stage 1 is not clock-gated. Stages 2 and 3 are gated by the registered valid,
so ``sbus_out_data`` holds its last valid value.

Timing budgets
--------------

All budgets are at SS (0.63 V, 100 C) with 5% OCV on cells and nets, 10% on
the SRAMs, whose views are typical only, and a clock uncertainty of 25 ps for
setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - replay read: SRAM access, ten-bank mux, up to 120 um of wire
     - one cycle (714 ps), SRAM access 218 ps plus 10% derate
   * - capture and slot inputs and outputs
     - 285 ps outside the unit
   * - soft-bit bus in, pin to stage 1
     - 714 - 390 - 25 ps, less setup and derate, about 230 ps
   * - soft-bit bus out, stage 3 to pin
     - 714 - 355 - 25 ps, less clock-to-output and derate, about 240 ps
   * - AHB-Lite
     - 1.15 ns outside the unit at 2,857 ps
   * - TAP
     - 40% of TCK outside the unit
   * - scan ports in ``shift`` and ``capture``
     - 40% of the 10 ns scan clock
   * - carrier loop, derotator input to applied phase
     - exactly 7 registered stages
   * - restore, slot strobe to restored state at the lane port
     - 4 cycles when the prefetch hit

Test
----

* Full scan, chains stitched in placement order after the first global
  placement, at most 600 flops a chain, balanced within 2% at each level.
* A lockup latch ends every lane chain and sits wherever a top chain changes
  clock domain. No chain ends on a synchronizer's first stage.
* March C- MBIST runs on all 46 macros at once at 1.4 GHz, started and read
  through the TAP or AHB.
* The TAP follows IEEE 1149.1 with IDCODE, BYPASS and the MBIST registers.

Scan wiring is the wire that the chains add to a level, and it must stay
under 4% of the level's routed signal wirelength. It contains the stitch from
each scan output to the next scan input, the nets of the lockup latches, and
the nets between the scan ports and the chain ends. Where a stitch shares a
net with functional loads, only the branch that reaches no functional pin is
counted. A buffer or inverter whose output reaches only scan inputs, lockup
latches or scan outputs carries scan data alone: its nets count whole, and
the branch of a shared net that leads to it counts as a stitch. The scan-enable tree is not part of it, because it is a test control
net that reaches every scan flop and is distributed and buffered like a
reset. Its share of the routed signal wirelength is reported beside the
scan-wiring figure, with no limit.
