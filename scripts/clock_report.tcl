set out $::env(FLOW_OUT)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "7_final"}]
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out/reports"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]
set report_file $reports/${stage}_clock.txt

# one session per mode
# A session holds one set of constraints, so the script runs itself once for each mode.
if {![info exists ::env(CLOCK_MODE)]} {
  file mkdir $reports
  set report [open $report_file w]
  puts $report "clock tree of $stage, insertion limit $insertion_limit ps at ss, skew limit $skew_limit ps, times in ps"
  close $report
  set failed {}
  foreach mode {func capture shift} {
    set status [catch {exec env CLOCK_MODE=$mode openroad -exit -no_init [info script] 2>@1} log]
    if {$status || ![regexp {clock report done} $log]} {
      lappend failed $mode
      puts [join [lrange [split $log \n] end-5 end] \n]
    }
  }
  set report [open $report_file]
  puts [read $report]
  close $report
  if {[llength $failed]} {
    puts "CLOCK REPORT FAIL in [join $failed {, }], see $report_file"
    exit 1
  }
  puts "CLOCK REPORT PASS"
  exit 0
}

set mode $::env(CLOCK_MODE)
source flow/common.tcl
set ::clock_tree_built 1
load_design $out/$stage.odb constraints/$mode.sdc

set_propagated_clock [all_clocks]

# parasitics
if {$stage eq "7_final"} {
  foreach corner {ss ff} {
    read_spef -corner $corner $out/final_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# clock slew limits from the constraints as read
set sdc_copy $reports/${stage}_clock_$mode.sdc
write_sdc $sdc_copy
set slew_limit {}
set sdc [open $sdc_copy]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{(\S+)\}\]} $line -> limit clock]} {
    dict set slew_limit $clock $limit
  }
}
close $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}
set lines [list "" "mode $mode"]

# tree cells and pins, from each clock port to the registers and macros
set tree_pins {}
set tree_cells {}
foreach port {cclk pclk scan_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend tree_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      lappend tree_pins $pin
      if {[[$inst getMaster] isBlock] || [get_property [get_pins $pin] is_register_clock]} continue
      if {[dict exists $tree_cells $inst]} continue
      dict set tree_cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set other_vt {}
foreach inst [dict keys $tree_cells] {
  if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    lappend other_vt "[$inst getName] ([[$inst getMaster] getName])"
  }
}
lappend lines "tree cells [dict size $tree_cells], not SLVT [llength $other_vt]"
if {[llength $other_vt]} {
  lappend failures "tree cells not SLVT: [join [lrange $other_vt 0 9] {, }]"
}

# late rising arrival per sink and corner
proc arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
      dict set found $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# In shift only scan_clk passes the controllers' muxes.
set domains [expr {$mode eq "shift" ? {scan_clk} : {cclk pclk}}]
foreach clock $domains {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set times [arrivals $pin $clock]
    if {![dict size $times]} continue
    if {$cell in $macro_masters} {
      lappend macros $times
    } else {
      lappend registers $times
    }
  }
  if {![llength $registers]} {
    lappend failures "$clock reaches no register in $mode"
    continue
  }
  foreach corner {ss ff} {
    set register_times [lmap times $registers {dict get $times $corner}]
    set macro_times [lmap times $macros {dict get $times $corner}]
    set all_times [concat $register_times $macro_times]
    set earliest [tcl::mathfunc::min {*}$register_times]
    set latest [tcl::mathfunc::max {*}$register_times]
    set insertion [tcl::mathfunc::max {*}$all_times]
    set skew [expr {$latest - $earliest}]
    set macro_range [expr {[llength $macro_times] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] : "none"}]
    lappend lines [format "%-8s %-3s registers %6d  macros %2d  arrival %6.1f to %6.1f  insertion %6.1f  skew %5.1f  macros at %s" \
      $clock $corner [llength $register_times] [llength $macro_times] $earliest $latest $insertion $skew $macro_range]
    if {$clock ne "scan_clk" && $corner eq "ss" && $insertion > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps at ss in %s, over %s ps" $clock $insertion $mode $insertion_limit]
    }
    if {$clock ne "scan_clk" && $skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps at %s in %s, over %s ps" $clock $skew $corner $mode $skew_limit]
    }
  }
}

# trunk of each tree, up to the first cell with more than one load
foreach clock {cclk pclk} {
  if {$mode eq "shift"} break
  set net ""
  foreach inst [dict keys $tree_cells] {
    if {[string match u_${clock}_occ* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
    }
  }
  if {$net eq ""} {
    lappend failures "no controller gate found on the $clock tree"
    continue
  }
  set trunk {}
  for {set step 0} {$step < 64} {incr step} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] x y
    lappend trunk [format "%s (%.1f, %.1f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} break
    set net [$output getNet]
  }
  lappend lines "$clock trunk in um: [join $trunk {, }]"
}
lappend lines [format "core center (%.1f, %.1f) um" \
  [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]

# slew at every tree pin
if {![dict size $slew_limit]} {
  lappend lines "clock slew not limited by the constraints"
} else {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set worst 0
    set worst_pin ""
    set over 0
    foreach name [lsort -unique $tree_pins] {
      set pin [get_pins $name]
      set limits [lmap clock [get_property $pin clocks] {dict get $slew_limit [get_name $clock]}]
      if {![llength $limits]} continue
      set limit [tcl::mathfunc::min {*}$limits]
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge [list $scene] max 0 2]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
          }
          if {$slew > $limit} {
            incr over
            if {$over <= 10} {
              lappend failures "clock slew $slew ps at $name at $corner in $mode, over $limit ps"
            }
          }
        }
      }
    }
    lappend lines [format "clock slew at %s: %d tree pins, worst %.1f ps at %s, %d over the limit" $corner [llength [lsort -unique $tree_pins]] $worst $worst_pin $over]
  }
}

foreach failure $failures {
  lappend lines "FAIL $failure"
}
set report [open $report_file a]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  error "clock report: [llength $failures] failures in $mode"
}
puts "clock report done"
