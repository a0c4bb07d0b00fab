# =============================================================================
# bad_top_lane.lef
# Lane outline for the bad top layout case
# =============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sie_lane
  CLASS BLOCK ;
  FOREIGN sie_lane 0 0 ;
  SIZE 58.536 BY 201.15 ;
END sie_lane

END LIBRARY
