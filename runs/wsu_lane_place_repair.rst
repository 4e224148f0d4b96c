Lane, setup repair after detailed placement
===========================================

The stock placement steps repair slew and load only, so the placed lane
carried every logic miss of the netlist into the clock tree step. We added a
setup repair with ideal clocks after detailed placement
(``flow/wsu_lane/place_repair.tcl``, used by both levels), followed by a second
legalization. Both runs below placed the same netlist (167,310 cells, 22,647
scan flops) on the same outline.

.. list-table:: Lane at placement (SS, ideal clocks)
   :header-rows: 1

   * - Figure
     - Without repair
     - With repair
   * - WNS, all endpoints (ps)
     - -374.6
     - -224.6
   * - WNS, register inputs (ps)
     - -313.1
     - -214.2
   * - TNS (ps)
     - -368,746
     - -392,169
   * - hold WNS at SS (ps)
     - +1.5
     - +1.5
   * - utilization
     - 61.5%
     - 60.2%

The repair swapped threshold voltages and sizes and removed buffers, so the
area fell while the worst path gained 150 ps. TNS grew by 6%, because the
repair works from the worst end and gave up once the rest looked out of reach
(the tool's message is in ``tools/pnr_runs.rst``).

The worst register path is still in the equalizer (``e1_rr``, -214 ps) and in
the interpolator (``s5_sample``, -199 ps), whose logic depth synthesis already
put at -316 ps. The -36 ps target needs those stages cut in the RTL. The scan
chains of this netlist hold 707 to 708 flops, over the 600 limit, which the
floorplan check fails.
