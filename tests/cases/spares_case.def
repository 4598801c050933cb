VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 30000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_a INVx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_far INVx2_ASAP7_75t_R + PLACED ( 200000 1080 ) N ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - spare_c00_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - spare_c00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - spare_c01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 50000 1080 ) N ;
    - spare_c01_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 51000 1080 ) N ;
    - spare_c01_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 52000 1080 ) N ;
    - spare_c01_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 54000 1080 ) N ;
    - spare_c01_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 55000 1080 ) N ;
END COMPONENTS
NETS 7 ;
    - clk ( spare_c00_flop_0 CLK ) ( u_reg CLK ) + USE CLOCK ;
    - clk_other ( spare_c01_flop_0 CLK ) + USE CLOCK ;
    - spare_c00_low_0 ( spare_c00_tie_0 L ) ( spare_c00_inv_0 A ) + USE SIGNAL ;
    - spare_c01_low_0 ( spare_c01_tie_0 L ) ( spare_c01_inv_0 A ) ( spare_c01_xor2_0 A ) + USE SIGNAL ;
    - spare_c01_low_1 ( spare_c01_tie_1 L ) ( spare_c01_flop_0 D ) + USE SIGNAL ;
    - n1 ( u_a Y ) ( spare_c01_xor2_0 B ) + USE SIGNAL ;
    - n2 ( spare_c01_inv_0 Y ) ( u_far A ) + USE SIGNAL ;
END NETS
END DESIGN
