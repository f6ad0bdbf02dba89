set out $::env(FLOW_OUT)
set stage [expr {[info exists ::env(UTILIZATION_STAGE)] ? $::env(UTILIZATION_STAGE) : "7_final"}]
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out/reports"}]
set target [expr {[info exists ::env(UTILIZATION_TARGET_PCT)] ? $::env(UTILIZATION_TARGET_PCT) : 53}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE_PCT)] ? $::env(UTILIZATION_TOLERANCE_PCT) : 1}]
set aspect_limit 1.2

read_db $out/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# areas in um2
# Cells, taps and macros count against the core. Fill and decaps do not.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]

set lines [list \
  [format "die %.2f x %.2f um, aspect %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect] \
  [format "core %.2f x %.2f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area] \
  [format "cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area] \
  [format "utilization %.2f%% in %s" $utilization $stage]]
file mkdir $reports
set report [open $reports/${stage}_utilization.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# verdict
# The starting utilization holds at the floorplan only. Later stages add tree, repair and hold
# cells, so they are reported and not judged.
set failures {}
if {$aspect > $aspect_limit} {
  lappend failures [format "aspect ratio %.3f over %.1f" $aspect $aspect_limit]
}
if {$stage eq "2_floorplan" && abs($utilization - $target) > $tolerance} {
  lappend failures [format "utilization %.2f%% at the floorplan, target %s%% within %s" $utilization $target $tolerance]
}
if {[llength $failures]} {
  puts "UTILIZATION FAIL: [join $failures {, }]"
  exit 1
}
puts "UTILIZATION PASS"
