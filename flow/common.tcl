set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
suppress_message STA 1212

# slow and fast corners
# The register file has only a typical view, which serves both corners; the constraints
# give it a wider derate for that.
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

proc load_design {checkpoint sdc} {
  global platform

  # netlist or database
  if {[file extension $checkpoint] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_verilog $checkpoint
    link_design niwot_toc
  } else {
    read_db $checkpoint
  }
  read_sdc $sdc

  # cells kept out of repair
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

  # parasitics
  # The platform gives M8 and M9 no resistance, which stops grid analysis, so they get
  # the extraction rules' values.
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # clock wires
  # The platform's clock RC is 51 ohm/um. The trunks and upper levels of the tree run on M5
  # and above, so every stage that estimates clock wires takes M5's RC, the tree's own model.
  set_wire_rc -clock -layer M5
}

# hold slack of every endpoint, the worst over the corners loaded, to compare stages
proc write_hold_slacks {file} {
  set handle [open $file w]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e6} {
      puts $handle "[get_full_name $pin] $slack"
    }
  }
  close $handle
}

# The gap from the slacks in a file written at an earlier step to the slacks now, over the
# endpoints that were under 30 ps there: how far the estimate there was above the one here.
proc hold_gap {file title} {
  set earlier {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2 && [lindex $line 1] < 30} {
      dict set earlier [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  set gaps {}
  set under 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {![dict exists $earlier $name]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e6} continue
    lappend gaps [expr {[dict get $earlier $name] - $slack}]
    if {$slack < 0} {
      incr under
    }
  }
  if {![llength $gaps]} {
    error "hold gap $title: no endpoint under 30 ps in $file is timed here"
  }
  set gaps [lsort -real $gaps]
  set count [llength $gaps]
  set mean [expr {[tcl::mathop::+ {*}$gaps] / $count}]
  puts [format "hold gap %s: %d endpoints under 30 ps before, estimate above this one by %.2f ps at most, %.2f ps at the 99th percentile, %.2f ps on mean; %d now under zero" \
    $title $count [lindex $gaps end] [lindex $gaps [expr {int(0.99 * ($count - 1))}]] $mean $under]
  return [lindex $gaps end]
}
