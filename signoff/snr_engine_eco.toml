# Release 1.3: the counters' read clear as a functional ECO on the routed
# top of release 1.2, with the same limits and the ECO's own targets.
include = "signoff/snr_engine.limits.toml"
name = "snr_engine-eco"
design = "eco/snr_engine_eco.json"

# The five scan clocks come from one tester with fixed offsets.
related_clocks = [["scan_clk_top", "scan_clk_slice0", "scan_clk_slice1", "scan_clk_slice2", "scan_clk_slice3"]]

# The slice's views, which an early run may take from elsewhere by -D
[vars]
slice_views = "build/snr_slice/views"

# the patched RTL's netlist, and the layout after the ECO
[files]
synth = "build/eco/snr_engine/1_synth.v"
def = "build/eco/snr_engine/final.def"
gds = "build/eco/snr_engine/final.gds"

# The ECO starts from the top's final layout of release 1.2. Only the
# patched logic cones may change: cells that it sweeps are listed below.
[frozen]
start = "build/snr_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells listed drove only the counters' and read data's old next-state logic, which the patch replaces, and were swept once the registers took their new cones"
# except: written by scripts/frozen_except.py from the ECO's list of removed cells
except = [
  "_15647_",
  "_15648_",
  "_15649_",
  "_19577_",
  "_19581_",
  "_19586_",
  "_19587_",
  "_19590_",
  "_19592_",
  "_19596_",
  "_19598_",
  "_19604_",
  "_19605_",
  "_19609_",
  "_19612_",
  "_19613_",
  "_19614_",
  "_19617_",
  "_19619_",
  "_19620_",
  "_19622_",
  "_19623_",
  "_19624_",
  "_19625_",
  "_19626_",
  "_19627_",
  "_19628_",
  "_19629_",
  "_19630_",
  "_19631_",
  "_19632_",
  "_19633_",
  "_19820_",
  "_19821_",
  "_19827_",
  "_19828_",
  "_19831_",
  "_19832_",
  "_19833_",
  "_19834_",
  "_19835_",
  "_19836_",
  "_19837_",
  "_19838_",
  "_19839_",
  "_19840_",
  "_19841_",
  "_19842_",
  "_19843_",
  "_19844_",
  "_19845_",
  "_19846_",
  "_19847_",
  "_19848_",
  "_19849_",
  "_19850_",
  "_19851_",
  "_19852_",
  "_19853_",
  "_19854_",
  "_19855_",
  "_19856_",
  "_19857_",
  "_19859_",
  "_19860_",
  "_19861_",
  "_19863_",
  "_19864_",
  "_19865_",
  "_19866_",
  "_19867_",
  "_19868_",
  "_19869_",
  "_19870_",
  "_19871_",
  "_19872_",
  "_19873_",
  "_19874_",
  "_19875_",
  "_19876_",
  "_19878_",
  "_19879_",
  "_19880_",
  "_19881_",
  "_19882_",
  "_19883_",
  "_19884_",
  "_19885_",
  "_19886_",
  "_19887_",
  "_19888_",
  "_19889_",
  "_19890_",
  "_19891_",
  "_19892_",
  "_19893_",
  "_19894_",
  "_19895_",
  "_19896_",
  "_19897_",
  "_19898_",
  "_19899_",
  "_19900_",
  "_19901_",
  "_19902_",
  "_19903_",
  "_19904_",
  "_19905_",
  "_19906_",
  "_19907_",
  "_19908_",
  "_19909_",
  "_19910_",
  "_19911_",
  "_19912_",
  "_19913_",
  "_19914_",
  "_19915_",
  "_19917_",
  "_19918_",
  "_19919_",
  "_19921_",
  "_19922_",
  "_19923_",
  "_19924_",
  "_19925_",
  "_19926_",
  "_19928_",
  "_19929_",
  "_19931_",
  "_19932_",
  "_19933_",
  "_19935_",
  "_19939_",
  "_19940_",
  "_19942_",
  "_19943_",
  "_19944_",
  "_19945_",
  "_19946_",
  "_19947_",
  "_19948_",
  "_19951_",
  "_19952_",
  "_19953_",
  "_19954_",
  "_19955_",
  "_19956_",
  "_19957_",
  "_19958_",
  "_19959_",
  "_19960_",
  "_19961_",
  "_19962_",
  "_19963_",
  "_19965_",
  "_19966_",
  "_19967_",
  "_19968_",
  "_19969_",
  "_19970_",
  "_19972_",
  "_19973_",
  "_19974_",
  "_19975_",
  "_19977_",
  "_19978_",
  "_19979_",
  "_19980_",
  "_19981_",
  "_19982_",
  "_19984_",
  "_19985_",
  "_19986_",
  "_19987_",
  "_19988_",
  "_19989_",
  "_19990_",
  "_19991_",
  "_19992_",
  "_19993_",
  "_19995_",
  "_19996_",
  "_19997_",
  "_19999_",
  "_20001_",
  "_20002_",
  "_20003_",
  "_20004_",
  "_20005_",
  "_20006_",
  "_20007_",
  "_20008_",
  "_20009_",
  "_20010_",
  "_20011_",
  "_20012_",
  "_20013_",
  "_20014_",
  "_20015_",
  "_20017_",
  "_20018_",
  "_20019_",
  "_20020_",
  "_20021_",
  "_20022_",
  "_20023_",
  "_20024_",
  "_20025_",
  "_20026_",
  "_20027_",
  "_20028_",
  "_20029_",
  "_20030_",
  "_20031_",
  "_20032_",
  "_20033_",
  "_20034_",
  "_20036_",
  "_20037_",
  "_20038_",
  "_20039_",
  "_20040_",
  "_20041_",
  "_20043_",
  "_20044_",
  "_20045_",
  "_20046_",
  "_20047_",
  "_20049_",
  "_20050_",
  "_20051_",
  "_20052_",
  "_20054_",
  "_20056_",
  "_20057_",
  "_20058_",
  "_20059_",
  "_20060_",
  "_20061_",
  "_20062_",
  "_20063_",
  "_20064_",
  "_20065_",
  "_20066_",
  "_20067_",
  "_20068_",
  "_20069_",
  "_20070_",
  "_20071_",
  "_20072_",
  "_20073_",
  "_20074_",
  "_20075_",
  "_20076_",
  "_20077_",
  "_20078_",
  "_20079_",
  "_20080_",
  "_20081_",
  "_20082_",
  "_20083_",
  "_20084_",
  "_20085_",
  "_20087_",
  "_20088_",
  "_20089_",
  "_20090_",
  "_20091_",
  "_20092_",
  "_20093_",
  "_20094_",
  "_20095_",
  "_20096_",
  "_20098_",
  "_20099_",
  "_20100_",
  "_20102_",
  "_20103_",
  "_20104_",
  "_20105_",
  "_20106_",
  "_20107_",
  "_20109_",
  "_20110_",
  "_20111_",
  "_20113_",
  "_20114_",
  "_20115_",
  "_20116_",
  "_20117_",
  "_20120_",
  "_20121_",
  "_20122_",
  "_20123_",
  "_20124_",
  "_20125_",
  "_20126_",
  "_20127_",
  "_20128_",
  "_20129_",
  "_20130_",
  "_20131_",
  "_20132_",
  "_20133_",
  "_20134_",
  "_20136_",
  "_20137_",
  "_20138_",
  "_20140_",
  "_20141_",
  "_20142_",
  "_20143_",
  "_20144_",
  "_20145_",
  "_20147_",
  "_20148_",
  "_20149_",
  "_20150_",
  "_20151_",
  "_20152_",
  "_20153_",
  "_20155_",
  "_20156_",
  "_20157_",
  "_20159_",
  "_20160_",
  "_20161_",
  "_20162_",
  "_20163_",
  "_20164_",
  "_20165_",
  "_20166_",
  "_20167_",
  "_20168_",
  "_20170_",
  "_20171_",
  "_20172_",
  "_20174_",
  "_20175_",
  "_20177_",
  "_20178_",
  "_20179_",
  "_20180_",
  "_20181_",
  "_20182_",
  "_20183_",
  "_20184_",
  "_20185_",
  "_20186_",
  "_20187_",
  "_20188_",
  "_20189_",
  "_20190_",
  "_20191_",
  "_20192_",
  "_20193_",
  "_20194_",
  "_20195_",
  "_20196_",
  "_20197_",
  "_20198_",
  "_20199_",
  "_20200_",
  "_20201_",
  "_20202_",
  "_20203_",
  "_20204_",
  "_20205_",
  "_20206_",
  "_20208_",
  "_20209_",
  "_20210_",
  "_20212_",
  "_20213_",
  "_20214_",
  "_20216_",
  "_20217_",
  "_20219_",
  "_20220_",
  "_20221_",
  "_20222_",
  "_20223_",
  "_20224_",
  "_20225_",
  "_20226_",
  "_20227_",
  "_20228_",
  "_20229_",
  "_20231_",
  "_20232_",
  "_20233_",
  "_20235_",
  "_20236_",
  "_20239_",
  "_20240_",
  "_20241_",
  "_20242_",
  "_20243_",
  "_20244_",
  "_20245_",
  "_20246_",
  "_20247_",
  "_20248_",
  "_20249_",
  "_20250_",
  "_20251_",
  "_20252_",
  "_20253_",
  "_20254_",
  "_20255_",
  "_20256_",
  "_20257_",
  "_20258_",
  "_20259_",
  "_20260_",
  "_20261_",
  "_20262_",
  "_20263_",
  "_20264_",
  "_20265_",
  "_20266_",
  "_20267_",
  "_20268_",
  "_20270_",
  "_20271_",
  "_20272_",
  "_20273_",
  "_20274_",
  "_20275_",
  "_20276_",
  "_20277_",
  "_20278_",
  "_20279_",
  "_20280_",
  "_20281_",
  "_20282_",
  "_20283_",
  "_20284_",
  "_20285_",
  "_20286_",
  "_20288_",
  "_20289_",
  "_20290_",
  "_20292_",
  "_20293_",
  "_20297_",
  "_20298_",
  "_20299_",
  "_20300_",
  "_20301_",
  "_20304_",
  "_20305_",
  "_20306_",
  "_20307_",
  "_20308_",
  "_20309_",
  "_20310_",
  "_20313_",
  "_20314_",
  "_20317_",
  "_20318_",
  "_20321_",
  "_20322_",
  "_20325_",
  "_20326_",
  "_20329_",
  "_20330_",
  "_20332_",
  "_20333_",
  "_20334_",
  "_20335_",
  "_20336_",
  "_20337_",
  "_20338_",
  "_20339_",
  "_20340_",
  "_20341_",
  "_20342_",
  "_20343_",
  "_20344_",
  "_20345_",
  "_20346_",
  "_20347_",
  "_20348_",
  "_20349_",
  "_20350_",
  "_20351_",
  "_20352_",
  "_20353_",
  "_20354_",
  "_20355_",
  "_20359_",
  "hold11099",
  "hold11318",
  "rebuffer5768",
  "rebuffer5769",
  "rebuffer5770",
  "rebuffer5771",
  "rebuffer5772",
  "rebuffer5805",
  "rebuffer6038",
  "rebuffer8101",
  "remap10003",
  "remap8456",
  "remap8470",
  "remap8479",
  "remap8480",
  "remap8486",
  "remap8592",
  "remap8593",
  "remap8874",
  "remap8875",
  "remap8877",
  "remap8881",
  "remap8882",
  "remap8883",
  "remap8884",
  "remap8890",
  "remap8891",
  "remap8894",
  "remap8896",
  "remap8949",
  "remap8950",
  "remap8967",
]
# end of except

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

# targets of release 1.1, the project's own; the top's power holds the four
# slices at full load, at TT
[[goal]]
figure = "cell_area_um2"
max = 2700

[[goal]]
figure = "placed_cells"
max = 20000

# The ECO's own targets. The changed cones of the patched netlist hold 624
# cells, so at most 1,248 may be added or removed; the top of release 1.2 has
# 21,189 signal nets, of which 1% may be routed again.
[[goal]]
figure = "cells_added"
max = 1248

[[goal]]
figure = "cells_removed"
max = 1248

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 211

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
