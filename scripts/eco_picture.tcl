# picture of the ECO layout with the cells that the ECO added highlighted
set eco $::env(ECO_OUT)
read_db $eco/7_final.odb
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

set handle [open $eco/reports/8_eco_cells.txt]
set added 0
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "added"} {
    select -type Inst -name "^[string map {. \\. [ \\[ ] \\] \\ {}} [lindex $line 2]]\$" -highlight 0
    incr added
  }
}
close $handle
if {$added == 0} {
  error "no added cell in $eco/reports/8_eco_cells.txt"
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.12 $eco/7_final_eco.png
puts "ECO PICTURE: $added added cells highlighted"
