include = "signoff/snr_engine.limits.toml"
design = "designs/snr_engine.json"

# The five scan clocks come from one tester with fixed offsets.
related_clocks = [["scan_clk_top", "scan_clk_slice0", "scan_clk_slice1", "scan_clk_slice2", "scan_clk_slice3"]]

# The slice's views, which an early run may take from elsewhere by -D
[vars]
slice_views = "build/snr_slice/views"

[files]
synth = "build/snr_engine/1_synth.v"
def = "build/snr_engine/final.def"
gds = "build/snr_engine/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/snr_engine.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/snr_engine.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snr_engine.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/snr_engine.capture.sdc"]

# clocks
[[timing.clock]]
name = "tck"
uncertainty_ns = [0.010, 0.300]

# ports
# A mid-size buffer drives every input, and each output sees about a buffer
# input and 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In test mode the tester strobes the functional pins at 40% of the scan period
# too.
[[timing.port]]
name = ["contrib_*", "partial_*", "nack_*", "ahb_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The chains' end pins are timed like test pins in function too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# memories, with the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the hardened slice, placed four times
[[macro]]
name = "snr_slice"
lef = "$slice_views/snr_slice.lef"
gds = "build/snr_slice/final.gds"
lib = { slow = "$slice_views/snr_slice.lib", typical = "$slice_views/snr_slice_typical.lib", fast = "$slice_views/snr_slice_fast.lib" }

# AHB-Lite bits that no register holds
# The plan keeps the port at its full width. The slave treats NONSEQ and SEQ
# alike, and IDLE and BUSY alike, so HTRANS[0] carries nothing for it, and no
# register has a bit above 23.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike; HWDATA[31:24] reach no register bit, and the specification's register map ignores them on write"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; function is compared with test mode off"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func", "mbist"]
reason = "each slice takes rst_n through its own reset synchronizer, which the slice's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted at once and released through each level's two-stage reset synchronizer; the top's port gate is a gate on that synchronizer's second stage, with the same function as its output"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester moves rst_n only between capture pulses"

[[crossing]]
scheme = "synchroniser"
from = ["*start_request*"]
reason = "the MBIST start request is a level held in the TAP, taken into clk by a two-stage snr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*status_done*", "*status_result*"]
reason = "the MBIST status is held in clk and each bit is taken into TCK by a two-stage snr_sync, and the TAP reads the result only with done; the result has no reset and changes only at the end of a run, 64 cycles before done rises and a whole run after done last fell, so it holds still around every rise and fall of done, a fall by rst_n included"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "clears every TAP register at once and is released while TMS is high, so the controller stays in Test-Logic-Reset whichever TCK edge sees the release"

# targets of release 1.1, the project's own; the top's power holds the four
# slices at full load, at TT. From release 1.4 the cell count and area rise
# by exactly the spare clusters and their tie cells: 36 clusters of 12
# cells, 432 cells and 45.665 um2 (plan, section "Spare cells").
[[goal]]
figure = "cell_area_um2"
max = 2745.665

[[goal]]
figure = "placed_cells"
max = 20432

# setup and hold kept as in release 1.0
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.007

[[goal]]
figure = "power_mw"
max = 178

# power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bumps stand on a 50 um checkerboard, VDD and VSS alternating. Each 16 um pad
# is five points along every strap of its own net under it on M9.
# sources: written by scripts/bump_sources.py from the bump table
sources.VDD = [
  ["M9", 18.580, 14.940], ["M9", 18.580, 18.140], ["M9", 18.580, 21.340], ["M9", 18.580, 24.540], ["M9", 18.580, 27.740],
  ["M9", 24.580, 14.940], ["M9", 24.580, 18.140], ["M9", 24.580, 21.340], ["M9", 24.580, 24.540], ["M9", 24.580, 27.740],
  ["M9", 114.580, 14.940], ["M9", 114.580, 18.140], ["M9", 114.580, 21.340], ["M9", 114.580, 24.540], ["M9", 114.580, 27.740],
  ["M9", 120.580, 14.940], ["M9", 120.580, 18.140], ["M9", 120.580, 21.340], ["M9", 120.580, 24.540], ["M9", 120.580, 27.740],
  ["M9", 126.580, 14.940], ["M9", 126.580, 18.140], ["M9", 126.580, 21.340], ["M9", 126.580, 24.540], ["M9", 126.580, 27.740],
  ["M9", 216.580, 14.940], ["M9", 216.580, 18.140], ["M9", 216.580, 21.340], ["M9", 216.580, 24.540], ["M9", 216.580, 27.740],
  ["M9", 222.580, 14.940], ["M9", 222.580, 18.140], ["M9", 222.580, 21.340], ["M9", 222.580, 24.540], ["M9", 222.580, 27.740],
  ["M9", 228.580, 14.940], ["M9", 228.580, 18.140], ["M9", 228.580, 21.340], ["M9", 228.580, 24.540], ["M9", 228.580, 27.740],
  ["M9", 66.580, 64.940], ["M9", 66.580, 68.140], ["M9", 66.580, 71.340], ["M9", 66.580, 74.540], ["M9", 66.580, 77.740],
  ["M9", 72.580, 64.940], ["M9", 72.580, 68.140], ["M9", 72.580, 71.340], ["M9", 72.580, 74.540], ["M9", 72.580, 77.740],
  ["M9", 78.580, 64.940], ["M9", 78.580, 68.140], ["M9", 78.580, 71.340], ["M9", 78.580, 74.540], ["M9", 78.580, 77.740],
  ["M9", 168.580, 64.940], ["M9", 168.580, 68.140], ["M9", 168.580, 71.340], ["M9", 168.580, 74.540], ["M9", 168.580, 77.740],
  ["M9", 174.580, 64.940], ["M9", 174.580, 68.140], ["M9", 174.580, 71.340], ["M9", 174.580, 74.540], ["M9", 174.580, 77.740],
  ["M9", 264.580, 64.940], ["M9", 264.580, 68.140], ["M9", 264.580, 71.340], ["M9", 264.580, 74.540], ["M9", 264.580, 77.740],
  ["M9", 270.580, 64.940], ["M9", 270.580, 68.140], ["M9", 270.580, 71.340], ["M9", 270.580, 74.540], ["M9", 270.580, 77.740],
  ["M9", 276.580, 64.940], ["M9", 276.580, 68.140], ["M9", 276.580, 71.340], ["M9", 276.580, 74.540], ["M9", 276.580, 77.740],
  ["M9", 18.580, 114.940], ["M9", 18.580, 118.140], ["M9", 18.580, 121.340], ["M9", 18.580, 124.540], ["M9", 18.580, 127.740],
  ["M9", 24.580, 114.940], ["M9", 24.580, 118.140], ["M9", 24.580, 121.340], ["M9", 24.580, 124.540], ["M9", 24.580, 127.740],
  ["M9", 114.580, 114.940], ["M9", 114.580, 118.140], ["M9", 114.580, 121.340], ["M9", 114.580, 124.540], ["M9", 114.580, 127.740],
  ["M9", 120.580, 114.940], ["M9", 120.580, 118.140], ["M9", 120.580, 121.340], ["M9", 120.580, 124.540], ["M9", 120.580, 127.740],
  ["M9", 126.580, 114.940], ["M9", 126.580, 118.140], ["M9", 126.580, 121.340], ["M9", 126.580, 124.540], ["M9", 126.580, 127.740],
  ["M9", 216.580, 114.940], ["M9", 216.580, 118.140], ["M9", 216.580, 121.340], ["M9", 216.580, 124.540], ["M9", 216.580, 127.740],
  ["M9", 222.580, 114.940], ["M9", 222.580, 118.140], ["M9", 222.580, 121.340], ["M9", 222.580, 124.540], ["M9", 222.580, 127.740],
  ["M9", 228.580, 114.940], ["M9", 228.580, 118.140], ["M9", 228.580, 121.340], ["M9", 228.580, 124.540], ["M9", 228.580, 127.740],
  ["M9", 66.580, 164.940], ["M9", 66.580, 168.140], ["M9", 66.580, 171.340], ["M9", 66.580, 174.540], ["M9", 66.580, 177.740],
  ["M9", 72.580, 164.940], ["M9", 72.580, 168.140], ["M9", 72.580, 171.340], ["M9", 72.580, 174.540], ["M9", 72.580, 177.740],
  ["M9", 78.580, 164.940], ["M9", 78.580, 168.140], ["M9", 78.580, 171.340], ["M9", 78.580, 174.540], ["M9", 78.580, 177.740],
  ["M9", 168.580, 164.940], ["M9", 168.580, 168.140], ["M9", 168.580, 171.340], ["M9", 168.580, 174.540], ["M9", 168.580, 177.740],
  ["M9", 174.580, 164.940], ["M9", 174.580, 168.140], ["M9", 174.580, 171.340], ["M9", 174.580, 174.540], ["M9", 174.580, 177.740],
  ["M9", 264.580, 164.940], ["M9", 264.580, 168.140], ["M9", 264.580, 171.340], ["M9", 264.580, 174.540], ["M9", 264.580, 177.740],
  ["M9", 270.580, 164.940], ["M9", 270.580, 168.140], ["M9", 270.580, 171.340], ["M9", 270.580, 174.540], ["M9", 270.580, 177.740],
  ["M9", 276.580, 164.940], ["M9", 276.580, 168.140], ["M9", 276.580, 171.340], ["M9", 276.580, 174.540], ["M9", 276.580, 177.740],
  ["M9", 18.580, 214.940], ["M9", 18.580, 218.140], ["M9", 18.580, 221.340], ["M9", 18.580, 224.540], ["M9", 18.580, 227.740],
  ["M9", 24.580, 214.940], ["M9", 24.580, 218.140], ["M9", 24.580, 221.340], ["M9", 24.580, 224.540], ["M9", 24.580, 227.740],
  ["M9", 114.580, 214.940], ["M9", 114.580, 218.140], ["M9", 114.580, 221.340], ["M9", 114.580, 224.540], ["M9", 114.580, 227.740],
  ["M9", 120.580, 214.940], ["M9", 120.580, 218.140], ["M9", 120.580, 221.340], ["M9", 120.580, 224.540], ["M9", 120.580, 227.740],
  ["M9", 126.580, 214.940], ["M9", 126.580, 218.140], ["M9", 126.580, 221.340], ["M9", 126.580, 224.540], ["M9", 126.580, 227.740],
  ["M9", 216.580, 214.940], ["M9", 216.580, 218.140], ["M9", 216.580, 221.340], ["M9", 216.580, 224.540], ["M9", 216.580, 227.740],
  ["M9", 222.580, 214.940], ["M9", 222.580, 218.140], ["M9", 222.580, 221.340], ["M9", 222.580, 224.540], ["M9", 222.580, 227.740],
  ["M9", 228.580, 214.940], ["M9", 228.580, 218.140], ["M9", 228.580, 221.340], ["M9", 228.580, 224.540], ["M9", 228.580, 227.740],
  ["M9", 66.580, 264.940], ["M9", 66.580, 268.140], ["M9", 66.580, 271.340], ["M9", 66.580, 274.540], ["M9", 66.580, 277.740],
  ["M9", 72.580, 264.940], ["M9", 72.580, 268.140], ["M9", 72.580, 271.340], ["M9", 72.580, 274.540], ["M9", 72.580, 277.740],
  ["M9", 78.580, 264.940], ["M9", 78.580, 268.140], ["M9", 78.580, 271.340], ["M9", 78.580, 274.540], ["M9", 78.580, 277.740],
  ["M9", 168.580, 264.940], ["M9", 168.580, 268.140], ["M9", 168.580, 271.340], ["M9", 168.580, 274.540], ["M9", 168.580, 277.740],
  ["M9", 174.580, 264.940], ["M9", 174.580, 268.140], ["M9", 174.580, 271.340], ["M9", 174.580, 274.540], ["M9", 174.580, 277.740],
  ["M9", 264.580, 264.940], ["M9", 264.580, 268.140], ["M9", 264.580, 271.340], ["M9", 264.580, 274.540], ["M9", 264.580, 277.740],
  ["M9", 270.580, 264.940], ["M9", 270.580, 268.140], ["M9", 270.580, 271.340], ["M9", 270.580, 274.540], ["M9", 270.580, 277.740],
  ["M9", 276.580, 264.940], ["M9", 276.580, 268.140], ["M9", 276.580, 271.340], ["M9", 276.580, 274.540], ["M9", 276.580, 277.740],
]
sources.VSS = [
  ["M9", 63.580, 14.940], ["M9", 63.580, 18.140], ["M9", 63.580, 21.340], ["M9", 63.580, 24.540], ["M9", 63.580, 27.740],
  ["M9", 69.580, 14.940], ["M9", 69.580, 18.140], ["M9", 69.580, 21.340], ["M9", 69.580, 24.540], ["M9", 69.580, 27.740],
  ["M9", 75.580, 14.940], ["M9", 75.580, 18.140], ["M9", 75.580, 21.340], ["M9", 75.580, 24.540], ["M9", 75.580, 27.740],
  ["M9", 165.580, 14.940], ["M9", 165.580, 18.140], ["M9", 165.580, 21.340], ["M9", 165.580, 24.540], ["M9", 165.580, 27.740],
  ["M9", 171.580, 14.940], ["M9", 171.580, 18.140], ["M9", 171.580, 21.340], ["M9", 171.580, 24.540], ["M9", 171.580, 27.740],
  ["M9", 177.580, 14.940], ["M9", 177.580, 18.140], ["M9", 177.580, 21.340], ["M9", 177.580, 24.540], ["M9", 177.580, 27.740],
  ["M9", 267.580, 14.940], ["M9", 267.580, 18.140], ["M9", 267.580, 21.340], ["M9", 267.580, 24.540], ["M9", 267.580, 27.740],
  ["M9", 273.580, 14.940], ["M9", 273.580, 18.140], ["M9", 273.580, 21.340], ["M9", 273.580, 24.540], ["M9", 273.580, 27.740],
  ["M9", 15.580, 64.940], ["M9", 15.580, 68.140], ["M9", 15.580, 71.340], ["M9", 15.580, 74.540], ["M9", 15.580, 77.740],
  ["M9", 21.580, 64.940], ["M9", 21.580, 68.140], ["M9", 21.580, 71.340], ["M9", 21.580, 74.540], ["M9", 21.580, 77.740],
  ["M9", 27.580, 64.940], ["M9", 27.580, 68.140], ["M9", 27.580, 71.340], ["M9", 27.580, 74.540], ["M9", 27.580, 77.740],
  ["M9", 117.580, 64.940], ["M9", 117.580, 68.140], ["M9", 117.580, 71.340], ["M9", 117.580, 74.540], ["M9", 117.580, 77.740],
  ["M9", 123.580, 64.940], ["M9", 123.580, 68.140], ["M9", 123.580, 71.340], ["M9", 123.580, 74.540], ["M9", 123.580, 77.740],
  ["M9", 213.580, 64.940], ["M9", 213.580, 68.140], ["M9", 213.580, 71.340], ["M9", 213.580, 74.540], ["M9", 213.580, 77.740],
  ["M9", 219.580, 64.940], ["M9", 219.580, 68.140], ["M9", 219.580, 71.340], ["M9", 219.580, 74.540], ["M9", 219.580, 77.740],
  ["M9", 225.580, 64.940], ["M9", 225.580, 68.140], ["M9", 225.580, 71.340], ["M9", 225.580, 74.540], ["M9", 225.580, 77.740],
  ["M9", 63.580, 114.940], ["M9", 63.580, 118.140], ["M9", 63.580, 121.340], ["M9", 63.580, 124.540], ["M9", 63.580, 127.740],
  ["M9", 69.580, 114.940], ["M9", 69.580, 118.140], ["M9", 69.580, 121.340], ["M9", 69.580, 124.540], ["M9", 69.580, 127.740],
  ["M9", 75.580, 114.940], ["M9", 75.580, 118.140], ["M9", 75.580, 121.340], ["M9", 75.580, 124.540], ["M9", 75.580, 127.740],
  ["M9", 165.580, 114.940], ["M9", 165.580, 118.140], ["M9", 165.580, 121.340], ["M9", 165.580, 124.540], ["M9", 165.580, 127.740],
  ["M9", 171.580, 114.940], ["M9", 171.580, 118.140], ["M9", 171.580, 121.340], ["M9", 171.580, 124.540], ["M9", 171.580, 127.740],
  ["M9", 177.580, 114.940], ["M9", 177.580, 118.140], ["M9", 177.580, 121.340], ["M9", 177.580, 124.540], ["M9", 177.580, 127.740],
  ["M9", 267.580, 114.940], ["M9", 267.580, 118.140], ["M9", 267.580, 121.340], ["M9", 267.580, 124.540], ["M9", 267.580, 127.740],
  ["M9", 273.580, 114.940], ["M9", 273.580, 118.140], ["M9", 273.580, 121.340], ["M9", 273.580, 124.540], ["M9", 273.580, 127.740],
  ["M9", 15.580, 164.940], ["M9", 15.580, 168.140], ["M9", 15.580, 171.340], ["M9", 15.580, 174.540], ["M9", 15.580, 177.740],
  ["M9", 21.580, 164.940], ["M9", 21.580, 168.140], ["M9", 21.580, 171.340], ["M9", 21.580, 174.540], ["M9", 21.580, 177.740],
  ["M9", 27.580, 164.940], ["M9", 27.580, 168.140], ["M9", 27.580, 171.340], ["M9", 27.580, 174.540], ["M9", 27.580, 177.740],
  ["M9", 117.580, 164.940], ["M9", 117.580, 168.140], ["M9", 117.580, 171.340], ["M9", 117.580, 174.540], ["M9", 117.580, 177.740],
  ["M9", 123.580, 164.940], ["M9", 123.580, 168.140], ["M9", 123.580, 171.340], ["M9", 123.580, 174.540], ["M9", 123.580, 177.740],
  ["M9", 213.580, 164.940], ["M9", 213.580, 168.140], ["M9", 213.580, 171.340], ["M9", 213.580, 174.540], ["M9", 213.580, 177.740],
  ["M9", 219.580, 164.940], ["M9", 219.580, 168.140], ["M9", 219.580, 171.340], ["M9", 219.580, 174.540], ["M9", 219.580, 177.740],
  ["M9", 225.580, 164.940], ["M9", 225.580, 168.140], ["M9", 225.580, 171.340], ["M9", 225.580, 174.540], ["M9", 225.580, 177.740],
  ["M9", 63.580, 214.940], ["M9", 63.580, 218.140], ["M9", 63.580, 221.340], ["M9", 63.580, 224.540], ["M9", 63.580, 227.740],
  ["M9", 69.580, 214.940], ["M9", 69.580, 218.140], ["M9", 69.580, 221.340], ["M9", 69.580, 224.540], ["M9", 69.580, 227.740],
  ["M9", 75.580, 214.940], ["M9", 75.580, 218.140], ["M9", 75.580, 221.340], ["M9", 75.580, 224.540], ["M9", 75.580, 227.740],
  ["M9", 165.580, 214.940], ["M9", 165.580, 218.140], ["M9", 165.580, 221.340], ["M9", 165.580, 224.540], ["M9", 165.580, 227.740],
  ["M9", 171.580, 214.940], ["M9", 171.580, 218.140], ["M9", 171.580, 221.340], ["M9", 171.580, 224.540], ["M9", 171.580, 227.740],
  ["M9", 177.580, 214.940], ["M9", 177.580, 218.140], ["M9", 177.580, 221.340], ["M9", 177.580, 224.540], ["M9", 177.580, 227.740],
  ["M9", 267.580, 214.940], ["M9", 267.580, 218.140], ["M9", 267.580, 221.340], ["M9", 267.580, 224.540], ["M9", 267.580, 227.740],
  ["M9", 273.580, 214.940], ["M9", 273.580, 218.140], ["M9", 273.580, 221.340], ["M9", 273.580, 224.540], ["M9", 273.580, 227.740],
  ["M9", 15.580, 264.940], ["M9", 15.580, 268.140], ["M9", 15.580, 271.340], ["M9", 15.580, 274.540], ["M9", 15.580, 277.740],
  ["M9", 21.580, 264.940], ["M9", 21.580, 268.140], ["M9", 21.580, 271.340], ["M9", 21.580, 274.540], ["M9", 21.580, 277.740],
  ["M9", 27.580, 264.940], ["M9", 27.580, 268.140], ["M9", 27.580, 271.340], ["M9", 27.580, 274.540], ["M9", 27.580, 277.740],
  ["M9", 117.580, 264.940], ["M9", 117.580, 268.140], ["M9", 117.580, 271.340], ["M9", 117.580, 274.540], ["M9", 117.580, 277.740],
  ["M9", 123.580, 264.940], ["M9", 123.580, 268.140], ["M9", 123.580, 271.340], ["M9", 123.580, 274.540], ["M9", 123.580, 277.740],
  ["M9", 213.580, 264.940], ["M9", 213.580, 268.140], ["M9", 213.580, 271.340], ["M9", 213.580, 274.540], ["M9", 213.580, 277.740],
  ["M9", 219.580, 264.940], ["M9", 219.580, 268.140], ["M9", 219.580, 271.340], ["M9", 219.580, 274.540], ["M9", 219.580, 277.740],
  ["M9", 225.580, 264.940], ["M9", 225.580, 268.140], ["M9", 225.580, 271.340], ["M9", 225.580, 274.540], ["M9", 225.580, 277.740],
]
# end of sources
