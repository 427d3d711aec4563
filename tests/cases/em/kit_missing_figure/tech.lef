# ==========================================================================
# tech.lef : via4 without its figure
# ==========================================================================

LAYER mcon
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.36 ;
END mcon

LAYER met1
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 2.8 ;
  ACCURRENTDENSITY RMS 6.1 ;
END met1

LAYER via
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.29 ;
END via

LAYER met2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 2.8 ;
  ACCURRENTDENSITY RMS 6.1 ;
END met2

LAYER via2
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.48 ;
END via2

LAYER met3
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 6.8 ;
  ACCURRENTDENSITY RMS 14.9 ;
END met3

LAYER via3
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.48 ;
END via3

LAYER met4
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 6.8 ;
  ACCURRENTDENSITY RMS 14.9 ;
END met4

LAYER via4
  TYPE CUT ;
END via4

LAYER met5
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 10.17 ;
  ACCURRENTDENSITY RMS 22.34 ;
END met5
