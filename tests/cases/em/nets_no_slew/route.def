# ==========================================================================
# route.def : one data net and one clock net with a wide rule
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_nets ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 40000 ) ;
COMPONENTS 6 ;
    - u_drv sky130_fd_sc_hd__buf_2 + PLACED ( 9200 19040 ) FS ;
    - u_ld0 sky130_fd_sc_hd__inv_1 + PLACED ( 29440 19040 ) FS ;
    - u_ld1 sky130_fd_sc_hd__inv_1 + PLACED ( 24380 29920 ) FS ;
    - u_cbuf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 39100 8160 ) FS ;
    - u_ff0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 59340 8160 ) FS ;
    - u_ff1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54280 19040 ) FS ;
END COMPONENTS
VIAS 1 ;
    - M1M2_2C + VIARULE M1M2_PR + CUTSIZE 150 150 + LAYERS met1 via met2 + CUTSPACING 170 170
      + ENCLOSURE 85 165 55 85 + ROWCOL 1 2 ;
END VIAS
NONDEFAULTRULES 1 ;
    - CLK_2W
      + LAYER met1 WIDTH 280 SPACING 280
      + LAYER met2 WIDTH 140 SPACING 280
    ;
END NONDEFAULTRULES
NETS 2 ;
    - hit_word ( u_drv X ) ( u_ld0 A ) ( u_ld1 A ) + USE SIGNAL
      + ROUTED li1 ( 10100 20200 ) L1M1_PR
      NEW met1 ( 10100 20200 ) ( 30100 * )
      NEW met1 ( 20100 20200 ) M1M2_2C
      NEW met2 ( 20100 20200 ) ( * 30200 )
      NEW met2 ( 20100 30200 ) M1M2_PR
      NEW met1 ( 20100 30200 ) ( 25100 * )
      NEW li1 ( 25100 30200 ) L1M1_PR
      NEW li1 ( 30100 20200 ) L1M1_PR ;
    - clk_leaf ( u_cbuf X ) ( u_ff0 CLK ) ( u_ff1 CLK ) + USE CLOCK + NONDEFAULTRULE CLK_2W
      + ROUTED li1 ( 40100 10200 ) L1M1_PR
      NEW met1 ( 40100 10200 ) ( 60100 * )
      NEW met1 ( 50100 10200 ) M1M2_PR
      NEW met2 ( 50100 10200 ) ( * 20200 )
      NEW met2 ( 50100 20200 ) M1M2_PR
      NEW met1 ( 50100 20200 ) ( 55100 * )
      NEW li1 ( 55100 20200 ) L1M1_PR
      NEW li1 ( 60100 10200 ) L1M1_PR ;
END NETS
END DESIGN
