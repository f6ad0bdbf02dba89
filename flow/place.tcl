source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

load_design $out/2_floorplan.odb constraints/flow.sdc
set block [ord::get_db_block]
file mkdir $out/reports

# scan flops
swap_scan_flops
global_connect

global_placement -density 0.68

stitch_scan_chains 8 $out/reports/scan_chains.txt

# legal rows, so that the checks below and the floorplan rules judge a real placement
detailed_placement

# constraints cover every endpoint
check_setup -unconstrained_endpoints > $out/reports/3_check_setup.txt
set check [open $out/reports/3_check_setup.txt]
set unconstrained [read $check]
close $check
if {[string match "*unconstrained*" $unconstrained]} {
  error "place: unconstrained endpoints, see $out/reports/3_check_setup.txt"
}

# macros fixed inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# every supply pin on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_1_global.odb
if {[info exists ::env(PLACE_GLOBAL_ONLY)]} {
  exit
}

# tie cells
# Synthesis leaves one tie cell of each kind for the whole die. Each load gets its own, beside it.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1 $port
}

# port buffers
# buffer_ports leaves out the clock ports. The PLL clock ports get their buffer beside the
# controller when the tree is built; scan_clk gets one here, beside its port, which drives
# both controllers' clock muxes.
buffer_ports
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm scan_clk] getBBox]
insert_buffer -net scan_clk -buffer_cell BUFx4_ASAP7_75t_SL \
  -location [list [expr {([$port_box xMax] + 3.0 * $dbu) / $dbu}] [expr {double([$port_box yMin]) / $dbu}]] \
  -buffer_name scan_clk_input -net_name scan_clk_input

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $out/3_place.odb

# timing per mode, each in its own session because a session holds one set of constraints
foreach mode {func capture} {
  exec env MODE=$mode CHECKPOINT=$out/3_place.odb openroad -exit -no_init \
    [file dirname [info script]]/timing.tcl > $out/reports/3_place_$mode.log 2>@1
}

# placement picture
# The supply wiring is dropped from the session after the database is written, because
# the batch picture cannot hide it and it covers the cells.
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.12 $out/3_place.png
