VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - u_nand0 NAND2xp33_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_nand1 NAND2xp33_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_L + PLACED ( 1512 1620 ) N ;
    - u_nor0 NOR2xp33_ASAP7_75t_R + PLACED ( 1944 1620 ) N ;
    - u_nor1 NOR2xp33_ASAP7_75t_R + PLACED ( 2376 1620 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - u_fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
END COMPONENTS
END DESIGN
