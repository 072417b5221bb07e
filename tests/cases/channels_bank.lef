VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rxb_bank
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
END rxb_bank

END LIBRARY
