VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_targets_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 3000 ) ;
COMPONENTS 7 ;
    - ff0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - ff1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 5000 270 ) N ;
    - buf_scan BUFx2_ASAP7_75t_SL + PLACED ( 20000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 1000 810 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 29000 0 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 900 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 600 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30000 300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 3000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 25000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 200 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M2 ( 0 900 ) ( 1000 * ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( ff0 CLK ) ( ff1 CLK ) + USE CLOCK
      + ROUTED M2 ( 1000 800 ) ( 10000 * )
      NEW M3 ( 1000 800 ) ( * 0 ) ;
    - d ( PIN d ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 600 ) ( 2000 * ) ;
    - net1 ( hold1 Y ) ( ff0 D ) + USE SIGNAL
      + ROUTED M2 ( 2000 500 ) ( 0 * ) M2_M3
      NEW M3 ( 0 500 ) ( * 100 ) ;
    - q0 ( ff0 QN ) ( u_inv A ) ( ff1 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 100 ) ( 5000 * ) ( * 300 )
      NEW M2 ( 5000 100 ) ( 10000 * ) ;
    - q ( u_inv Y ) ( PIN q ) + USE SIGNAL
      + ROUTED M2 ( 5000 300 ) ( 30000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( ff0 SI ) + USE SIGNAL
      + ROUTED M3 ( 0 0 ) ( * 3000 ) ;
    - q1 ( ff1 QN ) ( buf_scan A ) + USE SIGNAL
      + ROUTED M2 ( 10000 0 ) ( 20000 * ) ;
    - scan_out[0] ( buf_scan Y ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M2 ( 20000 0 ) ( 25000 * ) ;
    - scan_en ( PIN scan_en ) ( ff0 SE ) ( ff1 SE ) + USE SIGNAL
      + ROUTED M4 ( 0 200 ) ( 10000 * ) ;
END NETS
END DESIGN
