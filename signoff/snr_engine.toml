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
reason = "asserted at once and released through each level's two-stage reset synchronizer"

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
reason = "the MBIST status is held in clk and each bit is taken into TCK by a two-stage snr_sync; done rises 64 cycles after the result settles"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "clears every TAP register at once and is released while TMS is high, so the controller stays in Test-Logic-Reset whichever TCK edge sees the release"

# power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bumps stand on a 50 um checkerboard, VDD and VSS alternating. Each 16 um pad
# is five points along every strap of its own net under it on M9. The points are
# copied from the bump table that the top's power grid stage writes, and must be
# copied again when the outline moves.
sources.VDD = [
  ["M9", 28.580, 21.825], ["M9", 28.580, 25.025], ["M9", 28.580, 28.225], ["M9", 28.580, 31.425], ["M9", 28.580, 34.625],
  ["M9", 128.580, 21.825], ["M9", 128.580, 25.025], ["M9", 128.580, 28.225], ["M9", 128.580, 31.425], ["M9", 128.580, 34.625],
  ["M9", 228.580, 21.825], ["M9", 228.580, 25.025], ["M9", 228.580, 28.225], ["M9", 228.580, 31.425], ["M9", 228.580, 34.625],
  ["M9", 78.580, 71.825], ["M9", 78.580, 75.025], ["M9", 78.580, 78.225], ["M9", 78.580, 81.425], ["M9", 78.580, 84.625],
  ["M9", 178.580, 71.825], ["M9", 178.580, 75.025], ["M9", 178.580, 78.225], ["M9", 178.580, 81.425], ["M9", 178.580, 84.625],
  ["M9", 278.580, 71.825], ["M9", 278.580, 75.025], ["M9", 278.580, 78.225], ["M9", 278.580, 81.425], ["M9", 278.580, 84.625],
  ["M9", 28.580, 121.825], ["M9", 28.580, 125.025], ["M9", 28.580, 128.225], ["M9", 28.580, 131.425], ["M9", 28.580, 134.625],
  ["M9", 128.580, 121.825], ["M9", 128.580, 125.025], ["M9", 128.580, 128.225], ["M9", 128.580, 131.425], ["M9", 128.580, 134.625],
  ["M9", 228.580, 121.825], ["M9", 228.580, 125.025], ["M9", 228.580, 128.225], ["M9", 228.580, 131.425], ["M9", 228.580, 134.625],
  ["M9", 78.580, 171.825], ["M9", 78.580, 175.025], ["M9", 78.580, 178.225], ["M9", 78.580, 181.425], ["M9", 78.580, 184.625],
  ["M9", 178.580, 171.825], ["M9", 178.580, 175.025], ["M9", 178.580, 178.225], ["M9", 178.580, 181.425], ["M9", 178.580, 184.625],
  ["M9", 278.580, 171.825], ["M9", 278.580, 175.025], ["M9", 278.580, 178.225], ["M9", 278.580, 181.425], ["M9", 278.580, 184.625],
  ["M9", 28.580, 221.825], ["M9", 28.580, 225.025], ["M9", 28.580, 228.225], ["M9", 28.580, 231.425], ["M9", 28.580, 234.625],
  ["M9", 128.580, 221.825], ["M9", 128.580, 225.025], ["M9", 128.580, 228.225], ["M9", 128.580, 231.425], ["M9", 128.580, 234.625],
  ["M9", 228.580, 221.825], ["M9", 228.580, 225.025], ["M9", 228.580, 228.225], ["M9", 228.580, 231.425], ["M9", 228.580, 234.625],
  ["M9", 78.580, 271.825], ["M9", 78.580, 275.025], ["M9", 78.580, 278.225], ["M9", 78.580, 281.425], ["M9", 78.580, 284.625],
  ["M9", 178.580, 271.825], ["M9", 178.580, 275.025], ["M9", 178.580, 278.225], ["M9", 178.580, 281.425], ["M9", 178.580, 284.625],
  ["M9", 278.580, 271.825], ["M9", 278.580, 275.025], ["M9", 278.580, 278.225], ["M9", 278.580, 281.425], ["M9", 278.580, 284.625],
]
sources.VSS = [
  ["M9", 73.580, 21.825], ["M9", 73.580, 25.025], ["M9", 73.580, 28.225], ["M9", 73.580, 31.425], ["M9", 73.580, 34.625],
  ["M9", 83.580, 21.825], ["M9", 83.580, 25.025], ["M9", 83.580, 28.225], ["M9", 83.580, 31.425], ["M9", 83.580, 34.625],
  ["M9", 173.580, 21.825], ["M9", 173.580, 25.025], ["M9", 173.580, 28.225], ["M9", 173.580, 31.425], ["M9", 173.580, 34.625],
  ["M9", 183.580, 21.825], ["M9", 183.580, 25.025], ["M9", 183.580, 28.225], ["M9", 183.580, 31.425], ["M9", 183.580, 34.625],
  ["M9", 273.580, 21.825], ["M9", 273.580, 25.025], ["M9", 273.580, 28.225], ["M9", 273.580, 31.425], ["M9", 273.580, 34.625],
  ["M9", 283.580, 21.825], ["M9", 283.580, 25.025], ["M9", 283.580, 28.225], ["M9", 283.580, 31.425], ["M9", 283.580, 34.625],
  ["M9", 23.580, 71.825], ["M9", 23.580, 75.025], ["M9", 23.580, 78.225], ["M9", 23.580, 81.425], ["M9", 23.580, 84.625],
  ["M9", 33.580, 71.825], ["M9", 33.580, 75.025], ["M9", 33.580, 78.225], ["M9", 33.580, 81.425], ["M9", 33.580, 84.625],
  ["M9", 123.580, 71.825], ["M9", 123.580, 75.025], ["M9", 123.580, 78.225], ["M9", 123.580, 81.425], ["M9", 123.580, 84.625],
  ["M9", 133.580, 71.825], ["M9", 133.580, 75.025], ["M9", 133.580, 78.225], ["M9", 133.580, 81.425], ["M9", 133.580, 84.625],
  ["M9", 223.580, 71.825], ["M9", 223.580, 75.025], ["M9", 223.580, 78.225], ["M9", 223.580, 81.425], ["M9", 223.580, 84.625],
  ["M9", 233.580, 71.825], ["M9", 233.580, 75.025], ["M9", 233.580, 78.225], ["M9", 233.580, 81.425], ["M9", 233.580, 84.625],
  ["M9", 73.580, 121.825], ["M9", 73.580, 125.025], ["M9", 73.580, 128.225], ["M9", 73.580, 131.425], ["M9", 73.580, 134.625],
  ["M9", 83.580, 121.825], ["M9", 83.580, 125.025], ["M9", 83.580, 128.225], ["M9", 83.580, 131.425], ["M9", 83.580, 134.625],
  ["M9", 173.580, 121.825], ["M9", 173.580, 125.025], ["M9", 173.580, 128.225], ["M9", 173.580, 131.425], ["M9", 173.580, 134.625],
  ["M9", 183.580, 121.825], ["M9", 183.580, 125.025], ["M9", 183.580, 128.225], ["M9", 183.580, 131.425], ["M9", 183.580, 134.625],
  ["M9", 273.580, 121.825], ["M9", 273.580, 125.025], ["M9", 273.580, 128.225], ["M9", 273.580, 131.425], ["M9", 273.580, 134.625],
  ["M9", 283.580, 121.825], ["M9", 283.580, 125.025], ["M9", 283.580, 128.225], ["M9", 283.580, 131.425], ["M9", 283.580, 134.625],
  ["M9", 23.580, 171.825], ["M9", 23.580, 175.025], ["M9", 23.580, 178.225], ["M9", 23.580, 181.425], ["M9", 23.580, 184.625],
  ["M9", 33.580, 171.825], ["M9", 33.580, 175.025], ["M9", 33.580, 178.225], ["M9", 33.580, 181.425], ["M9", 33.580, 184.625],
  ["M9", 123.580, 171.825], ["M9", 123.580, 175.025], ["M9", 123.580, 178.225], ["M9", 123.580, 181.425], ["M9", 123.580, 184.625],
  ["M9", 133.580, 171.825], ["M9", 133.580, 175.025], ["M9", 133.580, 178.225], ["M9", 133.580, 181.425], ["M9", 133.580, 184.625],
  ["M9", 223.580, 171.825], ["M9", 223.580, 175.025], ["M9", 223.580, 178.225], ["M9", 223.580, 181.425], ["M9", 223.580, 184.625],
  ["M9", 233.580, 171.825], ["M9", 233.580, 175.025], ["M9", 233.580, 178.225], ["M9", 233.580, 181.425], ["M9", 233.580, 184.625],
  ["M9", 73.580, 221.825], ["M9", 73.580, 225.025], ["M9", 73.580, 228.225], ["M9", 73.580, 231.425], ["M9", 73.580, 234.625],
  ["M9", 83.580, 221.825], ["M9", 83.580, 225.025], ["M9", 83.580, 228.225], ["M9", 83.580, 231.425], ["M9", 83.580, 234.625],
  ["M9", 173.580, 221.825], ["M9", 173.580, 225.025], ["M9", 173.580, 228.225], ["M9", 173.580, 231.425], ["M9", 173.580, 234.625],
  ["M9", 183.580, 221.825], ["M9", 183.580, 225.025], ["M9", 183.580, 228.225], ["M9", 183.580, 231.425], ["M9", 183.580, 234.625],
  ["M9", 273.580, 221.825], ["M9", 273.580, 225.025], ["M9", 273.580, 228.225], ["M9", 273.580, 231.425], ["M9", 273.580, 234.625],
  ["M9", 283.580, 221.825], ["M9", 283.580, 225.025], ["M9", 283.580, 228.225], ["M9", 283.580, 231.425], ["M9", 283.580, 234.625],
  ["M9", 23.580, 271.825], ["M9", 23.580, 275.025], ["M9", 23.580, 278.225], ["M9", 23.580, 281.425], ["M9", 23.580, 284.625],
  ["M9", 33.580, 271.825], ["M9", 33.580, 275.025], ["M9", 33.580, 278.225], ["M9", 33.580, 281.425], ["M9", 33.580, 284.625],
  ["M9", 123.580, 271.825], ["M9", 123.580, 275.025], ["M9", 123.580, 278.225], ["M9", 123.580, 281.425], ["M9", 123.580, 284.625],
  ["M9", 133.580, 271.825], ["M9", 133.580, 275.025], ["M9", 133.580, 278.225], ["M9", 133.580, 281.425], ["M9", 133.580, 284.625],
  ["M9", 223.580, 271.825], ["M9", 223.580, 275.025], ["M9", 223.580, 278.225], ["M9", 223.580, 281.425], ["M9", 223.580, 284.625],
  ["M9", 233.580, 271.825], ["M9", 233.580, 275.025], ["M9", 233.580, 278.225], ["M9", 233.580, 281.425], ["M9", 233.580, 284.625],
]
