VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acl_head
  FOREIGN acl_head 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 60 ;
  PIN key_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 40 0.084 40.024 ;
    END
  END key_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25 59.916 25.024 60 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5 59.916 5.024 60 ;
    END
  END scan_out[0]
  OBS
    LAYER M6 ;
     RECT 0 0 30 60 ;
  END
END acl_head

MACRO acl_column
  FOREIGN acl_column 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 60 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5 0 5.024 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35 0 35.024 0.084 ;
    END
  END scan_out[0]
  OBS
    LAYER M6 ;
     RECT 0 0 40 60 ;
  END
END acl_column

END LIBRARY
