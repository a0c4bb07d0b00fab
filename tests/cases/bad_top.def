# =============================================================================
# bad_top.def
# Top layout that breaks the macro placement targets
# =============================================================================
# Faults: the bank of lane 0 is unrotated, the bank of lane 1 is off the
# placement steps and outside its lane, the two banks leave a 10 um channel,
# and a buffer stands in the halo of the first bank.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sie_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 410000 ) ;

COMPONENTS 5 ;
    - g_lane\[0\].u_lane sie_lane + FIXED ( 10800 10800 ) N ;
    - g_lane\[1\].u_lane sie_lane + FIXED ( 73872 10800 ) N ;
    - g_lane\[0\].u_bank.u_bank.u_macro fakeram7_256x256 + FIXED ( 10800 220320 ) N ;
    - g_lane\[1\].u_bank.u_bank.u_macro fakeram7_256x256 + FIXED ( 54432 221000 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 45000 230000 ) N ;
END COMPONENTS

PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 250000 410000 ) S ;
END PINS

NETS 1 ;
    - core_clk ( PIN core_clk ) ( g_lane\[0\].u_lane core_clk ) + USE SIGNAL ;
END NETS

END DESIGN
