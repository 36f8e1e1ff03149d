VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oderzo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 400000 ) ;

ROW ROW_0 CoreSite 192000 302400 N DO 200 BY 1 STEP 480 0 ;

COMPONENTS 6 ;
- u_bond_a bondpad_70x70 + FIXED ( 105000 0 ) N ;
- u_pad_a sg13g2_IOPadIn + FIXED ( 100000 70000 ) N ;
- u_bond_b bondpad_70x70 + FIXED ( 305000 0 ) N ;
- u_pad_b sg13g2_IOPadIn + FIXED ( 300000 70000 ) N ;
- u_buffer_a sg13g2_buf_1 + PLACED ( 201600 302400 ) N ;
- u_buffer_b sg13g2_buf_1 + PLACED ( 240000 302400 ) N ;
END COMPONENTS

PINS 3 ;
- PAD_A + NET PAD_A + SPECIAL + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
    + FIXED ( 140000 35000 ) N ;
- PAD_B + NET PAD_B + SPECIAL + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
    + FIXED ( 340000 35000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
  + PORT
    + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
    + FIXED ( 20000 380000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 380000 ) ( 490000 380000 ) ;
- PAD_B ( PIN PAD_B ) ( u_pad_b pad ) ( u_bond_b pad ) + USE SIGNAL
  + ROUTED TopMetal2 2000 ( 340000 20000 ) ( 340000 60000 )
  NEW TopMetal2 2000 ( 340000 280000 ) ( 420000 280000 ) ;
END SPECIALNETS

NETS 4 ;
- PAD_A ( PIN PAD_A ) ( u_pad_a pad ) ( u_bond_a pad ) + USE SIGNAL
  + ROUTED TopMetal2 ( 120000 20000 ) ( 160000 20000 )
  NEW TopMetal2 ( 140000 50000 ) ( 140000 100000 ) ;
- PAD_B ( PIN PAD_B ) ( u_pad_b pad ) ( u_bond_b pad ) + USE SIGNAL ;
- pad_a_in ( u_pad_a p2c ) ( u_buffer_a A ) + USE SIGNAL
  + ROUTED Metal2 ( 139975 249000 ) ( 139975 304300 )
  NEW Metal3 ( 139975 304300 ) ( 202000 304300 ) ;
- core_net ( u_buffer_a X ) ( u_buffer_b A ) + USE SIGNAL
  + ROUTED Metal2 ( 203000 304000 ) ( 203000 320000 )
  NEW Metal5 ( 203000 320000 ) ( 220000 320000 ) TopVia1EWNS
  NEW TopMetal1 ( 220000 320000 ) ( 220000 340000 ) ;
END NETS

END DESIGN
