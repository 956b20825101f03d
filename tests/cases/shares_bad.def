VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_nand1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - PHY_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - PHY_1 TAPCELL_ASAP7_75t_SL + PLACED ( 19000 1080 ) N ;
END COMPONENTS
END DESIGN
