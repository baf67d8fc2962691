VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 297216 210060 ) ;
COMPONENTS 7 ;
    - u_frame ecc_frame + FIXED ( 99360 6480 ) N ;
    - u_lane0 ecc_lane + FIXED ( 0 101520 ) N ;
    - u_lane1 ecc_lane + FIXED ( 0 2160 ) FS ;
    - u_lane2 ecc_lane + FIXED ( 209628 101520 ) FN ;
    - u_lane3 ecc_lane + FIXED ( 209628 2160 ) S ;
    - htree_west_1 BUFx12f_ASAP7_75t_R + PLACED ( 92016 190080 ) N ;
    - htree_west_2 BUFx12f_ASAP7_75t_R + PLACED ( 92016 101520 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 148500 209976 ) N ;
END PINS
NETS 1 ;
    - htree_west_trunk ( htree_west_1 Y ) ( htree_west_2 A ) + USE CLOCK
      + ROUTED M2 ( 92232 190216 ) ( 92448 190216 ) VIA23
      NEW M7 ( 92448 190216 ) ( 92448 150000 ) VIA67
      NEW M5 ( 92448 150000 ) ( 92448 101656 )
      NEW M2 ( 92232 101656 ) ( 92448 101656 ) ;
END NETS
END DESIGN
