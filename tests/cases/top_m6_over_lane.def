VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 297216 210060 ) ;
COMPONENTS 5 ;
    - u_frame ecc_frame + FIXED ( 99360 6480 ) N ;
    - u_lane0 ecc_lane + FIXED ( 0 101520 ) N ;
    - u_lane1 ecc_lane + FIXED ( 0 2160 ) FS ;
    - u_lane2 ecc_lane + FIXED ( 209628 101520 ) FN ;
    - u_lane3 ecc_lane + FIXED ( 209628 2160 ) S ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 148500 209976 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS )
      + ROUTED M6 288 + SHAPE STRIPE ( 60000 147960 ) ( 87000 147960 )
      + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_frame clk ) ( u_lane0 clk ) ( u_lane1 clk ) ( u_lane2 clk ) ( u_lane3 clk ) + USE CLOCK ;
    - crossing ( u_lane2 xb_busy ) ( u_frame xb_hold[2] )
      + ROUTED M6 ( 150000 60000 ) ( 190000 * ) VIA67
      + USE SIGNAL ;
END NETS
END DESIGN
