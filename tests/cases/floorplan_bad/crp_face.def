VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crp_face ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 100170 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 98820 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 99090 FS DO 1072 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- ram_a fakeram_256x128 + FIXED ( 1080 2160 ) N ;
- ram_b fakeram_256x128 + FIXED ( 21600 2160 ) S ;
- ram_c fakeram_256x128 + FIXED ( 42120 2160 ) FN ;
- stray INVx1_ASAP7_75t_R + PLACED ( 17820 40000 ) N ;
- tap TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 100158 ) N ;
- pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 60036 50000 ) W ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60036 90000 ) W ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 12 ) N ;
END PINS
NETS 4 ;
- scan_in[0] ( PIN scan_in[0] ) ( stray A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( stray Y ) ;
- pix_data[0] ( PIN pix_data[0] ) ;
- res_valid ( PIN res_valid )
  + ROUTED M7 ( 30000 12 ) ( 30000 5000 ) ;
END NETS
END DESIGN
