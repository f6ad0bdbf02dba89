# the clock controllers and the reset synchronizers keep plain flops
proc kept_out_of_scan {name} {
  foreach pattern {u_cclk_occ.* u_pclk_occ.* u_cclk_rst_sync.* u_pclk_rst_sync.* u_ingress*.u_core_rst_sync.*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the controller whose clock reaches a register, traced back through gates and buffers
proc clock_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  while {[set driver [net_driver $net]] ne ""} {
    switch -glob [$driver getName] {
      u_cclk_occ.* { return cclk }
      u_pclk_occ.* { return pclk }
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a register whose D comes from a register of the other domain, through buffers and inverters
# at most, since repair after placement puts buffers on such nets
proc synchronizer_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    return 0
  }
  set driver_domain [clock_domain $driver]
  return [expr {$driver_domain ne "" && $driver_domain ne $domain}]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
  }
  return [$iterm getNet]
}

# DFFHQN to SDFH of the same size and threshold voltage, keeping the instance name
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set name [$inst getName]
    if {[kept_out_of_scan $name]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # clock gates hold their registers' clocks open while shifting
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![kept_out_of_scan [$inst getName]]} {
      connect_pin $inst SE $scan_enable
      incr gates
    }
  }
  puts "scan: $swapped flops swapped, $gates clock gates on scan_en"
}

# chains by location
# Each domain gets chains in proportion to its registers. A domain's registers are cut
# into bands by height, one band a chain, and each chain runs east along the lower half of
# its band and back west along the upper half, so it starts and ends near the scan pins.
proc stitch_scan_chains {chain_count report} {
  set block [ord::get_db_block]
  set flops {cclk {} pclk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      error "scan: no clock controller reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
  }
  set cclk_count [llength [dict get $flops cclk]]
  set pclk_count [llength [dict get $flops pclk]]
  set cclk_chains [expr {round(double($chain_count) * $cclk_count / ($cclk_count + $pclk_count))}]
  set cclk_chains [expr {max(1, min($chain_count - 1, $cclk_chains))}]
  set chains_per_domain [list cclk $cclk_chains pclk [expr {$chain_count - $cclk_chains}]]

  set file [open $report w]
  set chain 0
  dict for {domain count} $chains_per_domain {
    set by_height [lsort -integer -index 2 [dict get $flops $domain]]
    set total [llength $by_height]
    for {set band 0} {$band < $count} {incr band} {
      set first [expr {$band * $total / $count}]
      set last [expr {($band + 1) * $total / $count - 1}]
      set middle [expr {($first + $last) / 2}]
      set order [concat \
        [lsort -integer -index 1 [lrange $by_height $first $middle]] \
        [lsort -integer -decreasing -index 1 [lrange $by_height [expr {$middle + 1}] $last]]]
      set order [lmap item $order {lindex $item 0}]

      # A chain must not end on a synchronizer's first stage, whose output feeds the next
      # stage alone.
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && [synchronizer_first_stage [lindex $order $end] $domain]} {
        incr end -1
      }
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
      }
      set net [$scan_in getNet]
      foreach inst $order {
        connect_pin $inst SI $net
        set net [output_net $inst QN]
      }
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set driver [net_driver [$scan_out getNet]]
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        connect_pin $driver A $net
      } else {
        $scan_out disconnect
        $scan_out connect $net
      }
      puts $file "chain $chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
      incr chain
    }
  }
  close $file

  # tie cells left without loads by the stitching
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm [expr {[$inst findITerm L] eq "NULL" ? "H" : "L"}]] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan: $chain chains, $cclk_count cclk and $pclk_count pclk flops"
}

# the cell that drives a pin's net, through buffers and inverters, with the cells passed
# Returns the first driver that is not a one-input buffer or inverter, and the cells on the way.
proc scan_source {iterm} {
  set passed {}
  set net [$iterm getNet]
  while {[set driver [net_driver $net]] ne ""} {
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [list $driver $passed]
    }
    lappend passed $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $passed]
}

# clock leaf and branch of a register
# The leaf is the net on its clock pin. The branch is the tree behind the nearest storage clock
# gate above it, or the register tree where no gate lies above it.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [net_driver $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [expr {[kept_out_of_scan [$driver getName]] ? "registers" : [$driver getName]}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return registers
    }
    set net [$input getNet]
  }
  return registers
}

# every scan hop, as a dict from the capturing flop to its launching flop and the cells between
# A chain's first flop has no launching flop.
proc scan_hops {} {
  set hops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_source [$inst findITerm SI]] launch passed
    if {$launch ne "" && ![string match SDFH* [[$launch getMaster] getName]]} {
      set launch ""
    }
    dict set hops $inst [list $launch $passed]
  }
  return $hops
}

# class of a hop: leaf (one leaf buffer), branch (two leaves of one branch) or across (two
# branches), from the capturing flop's and the launching flop's clock nets
proc hop_class {launch capture} {
  if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
    return leaf
  }
  if {[clock_branch $launch] eq [clock_branch $capture]} {
    return branch
  }
  return across
}

# hop classes and the hold buffers on them
# Hold buffers are counted by the name that repair_timing gives them (hold followed by a
# number). Those that lie on no SI hop are on functional paths.
proc hold_buffer_classes {} {
  set counts {leaf 0 branch 0 across 0 head 0}
  set buffers {leaf 0 branch 0 across 0 head 0 functional 0}
  set on_hops {}
  dict for {capture hop} [scan_hops] {
    lassign $hop launch passed
    set class [expr {$launch eq "" ? "head" : [hop_class $launch $capture]}]
    dict incr counts $class
    foreach cell $passed {
      if {[regexp {^hold\d+$} [$cell getName]]} {
        dict incr buffers $class
        dict set on_hops $cell 1
      }
    }
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    dict incr masters [[$inst getMaster] getName]
    if {![dict exists $on_hops $inst]} {
      dict incr buffers functional
    }
  }
  return [list $counts $buffers $masters]
}

proc print_hold_buffer_classes {title} {
  lassign [hold_buffer_classes] counts buffers masters
  puts "$title: SI hops [join [lmap {class count} $counts {string cat $class " " $count}] {, }]"
  puts "$title: hold buffers [join [lmap {class count} $buffers {string cat $class " " $count}] {, }], total [tcl::mathop::+ {*}[dict values $buffers]]"
  puts "$title: hold buffers by cell [join [lmap {master count} [lsort -stride 2 $masters] {string cat $master " " $count}] {, }]"
}

# chains in tree order
# Once the tree is built, each domain's flops are listed by a walk of its tree from the
# controller's clock mux. At each net the walk takes the sinks of that net as one group and then
# each subtree below it, in falling order of mean clock arrival, so that consecutive flops share
# a leaf where they can, leaves follow each other along their branch, and a hop from one leaf
# or branch to another runs from the later clock to the earlier one, which is safe for hold
# (shift has hundreds of ps of setup slack). Within a leaf the flops are visited nearest first.
# The walk is cut into the chains of 1.0's counts and lengths, and the chain ends keep the
# synchronizer rule. The scan ports, their buffers and each chain's domain stay.
proc tree_groups {net arrivals} {
  set sinks {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend children $output
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend children $output
      }
    }
  }
  set parts {}
  if {[llength $sinks]} {
    lappend parts [list [mean_arrival $sinks $arrivals] [list $sinks]]
  }
  foreach child $children {
    set groups [tree_groups $child $arrivals]
    if {[llength $groups]} {
      lappend parts [list [mean_arrival [concat {*}$groups] $arrivals] $groups]
    }
  }
  set groups {}
  foreach part [lsort -real -decreasing -index 0 $parts] {
    lappend groups {*}[lindex $part 1]
  }
  return $groups
}

proc mean_arrival {insts arrivals} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [dict get $arrivals $inst]}]
  }
  return [expr {$total / [llength $insts]}]
}

proc nearest_first {insts x y} {
  set order {}
  set left {}
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    lappend left [list $inst $ix $iy]
  }
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return [list $order $x $y]
}

# a load-free buffer or inverter off the clock, and its net, removed until none is left
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([$output getSigType] eq "CLOCK" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# roots: a dict from domain to the net of its controller's clock mux
proc order_chains_by_tree {chain_count roots report} {
  set block [ord::get_db_block]

  # each chain's domain and its scan_in net past the port buffer
  set chain_domain {}
  set head_net {}
  set hops [scan_hops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    dict set head_net $chain $net
    set first ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
      }
    }
    if {$first eq ""} {
      error "scan: scan_in\[$chain\] reaches no scan flop directly"
    }
    dict set chain_domain $chain [clock_domain $first]
  }

  # clock arrivals of the scan flops
  set arrivals {}
  set flops {cclk {} pclk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq ""} {
      error "scan: no clock arrival at [$inst getName]/CLK"
    }
    dict set arrivals $inst $arrival
    dict lappend flops [clock_domain $inst] $inst
  }

  set file [open $report w]
  puts $file "chain domain flops first last leaves leaf_hops branch_hops across_hops later_capture_hops worst_capture_later_ps"
  set totals {leaf 0 branch 0 across 0 later 0}
  dict for {domain root} $roots {
    set chains {}
    dict for {chain chain_dom} $chain_domain {
      if {$chain_dom eq $domain} {
        lappend chains $chain
      }
    }
    set groups [tree_groups $root $arrivals]
    set x 0
    set y 0
    set walk {}
    foreach group $groups {
      lassign [nearest_first $group $x $y] order x y
      lappend walk {*}$order
    }
    if {[llength $walk] != [llength [dict get $flops $domain]] || [llength [lsort -unique $walk]] != [llength $walk]} {
      error "scan: the $domain tree reaches [llength $walk] flops, not the [llength [dict get $flops $domain]] of the domain"
    }
    set total [llength $walk]
    set count [llength $chains]
    for {set band 0} {$band < $count} {incr band} {
      set chain [lindex $chains $band]
      set order [lrange $walk [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]

      # no chain ends on a synchronizer's first stage
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && [synchronizer_first_stage [lindex $order $end] $domain]} {
        incr end -1
      }
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

      set net [dict get $head_net $chain]
      foreach inst $order {
        connect_pin $inst SI $net
        set net [output_net $inst QN]
      }
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set driver [net_driver [$scan_out getNet]]
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        connect_pin $driver A $net
      } else {
        $scan_out disconnect
        $scan_out connect $net
      }

      # hops of the new order
      set class_count {leaf 0 branch 0 across 0}
      set later 0
      set worst 0.0
      for {set k 1} {$k < [llength $order]} {incr k} {
        set launch [lindex $order [expr {$k - 1}]]
        set capture [lindex $order $k]
        dict incr class_count [hop_class $launch $capture]
        set difference [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
        if {$difference > 0} {
          incr later
          set worst [expr {max($worst, $difference)}]
        }
      }
      set leaves [llength [lsort -unique [lmap inst $order {[$inst findITerm CLK] getNet}]]]
      puts $file [format "%d %s %d %s %s %d %d %d %d %d %.1f" $chain $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName] $leaves \
        [dict get $class_count leaf] [dict get $class_count branch] [dict get $class_count across] $later $worst]
      foreach class {leaf branch across} {
        dict incr totals $class [dict get $class_count $class]
      }
      dict incr totals later $later
    }
  }
  close $file
  set removed [remove_unloaded_buffers]
  puts "scan: chains reordered by the tree, hops on one leaf [dict get $totals leaf], across leaves of one branch [dict get $totals branch], across branches [dict get $totals across], [dict get $totals later] with the capturing clock later; $removed buffers left without loads removed"
}
