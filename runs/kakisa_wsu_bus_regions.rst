Top, soft-bit bus stages held by placement regions
==================================================

In the first top placement the bus stages went wherever the placer found room.
The 960 stage-1 flops, which must sit within 20 um of the west pins, lay
between x = 1.7 and 631.7 um (mean 405 um), and the bus port paths missed by
half a cycle. The stages carry no logic, so every bit's wire from pin to stage
1 to stage 2 to stage 3 to pin is equally short wherever a stage sits on the
line, and the placer has nothing that pulls a stage to its end.

We added ``flow/kakisa_wsu/bus_regions.tcl`` before global placement. It holds
stage 1 in a region 20 um wide at the west edge, stage 3 in one at the east
edge, and stage 2 with its clock gates in a 30 um band just east of the
library, each 120 um tall about the spine centre line. The run after it placed
stage 1 between x = 13.0 and 18.6 um, stage 2 between 369.1 and 397.7 um and
stage 3 between 626.7 and 632.0 um.

.. list-table:: Worst slack on each bus span (ps, SS, placement)
   :header-rows: 1

   * - Span
     - Without regions
     - With regions
   * - ``sbus_in`` to stage 1
     - -539.0
     - +189.0
   * - stage 1 to stage 2
     - -9.8
     - +24.0
   * - stage 2 to stage 3
     - -154.5
     - +127.1
   * - stage 3 to ``sbus_out``
     - -517.8
     - +46.1
   * - worst ``clk`` register input, whole top
     - -708.4
     - -980.7
   * - TNS, whole top
     - -4,487,538
     - -4,369,351

Stage 2 cannot sit at the die centre, where the library is, so its first span
is 375 um and keeps only 24 ps. The top's worst path is still the prefetch
buffers' load enable (see :doc:`kakisa_wsu_first_placement`), which moved
from buffer 2 to buffer 0 and got 272 ps worse. It is an RTL fault with a
fan-out of 640 and was not worked on here. Both runs used the same netlists,
and the run without regions gave the same figures as the earlier run 2, so
the flow repeats exactly.
