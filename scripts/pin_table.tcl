set database [expr {[info exists ::env(PIN_DATABASE)] ? $::env(PIN_DATABASE) : "build/flow/2_floorplan.odb"}]
if {![file exists $database]} {
  error "pin table: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

proc rst_table {title header rows} {
  set widths [lmap text $header {string length $text}]
  foreach row $rows {
    set widths [lmap width $widths text $row {expr {max($width, [string length $text])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list ".. table:: $title" "" "   $rule"]
  foreach row [concat [list $header] [list rule] $rows] {
    if {$row eq "rule"} {
      lappend lines "   $rule"
      continue
    }
    lappend lines "   [string trimright [join [lmap width $widths text $row {format %-${width}s $text}] {  }]]"
  }
  lappend lines "   $rule" ""
  return [join $lines \n]
}

# signal pins by bus, supply pins by net
set groups {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      error "pin table: $name is not placed"
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "pin table: $name has no shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $boxes
    continue
  }
  if {[llength $boxes] != 1} {
    error "pin table: $name has [llength $boxes] shapes, one expected"
  }

  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    error "pin table: $name is not on the die edge"
  }
  if {$edge in {north south}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set bus $name
  set index 0
  regexp {^(.*)\[(\d+)\]$} $name -> bus index
  set key [list $edge $bus]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create direction [string tolower [$bterm getIoType]] \
      bits 0 top 0 indexed [expr {$bus ne $name}] layers {} first $position last $position]
  }
  dict with groups $key {
    incr bits
    set top [expr {max($top, $index)}]
    if {[[$box getTechLayer] getName] ni $layers} {
      lappend layers [[$box getTechLayer] getName]
    }
    set first [expr {min($first, $position)}]
    set last [expr {max($last, $position)}]
  }
}

# rows by edge, each edge from its southwest end
set edge_order {north west south east}
set rows {}
dict for {key group} $groups {
  lassign $key edge bus
  dict with group {
    set label [expr {$indexed ? "``$bus\[$top:0\]``" : "``$bus``"}]
    if {$indexed && $top + 1 != $bits} {
      error "pin table: $bus has $bits bits on the $edge edge, not $top down to 0"
    }
    lappend rows [list [lsearch $edge_order $edge] $first $edge $label $direction $bits \
      [join [lsort $layers] ", "] [microns $first] [microns $last]]
  }
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
puts [rst_table "Signal pins, positions in um along the edge from its southwest end" \
  {Edge Pin Direction Bits Layers First Last} [lmap row $rows {lrange $row 2 end}]]

# supply straps
set rows {}
foreach name [lsort [dict keys $supplies]] {
  set boxes [dict get $supplies $name]
  set box [lindex $boxes 0]
  set vertical [expr {[$box getDY] > [$box getDX]}]
  set centers [lsort -integer [lmap box $boxes {
    expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
  }]]
  set pitch [expr {[llength $centers] > 1 ? [lindex $centers 1] - [lindex $centers 0] : 0}]
  set axis [expr {$vertical ? "x" : "y"}]
  set along [expr {$vertical ? "y [microns [$box yMin]] to [microns [$box yMax]]" : "x [microns [$box xMin]] to [microns [$box xMax]]"}]
  lappend rows [list "``$name``" [join [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]] ", "] \
    [llength $boxes] [microns [expr {$vertical ? [$box getDX] : [$box getDY]}]] \
    "$axis [microns [lindex $centers 0]] to [microns [lindex $centers end]]" [microns $pitch] $along]
}
puts [rst_table "Supply pins, in um" {Pin Layer Straps Width Centers Pitch Length} $rows]
