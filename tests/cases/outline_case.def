# Four blocks in a 2x2 array, with a 14 um column channel and 8 um to the
# east die edge. The kit's fakeram_256x64 stands in for the slice.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61488 150000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1098 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 148650 FS DO 1098 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_slice0 fakeram_256x64 + FIXED ( 6048 60000 ) N ;
    - u_slice1 fakeram_256x64 + FIXED ( 36768 60000 ) N ;
    - u_slice2 fakeram_256x64 + FIXED ( 6048 6000 ) N ;
    - u_slice3 fakeram_256x64 + FIXED ( 36768 6000 ) N ;
END COMPONENTS
END DESIGN
