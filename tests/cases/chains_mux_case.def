# Two scan chains. The second runs through a scan mux into a plain
# flip-flop, whose output then reaches neither a scan input nor scan_out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains_mux_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - first_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - first_1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - second_0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - second_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - scan_mux AO22x1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - flag DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - logic_gate NAND2x1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_0 SI ) + USE SIGNAL ;
    - first_q0 ( first_0 QN ) ( first_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( first_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( second_0 SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) + USE SIGNAL ;
    - scan_enable ( enable_buffer Y ) ( scan_mux B1 ) + USE SIGNAL ;
    - second_q0 ( second_0 QN ) ( scan_mux B2 ) ( logic_gate A ) + USE SIGNAL ;
    - flag_d ( scan_mux Y ) ( flag D ) + USE SIGNAL ;
    - flag_q ( flag QN ) ( logic_gate B ) + USE SIGNAL ;
    - scan_out[1] ( second_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
