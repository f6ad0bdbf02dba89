source [file dirname [info script]]/common.tcl

set mode $::env(MODE)
load_design $::env(CHECKPOINT) constraints/$mode.sdc

estimate_parasitics -placement

# worst and total slack per capture clock
proc slack_by_clock {corner min_max} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    dict lappend slacks $name [sta::time_sta_ui [$path_end slack]]
  }
  return $slacks
}

file mkdir $out/reports
set name [file rootname [file tail $::env(CHECKPOINT)]]
set report [open $out/reports/${name}_timing_$mode.txt w]
puts $report "mode $mode, setup at ss, hold at ff, times in ps"
puts $report [format "%-10s %10s %12s %8s %10s %12s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
set setup [slack_by_clock ss max]
set hold [slack_by_clock ff min]
foreach clock [lsort [dict keys [dict merge $setup $hold]]] {
  set row [list $clock]
  foreach table [list $setup $hold] {
    set slacks [expr {[dict exists $table $clock] ? [dict get $table $clock] : {}}]
    set negative [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0}]
    lappend row $worst [expr [join [concat 0 $negative] +]] [llength $negative]
  }
  puts $report [format "%-10s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
}
close $report

report_checks -path_delay max -corner ss -group_path_count 1 -format full_clock_expanded > $out/reports/${name}_paths_$mode.txt
report_checks -path_delay min -corner ff -group_path_count 1 -format full_clock_expanded >> $out/reports/${name}_paths_$mode.txt
