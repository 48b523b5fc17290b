VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dalhart_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2500000 ) ;
ROW ROW_0 CoreSite 400000 400000 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 400000 403780 FS DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- sram_a RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 500000 380000 ) S ;
- sram_b RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1000000 400000 ) N ;
- pad_clk_core sg13g2_IOPadIn + FIXED ( 0 1000000 ) W ;
- pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 0 1080000 ) W ;
- pad_vss_w0 sg13g2_IOPadVss + FIXED ( 0 1160000 ) W ;
- u_core.flop_reg sg13g2_dfrbpq_1 + PLACED ( 1500000 400000 ) N ;
END COMPONENTS
PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
- clk_core ( PIN clk_core ) ( pad_clk_core pad ) ;
END NETS
END DESIGN
