VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crp_face ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132192 322380 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2408 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 321030 FS DO 2408 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- ram_0 fakeram_256x128 + FIXED ( 1080 19440 ) FN ;
- ram_1 fakeram_256x128 + FIXED ( 49356 19440 ) N ;
- ram_2 fakeram_256x128 + FIXED ( 66076 19440 ) FN ;
- ram_3 fakeram_256x128 + FIXED ( 114372 19440 ) N ;
- ram_4 fakeram_256x128 + FIXED ( 1080 114480 ) FN ;
- ram_5 fakeram_256x128 + FIXED ( 49356 114480 ) N ;
- ram_6 fakeram_256x128 + FIXED ( 66076 114480 ) FN ;
- ram_7 fakeram_256x128 + FIXED ( 114372 114480 ) N ;
- ram_8 fakeram_256x128 + FIXED ( 1080 198960 ) FN ;
- ram_9 fakeram_256x128 + FIXED ( 49356 198960 ) N ;
- ram_10 fakeram_256x128 + FIXED ( 66076 198960 ) FN ;
- ram_11 fakeram_256x128 + FIXED ( 114372 198960 ) N ;
END COMPONENTS
END DESIGN
