# parasitics of the routed database
# Extraction drops the router's patches from the database in memory, so the routed database
# is extracted by this script in a session of its own and the repair session reads the SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  set out $::env(FLOW_OUT)
  read_db $out/6_drt.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/6_drt.spef
  exit
}

source [file dirname [info script]]/common.tcl
file mkdir $out/reports
exec env ECO_EXTRACT=1 openroad -exit -no_init [info script] > $out/reports/6_eco_extract.log 2>@1

set ::clock_tree_built 1
load_design $out/6_drt.odb constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The kit has one set of extraction rules, so both corners read the same extraction.
read_spef -corner ss $out/6_drt.spef
read_spef -corner ff $out/6_drt.spef
puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_tns
hold_gap $out/reports/5_grt_hold.txt "global route to extraction"
hold_gap $out/reports/5_grt_hold_placement.txt "placement to extraction"

# cells as routed
# Every routed cell is locked through legalization, so that only new and resized cells move.
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# pins of each net as routed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set routed_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# repair
global_route -start_incremental

# Slew is repaired here too, since the routed wires can take a net over the limit that the
# global route's estimate kept under it.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# The hold margin is the global route's, since the nets that the repair changes are estimated
# by the incremental global route until the final stage extracts them (specification, section
# Hold margins).
repair_timing -hold -hold_margin 2

# new cells padded by a site on each side, so that they take no pin access from a
# routed neighbour (DRT-1231)
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved]} {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $routed [$inst getName]] 2]
  }
}

# wires of every net whose pins changed
# A net keeps its old wires through the incremental global route, so the wires of each net on a
# new, resized or moved cell are removed to have the detailed router build them again.
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lrange [dict get $routed $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
# and of every net whose pins are not those that it was routed with
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
  if {[dict exists $routed_pins [$net getName]] && [dict get $routed_pins [$net getName]] eq [net_pins $net]} continue
  dict set rerouted [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new or changed, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $out/reports/6_eco_congestion.rpt

# route
# The router can stop with DRT-1231, a pin without an access point, on nets that the ECO did
# not touch. Their wires are then removed as well and the route runs once more.
set_routing_layers -signal M2-M7 -clock M4-M7
proc eco_route {out} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter 5 \
      -output_drc $out/reports/6_eco_drc.rpt \
      -output_maze $out/reports/6_eco_maze.log \
      -verbose 1
  } message]
  return [list $failed $message [utl::teeStringEnd]]
}
# The pins named by DRT-1231 in a route's log, as nets
proc stuck_nets {block text} {
  set stuck {}
  foreach line [split $text \n] {
    if {[regexp {No access point for ([^ /]+)/([^ ]+)} $line -> inst_name pin_name] ||
        [regexp {Pin ([^ /]+)/([^ /]+) does not have access point} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $inst_name, which the database lacks"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set stuck [[$iterm getNet] getName] 1
      }
    }
    if {[regexp {access point found for pin on net ([^ .]+)} $line -> net_name]} {
      dict set stuck $net_name 1
    }
  }
  return [dict keys $stuck]
}

# Up to three more routes, each after the wires of the nets that the last one named are removed.
set tries 0
lassign [eco_route $out] failed message route_log
while {$failed} {
  if {![string match *DRT-1231* "$message $route_log"] || [incr tries] > 3} {
    error "eco route stopped: $message"
  }
  set stuck [stuck_nets $block $route_log]
  if {[llength $stuck] == 0} {
    error "eco route stopped with DRT-1231 but named no net: $message"
  }
  foreach name $stuck {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: DRT-1231 on [join $stuck {, }], their wires removed, routing again"
  lassign [eco_route $out] failed message route_log
}
set violations ""
foreach line [split $route_log \n] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
  error "eco route printed no violation count"
}
puts "eco route violations: $violations"
set report [open $out/reports/6_eco_violations.txt w]
puts $report "eco route violations $violations"
close $report

check_antennas -report_file $out/reports/6_eco_antennas.txt
write_db $out/6_eco.odb
