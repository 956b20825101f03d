# ===========================================================================
# floorplan_spacer.lef : a large filler for the floorplan check's cases
# ===========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO FILLER_SPACER
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 16.72 BY 42.0 ;
  SITE asap7sc7p5t ;
END FILLER_SPACER

END LIBRARY
