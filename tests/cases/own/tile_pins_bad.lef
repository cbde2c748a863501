# Hand-written abstract of a stand-in gme_tile with a clock pin alone, for
# the project's check of the tile pins' clock spread (make targets-top-bad).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO gme_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 5.0 0.0 5.024 0.2 ;
    END
  END core_clk
END gme_tile
END LIBRARY
