source [file dirname [info script]]/common.tcl

load_design $out/1_synth.v constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die and core, fixed at RTL freeze
# The outline came from the frozen netlist at 53% starting utilization. The core width is a
# multiple of four sites, so that the bank slots start on the site grid, and the margin is a
# multiple of both the row height and the M4 pitch, so that the register file pins sit on tracks.
set core_width 137.592
set core_height 137.700
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# signals up to M7, M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "floorplan: %.1f um2 of cells and macros, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

# register files in the south band
# Each bank has a slot a quarter of the core wide. The arm RAM (MY) takes the west end of
# the slot and the count RAM (R0) the east end, both with their pins facing the bank
# logic in the channel between them, so neighboring banks' RAMs stand back to back.
set slot_width [expr {$core_width / 4}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  regexp {u_bank(\d)\.u_(count|arm)_ram} [$inst getName] -> bank role
  set ram_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {$role eq "arm"} {
    set x [expr {$margin + $bank * $slot_width}]
    set orientation MY
  } else {
    set x [expr {$margin + ($bank + 1) * $slot_width - $ram_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation $orientation -exact
}
set arm_ram [[$block findInst u_bank0.u_arm_ram.u_macro] getBBox]
set ram_top [expr {double([$arm_ram yMax]) / $dbu}]

# rows and taps, with a keep-out of 2.16 um around every macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 \
  -halo_width_y 2.16

# pins
proc place_edge_pins {names edge from to layers} {
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set location [list $position $::die_height]
        set size {0.032 0.2}
      }
      south {
        set location [list $position 0]
        set size {0.032 0.2}
      }
      west {
        set location [list 0 $position]
        set size {0.2 0.032}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]

# ports 0 to 3 along the north edge, west to east, each in its own quarter
set quarter [expr {$die_width / 4}]
for {set port 0} {$port < 4} {incr port} {
  place_edge_pins [lsearch -all -inline -glob $port_names p${port}_*] north \
    [expr {$port * $quarter + 1}] [expr {($port + 1) * $quarter - 1}] {M5 M7}
}

# clocks and resets at the southwest corner
set channel [expr {double([$arm_ram xMax]) / $dbu + 2.16}]
place_edge_pins {cclk cclk_rst_n} south $channel [expr {$channel + 2}] {M5 M7}
place_edge_pins {pclk pclk_rst_n} west [expr {$ram_top + 1}] [expr {$ram_top + 3}] {M4 M6}

# test pins on the west edge, scan_clk southmost
set test_names {scan_clk test_mode scan_en test_cap_req test_cap_domain}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend test_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $test_names west [expr {$ram_top + 4}] [expr {$ram_top + 46}] {M4 M6}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M9

# rails and straps
# Sized for the register files' load: each draws 7.85 mW in the drop analysis (its Liberty power
# on the workload and the specification's 2 mW on top), 63 of the 87 mW, all in the south
# band. The grid is fed only at the bump points under M9. The M5 and M6 pair pitch of 5.4 um
# put one or two straps of each rail over a register file; the M7 pitch of 2.7 um and the 1.96 um
# M8 and M9 straps spread the bump current. M7 is at most 0.64 um wide (M7.W.2) and M8 and M9 at
# most 2 um (M8.W.5), with 1 um between long M8 and M9 edges (M8.S.8).
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 2.7 -offset 2
add_pdn_stripe -grid core -layer M8 -width 1.96 -spacing 1.24 -pitch 10.8 -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.96 -spacing 1.24 -pitch 10.8 -offset 2

# vias
# Above M6 the default via arrays break cut spacing (V6 and V7 want 0.045, V8 0.057), so the
# cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files
# Their supply pins are horizontal M4 stripes across the full width. M5 straps at a 1.08 um
# pair pitch over each register file cross every stripe, and take it to the core's M6.
define_pdn_grid -name ram -macro -cells fakeregfile_128x64 -voltage_domains Core -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_floorplan.odb
