Runs
====

Timing is at the slow corner (SS) with the flow's constraints (5% derate,
25 ps setup uncertainty), ideal clocks and placement parasitics. Hold at
placement is read at SS with ideal clocks and is no hold sign-off. Area is the
design area that the flow reports after detailed placement, macros included.
From the clock tree on, rows are read with propagated clocks at both corners
by ``flow/stage_report.tcl``, hold is the worse of the two corners, overflow
counts gcell edges over the real track count, and area is the design area
after the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`wsu_lane_first_placement` (1)
     - ``wsu_lane``
     - placed
     - -319.8
     - -483,639
     - not read
     - not read
     - not routed
     - not read
   * - :doc:`wsu_lane_first_placement` (2)
     - ``wsu_lane``
     - placed
     - -443.0
     - -1,734,015
     - -3.7
     - 0.0989
     - not routed
     - 28,151
   * - :doc:`kakisa_wsu_first_placement` (1)
     - ``kakisa_wsu``
     - placed
     - -1,035.0
     - -2,695,604
     - not read
     - not read
     - not routed
     - not read
   * - :doc:`kakisa_wsu_first_placement` (2)
     - ``kakisa_wsu``
     - placed
     - -966.1
     - -4,487,538
     - -1.8
     - 0.0978
     - not routed
     - 209,878
   * - :doc:`kakisa_wsu_bus_regions`
     - ``kakisa_wsu``
     - placed
     - -1,078.0
     - -4,369,351
     - -0.2
     - not read
     - not routed
     - not read
   * - :doc:`wsu_lane_place_repair`
     - ``wsu_lane``
     - placed
     - -224.6
     - -392,169
     - 1.5
     - 0.0988
     - not routed
     - 29,041
   * - :doc:`kakisa_wsu_port_buffers`
     - ``kakisa_wsu``
     - placed
     - -901.5
     - -2,983,751
     - -2.3
     - 0.0927
     - not routed
     - 206,947
   * - :doc:`clock_tree_trial` (lane)
     - ``wsu_lane``
     - clock tree
     - -247.9
     - not read
     - 16.8
     - not read
     - not routed
     - not read
   * - :doc:`clock_tree_trial` (top)
     - ``kakisa_wsu``
     - clock tree
     - -950.4
     - not read
     - 5.6
     - not read
     - not routed
     - not read
   * - :doc:`outline_resize` (lane)
     - ``wsu_lane``
     - placed
     - -145.9
     - -36,291
     - 0.1
     - 0.0997
     - not routed
     - 18,557
   * - :doc:`outline_resize` (top)
     - ``kakisa_wsu``
     - placed
     - -652.2
     - -1,389,531
     - -6.1
     - 0.0946
     - not routed
     - 151,084
   * - :doc:`wsu_lane_repair_effort` (lane)
     - ``wsu_lane``
     - placed
     - -114.9
     - -2,351
     - 10.4
     - 0.0992
     - not routed
     - 18,469
   * - :doc:`wsu_lane_repair_effort` (top)
     - ``kakisa_wsu``
     - placed
     - -568.8
     - -814,578
     - -6.3
     - 0.0940
     - not routed
     - 151,103
   * - :doc:`clock_tree_trial` (lane, new outline)
     - ``wsu_lane``
     - clock tree
     - -141.9
     - not read
     - 17.9
     - not read
     - not routed
     - not read
   * - :doc:`clock_tree_trial` (top, new outline)
     - ``kakisa_wsu``
     - clock tree
     - -581.0
     - not read
     - 13.0
     - not read
     - not routed
     - not read
   * - :doc:`wsu_lane_route` (tree)
     - ``wsu_lane``
     - clock tree
     - +12.2
     - 0
     - +10.0
     - not routed
     - not routed
     - 19,269
   * - :doc:`wsu_lane_route` (global route)
     - ``wsu_lane``
     - global route
     - +11.2
     - 0
     - +10.05
     - 0
     - not routed
     - 19,407
   * - :doc:`wsu_lane_route` (detailed route)
     - ``wsu_lane``
     - detailed route
     - +16.9
     - 0
     - +5.1
     - 0
     - 0
     - 19,407
   * - :doc:`kakisa_wsu_clock_tree_route` (no fanout limit)
     - ``kakisa_wsu``
     - clock tree
     - -593.7
     - -1,066,076
     - +1.1
     - not routed
     - not routed
     - not read
   * - :doc:`kakisa_wsu_clock_tree_route` (tree)
     - ``kakisa_wsu``
     - clock tree
     - -467.2
     - -653,814
     - 0.0
     - not routed
     - not routed
     - 153,100
   * - :doc:`kakisa_wsu_clock_tree_route` (global route)
     - ``kakisa_wsu``
     - global route
     - not read
     - not read
     - not read
     - 721,515 tracks
     - not routed
     - 153,100
   * - :doc:`wsu_lane_route` (second netlist, tree)
     - ``wsu_lane``
     - clock tree
     - +4.3
     - 0
     - +10.0
     - not routed
     - not routed
     - 19,263
   * - :doc:`wsu_lane_route` (second netlist, detailed route)
     - ``wsu_lane``
     - detailed route
     - +10.1
     - 0
     - +7.7
     - 0
     - 6
     - 19,377
   * - :doc:`kakisa_wsu_clock_tree_route` (current, tree)
     - ``kakisa_wsu``
     - clock tree
     - -411.0
     - -411
     - +8.7
     - not routed
     - not routed
     - 151,549
   * - :doc:`kakisa_wsu_clock_tree_route` (current, global route)
     - ``kakisa_wsu``
     - global route
     - not read
     - not read
     - not read
     - 703,014 tracks
     - not routed
     - 151,549
   * - :doc:`wsu_lane_route` (state pins on every other track)
     - ``wsu_lane``
     - detailed route
     - +14.5
     - 0
     - +6.8
     - 0
     - 0
     - 19,392
   * - :doc:`ci_05ab8a5` (lane)
     - ``wsu_lane``
     - detailed route
     - +14.0
     - 0
     - +7.8
     - not read
     - 0
     - not read
   * - :doc:`ci_05ab8a5` (top)
     - ``kakisa_wsu``
     - global route
     - -411.6
     - not read
     - +6.5 (after the tree)
     - 633,939 tracks
     - not routed
     - not read
   * - :doc:`wsu_lane_signoff` (first run)
     - ``wsu_lane``
     - GDS
     - +14.0
     - 0
     - +7.8
     - 0
     - 0
     - 20,581
   * - :doc:`wsu_lane_signoff` (second run, new outline)
     - ``wsu_lane``
     - GDS
     - +8.7
     - 0
     - +3.4
     - 0
     - 0
     - 20,618
   * - :doc:`kakisa_wsu_spine` (tree)
     - ``kakisa_wsu``
     - clock tree
     - -2.8
     - -24
     - +3.1
     - not routed
     - not routed
     - not read
   * - :doc:`kakisa_wsu_spine` (global route)
     - ``kakisa_wsu``
     - global route
     - not read
     - not read
     - not read
     - 33,553 tracks
     - not routed
     - not read
   * - :doc:`kakisa_wsu_spine` (detailed route)
     - ``kakisa_wsu``
     - detailed route
     - -2.8 (placement estimates)
     - not read
     - +3.1 (placement estimates)
     - 33,553 tracks
     - 3
     - 151,139
   * - :doc:`kakisa_wsu_route_repair` (route repair)
     - ``kakisa_wsu``
     - detailed route, router seed 2
     - -348.1 (extracted)
     - -151,801
     - -8.3 (FF)
     - 33,553 tracks
     - 0
     - not read
   * - :doc:`kakisa_wsu_route_repair` (global-route repair, dropped)
     - ``kakisa_wsu``
     - detailed route, stopped
     - -77.9 (global-route parasitics)
     - -113,758
     - not read
     - 41,011 tracks
     - 112 to 688, not converging
     - not read
   * - :doc:`kakisa_wsu_route_repair` (timing repair, final)
     - ``kakisa_wsu``
     - GDS
     - -334.4 (extracted)
     - -145,755
     - +5.4 (FF)
     - 33,553 tracks
     - 0
     - 151,174
   * - :doc:`kakisa_wsu_library_gaps` (gaps closed, trial)
     - ``kakisa_wsu``
     - timing repair on the routed database
     - -223.7 (extracted)
     - -117,056
     - +5.2 (FF)
     - 37,279 tracks
     - 0
     - not read
   * - :doc:`kakisa_wsu_library_gaps` (global route adjustment 0.10, dropped)
     - ``kakisa_wsu``
     - timing repair on the routed database
     - -348.5 (extracted)
     - not read
     - -7.8 (FF)
     - 3,427 tracks
     - 0
     - not read
   * - :doc:`kakisa_wsu_library_gaps` (middle channel 50 um, final)
     - ``kakisa_wsu``
     - GDS
     - -338.6 (extracted)
     - -60,127
     - +4.2 (FF)
     - 20,712 tracks
     - 0
     - 150,993
   * - :doc:`kakisa_wsu_repair_margins` (read-data exception, slew margin 40 only, dropped)
     - ``kakisa_wsu``
     - detailed route, stopped
     - not reached
     - not read
     - not read
     - 20,005 tracks
     - 140, unrouted nets
     - not read
   * - :doc:`kakisa_wsu_repair_margins` (read-data exception, margins 120 and 40, final)
     - ``kakisa_wsu``
     - GDS
     - -143.1 (extracted)
     - -7,765
     - +3.0 (FF)
     - 25,511 tracks
     - 0
     - not read
   * - :doc:`kakisa_wsu_repair_margins` (setup margin 200, dropped)
     - ``kakisa_wsu``
     - GDS
     - -217.2 (extracted)
     - not read
     - +5.1 (FF)
     - 20,477 tracks
     - 0
     - not read
   * - :doc:`kakisa_wsu_repair_margins` (bus stage 2 at the die centre, dropped)
     - ``kakisa_wsu``
     - timing repair, final report stopped
     - -86.1 (extracted)
     - -2,533
     - -4.4 (FF)
     - 17,403 tracks
     - 41 to 58
     - not read
   * - :doc:`kakisa_wsu_repair_margins` (bus stage 2 45 um east, dropped)
     - ``kakisa_wsu``
     - GDS
     - -133.6 (extracted)
     - -23,625
     - -17.7 (FF)
     - 17,991 tracks
     - 0
     - not read
   * - :doc:`kakisa_wsu_repair_margins` (bus stage 2 45 um east, setup margin 80, dropped)
     - ``kakisa_wsu``
     - detailed route, stopped
     - not reached
     - not read
     - not read
     - 13,001 tracks
     - 175
     - not read
   * - :doc:`kakisa_wsu_repair_margins` (fabric and TAP port buffers, dropped)
     - ``kakisa_wsu``
     - GDS
     - -253.9 (extracted)
     - not read
     - +3.6 (FF)
     - 25,103 tracks
     - 0
     - not read
   * - :doc:`kakisa_wsu_repair_margins` (bus stage 2 in the east gap, configuration at the centre, stopped)
     - ``kakisa_wsu``
     - detailed route, stopped
     - not reached
     - not read
     - not read
     - 37,817 tracks
     - 680 after seven iterations, not converging
     - not read
   * - :doc:`kakisa_wsu_signoff` (whole run on 45487e9)
     - ``kakisa_wsu``
     - sign-off, SIGNOFF OPEN
     - -321.6 (func, SS)
     - -25,790
     - +4.8
     - 20,712 tracks
     - 0 (DRC and LVS pass)
     - 239,736 (die)
   * - :doc:`wsu_lane_scan_order` (X-4 lane, chains by nearest neighbour, scan-input hold margin)
     - ``wsu_lane``
     - GDS
     - +4.6
     - 0
     - +8.7
     - not read
     - 0
     - 20,498
   * - :doc:`kakisa_wsu_spine_closure` (trial 2, configuration copies)
     - ``kakisa_wsu``
     - GDS
     - -11.7
     - not read
     - -4.7
     - 17,668 tracks
     - 0
     - not read
   * - :doc:`kakisa_wsu_spine_closure` (trial 3, signals on M8, dropped)
     - ``kakisa_wsu``
     - detailed route, stopped
     - -66.3 (global route)
     - not read
     - not read
     - 7,601 tracks
     - 48 before a faulty route repair
     - not read
   * - :doc:`kakisa_wsu_spine_closure` (trial 9, no M6 strap at the library row's height, dropped)
     - ``kakisa_wsu``
     - GDS
     - +0.3
     - 0
     - +7.9
     - 14,134 tracks
     - 0 (drop check fails, 182 mV at the schedule SRAM)
     - not read
   * - :doc:`kakisa_wsu_spine_closure` (trial 12, one M6 pair in four at the row's height, dropped)
     - ``kakisa_wsu``
     - GDS
     - +0.5
     - 0
     - +5.5
     - 10,952 tracks
     - 0 (drop check fails, 4.43% at the schedule SRAM)
     - not read
   * - :doc:`kakisa_wsu_spine_closure` (trial 13, kept, 2588a0a)
     - ``kakisa_wsu``
     - GDS
     - -2.3
     - -12
     - -2.5
     - 12,380 tracks
     - 0
     - 152,366
   * - :doc:`kakisa_wsu_timing_eco` (kept, 5078511)
     - ``kakisa_wsu``
     - GDS
     - +5.1
     - 0
     - -1.5
     - 12,380 tracks (the global route of 2588a0a, which the ECO leaves)
     - 0
     - 152,362
   * - :doc:`kakisa_wsu_timing_eco` (slew buffers, kept, df0e777)
     - ``kakisa_wsu``
     - GDS
     - +4.9
     - 0
     - -1.5
     - 12,380 tracks (the global route of 2588a0a, which the ECO leaves)
     - 0
     - 152,371
   * - :doc:`wsu_lane_signoff` (repaired RTL, cb26aa2)
     - ``wsu_lane``
     - GDS, SIGNOFF PASS
     - +7.2
     - 0
     - +8.5
     - not read
     - 0
     - 21,184
   * - :doc:`kakisa_wsu_repair_layout` (repaired RTL, kept, cb26aa2)
     - ``kakisa_wsu``
     - GDS
     - -208.0
     - -2,483
     - -0.6
     - 16,630 tracks
     - 0
     - 152,352
   * - :doc:`kakisa_wsu_useful_skew` (repeater strips, dropped)
     - ``kakisa_wsu``
     - routed, 20 router violations
     - not read
     - not read
     - not read
     - 30,468 tracks
     - 20
     - not read
   * - :doc:`kakisa_wsu_useful_skew` (useful skew, kept, f3c2fe1)
     - ``kakisa_wsu``
     - GDS
     - +6.3
     - 0
     - +4.8
     - 17,253 tracks
     - 0
     - 152,830
   * - :doc:`kakisa_wsu_port_skew` (port registers at the tree's target, stopped)
     - ``kakisa_wsu``
     - tree
     - not read
     - not read
     - 855 endpoints left under hold
     - not read
     - not routed
     - not read
   * - :doc:`kakisa_wsu_port_skew` (one buffer a leaf net, stopped)
     - ``kakisa_wsu``
     - global route
     - -278.2
     - -256,763
     - not read
     - 28,953 tracks
     - not routed
     - not read
   * - :doc:`kakisa_wsu_port_skew` (output registers alone, stopped)
     - ``kakisa_wsu``
     - routed repair, stopped on a placement check
     - -96.5
     - not read
     - -22.6
     - 29,257 tracks
     - 0 before the repair
     - not read
   * - :doc:`kakisa_wsu_port_skew` (input and output registers, kept, 546bfa0)
     - ``kakisa_wsu``
     - GDS
     - -33.3
     - -10,868
     - -8.5
     - 29,033 tracks
     - 0
     - 152,978
   * - :doc:`kakisa_wsu_west_branch` (34 stages, not kept)
     - ``kakisa_wsu``
     - GDS
     - -73.1
     - -940
     - -2.4
     - not read
     - 0
     - 153,231
   * - :doc:`kakisa_wsu_west_branch` (31 stages, stopped)
     - ``kakisa_wsu``
     - routed repair, last ECO stopped on shorts
     - -78.0
     - not read
     - -20.7
     - 29,835 tracks
     - 60 shorts in the last ECO
     - not read
   * - :doc:`kakisa_wsu_west_branch` (32 stages, valid register on the tree, stopped)
     - ``kakisa_wsu``
     - routed repair
     - -161.3
     - not read
     - -18.6
     - 28,366 tracks
     - 0 before the repair
     - not read
