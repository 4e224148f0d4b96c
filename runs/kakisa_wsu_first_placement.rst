Top, first placement at full size
=================================

The top was placed on the 646.680 x 431.080 um die with the lanes as hardened
blocks, from the lane's abstract and timing views of the placed lane. Both
runs used the 165,284-cell lane netlist. In run 1 the lane's state pins were
two M5 tracks apart, and run 2 used the lane of
:doc:`wsu_lane_first_placement` run 2, with those pins on every track. The floorplan and scan check passed all 24
rules in both runs: lane orientations, channels of 10.008 um, a 130 um spine,
the library and schedule SRAMs in the spine and upright, every pin on its edge,
and 24 chains of 589 to 590 flops with 2 lockup latches where chain 23 passes
from ``clk`` to ``hclk`` and from ``hclk`` to ``tck``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - scan flops (top only)
     - 14,153
     - 14,153
   * - WNS, all endpoints (ps)
     - -1,035.0
     - -966.1
   * - WNS, ``clk`` register inputs (ps)
     - -713.1
     - -708.4
   * - floorplan and scan check
     - 24 passed
     - 24 passed

Causes
------

The worst register paths end on the prefetch buffers' ``restore_state``
registers. Their load enable is decoded from the slot strobe and drives 640
registers per buffer, and the resizer strings rebuffer chains across the
spine::

  Startpoint: u_library.strobe_slot_q[1]$_DFF_P_
  Endpoint: u_library.g_buffer[2].u_buffer.restore_state[172]$_DFFE_PP_
  1368.1   data arrival time
  -708.43  slack (VIOLATED)

The enable needs its own register stage, or copies per byte group, in the
library RTL. The worst endpoints overall are again the scan outputs of the
lanes' chains, with the same constraint artefact as in the lane.

Unchecked
---------

The early sign-off with the committed configuration could not read the placed
top, because the configuration has no ``[[macro]]`` for ``wsu_lane``. With an
entry naming the lane's LEF and slow view, the tap rule passed on all 88,893
cells and ``constrained`` and ``exceptions`` passed. ``sdc`` failed on the
missing port budgets for the scan ports, on the modes that the configuration
does not declare yet, and on the lane view being taken as typical-only. The
clock tree, hold and routing were not run at full size.
