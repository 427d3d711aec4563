# Abstract pin with the gate area given twice, once by a run-time copy
# without a layer and once by the abstract writer on met2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO doubled_antenna
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN seg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    ANTENNAPARTIALMETALAREA 0.996000 LAYER met2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.196500 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  9.93 0 10.07 0.485 ;
    END
  END seg_valid
  PIN seg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    ANTENNADIFFAREA 0.340600 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  11.77 0 11.91 0.485 ;
    END
  END seg_ready
END doubled_antenna
END LIBRARY
