Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it by hand and reported only faults they could show. A second reading
of the plan against the requirements added the R-series cases, and a review of
the architecture changes (A-series) added the X-series cases. Each row gives
the failing case, its severity, the fix now in the design, and the test or run
that covers it. The status column says whether that test or run exists and
passes at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Across the 84 um library macros only M6 runs east-west. A 110 um spine
       gave about 1,980 tracks against a demand of bus, library read data,
       write-backs and scan wires at 117% of that.
     - high
     - Spine of 130 um, write-backs merged per side so one 640-bit bus crosses
       from each side.
     - Top global route and its congestion map in runs/
     - open: with a 170 um spine, one library data bus, spread macro pairs and closed gaps between them the global route overflows by 25,511 tracks and the route is clean; with the read-data exception and a 120 ps repair margin before routing the long wires round the library miss setup by 143.1 ps at SS (the configuration wires to the west lanes and the bus's first span), against 338.6 ps before (``kakisa_wsu_spine``, ``kakisa_wsu_library_gaps``, ``kakisa_wsu_repair_margins``)
   * - DR-2
     - Timing the three test clocks together in capture needs about 140 ps of
       hold on each of 640 staging bits at FF, far beyond the 7% buffer budget.
     - high
     - Crossings keep their functional constraints (maximum delay, no hold) in
       every mode. Only scan paths through lockup latches are timed between
       domains. Top SRAM clocks hang early, boundary registers matched.
     - Hold-buffer area script per level, sign-off slack in shift and capture
     - open: hold-buffer share not measured after repair
   * - DR-3
     - With TRST* held low and TCK stopped the TAP stayed random, and the walk
       to Test-Logic-Reset could pass Update-DR and start March C-, wiping the
       library.
     - high
     - ``trst_n`` clears the TAP flops asynchronously. MBIST starts only from a
       synchronized start event.
     - Top bench run with TCK stopped under ``trst_n``, four-state reset
       simulation
     - passes (top bench ``tap_reset``, four-state reset simulation)
   * - DR-4
     - A reset of one domain alone left the toggle handshake flags unequal, so
       the core ran a phantom command or repeated the last library write.
     - high
     - Every reset is synchronized into each domain it crosses to, both ends
       of each handshake clear, the command in flight is dropped, and AHB
       answers with an error while the core is in reset.
     - Top bench reset runs in mid-traffic and in each cycle of a transfer
     - passes (top bench ``core_reset``, ``fabric_reset``, ``all_resets``)
   * - DR-5
     - Lags 0 to 15 from the beat boundary never reach arrival phases 16 to 19.
     - high
     - Superseded by R-1 (two fixed lag windows with a retry).
     - Model tests at every arrival phase, lane bench detection runs
     - passes (model tests, top bench ``windows``)
   * - DR-6
     - Each pass replays 45.7 ns earlier, so a 100 MHz offset left a 206 degree
       step at pass 3.
     - high
     - Loops are rewound after each pass by the symbols processed (see R-4).
     - Model tests at 0, 50, 100 and 300 MHz of both signs
     - passes in the model, with the segment correlator (A-2). No lane bench case has an offset
   * - DR-7
     - A fraction restored at 0.95 with 100 ppm drift wraps inside a pass, a
       half-symbol jump.
     - medium
     - Superseded by R-6 (continuous fraction with a sample step).
     - Model tests at 0.05 and 0.95 with plus and minus 100 ppm
     - passes in the model
   * - DR-8
     - The first slot after a reset, an enable or a reprogramming was not
       prefetched, so three lanes got their state 5 to 7 cycles late.
     - medium
     - Prefetch on lane enable and after every schedule, frame-length or
       next-slot commit. A buffer refills only after its lane took the restore.
     - Restore-latency assertion in the first slot after each event
     - passes (top bench ``slots``, no demand fetch)
   * - DR-9
     - An early strobe with the same source restored a stale state, and after
       a dark burst the waiting slot waited forever.
     - medium
     - The top resends a waiting slot's restore on every write to its source.
       A waiting slot starts when the previous slot ends by any means.
     - Early-strobe runs, same and other lane, and after a dark burst
     - passes (top bench ``slots``)
   * - DR-10
     - At lag 15 a full-length pass read symbols 640 to 647 of the other half.
     - medium
     - Passes cover the symbols from their start to the end of the window.
       Replay addresses never leave their half.
     - Runs at the largest offset in both halves, replay-address assertion
     - passes (lane bench, replay-address assertion)
   * - DR-11
     - A core reset dropped the soft-bit bus beats in flight.
     - medium
     - The bus stages have no reset. Valid flushes within 3 cycles.
     - Core reset alone while the bus streams, each beat checked 3 cycles later
     - passes (top bench ``core_reset`` with the bus streaming)
   * - DR-12
     - The bus sub-budgets were 30 ps and 90 ps too long once setup and
       clock-to-output were counted, and stage 1 was gated by the raw valid.
     - medium
     - About 230 ps in and 240 ps out, stages 1 and 3 within 20 um of their
       pins at the mean clock arrival, stage 1 ungated.
     - Sign-off slack on the ``sbus_*`` ports in ``func`` at SS
     - open: bus spans +24 ps or more at placement (``kakisa_wsu_bus_regions``), no sign-off slack yet
   * - DR-13
     - A lane sized on synthesized area at 58% ends at 66 to 74% once scan,
       repair and the tree are added.
     - medium
     - The lane is sized from the expected routed cell area at 63%.
     - Utilization script at placement and after routing
     - open: the lane routes at 59% of its core, sized at 63% (``wsu_lane_route``)
   * - R-1
     - A search of 16 lags centred on the restored offset cannot reach a burst
       8 or more samples away. A cold source whose bursts arrive at offset 19
       is never detected, so it is never written back and the same search
       fails in every slot.
     - high
     - Two fixed windows of lags 0 to 15 and 16 to 31. Pass 1 searches the
       window that holds the restored offset and, on a miss, repeats on the
       other one.
     - Lane bench cold-start run with the burst in the other window, model
       test of the retry
     - passes (top bench ``windows``, model tests)
   * - R-2
     - In capture all three clock pins pulse together while crossings carry no
       hold check, so a staging flop on a short ``hclk`` tree can change before
       a late ``clk`` flop samples it, and good parts fail capture patterns.
     - high
     - Shift keeps the common clock. In capture only one of ``clk``, ``hclk``
       and ``tck`` pulses per capture cycle, the others held low. The rule is
       in the test-mode definition and the capture constraints.
     - Capture-mode constraints, test-mode definition file
     - in the capture constraints and the test-mode definition (one clock pulses per capture cycle)
   * - R-3
     - After a TAP-started MBIST run the TAP start level stays high. With TCK
       stopped, a core reset clears the core-side edge detector, and the first
       cycle after reset sees a rising edge that starts MBIST and overwrites
       all 46 SRAMs.
     - high
     - During core reset the start level keeps being synchronized and is
       loaded into the edge detector's previous value, so only a change after
       reset starts a run.
     - Top bench run: TAP start, TCK stopped, core reset, no MBIST run
     - passes (top bench ``mbist_tap``)
   * - R-4
     - The carrier was rewound at every pass start, including pass 1 in which
       it never advanced, leaving pass 2 about 103 degrees off at 50 MHz, in
       the wrong 16QAM quadrant.
     - high
     - Stored phases refer to the preamble start. After each pass only the
       loops that advanced are rewound, by the symbols processed, also after
       pass 3 before write-back.
     - Model test with 50 MHz offset, lane bench write-back check
     - passes (model rewind tests, lane bench write-backs held to the model bit for bit)
   * - R-5
     - A lane disable takes effect only at a slot start, so MBIST could start
       while a disabled lane still replays and then write corrupt taps marked
       valid into the library.
     - high
     - A disable takes effect when the current slot ends. MBIST starts only
       when every lane is disabled and idle and no write-back or host command
       is pending.
     - Top bench run: MBIST request during a slot is held off
     - passes (top bench ``mbist_ahb``)
   * - R-6
     - No integer offset brings the fraction into 0.25 to 0.75 for half of all
       phases, and a guard bit still lets the phase wrap by two samples in
       mid-pass.
     - high
     - The fraction starts anywhere in 0 to 1. When it crosses 0 or 1 the
       interpolator takes the neighbouring sample and keeps the fraction
       continuous, with one spare sample each side.
     - Model tests at fractions 0.05 and 0.95 with plus and minus 100 ppm
     - passes in the model
   * - A-1
     - Architecture change. At W = 2 the lane synthesized to 161,894 cells,
       over the size limit of 136,050, because the equalizer and carrier
       filtered every symbol of a beat. At W = 1 it fits but misses the
       2,100-cycle slot once the second search window is counted.
     - high
     - At W > 1 the equalizer and carrier loop filter, derotate and adapt on
       the first symbol of each beat only, and the preamble is sliced to the
       16QAM corners. The timing loop and interpolator still see every sample.
     - Model convergence tests at W = 1, 2, 3, lane bench write-back checks,
       ``runs/lane_size_reduction.rst``
     - fixed, reviewed (X-series)
   * - A-2
     - Architecture change. Summing each sequence period coherently loses the
       correlation peak at 100 MHz and above (9,072 falls to 89 at L = 127),
       so those sources are never detected.
     - high
     - The correlator sums 16-symbol segments coherently and adds their
       powers, keeping about 65% of the peak at 300 MHz.
     - Model detection tests at 0, 50, 100 and 300 MHz of both signs
     - fixed, reviewed (X-series)
   * - X-1
     - A waiting slot loads its state about 67 cycles after the previous slot
       ends (L = 255), but ``stat_waiting`` falls at once, so the top stops
       resending and a write to the same source in that gap is lost.
     - medium
     - ``stat_waiting`` stays high until the slot's state is loaded.
     - Lane bench overlap run, model test
     - fixed (lane bench ``overlap``)
   * - X-2
     - With a slot waiting, the pass-1 repeat reloads from the restore
       register that the waiting slot's restore has replaced, and the running
       slot writes back another source's state marked valid.
     - medium
     - The slot's own state, tag and flags are copied at its first load, and
       the repeat and the write-back use that copy.
     - Lane bench overlap run with a repeat, model test
     - held by the RTL already, now stated and tested (lane bench ``overlap``)
   * - X-3
     - Limiting the integer offset at 0 after pass 2 moves pass 3 by one T/2
       sample, half a symbol, so the taps train between symbols.
     - medium
     - The offset is limited in whole symbols, keeping its parity.
     - Model test at arrival phase 0
     - fixed (model tests, lane bench case at the low limit)
   * - X-4
     - Rotated 16QAM corners (magnitude 136) clip in the 8-bit capture format
       for 46% of carrier phases, so the stated 30% headroom is negative.
     - low
     - Scale level 1 to 26 LSB and recompute the peaks and thresholds.
     - Model detection tests
     - open
   * - X-5
     - An MBIST status read right after a start returns the previous run's
       done and result.
     - low
     - A start clears done alone. The result bits keep the last run's values
       until the run writes them, at least 20 cycles after done falls, and
       the register note gives the wait before the first status read.
     - Top bench MBIST through AHB
     - fixed (assertion ``a_results_after_done`` in the top bench ``mbist_tap``
       and ``mbist_ahb`` runs)
   * - X-6
     - A configuration commit in a running frame prefetches the slot in the
       next-slot register, not the one after the last strobe, so the next
       strobe misses on every lane (10 to 13 cycles).
     - low
     - After the first strobe, a commit prefetches the slot after the last
       strobed index.
     - Top bench slots run with a commit in mid-frame
     - open
   * - X-7
     - A core reset during MBIST leaves library rows all ones with valid set,
       which later restore as learned states.
     - low
     - The interface note requires the host to rewrite the library and the
       schedule after a reset that interrupts MBIST.
     - Documentation
     - fixed (register note, MBIST status)
   * - X-8
     - The notes gave 32 and 40 lane scan chains, and 152 top scan pins.
     - low
     - The lane has 40 chains and the top 28, so the top has 188 scan pins.
     - Floorplan and scan check
     - fixed
   * - X-9
     - The register that the map calls the cold-start carrier phase drives
       the lanes' cold-start timing phase.
     - low
     - The register is ``CFG_COLD_LOOPS``, and its bits 15:0 are the
       cold-start timing phase.
     - Documentation
     - fixed (register map and ``wsu_ahb``)
   * - X-10
     - Overruns from strobes in consecutive cycles merge into one count.
     - low
     - Count cycles in which ``stat_overrun`` is high.
     - Top bench overlap run
     - fixed in ``wsu_host``. The top bench ``slots`` run checks one overrun
       per lane, and no run yet has strobes in consecutive cycles

Weaker points
-------------

* A valid/ready pair across a boundary registered on both sides could
  transfer twice. Lane boundary handshakes are a request held until a
  one-cycle acknowledge.
* A prefetch buffer could be refilled while it still drove a restore. Refill
  waits for the lane.
* SRAM contents are random at power-up. The host initializes the library, and
  a state whose valid flag is clear restores the cold-start defaults.
* MBIST during traffic would leave prefetch buffers stale. MBIST starts only
  with lanes disabled and idle, and invalidates the buffers when it ends.
* A configuration change in mid-slot would mix gain tables. Lanes take
  configuration at a slot start.
* TDO needs an output enable, so ``tdo_oe`` is a port.
* Watched at the first full pass: top scan wiring near 4%, the SLVT share of
  the equalizer, the top's 2.0% IR share, and the slot budget at W = 1.
