# picture of the routed layout
# Drawn in a session of its own, since the supply straps and the M9 supply pins, which cover
# the cells and signal wires in a batch picture, are dropped from that session before it is drawn.
if {[info exists ::env(FINAL_PICTURE)]} {
  read_db $::env(FLOW_OUT)/7_final.odb
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -resolution 0.12 $::env(FLOW_OUT)/7_final.png
  exit
}

source [file dirname [info script]]/common.tcl

# The routed database is 6_drt, or 6_eco where the ECO stage has run on it.
set routed [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "6_drt"}]
set ::clock_tree_built 1
load_design $out/$routed.odb constraints/flow.sdc
set_propagated_clock [all_clocks]
file mkdir $out/reports

# net names
# insert_buffer can give a buffer and its output net the same name, which a Verilog netlist
# can't hold, so such a net takes a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# fill
# Plain fillers only, because decap cells placed after routing can break spacing to wires. Each
# threshold voltage has its own implant, so every gap takes a filler of its neighbours' flavor.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement
global_connect

# database, def and netlist
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/7_final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
exec env FINAL_PICTURE=1 openroad -exit -no_init [info script] > $out/reports/7_final_picture.log 2>@1

# gds
# The kit's technology file for KLayout names its LEF relative to the DEF's folder, so a copy
# with absolute paths is written here, or the streamed vias would be lost.
set lyt [open $platform/KLayout/asap7.lyt]
set technology [read $lyt]
close $lyt
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeregfile_128x64.lef
set lef_files [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_files technology
set lyt [open $out/niwot_toc.lyt w]
puts -nonewline $lyt $technology
close $lyt

# The register file has no layout in the kit, so its cell is allowed to stay empty.
set gds_files [join [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}] " "]
exec env GDS_ALLOW_EMPTY=fakeregfile.* klayout -zz \
  -rd design_name=niwot_toc \
  -rd in_def=$out/final.def \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$out/final.gds \
  -rd tech_file=$out/niwot_toc.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py > $out/reports/7_final_gds.log 2>@1

# parasitics per corner
# The kit has one set of extraction rules, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final_ss.spef
if {![file exists $out/final_ss.spef]} {
  error "extraction wrote no parasitics"
}
file copy -force $out/final_ss.spef $out/final_ff.spef
read_spef -corner ss $out/final_ss.spef
read_spef -corner ff $out/final_ff.spef
report_worst_slack -max
report_worst_slack -min
report_tns
