Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it by hand and reported only faults they could show. A second reading
of the plan against the requirements added the R-series cases, and a review of
the architecture changes (A-series) added the X-series cases. A reading of the
routed layouts and sign-off records after the first whole runs added the
C-series, the review of architecture change A-3 added X-11 to X-16, and the
review of the proposed change A-4 added X-17 to X-24. Each row gives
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
     - open: see C-1. On 546bfa0 the global route ends with 29,033 tracks of overflow, and the routed top misses setup at SS (-33.3 ps) and hold at FF (-8.5 ps) by the flow, on the soft-bit bus inputs, once the port budgets count from the registers' mean after the useful skew (``kakisa_wsu_spine_count``, ``kakisa_wsu_spine_closure``, ``kakisa_wsu_useful_skew``, ``kakisa_wsu_port_skew``)
   * - DR-2
     - Timing the three test clocks together in capture needs about 140 ps of
       hold on each of 640 staging bits at FF, far beyond the 7% buffer budget.
     - high
     - Crossings keep their functional constraints (maximum delay, no hold) in
       every mode. Only scan paths through lockup latches are timed between
       domains. Top SRAM clocks hang early, boundary registers matched.
     - Hold-buffer area script per level, sign-off slack in shift and capture
     - passes: hold buffers take 6.01% of cell area in the lane and 5.07% in
       the top of 5078511; flat hold misses only on one bus input, by 0.5 ps
       at FF (C-6)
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
     - open: on 5078511 the bus's ports meet setup at SS (+5.1 ps in the
       flow, +2.1 ps flat in func) and one input, ``sbus_in_data[233]``,
       misses hold at FF by 1.5 ps in the flow; the port budgets count from
       the mean register arrival while the clock's derates act on about
       600 ps of insertion, which leaves a window of a few picoseconds
       between the two checks (``kakisa_wsu_timing_eco``)
   * - DR-13
     - A lane sized on synthesized area at 58% ends at 66 to 74% once scan,
       repair and the tree are added.
     - medium
     - The lane is sized from the expected routed cell area at 63%.
     - Utilization script at placement and after routing
     - passes: the lane routes at 62% of its core on 2588a0a, sized at 63%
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
       Counting the pulse's overshoot between symbols, every phase clipped.
     - low
     - Level 1 is 16 input LSBs (corners at 48). The peak is 4.24 levels for
       the corner, times 1.50 for the pulse between symbols at roll-off 0.5,
       times 1.22 for a 0.25 rad rotation, so level 1 can be at most 16.4,
       and 26 would still clip. The interpolator's gain of 4 keeps the
       datapath's level of 64. Correlator peaks fall to a quarter (2,272 and
       4,574) and the thresholds to 250 and 500.
     - Model capture-scale test over 64 carrier phases at 0, 50, 100 and
       300 MHz of both signs, lane bench write-backs held to the model bit
       for bit
     - fixed: the test failed 14 cases at level 32 and passes at 16, largest
       component 111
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
     - A frame runs from the first strobe that meets an enabled lane. In a
       running frame a commit prefetches the slot after the last strobed
       index, wrapping at the committed frame length. The next-slot register
       aims only the first slot after a core reset or after a commit that
       disables every lane.
     - Top bench ``slots`` run with commits in mid-frame (slot 2 after a
       commit while slot 1 replays, slot 0 after a commit that shortens the
       frame), model tests
     - fixed (top bench ``slots``: no demand fetch after either commit, 4 at
       each strobe before the fix; model tests)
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

   * - A-3
     - Architecture change. One set of configuration shadows in the host
       drove all four lanes: 321 four-sink nets across the spine, up to
       408 um to the west lanes, and the top's worst setup class at SS.
     - high
     - A configuration copy beside each lane, written over a 38-wire bus
       from the fabric's CFG writes, loaded by a commit that reaches every
       copy and the host's own shadows on one edge, three cycles after the
       core takes it.
     - Bench probe on every lane's configuration pins, assertion
       ``a_lane_enable_copy``, top layout trial (``kakisa_wsu_lane_config``)
     - passes: probe on all twelve top runs, seen to fail on four faulty
       copies; on the routed top of 2588a0a setup at SS went from -143.1 ps
       to -2.3 ps (``kakisa_wsu_spine_closure``)
   * - X-11
     - The commit pulse and the west lanes' enables would run the same
       408 um from the host, and the pulse would then fan out to 321 load
       enables at each copy.
     - high
     - The pulse reaches each copy through a relay register and a register
       of the copy's own. The host's shadows and the library's pulse are
       delayed to the same edge. Each copy holds its lane's enable.
     - Flow timing of the trial, ``a_lane_enable_copy``, bench probe
     - passes (``a_lane_enable_copy`` in every top run; no configuration
       or commit path among the routed top's misses on 2588a0a)
   * - X-12
     - The reset and write rules of the bus and the copies were not stated.
       A bus valid cleared by the fabric reset, or an enable without the
       busy term, would let a copy miss a write or take a refused one.
     - medium
     - The bus valid takes exactly the CFG registers' write enable and has
       no reset. The copies have no reset, like the CFG registers. The core
       shadows reset to zero.
     - Bench probe (committed words, reset to zero, held between commits),
       seen to fail on four faulty copies
     - passes; no run sweeps a fabric reset across a CFG write
   * - X-13
     - Lane fields one cycle behind the library's enables would let a lane
       enabled by a commit start its first slot with zero configuration.
     - medium
     - Every shadow loads on the same edge (X-11), so lanes and library keep
       their relative timing. ``STATUS.busy`` and the host's busy level
       cover the commit until the load, so no CFG write or MBIST start can
       fall inside it.
     - Bench probe in the cycle of ``cfg_commit``, assertion
       ``a_command_busy_flag``
     - passes (top bench, all runs)
   * - X-14
     - ``hclk`` now reaches four sites across the die, so its tree, its
       port registers' arrival and the bus's hold at FF are new costs.
     - medium
     - The tree is built with the same skew bound as ``clk``.
     - Sign-off clocks, slack and hold at FF on the trial
     - passes for hclk: in the whole run on the rebuilt top of 546bfa0,
       hclk's port registers lie within 15.9 ps of their mean (limit
       142.9 ps) at every corner, and the bus's hold at FF misses only on
       clk's soft-bit inputs (C-6)
   * - X-15
     - Sign-off's crossing list named the old configuration crossing only.
     - medium
     - A qualified entry for each copy's fabric registers into its core
       shadow; the host entry is narrowed to the fields it still takes.
     - Sign-off ``crossings``
     - passes after the chain-end entry also names the copies, whose hclk
       flops can end a chain (crossings on 2588a0a found one unlisted)
   * - X-16
     - The specification said the fabric refuses configuration writes
       during a core reset, while the register note and the RTL refuse only
       ``CMD`` and ``RDATA*``.
     - low
     - The specification now says what the RTL does.
     - Documentation
     - fixed
   * - C-1
     - The top's setup misses were routing detours: the spine was over
       capacity (global route overflow 25,511 tracks on M2, M4 and M6), and
       small changes moved the worst path by 100 ps or more.
     - high
     - The spine count (``make spine-count``) found the library's middle
       cuts at 80% of their tracks and the middle channel's bottom edge at
       101%. Configuration copies beside each lane (A-3), a 70 um middle
       channel with 35 um gaps, no M6 strap at the library row's height,
       scan chains walked by nearest neighbour, and ports buffered.
     - Spine count, global route, routed timing
       (``kakisa_wsu_spine_count``, ``kakisa_wsu_spine_closure``)
     - open: on 546bfa0 the global route ends with 29,033 tracks of
       overflow. With the prefetch buffers' data registers and the host read
       registers clocked up to about 140 ps later and the port budgets
       counted from the registers' new mean, the routed top misses setup at
       SS (-33.3 ps) and hold at FF (-8.5 ps) by the flow on the bus inputs,
       and the skew through the hierarchy is 211.0 ps against 120 ps
       (``kakisa_wsu_useful_skew``, ``kakisa_wsu_port_skew``)
   * - C-2
     - Scan wiring missed at both levels, and the measure counted the
       scan-enable tree.
     - high
     - The measure is the wire the chains add, with the enable tree reported
       beside it. Chains are walked by nearest neighbour within sectors seen
       from the scan pins. The top's lane chains still run to the east pins.
     - ``check-targets-lane``, ``check-targets-top``
     - both miss since the measure counts the branch of a shared net that
       reaches the next scan input through repair buffers: lane 4.07%
       (3.41% before, enable tree 5.59% beside it), top 7.71%, of which
       6.14% are the lane chains' wires from the east pins; sharing their
       scan inputs was reviewed as A-4 and not adopted as written
   * - C-3
     - 17 fabric and TAP ports of the top met logic with no buffer.
     - medium
     - Every port that meets top logic gets a buffer at placement, except
       those already on one buffer or inverter. Ports that meet only lane
       pins stay unbuffered, and ``check-port-buffers-top`` holds the lanes'
       own buffers behind them.
     - Sign-off ``port_buffers``, ``check-port-buffers-top``
     - ``trst_n`` buffered by the routed timing repair on 5078511; the
       2,568 lane-only ports stay on a ``tool:`` row with
       ``check-port-buffers-top`` standing in (2,568 of 2,568)
   * - C-4
     - The top's static drop had no check of the project's own while
       sign-off's check places each lane's current at one point.
     - medium
     - ``make ir-top``: the flow's power-grid analysis with each lane's
       power spread over the vias where the top's M7 meets the lane's M6
       straps, failing above 2.0% for the top and 2.4% with the lane's own
       drop; its fault run with three of four M9 groups removed fails.
     - ``ir-top``, ``ir-top-fault``
     - passes on the layout of 5078511: 1.64% VDD, 1.53% VSS, 0.79% with
       the lane; the fault run fails at 5.57% and 7.62%. Sign-off's ``ir``
       tried again on 2588a0a reads 2.92% and 2.76% at the centre of
       ``u_lane2`` (``tool:`` row), and on the rebuilt top of 546bfa0 2.93%
       and 2.77%, with each lane's power now read from the lane's whole run
       kept in ``runs/``; run while the lane's sign-off report was being
       rewritten, it gave each lane 0 W and passed at 0.78% (0.80% on the
       rebuilt top)
   * - C-5
     - Review faults X-4 and X-6 were open.
     - medium
     - See X-4 and X-6.
     - See X-4 and X-6
     - fixed
   * - C-6
     - 11 pins over the slew limit at SS lay on the detoured configuration
       wires, and hold at FF was +3.0 ps at the top and +3.4 ps in the lane.
     - low
     - The configuration wires are now short (A-3). Hold is kept positive at
       both corners in every mode within the 7% hold-buffer budget.
     - Sign-off ``electrical`` and ``slack``
     - slew: fixed. The last ECO stage puts a repeater before each pin over
       the limit on a row clear of the macros, and on 546bfa0 sign-off's
       timing sessions read no pin over it (``kakisa_wsu_port_skew``).
       Hold: open. On 546bfa0 452 soft-bit bus inputs miss hold at FF by up
       to 8.3 ps in every mode, where the bus inputs' window between setup
       at SS and hold at FF holds no room for both.
       The shift miss on ``scan_in[27]`` is mended by timing the hclk and
       tck chains' scan ports against their clocks in the routed repair
   * - A-4
     - Architecture change, proposed for finding C-2 and reviewed before
       any RTL. The top's scan wiring misses at 7.71%, of which 6.14% are
       the 160 lane chains' wires from the east pins. The proposal: the four
       lanes' chain ``c`` share ``scan_in[28 + c]``; their outputs are XORed
       onto ``scan_out[28 + c]``, or one lane is selected for diagnosis by
       new held pins; the lane's scan pins move along its spine-side edge to
       the die's centre line; 68 scan pin pairs in place of 188.
     - high
     - Not adopted as written. The review (X-17 to X-24) found an untested
       compact path, a longer lane chain wire and a top estimate at the
       limit. A revised change keeps the lane's pins, gates each lane into
       one XOR tree, routes each chain through gap 2 and is judged by a
       placed trial of both levels.
     - Review of the proposal
     - open, no RTL written
   * - X-17
     - In compact mode the good XOR of four equally loaded lanes is 0, so a
       stuck-at-0 on a compact output or a stuck shared ``scan_in`` passes;
       with a mux after the XORs the XOR outputs are testable in no mode.
     - high
     - Each lane enters one XOR2 tree through an AND2, enabled in compact
       mode or when selected, and the chain flush in all four select modes
       is part of production test.
     - Review, worked by hand
     - open, for the revised A-4
   * - X-18
     - Moving the lane's scan pins to its inner corner lengthens every
       chain, since chains are cut by bearing from the pins: about +21% of
       chain wire by a model of evenly placed flops, the lane to about 4.9%.
     - high
     - Keep the pins or re-stitch the placed lane with the new pins and
       judge both levels' figures together.
     - Review, a model of the stitch
     - open
   * - X-19
     - The wire estimate left out the pin spans between lanes, the smaller
       total once today's wires are gone and the measured 1.16 detour
       factor: 3.72% to 4.04% for the top, at or over the limit.
     - medium
     - Restate the estimate and confirm it by half-perimeter on a placed
       trial.
     - Review, from the final DEF's pin positions
     - open
   * - X-20
     - With all lane scan pins and the combination in the middle channel,
       its bottom edge goes from 87.3% to about 92% of its tracks.
     - medium
     - Place the broadcast split and the pair XORs so that each chain
       crosses the macro row at most twice, through gap 2 (14.4%), and show
       the spine count.
     - Review, from the spine count of 2588a0a
     - open
   * - X-21
     - Case analysis on the new held pins leaves the select-mode output
       paths untimed in shift, and the TAP access row and sign-off's scan
       port lists were not covered.
     - medium
     - A written false path on the held pins in shift and capture, so that
       every lane-to-pin path is timed, 0 in func and mbist, all five mode
       rows listed.
     - Review
     - open
   * - X-22
     - A STIL scan chain has one cell list and cannot express an XOR of
       four chains, and the protocol writer and its check read the port
       part-selects that the change removes.
     - medium
     - Four plain scan structures, one per select value, and a user keyword
       statement for compact mode; the check evaluates the combination and
       gets a compact case.
     - Review
     - open
   * - X-23
     - The proposed pin span at lane-local x 285 to 292 um is taken by
       ``clk``, ``rst_n``, the handshakes and the first state pairs.
     - low
     - If the pins move, place them west of ``wb_status`` and shift the
       pins west of them.
     - Review, from the lane's final DEF
     - open
   * - X-24
     - Patterns with two ``clk`` captures can steer an unknown from an idle
       bank into one lane only, masking three good observations in compact
       mode.
     - low
     - Track unknowns per lane in pattern generation, and run such patterns
       with equal top drivers or in select mode.
     - Review
     - open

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
