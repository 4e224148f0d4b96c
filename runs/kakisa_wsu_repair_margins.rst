Top, read-data exception and repair margins
===========================================

The routed top of 45487e9 missed setup by 338.6 ps at SS, while its stage
report after the tree, on placement estimates, read -0.2 ps. We sorted the
failing endpoints of its final database (extracted wires, SS) by start and
end register:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Total (ns)
   * - library macro read data
     - the same macro's write data
     - -338.6
     - -4.2
   * - library macro read data
     - prefetch buffers
     - -256.1
     - -20.9
   * - library macro read data
     - host read-back register
     - -199.5
     - -2.3
   * - write-back merges and arbiter picks
     - library write data
     - -186.7
     - -9.3
   * - write-back merges
     - prefetch buffers
     - -176.9
     - -7.3
   * - soft-bit bus stage 1
     - stage 2
     - -157.8
     - -5.7
   * - configuration registers
     - lane 0 and lane 2 pins
     - -130.0
     - -2.5

The write data's own worst (-186.7 ps) shows only once the first group is
taken out, which hides it.

The first group is no real path. The library data bus carries read data only
in a landing cycle, and the arbiter grants no write while a read is in its
access cycle, so a macro never takes its own read data as write data. The
arbiter now has a second assertion, ``a_no_read_data_in_write``, and
``constraints/kakisa_wsu/library.sdc`` drops the path in the functional mode
and the flow. Timed again with that file, the same layout reads -256.1 ps
(TNS -58.7 ns), so the exception alone moves the worst path and little else.

The rest is wire. The worst read-data path left macro 0's pin unbuffered for
388 um of route (233 um of it on M5 round the macros) for a straight distance
of 115 um, 327 ps of wire delay, and the bus and configuration nets ran at 1.0
to 2.6 ns/mm where the repair's own estimate of the best repeated wire is
0.33 ns/mm. The repairs before routing saw none of this, since they estimate
with Steiner trees and the platform's average layer, and the spine's detours
come only with the route.

Fix
---

``flow/kakisa_wsu/config.mk`` now sets a setup margin of 120 ps for the
repairs before routing (``SETUP_SLACK_MARGIN``) and lets the slew repair work
to 60% of the library's limit (``SLEW_MARGIN`` = 40). The first makes the
repair after placement and after the tree size and buffer the spine's paths
as if 120 ps of route were still to come. The second gives long nets more
repeaters before routing.

Trials
------

Each trial ran from synthesis with the read-data exception, on four pinned
threads, with the lanes of 253f74e. Setup and hold are the final stage
report's, after the timing repair on the routed database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route overflow
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Result
   * - final of 45487e9, no exception or margins
     - 20,712
     - -338.6 / -206.0
     - +12.0 / +4.2
     - reference
   * - slew margin 40 only
     - 20,005
     - not reached
     - not reached
     - detailed route stopped with 140 violations and unrouted nets (pins walled in)
   * - setup margin 120, slew margin 40
     - 25,511
     - -143.1 / +92.6
     - +12.5 / +3.0
     - kept; no router or antenna violations
   * - setup margin 200, slew margin 40
     - 20,477
     - -217.2 / +70.4
     - +5.1 / +5.1
     - dropped
   * - margins 120 and 40, bus stage 2 at the die centre above and below the library
     - 17,403
     - -86.1 / +149.2 (timing repair)
     - +21.7 / -4.4 (timing repair)
     - dropped; 41 to 58 router violations at macro 2's pin edge and at the east pins, and the final report stopped on 49 shorts
   * - the same with stage 2 45 um further east
     - 17,991
     - -133.6 / +148.5
     - +7.5 / -17.7
     - dropped; clean route, but the tree clocked stage 2 and the MBIST controller up to 100 ps late (register arrival 637 to 763 ps) and hold missed at FF
   * - the same with a setup margin of 80
     - 13,001
     - not reached
     - not reached
     - stopped with 175 router violations left
   * - margins 120 and 40, a buffer on each fabric and TAP port (16 inputs and 37 outputs) before the placement repair
     - 25,103
     - -253.9 / +125.8
     - +15.2 / +3.6
     - dropped; clean route, 110 ps worse at SS, on a change of 53 cells in the east corner
   * - margins 120 and 40, bus stage 2 fenced into the back-to-back gap east of macro 3 (rows kept there), configuration registers held above the library at the centre
     - 37,817 (432 edges short of tracks)
     - not reached
     - not reached
     - stopped in detailed route, still 680 violations after seven iterations
The margin of 120 ps took the routed top from -338.6 to -143.1 ps at SS and
from -206.0 to +92.6 ps at FF, and the total negative slack at SS from
-60.1 to -7.8 ns. A margin of 200 ps was worse, which we read as the spread
between layouts with small changes (100 ps and more in the earlier trials of
``kakisa_wsu_library_gaps``) rather than a trend. Moving the bus's second
stage to the die centre balanced its two spans and gave the best setup of
all, but neither place that we tried routed clean and met hold, so it stays
east of the library. The port buffers for sign-off's ``port_buffers`` check
changed only the fabric and TAP corner and still moved the worst path by
110 ps, so those 17 ports stay unbuffered and listed.

The kept layout, timed again on its final database at SS, misses by these
groups:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Distance (um)
   * - soft-bit bus stage 1
     - stage 2
     - -143.1
     - 447
   * - ``u_host.cfg_gains``
     - lane 0 and lane 2 pins
     - -142.8
     - 408
   * - write-back merges
     - prefetch buffers
     - -121.3
     - 131 to 198
   * - arbiter picks
     - prefetch buffers
     - -116.8
     - 122
   * - prefetch buffer 0
     - lane 0 restore pins
     - -109.1
     - 263
   * - write-back merges
     - library write data
     - -89.1
     - 116

The configuration path runs from a register at (427, 154) west along the
library's lower edge and up the west side of macro 0 to lane 0's pin at
(150, 285), with one 63 fF span of 136 ps that no row lies under. The bus's
first span is 440 um and its second 130 um, with 227 ps to spare on the
second. The target checks on the kept layout (``make check-targets-top``):
SLVT 25.4% of cells (limit 28%), hold buffers 4.73% of cell area, scan wiring
9.64% (miss), core skew 65.9 ps.

Sign-off timing on the kept layout
----------------------------------

``signoff run --only slack,electrical`` on the kept layout (four threads,
40 minutes) leaves setup open only at SS:

::

  fail setup/func/SS: -0.13569 ns (at least 0), u_host.cfg_gains[126]$_DFFE_PP_/QN to u_lane0/cfg_gains[126];
    195 of 33666 endpoints miss, by 4.563 ns in all
  fail setup/mbist/SS: -0.13569 ns (at least 0), u_host.cfg_gains[126]$_DFFE_PP_/QN to u_lane0/cfg_gains[126];
    177 of 33553 endpoints miss, by 4.147 ns in all
  fail slew/func/SS: 11 pins over; worst rebuffer8754/A 0.4155 ns (at most 0.32)
  fail port_buffers: 2585 ports meet logic with no buffer or pad between
  figures: period_ns=0.714 setup_slack_ns=-0.13569 hold_slack_ns=0.002368

Setup passes at TT and FF in every mode and hold passes everywhere, worst
+2.4 ps at FF on ``sbus_in_data[759]``. On 45487e9 the same checks gave
-321.6 ps in func at SS, -240.6 ps at TT and -191.6 ps at FF, and 12 slew
pins at SS.

Not tried or not checked
------------------------

- A register stage on the configuration paths to the lanes, or copies of the
  configuration registers by lane, which would change the RTL.
- The bus's second stage in the back-to-back gap east of macro 3 and the
  configuration registers at the centre, each alone. Together they did not
  route (last row of the trials).
- Sign-off's own timing on the dropped trials.
- DRC, LVS and the sign-off groups other than slack and electrical on the
  kept layout; they ran on the layout of 45487e9 (``kakisa_wsu_signoff``).
