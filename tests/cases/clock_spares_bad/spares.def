VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 11340 ) ;
ROW ROW_0 CoreSite 0 0 N DO 42 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 42 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 42 BY 1 STEP 480 0 ;
NONDEFAULTRULES 1 ;
    - CLOCK_WIDE
      + LAYER Metal1 WIDTH 160 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - spare_g001_oai21_0 sg13g2_o21ai_1 + FIXED ( 4800 0 ) N ;
    - spare_g001_nand2_0 sg13g2_nand2_1 + FIXED ( 9600 0 ) FN ;
    - spare_g001_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 0 3780 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk_spare + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -200 -200 ) ( 200 200 )
        + PLACED ( 11520 11140 ) N ;
    - data + NET data_probe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -200 -200 ) ( 200 200 )
        + PLACED ( 19960 1700 ) W ;
END PINS
NETS 2 ;
    - clk_spare ( PIN clk ) ( spare_g001_flop_0 CLK ) + USE CLOCK + NONDEFAULTRULE CLOCK_WIDE
      + ROUTED Metal2 ( 11520 5880 ) ( * 11140 )
      NEW Metal1 ( 11520 5880 ) Via1_XY
      NEW Metal2 TAPER ( 5500 0 ) ( * 3300 )
      NEW Metal1 ( 5500 3300 ) RECT ( -80 -80 80 80 ) ;
    - data_probe ( PIN data ) ( spare_g001_nand2_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 9400 1700 ) ( 19960 * ) ;
END NETS
END DESIGN
