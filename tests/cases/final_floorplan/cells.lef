# written by tests/cases/final_floorplan/make_cases.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO LOGIC_10x10
  CLASS CORE ;
  SIZE 10.0 BY 10.0 ;
END LOGIC_10x10
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO scheduler_queue
  CLASS BLOCK ;
  SIZE 5.0 BY 12.0 ;
END scheduler_queue
END LIBRARY
