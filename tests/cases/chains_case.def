# Two scan chains of five and three registers, 25% either side of their
# mean, and a scan register left off both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - long_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - long_1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - long_2 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - long_3 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - long_4 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - short_0 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - short_1 SDFHx1_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - short_2 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - stray SDFHx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - link_buffer BUFx2_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - link_inverter_0 INVx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - link_inverter_1 INVx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - logic_gate NAND2x1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - scan_in[0] ( PIN scan_in[0] ) ( long_0 SI ) + USE SIGNAL ;
    - long_q0 ( long_0 QN ) ( link_buffer A ) ( logic_gate A ) + USE SIGNAL ;
    - long_b0 ( link_buffer Y ) ( long_1 SI ) + USE SIGNAL ;
    - long_q1 ( long_1 QN ) ( long_2 SI ) + USE SIGNAL ;
    - long_q2 ( long_2 QN ) ( link_inverter_0 A ) + USE SIGNAL ;
    - long_i2 ( link_inverter_0 Y ) ( link_inverter_1 A ) + USE SIGNAL ;
    - long_j2 ( link_inverter_1 Y ) ( long_3 SI ) + USE SIGNAL ;
    - long_q3 ( long_3 QN ) ( long_4 SI ) ( logic_gate B ) + USE SIGNAL ;
    - scan_out[0] ( long_4 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( short_0 SI ) + USE SIGNAL ;
    - short_q0 ( short_0 QN ) ( short_1 SI ) + USE SIGNAL ;
    - short_q1 ( short_1 QN ) ( short_2 SI ) + USE SIGNAL ;
    - scan_out[1] ( short_2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - stray_q ( stray QN ) ( logic_gate A ) + USE SIGNAL ;
END NETS
END DESIGN
