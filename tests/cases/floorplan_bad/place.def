VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mythen_gdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 0 ) ( 240000 75000 ) ( 120000 75000 ) ( 120000 150000 ) ( 0 150000 ) ;
COMPONENTS 6 ;
    - u_tile_cache.bank0 fakeram_256x64 + FIXED ( 40000 20000 ) E ;
    - u_core_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_core_b SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - u_fabric_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 200000 120000 ) N ;
    - u_halo BUFx2_ASAP7_75t_R + PLACED ( 39500 30000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 384 )
        + FIXED ( 100000 0 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 384 12 )
        + FIXED ( 0 20000 ) N ;
    - pkt_valid + NET pkt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 384 )
        + FIXED ( 60000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 384 12 )
        + FIXED ( 0 100000 ) N ;
    - scan_out[0] + NET u_fabric_a_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( 0 -12 ) ( 384 12 )
        + FIXED ( 0 110000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 384 12 )
        + FIXED ( 0 120000 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_core_a CLK ) ( u_core_b CLK ) ;
    - fabric_clk ( PIN fabric_clk ) ( u_fabric_a CLK ) ;
    - scan_en ( PIN scan_en ) ( u_core_a SE ) ( u_core_b SE ) ( u_fabric_a SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_a SI ) ;
    - u_core_a_q ( u_core_a QN ) ( u_core_b SI ) ;
    - u_core_b_q ( u_core_b QN ) ( u_fabric_a SI ) ;
    - u_fabric_a_q ( u_fabric_a QN ) ( PIN scan_out[0] ) + ROUTED M9 ( 0 110000 ) ( 5000 * ) ;
END NETS
END DESIGN
