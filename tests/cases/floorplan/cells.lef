# written by tests/cases/floorplan/make_cases.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_R
MACRO LOGIC_BLOCK_T
  CLASS CORE ;
  SIZE 10.0 BY 10.0 ;
END LOGIC_BLOCK_T
MACRO fakeregfile_32x46
  CLASS BLOCK ;
  SIZE 6.08 BY 16.8 ;
  PIN wdata_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.096 0.024 0.120 ;
    END
  END wdata_in[0]
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.000 0.024 8.024 ;
    END
  END rdata_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.096 1.000 5.984 1.096 ;
    END
  END VDD
END fakeregfile_32x46
MACRO scheduler_queue
  CLASS BLOCK ;
  SIZE 5.0 BY 10.0 ;
END scheduler_queue
END LIBRARY
