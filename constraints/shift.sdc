# shift mode, with scan_clk through both controllers' muxes
# test_mode high and each controller's mux select held high select scan_clk. scan_en is left
# free: held at 1 it would hold every storage gate's test enable at 1, and OpenSTA passes no
# clock edge through a clock gate whose test enable is constant 1. With scan_en free the
# functional paths are timed on scan_clk too.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins {u_cclk_occ.u_mux.u_select_inv/A u_cclk_occ.u_mux.u_mux/B2 u_pclk_occ.u_mux.u_select_inv/A u_pclk_occ.u_mux.u_mux/B2}]

source constraints/common.sdc

# scan_en, applied by the tester like the scan data
set_input_delay 2500 {*}$scan_outside [get_ports scan_en]

# functional ports, applied and strobed by the tester like the scan ports
set port_inputs [get_ports {p*_rx_data* p*_rx_valid p*_fire_ready}]
set port_outputs [get_ports {p*_rx_ready p*_rx_credit p*_fire_data* p*_fire_valid}]
set_input_delay 2500 {*}$scan_outside $port_inputs
set_output_delay -max 2500 {*}$scan_outside $port_outputs
set_output_delay -min 0 {*}$scan_outside $port_outputs

# scan_en also reaches each controller's synchronizer on its PLL clock, which takes it like an
# asynchronous input within 941 ps. The bound counts from scan_clk, so it holds the input delay too.
set_max_delay 3441 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {cclk pclk}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {cclk pclk}]
