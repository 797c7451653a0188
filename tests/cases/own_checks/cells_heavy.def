# Routed cells with too many hold buffers and SLVT cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_logic.a AND2x2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_logic.b NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_logic.c DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 2300 * ) ;
END NETS
END DESIGN
