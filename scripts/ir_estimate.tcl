# Static drop estimate of the supply grid, before routing
#
# Reads a floorplan or placed database and solves each rail with analyze_power_grid, fed at the
# bump points of the sign-off configuration, with the sheet and via resistances that sign-off
# reads for the kit. The loads are given, not computed:
#   each register file: IR_MACRO_MW (default 7.85, its Liberty power on the workload plus the
#   specification's 2 mW);
#   standard cells: IR_CELLS_MW in all (default 24), spread by area over the placed standard
#   cells, or over the tap cells where no other cell is placed yet.
# Usage: IR_DB=build/flow/2_floorplan.odb openroad -exit -no_init scripts/ir_estimate.tcl
# Prints one line "IR ESTIMATE <net> <mV> <percent> at <instance> (x, y)" per rail and fails if
# a rail gives no voltages.

set platform $::env(FLOW_HOME)/platforms/asap7
set supply 0.7
set macro_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : 7.85}]
set cells_mw [expr {[info exists ::env(IR_CELLS_MW)] ? $::env(IR_CELLS_MW) : 24.0}]
set out_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "[file dirname $::env(IR_DB)]/ir_estimate"}]
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# resistances that sign-off reads: ohm per square on metal, ohm per cut on vias
foreach {layer ohms} {
  M1 0.487 M2 0.487 M3 0.487 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 11.8 V2 11.8 V3 11.8 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# bump points from the sign-off configuration
set config [open signoff/niwot_toc.toml]
set sources {}
foreach line [split [read $config] \n] {
  if {[regexp {^sources\.(\w+) = (.*)$} $line -> net points]} {
    dict set sources $net [regexp -all -inline {"(\w+)", ([0-9.]+), ([0-9.]+)} $points]
  }
}
close $config
if {[dict size $sources] != 2} {
  error "signoff/niwot_toc.toml gives no sources for VDD and VSS"
}

# loads
set placed {}
set taps {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    lappend taps $inst $area
  } else {
    lappend placed $inst $area
  }
}
if {![llength $placed]} {
  set placed $taps
  puts "ir estimate: no standard cell placed, the cells' load is spread over the tap cells"
}
foreach {inst area} $placed {
  set cell_area [expr {$cell_area + $area}]
}
set corner [sta::cmd_scene]
foreach {inst area} $placed {
  psm::set_inst_power $inst $corner [expr {1e-3 * $cells_mw * $area / $cell_area}]
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst $corner [expr {1e-3 * $macro_mw}]
    incr macros
  }
}
puts [format "ir estimate: %d register files at %.2f mW, %.1f mW over %d cells" \
  $macros $macro_mw $cells_mw [expr {[llength $placed] / 2}]]

# each rail fed only at its bump points
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires [$net getSWires]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach {- layer_name x y} [dict get $sources $net_name] {
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set under $box
        }
      }
    }
    if {$under eq ""} {
      error "source $layer_name ($x, $y) of $net_name lies on no wire of the net"
    }
    set half [expr {min([$under getDX], [$under getDY]) / 2}]
    set x [expr {max([$under xMin] + $half, min([$under xMax] - $half, $x))}]
    set y [expr {max([$under yMin] + $half, min([$under yMax] - $half, $y))}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
    -enable_em -em_outfile $out_dir/$net_name.current.csv

  # worst instance
  set stream [open $out_dir/$net_name.voltage.csv]
  gets $stream header
  set columns [split $header ,]
  set worst -1
  while {[gets $stream line] >= 0} {
    set row [split $line ,]
    set voltage [lindex $row [lsearch $columns Voltage]]
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list [lindex $row [lsearch $columns Instance]] [lindex $row [lsearch $columns "X location"]] [lindex $row [lsearch $columns "Y location"]]]
    }
  }
  close $stream
  if {$worst < 0} {
    puts "IR ESTIMATE $net_name gave no voltages"
    set failed 1
    continue
  }
  puts [format "IR ESTIMATE %s %.1f mV %.2f%% at %s (%s, %s)" $net_name [expr {1e3 * $worst}] \
    [expr {100 * $worst / $supply}] {*}$where]
}
if {$failed} {
  exit 1
}
