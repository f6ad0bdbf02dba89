# Release 1.2: the read and clear ECO on the layout of release 1.1.
# The design is the patched copy that `make eco-source` writes under build/ (RTL, bench and
# cases of release 1.2); the layout is the ECO stage's (flow/eco_read_clear.tcl), which starts
# from release 1.1's final database. Modes, corners, checks and limits are release 1.1's.
include = "signoff/niwot_toc.limits.toml"
name = "niwot_toc_read_clear"
design = "build/eco_read_clear/design.json"
patience = 4

[vars]
flow = "build/flow"
eco = "build/eco_read_clear"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/7_final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[power]
mode = "func"
# the run's name carries the copy's case folder
workload = "test=workload,cases=cases"

# feed points, one for each bump of the parent
# The bumps stand on a 25 um checkerboard that alternates VDD and VSS, so each rail has a bump
# every 50 um along a row. Each point is on the M9 strap of its rail nearest to the bump.
sources.VDD = [["M9", 7.36, 12.5], ["M9", 7.36, 62.5], ["M9", 7.36, 112.5], ["M9", 39.76, 37.5], ["M9", 39.76, 87.5], ["M9", 39.76, 137.5], ["M9", 61.36, 12.5], ["M9", 61.36, 62.5], ["M9", 61.36, 112.5], ["M9", 82.96, 37.5], ["M9", 82.96, 87.5], ["M9", 82.96, 137.5], ["M9", 115.36, 12.5], ["M9", 115.36, 62.5], ["M9", 115.36, 112.5], ["M9", 136.96, 37.5], ["M9", 136.96, 87.5], ["M9", 136.96, 137.5]]
sources.VSS = [["M9", 14.96, 37.5], ["M9", 14.96, 87.5], ["M9", 14.96, 137.5], ["M9", 36.56, 12.5], ["M9", 36.56, 62.5], ["M9", 36.56, 112.5], ["M9", 58.16, 37.5], ["M9", 58.16, 87.5], ["M9", 58.16, 137.5], ["M9", 90.56, 12.5], ["M9", 90.56, 62.5], ["M9", 90.56, 112.5], ["M9", 112.16, 37.5], ["M9", 112.16, 87.5], ["M9", 112.16, 137.5], ["M9", 133.76, 12.5], ["M9", 133.76, 62.5], ["M9", 133.76, 112.5]]

# port drive and load, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# in shift the tester applies and strobes the functional ports like the scan ports, on scan_clk
[[timing.port]]
name = "p*_*"
modes = ["shift"]
input_ns = [2.5, 2.5]
output_ns = [0.0, 2.5]

# scan data ports, on scan_clk in every mode
[[timing.port]]
name = "scan_*"
input_ns = [2.5, 2.5]
output_ns = [0.0, 2.5]

# record bits that the firing format fixes at zero
[[allow]]
what = "constant_output"
names = ["p0_fire_data[28]", "p0_fire_data[29]", "p0_fire_data[30]", "p1_fire_data[25]", "p1_fire_data[26]", "p1_fire_data[27]", "p1_fire_data[28]", "p1_fire_data[29]", "p1_fire_data[30]", "p1_fire_data[31]", "p2_fire_data[25]", "p2_fire_data[26]", "p2_fire_data[27]", "p2_fire_data[28]", "p2_fire_data[29]", "p2_fire_data[30]", "p2_fire_data[31]", "p3_fire_data[25]", "p3_fire_data[26]", "p3_fire_data[27]", "p3_fire_data[28]", "p3_fire_data[29]", "p3_fire_data[30]", "p3_fire_data[31]"]
reason = "bits 31 to 25 of a firing and bits 30 to 28 of a register response are zero by the record format, and only port 0 carries responses"

# clock-domain crossings
# The scan-out entry comes first, because a chain may end on a flop that another entry names.
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
reason = "the last flop of each chain reaches scan_out only in shift, where every chain flop runs on scan_clk"
[[crossing]]
scheme = "reset"
from = ["cclk_rst_n"]
reason = "asynchronous core reset pin, released through toc_reset_sync on the cclk tree"

[[crossing]]
scheme = "reset"
from = ["pclk_rst_n"]
reason = "asynchronous port reset pin, released through toc_reset_sync on the pclk tree"

[[crossing]]
scheme = "synchroniser"
from = ["test_cap_req"]
reason = "tester pin, asynchronous to both PLL clocks, synchronized in each clock controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*.u_fifo.w_gray[*]_reg", "u_ingress*.u_fifo.r_gray[*]_reg", "u_ingress*.u_fifo.w_hold_reg", "u_ingress*.u_fifo.r_hold_reg", "u_fire_queue*.u_fifo.w_gray[*]_reg", "u_fire_queue*.u_fifo.r_gray[*]_reg", "u_fire_queue*.u_fifo.w_hold_reg", "u_fire_queue*.u_fifo.r_hold_reg", "u_fire_queue*.u_fifo.w_lap_reg", "u_ingress*.no_credit_gray[*]_reg", "u_ingress*.no_credit_count[*]_reg"]
reason = "FIFO Gray pointers, flush hold flags and the no-credit Gray counts, each through a two-flop toc_sync; synthesis merges the top bit of a binary count with its equal Gray bit"

[[crossing]]
scheme = "qualified"
from = ["u_ingress*.u_fifo.g_entry[*].word[*]_reg", "u_fire_queue*.u_fifo.g_entry[*].word[*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "static"
from = ["test_cap_domain"]
reason = "selects the capture domain for a whole pattern and is set before test_cap_req rises"

# scan is added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the controllers' and the reset synchronizers' for a scan flop, stitches eight chains by location after global placement, and stitches them again in clock tree order once the tree is built"

# the ECO against release 1.1's layout, which it starts from
[frozen]
start = "$flow/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the start cells that the netlist patch removes (build/eco_read_clear/patch.tcl, eco_remove),
# which `make eco-patch` compares with this list
except = [
  "_59991_",
  "_59992_",
  "_59993_",
  "_59994_",
  "_59995_",
  "_59996_",
  "_59997_",
  "_59999_",
  "_60000_",
  "_60004_",
  "_60005_",
  "_60006_",
  "_60007_",
  "_60009_",
  "_60010_",
  "_60015_",
  "_60016_",
  "_60017_",
  "_60018_",
  "_60021_",
  "_60022_",
  "_60023_",
  "_60026_",
  "_60027_",
  "_60028_",
  "_60029_",
  "_60030_",
  "_60031_",
  "_60038_",
  "_60040_",
  "_60041_",
  "_60045_",
  "_60046_",
  "_60047_",
  "_60051_",
  "_60052_",
  "_60053_",
  "_60058_",
  "_60059_",
  "_60060_",
  "_60064_",
  "_60065_",
  "_60066_",
  "_60067_",
  "_60071_",
  "_60072_",
  "_60073_",
  "_60077_",
  "_60078_",
  "_60079_",
  "_60083_",
  "_60084_",
  "_60085_",
  "_60089_",
  "_60090_",
  "_60091_",
  "_60095_",
  "_60096_",
  "_60097_",
  "_60101_",
  "_60102_",
  "_60103_",
  "_60107_",
  "_60108_",
  "_60109_",
  "_60113_",
  "_60114_",
  "_60115_",
  "_60119_",
  "_60120_",
  "_60121_",
  "_60124_",
  "_60125_",
  "_69662_",
  "_69663_",
  "_69664_",
  "_69665_",
  "_69666_",
  "_69667_",
  "_69668_",
  "_69676_",
  "_69677_",
  "_69678_",
  "_69679_",
  "_69681_",
  "_69682_",
  "_69685_",
  "_69688_",
  "_69689_",
  "_69691_",
  "_69693_",
  "_69695_",
  "_69697_",
  "_69699_",
  "_69701_",
  "_69703_",
  "_69704_",
  "_69706_",
  "_69708_",
  "_69710_",
  "_69711_",
  "_69713_",
  "_69715_",
  "_69717_",
  "_69719_",
  "_69721_",
  "_69723_",
  "_69725_",
  "_69727_",
  "_69729_",
  "_69731_",
  "_69733_",
  "_69734_",
  "_69736_",
  "_69738_",
  "_69757_",
  "_69863_",
  "_69864_",
  "_69865_",
  "_69866_",
  "_69867_",
  "_69868_",
  "_69869_",
  "_69907_",
  "_69974_",
  "_69975_",
  "_69976_",
  "_69977_",
  "_69979_",
  "_69980_",
  "_69981_",
  "_69982_",
  "_69983_",
  "_69984_",
  "_69985_",
  "_69986_",
  "_69987_",
  "_69988_",
  "_69989_",
  "_69991_",
  "_69992_",
  "_69993_",
  "_69994_",
  "_69995_",
  "_75898_",
  "_75901_",
  "_75903_",
  "_75904_",
  "_75907_",
  "_76124_",
  "_76125_",
  "_76601_",
  "_76602_",
  "_76866_",
  "_76867_",
  "_77116_",
  "_77117_",
  "_77118_",
  "_77119_",
  "_77120_",
  "_77122_"
]
reason = "the netlist patch of release 1.2 removes these cells of release 1.1, whose outputs drive nothing once the changed register inputs are rewired; every other cell keeps its place, and the clock tree and the scan chains are release 1.1's"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 2000

[[goal]]
figure = "cell_area_um2"
max = 9600

[[goal]]
figure = "power_mw"
max = 87.7
