# ===========================================================================
# floorplan_top.lef : outline of the partition for the top's check cases
# ===========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO jdir_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 245.376 BY 118.8 ;
END jdir_bank

END LIBRARY
