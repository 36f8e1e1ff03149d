VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fft_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 70000 ) ;

ROW ROW_0 CoreSite 10080 10080 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 47880 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 51660 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 55440 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 59220 FS DO 416 BY 1 STEP 480 0 ;

COMPONENTS 10 ;
- buffer0 sg13g2_buf_1 + PLACED ( 20160 10080 ) N ;
- buffer1 sg13g2_buf_1 + PLACED ( 30240 10080 ) N ;
- buffer2 sg13g2_buf_1 + PLACED ( 40320 10080 ) N ;
- buffer3 sg13g2_buf_1 + PLACED ( 50400 10080 ) N ;
- buffer4 sg13g2_buf_1 + PLACED ( 60480 10080 ) N ;
- buffer5 sg13g2_buf_1 + PLACED ( 70560 13860 ) FS ;
- buffer6 sg13g2_buf_1 + PLACED ( 80640 13860 ) FS ;
- buffer7 sg13g2_buf_1 + PLACED ( 90720 13860 ) FS ;
- buffer8 sg13g2_buf_1 + PLACED ( 100800 13860 ) FS ;
- buffer9 sg13g2_buf_1 + PLACED ( 110880 13860 ) FS ;
END COMPONENTS

END DESIGN
