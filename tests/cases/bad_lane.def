# =============================================================================
# bad_lane.def
# Lane layout that breaks the floorplan and scan targets
# =============================================================================
# Faults: the core is sized for 67%, rx_data[0] stands on the north edge, the
# clock pin is off centre, the supply pins are on M7, chain 0 ends on a
# synchronizer's first stage, and chains 1 to 3 are not stitched.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sie_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_window.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_reset.u_rx_to_core.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_window.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
END COMPONENTS

PINS 12 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 500 10000 ) S ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 6000 10000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 4000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 6000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 8000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -272 0 ) ( 272 10000 ) + FIXED ( 3000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M7 ( -272 0 ) ( 272 10000 ) + FIXED ( 6000 0 ) N ;
END PINS

NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_window.count\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_a ( u_window.count\[0\]$_DFF_P_ QN ) ( u_reset.u_rx_to_core.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_b ( u_reset.u_rx_to_core.stage1$_DFF_P_ QN ) ( u_window.count\[1\]$_DFF_P_ D ) ( output1 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( output1 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) + USE SIGNAL ;
END NETS

END DESIGN
