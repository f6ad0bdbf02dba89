source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_design $out/5_grt.odb constraints/flow.sdc
set_propagated_clock [all_clocks]
file mkdir $out/reports

if {![grt::have_routes]} {
  error "5_grt.odb holds no global route"
}

# route
set_routing_layers -signal M2-M7 -clock M4-M7
utl::teeStringBegin
# The router stops after 10 passes and writes its database even with violations left, which
# the ECO stage then routes again. The route of the third tree stalled at 78 from its ninth pass,
# where each pass worked on a few stubborn tiles for 12 to 15 minutes on little more than one core.
detailed_route \
  -droute_end_iter 10 \
  -output_drc $out/reports/6_drt_drc.rpt \
  -output_maze $out/reports/6_drt_maze.log \
  -verbose 1
set route_log [utl::teeStringEnd]

# violations left by the router
set violations ""
foreach line [split $route_log \n] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
  error "detailed route printed no violation count"
}
set report [open $out/reports/6_drt_violations.txt w]
puts $report "detailed route violations $violations"
close $report
puts "detailed route violations: $violations"

check_antennas -report_file $out/reports/6_drt_antennas.txt
report_design_area
write_db $out/6_drt.odb
