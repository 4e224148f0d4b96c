Lane bench coverage and mutants
===============================

We measured the lane testbench (``tb/lane_tb.sv``, runs listed in
``designs/wsu_lane.json``) against the sign-off command's coverage and mutant
bars for the first time, and added runs where mutants survived. Coverage had
never been measured, and the mutants stood at 25 of 30 against a bar of 26.
Every figure below comes from the sign-off command on a copy of the commit
named in the table, with the output folder outside the repository:

.. code-block:: sh

   signoff run signoff/wsu_lane.toml --only coverage -j 2 --out OUT/cov
   signoff run signoff/wsu_lane.toml --only mutants -j 2 --out OUT/mut
   signoff run signoff/wsu_lane.toml --only bench,coverage,mutants -j 2 --out OUT/run

Results
-------

The "before" coverage is the bench of 471a5c5 run against the RTL of 7cf5829,
so both columns count the same lines. The "before" mutants are from 471a5c5.
The "after" figures were measured at 7cf5829 and again at 30e2be1, which adds
the refine-count check on random windows, with the same results.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Before (7 runs)
     - After (9 runs)
   * - Lines
     - 90%
     - 98.1% (1,580 of 1,610)
     - 98.4% (1,584 of 1,610)
   * - Branches
     - 90%
     - 97.5% (652 of 669)
     - 97.9% (655 of 669)
   * - Mutants over all modules
     - 26 of 30
     - 25 of 30
     - 28 of 30
   * - Mutants in control logic
     - 14 of 20
     - 19 of 20
     - 20 of 20
   * - Run time of all runs together
     - 40 s
     - not read
     - 1.0 s, and 0.7 s at 30e2be1

Nothing is excluded from coverage. The "before" mutants ran on a loaded
machine (load average about 14 on 15 cores), and 14 control mutants ended as
hangs, which count as caught. In the "after" run none hung, and two of them
(the timing loop's enable stuck at 1) were proved equivalent instead.

Survivors and the runs that answer them
---------------------------------------

The scan-test gate of bank 1 (and of bank 2 in the control draw) survived when
stuck open, because the only slot captured in scan test replayed a half that
held nothing, so every outcome was "no detection". The interface says that
``test_mode`` holds the banks idle, so a window offered in scan test is never
written. The MBIST run now captures the dark case's beats in scan test into
the half that held the warm case's window two slots earlier, leaves scan test
before the passes, and expects the warm case's write-back bit for bit.

Two mutants of the sign-select negation (``lane_correlator.sv:206``, one input
bit inverted and one output bit stuck) moved segment sums by a few LSBs. The
magnitude keeps only ``|S| >> 4``, so no model case showed them, except the
threshold case at its own peak lag. The new ``search`` run computes ``Q(l)`` at
all 32 lags in the bench from the correlator's definition in
``spec/lane_control.rst``, and first checks the reference against the model's
peak power for the threshold case (equal). It then runs slots with the
threshold at the first window's peak and one above it, on the warm and long
cases and on two windows of full-scale random samples, which also hold the
-64 values whose negation is taken as 63. Every outcome is predicted: the
detection and its window, the repeat, ``stat_peak_lag`` and the status bits.
The model cases' write-backs are checked bit for bit. For the random windows
only the tag, the status (less the clamp bit), the refine count and the lag
are checked, since the model has no result for them. These are the search
reference's figures for seed 1:

.. list-table::
   :header-rows: 1

   * - Window
     - First window's peak
     - Other window's peak
   * - warm case
     - 7,346 at lag 7
     - 582 at lag 20
   * - long case
     - 13,161 at lag 25
     - 969 at lag 15
   * - random, warm case's configuration
     - 346 at lag 11
     - 358 at lag 26
   * - random, long case's configuration
     - 859 at lag 30
     - 894 at lag 2

The ``fields`` run holds the refine count at 127 (restored 126 and 127),
restores a cold state whose other fields are random and expects the cold
case's write-back, and sets ``cfg_avg_log2`` beyond K x L = 625 (3 at L = 127,
2 at L = 255), which must give the results of the limited values. The MBIST run
also drops ``bist_select`` in the middle of a run, raises it again 200 cycles
later and checks that ``bist_done`` stays low until the next start.

Each new check was seen to fail. We built the bench against copies of the RTL,
kept outside the repository, with one change each:

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run that failed, and the new check's error
   * - bank 1 or bank 2 ignores ``test_mode``
     - ``mbist``, warm case tap 0 differs from the model
   * - input bit 1 of the negation inverted, sample 2 XI
     - ``search``, ``stat_peak_lag`` 28 where 26 was expected
   * - output bit 1 of the negation stuck at 0, sample 0 XI
     - ``search``, status 9 (window 1) where 5 (repeat) was expected
   * - refine count not held at 127
     - ``fields``, refine count 0 where 127 was expected
   * - refine count raised by 2
     - ``search``, refine count 5 where 4 was expected on each random window
       (and on the model cases before them)
   * - ``cfg_avg_log2`` of 3 not limited at L = 127, or of 2 at L = 255
     - ``fields``, no write-back of the case
   * - cold start keeps the restored timing rate
     - ``fields``, cold case tap 0 differs from the model
   * - MBIST run not stopped by ``bist_select``
     - ``mbist``, ``bist_done`` rose after the run was stopped

What is left
------------

Two mutants still survive, and we found no input that reaches either:

* ``bist_fail[3]`` stuck at 0 (``lane_bist.sv:120``). Only a bank that reads a
  wrong word sets a fail bit, and the bank's simulation model never does.
* ``pass_number[0]`` stuck at 1 in the peak capture's compare
  (``lane_sequencer.sv:469``). The compare then also holds for a pass number
  of 0, which the sequencer holds only from the last pass's settle until the
  next slot prepares, and never in the drain state where the peak is taken.
  The prover did not finish within its time, so the mutant counts as a
  survivor.

Lines and branches that no run reaches:

.. list-table::
   :header-rows: 1

   * - Place
     - Why
   * - ``lane_bist.sv:119``, a bank mismatch
     - as for ``bist_fail`` above
   * - ``lane_carrier.sv:385``, ``387``, the limit of the equalizer error
     - the turned decision is at most 384 and ``z`` at most 1,024 in
       magnitude, so the error never passes 1,408
   * - ``lane_carrier_sine.sv:268``, the table's default
     - the table address is 0 to 256
   * - ``lane_interpolator.sv:264``, ``266``, the limit of ``y``
     - 8-bit samples give at most 320 in magnitude over every ``mu``
   * - ``lane_sequencer.sv:489``, the offset's upper limit
     - pass 1 sets the offset to a lag of at most 31, and passes 2 and 3 move
       it by one sample at most
   * - ``lane_timing.sv:278``, a step with the loop off
     - the sequencer enables the timing loop in every pass
   * - ``lane_carrier.sv:73``, ``75`` and ``lane_timing.sv:69``, ``71``, the
       limits of the frequency and rate integrators, and
       ``lane_timing.sv:58``, ``60``, the position limit
     - reachable only with gains far above the default table, for which the
       model has no case

The nine runs also pass at gate level (``--only gatesim``), on the lane's
synthesized netlist and on the netlist of its routed layout as they stood in
the build folder after 30e2be1, each from three random starts and from all
ones. The check took 528 s, most of it in the two builds. The saturating integrators and the position limit stay unchecked
until the model has cases for them.
