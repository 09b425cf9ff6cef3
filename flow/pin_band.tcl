# PIN EDGE BAND
# A wire of this level on the M5 track beside a south pin broke the spacing of
# the top's wire that ends on the pin (Metal Spacing on all four partitions of
# a top). While the router runs, only the pins' and straps' own tracks stay
# open on M5 along the edge. The obstructions are taken out again after each
# route, so the abstract shows the wires alone.
proc add_pin_edge_band {} {
  if {![info exists ::PIN_EDGE_BAND]} {
    return {}
  }
  set block [ord::get_db_block]
  set pin_layer [[ord::get_db_tech] findLayer $::PIN_LAYER_VER]
  # An obstruction counts as wide metal, so wires keep the wide spacing from it.
  set spacing [$pin_layer getSpacing [ord::microns_to_dbu 1.0] 0]
  set die [$block getDieArea]
  set band_top [expr {[$die yMin] + [ord::microns_to_dbu $::PIN_EDGE_BAND]}]
  set columns {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer && [$box yMin] == [$die yMin]} {
          lappend columns [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $pin_layer && [$box yMin] < $band_top} {
          lappend columns [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
      }
    }
  }
  set obstructions {}
  set from [$die xMin]
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column left right
    if {$left > $from} {
      lappend obstructions [odb::dbObstruction_create $block $pin_layer $from [$die yMin] $left $band_top]
    }
    set from [expr {max($from, $right)}]
  }
  if {$from < [$die xMax]} {
    lappend obstructions [odb::dbObstruction_create $block $pin_layer $from [$die yMin] [$die xMax] $band_top]
  }
  puts "pin edge band: [llength $columns] pin and strap tracks open, [llength $obstructions] obstructions on $::PIN_LAYER_VER"
  return $obstructions
}

proc remove_pin_edge_band {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
