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
global_route -congestion_iterations 30
global_route -start_incremental

# netlist patch

# The patch names cells and nets as Verilog does; the database escapes the brackets.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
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
proc changed_nets {} {
  global start_pins
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# placement of the new cells
# Each new cell starts at the mean of the cells that it connects to, and the legalizer moves
# only the new cells, since every start cell is locked.
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 20} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [dict exists $start_cells [$peer getName]]} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
  $inst setPlacementStatus PLACED
}
proc lock_start {} {
  global start_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start {} {
  global start_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 2]
    }
  }
}
# new cells padded by a site on each side, so that they take no pin access from a routed
# neighbour (DRT-1231)
proc place_new {} {
  global start_cells
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  lock_start
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
  detailed_placement
  unlock_start
}
place_new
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

global_route -end_incremental -congestion_report_file $eco/reports/8_eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

hold_changed 1
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 4.55 -allow_setup_violations
hold_changed 0
global_route -start_incremental
place_new
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# wires of the changed nets
# A net keeps its old wires through the incremental global route, so the wires of each net
# whose pins changed are removed to have the detailed router build them again.
set rerouted [changed_nets]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set clock_nets {}
foreach net $rerouted {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
puts "eco: [llength $rerouted] nets to route, clock nets among them: [llength $clock_nets] $clock_nets"
set report [open $eco/reports/8_eco_nets.txt w]
foreach net $rerouted {
  puts $report [$net getName]
}
close $report
write_db $eco/8_eco_placed.odb
if {[info exists ::env(ECO_PLACE_ONLY)]} {
  exit
}

# route
# Every net with wires keeps them, and the router builds only the nets without (its
# incremental mode), though its first passes still visit the whole die.
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock seconds]
detailed_route \
  -output_drc $eco/reports/8_eco_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
puts "eco route: [expr {[clock seconds] - $started}] s"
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
