VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 4320 ) ;
COMPONENTS 15 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_1 NAND2xp5_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - u_2 NOR2xp33_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - u_3 INVx2_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
    - u_4 AO21x1_ASAP7_75t_L + PLACED ( 12960 0 ) N ;
    - u_5 BUFx2_ASAP7_75t_L + PLACED ( 16200 0 ) N ;
    - u_6 XOR2xp5_ASAP7_75t_SL + PLACED ( 19440 0 ) N ;
    - u_7 NAND2xp5_ASAP7_75t_SL + PLACED ( 24840 0 ) N ;
    - u_8 AOI22xp5_ASAP7_75t_SL
      + PLACED ( 27000 0 ) N ;
    - u_9 INVx1_ASAP7_75t_R + PLACED ( 30240 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 32400 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 34560 0 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 35640 0 ) N ;
    - u_spare INVx1_ASAP7_75t_SL + UNPLACED ;
END COMPONENTS
END DESIGN
