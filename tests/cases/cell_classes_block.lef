VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cell_classes_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN step_in
    DIRECTION INPUT ;
    USE SIGNAL ;
  END step_in
  PIN step_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END step_out
END cell_classes_block

END LIBRARY
