# ----------------------------------------------------------------------------
# pin_table_slice.lef : six slice pins, smp_full on the north edge
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mix_slice
  FOREIGN mix_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 193.536 BY 174.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 97.536 193.536 97.56 ;
    END
  END clk
  PIN frame_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 96.24 193.536 96.264 ;
    END
  END frame_start
  PIN psum_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 128.064 193.536 128.088 ;
    END
  END psum_data[0]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 96.864 193.536 96.888 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 93.648 193.536 93.672 ;
    END
  END scan_en
  PIN smp_full
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.012 174.876 150.036 174.96 ;
    END
  END smp_full
END mix_slice
END LIBRARY
