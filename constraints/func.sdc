# functional mode, with the PLL clocks through the controllers
# scan_en low holds both controllers' clock muxes on the PLL clocks and every storage gate's
# test enable low. test_mode is left free: held at 0 it would hold each controller gate's enable
# at 1, and OpenSTA passes no clock edge through a clock gate whose enable is constant 1.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source constraints/mission.sdc

# test_mode is set before the PLL clocks run and held for the whole mode, so its paths into
# the controllers are bounded like an asynchronous input, with no hold check.
set_input_delay 0 -clock cclk [get_ports test_mode]
set_max_delay 941 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# The tester holds scan_in outside shift, so its paths to the chain heads are bounded like
# an asynchronous input, with no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# The tester reads scan_out only while shifting, when every chain register runs on scan_clk.
set_false_path -to [get_ports scan_out*]
