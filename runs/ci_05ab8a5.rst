Clean build of 05ab8a5
======================

``make test`` was run by the CI entry point on a clean clone of commit
05ab8a5, with an empty home folder and four threads. It took about 40 minutes
and counted 17 steps passed and 2 failed. Both failures are now rows of
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - ``function-lane``
     - pass
     - bench 10 of 10, slot 1,509 cycles
   * - ``function-top``
     - pass
     - bench 14 of 14, 20 samples a cycle, 0 overruns, MBIST through the TAP in 6,078 cycles
   * - ``mutants-lane``
     - fail
     - 25 of 30 caught (bar 26), control item passed
   * - ``synth-lane``, ``synth-top``
     - pass
     - 100,509 and 42,081 cells, 6.4% SLVT in the lane
   * - ``route-lane``
     - pass
     - setup +14.0 ps and hold +7.8 ps at the worse corner, 0 router violations
   * - ``check-floorplan-lane``, ``-top``
     - pass
     - utilization 58.1%, channels 10.008 um, chains of 449 to 450 and 471 to 472 flops
   * - ``early-lane``, ``early-top``
     - pass
     - SIGNOFF PARTIAL on each placed level
   * - ``cts-top``
     - pass
     - setup -325.5 ps (SS) and -234.5 ps (FF), hold +6.5 ps, lane clock pins at 222 to 224 ps
   * - ``grt-top``
     - pass
     - 633,939 tracks of overflow, setup -411.6 ps at SS
   * - ``flow-slack-top``
     - fail
     - the top's negative slack was not yet listed
   * - ``equiv-lane``, ``equiv-top``
     - pass
     - the routed lane and the global-routed top are equivalent to the RTL

The lane met timing through detailed routing, so its flow-slack check passed
without a pending row. The top's setup miss after its tree sits on the same
paths as in ``kakisa_wsu_clock_tree_route``, and its global route still
overflows around the library, so the top's detailed route was not run. The
top's figures moved by about 90 ps from that record, which used 24 top scan
chains and an older lane.

Not run here: the full sign-off, coverage, gate-level simulation, the top's
mutants, power and IR drop, the four-state reset and scan shift simulations
(``make checks``).
