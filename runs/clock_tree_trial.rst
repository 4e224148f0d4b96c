Clock tree trial on both levels
===============================

The clock tree hooks were run once on each placed level in a scratch folder,
to see that they work at full size and how the trees come out. The lane used
its 165,284-cell placement. The top used its placement with the bus regions,
before the port and placement repair changes, with views of that lane taken
after its own tree. Views of the placed lane are
no use here: their clock pin carries 9,131 fF, every register's clock input,
against 2.5 fF once the lane has its tree.

Lane
----

The tree took 7 s and the repair after it 77 s. The tree's insertion was 273.0
to 284.7 ps with 11.7 ps of skew, the timer put the registers 56.9 ps apart
with derates, and the repair inserted 4,638 hold buffers. The ten banks,
behind their wrappers' gates, came out 3 to 8 ps after the registers' mean of
290.5 ps, so the alignment moved none of them. The tool's lines are in
``tools/pnr_runs.rst``.

After the repair the register paths missed by -184.5 ps and the worst
endpoint was a scan output (-247.9 ps, see :doc:`wsu_lane_first_placement`).

Top
---

The first version of the trunk gave the tree builder the root net and every
net behind a clock gate as the nets to build on, which keeps the trunk but
leaves the gated branches unbalanced. We then marked the trunk's nets
don't-touch instead and let the builder start at the root. The second run also
had the SRAM alignment, so the hold buffer counts do not separate the two.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - Nets listed
     - Trunk don't-touch
   * - top registers of ``clk`` apart, by the timer (ps)
     - 264.0
     - 96.8
   * - bus stage 2 register clock (ps)
     - 735.3
     - 572.7
   * - bus stage 1 register clock (ps)
     - not read
     - 495.3
   * - lane clock pins (ps)
     - 242.6
     - 215
   * - hold buffers
     - 4,661
     - 4,087

With the trunk kept by don't-touch, the top's ``clk`` registers arrive between
476.9 and 587.4 ps (5% to 95%: 479.4 to 566.4 ps), and the lanes' registers at
about 215 + 280 ps, so the hierarchy stays within the 120 ps skew target
before routing. The latest registers are bus stage 2, behind its gate. The
SRAM alignment moved the six top SRAM gates 3 to 5 buffers up the tree:

::

  clock tree: u_library.u_array.g_macro\\[1\\].u_macro.u_macro/clk clocked at 437.9 ps, was 517.3, registers 463.7, 4 moves
  clock tree: u_library.u_schedule.u_schedule.u_macro/clk clocked at 428.9 ps, was 573.3, registers 463.7, 5 moves

Unchecked
---------

Neither tree was routed, and skew was read with placement parasitics only.
The top's tree was not run at the fast corner, and the slew limit on clock
pins was not measured.

Lane on the new outline
-----------------------

The lane's hooks were run again on the 94,181-cell placement of
:doc:`wsu_lane_repair_effort`, with the repair settings of
``tools/pnr_repair.tcl``. The step took 7 min 23 s, most of it in the repair.
The tree's insertion was 258.5 to 275.4 ps with 17.0 ps of skew (56.9 ps
apart by the timer), and the repair inserted 4,927 hold buffers.

After the repair every register path met (worst +1.0 ps, with propagated
clocks and placement parasitics), hold at SS was +17.9 ps, and only the scan
outputs missed (-141.9 ps). Utilization rose from 54.3% to 56.4%. The banks
came out between 4 ps before and 4 ps after the registers' mean of 277.0 ps,
so none was moved.

Top on the new outline
----------------------

The top's hooks were run on its placement of :doc:`wsu_lane_repair_effort`,
with views of the lane above taken after its tree. The step took 5 min 56 s.
The timer put the top's registers 93.0 ps apart after the tree, and the repair
inserted 7,421 hold buffers. The SRAM alignment moved the six gates 2 or 3
buffers up the tree, for example::

  clock tree: u_library.u_schedule.u_schedule.u_macro/clk clocked at 404.9 ps, was 487.4, registers 451.6, 3 moves

After the repair the top's ``clk`` registers arrive between 457.8 and 498.3 ps,
bus stage 2 included, and the lane clock pins at 184 to 217 ps, ahead of the
lanes' own 258 to 275 ps of insertion, so the lane registers land at about 450
to 490 ps. The worst register path was the prefetch buffers' data load
(-221.4 ps), the worst endpoint a scan port (-581.0 ps), and hold at SS
+13.0 ps. The hold buffers (7,421) are about 650 um2 at the size of a
``BUFx2``, which was not measured against the cell area.
