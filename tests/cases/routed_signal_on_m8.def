# Routed nets of which three leave M7 (die0_valid on M8, clk_core through V8 to M9, scan_en by a special via to M8), beside supply stripes on M8 and M9
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 432000 108000 ) ;
PINS 4 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 150000 107930 ) N ;
    - die0_valid + NET die0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 60000 70 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 216000 107930 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 50000 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD + ROUTED M9 1400 + SHAPE STRIPE ( 20000 0 ) ( 20000 108000 )
      + USE POWER ;
    - VSS + ROUTED M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 432000 30000 )
      + USE GROUND ;
    - scan_en + ROUTED M7 200 ( 40000 50000 ) ( * 52000 ) VIA78
      + USE SIGNAL ;
END SPECIALNETS
NETS 4 ;
    - desc_valid ( PIN desc_valid ) + USE SIGNAL
      + ROUTED M5 ( 150000 107930 ) ( * 90000 ) VIA45
      NEW M4 ( 150000 90000 ) ( 140000 * ) ;
    - die0_valid ( PIN die0_valid ) + USE SIGNAL
      + ROUTED M5 ( 60000 70 ) ( * 20000 ) VIA56
      NEW M6 ( 60000 20000 ) ( 61000 * ) VIA67
      NEW M7 ( 61000 20000 ) ( * 22000 ) VIA78
      NEW M8 ( 61000 22000 ) ( 90000 * ) ;
    - clk_core ( PIN clk_core ) + USE CLOCK
      + ROUTED M5 ( 216000 107930 ) ( * 100000 ) VIA56
      NEW M6 ( 216000 100000 ) ( 216100 * ) VIA67
      NEW M7 ( 216100 100000 ) ( * 99000 ) VIA78
      NEW M8 ( 216100 99000 ) ( * * ) VIA89 ;
    - scan_en ( PIN scan_en ) + USE SIGNAL
      + ROUTED M4 ( 70 50000 ) ( 30000 * ) ;
END NETS
END DESIGN
