VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thika_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 338256 0 ) ( 338256 248400 ) ( 203040 248400 ) ( 203040 451440 ) ( 0 451440 ) ;
COMPONENTS 10 ;
    - u_slice0 qm_slice + FIXED ( 12096 343560 ) N ;
    - u_slice1 qm_slice + FIXED ( 12096 233360 ) N ;
    - u_slice2 qm_slice + FIXED ( 12096 123160 ) N ;
    - u_slice3 qm_slice + FIXED ( 12096 12960 ) N ;
    - u_egress qm_egress + FIXED ( 206096 12960 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_pin_register.flop_q SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_pin_register.inv_0 INVx1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
    - u_pin_register.inv_1 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2862 1080 ) N ;
END COMPONENTS
END DESIGN
