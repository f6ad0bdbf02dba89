source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

set ::clock_tree_built 1
load_design $out/4_cts.odb constraints/flow.sdc
set_propagated_clock [all_clocks]
file mkdir $out/reports

# layers
# Signals stay on M2 to M7 and the clock nets on M4 to M7, since M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Less room on M2 and M3 moves wires up to M4 and M5, away from the crowded cell pins. With a
# flat 0.25 the detailed router took over two hours for its first three passes.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.2

# hold
# Repaired on placement parasitics ahead of the route, with the tree stage's margin, and after
# the route on the global route's parasitics where the route took an endpoint under the margin
# of the specification's timing section (Hold margins). On the global route's parasitics every
# buffer reroutes its nets, which is slow for many endpoints (1,500 had not finished after 35
# minutes); after the route, placement parasitics are no use, since the router does not know the
# new buffers' nets and legalization crashes in it.
set placement_margin 5
set route_margin 2
estimate_parasitics -placement
repair_timing -hold -hold_margin $placement_margin -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
write_hold_slacks $out/reports/5_grt_hold_placement.txt

# route
pin_access
utl::teeStringBegin
global_route -congestion_report_file $out/reports/5_grt_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

# setup repair on routed parasitics
# The repair runs outside the incremental window, because repair_timing inside it stops with
# GRT-0228. The window then covers legalization and routes every net that changed.
estimate_parasitics -global_routing
hold_gap $out/reports/5_grt_hold_placement.txt "placement to global route"
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $route_margin -max_buffer_percent 40
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $out/reports/5_grt_congestion_repair.rpt
append route_log [utl::teeStringEnd]

# antennas
# The kit's technology file states no antenna rules, so this finds nothing on ASAP7. It stays
# in the flow so that a changed technology file is still checked.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $out/reports/5_grt_antennas.txt
check_placement

# overflow
# The last congestion table of the router's log gives the overflow that the route kept.
set overflow ""
foreach line [split $route_log \n] {
  regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) / +(\d+) / +(\d+)} $line -> horizontal vertical overflow
}
if {$overflow eq ""} {
  error "global route printed no congestion table"
}
set report [open $out/reports/5_grt_overflow.txt w]
puts $report "global route overflow $overflow"
close $report
puts "global route overflow: $overflow"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
print_hold_buffer_classes "global route, end"
write_hold_slacks $out/reports/5_grt_hold.txt
write_db $out/5_grt.odb
