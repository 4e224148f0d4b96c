Layout of the repaired RTL
==========================

The five interface repairs (lane commit 6f646ce, top commit 57b49de) change
a few gates at each level: a qualified ``wb_ready`` register and a wider drop
condition in the lane, and in the top the schedule-write refetch, the MBIST
refusal during a run and the fabric's done flag (one flop more in
``wsu_library`` and one in ``wsu_ahb``). Both levels were laid out again from
synthesis with the committed flow, four pinned threads each, on cb26aa2.

The lane closed as before. The top did not: its routed setup fell from
-45.5 ps (the closed layout of df0e777 at the same stage) to -107.2 ps, the
routed repair won back 1 ps, and the last ECO stage ended at -208.0 ps.

Lane
----

::

  stage report: slow setup WNS 7.2 ps, hold WNS 16.9 ps
  stage report: fast setup WNS 182.6 ps, hold WNS 8.5 ps
  final check: router violations 0

The lane's clock insertion at SS came out at 404.0 ps mean (386.1 to
414.6), 18 ps later than the lane of 2588a0a (385.9 mean), which a rebuild
of 2588a0a on this machine reproduced exactly, figures and all.

Top
---

The flow's stage reports on the repaired top, with the worst path read
from the routed database before its repairs::

  5_4 (routed)       setup -107.2 ps SS, hold -21.3 ps FF, 200 setup endpoints listed
  5_5 (repair)       setup -106.3 ps SS, hold +4.6 ps FF, 135 pins over a slew limit
  final              setup -208.0 ps SS (TNS -2,483 ps, 141 endpoints), hold -0.6 ps FF

  Startpoint: u_host.host_cmd_data[458]$_DFFE_PP_      clock 674.8 ps
  Endpoint:   u_library.g_buffer[0].u_buffer.data[458]  clock 581.0 ps
    host_cmd_data[458]/QN (SDFHx1, RVT)   14.7 fF   slew 234.5 ps   187.5 ps
    _053943_/Y (OA332x2, SLVT)           48.9 fF   slew 292.2 ps   121.4 ps, wire 83.3 ps
                                                   -107.2 ps slack

The failing endpoints fall into five groups: the prefetch buffers' data
(89), the bus's second stage (23), the library macros' write data (14), the
host read register (9) and the write-back merge (6). They are the library
data paths across the spine. The routed repair reported the wires as
crowded and took back two of its four rounds, whose reroutes left 3,735 and
843 violations. In the last ECO stage the route after the threshold-voltage
swaps and 301 slew buffers left 62 violations on 92 nets, the stage's
fallback then routed all 78,243 signal nets again, and setup fell to
-208.0 ps with 40 pins over the slew limit at SS (worst 649 ps).

Trials
------

To find whether the repairs themselves or the draw of placement moved the
routed slack, the top was laid out from other inputs, each from its
synthesis with the committed flow unless the row says otherwise:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Inputs
     - Overflow (tracks)
     - Routed setup, SS (ps)
     - End
   * - top and lane of f26bb57 (before the repairs)
     - 12,623
     - -45.5
     - setup -0.2 ps after the routed repair, as df0e777
   * - top of f26bb57, repaired lane
     - 13,963
     - -121.2
     - routed repair stopped on a legalisation error
   * - repaired top and lane (kept)
     - 16,630
     - -107.2
     - -208.0 ps after the last ECO stage
   * - as kept, placement density 0.42 for 0.45
     - 14,425
     - -119.5
     - -70.3 ps after the last ECO stage, hold -18.0 ps at SS
   * - as kept, placement setup margin 150 ps for 120
     - 17,270
     - not reached
     - stopped at the route repair
   * - repaired top, lane of f26bb57
     - 19,474
     - not reached
     - detailed route left unrouted nets

Every input other than the exact one of df0e777 routed 60 to 75 ps worse,
whichever level changed, and the overflow ranged from 14,000 to 19,500
tracks against 12,623. The closure of df0e777 was therefore one narrow
outcome of placement, not a margin that the flow keeps: the spine carries
too much across its centre for the placement's estimates to hold once the
router detours round the crowded mouths of the library channels. The kept
settings stay as committed, since neither changed setting closed the top.

Sign-off's slack and electrical checks
--------------------------------------

Sign-off's slack and electrical checks ran on this layout (15:49 to 17:40,
beside the lane's whole run, its own folder), against the pending list of
the time, whose one slack row covered every hold item::

  FAIL  electrical   12 of 25 items passed, 6594 s
        fail slew/func/SS: 27 pins over; worst _052112_/A2 0.6517 ns (at most 0.32), ...
        fail slew/func/TT: 15 pins over; ...
        fail slew/func/FF: 12 pins over; ...
  FAIL  slack        90 of 96 items passed, 6597 s
        fail setup/func/SS: -0.16414 ns (at least 0), u_library.g_merge[0].u_merge.state_q[0][3]$_DFF_P_/QN
             to u_library.u_array.g_macro[0].u_macro.u_macro/wd_in[3]; 61 of 38296 endpoints miss, by 1.232 ns in all
        fail setup/mbist/SS: -0.052632 ns (at least 0), u_library.u_arbiter.access_pick[39]$_DFF_P_/QN
             to u_library.u_host.read_data[488]$_DFFE_PP_/D; 59 of 38183 endpoints miss, by 1.03 ns in all
        fail hold/func/FF: -0.007733 ns (at least 0), sbus_in_data[287] to u_sbus.stage1_data[287]$_DFF_P_/D;
             187 of 38275 endpoints miss, by 0.2297 ns in all

The slew items fail the same way in every mode, and the hold item at FF in
every mode. Setup passes in shift and capture, where flat timing had read
-47.1 ps on ``rst_n`` into a lane's reset synchronizer. The port-buffer item
counts the 2,568 lane-only ports as before (a ``tool:`` row). The pending
list now keys each of these items by mode and corner with its figure.

Not done
--------

- The top was not closed on the repaired RTL, and its whole sign-off run was
  not made on this layout.
- The last ECO stage's fallback, which routes every signal net again when
  its edits leave violations, cost 102 ps of setup here. Routing only the
  nets round the violations was not tried again.
- An ECO of the repairs on the routed top of df0e777, which the rebuild
  above reproduces, was not tried. It needs the two new flops in scan
  chains, or a form of the repairs without them, and a lane ECO or the
  repaired lane's views.
- Carrying less across the centre (the write buses from both sides, the
  host's 640-bit command and read-back data), which the spine closure record
  names, changes the RTL and was not tried.
