# picture of the ECO layout with the cells that the ECO added ringed in magenta
# The batch picture cannot highlight a selection, so the rings are drawn afterwards with
# ImageMagick, from the cells' places in the die.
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

set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($units)}]
set y0 [expr {[$die yMin] / double($units)}]
set x1 [expr {[$die xMax] / double($units)}]
set y1 [expr {[$die yMax] / double($units)}]
set ::env(QT_QPA_PLATFORM) offscreen
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.12 $eco/7_final_plain.png

set width [exec identify -format %w $eco/7_final_plain.png]
set height [exec identify -format %h $eco/7_final_plain.png]
set handle [open $eco/reports/8_eco_cells.txt]
set rings {}
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] ne "added"} continue
  set inst [$block findInst [lindex $line 2]]
  if {$inst eq "NULL"} {
    error "added cell [lindex $line 2] is not in $eco/7_final.odb"
  }
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $units - $x0) / ($x1 - $x0) * $width}]
  set y [expr {($y1 - ([$box yMin] + [$box yMax]) / 2.0 / $units) / ($y1 - $y0) * $height}]
  lappend rings -draw [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 6}] $y]
}
close $handle
if {[llength $rings] == 0} {
  error "no added cell in $eco/reports/8_eco_cells.txt"
}
exec convert $eco/7_final_plain.png -fill none -stroke magenta -strokewidth 2 {*}$rings $eco/7_final_eco.png
puts "ECO PICTURE: [expr {[llength $rings] / 2}] added cells ringed in $eco/7_final_eco.png"
