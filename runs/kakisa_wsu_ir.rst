Top, static IR drop with the lanes' current
===========================================

The top's grid carries the supply from the bumps down to the lanes' M6 supply
straps and to the spine's rails. Each rail has bumps at a 50 um pitch in both
directions, VDD and VSS columns 25 um apart, which land on M9. M8 runs east to
west, M7 north to south over the whole die, and M7 lands on every M6 strap of
the lanes. The top's share of the 3% drop target is 2.0%, judged by sign-off's
``ir`` check at the workload's power. Since the lane's whole run recorded
51.9 mW, each lane now counts with that figure (259.4 mW in all).

All runs below read the finished top of the current layout, with its supply
wiring taken off and the grid under test generated again by ``pdn.tcl`` in a
layout session. Generating the committed grid that way gave the same special
wiring as the flow, line for line. Each run was
``signoff run COPY.toml --only power,ir``, where the copy of
``signoff/kakisa_wsu.toml`` points at that DEF.

How the check counts a lane
---------------------------

The check hands each lane's power to the solver as one instance power. The
solver places it at a single node at the lane's centre, tied to the middle
point of each of the lane's M6 supply pin rectangles, which run the whole
width of the lane. The voltage file has one row for each lane::

  u_lane2,VDD,M1,147.8670,58.8960,0.590195
  u_lane3,VDD,M1,451.7730,58.8960,0.591789

and along every M6 strap of a lane the current file shows the current
gathering towards x = 147.867 um, from the two nearest M7 straps::

  M6,2.8320,56.7360,M6,11.4720,56.7360,2.813e-06
  M6,132.4320,56.7360,M6,141.0720,56.7360,4.222e-04
  M6,141.0720,56.7360,M6,147.8670,56.7360,1.051e-03
  M6,147.8670,56.7360,M6,149.7120,56.7360,1.990e-03
  M6,149.7120,56.7360,M6,158.3520,56.7360,4.874e-04

The real lane draws its 82 mA over all of its area through its own grid, whose
drop from its M6 pins the lane's own run judges against the lane's 0.4% share.
In the check, the
whole current of a lane crosses the top's grid to one column 10 um wide at the
lane's centre, and then runs along the lanes' own M6 straps and their M6 to M7
vias. That is not the design, and it makes the figure pessimistic.

Where the drop was
------------------

With the grid as it was (M8 1.6 um at 12.5 um, one M9 strap of 1.6 um a rail
every 50 um), the check gave::

  fail drop/VDD: 6.3183 % (at most 2), 39.8 mV at u_lane2 (147.867, 58.896)
  fail drop/VSS: 5.1816 % (at most 2), 32.6 mV at u_lane2 (147.867, 59.28)
  figures: power_mw=259.38

To see which layer took it, we rebuilt the M6 to M9 part of the network from
the check's own current file, with the check's sheet and cut resistances, and
solved it again with the bumps as the only sources. It gave 40.7 mV on
average at the centre nodes of ``u_lane2``, against the check's 39.8 mV, and
splits the drop as follows:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Drop (mV)
   * - bump to M9 over the lane's centre
     - 29.3
   * - M9 to M8
     - 4.4
   * - M8 to M7
     - 2.3
   * - M6 to M7 vias and the lane's M6 straps to the centre node
     - 4.7

M9 took most of it, since one 1.6 um strap a rail carried the current of a
whole lane column. The same network, solved with every lane's current spread
over the nodes where the M7 straps land on its M6 straps, gave 18.6 mV
(2.95%), so the old grid misses the 2.0% share even without the check's
concentration. With M8 and M9 made ideal conductors, the concentrated model
still gave 12.6 mV (1.99%), all of it on M7 and on the lanes' own M6 straps
and vias near their centres. By this estimate, no change to M8 and M9 alone can
bring the check's figure under 2.0% while it places a lane's current so.

Trials
------

M8 and M9 carry no signals. Both are limited to 2 um in width (the LEF's
``MAXWIDTH`` on M8, rule M9.W.5 of the deck on M9), and wide straps need 1 um
between them. M8 therefore went to 2 um straps 1 um apart (6 um pitch for a
pair), and M9 to groups of 2 um straps for each bump column. A bump sits on the
middle strap of its group, as one feed point.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - as it was
     - 6.32% (39.8 mV)
     - 5.18% (32.6 mV)
   * - M8 2 um at 6 um, M9 five straps of 2 um, 5 um apart, a rail
     - 2.88% (18.1 mV)
     - 2.72% (17.2 mV)
   * - the same with M7 straps at 4.32 um in place of 8.64 um
     - 2.42% (15.2 mV)
     - 2.42% (15.2 mV)

A first trial with seven M9 straps 3 um apart stopped in the check: the
grid generator had dropped every second strap without a message, so the bumps
lay on no wire (``power.sources: ['M9', 37.5, 25.0] lies on no wire of VDD``).
Straps 2 um apart were dropped as well, and those 3 um and more apart were kept.

The M7 trial is not taken. On the routed database about 8,900 of the top's
57,000 M7 signal segments lie where the added straps would go, and M7 is the
top's only upper vertical signal layer. Its DEF was used for the drop alone.

Choice
------

We took the M8 and M9 grid of the second row into ``pdn.tcl``, with M7 as it
was. The worst point is still the centre of ``u_lane2``::

  fail drop/VDD: 2.876 % (at most 2), 18.1 mV at u_lane2 (147.867, 58.896)
  fail drop/VSS: 2.724 % (at most 2), 17.2 mV at u_lane2 (147.867, 59.28)

Our rebuilt network gives 17.1 mV at the lane's centre nodes for this grid.
Of that, 9.4 mV lies between the bumps and M9 over the lane's centre, 1.4 mV on
M8 and M7, and 6.3 mV on the M6 to M7 vias and the lanes' M6 straps next to the
centre node. With each lane's current spread over its M6 straps, the same
network gives 4.5 mV (0.72%). By this estimate, which we made for VDD only,
the grid meets the 2.0% share with the lanes' current where the lanes draw it,
and the check's figure stays over it because of where it places that current.
The miss stays open until the check spreads a block's current over its pins.

Bump pads were not drawn. A pad on the Pad layer would lie above M9, which the
locked limits make the top supply layer, and a pad of M9 itself breaks the
2 um width rule. M9 bars joining a group under its bump were tried in a layout
session, but the grid generator treats shapes drawn before it as obstructions and cut the
straps around them. Each bump is therefore one feed point on its middle strap,
which leaves out the spread of its pad over the other four straps.

Not checked
-----------

* DRC and the router's check of the new grid. They come with the next whole
  run of the top from the floorplan.
* The flow's own drop analysis in its final report.
* The trial DEFs keep the old signal routing, which was made for the old grid.
  M8 and M9 carry no signals, so only the M7 trial overlaps signal wires.
* Current density, which the check does not judge.
* The SRAMs count only with their Liberty power and the 1.2 mW of the limits,
  so every figure here is an estimate, as the check notes.
* Our rebuilt network is our own reading of the check's current file, with the
  spine's currents below M6 taken as fixed loads. It came within 0.9 to 1.0 mV
  of the check at the worst point, and it was not built for VSS.

Project check in place of sign-off's
------------------------------------

``make ir-top`` is our own static-drop check of the top. It stands in for
sign-off's ``ir`` check for as long as that check feeds a lane's current in at
one node. The router's power-grid analysis (``analyze_power_grid``) runs in
batch from ``scripts/ir_top.tcl`` on the final databases of both levels and
writes ``build/kakisa_wsu/checks/ir_top.txt``. The target reads those
databases and the lane's whole sign-off run, and starts no layout step. It
takes the router from ``IR_ROUTER``, which belongs in ``tools/``. Until it is
there, we give it on the command line, as for the runs below::

  make ir-top IR_ROUTER=<router> THREADS=2
  make ir-top-fault IR_ROUTER=<router> THREADS=2

The model
~~~~~~~~~

* The feed points are the bumps of ``[power] sources`` in
  ``signoff/kakisa_wsu.toml``, read from that file. Each is a square as wide as
  the M9 strap it lies on (2 um), and a bump on no wire of its net fails the
  check.
* M1 to M7 and the vias take the platform's RC table. M8 and M9, which the
  table leaves out, take the kit's extraction rules (0.338 and 0.356 ohm a
  square).
* The spine's cells draw their power at the power corner of the configuration
  (SS, 0.63 V) with the router's default activity, and each SRAM draws 1.2 mW
  beyond its Liberty figure, as the limits ask. That gives 140.1 mW.
* Each lane draws the power of the lane's own sign-off run (51.91 mW), read
  from its report, which must name the lane's current final DEF. The lanes'
  supply pins are taken off the nets, and that power is split evenly over load
  cells, one on each via where the top's M7 lands on a lane's M6 supply strap.
  That is 884 loads a lane and net, on an 8.64 x 4.32 um pitch over the whole
  lane.
* The lane's own drop comes from the same analysis of the lane's final
  database, fed at its own supply pins. Its cells draw their power at SS with
  default activity, 318.2 mW, and since static drop is linear in the loads the
  result is scaled to 51.91 mW. That gives 1.15 mV on VDD and 1.22 mV on VSS.

The loads replace the lane instance because the router's analysis ties a
block's supply pin to every grid node on its pin shapes. A lane's current then
goes wherever the top's grid is strongest rather than where the lane draws it.
On the final top that model gave 2.6 to 3.6 mV at the lanes on VDD, against
2.5 to 3.8 mV with the loads.

The check judges each net twice, as a share of the corner's 0.63 V as
sign-off does:

* The worst drop over every pin of the top, the loads included, must be at
  most 2.0%, the top's ``ir_drop_pct``.
* The worst drop at a lane's loads plus the lane's own worst drop must be at
  most 2.4%, the sum of both levels' ``ir_drop_pct``.

A missing input, a lane report from another layout, a line of the voltage file
that does not read as a pin and a voltage, a voltage outside the supply, or an
error of the analysis fails the check. It also prints the drop as a share of
the nominal 0.7 V.

Results
~~~~~~~

On the final top of 19c6dd7 the check passes::

  CHECK top VDD: PASS, 1.883% of 0.63 V (at most 2.0%), 11.87 mV at PHY_EDGE_ROW_580_5_Left_4915 (343.7640, 156.8700)
  CHECK top and lane VDD: PASS, 0.779% (at most 2.4%), 4.91 mV at the pins of u_lane0 (2.8320, 351.7040) and 1.15 mV in the lane
  CHECK top VSS: PASS, 1.790% of 0.63 V (at most 2.0%), 11.28 mV at PHY_EDGE_ROW_581_5_Left_4916 (343.7640, 157.1400)
  CHECK top and lane VSS: PASS, 0.809% (at most 2.4%), 5.10 mV at the pins of u_lane3 (598.0940, 48.4800) and 1.22 mV in the lane
  IR top: PASS

As shares of the nominal 0.7 V the top's own drops are 1.695% on VDD and
1.611% on VSS. The worst point of both nets is in the spine, at a row end at
(343.76, 156.87) um. At the lanes the worst loads lie on the outer
edges, about 35 um from the nearest bump column of their net (3.76 mV on VDD
at the west edge of ``u_lane0``, 3.88 mV on VSS at the east edge of
``u_lane3``).

``make ir-top-fault`` runs the same check with three of every four M9 strap
groups taken out of each net, with the bumps, pin shapes and vias on them, and
passes only if the check fails on its figures. A second run took out every
second group.

.. list-table::
   :header-rows: 1

   * - Grid
     - Top VDD
     - Top VSS
     - Top and lane VDD
     - Top and lane VSS
     - Verdict
   * - final top of 19c6dd7
     - 1.883% (11.87 mV)
     - 1.790% (11.28 mV)
     - 0.779% (4.91 mV)
     - 0.809% (5.10 mV)
     - PASS
   * - every second M9 group out (48 bumps a net)
     - 2.895% (18.24 mV)
     - 2.783% (17.54 mV)
     - 1.660% (10.46 mV)
     - 2.304% (14.52 mV)
     - FAIL
   * - three of four M9 groups out (24 bumps a net)
     - 5.999% (37.80 mV)
     - 7.456% (46.98 mV)
     - 5.711% (35.98 mV)
     - 7.650% (48.19 mV)
     - FAIL

Before the fault dropped the bumps of the groups it takes out, the check
stopped on the first of them::

  IR ERROR: source of VDD at M9 (87.5, 25.0) lies on no wire of VDD

The grid's pins lie over its M9 straps. A first fault that took out only the
straps left their pin shapes in place, which still carried the current, so the
check saw only the lost bumps. Once the vias went too, the analysis stopped on
the straps that were left without a connection, and the check failed on that
error. The fault now takes out wires, pins and vias together.

A lane report for another layout (its DEF checksum changed by hand) and a
missing lane report both failed the check before any analysis.

Two more runs outside the check show how much its figures depend on the
spine's power and on M8 and M9:

.. list-table::
   :header-rows: 1

   * - Change to the check's model
     - Top VDD
     - Top VSS
   * - none
     - 1.883% (11.87 mV)
     - 1.790% (11.28 mV)
   * - spine at sign-off's workload power (51.8 mW from its instance table)
     - 0.799% (5.03 mV)
     - 0.707% (4.45 mV)
   * - M8 and M9 at the kit's 0.401 ohm a square, as sign-off takes them
     - 1.966% (12.38 mV)
     - 1.877% (11.83 mV)

With the spine at its workload power the worst lane loads moved by less than
0.1 mV, since they lie on the die's outer edges.

A third fault took out the 34 vias onto one supply strap of ``u_lane0``. The
check then stops before the analysis, since that strap's share of the lane's
current would have no way in::

  IR ERROR: u_lane0: no via of the top's grid lands on its VDD pin at M6 (1.500, 394.760) - (294.234, 395.048)

Sign-off on the same top
~~~~~~~~~~~~~~~~~~~~~~~~

We ran sign-off's ``power`` and ``ir`` checks again on the final top of
19c6dd7, from the project's root with the configuration as committed
(``signoff run signoff/kakisa_wsu.toml --only power,ir`` with an output folder
of our own). The check still feeds each lane in at its centre and misses on the
same figures as on 45487e9, open only on its pending row::

  OPEN  ir           0 of 2 items passed, 2049 s
          fail drop/VDD: 2.8738 % (at most 2), 18.1 mV at u_lane2 (147.867, 58.896)
          fail drop/VSS: 2.7205 % (at most 2), 17.1 mV at u_lane2 (147.867, 59.28)
  figures: power_mw=259.43
  SIGNOFF PARTIAL kakisa_wsu (not signed off): 1 passed; open: ir; ...

Away from the lanes' centre nodes its worst points lie in the spine next to
``u_lane3``, 4.47 mV on VDD and 5.38 mV on VSS, with the spine at its workload
power (51.8 mW). Our check with the spine at that power gave 5.03 mV and
4.45 mV.

A first rerun from a fresh work tree, which holds no build of the lane's
sign-off, counted each lane with no power at all. Its power check only noted
that the lane's power is what Liberty states, and the drop check read 0.68%
(4.27 mV) on VDD, which would have passed. Sign-off finds a lane's power only
where the lane's own run lies in the project's build. Our check fails when the
lane's report is missing.

Not checked
~~~~~~~~~~~

* The spine draws its power with default activity, 2.7 times its workload
  power. That sets the check's worst point at 1.88%, close to the 2.0% share,
  so a change of the spine can fail the check while its workload drop stays
  near 0.8%.
* Each lane's current is spread evenly over its area, which is not its real
  current map (the SRAM banks along the outer edge, the datapath in the
  middle). The lane's own drop is taken at its worst point and added to the
  worst lane load, which may lie elsewhere.
* The lanes' M6 straps between the vias are not in the top's network, so each
  crossing is fed only through its own M7 strap. A load cell on a whole strap
  would tie the strap's nodes together, as the lane's own pin does.
* The lane's own drop scales the distribution of its cells' default-activity
  power to the workload total. Sign-off's run of the lane, with the workload's
  own distribution, reads 1.71 mV against our 1.15 mV.
* M8 and M9 take the extraction rules' resistance, 16% and 11% below the kit's
  0.401 ohm a square that sign-off takes. With the kit's values the top reads
  1.97% on VDD.
* The analysis prints no convergence figure that the script can read. The
  check only holds every voltage to a number within the supply.
* Current density, which the check does not judge.
* The check has not run in CI. In a fresh clone the lane's sign-off report is
  missing, so the check fails there until the lane's whole run has been made.

The stand-in check on the layout of 2588a0a
-------------------------------------------

``make ir-top`` on the top of 2588a0a (configuration copies, the 70 um
middle channel) with the lane of the same commit, whose power sign-off's
``--only power`` gave as 52.677 mW::

  CHECK top VDD: PASS, 1.639% of 0.63 V (at most 2.0%), 10.33 mV at PHY_EDGE_ROW_890_east_west_2_Left_4570 (267.0300, 240.5700)
  CHECK top VSS: PASS, 1.533% of 0.63 V (at most 2.0%), 9.66 mV at PHY_EDGE_ROW_591_east_west_2_Left_4271 (267.0300, 159.8400)
  CHECK top and lane VDD: PASS, 0.787% (at most 2.4%), 4.96 mV at the pins of u_lane0 (2.8320, 351.7040) and 1.15 mV in the lane

Two trial grids of the same layout, which took the M6 straps out at the
library row's height to give the bus more tracks, failed it: with every
strap there out the schedule SRAM read 182.0 mV (28.9%), and with one pair
in four kept 27.9 mV (4.43%), because its supply then runs along the 0.12 um
M5 straps to the bands (``runs/kakisa_wsu_spine_closure.rst``).

Sign-off's ``ir`` tried again, and the top of 5078511
-----------------------------------------------------

Sign-off's ``ir`` check (signoff 1.6d, ``--only ir``) ran twice on the top
of 2588a0a's inputs. The first run started while the lane's whole sign-off
run was rewriting its report; its ``ir/VDD.tcl`` gave each lane 0 W (the
lane's line ``"u_lane0" "0.0"``, 54.1 mW for the top's own cells in all) and
it passed at 0.78% on VDD and 0.77% on VSS, with no note that the lanes'
power was missing. Once the lane's report was back (52.677 mW a lane), the
second run read::

  OPEN  ir           0 of 2 items passed, 963 s
        fail drop/VDD: 2.9192 % (at most 2), 18.4 mV at u_lane2 (147.867, 58.896)
        fail drop/VSS: 2.7648 % (at most 2), 17.4 mV at u_lane2 (147.867, 59.28)

So the check still feeds each lane's current in at one node at its centre,
and the ``tool:`` row stays with both observations.

``make ir-top`` and ``make ir-top-fault`` on the top of 5078511 (the routed
database of 2588a0a with the timing ECO) and the lane of 2588a0a::

  CHECK top VDD: PASS, 1.637% of 0.63 V (at most 2.0%), 10.31 mV at PHY_EDGE_ROW_890_east_west_2_Left_4570 (267.0300, 240.5700)
  CHECK top and lane VDD: PASS, 0.787% (at most 2.4%), 4.96 mV at the pins of u_lane0 (2.8320, 351.7040) and 1.15 mV in the lane
  CHECK top VSS: PASS, 1.534% of 0.63 V (at most 2.0%), 9.66 mV at PHY_EDGE_ROW_591_east_west_2_Left_4271 (267.0300, 159.8400)
  CHECK top and lane VSS: PASS, 0.789% (at most 2.4%), 4.97 mV at the pins of u_lane3 (598.0940, 48.4800) and 1.03 mV in the lane

  fault: 45 M9 straps of VDD taken out, 12 groups
  CHECK top VDD: FAIL, 5.572% of 0.63 V (at most 2.0%), 35.10 mV at ir_load_VDD_u_lane3_25 (590.3520, 9.2160)
  CHECK top VSS: FAIL, 7.621% of 0.63 V (at most 2.0%), 48.01 mV at ir_load_VSS_u_lane1_1 (598.0940, 394.5200)

On the top of df0e777 (the same layout with 86 slew buffers from the last
timing ECO stage) and the lane of 2588a0a::

  CHECK top VDD: PASS, 1.634% of 0.63 V (at most 2.0%), 10.30 mV at PHY_EDGE_ROW_890_east_west_2_Left_4570 (267.0300, 240.5700)
  CHECK top and lane VDD: PASS, 0.787% (at most 2.4%), 4.96 mV at the pins of u_lane0 (2.8320, 351.7040) and 1.15 mV in the lane
  CHECK top VSS: PASS, 1.504% of 0.63 V (at most 2.0%), 9.48 mV at load_slew34284 (267.6780, 158.2200)
  CHECK top and lane VSS: PASS, 0.789% (at most 2.4%), 4.97 mV at the pins of u_lane3 (598.0940, 48.4800) and 1.03 mV in the lane

and its fault run fails again at 5.572% (VDD) and 7.621% (VSS).

Top of cb26aa2
--------------

On the top laid out from the repaired RTL, with the repaired lane's power
from its whole sign-off run (52.79 mW), ``make ir-top`` passed and its fault
run failed as it must::

  CHECK top VDD: PASS, 1.743% of 0.63 V (at most 2.0%), 10.98 mV at PHY_EDGE_ROW_718_east_west_2_Right_4728 (332.5860, 194.1300)
  CHECK top and lane VDD: PASS, 0.811% (at most 2.4%), 5.11 mV at the pins of u_lane0 (2.8320, 351.7040) and 1.29 mV in the lane
  CHECK top VSS: PASS, 1.790% of 0.63 V (at most 2.0%), 11.27 mV at PHY_EDGE_ROW_717_east_west_2_Right_4727 (332.5860, 193.8600)
  CHECK top and lane VSS: PASS, 0.822% (at most 2.4%), 5.18 mV at the pins of u_lane3 (598.0940, 48.4800) and 1.23 mV in the lane
  IR top: PASS
  CHECK top VDD: FAIL, 5.588% of 0.63 V (at most 2.0%), 35.21 mV at ir_load_VDD_u_lane3_25 (590.3520, 9.2160)
  CHECK top and lane VDD: FAIL, 5.792% (at most 2.4%), 36.49 mV at the pins of u_lane3 (590.3520, 9.2160) and 1.29 mV in the lane
  CHECK top VSS: FAIL, 7.644% of 0.63 V (at most 2.0%), 48.16 mV at ir_load_VSS_u_lane1_1 (598.0940, 394.5200)
  CHECK top and lane VSS: FAIL, 7.839% (at most 2.4%), 49.39 mV at the pins of u_lane1 (598.0940, 394.5200) and 1.23 mV in the lane
  IR top: FAIL

In the run of ``make signoff``'s project steps on the same databases it had
failed first, because the lane's sign-off report that it reads was still
being written; it was run again once that run had ended.
