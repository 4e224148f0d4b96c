Top bench coverage and mutants
==============================

The top bench (``wsu_tb``) was measured with the sign-off command's coverage
and mutant checks on ``kakisa_wsu``, which count the lane RTL as well, since
the lanes are simulated as RTL inside the top. Coverage had never been run on
the top, and the last mutant figure was 18 of 30 over all modules and 9 of 20
in control logic.

First coverage run
------------------

The first run, on commit 3875fc7 with the library bus restructure then in
progress in the checkout, reached 87.7% of lines and 73.4% of
branches against a bar of 90%. Of the 294 points that it listed, 224 were
entries of the carrier loop's sine table. The top runs restore states with no
carrier frequency, so the carrier phase never left a narrow range. The rest
were the long sequence and K = 8 in the correlator, the offset limit and
refine count limit in the sequencer, the TAP's pause states, the AHB error
rules and the MBIST time-out.

The earlier mutant run showed why the datapath mutants in the lanes
survived: the bench checked only the offset, flags and refine count of each write-back, so
a wrong tap or carrier value went unseen.

Changes to the bench
--------------------

* A new run (``+test=model``) drives the reference model's lane cases
  (``tests/cases/lane_beats.hex`` and ``lane_cases.hex``, which the lane
  bench also reads) into the top. Six slots rotate the five detected cases of
  the base configuration and the dark case over the four lanes, so every lane
  runs every case. Five more slots run the long sequence, edge, cold start,
  peak and above-peak cases on all four lanes at once, so their four
  write-backs reach the library in the same cycle. Each source is read back
  through AHB and compared with the model's write-back bit for bit, together
  with the peak lag, the detection flag, the write-back status and the
  write-back count of the status snapshot. The case with a 35 MHz carrier
  offset turns the carrier phase through the whole sine table.
* A second new run (``+test=strobes``) strobes an unpredicted slot 260 times
  at 40-cycle spacing. Every strobe must miss on every lane and drop the
  previous slot with one overrun, so the miss and overrun counters pass 256
  and are checked exactly. Strobe pairs then follow at spacings of 2 to 26
  cycles, and the misses may only fall as the spacing grows, because a buffer
  that the prefetch has tagged (``NEED``, ``FILLING`` or ``FULL``) never
  misses. The last slot restores a refine count of 127, which must be held.
* The TAP run scans through Pause-IR and Pause-DR, leaves Capture-DR straight
  for Exit1-DR and ends a scan from Exit2-DR, checking the data and that
  ``tdo_oe`` is low in the pause states. An update with no bit shifted must
  not start MBIST, and one that shifts a one from Exit2-DR must.
* The fabric reset run checks every RW register's listed bits, all 20
  staging words, ERROR responses for other sizes, unaligned and unmapped
  addresses and the unused command operations, that read-only registers
  ignore writes, and that IDLE and BUSY transfers get OKAY with no wait state.
* The AHB MBIST run times a run from ``running`` to ``done`` (it must take at
  least the top engine's 2,560 cycles) and resets the core in the middle of a
  run, after which the status must be clear and no run may follow.
* Every model slot reads its schedule row back after writing it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - Before
     - After
   * - Lines
     - 90%
     - 87.7% (2,236 of 2,551)
     - 97.9% (2,528 of 2,583)
   * - Branches
     - 90%
     - 73.4% (808 of 1,101)
     - 97.0% (1,086 of 1,120)
   * - Mutants, all modules
     - 26 of 30
     - 18 of 30
     - 28 of 30
   * - Mutants, control logic
     - 14 of 20
     - 9 of 20
     - 15 of 20

The "before" coverage is from commit 3875fc7 with the library bus
restructure then in progress in the checkout, and the "before" mutants are
the last earlier measurement. The "after" figures are from commit 2595f6f,
which has the library bus, MBIST status and overrun counting changes, with
``-j 2``. A first pass at d2df8c6, before the strobe pairs, gave 28 of 30 and
14 of 20, and the pairs then caught the buffer that takes ``FILLING`` for a
miss (``1 misses with the predicted slot 10 cycles after a hit, 0 one cycle
sooner``). The eleven runs take about 10 seconds together in the mutant
check's build. No coverage exclusion was needed.

The coverage report still lists 34 branches. Most are saturation arms of the
lane's loops that no case reaches, the MBIST compare misses and time-out, and
``default`` arms of state registers. These top branches are reachable and
not yet hit: a fabric reset in the exact core cycle in which a command is
taken, a write-back that waits one cycle behind a read in its access cycle,
a host command that waits for its grant, a strobe while a buffer is
``ISSUED`` with a resend pending, and a demand job that waits for an
``ISSUED`` buffer.

Survivors
---------

Seven mutants survived, and none of them is reached by a better test at the
top:

* ``wsu_mbist`` time-out (``limit_reached`` stuck at 0) and the engine's
  fail-bit capture (condition stuck at 1). No engine can hang, and the fail
  bits are sticky, so both need a memory fault that the macro models of the
  top bench do not give.
* The top engine's request stuck high in one library wrapper. It only adds
  reads that no output uses while MBIST owns the macros.
* The upper byte of a detection counter, which needs 256 detected slots
  (about 380,000 cycles).
* The lane's March C- write enable stuck high in one bank, and the lane's
  correlator ``compare_due`` stuck high. Neither changed a result at the
  lane's ports in any run.
* The lane's ``stat_detect`` loaded in every cycle but the slot's last. It
  holds the same value in the cycle in which the top samples it.

The control figure is one mutant above its bar, so a later change of the
draw can take it below.
