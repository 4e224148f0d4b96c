Lane size and timing after the datapath and correlator rework
=============================================================

The width trial (``lane_width_trial``) left the lane at W = 2 with 161,894
cells, 38% over the size limit of 136,050 and past what one sign-off level fits
on this machine, and 366 ps short of the 714 ps clock before repair. Three
changes followed, each without a change to the lane's ports or its slot
behaviour:

* The equalizer and carrier loop work on the first symbol of each beat, so
  their multipliers no longer grow with W, and the slicer decides to the
  corner points during the preamble (this also removed a false lock that the
  reference model found at 26.6 degrees).
* The datapath clocks are gated on the step enable instead of holding about
  12,000 flops through enable muxes.
* The correlator sums 16-symbol segments coherently and adds their powers,
  which keeps detection up to 300 MHz of carrier offset, and shares its
  squarers across lag pairs.

All figures are from the project's synthesis script at the slow corner with
ideal clocks and wires estimated by fan-out, before repair, at W = 2.

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ps)
     - SLVT share
   * - af8abcc (width trial)
     - 161,894
     - 20,122
     - 25,050
     - -366
     - 12.0%
   * - 237047e (one symbol a beat, clock gates)
     - 105,000
     - 16,448
     - 18,143
     - -224
     - not read
   * - 4b6bc94 (correlator segments)
     - 95,107
     - 15,369
     - 16,684
     - -109
     - 7.3%

The lane is now under the size limit and within what a sign-off run fits, but
still 40% over the planned 68,000 cells. About 15,000 of its cells are the
inverters that the QN-only flops bring. The worst paths before repair are in
the interpolator (``s3_run`` to ``s4_centre``). After placement with the
repair at high effort every register path of the lane met 714 ps (see
``wsu_lane_repair_effort``), and the remaining lane endpoints that failed were
the ``scan_out`` ports, whose functional-mode constraint was corrected after
that run.

Not checked here: timing at W = 1 and W = 3 after the rework, the clock tree
and routing, and the reference model's gain table at widths other than 2.
