# Bad input for the cell figures check: nine RVT cells and no hold buffer, more than its placed cells allow.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_flag0.u_ram fakeram7_64x256 + FIXED ( 5000 5000 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_R + PLACED ( 1200 0 ) N ;
    - u_c AND2x2_ASAP7_75t_R + PLACED ( 1400 0 ) N ;
    - u_d INVx1_ASAP7_75t_R + PLACED ( 1600 0 ) N ;
    - u_e NOR2xp33_ASAP7_75t_R + PLACED ( 1800 0 ) N ;
    - u_f DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - rebuffer1 BUFx4_ASAP7_75t_R + PLACED ( 2400 0 ) N ;
    - rebuffer2 BUFx4_ASAP7_75t_R + PLACED ( 2800 0 ) N ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 3200 0 ) N ;
END COMPONENTS
END DESIGN
