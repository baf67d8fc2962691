VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 15120 810 FS DO 120 BY 1 STEP 54 0 ;
TRACKS X 9 DO 600 STEP 36 LAYER M1 ;
VIAS 1 ;
    - via8_9_1600_1600 + VIARULE M8_M9 + CUTSIZE 800 800 + LAYERS M8 V8 M9 + CUTSPACING 800 800 + ENCLOSURE 0 0 0 0 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 6 ;
    - u_mem fakeram7_64x28 + FIXED ( 7020 4320 ) MY
      + HALO 2000 2000 2000 2000 ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - PHY_EDGE_ROW_0_Right_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 21492 0 ) FN ;
    - TAPCELL_ROW_1_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 5400 270 ) FS ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 0 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -10800 ) ( 800 10800 )
        + LAYER M8 ( -5400 -5800 ) ( -5360 -5000 )
        + FIXED ( 5400 10800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -10800 ) ( 800 10800 )
        + FIXED ( 16200 10800 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + FIXED ( 10800 10800 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 21558 6012 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 21558 6204 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8424 21558 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER M6 RECT ( 0 0 ) ( 21600 1436 ) ;
    - LAYER M6 RECT ( 0 10244 ) ( 9800 11356 ) ;
    - LAYER M6 RECT ( 11800 10244 ) ( 21600 11356 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5400 0 ) ( 5400 21600 )
      NEW M8 800 + SHAPE STRIPE ( 0 5400 ) ( 21600 5400 )
      NEW M8 0 + SHAPE STRIPE ( 5400 5400 ) via8_9_1600_1600
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 21600 0 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 16200 0 ) ( 16200 21600 )
      NEW M8 800 + SHAPE STRIPE ( 0 16200 ) ( 21600 16200 )
      NEW M8 0 + SHAPE STRIPE ( 16200 16200 ) via8_9_1600_1600
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 21600 270 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_reg CLK ) + USE CLOCK ;
    - data_in[0] ( PIN data_in[0] ) ( u_reg D ) + USE SIGNAL
      + ROUTED M4 ( 21468 6012 ) ( 21600 * ) ;
    - data_in[1] ( PIN data_in[1] ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
