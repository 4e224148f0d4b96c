Lane outline derived again from the cut-down lane
=================================================

The first outline (317.376 x 149.580 um, die 646.680 x 431.080 um) came from a
lane synthesis of 149,835 cells taken while the datapath was being written.
The datapath has since been restructured, and the lane synthesis fell to
95,313 cells and 14,835 flops (16,664 um2 with the banks). A trial placement
of a 107,335-cell netlist from the working tree of that time filled only 42.4%
of the old core, which wastes area and stretches every wire in the top.

We derived the outline again by the same rule (cell area x 1.12 x 1.16 plus
the banks, at 63%), which gives a core of 33,003 um2 and a lane of 275.232 x
121.500 um. The die follows at 562.392 x 374.920 um. The keep-out beside the
banks went from 4.5 to 5.4 um, because the gaps between bank pairs shrank to
10.6 um and would otherwise have left rows 1.6 um wide.

.. list-table:: Both levels placed on the new outline (SS, ideal clocks)
   :header-rows: 1

   * - Figure
     - ``wsu_lane``
     - ``kakisa_wsu``
   * - floorplan and scan check
     - 17 passed
     - 25 passed
   * - utilization (lane: cells and banks over the core)
     - 54.3%
     - not a target
   * - scan chains
     - 40 of 370 to 371 flops
     - 24 of 487 to 488 flops
   * - WNS, register data inputs (ps)
     - -126.3
     - -277.8
   * - WNS, all endpoints (ps)
     - -145.9
     - -652.2
   * - TNS (ps)
     - -36,291
     - -1,389,531
   * - hold WNS at SS (ps)
     - +0.1
     - -6.1
   * - bus spans, worst (ps)
     - no bus
     - +44.5 (stage 1 to stage 2)

The lane's worst register path ends in the timing loop (``u_timing.g3_low``)
and the equalizer, the top's in the prefetch buffers' data registers. The
worst endpoints overall are scan ports and scan enables, which the flow's
constraints time at the 714 ps core period (see
:doc:`wsu_lane_first_placement`)::

  u_lane0/scan_en (wsu_lane)            321.15  973.37 -652.22 (VIOLATED)
  scan_out[34] (output)                 403.40  549.33 -145.93 (VIOLATED)

Neither level meets the -36 ps placement target. The new outline has 8.7
points of room under 63% at placement. In the clock tree trial the tree and
its repair added 0.2 points (60.3% to 60.5%), so the outline should hold
through the tree. Routing and its repair were not run.

Early sign-off
--------------

The early run on the lane's placed DEF ended ``SIGNOFF PARTIAL`` with lock,
placement (taps of all 102,825 cells), exceptions, constrained and sdc passed.
The top's first run stopped because its configuration asks for a typical view
of the lane::

  error run: a macro's lib has no entry for TT, typical or typical

With the typical view that ``make abstract-lane`` now writes, named as
``typical`` in a scratch copy of the top's configuration, the top's early run
also ended ``SIGNOFF PARTIAL`` with the same five groups passed (taps of all
71,913 cells).
