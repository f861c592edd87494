VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_egress ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_count.flop_q SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_count.hold_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - u_count.inv_0 INVx1_ASAP7_75t_R + PLACED ( 3618 1080 ) N ;
    - u_count.nand_2 NAND2xp5_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_count.inv_2 INVx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - u_count.inv_3 INVx1_ASAP7_75t_R + PLACED ( 1350 1350 ) FS ;
    - u_count.nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1512 1350 ) FS ;
    - u_count.nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1728 1350 )
      FS ;
    - u_count.buf_0 BUFx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 1944 1350 ) FS ;
    - u_count.inv_4 INVx1_ASAP7_75t_SL + PLACED ( 2322 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3996 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4104 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2484 1350 ) FS ;
    - FILLER_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2592 1350 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
