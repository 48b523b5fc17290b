VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dalhart_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 1800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 1800 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
- spare_0_0 sg13g2_nand2_2 + PLACED ( 10000 10000 ) N ;
- spare_0_tie0 sg13g2_tielo + PLACED ( 12880 10000 ) N ;
- u_core.inv sg13g2_inv_1 + PLACED ( 14800 10000 ) N ;
- u_core.buf sg13g2_buf_1 + PLACED ( 16240 10000 ) N ;
- fill_0 sg13g2_fill_2 + PLACED ( 18640 10000 ) N ;
- fill_1 sg13g2_fill_2 + PLACED ( 19600 10000 ) N ;
- fill_2 sg13g2_fill_1 + PLACED ( 20560 10000 ) N ;
- decap_0 sg13g2_decap_8 + PLACED ( 10000 13780 ) FS ;
- u_core.inv2 sg13g2_inv_1 + PLACED ( 13840 13780 ) FS ;
- u_core.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 200000 150000 ) N ;
END COMPONENTS
NETS 3 ;
- spare_0_tie0_net ( spare_0_tie0 L_LO ) ( spare_0_0 A ) ;
- n1 ( u_core.inv Y ) ( spare_0_0 B ) ( u_core.buf A ) ;
- n2 ( u_core.buf X ) ( u_core.u_sram A_ADDR[0] ) ;
END NETS
END DESIGN
