Lane, repair effort at placement
================================

With the repair after detailed placement at its default effort, the lane of
93,676 cells ended 44.7 ps short on its worst register path, in the
equalizer::

  u_equalizer.e1_qr[8][14]$_DFF_P_/D  655.76  700.40  -44.65 (VIOLATED)

The repair stopped early because it judged the remaining ends out of reach.
We raised the router's effort and had it close every end within reach, in
``tools/pnr_repair.tcl``, which the placement and clock-tree repair hooks
read. Both runs below repaired the same placement of the same netlist.

.. list-table:: Lane at placement (SS, ideal clocks)
   :header-rows: 1

   * - Figure
     - Default effort
     - High effort, close reachable
   * - WNS, register data inputs (ps)
     - -44.7
     - +0.3
   * - WNS, all endpoints (ps)
     - -147.2
     - -126.1
   * - TNS (ps)
     - -8,940
     - -2,209
   * - hold WNS at SS (ps)
     - -3.6
     - -3.6
   * - utilization
     - 53.9%
     - 53.9%
   * - detailed placement step with its repair (s)
     - not timed
     - 96

The next lane netlist (94,181 cells, 15,327 scan flops) placed with these
settings met every register path (+2.3 ps) and held hold at SS (+10.4 ps).
All that misses is the scan outputs, by -114.9 ps, whose 40% budget of the
714 ps core period the flow's constraints set, while shift runs at 10 ns.

The top's worst register path after the same change is a slot strobe register
at the west pins driving the library's miss counter, 282 ps short, with 570 ps
of buffered wire across the spine::

  Startpoint: u_library.strobe_slot_q[6]$_DFF_P_
  Endpoint: u_library.miss_total_q[2]$_DFF_P_
  -282.4   slack (VIOLATED)

It needs a register stage on the strobe next to the library in the RTL.
