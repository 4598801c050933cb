# Ten logic cells, four of them SLVT (40%), and two hold buffers that take
# more than a tenth of the cell area. Filler and tap cells are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - logic_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - logic_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - logic_2 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - logic_3 NAND2x1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - logic_4 NAND2x1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - logic_5 INVx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - logic_6 TIEHIx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - logic_7 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - filler_0 FILLER_ASAP7_75t_SL + PLACED ( 12960 1080 ) N ;
    - filler_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 13014 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 14040 1080 ) N ;
END COMPONENTS
END DESIGN
