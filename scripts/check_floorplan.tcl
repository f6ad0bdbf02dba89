source [file dirname [info script]]/../flow/scan.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_floorplan: FAIL $message"
}

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$floorplan getCoreArea]
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
if {abs($utilization - 53) > 0.5} {
  fail [format "utilization at the floorplan is %.1f%%, not 53%%" $utilization]
}

read_db $::env(PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# a fault for the check's own test: one register file turned, one port pin moved west, the
# die narrowed by 1 um
if {[info exists ::env(FLOORPLAN_FAULT)]} {
  set macro [$block findInst u_bank1.u_arm_ram.u_macro]
  $macro setPlacementStatus PLACED
  $macro setOrient R0
  set pin [lindex [[$block findBTerm p2_rx_valid] getBPins] 0]
  odb::dbBox_destroy [lindex [$pin getBoxes] 0]
  set middle [expr {[$die yMax] / 2}]
  odb::dbBox_create $pin [[$block getTech] findLayer M4] 0 $middle [expr {round(0.2 * $dbu)}] [expr {$middle + round(0.024 * $dbu)}]
  set narrow [odb::Rect]
  $narrow init [$die xMin] [$die yMin] [expr {[$die xMax] - $dbu}] [$die yMax]
  $block setDieArea $narrow
}

# outline fixed at RTL freeze: die 141.912 x 142.020 um, core inset 2.16 um
foreach {name box width height inset} [list die [$block getDieArea] 141.912 142.020 0 core $core 137.592 137.700 2.16] {
  if {[$box xMin] != round($inset * $dbu) || [$box yMin] != round($inset * $dbu) ||
      [$box dx] != round($width * $dbu) || [$box dy] != round($height * $dbu)} {
    fail [format "%s is %.3f x %.3f um at (%.3f, %.3f), not %.3f x %.3f um at (%.2f, %.2f)" $name \
      [um [$box dx]] [um [$box dy]] [um [$box xMin]] [um [$box yMin]] $width $height $inset $inset]
  }
}

# register files: slots, orientation, south edge, keep-outs
set slot [expr {[$core dx] / 4}]
set halo [expr {round(2.16 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {^u_bank(\d)\.u_(arm|count)_ram\.u_macro$} $name -> bank role]} {
    fail "macro $name belongs to no bank slot"
    continue
  }
  if {$role eq "arm"} {
    set orient MY
    set edge [$box xMin]
    set slot_edge [expr {[$core xMin] + $bank * $slot}]
  } else {
    set orient R0
    set edge [$box xMax]
    set slot_edge [expr {[$core xMin] + ($bank + 1) * $slot}]
  }
  if {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], not $orient"
  }
  if {abs($edge - $slot_edge) > 10} {
    fail [format "macro %s stands at %.3f um, not at the slot edge %.3f um" $name [um $edge] [um $slot_edge]]
  }
  if {[$box yMin] != [$core yMin]} {
    fail "macro $name is not flush with the south core edge"
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not 8"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      fail "[$inst getName] lies within the keep-out of [$macro getName]"
    }
  }
}

# pins: sides, quarters and layers
set quarter [expr {[$die dx] / 4}]
set test_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "M9"} {
      fail "supply pin $name is on $layer, not M9"
    }
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set west [expr {[$box xMin] == [$die xMin]}]
  if {[regexp {^p(\d)_} $name -> port]} {
    if {!$north || $x < $port * $quarter || $x > ($port + 1) * $quarter} {
      fail [format "pin %s at (%.2f, %.2f) um is outside quarter %d of the north edge" $name [um $x] [um $y] $port]
    }
    if {$layer ni {M5 M7}} {
      fail "pin $name is on $layer, not M5 or M7"
    }
  } elseif {[regexp {^(scan_|test_)} $name]} {
    if {!$west} {
      fail [format "test pin %s at (%.2f, %.2f) um is not on the west edge" $name [um $x] [um $y]]
    }
    lappend test_pins [list $name $y]
  } elseif {!(($west && $y < [$die dy] / 3) || ($south && $x < [$die dx] / 4))} {
    fail [format "pin %s at (%.2f, %.2f) um is not at the southwest corner" $name [um $x] [um $y]]
  }
}
if {[lindex [lsort -integer -index 1 $test_pins] 0 0] ne "scan_clk"} {
  fail "scan_clk is not the southmost test pin"
}

# routing layers and supplies
set top_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_layer ne "M7"} {
  fail "signals route up to $top_layer, not M7"
}
foreach name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$name has no $layer wiring"
    }
  }
}

# scan chains
# Each chain is followed from its scan_in pin through buffers to the SI pins and on from
# every QN, until its scan_out pin.
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}
set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set last ""
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain branches or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $load] || [dict exists $on_chain [$load getName]]} {
      fail "chain $chain runs into $load"
      break
    }
    dict set on_chain [$load getName] $chain
    dict set domains [clock_domain $load] 1
    set last $load
    incr length
    set net [[$load findITerm QN] getNet]
  }
  if {[dict size $domains] != 1} {
    fail "chain $chain crosses clock domains: [dict keys $domains]"
  }
  if {$last ne "" && [synchronizer_first_stage $last [lindex [dict keys $domains] 0]]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  puts "check_floorplan: chain $chain [dict keys $domains] $length registers"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set scan [string match SDFH* $master]
  if {$scan && ![dict exists $on_chain [$inst getName]]} {
    fail "scan register [$inst getName] is on no chain"
  }
  if {[kept_out_of_scan [$inst getName]] && ($scan || [dict exists $on_chain [$inst getName]])} {
    fail "[$inst getName] must not be a scan register"
  }
  if {[string match DFFHQN* $master] && ![kept_out_of_scan [$inst getName]]} {
    fail "register [$inst getName] was not made a scan register"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
