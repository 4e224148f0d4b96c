Top, no buffers on the ports
============================

With the stock port buffering, the top's worst path became a capture input,
which runs 1 um from the top's pin to the lane's pin::

  Startpoint: lane3_cap_data[356] (input port clocked by clk)
  1   66.6  118.6   54.5  339.5 v lane3_cap_data[356] (in)
  1    9.9   72.7  459.6  799.1 v load_slew77706/Y (BUFx3_ASAP7_75t_SL)
  ...
       1240.4  410.9 1566.0 v u_lane3/cap_data[356] (wsu_lane)
  -1100.18  slack (VIOLATED)

The placer put the port buffer and the repair's load buffers where there are
rows, in the spine about 150 um away, so the wire ran there and back. The
margin between the lanes and the die edge is 0.96 um and holds no rows. We set
``DONT_BUFFER_PORTS = 1`` for the top, so every capture pin drives its lane pin
directly.

.. list-table:: Top at placement (SS, ideal clocks), same netlists
   :header-rows: 1

   * - Figure
     - With port buffers
     - Without
   * - worst capture input to a lane pin (ps)
     - -1,100.2
     - +330.8
   * - worst ``laneL_cap_ready`` output (ps)
     - not read
     - +207.6
   * - WNS, all endpoints (ps)
     - -1,100.2
     - -901.5
   * - WNS, ``clk`` register inputs (ps)
     - not read
     - -822.6
   * - TNS (ps)
     - -1,527,697
     - -2,983,751

TNS doubled, because the scan and test inputs (``test_mode``, ``scan_en`` and
the lanes' ``scan_in``) now run unbuffered from the east pins to the lanes'
inner corners, 300 um and more. The flow's constraints give those ports 40% of
the 714 ps core period, which no wire of that length meets, while shift runs at
10 ns. The worst register path is the prefetch buffers' data load
(``u_library.g_buffer[0].u_buffer.data``, -823 ps), an RTL fault.
