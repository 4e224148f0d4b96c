Integration notes
=================

These notes are for the chip that places Kakisa-WSU. The unit is delivered as
one hardened block, ``kakisa_wsu``, which contains four copies of the hardened
lane partition ``wsu_lane``. Two units are placed on the chip, one per
four-wavelength port.

Hand-off views
--------------

``make handoff`` builds the views of each level from a clean checkout. They are
written under ``build/handoff/`` and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``kakisa_wsu``
     - ``wsu_lane``
   * - GDS
     - merged, lanes included
     - yes
   * - LEF abstract
     - yes
     - yes (used by the top)
   * - Liberty timing views
     - SS, TT, FF, each written in a session of its own
     - SS, TT, FF, each written in a session of its own
   * - Verilog netlist
     - final, with scan
     - final, with scan
   * - SPEF
     - per corner
     - per corner
   * - SDC
     - one file per mode
     - one file per mode
   * - scan chain and test-mode definitions
     - yes
     - yes
   * - pin order
     - yes
     - yes

Placement on the chip
---------------------

* The outline is 1.5:1, long east-west. Capture pins are on the north edge for
  lanes 0 and 1 and on the south edge for lanes 2 and 3. The soft-bit bus
  enters on the west edge and leaves on the east edge, in the spine. AHB, TAP
  and scan pins are on the east edge, and ``clk`` and ``rst_n`` on the west
  edge at the spine centre line.
* The unit routes signals on M1 to M7. M8 and M9 are the chip's power layers,
  and the unit expects bumps at a 50 um pitch over it for VDD and VSS.
* The three soft-bit bus stages are inside the unit and in its scan chains.
  Their latency of 3 cycles is fixed, so the DSP and the FEC decoder count it
  in their own pipeline.

Clocks, resets and test
-----------------------

* ``clk`` (714 ps), ``hclk`` (2,857 ps) and ``tck`` (20 ns) are asynchronous
  to each other. The unit's port budgets assume the chip launches and captures
  the port signals on the same clock as the unit, with the budgets given in
  the specification's timing table.
* ``rst_n``, ``hresetn`` and ``trst_n`` are asynchronous at the pins and must
  be held for the minimum lengths given in the interface note.
* In shift and capture all three clock pins are driven from the tester's scan
  clock at 100 MHz, with ``test_mode`` at 1. During capture only one of the
  three is pulsed in each capture cycle.
* ``scan_out`` carries meaningful data only while ``scan_en`` is high in the
  scan modes. Its setup check is dropped in the functional modes, so the chip
  must not read it there.
* MBIST runs through the TAP (IEEE 1149.1) or through AHB. The register map is
  in the interface note.
