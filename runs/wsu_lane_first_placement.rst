Lane, first placement at full size
==================================

The lane was placed twice at its full-size outline of 317.376 x 149.580 um,
which we derived from the first synthesis (see the specification's floorplan
section). Run 1 took the netlist of 149,835 cells with the state pins two M5
tracks apart. Run 2 took the next synthesis of 165,284 cells, with the
``restore_state`` and ``wb_state`` pins on every M5 track so that the state
port spans 84 um rather than 168 um of the south edge. The two runs differ in
both, so the table does not isolate the pin change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - scan flops
     - 20,121
     - 20,122
   * - utilization (cells and banks over the core)
     - 58.8%
     - 59.6%
   * - WNS, all endpoints (ps)
     - -319.8
     - -443.0
   * - WNS, register inputs (ps)
     - -271.5
     - -443.0
   * - chain length (flops)
     - 628 to 629
     - 628 to 629
   * - floorplan and scan check
     - 16 passed, 1 failed
     - 16 passed, 1 failed

Causes
------

The register-to-register misses are logic depth inside the equalizer. The
worst path in run 2 has 28 cells between two registers and no long wire::

  Startpoint: u_equalizer.l1_im[1][0]$_DFFE_PP_
  Endpoint: u_equalizer.l2_re[13][20]$_DFFE_PP_
  1090.4   data arrival time
  -442.97  slack (VIOLATED)

Synthesis itself estimated -275 ps for that netlist, so the datapath must be
pipelined further before layout can reach the -36 ps target.

In run 1 the worst endpoint was a scan output. Each lane chain ends in a
lockup latch, which opens on the falling edge, and the flow's constraints give
``scan_out`` 40% of the 714 ps core period as an output budget. That leaves
about 46 ps for the latch and the wire, which no layout can meet::

  Startpoint: scan_lockup_31_0 (negative level-sensitive latch clocked by clk)
  Endpoint: scan_out[31] (output port clocked by clk)
  -278.52  slack (VIOLATED)

Shift runs at 10 ns, so the path is only an artefact of the flow's
constraints. The flow's budget on ``scan_out`` should be dropped or taken from
the scan clock.

The only failing rule of the floorplan and scan check is the chain length: 32
chains cannot hold 20,122 flops within 600 each. Either the lane gets at least
34 scan ports (``LANE_SCAN_CHAINS``) or the register count falls below 19,200.

Unchecked
---------

The early sign-off of run 1 passed the tap rule on all 177,334 cells, and its
``sdc`` check failed only because the lane's configuration gives no port
budgets yet. Hold was not judged (ideal clocks), and nothing was routed.
