include = "signoff/snr_slice.limits.toml"
design = "designs/snr_slice.json"

[files]
synth = "build/snr_slice/1_synth.v"
def = "build/snr_slice/final.def"
gds = "build/snr_slice/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/snr_slice.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/snr_slice.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snr_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/snr_slice.capture.sdc"]

# ports
# A mid-size buffer drives every input, and each output sees about a buffer
# input and 20 um of wire on the top's side.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Both sides of the boundary are registered, and the top's side also holds the
# channel wire to a lower slice, so each side takes about half the period.
[[timing.port]]
name = ["in_*", "tick", "cfg_*", "req_*", "ans_*", "accept_*", "out_*", "event_*", "occupied", "busy", "bist_*", "clk_enable"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# The chains' end pins are timed like test pins in function too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In test mode the tester strobes every pin at 40% of the scan period.
[[timing.port]]
name = ["in_*", "tick", "cfg_*", "req_*", "ans_*", "accept_*", "out_*", "event_*", "occupied", "busy", "bist_*", "clk_enable", "scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_pct = [0.0, 40.0]

# memories, with the project's models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the top's memories, for the testbench around the slice
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; function is compared with test mode off"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted at once and released through the slice's own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer, and the tester moves rst_n only between capture pulses"

# targets of release 1.1, the project's own, for the logic. From release 1.4
# each rises by exactly the spare clusters and their tie cells: 27 clusters
# of 17 cells, 459 cells and 53.538 um2 (plan, section "Spare cells").
[[goal]]
figure = "cell_area_um2"
max = 5653.538

[[goal]]
figure = "placed_cells"
max = 32459

# setup and hold kept as in release 1.0
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.007

# power
# The slice runs inside the top's testbench and takes its activity from the
# balanced workload.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
