VERSION 5.8 ;
DESIGN crp_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_face0 crp_face + FIXED ( 0 0 ) N ;
    - u_face1 crp_face + FIXED ( 0 0 ) N ;
    - logic_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - logic_1 BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
