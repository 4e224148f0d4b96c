Floorplan
=========

The unit is a 599.640 x 399.800 um die with the four lane partitions placed
2x2 around a horizontal spine. The spine runs the full width and holds the
state library, the schedule, the prefetch buffers, the write-back merge and the
soft-bit bus. The north lanes touch the north edge and the south lanes the
south edge, so capture wires drop straight from the top's pins into each lane.
The layout scripts are in ``flow/wsu_lane`` and ``flow/kakisa_wsu``, and every
macro and pin is found there by name or master, not by a fixed list.

Lane outline
------------

We size the lane from its synthesized cell area, grown by the scan flops and by
the repair buffers and clock tree that come later, at the partition
utilization of 63% of routed cells plus SRAMs. The lane synthesis of 95,313
cells and 14,835 flops gives these figures:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized area, SRAMs included (Liberty)
     - 16,664 um2
   * - ten ``fakeram7_128x64`` (Liberty area)
     - 3,440 um2
   * - synthesized cell area
     - 13,224 um2
   * - with scan (x 1.12) and repair and tree (x 1.16)
     - 17,181 um2
   * - ten banks (LEF outline, 16.72 x 21.6 um each)
     - 3,612 um2
   * - core area at 63%
     - 33,003 um2

The die fixes the lane's shape. With a lane of ``w`` x ``h``, a channel of
10.008 um, a spine of 170 um and 0.96 um to every die edge, the die is
``2w + 11.928`` wide and ``2h + 171.92`` tall, and the 1.5:1 outline asks for
``w = 1.5h + 122.976``. The smallest lane with a core of at least 33,003 um2 on
the row grid is 293.856 x 113.940 um, with a core 0.54 um inside its outline
(33,043 um2). The width is a multiple of 0.048 um, the M5 pitch, so the pins of
a mirrored lane stay on the top's tracks.

The first outline, 317.376 x 149.580 um, came from the first lane synthesis
(149,835 cells, 23,404 um2), taken while the datapath was still being written.
The lane has since been cut to 95,313 cells, which left that outline 42% full
at placement. The outline must be derived again whenever the synthesized area
moves by more than a few percent, and the top's die follows from it.

Lane floorplan
--------------

The ten banks stand in one row under the outer (north) edge, with a band of
15.12 um above them for the capture registers. Bank ``k`` takes
``cap_data[64k+63:64k]``, and those pins are spread over the bank's own width,
so each capture bit runs straight down to its register and into the bank. The
banks form five mirrored pairs (``MY`` then ``R0``), whose pin edges face a
shared channel of 8.64 um, and the pairs are spread evenly across the lane.

Rows are cut 5.4 um beside and 1.08 um above and below every bank. The pin
channels and the 10.6 um between pairs are narrower than twice that, so the
whole bank row carries no cells and no short row is left without taps. The
datapath fills the rest of the lane, and the state ports and the clock sit at
the south-east corner, which faces the die centre in every orientation of the
lane.

.. list-table:: Lane pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer, pitch
     - Order
   * - ``cap_data``
     - north, over each bank
     - M5, spread over the bank
     - bank 0 at the west end
   * - ``cap_valid``, ``cap_ready``
     - north, mid-lane
     - M5, 4 tracks
     -
   * - ``clk``
     - south, 1 um from the east corner
     - M5
     -
   * - ``rst_n``, handshakes, sources, ``wb_status``
     - south, west of ``clk``
     - M5, 2 tracks
     - as listed
   * - ``restore_state``, ``wb_state``
     - south, west of those
     - M5, 2 tracks
     - bit ``i`` of both side by side
   * - ``cfg_*``, ``stat_*``, ``bist_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, west of the state
     - M5, 2 tracks
     - as listed

The lane routes signals on M2 to M6. Its grid has M1 and M2 rails, M5 straps
0.12 um wide and M6 straps 0.288 um wide, each rail at a 4.32 um pitch. The M6
straps are the lane's supply pins, and the banks' M4 rails connect to the M5
straps.

Top floorplan
-------------

.. list-table:: Lane placement
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
     - Lower-left corner (um)
   * - ``u_lane0``
     - north-west
     - R0
     - 0.960, 284.900
   * - ``u_lane1``
     - north-east
     - MY
     - 304.824, 284.900
   * - ``u_lane2``
     - south-west
     - MX
     - 0.960, 0.960
   * - ``u_lane3``
     - south-east
     - R180
     - 304.824, 0.960

The vertical channel between west and east lanes is 10.008 um, an odd number of
half M5 pitches, so the mirrored lanes' pins land on the top's M5 tracks. The
spine is 170 um tall. The library macro is 84 um tall and is not turned, so
across it only M6 runs east-west, and the bands of 43 um above and below it
carry the prefetch buffers, the write-back merge, the bus and most of the
east-west wiring. A 130 um spine left bands of 23 um, and its global route
overflowed by 224,102 tracks around the library even with one library data
bus and one write bus from each side (``runs/kakisa_wsu_spine.rst``), against
51,986 tracks at 170 um.

The five library macros and the schedule SRAM stand in three mirrored pairs on
the spine centre line, each pair with its pin edges facing a shared channel,
30 um wide for the outer pairs and 70 um for the middle one, and the pairs
35 um apart. The row spans 300 um about the die centre, about
the span of the four lanes' state pins, so each pair's 530 data pins and the
bus drivers beside them sit among the prefetch buffers and merges that they
serve. The middle pair's channel lies on the die centre and holds the clock
root. With the pairs packed into 136 um and 8.64 um channels, the channels
had fewer vertical tracks on M3, M5 and M7 than pins to bring out, and the
global route overflowed by 70,920 tracks, against 44,710 spread out
(``runs/kakisa_wsu_spine.rst``). Rows are cut 2.16 um
beside and 1.08 um above and below every macro and lane, and cells may come
up to that halo. The two gaps between pairs, where the macros stand
back to back, have no rows over the macros' height. A cell there reaches
either macro's pins only across a macro, on M6, and on the first routed top
such wires ran up to five times their pins' distance round the crowded
channels. With the gaps closed the routed top gained 110 ps at SS, and the merges
and buffers of both sides then crowded into the middle channel, where the
router left 23 to 55 shorts at 30 um and none at 50 um
(``runs/kakisa_wsu_library_gaps.rst``). The placer's default keep-out of 10 um left only 3 um of each
band free for cells. The spine count below found the middle channel's bottom
edge at 100.8% of its vertical tracks and the gaps at 11% and 15%, so the
middle channel was widened from 50 to 70 um and the gaps narrowed from 45 to
35 um, with the row's span unchanged (``runs/kakisa_wsu_spine_closure.rst``).

The soft-bit bus stages are held by placement regions, each 120 um tall about
the spine centre line. Stage 1 lies within 20 um of the west pins and stage 3
within 20 um of the east pins, so the port budgets of 390 ps in and 355 ps out
are spent on short wires. Stage 2 and its clock gates lie in a 30 um band just
east of the library, because the library fills the die centre. Its spans are
then about 325 um and 205 um.

Each lane's configuration copy (``g_config[L].u_config``) is held by a region
in the band beside that lane's configuration pins, 5 um beyond them at either
end and 25 um deep from the lane's halo. The pins span about 31 um on each
lane, so a copy of about 650 flops fills roughly a third of its region. The
relay registers that carry the commit to each copy are left to the placer.
The stage 2 region overlaps the east copies' regions by one row at its top
and bottom; the placer keeps only copy cells in those rows, and after routing
the stage 2 region is cut clear of them (``flow/kakisa_wsu/regions_cut.tcl``),
since the placement legality check gives each row to one region.

.. list-table:: Top pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``laneL_cap_*``, L = 0, 1
     - north
     - M5
     - on the track of the lane's own pin
   * - ``laneL_cap_*``, L = 2, 3
     - south
     - M5
     - on the track of the lane's own pin
   * - ``clk``, ``rst_n``
     - west
     - M4
     - ``clk`` on the spine centre line, ``rst_n`` 8 tracks below
   * - ``slot_strobe``, ``slot_index``
     - west
     - M4
     - above ``clk``
   * - ``sbus_in_valid``, ``sbus_in_data``
     - west
     - M4, 2 tracks
     - half below and half above the centre line
   * - ``sbus_out_valid``, ``sbus_out_data``
     - east
     - M4, 2 tracks
     - as the input
   * - AHB, TAP, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - M6, 2 tracks
     - ending on the centre line

The top routes signals on M2 to M7. Its grid has M1 and M2 rails and M5 and M6
straps in the spine, M7 straps 0.544 um wide at 8.64 um over the whole die,
which land on every M6 strap of the lanes, and M8 straps 2 um wide at a 6 um
pitch for each pair. M9 has groups of five 2 um straps 5 um apart, one group
every 50 um for each rail, with the VDD and VSS groups 25 um apart. The bumps
sit on the middle strap of each group at a 50 um pitch. With one 1.6 um M9
strap for each group and M8 at 12.5 um, the drop with each lane at 51.9 mW
was 6.3%, most of it on M9 (``runs/kakisa_wsu_ir.rst``). The vias
between M6 and M7 use a cut pitch of 0.34 x 0.08 um and those between M8 and
M9 0.114 um, because the default arrays break the cut spacing rules. M8 and M9
get a sheet resistance for the flow's own drop analysis (8.4e-3 and 8.9e-3),
since the platform gives them none.

Spine wiring
------------

Every east-west wire of the top runs in the spine, since the lanes take M2 to
M6 over their whole outline and M7 is vertical. We count, for vertical cuts
through the spine, how many nets must cross each cut against how many
east-west tracks exist there, and for each pair's pin channel how many nets
must leave it through its top or bottom edge against its vertical tracks.
``scripts/spine_count.tcl`` makes the count on a placed or routed database,
and ``make spine-count`` (``spine-count-routed`` for the routed database)
fails when a cut, a channel or a gap between pairs needs more than 80% of
its tracks, or when the count cannot be made.

Demand is counted in logical nets. A net is followed through every buffer
and inverter, repair and clock buffers included, so a repeated wire counts
once, and its extent is that of its registers, macro and lane pins and
ports. A net crosses a cut when it has endpoints on both sides. It is
classed by its ports and lane or macro pins first (``sbus_*``, ``rd_out``,
``wd_in``, ``wb_*``, ``restore_*``, ``cfg_*``, ``stat_*``, ``bist_*``,
``scan_*``), then by the names of its registers (``u_sbus``, the prefetch
buffers' data, the write-back merges, ``u_host``, ``u_ahb``,
``u_library.u_host``, ``u_mbist``, ``u_bist``, ``u_tap``), and last by the
classes of the nets that share a logic gate with it, because synthesis
leaves its gates unnamed. The library data bus into the prefetch buffers is
classed as read data in that last way. Each crossing is put in the band that
holds the midpoint of its nearest endpoints on either side of the cut.

Supply at a cut is the number of M2, M4 and M6 tracks that cross it between
the lanes (114.9 to 284.9 um), less those that a supply strap, a via of the
grid or a macro obstruction blocks within one gcell (0.57 um) of the cut,
times 0.75 for the global route's 25% reduction. Over a library macro M2
and M4 are obstructed, and M6 keeps 1,084 of its 1,312 tracks beside the
straps, 813 after the reduction. A cut that falls on an M5 strap also loses
a third of its M4 tracks to the strap's vias. The cuts are taken from the
macros' placement: one gcell west and east of the library, the centre of
each macro, channel and gap, and the die centre, which falls in the middle
channel. The figures below come from the placed top of 19c6dd7.

.. list-table:: Nets crossing each cut, by class, against the east-west tracks
   :header-rows: 1

   * - Cut
     - x (um)
     - Bus
     - Read data
     - Write data
     - Restore
     - Config, status
     - Host
     - Lane scan
     - Other
     - Nets
     - Tracks
     - Use
   * - West of the library
     - 149.1
     - 979
     - 1
     - 0
     - 7
     - 152
     - 6
     - 163
     - 34
     - 1,342
     - 7,368
     - 18.2%
   * - Library 0
     - 158.0
     - 979
     - 1
     - 0
     - 7
     - 245
     - 6
     - 163
     - 34
     - 1,435
     - 4,420
     - 32.5%
   * - Channel 1
     - 181.4
     - 982
     - 164
     - 236
     - 149
     - 343
     - 8
     - 163
     - 44
     - 2,089
     - 7,129
     - 29.3%
   * - Library 1
     - 204.8
     - 986
     - 482
     - 474
     - 297
     - 343
     - 8
     - 164
     - 46
     - 2,800
     - 4,420
     - 63.3%
   * - Gap 1
     - 235.6
     - 1040
     - 785
     - 734
     - 296
     - 328
     - 124
     - 168
     - 42
     - 3,517
     - 7,360
     - 47.8%
   * - Library 2
     - 266.5
     - 1042
     - 734
     - 928
     - 247
     - 332
     - 155
     - 172
     - 48
     - 3,658
     - 4,420
     - 82.8%
   * - Channel 2 (die centre)
     - 299.8
     - 1042
     - 656
     - 997
     - 253
     - 385
     - 259
     - 178
     - 105
     - 3,875
     - 7,131
     - 54.3%
   * - Library 3
     - 333.2
     - 973
     - 606
     - 742
     - 295
     - 408
     - 247
     - 182
     - 47
     - 3,500
     - 4,420
     - 79.2%
   * - Gap 2
     - 364.0
     - 968
     - 382
     - 587
     - 327
     - 427
     - 305
     - 184
     - 48
     - 3,228
     - 6,920
     - 46.6%
   * - Library 4
     - 394.9
     - 965
     - 196
     - 444
     - 182
     - 433
     - 243
     - 189
     - 47
     - 2,699
     - 4,420
     - 61.1%
   * - Channel 3
     - 418.2
     - 995
     - 61
     - 151
     - 127
     - 362
     - 274
     - 197
     - 56
     - 2,223
     - 7,129
     - 31.2%
   * - Schedule SRAM
     - 437.4
     - 1009
     - 1
     - 0
     - 8
     - 287
     - 84
     - 203
     - 36
     - 1,628
     - 5,134
     - 31.7%
   * - East of the library
     - 442.2
     - 1009
     - 1
     - 0
     - 8
     - 238
     - 84
     - 203
     - 36
     - 1,579
     - 6,908
     - 22.9%

Only the cut through library macro 2, the west macro of the middle pair,
is over the limit, at 82.8%, and the cut through macro 3 beside it reads
79.2%. At macro 2 the soft-bit bus makes 1,042 of the 3,658 nets, the
write-back and library write data 928, the library read data 734, and
configuration, lane scan chains, restore and host wires the rest. The bus's
first span and the library data cross at about the centre line, so over
every library macro the nets that would cross at the macros' height are
1.1 to 2.3 times the M6 tracks left there (1,839 against 813 at macro 3),
and the bands above and below must carry the rest. The other column holds
scan enable, MBIST and TAP, clock and unclassed nets, and the lane scan
column also holds the ends of the top's own chains.

.. list-table:: The same nets by band, against the tracks of each band
   :header-rows: 1

   * - Cut
     - Under the macros
     - Over the macros
     - Above the macros
   * - West of the library
     - 289 of 1,804 (16.0%)
     - 838 of 3,758 (22.3%)
     - 215 of 1,806 (11.9%)
   * - Library 0
     - 318 of 1,803 (17.6%)
     - 902 of 813 (110.9%)
     - 215 of 1,804 (11.9%)
   * - Channel 1
     - 501 of 1,801 (27.8%)
     - 1,232 of 3,525 (35.0%)
     - 356 of 1,803 (19.7%)
   * - Library 1
     - 882 of 1,803 (48.9%)
     - 1,367 of 813 (168.1%)
     - 551 of 1,804 (30.5%)
   * - Gap 1
     - 1,162 of 1,801 (64.5%)
     - 1,612 of 3,757 (42.9%)
     - 743 of 1,803 (41.2%)
   * - Library 2
     - 1,138 of 1,803 (63.1%)
     - 1,686 of 813 (207.4%)
     - 834 of 1,804 (46.2%)
   * - Channel 2 (die centre)
     - 1,021 of 1,802 (56.7%)
     - 2,035 of 3,525 (57.7%)
     - 819 of 1,804 (45.4%)
   * - Library 3
     - 957 of 1,803 (53.1%)
     - 1,839 of 813 (226.2%)
     - 704 of 1,804 (39.0%)
   * - Gap 2
     - 1,047 of 1,582 (66.2%)
     - 1,580 of 3,754 (42.1%)
     - 601 of 1,584 (37.9%)
   * - Library 4
     - 906 of 1,803 (50.2%)
     - 1,312 of 813 (161.4%)
     - 481 of 1,804 (26.7%)
   * - Channel 3
     - 643 of 1,801 (35.7%)
     - 1,275 of 3,525 (36.2%)
     - 305 of 1,803 (16.9%)
   * - Schedule SRAM
     - 462 of 1,582 (29.2%)
     - 947 of 1,967 (48.1%)
     - 219 of 1,584 (13.8%)
   * - East of the library
     - 435 of 1,685 (25.8%)
     - 925 of 3,537 (26.2%)
     - 219 of 1,686 (13.0%)

.. list-table:: Nets through the top and bottom edges of each opening in the macro row
   :header-rows: 1

   * - Opening
     - Width (um)
     - Macro pins
     - Nets, top edge
     - Nets, bottom edge
     - Tracks (M3, M5, M7)
     - Use
   * - Channel 1
     - 30.0
     - 534
     - 222
     - 390
     - 1,316
     - 29.6%
   * - Gap 1
     - 45.0
     - 0
     - 185
     - 185
     - 2,009
     - 9.2%
   * - Channel 2
     - 50.0
     - 534
     - 1,388
     - 2,205
     - 2,188
     - 100.8%
   * - Gap 2
     - 45.0
     - 0
     - 574
     - 585
     - 2,003
     - 29.2%
   * - Channel 3
     - 30.0
     - 342
     - 432
     - 714
     - 1,323
     - 54.0%

A net counts at an edge when it has a pin or a cell in the opening and an
endpoint beyond that edge. A net with endpoints under and over the row and
none in an opening is given to the opening nearest the mean x of its
endpoints. The busier edge sets the use, and the supply is taken the same way
as at the cuts, over the macros' height. The middle channel's bottom edge
needs 2,205 nets against 2,188 tracks and is the only opening over the
limit. The global route of the same layout found its tightest gcell at
(325, 160) um, on macro 3's pin edge just above that edge.

On the routed database of the same commit the count reads 83.7% at macro 2
and 99.8% at the middle channel. The routed wires that really cross each
cut stay within the free tracks on every layer. At macro 2 they number
4,196, 95% of the 4,420 tracks after the reduction, with 783 of the 893 free
M4 tracks under the macros in use, and 1,882 wires cross the middle
channel's bottom edge, 86% of its 2,188 tracks.

Placement
---------

Both levels are placed timing-driven at a target density of 0.66 (lane) and
0.45 (top). After detailed placement, setup is repaired with ideal clocks and
the cells are legalized again, so the tree starts from a placement that meets
what it can. The repair runs at the router's high effort and closes every
endpoint within reach, and ``tools/pnr_repair.tcl`` holds those settings. The top's ports get no buffers: a capture pin lies 1 um from its
lane pin with no rows between them, and a port buffer would be placed in the
spine.

Clock tree
----------

Clock wires are estimated on M5 rather than by the platform's default, and the
tree is built with a skew bound of 30 ps. An SRAM clock pin that is not behind
its wrapper's gate is taken off before the tree is built and put back after
it, so that the tree builder never balances it on a separate macro tree.

The builder balances a gated branch at the gate, so an SRAM behind its gate is
clocked one gate and one wire later than the registers. After the tree, each
such gate's clock input is moved up the tree, one buffer at a time and never
across an odd number of inverters, until its SRAM is clocked at the registers'
mean (lane) or 20 ps ahead of it (top, to save hold buffers at the SRAM
inputs).

At the top, a chain of four ``BUFx12f`` buffers carries ``clk`` from the west
pin along the spine centre line to a root in the gap at the die centre. The
root drives the four lane clock pins, which face it from the lanes' inner
corners, and the top's own tree. The trunk's nets are marked don't-touch, so
the builder starts its tree at the root, balances the lanes' insertion against
the top's registers, and still balances the branches behind clock gates.

After the tree the constraints are read again with the tree marked as built,
because the port budgets count from the built tree, and setup and hold are
repaired before a final legalization.

At the top, the prefetch buffers' data registers and the host read registers
take their data from across the library, and those paths route about 160 ps
worse than their placement estimate, while the registers' own outputs to the
lanes and the host keep over 200 ps. After the first repair these registers
are clocked later on purpose (``flow/kakisa_wsu/cts_post.tcl``). A register
whose outputs have more than 100 ps of setup slack gets a chain of one to
four ``BUFx2`` buffers before its clock pin, one buffer for each 30 ps of that
slack over 100 ps, and registers of one leaf net and one chain length share a
chain.

The chains move the registers' mean clock arrival about one step later, and
the port budgets count from that mean. Every register on a port path of the
core clock (the bus, capture and slot inputs, ``sbus_out_*`` and
``lane*_cap_ready``) therefore gets one ``BUFx2``, in runs of at most eight
registers of one leaf net, so that it keeps its place against the budgets.
The constraints are then read once more, so that the budgets count from the
new mean, and setup and hold are repaired again. This useful skew is why the
skew through the hierarchy is over the specification's 120 ps (see the
pending list).

Scan
----

Every flop that has a scan twin is replaced by it after the floorplan
(``DFFHQN`` by ``SDFH``, ``DFFLQN`` by ``SDFL``, same drive and threshold
voltage), with its scan enable on ``scan_en``. Flops with an asynchronous reset
have no scan twin and stay off the chains. These are the TAP flops on
``trst_n``, and the swap lists each one in its log.

The chains are stitched after global placement. Flops are grouped by clock
domain and edge, falling-edge flops first within a domain. Each group is
sorted by its bearing from the centre of the scan pins and cut into chains
whose lengths differ by one flop at most, so every chain covers one sector and
starts and ends near its pins. Each chain is then walked by nearest neighbour
from its scan input and improved by 2-opt and or-opt over each flop's eight
nearest neighbours, with every hop costed by its plain distance. In the lane
this took the chains' routed wire from 29,385 um in eight-row bands to
19,591 um (``runs/wsu_lane_scan_order.rst``). A chain then starts at the flop
nearest its scan input, so the lane takes 90 ps of hold margin behind its
``scan_in`` pins, as it does behind its capture pins: at FF the top's
registers are clocked up to about 90 ps ahead of the lane's, and the top
drives those pins from its own scan pins with no register between.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Domains, in chain order
     - Lockup latches
   * - ``wsu_lane``
     - 40 (``scan_in[39:0]``)
     - ``clk``
     - one at the end of every chain
   * - ``kakisa_wsu``
     - 28 (``scan_in[27:0]``)
     - ``clk``, ``hclk``, ``tck``
     - one wherever a chain changes domain

A lockup latch is a ``DLLx1`` behind a rising-edge flop and a ``DHLx1`` behind
a falling-edge one, clocked by the flop's own clock. A chain never ends on the
first stage of a synchronizer: where the walk would end on one (an instance
name matching ``*stage1*``), it swaps places with the nearest stage before it.
Every scan flop has only an inverted output, so each stage inverts.

The stitch writes two hand-off files into ``build/<level>/flow/``:

* ``scan_chains.txt`` has one line per chain (``chain``, index, scan input,
  scan output, flops, lockup latches), followed by its stages from scan input
  to scan output (``flop`` with name, domain and edge, or ``lockup`` with name
  and domain).
* ``test_modes.txt`` has one line per mode and pin (``shift`` or ``capture``,
  pin, value), the clocks with their period in ns, and the pulse rule. In
  ``shift`` every clock pulses in every cycle. In ``capture`` exactly one of the
  clocks pulses in each capture cycle and the others are held low.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF and the level's
``config.mk`` to these targets, and exits 1 when any fails:

* Both levels: signals routed up to M6 in the lane and M7 at the top, no cell
  inside a macro's keep-out, every chain traced from ``scan_in`` to
  ``scan_out`` through buffers and lockup latches, at most 600 flops a chain,
  and the longest and shortest within 2% of the longest.
* Lane: utilization (cells and banks over the core) at most 63%, ten banks in
  one row within 20 um of the north edge, alternating ``MY`` and ``R0`` from
  the west, ``cap_*`` on the north edge, every other pin on the south edge
  east of the first quarter, ``clk`` within 10 um of the corner, and a lockup
  latch at every chain end.
* Top: lane orientations as in the table above, each lane within 2 um of its
  edge, channels at most 12 um, a spine of 170 um, five library macros and one
  schedule SRAM in the spine and not turned, bus stages 1 and 3 within 20 um
  of their edges, and every pin on its edge as in the pin table (capture pins
  over their own lane, ``clk`` and ``rst_n`` within 1 um of the spine centre
  line).

At the top, the placement's buffering step works with a fanout limit of 32,
because ``scan_en`` reaches every scan flop and lane from one east pin and
would otherwise be buffered as one chain across the die. The constraints carry
no fanout limit, so the limit holds for that step alone.

Routing
-------

Global routing keeps the platform's 25% track reduction on every layer. At
the top it is allowed to end with overflow, so that its congestion map is
always written, and the repair on its parasitics is skipped until the spine
fits. The
repair after it works with global-route parasitics at both corners and the
same hold margin of 10 ps as after the tree. Detailed routing starts only from
a global route with no gcell edge over its real track count. Both levels keep
M1 for cell pins, and clock nets route from M4 up.

The lane's timing views are written from its final database with its
extracted wires, one corner a session, from the constraints without
``set_driving_cell``. Their clock pin carries the
lane's root buffer alone, and every arc holds the lane's own insertion, so
the top's tree can balance the lanes against its own registers.

Running it
----------

Each target writes its stage's database under ``build/<level>/flow/results``
and a DEF beside it, and restarts from the stage that changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``floorplan-lane``, ``floorplan-top``
     - ``floorplan.def``
   * - ``place-lane``, ``place-top``
     - ``placed.def``
   * - ``cts-lane``, ``cts-top``
     - ``cts.def`` and ``reports/cts_stage.txt``
   * - ``abstract-lane``
     - the lane's LEF abstract and slow, typical and fast views, from its final database
   * - ``grt-lane``, ``grt-top``
     - ``grt.def`` and ``reports/congestion_map.png``
   * - ``route-lane``, ``route-top``
     - ``routed.def`` and ``reports/route_stage.txt``

The top's floorplan reads the lane's abstract, so every top target runs the
lane through its tree first. ``flow/stage_report.tcl`` reads a saved database
at both corners with propagated clocks and prints the setup and hold slack,
the violators and the spread of register clock arrivals. After detailed
routing it extracts the wires first. ``flow/congestion_map.py`` draws the use
of each gcell from the global route's guides, counting a net once per gcell
and layer that one of its wires crosses, and prints the share of gcells over
90% and over 100%. ``make check-floorplan-lane`` and ``check-floorplan-top``
run the floorplan check on the placed DEFs, and ``scripts/picture.py`` draws a
small PNG of a DEF. The tool commands behind these targets are described in
``tools/README.rst``.
