Top, clock tree and global route
================================

The top was taken through its clock tree and global route with ``make
grt-top``, on the lane views written after the lane's tree
(:doc:`wsu_lane_route`), three times. In the first two runs setup missed by
about 600 and 470 ps after the tree. On the current netlists and constraints
every ``clk`` path meets after the tree, but the global route overflows around
the die centre in every run, so detailed routing was not started.

Scan enable
-----------

The first run missed setup by 593.7 ps after the tree, on 9,829 endpoints. The
worst paths all start at ``scan_en``, whose net the slew repair had built as
one chain of about 30 buffers from the east pin across the die::

  Startpoint: scan_en (input port clocked by clk)
  1   11.4   44.7   17.2  648.4 v scan_en (in)
  ...
  7   18.0   19.0   23.6 1635.6 v load_slew50073/Y (BUFx12f_ASAP7_75t_SL)
                54.4   16.9 1652.5 v u_library.u_host.read_data[453]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_L)
                            -490.3   slack (VIOLATED)

The constraints set no fanout limit, so nothing asked for a tree. We now set a
fanout limit of 32 for the placement's buffering step alone
(``flow/kakisa_wsu/resize_pre.tcl``), which then repaired 295 nets for fanout.
The second run is the one described below.

.. list-table:: Top after the tree (SS, placement parasitics)
   :header-rows: 1

   * - Figure
     - No fanout limit
     - Fanout limit 32
   * - setup WNS (ps)
     - -593.7
     - -467.2
   * - TNS (ps)
     - -1,066,076
     - -653,814
   * - failing endpoints
     - 9,829
     - 4,243
   * - hold WNS, worst corner (ps)
     - +1.1
     - 0.0
   * - hold buffers in the tree step
     - 8,062
     - 24,404
   * - tree step (s)
     - 257
     - 482

The fanout limit took the ``scan_en`` paths off the top of the list, but the
hold repair after the tree now fought setup repair for the same endpoints and
inserted three times the hold buffers.

Clock tree
----------

The trunk of four ``BUFx12f`` runs from the west pin to the root at the die
centre, and the builder starts there. It balances the four lane clock pins
against the top's registers, counting the lanes' own insertion from their
views::

  stage report: slow setup WNS -467.2 ps, hold WNS 7.1 ps
  stage report: fast setup WNS -250.7 ps, hold WNS 0.0 ps
  stage report: register clock arrival 607.5 to 714.0 ps (5% 611.5, 95% 666.3), 13888 pins
  stage report: block clock pin u_lane0/clk at 242.7 ps
  stage report: block clock pin u_lane1/clk at 241.6 ps
  stage report: block clock pin u_lane2/clk at 245.1 ps
  stage report: block clock pin u_lane3/clk at 244.5 ps

The lane's registers arrive 415.0 to 439.9 ps after its clock pin by its own
report at the same stage, so they land at about 657 to 685 ps. The top's
registers lie between 611.5 and 666.3 ps (5% to 95%), so the lane registers
come up to about 45 ps after the bulk of the top's, somewhat over the 30 ps we
aimed for. The six SRAM clock gates were moved 3 to 5 buffers up the tree, to
510 to 541 ps against the registers' mean of 552.5 ps.

Remaining setup misses after the tree, by endpoint:

* ``u_ahb.readback_copy`` and ``u_ahb.stage`` scan enables (``SE``), the east
  end of the ``scan_en`` tree.
* Scan inputs (``SI``) of ``u_library.g_merge`` and ``u_library.g_buffer``,
  where a chain hop spans the spine and hold buffers sit on the same path.
* ``u_sbus.stage1_data`` data inputs, whose input budget is 390 ps of the
  period and which also carry hold buffers.

Global route
------------

The global route was allowed to end with overflow, so that its guides could
be drawn, and the repair on its parasitics was skipped. It took 107 s. The
first routes overflowed by 910,980 tracks on 277,078 gcell edges, and the
router stopped after eight extra passes with 721,515 tracks over. By layer, the
horizontal ones are full: M2 is at 61.7% of its tracks, M4 at 72.9% and M6 at
87.5%, against 25.7% to 38.1% on M3, M5 and M7. The router puts 23% of the die
above what detailed routing can fill, up to 606% near (236.0, 303.2) um,
inside ``u_lane0`` just north of the library.

The map below (blue unused, green half, red full, white over) counts each
net once per gcell and layer that one of its guides crosses. Over a lane only
M7 is free, because the lane's abstract blocks M1 to M6.

.. image:: kakisa_wsu_congestion.png

::

  gcell 0.570 um, 987 x 658, layers M2 M3 M4 M5 M6 M7
  whole die: mean use 0.272, gcells over 90% 40877, over 100% 27112
  spine: mean use 0.478, peak 6.625, gcells over 90% 31420 of 226023
  lanes_south: mean use 0.209, peak 4.267, gcells over 90% 3770 of 212205
  lanes_north: mean use 0.127, peak 9.544, gcells over 90% 6388 of 213192

The spine is full across its whole height from about 150 um to 400 um, around
the library and the schedule SRAM, and the router spills its wires into the
four lanes' inner corners, where they have only M7. This confirms the finding
on the spine's east-west capacity past the library, and the 130 um spine with
merged write-backs does not yet fix it at this netlist. The crowding is not
limited to the cut across the library: it is as heavy on both sides of it,
where the four lanes' state and configuration pins meet the library, the
prefetch buffers and the write-back merge around the die centre.

Current netlists and constraints
--------------------------------

We ran ``make route-lane cts-top grt-top`` again after the constraints bounded
the scan inputs by the shift clock's share and the lane and library RTL had
moved on, with the flow as above. The whole run took 15 min 49 s on eight
pinned cores, with the lane's routing beside the top's steps.

After the tree every ``clk`` path of the top meets. The one endpoint left is
``u_tap.tdo_data`` (-411.0 ps), a scan input of the falling-edge TAP output
flop in the ``tck`` domain. The tree step inserted 6,592 hold buffers::

  stage report: slow setup WNS -411.0 ps, hold WNS 21.2 ps
  stage report: fast setup WNS -271.4 ps, hold WNS 8.7 ps
  stage report: register clock arrival 591.1 to 638.6 ps (5% 594.7, 95% 624.7), 11431 pins
  stage report: block clock pin u_lane0/clk at 223.6 ps
  stage report: block clock pin u_lane3/clk at 226.5 ps

The lane's registers arrive 406.7 to 414.0 ps after its pin (5% to 95%, by the
lane's own report at the same stage), so they land at about 630 to 641 ps,
against 594.7 to 624.7 ps for the top's registers. The means lie about 25 ps
apart, within the 30 ps we aimed for, and the lane's registers are the later.

Global route still overflows, by 703,014 tracks (M2 59.9%, M4 70.3% and M6
84.2% of their tracks). The router puts 21% of the die above what detailed
routing can fill, up to 450% near (185.8, 177.8) um, in the spine west of the
library. Fewer wires now cross the lanes, and the spine carries the load:

.. image:: kakisa_wsu_congestion_current.png

::

  whole die: mean use 0.225, gcells over 90% 40827, over 100% 25398
  spine: mean use 0.477, peak 6.512, gcells over 90% 36956 of 226023
  lanes_south: mean use 0.094, peak 3.144, gcells over 90% 2235 of 212205
  lanes_north: mean use 0.096, peak 6.512, gcells over 90% 2363 of 213192

.. list-table:: Top on the current netlists
   :header-rows: 1

   * - Figure
     - Tree
     - Global route
   * - setup WNS, SS (ps)
     - -411.0 (one ``tck`` endpoint)
     - not read
   * - TNS (ps)
     - -411
     - not read
   * - hold WNS, worst corner (ps)
     - +8.7
     - not read
   * - overflow (tracks)
     - not routed
     - 703,014
   * - design area (um2)
     - 151,549
     - 151,549

Open points
-----------

* Detailed routing of the top was not started, because global route overflows
  by 721,515 tracks. The floorplan must give the centre of the spine more
  room (a wider spine or die, or the lanes' pins spread along their inner
  edges) before routing is worth trying.
* On the current netlists setup still misses at ``u_tap.tdo_data`` (-411 ps,
  ``tck``), which was not looked into.
* The lanes' registers were matched to the top's by the lane's own report
  added to the pin arrivals, not by flat timing.
* Timing was read with placement parasitics only, and no sign-off check was
  run on this layout.
