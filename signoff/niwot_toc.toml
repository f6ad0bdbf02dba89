# The design is the copy that `make src` writes under build/design: the RTL and model of the
# project with the frozen bench and cases of release 1.1 and the patches in bench/.
include = "signoff/niwot_toc.limits.toml"
design = "build/design/design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/7_final.odb"
gds = "$flow/final.gds"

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
scheme = "reset"
from = ["u_cclk_rst_sync.rst_n_reg"]
reason = "the synchronized core reset, asserted with cclk_rst_n, clears each port's toc_reset_sync on the pclk tree, which releases it on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["test_cap_req"]
reason = "tester pin, asynchronous to both PLL clocks, synchronized in each clock controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*.u_fifo.w_gray[*]_reg", "u_ingress*.u_fifo.r_gray[*]_reg", "u_ingress*.u_fifo.w_hold_reg", "u_ingress*.u_fifo.r_hold_reg", "u_fire_queue*.u_fifo.w_gray[*]_reg", "u_fire_queue*.u_fifo.r_gray[*]_reg", "u_fire_queue*.u_fifo.w_hold_reg", "u_fire_queue*.u_fifo.r_hold_reg", "u_fire_queue*.u_fifo.w_lap_reg", "u_fire_queue*.u_fifo.r_lap_reg", "u_ingress*.no_credit_gray[*]_reg", "u_ingress*.no_credit_count[*]_reg"]
reason = "FIFO Gray pointers, flush hold flags and the no-credit Gray counts, each through a two-flop toc_sync; synthesis merges the top bit of a binary count with its equal Gray bit"

[[crossing]]
scheme = "qualified"
from = ["u_ingress*.u_fifo.g_entry[*].word[*]_reg", "u_fire_queue*.u_fifo.g_entry[*].word[*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before the PLL clocks run and held for the whole mode; shift and capture hold it at 1"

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

# goals of release 1.3, against release 1.2's figures (cell area 9,513.1 um2, 86.80 mW)
[[goal]]
figure = "cell_area_um2"
max = 9600

[[goal]]
figure = "power_mw"
max = 87.7
