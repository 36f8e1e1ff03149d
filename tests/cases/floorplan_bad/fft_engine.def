# A faulty fft_engine layout for the floorplan check: a bank in R180, banks outside the core,
# a flop in a halo, ports on the wrong edge and layer, VDD on Metal5, two of four scan chains,
# unbalanced, and a plain flop. Every item but the layer limits must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fft_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 989040 763560 ) ;

ROW ROW_0 CoreSite 7680 207900 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 211680 FS DO 1000 BY 1 STEP 480 0 ;

COMPONENTS 7 ;
- u_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 7680 564540 ) S ;
- u_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 7680 7560 ) N ;
- flop0 sg13g2_sdfrbpq_1 + PLACED ( 400000 207900 ) N ;
- flop1 sg13g2_sdfrbpq_1 + PLACED ( 500000 207900 ) N ;
- flop2 sg13g2_sdfrbpq_1 + PLACED ( 600000 211680 ) FS ;
- flop3 sg13g2_dfrbpq_1 + PLACED ( 700000 211680 ) FS ;
- buffer0 sg13g2_buf_1 + PLACED ( 800000 207900 ) N ;
END COMPONENTS

PINS 7 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 520 ) + PLACED ( 450000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 520 ) + PLACED ( 460080 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 0 ) ( 100 520 ) + PLACED ( 470160 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -100 0 ) ( 100 520 ) + PLACED ( 480240 0 ) N ;
- ld_en[0] + NET ld_en[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 520 ) + PLACED ( 490320 0 ) N ;
- rd_en[0] + NET rd_en[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal1 ( -820 0 ) ( 820 1640 ) + PLACED ( 500400 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 500000 400000 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER ;
END SPECIALNETS

NETS 9 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) ;
- chain0_1 ( flop0 Q ) ( flop1 SCD ) ;
- chain0_2 ( flop1 Q ) ( buffer0 A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( buffer0 X ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop2 SCD ) ;
- scan_out[1] ( PIN scan_out[1] ) ( flop2 Q ) ;
- ld_en[0] ( PIN ld_en[0] ) ( flop3 D ) ;
- rd_en[0] ( PIN rd_en[0] ) ( flop1 D ) ;
- scan_en_net ( flop0 SCE ) ( flop1 SCE ) ( flop2 SCE ) ;
END NETS

END DESIGN
