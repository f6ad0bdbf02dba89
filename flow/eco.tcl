# clock nets' width
# The tree's rule gave the clock nets twice the layer's width on M5 to M7. The kit's rules
# forbid a width that is an even multiple of the minimum (M5.W.3, M6.W.3, M7.W.3 in the DRC
# deck), and every violation that the router left was Rect Only on M5, where such a wire meets
# a via. The rule keeps its double spacing and takes the layer's own width, which narrows the
# routed clock wires about their centre lines. Both the extraction and the repair session
# narrow them, so that the repair sees their resistance; the nets with Rect Only are routed
# again.
proc narrow_clock_rule {block} {
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_double]
  if {$rule eq "NULL"} {
    error "the database has no clock_double rule"
  }
  foreach name {M5 M6 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      error "clock_double has no rule on $name"
    }
    $layer_rule setWidth [$layer getWidth]
  }
}

# parasitics of the routed database
# Extraction drops the router's patches from the database in memory, so the routed database
# is extracted by this script in a session of its own and the repair session reads the SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  set out $::env(FLOW_OUT)
  read_db $out/6_drt.odb
  narrow_clock_rule [ord::get_db_block]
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
narrow_clock_rule $block

# The kit has one set of extraction rules, so both corners read the same extraction.
read_spef -corner ss $out/6_drt.spef
read_spef -corner ff $out/6_drt.spef
puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_tns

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

# tie cells
# Synthesis leaves one tie cell of each kind for the whole die, and their nets reached the
# reset synchronizers' D and SETN pins and the controller gates' SE pins with a slew of 2.15
# ns, against a limit of 0.32 ns. Each load now gets a tie cell of its own beside it.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1 $port
}

# scan clock port
# The scan clock port met the two controllers' clock muxes with no buffer, which sign-off's
# electrical check forbids for a digital port. One buffer near the port drives both.
set scan_clk [$block findBTerm scan_clk]
set port_box [$scan_clk getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net scan_clk \
  -location [list [expr {([$port_box xMax] + 3 * $dbu) / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}]] \
  -buffer_name scan_clk_port_buf -net_name scan_clk_port
puts "eco: scan_clk buffered by scan_clk_port_buf"

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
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

# clock nets with Rect Only
set drc [open $out/reports/6_drt_drc.rpt]
set rect_nets {}
set kind ""
foreach line [split [read $drc] \n] {
  regexp {violation type: (.*)$} $line -> kind
  if {$kind eq "Rect Only" && [regexp {srcs: (.*)$} $line -> sources]} {
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        dict set rect_nets $name 1
      }
    }
  }
}
close $drc
foreach name [dict keys $rect_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "6_drt_drc.rpt names net $name, which the database lacks"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: clock wires take the layer width, [dict size $rect_nets] clock nets with Rect Only routed again"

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
