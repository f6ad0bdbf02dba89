source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

load_design $out/3_place.odb constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# controller cells
# Each controller is moved to its clock pin before the tree is built, so that the port drives
# only a few microns of wire and the trunk starts at the corner.
set core [$block getCoreArea]
set controller_cells {}
foreach domain {cclk pclk} {
  set gate ""
  foreach iterm [[[$block findBTerm $domain] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "no clock gate of the controller found on port $domain"
  }
  set mux_inst ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set mux_inst [$iterm getInst]
    }
  }
  set mux($domain) $mux_inst
  lappend controller_cells $gate $mux_inst
  set mux_net($domain) [[$mux_inst findITerm Y] getNet]
  puts "$domain: gate [$gate getName], mux [$mux_inst getName]"

  lassign [[$block findBTerm $domain] getFirstPinLocation] found pin_x pin_y
  set site_x [expr {max([$core xMin], min([$core xMax], $pin_x))}]
  set site_y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
  foreach inst [$block getInsts] {
    if {[string match u_${domain}_occ.* [$inst getName]]} {
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus PLACED
    }
  }

  # The port net feeds the gate and the controller's own flops. One buffer beside the gate
  # drives them all, because the tree builder would otherwise balance that small net with a
  # tree of its own ahead of the controller.
  insert_buffer -net [[[$block findBTerm $domain] getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location [list [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]] \
    -buffer_name ${domain}_input -net_name ${domain}_input
}

detailed_placement
foreach domain {cclk pclk} {
  lassign [$mux($domain) getLocation] x y
  puts [format "%s: controller at (%.1f, %.1f) um" $domain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# clock gates held in place
# The tree builder clones a clock gate or mux whose sinks lie far apart, down to clones with one
# sink or none, unless the cell is fixed. Every clock gate is held firm through the build, and
# only the controller's gate and mux stay firm after it.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || $inst in $controller_cells} {
    lappend clock_gates $inst
    $inst setPlacementStatus FIRM
  }
}

# ram clock pins
# The tree builder would give the macros a tree of their own that arrives well before the
# registers. Their pins are taken off here and hung on the register tree after it is built.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set domain [expr {$net eq $mux_net(pclk) ? "pclk" : "cclk"}]
    if {$net ne $mux_net($domain)} {
      error "[$inst getName]/$pin is not on a controller's clock mux"
    }
    dict set ram_clock_pins $iterm $domain
    $iterm disconnect
  }
}

# trunks and roots
# The cclk root buffer is placed at the core center and the pclk root buffer in the middle of
# the north band, at the mean height of the pclk registers. A BUFx16f beside the mux takes the
# load off its weak output, and further BUFx16f repeaters stand at most 80 um apart. At SS a
# 64 um stage on M5 costs about 35 ps and three 22 um stages about 80 ps, because each cell
# costs about 20 ps and the wire about 0.2 ps/um. One stage over the whole 130 um was slower
# again, as its slew slows the root. The root buffer's cell is kept out of the tree builder's
# list, because the builder skips a net whose driver is one of its own buffers.
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set pclk_y 0.0
set pclk_sinks [all_registers -clock pclk -clock_pins]
foreach pin $pclk_sinks {
  set pclk_y [expr {$pclk_y + 1e6 * [lindex [sta::pin_location $pin] 1]}]
}
set root_location(cclk) [list $center_x $center_y]
set root_location(pclk) [list $center_x [expr {$pclk_y / [llength $pclk_sinks]}]]

foreach domain {cclk pclk} {
  lassign [$mux($domain) getLocation] mux_x mux_y
  set mux_x [expr {double($mux_x) / $dbu}]
  set mux_y [expr {double($mux_y) / $dbu}]
  lassign $root_location($domain) root_x root_y
  set repeaters [expr {int(ceil((abs($root_x - $mux_x) + abs($root_y - $mux_y)) / 80.0)) - 1}]
  insert_buffer -net [[[$mux($domain) findITerm Y] getNet] getName] -buffer_cell BUFx24_ASAP7_75t_SL \
    -location $root_location($domain) -buffer_name ${domain}_root -net_name ${domain}_trunk
  for {set k $repeaters} {$k >= 0} {incr k -1} {
    set fraction [expr {double($k) / ($repeaters + 1)}]
    insert_buffer -net [[[$mux($domain) findITerm Y] getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_SL \
      -location [list [expr {$mux_x + $fraction * ($root_x - $mux_x)}] [expr {$mux_y + $fraction * ($root_y - $mux_y)}]] \
      -buffer_name ${domain}_trunk -net_name ${domain}_trunk
  }
  puts "$domain: root at $root_location($domain) um, [expr {$repeaters + 1}] trunk repeaters"
}

# nets to build
# With its own trunk in place the builder must be given the nets to build, or it buffers the
# trunk again. Each net behind a storage clock gate is listed, since an unlisted one gets no tree.
# The port nets are left out, so the controller flops get no delay chain from the builder.
set tree_nets {}
foreach domain {cclk pclk} {
  lappend tree_nets [$mux_net($domain) getName]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $controller_cells} continue
  lappend tree_nets [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm GCLK] getNet] getName]
}
set tree_nets [lsort -unique $tree_nets]
puts "tree nets: [llength $tree_nets]"

# tree
# Leaf clusters of at most 24 sinks within 30 um, and repeaters every 25 um on the upper levels,
# hold the clock slew under 60 ps at the slow corner. Clusters of 24 take one level off the cclk
# tree against 16, and a BUFx12f leaf is about 10 ps faster than the BUFx8 that the builder
# picks itself. The builder treats clock gates like macros and by default groups them four at
# a time over up to 67 um, which left 66 um wires at the gate leaves. Groups of eight within
# 20 um keep those wires short.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 20 \
  -distance_between_buffers 25 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# root stages merged
# The builder starts each tree with buffers of its own, which land beside the root buffer that
# already drives the net. Their loads are moved to the root and they are removed, until the
# root drives the first buffers that cover distance.
foreach domain {cclk pclk} {
  set driver_net $mux_net($domain)
  set driver [[$driver_net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set merged 1
  while {$merged} {
    set merged 0
    foreach iterm [$driver_net getITerms] {
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 5 * $dbu} continue
      set name [$inst getName]
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $driver_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      puts "$domain: tree root $name merged into [$driver getName]"
      set merged 1
      break
    }
  }
}

foreach inst $clock_gates {
  if {$inst ni $controller_cells} {
    $inst setPlacementStatus PLACED
  }
}

# ram clock buffers
# Each macro gets a clock buffer of its own beside its clock pins, fed from the net two levels
# above the nearest leaf buffer of its tree. Its clock then arrives over a short wire a little
# ahead of the registers around it, which eases the macro's 50 ps hold, instead of from a
# branch of its own. Leaf nets behind a clock gate are left out.
foreach domain {cclk pclk} {
  set leaf_buffers($domain) {}
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {!$registers} continue
  set inst [$driver getInst]
  while {$inst ni [list $mux(cclk) $mux(pclk)]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} break
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  foreach domain {cclk pclk} {
    if {$inst eq $mux($domain)} {
      lappend leaf_buffers($domain) [$driver getInst]
    }
  }
}

set rams {}
dict for {iterm domain} $ram_clock_pins {
  dict set rams [$iterm getInst] $domain
}
set ram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
dict for {ram domain} $rams {
  lassign [[$ram findITerm rclk] getAvgXY] status pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach buffer $leaf_buffers($domain) {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the $domain tree for [$ram getName]"
  }
  set name [string map {.u_macro ""} [$ram getName]]_clock
  set buffer [odb::dbInst_create $block $ram_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set feed [[[[[[$best findITerm A] getNet] getFirstOutput] getInst] findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$ram findITerm $pin] connect $net
  }
  set ram_box [$ram getBBox]
  set side [expr {$pin_x < ([$ram_box xMin] + [$ram_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$ram getName] clocked from [$feed getName]"
}

# non-default rule on the clock nets
# The layer's own width with twice its spacing. The kit forbids a width that is an even
# multiple of the layer's minimum (M5.W.3 to M7.W.3), so the rule widens only the spacing.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_spaced -width $widths -spacing $spacings
assign_ndr -ndr clock_spaced -all_clocks

# constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrivals by branch
# The arrivals are read with scan_en low, so that only the PLL clocks reach the trees.
set_case_analysis 0 [get_ports scan_en]
set gated_nets {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $controller_cells} {
    lappend pending [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set gated_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

proc branch_arrivals {domain} {
  global block gated_nets
  set plain {}
  set gated {}
  foreach pin [all_registers -clock $domain -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_${domain}_occ.* $name]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $gated_nets [$iterm getNet]]} {
      lappend gated $arrival
    } else {
      lappend plain $arrival
    }
  }
  return [list $plain $gated]
}

proc reaches_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match BUF* $master] && [reaches_gate [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# register branch delayed
# With the trunk's nets named to it, the builder does not balance the register tree against
# the trees behind the storage clock gates. Where the gated registers arrive so much later
# that the domain's skew passes its target, a buffer stage is put between the root and the
# register tree, one at a time. The last stage is then sized, or taken out, for the least
# skew, since a whole BUFx16f stage moves the register tree by about 20 ps. The routed pclk
# tree of release 1.0 read 20 ps more skew than this stage, so pclk's target of 45 ps leaves
# 25 ps to routing under the 70 ps that keep 10 ps of the 80 ps limit for the parent. cclk
# keeps 60 ps, where its tree needs no stage: one adds about 20 ps to its insertion.
set skew_target {cclk 60 pclk 45}
proc domain_skew {domain} {
  lassign [branch_arrivals $domain] plain gated
  set plain [lsort -real $plain]
  set gated [lsort -real $gated]
  if {![llength $plain] || ![llength $gated]} {
    return [list 0 0 0 0 0]
  }
  set skew [expr {max([lindex $plain end], [lindex $gated end]) - min([lindex $plain 0], [lindex $gated 0])}]
  return [list $skew [lindex $plain 0] [lindex $plain end] [lindex $gated 0] [lindex $gated end]]
}

proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

foreach domain {cclk pclk} {
  set root [[$mux_net($domain) getFirstOutput] getInst]
  lassign [$root getLocation] root_x root_y
  set last_stage ""
  for {set stage 0} {$stage < 4} {incr stage} {
    lassign [domain_skew $domain] skew plain_min plain_max gated_min gated_max
    puts [format "%s: plain %.1f to %.1f ps, gated %.1f to %.1f ps, skew %.1f ps" $domain \
      $plain_min $plain_max $gated_min $gated_max $skew]
    if {$skew <= [dict get $skew_target $domain] || $plain_min >= $gated_min} break
    set register_pins {}
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![reaches_gate [[$inst findITerm Y] getNet]]} {
        lappend register_pins [$inst getName]/A
      }
    }
    insert_buffer -load_pins [get_pins $register_pins] -buffer_cell BUFx16f_ASAP7_75t_SL \
      -location [list [expr {double($root_x) / $dbu + 2.0}] [expr {double($root_y) / $dbu}]] \
      -buffer_name ${domain}_register_delay -net_name ${domain}_register_delay
    set load [sta::sta_to_db_pin [lindex [get_pins $register_pins] 0]]
    set last_stage [[[$load getNet] getFirstOutput] getInst]
    set skew_before $skew
    estimate_parasitics -placement
  }
  if {$last_stage eq ""} continue

  # the last stage sized for the least skew, or removed where that is less
  set best_master ""
  set best_skew $skew_before
  foreach master {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} {
    replace_cell [get_cells [$last_stage getName]] $master
    estimate_parasitics -placement
    set skew [lindex [domain_skew $domain] 0]
    puts [format "%s: last register stage %s, skew %.1f ps" $domain $master $skew]
    if {$skew < $best_skew} {
      set best_master $master
      set best_skew $skew
    }
  }
  if {$best_master eq ""} {
    puts "$domain: last register stage [$last_stage getName] removed"
    remove_stage $last_stage
  } else {
    replace_cell [get_cells [$last_stage getName]] $best_master
  }
  estimate_parasitics -placement
  lassign [domain_skew $domain] skew plain_min plain_max gated_min gated_max
  puts [format "%s: plain %.1f to %.1f ps, gated %.1f to %.1f ps, skew %.1f ps" $domain \
    $plain_min $plain_max $gated_min $gated_max $skew]
}

# controller flops
# The controller's own flops run on the ungated PLL clock. Their synchronizers take
# test_cap_req and scan_en from ports, and sign-off holds every register on a port path to
# within 5% of the period of those registers' mean arrival. A chain of buffers beside the
# controller brings them to the mean register arrival at SS.
foreach domain {cclk pclk} {
  lassign [branch_arrivals $domain] plain gated
  set arrivals [concat $plain $gated]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set flop_pins {}
  foreach inst [$block getInsts] {
    if {[string match u_${domain}_occ.* [$inst getName]] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend flop_pins [$inst getName]/CLK
    }
  }
  lassign [$mux($domain) getLocation] x y
  set links 0
  while {$links < 40} {
    set arrival [get_property [lindex [get_pins $flop_pins] 0] arrival_max_rise]
    if {$arrival + 10 >= $target} break
    insert_buffer -load_pins [get_pins $flop_pins] -buffer_cell BUFx4_ASAP7_75t_SL \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${domain}_controller_delay -net_name ${domain}_controller_delay
    estimate_parasitics -placement
    incr links
  }
  puts [format "%s: controller flops at %.1f ps of a %.1f ps mean, %d buffers" $domain $arrival $target $links]
}

# chains in tree order
# The chains stitched by location after global placement serve the early checks. With the
# tree built they are stitched again along it (flow/scan.tcl), read with scan_en low like the
# arrivals above.
print_hold_buffer_classes "location order"
order_chains_by_tree 8 [dict create cclk $mux_net(cclk) pclk $mux_net(pclk)] $out/reports/scan_chains_tree.txt
estimate_parasitics -placement
print_hold_buffer_classes "tree order"
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# repair at ss and ff
# Hold is repaired here on placement parasitics, where each buffer is cheap, with the margin of
# the specification's timing section (Hold margins).
set hold_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
print_hold_buffer_classes "tree, first repair"
set legal_before [dict create]
foreach inst [$block getInsts] {
  dict set legal_before $inst [$inst getLocation]
}
detailed_placement
set moved 0
set moved_far 0.0
dict for {inst location} $legal_before {
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
  if {$distance > 0} {
    incr moved
    set moved_far [expr {max($moved_far, $distance)}]
  }
}
puts [format "tree: legalization moved %d cells, the farthest %.2f um" $moved $moved_far]

# Legalizing those buffers moves clock leaf buffers and sinks, so hold is repaired once more on
# the legal placement.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
print_hold_buffer_classes "tree, end"
write_hold_slacks $out/reports/4_cts_hold.txt
write_db $out/4_cts.odb

# trial insertion and skew
# The trial is reported and does not stop the flow. The routed tree is held to the limits by
# the same script on the final database.
if {[catch {exec env CLOCK_STAGE=4_cts openroad -exit -no_init scripts/clock_report.tcl 2>@1} log]} {
  puts "trial clock tree misses a limit"
}
puts [join [lsearch -all -inline -regexp [split $log \n] {^(mode|cclk|pclk|scan_clk|clock|tree|FAIL|CLOCK)}] \n]
