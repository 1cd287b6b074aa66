# Test input for flow/abstract_pin_cutouts.py: a macro with three M6 pins on its east edge, its M6 obstruction one
# cover rectangle as write_abstract_lef -bloat_occupied_layers writes it. Pins A and B stand two tracks apart.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO cutcase
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN cutcase 0 0 ;
  SIZE 10 BY 5 ;
  PIN A
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  9.872 1.000 10.000 1.032 ;
    END
  END A
  PIN B
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  9.872 1.128 10.000 1.160 ;
    END
  END B
  PIN C
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  9.872 3.000 10.000 3.032 ;
    END
  END C
  OBS
      LAYER M6 ;
        RECT  0.000 0.000 10.000 5.000 ;
  END
END cutcase
END LIBRARY
