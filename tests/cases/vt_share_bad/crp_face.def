VERSION 5.8 ;
DESIGN crp_face ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - logic_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - logic_1 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - logic_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - ram_0 fakeram_256x128 + FIXED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
