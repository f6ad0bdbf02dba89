set platform $::env(FLOW_HOME)/platforms/asap7
set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "all"}]

# kit liberty of one corner
proc read_kit_liberty {corner} {
  global platform
  set suffix [string toupper $corner]
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

# constraints read back on the hand-off netlist
# This step runs in OpenSTA alone, as a parent would read the views, so it uses no database.
if {$step eq "readback"} {
  set folder $::env(VIEWS_FOLDER)
  set mode $::env(VIEWS_MODE)
  suppress_msg 1212
  read_kit_liberty ss
  read_verilog $folder/niwot_toc.v
  link_design niwot_toc
  sta::redirect_string_begin
  set status [catch {read_sdc $folder/niwot_toc_$mode.sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status || [regexp -line {^.*(Warning|Error).*$} $log line]} {
    puts "SDC READBACK FAIL $mode: [expr {$status ? $message : $line}]"
    exit 1
  }

  # clock edges that a register pin samples on and that reach it
  # OpenSTA gives a register its clock (get_property clocks, check_setup -no_clock) even where
  # only the falling edge reaches it, as behind a clock gate whose enable is held at 1. The
  # clock arrivals at the pin are read instead.
  proc clock_edges {pin} {
    set sampled {}
    set clocked {}
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup recovery}} {
          foreach arc [$edge timing_arcs] {
            lappend sampled [$arc from_edge_name]
          }
        }
      }
      $edges finish
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
            lappend clocked $transition
          }
        }
        $paths finish
      }
    }
    return [list [lsort -unique $sampled] [lsort -unique $clocked]]
  }

  set failures {}
  set status [catch {
    # registers without a clock
    # The path iterators read arrivals without updating the timing, so it is updated first.
    report_worst_slack -max
    set registers [llength [all_registers -cells]]
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
      lassign [clock_edges $pin] sampled clocked
      set missing [lmap edge $sampled {expr {$edge in $clocked ? [continue] : $edge}}]
      if {![llength $sampled] || [llength $missing]} {
        lappend unclocked [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set unclocked [lsort -unique -dictionary $unclocked]
    if {!$registers} {
      lappend failures "no registers in niwot_toc.v"
    }
    if {[llength $unclocked]} {
      lappend failures "[llength $unclocked] registers without a clock, first [lindex $unclocked 0]"
    }

    # register inputs timed or held constant
    # A pin held at 0 or 1, by a tie cell or by the mode's case values, has nothing to time and
    # passes. Shift must time the scan pins (SI, SE) and the other modes every pin but those,
    # because SE is held at 0 there and the cell then turns off its SI checks.
    set timed 0
    set constant {}
    set untimed {}
    foreach pin [all_registers -data_pins] {
      set scan [expr {[get_property $pin lib_pin_name] in {SI SE}}]
      if {$mode eq "shift" ? !$scan : $scan} continue
      set slack [get_property $pin slack_max]
      set value [sta::pin_sim_logic_value $pin]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr timed
      } elseif {$value in {0 1}} {
        lappend constant "[get_full_name $pin] $value"
      } else {
        lappend untimed [get_full_name $pin]
      }
    }
    set untimed [lsort -dictionary $untimed]
    if {!$timed} {
      lappend failures "no register input is timed"
    }
    if {[llength $untimed]} {
      lappend failures "[llength $untimed] register inputs not timed, first [lindex $untimed 0]"
    }
    foreach pin [lsort -dictionary $constant] {
      puts "held constant: $pin"
    }

    # endpoints as check_setup finds them
    sta::redirect_string_begin
    set setup_failed [catch {check_setup -verbose -no_clock -unconstrained_endpoints} message]
    set report [sta::redirect_string_end]
    if {$setup_failed} {
      error $message
    }
    set found {}
    foreach line [split $report \n] {
      if {[regexp {^Warning: There (?:is|are) (\d+) (.+?)\.$} $line -> count what]} {
        dict set found $what [list $count]
      } elseif {[dict size $found] && [regexp {^\s+(\S+)$} $line -> item]} {
        dict lappend found $what $item
      } elseif {[string trim $line] ne ""} {
        lappend failures "check_setup gave a line not understood: $line"
      }
    }
    dict for {what items} $found {
      lappend failures "check_setup: [lindex $items 0] $what, first [lindex [lsort -dictionary [lrange $items 1 end]] 0]"
    }
  } error]
  if {$status} {
    lappend failures "the register check did not run: $error"
  }
  foreach reason $failures {
    puts "SDC READBACK FAIL $mode: $reason"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "SDC READBACK PASS $mode: $registers registers clocked, $timed inputs timed, [llength $constant] held constant"
  exit
}

set out $::env(FLOW_OUT)
set views $out/views
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$out/7_final.odb"}]
foreach corner {ss ff} {
  set variable VIEWS_SPEF_[string toupper $corner]
  set parasitics($corner) [expr {[info exists ::env($variable)] ? $::env($variable) : "$out/final_$corner.spef"}]
}
set modes {func shift capture}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
suppress_message STA 1212

# timing model of one mode at one corner
# With both corners loaded the fast view takes the slow clock-to-output, so each model is
# written in a session of its own that reads one corner only, without the common setup.
if {$step eq "liberty"} {
  set corner $::env(VIEWS_CORNER)
  set mode $::env(VIEWS_MODE)
  read_db $database
  read_kit_liberty $corner

  # The model is timed without the constraints' driving cells, because it would count the
  # clock port's driver into every arc.
  set ::clock_tree_built 1
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  read_sdc constraints/$mode.sdc

  # test_mode is static in func, so its paths are cut here. The bound in the constraints
  # would otherwise give the model setup arcs from it to cclk and pclk.
  if {$mode eq "func"} {
    set_false_path -from [get_ports test_mode]
  }
  set_propagated_clock [all_clocks]
  read_spef $parasitics($corner)
  set model $views/niwot_toc_${mode}_$corner.lib
  write_timing_model -library_name niwot_toc_${mode}_$corner -cell_name niwot_toc $model

  # supply pins and area
  # The model lists VDD and VSS as signal inputs and gives the cells' area without its
  # semicolon, so both are rewritten: supply pins as pg_pin, and the area as the outline's.
  set file [open $model]
  set text [read $file]
  close $file
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  set die [[ord::get_db_block] getDieArea]
  set area [expr {[$die dx] * [$die dy] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
  set count [regsub {\n(\s*)area : [0-9.]+\s*\n} $text [format "\n\\1area : %.3f;\n" $area] text]
  set maps ""
  foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0] {
    incr count [regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text \
      "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]
    append maps "  voltage_map ($name, $level);\n"
  }
  incr count [regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$maps" text]
  if {$count != 4} {
    puts "the model's supply pins, area or voltage were not found"
    exit 1
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  exit
}

# constraints of one mode as plain values
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  source [file dirname [info script]]/common.tcl
  set ::clock_tree_built 1
  load_design $database constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner ss $parasitics(ss)
  read_spef -corner ff $parasitics(ff)
  set constraints $views/niwot_toc_$mode.sdc
  write_sdc -no_timestamp $constraints

  # write_sdc gives its values in the kit's units without naming them, which a parent working
  # in ns would misread.
  set file [open $constraints]
  set text [read $file]
  close $file
  if {![regsub -line {^current_design niwot_toc$} $text "&\nset_units -time ps -capacitance fF" text]} {
    puts "no current_design line in $constraints"
    exit 1
  }
  set file [open $constraints w]
  puts -nonewline $file $text
  close $file
  exit
}

file delete -force $views
file mkdir $views $out/reports
set failed {}

# copies of the signed-off layout and parasitics
foreach {source target} [list $out/final.gds niwot_toc.gds $parasitics(ss) niwot_toc_ss.spef $parasitics(ff) niwot_toc_ff.spef] {
  if {[file exists $source]} {
    file copy $source $views/$target
  }
}

read_db $database
set block [ord::get_db_block]

# abstract
# The obstructions cover the whole outline up to M8. M9 is left open along the supply straps,
# which are the block's VDD and VSS pins, so that the parent can drop its vias on them.
write_abstract_lef -bloat_occupied_layers $views/niwot_toc.lef
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
set straps {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend failed "niwot_toc.lef: the block has no $name pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDX] > [$box getDY]} {
        lappend failed "niwot_toc.lef: $name pin at ([$box xMin] [$box yMin]) on M9 is not a vertical strap"
        continue
      }
      lappend straps [list \
        [expr {([$box xMin] - [$die xMin]) / $units}] [expr {([$box yMin] - [$die yMin]) / $units}] \
        [expr {([$box xMax] - [$die xMin]) / $units}] [expr {([$box yMax] - [$die yMin]) / $units}]]
    }
  }
}
if {![llength $straps]} {
  lappend failed "niwot_toc.lef: no supply pin on M9"
}

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append obstructions "    LAYER $layer ;\n" [format "      RECT 0.000 0.000 %.3f %.3f ;\n" $width $height]
}
append obstructions "    LAYER M9 ;\n"
set left 0.0
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap x0 y0 x1 y1
  foreach {a b c d} [list $left 0 $x0 $height $x0 0 $x1 $y0 $x0 $y1 $x1 $height] {
    if {$c > $a && $d > $b} {
      append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" $a $b $c $d]
    }
  }
  set left [expr {max($left, $x1)}]
}
if {$width > $left} {
  append obstructions [format "      RECT %.3f 0.000 %.3f %.3f ;\n" $left $width $height]
}
append obstructions "  END\n"

set file [open $views/niwot_toc.lef]
set abstract [read $file]
close $file
if {[regsub {\n  OBS\n.*?\n  END\n(END niwot_toc)} $abstract "\n$obstructions\\1" abstract]} {
  set file [open $views/niwot_toc.lef w]
  puts -nonewline $file $abstract
  close $file
} else {
  lappend failed "niwot_toc.lef: no obstruction section to replace"
}

# netlists with and without supply pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/niwot_toc.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/niwot_toc_pg.v

# sessions of their own
# Each step runs this script again, so a failed step leaves its log and the others still run.
# A constraint or parasitic that matches nothing fails the step, except STA-1111, which is the
# kit's fast and slow Liberty differing in a few arcs.
set script [file normalize [info script]]
proc session {log tool args} {
  global script failed
  set status [catch {exec env {*}$args {*}$tool $script > $log 2>@1}]
  set file [open $log]
  set text [read $file]
  close $file
  if {$status} {
    lappend failed "[file tail $log] ended in an error"
    return 0
  }
  if {[regexp -line {^\[WARNING STA-(?!1111\])\d+\] .*(not found|no valid objects).*$} $text line]} {
    lappend failed "[file tail $log]: $line"
    return 0
  }
  return 1
}

foreach mode $modes {
  session $out/reports/views_sdc_$mode.log {openroad -exit -no_init} VIEWS_STEP=sdc VIEWS_MODE=$mode
  foreach corner {ss ff} {
    session $out/reports/views_${mode}_$corner.log {openroad -exit -no_init} VIEWS_STEP=liberty VIEWS_MODE=$mode VIEWS_CORNER=$corner
  }
}

# plain constraints
foreach mode $modes {
  set name $views/niwot_toc_$mode.sdc
  if {![file exists $name]} continue
  set file [open $name]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s|/opt/} $text line]} {
    lappend failed "[file tail $name] still refers to an installed script: $line"
  }
  set log_name $out/reports/views_readback_$mode.log
  session $log_name {sta -no_init -exit} VIEWS_STEP=readback VIEWS_FOLDER=$views VIEWS_MODE=$mode
  set file [open $log_name]
  set log [read $file]
  close $file
  set reasons [regexp -all -line -inline "^SDC READBACK FAIL $mode: (.*)\$" $log]
  foreach {line reason} $reasons {
    lappend failed "[file tail $name]: $reason"
  }
  if {![llength $reasons] && ![regexp -line "^SDC READBACK PASS $mode: " $log]} {
    lappend failed "[file tail $name] did not read back cleanly, see $log_name"
  }
}

# capture against func
# Capture differs from func only in its case values, so its models are handed off only where
# one of their arcs differs from the func model of the same corner.
proc pin_texts {name} {
  set file [open $name]
  set text [read $file]
  close $file
  set text [string range $text [string first "cell (" $text] end]
  set starts [lmap pair [regexp -all -indices -inline {\n\s*pin\("[^"]+"\)} $text] {lindex $pair 0}]
  set texts {}
  foreach start $starts end [concat [lrange $starts 1 end] [string length $text]] {
    set block [string range $text $start [expr {$end - 1}]]
    regexp {pin\("([^"]+)"\)} $block -> pin
    dict set texts $pin $block
  }
  return $texts
}

set comparison {}
set capture_differs 0
foreach corner {ss ff} {
  set func_model $views/niwot_toc_func_$corner.lib
  set capture_model $views/niwot_toc_capture_$corner.lib
  if {![file exists $func_model] || ![file exists $capture_model]} {
    lappend failed "capture and func at $corner can't be compared, a model is missing"
    set capture_differs 1
    continue
  }
  set func_pins [pin_texts $func_model]
  set capture_pins [pin_texts $capture_model]
  set differing 0
  foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $func_pins] [dict keys $capture_pins]]]] {
    if {![dict exists $func_pins $pin] || ![dict exists $capture_pins $pin]} {
      lappend comparison "$corner $pin: in one model only"
      incr differing
      continue
    }
    set func_text [dict get $func_pins $pin]
    set capture_text [dict get $capture_pins $pin]
    if {$func_text eq $capture_text} continue
    incr differing
    set number {-?[0-9]+\.[0-9]+}
    if {[regsub -all -- $number $func_text #] ne [regsub -all -- $number $capture_text #]} {
      lappend comparison "$corner $pin: arcs differ"
      continue
    }
    set func_values [regexp -all -inline -- $number $func_text]
    set capture_values [regexp -all -inline -- $number $capture_text]
    set most 0.0
    foreach a $func_values b $capture_values {
      set most [expr {max($most, abs($a - $b))}]
    }
    lappend comparison [format "%s %s: values differ by up to %.3f ps" $corner $pin $most]
  }
  lappend comparison "$corner: $differing of [dict size $func_pins] pins differ between capture and func"
  if {$differing} {
    set capture_differs 1
  }
}
if {!$capture_differs} {
  lappend comparison "capture models not handed off, func covers capture"
  file delete $views/niwot_toc_capture_ss.lib $views/niwot_toc_capture_ff.lib
}
set file [open $out/reports/views_capture.txt w]
puts $file [join $comparison \n]
close $file
puts [join $comparison \n]

# every view present and not empty
set expected {niwot_toc.gds niwot_toc.lef niwot_toc.v niwot_toc_pg.v niwot_toc_ss.spef niwot_toc_ff.spef}
foreach mode $modes {
  lappend expected niwot_toc_$mode.sdc
  if {$mode ne "capture" || $capture_differs} {
    lappend expected niwot_toc_${mode}_ss.lib niwot_toc_${mode}_ff.lib
  }
}
foreach name $expected {
  if {![file exists $views/$name]} {
    lappend failed "$name was not written"
  } elseif {[file size $views/$name] == 0} {
    lappend failed "$name is empty"
  }
}

foreach reason $failed {
  puts "VIEWS FAIL $reason"
}
if {[llength $failed]} {
  exit 1
}
puts "VIEWS DONE [llength $expected] files in $views"
