# Top whose clk_core port stands at x = 286 um, 79 um east of the configured
# x, with an llr1_ pin beside the clock ports and the clk_core trunk on M5.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 497016 331560 ) ;
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 286236 331518 ) N ;
    - clk_dem + NET clk_dem + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 207036 331518 ) N ;
    - llr1_data[0] + NET llr1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 212004 331518 ) N ;
    - dec1_valid + NET dec1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 250020 331518 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ;
    - clk_dem ( PIN clk_dem ) ;
    - llr1_data[0] ( PIN llr1_data[0] ) ;
    - dec1_valid ( PIN dec1_valid ) ;
    - clk_core_trunk_0
      + ROUTED M5 ( 207036 320000 ) ( 207036 120000 )
      NEW M6 ( 60000 120000 ) ( 207036 120000 ) ;
    - clk_dem_trunk_0
      + ROUTED M7 ( 207036 320000 ) ( 207036 120000 )
      NEW M6 ( 60000 120000 ) ( 207036 120000 )
      NEW M5 ( 207036 120000 ) ( 207036 110000 ) ;
END NETS
END DESIGN
