# ==========================================================================
# lane_pin_north.def : lane layout with a pin on the north edge
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mte_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5060 5440 ) N ;
    - u_plain sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5060 8160 ) N ;
    - u_tap sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 2300 5440 ) N ;
END COMPONENTS
PINS 3 ;
    - seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 10000 0 ) N ;
    - hit_valid + NET hit_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 10000 20000 ) S ;
    - vccd1 + NET vccd1 + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 0 ) ( 800 20000 )
        + FIXED ( 4600 0 ) N ;
END PINS
END DESIGN
