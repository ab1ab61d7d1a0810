VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN in_a
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 4.0 9.88 4.024 10.0 ;
    END
  END in_a
  PIN out_a
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 4.988 0.0 5.012 0.12 ;
    END
  END out_a
END block
END LIBRARY
