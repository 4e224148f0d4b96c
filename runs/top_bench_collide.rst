Top bench run with writes meeting reads
=======================================

The state library has one port, and its write data and read data share the
640-bit ``library_data`` bus. The arbiter therefore never grants a write (a
lane write-back or a host library write) while a read is in its access
cycle. It leaves that cycle empty and grants the write one cycle later. Two
assertions in ``wsu_library_arbiter`` hold the rule:
``a_no_write_in_landing`` and ``a_no_read_data_in_write``. The constraints
are to drop the timing path from the macros' read data to their own write
data on the strength of the second one, so the bench must reach the case.

It did not. On a copy of the RTL with the write block taken out of the
arbiter, the ten earlier top runs that check assertions (all but
``all_resets``) still passed in the simulator with no assertion failing,
because no run made a write request arrive while a read was in its access
cycle.

The run
-------

``+test=collide`` has two parts, both with all four lanes refining two
alternating slots (sources 0 to 3 and 4 to 7) at preamble offsets 3, 11, 17
and 19.

* Host writes around prefetch reads. Every strobe hits, and its prefetch
  reads fetch the four sources of the other slot. The host writes one of
  those sources, and at each of 16 steps the strobe is moved one core cycle
  further from the ``CMD`` write, so that the write reaches the arbiter
  after, during and before the prefetch reads. A host write that arrives
  while the reads run waits behind them and meets the last one in its access
  cycle. Each written source is read back through AHB and must equal what the
  host wrote. At the next strobe the lane restores it from its buffer, and
  its write-back must carry the host's refine count plus one and its offset.
* Write-backs around demand reads. Each slot is strobed a second time while
  its four write-backs arrive, at 1,134 to 1,150 cycles after the first
  strobe in steps of two (nine pairs). The second strobe misses, since the
  other slot is predicted, and its demand reads fetch the very sources being
  written back. The lanes' waiting slots must start from their own
  write-backs, so every source must show two refinements per pair.

At the end the status snapshot must show exactly four demand fetches per
pair, every slot detected on every lane and no overrun.

The bench cannot see the arbiter at the unit's ports, and the sign-off bench
may not reach into the design, which also has no such hierarchy as a
netlist. The count therefore comes from ``tb/wsu_tb_library_probe.sv``, a
bench module bound into ``wsu_library_arbiter`` when the file is compiled in.
It counts the cycles in which a read is in its access cycle and the
priorities pick a write: a write-back with no demand read waiting, or a host
write with no read or write-back waiting. With the probe present the run
prints both counts and fails if either is zero. Without it the run prints
that the meetings were not counted and relies on its data checks and the
assertions.

Results
-------

The figures below are from seed 1 on the RTL with both assertions in the
arbiter. Run times are wall-clock times of the run alone, with the build
already made. All twelve runs together took 7.6 s in Verilator and 8.4 s in
sign-off's bench check, which passed all 17 of its items. This run is the
longest, at about 79,400 core cycles (the model run takes 78,663). Sign-off's
design check also passed with the twelve runs.

.. list-table::
   :header-rows: 1

   * - Build
     - Host writes held back
     - Write-backs held back
     - Run time
     - Verdict
   * - Simulator, as the make target builds the bench
     - not counted
     - not counted
     - 1.1 s
     - BENCH PASS
   * - Simulator, with the probe
     - 5
     - 10
     - 1.7 s
     - BENCH PASS
   * - Verilator, as the make target builds the bench
     - not counted
     - not counted
     - 1.4 s
     - BENCH PASS
   * - Sign-off's bench check
     - not counted
     - not counted
     - 1.6 s
     - BENCH PASS
   * - Verilator, with the probe
     - 5
     - 10
     - 1.6 s
     - BENCH PASS

Seeds 2 and 3 gave the same counts. The five host meetings are steps 4 to 8,
whose writes reach the arbiter while the four prefetch reads run. The
write-back meetings include write-backs of all four lanes. The other eleven
runs still pass in both simulators with no assertion failing.

A design without the write block
--------------------------------

In a scratch copy of the RTL the arbiter granted the write-back and the host
write whatever the access stage held. The run then fails in two ways:

.. list-table::
   :header-rows: 1

   * - Build
     - Assertion failures
     - Bench errors
     - Verdict
   * - Simulator, with assertions
     - 14 at each of ``a_no_write_in_landing`` and ``a_no_read_data_in_write``
     - 46
     - BENCH FAIL
   * - Simulator, assertions dropped
     - none
     - 46
     - BENCH FAIL

The bench's own checks fail without the assertions. Every host write that
met a read left a mixed state in the library (5 errors). Each of the 100
words that differed held every bit that the host wrote and more, as the OR of
write data and read data on the bus would. The lanes that restored those
sources refined the mixed state (6 errors). In the second part 35 errors show
waiting slots that refined a state other than their own lane's write-back.
For example::

   BENCH ERROR at 9545000 ps: step 4: source 6 differs from the host's write
   BENCH ERROR at 12160000 ps: step 5, restore after a host write: source 6 refine count 64, expected 45

With the probe the bad design gave 5 host meetings and 9 write-back meetings.

Open points
-----------

* Sign-off and the top bench's make targets build the bench without the
  probe, so there the run cannot fail for want of a meeting. Sign-off, and
  with it CI, must stay without it. Once the make targets' file list names
  the probe, the count guards the run there.
* The sweeps are set for today's timing. The host writes meet the reads at
  steps 4 to 8 of 16, and the second strobes are placed for write-backs 1,145
  to 1,157 cycles after the strobe. A lane whose slot grew or shrank by more
  than about a dozen cycles would move the write-backs out of the second
  sweep, and only the probe's count would show it.
* Only the last read of a burst is met. A host read in its access cycle
  meeting a write is not aimed at, and the probe does not tell read types
  apart.
* The bench now has twelve runs, the most that sign-off allows.
* The run was not simulated on the netlists, and coverage and mutants were
  not run again.
