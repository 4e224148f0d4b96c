Lane replay width trial
=======================

The lane was synthesized at the three replay widths that the architecture
allows, from the RTL at commit af8abcc, with the project's synthesis script and
the lane's flow constraints (slow corner, ideal clocks, wires estimated by
fan-out, before any repair). Only ``REPLAY_WIDTH`` differed between the runs.

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ps)
     - Slot budget, worst case (cycles)
   * - 1
     - 107,495
     - 15,540
     - 17,883
     - -154
     - 2,770 (over 2,100)
   * - 2
     - 161,894
     - 20,122
     - 25,050
     - -366
     - 1,490
   * - 3
     - 212,786
     - 24,791
     - 32,180
     - -350
     - 1,066

No width comes near the planned 68,000 cells. The size limit is 1.5 times the
locked 90,700, so 136,050 cells, and only W = 1 is under it. W = 1 cannot meet
the 2,100-cycle slot bound once the second search window is counted, so the
lane stays at W = 2, the narrowest width that meets the slot bound, and the
size miss is listed in ``signoff/pending``.

Where the cells are
-------------------

Each unit was also synthesized alone for area, with no timing (same RTL):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``lane_equalizer``
     - 47,842
     - 5,935
   * - ``lane_interpolator``
     - 24,240
     - 4,277
   * - ``lane_correlator``
     - 16,064
     - 3,753
   * - ``lane_carrier``
     - 11,243
     - 1,191
   * - ``lane_sequencer``
     - 7,864
     - 2,316
   * - ``lane_timing``
     - 4,852
     - 755
   * - ``lane_buffer``
     - 4,204
     - 1,557
   * - ``lane_bist``
     - 693
     - 27

Two effects add to the units' own size:

* Every ASAP7 flip-flop that synthesis may use has only an inverted output, so
  each of the 20,122 registers brings an inverter (36,252 inverters in all at
  W = 2).
* The timed run is 38% larger than the sum of the untimed units, because
  synthesis restructures paths that miss by up to 366 ps. The worst of them
  run from the carrier's step-size register ``c5_mu`` (fan-out 34) through the
  equalizer's tap update to ``l1_re`` and ``l1_im``, about 12 logic levels.

The next steps are to register the step-size fan-out and split the tap update,
which removes most of the timing-driven growth, and to narrow the equalizer and
interpolator words to what the specification's formats need. Neither changes
the lane's function.
