# parasitics of the ECO's routed database, in a session of its own
# Extraction drops the router's patches from the database in memory.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef [file rootname $::env(ECO_EXTRACT)].spef
  exit
}

source [file dirname [info script]]/common.tcl
set eco $::env(ECO_OUT)
file mkdir $eco/reports

set ::clock_tree_built 1
load_design $out/7_final.odb constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fillers
# The start is filled, so no site is free until its fillers are taken out.
remove_fillers

# start state
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [concat \
    [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# global route of every net, for the estimates of the repair, and then incremental from here
global_route -congestion_iterations 30 -congestion_report_file $eco/reports/8_eco_congestion_start.rpt
global_route -start_incremental

# netlist patch

# The patch names cells and nets as Verilog does; the database escapes the brackets.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
# and the timer names them without the escapes
proc plain_name {name} {
  string map {\\ {}} $name
}
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list [db_name $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return [odb::dbNet_create $block [db_name $name]]
}
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list [db_name $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco patch names $name, which the database lacks"
}
proc eco_cell {name master pins} {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "eco patch names the master $master, which no library holds"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
}
proc eco_connect {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}
proc eco_remove {inst_name} {
  odb::dbInst_destroy [find_inst $inst_name]
}
source $eco/patch.tcl
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# changed cells and nets
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
proc changed_nets {{since ""}} {
  global start_pins
  if {$since eq ""} {
    set since $start_pins
  }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $since $name] || [dict get $since $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}
proc all_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# placement of the new cells
# Each new cell starts at the mean of the cells that it connects to, start cells first and then
# new cells already given a place, and the legalizer moves only the new cells, since every start
# cell is locked. Nets of more than 20 pins count only from the eighth pass on, when nothing else
# is left.
set located {}
for {set pass 0} {$pass < 16} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $located [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ($pass < 8 && [llength [$net getITerms]] > 20)} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $start_cells [$peer getName]] || [dict exists $located [$peer getName]]} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      dict set located [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $located [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setPlacementStatus PLACED
}
# Every cell that has its place (the start's, and after a route the ECO's own) is locked while
# the legalizer runs, so that only new cells move; each new cell is padded by a site on each side,
# so that it takes no pin access from a routed neighbour (DRT-1231).
set placed_cells $start_cells
proc place_new {} {
  global placed_cells
  set block [ord::get_db_block]
  set names {}
  set status {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed_cells [$inst getName]]} {
      lappend names [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      dict set status [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $names]} {
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
}
place_new

# start nets that the new loads take over the slew limit
# dont_touch holds a start net's driver at its size, and the resizer cannot buffer a net with a
# dont_touch load (RSZ-3006). Where a start net gains two or more loads and its slew at SS
# exceeds four fifths of the Liberty's 320 ps limit by the placement estimate, the new loads
# move to a copy of the start net's driver, placed beside it on the same inputs, and the start
# net keeps the pins and the wires of the start. On the patch of release 1.2 two NAND2x1 nets
# qualify: four new loads, 352 ps estimated and 380 ps extracted without the copy, and two new
# loads, 321 ps estimated and 333 ps extracted. A buffer for the new loads, the first fix, still
# loaded the first net with its pin and a branch of wire: 348 ps extracted, against 295 ps on
# 1.1. Nets with one new load are left as they are (ten NAND2x1 nets here, 264 to 305 ps
# estimated, all under the limit once extracted without a copy), and so is a register driver,
# since a copy would add a register; both are listed.
proc copy_driver_for_new_loads {eco} {
  global start_pins start_cells
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set limit [expr {0.8 * 320}]
  set report [open $eco/reports/8_eco_slew_copies.txt w]
  set count 0
  foreach net [changed_nets] {
    set name [$net getName]
    if {![dict exists $start_pins $name]} continue
    set driver NULL
    set loads {}
    set old [dict get $start_pins $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] &&
                "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $old} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![dict exists $start_cells [[$driver getInst] getName]]} continue
    set sta_net [get_nets -quiet [plain_name $name]]
    if {[llength $sta_net] != 1} {
      error "eco: the timer finds no single net $name"
    }
    set worst 0
    foreach pin [get_pins -of_objects $sta_net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit} continue
    set source [$driver getInst]
    set master [$source getMaster]
    set line "$name driver [$source getName] [$master getName] slew [format %.1f $worst] ps, [llength $loads] new loads"
    if {[llength $loads] < 2 || [$master isSequential]} {
      puts $report "$line: left as it is"
      continue
    }
    incr count
    set copy [odb::dbInst_create $block $master eco_copy_g$count]
    set branch [odb::dbNet_create $block eco_copy_n$count]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $branch
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    $copy setLocation {*}[$source getLocation]
    $copy setPlacementStatus PLACED
    puts $report "$line: moved to eco_copy_g$count"
  }
  close $report
  puts "eco: $count start nets give their new loads to a copy of their driver"
  return $count
}
# The estimator was active while the database changed by hand, and the resizer refuses an
# estimate with such changes pending (EST-0104): estimate again once the copies have a place.
if {[copy_driver_for_new_loads $eco]} {
  place_new
}
estimate_parasitics -placement
puts "eco: [llength $new_cells] cells added, [llength [changed_nets]] nets changed"

# repair of the changed logic
# dont_touch holds every start cell and every unchanged net, since LOCKED holds a cell's place
# but not its size or the buffering of its nets. The hold margin is the gap measured on
# release 1.1 from global route to extraction (99th percentile), and reaches only the paths
# through a changed net, because nothing else can be repaired.
proc hold_changed {value} {
  global start_cells
  set block [ord::get_db_block]
  set changed {}
  foreach net [changed_nets] {
    dict set changed [$net getName] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
      $net setDoNotTouch $value
    }
  }
}

# The hold repair places its buffers ahead of the registers that a changed net reaches, which
# dont_touch on those registers would forbid; it only inserts buffers, so no start cell is sized.
proc endpoints_free {value} {
  set block [ord::get_db_block]
  foreach net [changed_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        [$iterm getInst] setDoNotTouch [expr {!$value}]
      }
    }
  }
}

# setup and hold slack of every register input that a changed net reaches
proc changed_endpoints {file} {
  set names {}
  foreach net [changed_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        dict set names [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }
  set handle [open $file w]
  set worst_setup 1e9
  set worst_hold 1e9
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {![dict exists $names $name]} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $handle "$name $setup $hold"
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  close $handle
  puts "changed endpoints: [dict size $names], worst setup $worst_setup, worst hold $worst_hold"
  return [list $worst_setup $worst_hold]
}

global_route -end_incremental -congestion_report_file $eco/reports/8_eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full -digits 1 > $eco/reports/8_eco_setup_before.txt
report_checks -path_delay min -format full -digits 1 > $eco/reports/8_eco_hold_before.txt
changed_endpoints $eco/reports/8_eco_endpoints_before.txt

# Setup is repaired by sizing the new cells only: a buffer ahead of a start cell that dont_touch
# holds stops the resizer (RSZ-3006).
hold_changed 1
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap" -skip_gate_cloning
endpoints_free 1
repair_timing -hold -hold_margin 4.55 -allow_setup_violations
hold_changed 0
global_route -start_incremental
place_new
global_route -end_incremental -congestion_report_file $eco/reports/8_eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
changed_endpoints $eco/reports/8_eco_endpoints_repaired.txt

write_db $eco/8_eco_placed.odb
if {[info exists ::env(ECO_PLACE_ONLY)]} {
  exit
}

# wires of the changed nets
# A net keeps its old wires through the incremental global route, so the wires of each net
# whose pins changed are removed to have the detailed router build them again. Every other net
# keeps its wires, and the router builds only the nets without (its incremental mode), though
# its first passes still visit the whole die.
set_routing_layers -signal M2-M7 -clock M4-M7
set rerouted {}
proc route_changed {eco round since} {
  global rerouted
  set nets {}
  foreach net [changed_nets $since] {
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  puts "eco route $round: [llength $nets] nets"
  set started [clock seconds]
  detailed_route \
    -output_drc $eco/reports/8_eco_drc_$round.rpt \
    -droute_end_iter 20 \
    -verbose 1
  puts "eco route $round: [expr {[clock seconds] - $started}] s"
}

# parasitics of the routed database and the slack of every endpoint at SS and FF
proc extract_and_time {eco round} {
  write_db $eco/8_eco_route_$round.odb
  exec env ECO_EXTRACT=$eco/8_eco_route_$round.odb openroad -exit -no_init [info script] > $eco/reports/8_eco_extract_$round.log 2>@1
  read_spef -corner ss $eco/8_eco_route_$round.spef
  read_spef -corner ff $eco/8_eco_route_$round.spef
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts "eco timing $round: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
  changed_endpoints $eco/reports/8_eco_endpoints_route_$round.txt
  report_checks -path_delay max -group_path_count 20 -format end > $eco/reports/8_eco_setup_route_$round.txt
  report_checks -path_delay min -format full -digits 1 > $eco/reports/8_eco_hold_route_$round.txt
  report_check_types -max_slew -max_capacitance -violators > $eco/reports/8_eco_electrical_route_$round.txt
  puts "eco electrical $round: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
  return [list $setup $hold]
}

route_changed $eco 1 $start_pins
set routed_pins [all_pins]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}
lassign [extract_and_time $eco 1] setup hold

# repair of what the extracted route leaves under zero, and a second route
# An endpoint outside the changed logic that a rerouted neighbour pushed under zero is freed
# for the repair and listed.
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  hold_changed 1
  endpoints_free 1
  set freed {}
  foreach pin [sta::endpoints] {
    if {[get_property $pin slack_min] < 0 || [get_property $pin slack_max] < 0} {
      set name [get_full_name $pin]
      lappend freed $name
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        [$iterm getInst] setDoNotTouch 0
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
    }
  }
  puts "eco: endpoints under zero after the route: [llength $freed] $freed"
  repair_timing -setup -setup_margin 0 -sequence "sizeup,swap" -skip_gate_cloning
  repair_timing -hold -hold_margin 4.55 -allow_setup_violations
  hold_changed 0
  place_new
  global_route -end_incremental -congestion_report_file $eco/reports/8_eco_congestion_round_2.rpt
  route_changed $eco 2 $routed_pins
  lassign [extract_and_time $eco 2] setup hold
}
puts "eco: [dict size $rerouted] nets rerouted"
set clock_nets {}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
}
puts "eco: clock nets among them: [llength $clock_nets] $clock_nets"
set report [open $eco/reports/8_eco_nets.txt w]
puts $report [join [dict keys $rerouted] \n]
close $report
check_antennas -report_file $eco/reports/8_eco_antennas.txt

# cells added, removed and resized against the start
set report [open $eco/reports/8_eco_cells.txt w]
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    puts $report "added [[$inst getMaster] getName] $name"
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    puts $report "resized [lindex [dict get $start_cells $name] 0] [[$inst getMaster] getName] $name"
  } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    puts $report "moved [[$inst getMaster] getName] $name"
  }
}
dict for {name state} $start_cells {
  if {![dict exists $present $name] && ![string match FILLER* [lindex $state 0]]} {
    puts $report "removed [lindex $state 0] $name"
  }
}
close $report
write_db $eco/8_eco.odb
