# ERROR_SEEN (STATUS bit 2) and ID 0x534E5203 in the spare cells of the top
# of release 1.4. Each signal names the pin that drives it in the routed top
# of 1.4; each gate is one spare, in the function of its kind.

# error events, registered in the slice capture (QN) and the packet
# tracker (after its output inverter)
signal park_dropped_n0 = u_slice_capture.park_dropped\[0\]$_SDFF_PP0_/QN
signal park_dropped_n1 = u_slice_capture.park_dropped\[1\]$_SDFF_PP0_/QN
signal park_dropped_n2 = u_slice_capture.park_dropped\[2\]$_SDFF_PP0_/QN
signal park_dropped_n3 = u_slice_capture.park_dropped\[3\]$_SDFF_PP0_/QN
signal retransmit_dropped_n0 = u_slice_capture.retransmit_dropped\[0\]$_SDFF_PP0_/QN
signal retransmit_dropped_n1 = u_slice_capture.retransmit_dropped\[1\]$_SDFF_PP0_/QN
signal retransmit_dropped_n2 = u_slice_capture.retransmit_dropped\[2\]$_SDFF_PP0_/QN
signal retransmit_dropped_n3 = u_slice_capture.retransmit_dropped\[3\]$_SDFF_PP0_/QN
signal abandoned_n0 = u_slice_capture.abandoned\[0\]$_SDFF_PP0_/QN
signal abandoned_n1 = u_slice_capture.abandoned\[1\]$_SDFF_PP0_/QN
signal abandoned_n2 = u_slice_capture.abandoned\[2\]$_SDFF_PP0_/QN
signal abandoned_n3 = u_slice_capture.abandoned\[3\]$_SDFF_PP0_/QN
signal malformed = _19709_/Y

# address decodes of the read multiplexer: word 1, HADDR[3:2] not 0,
# HADDR[5:4] 0 and HADDR[6] 0
signal status_word = _19240_/Y
signal address32_any = _19182_/Y
signal address54_zero = _19172_/Y
signal address6_zero = _19174_/Y

# read data capture enable of ahb_hrdata (the accepted read), and the
# synchronous reset as the read data flops take it
signal read_taken = rebuffer4082/Y
signal reset_free = rebuffer4711/Y rebuffer4715/Y

# read multiplexer: bit 2 and bit 0 of the read value, inverted
signal read_value2_n = _19265_/Y
signal read_value0_n = _19233_/Y

# any error event at this edge, as its complement
nand2 event_a = park_dropped_n1 retransmit_dropped_n1
nand2 event_b = abandoned_n1 park_dropped_n3
ao22 quiet_c = retransmit_dropped_n3 abandoned_n3 tied tied
nand2 event_d = park_dropped_n0 retransmit_dropped_n0
nand2 event_e = park_dropped_n2 retransmit_dropped_n2
nand2 event_f = abandoned_n2 abandoned_n0
nor2 quiet_ab = event_a event_b
nor2 quiet_dm = event_d malformed
nor2 quiet_ef = event_e event_f
nand2 event_abc = quiet_ab quiet_c
nand2 event_def = quiet_dm quiet_ef
nor2 quiet = event_abc event_def

# ID bit 0 reads 1: read value 0, or word 0
nand2 address654_any = address54_zero address6_zero
oai21 id_value0 = address32_any address654_any read_value0_n

# STATUS bit 2 reads the flag: read value 2, or word 1 and the flag
inv status_word_n = status_word
ao22 status_value2_n = read_value2_n status_word_n read_value2_n error_seen_n near _19266_

# next flag: reset, else an event, else the flag unless a STATUS read
nor2 clear_ready = status_word_n event_quiet_n
nand2 keep = read_taken clear_ready
inv scan_enable_n = scan_enable
nand2 reset_or_scan = reset_free scan_enable_n
aoi21 set_or_hold = quiet error_seen_n reset_or_scan
inv event_quiet_n = quiet
ao22 error_seen_d = set_or_hold keep scan_enable scan_previous near u_registers.ahb_hrdata\[2\]$_SDFFE_PP0P_

# the flag register, a scan register on the nearest leaf of the register tree
flop error_seen_n = error_seen_d near u_registers.ahb_hrdata\[2\]$_SDFFE_PP0P_

# Gates on the paths from the AHB inputs take their spares first, nearest
# the read data flops.
first error_seen_d status_value2_n id_value0 status_word_n clear_ready keep

# base pins that take the new logic
drive _19266_/A = status_value2_n
drive _19238_/A3 = id_value0
