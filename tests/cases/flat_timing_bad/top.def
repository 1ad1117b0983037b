# ==========================================================================
# top.def  Partition placement of the flat timing bad case
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flat_case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - u_regfile0 flat_case_block + FIXED ( 0 0 ) N ;
    - u_regfile1 flat_case_block + FIXED ( 40000 0 ) FN ;
END COMPONENTS
END DESIGN
