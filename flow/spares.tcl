set block [ord::get_db_block]
if {![info exists SPARE_CELLS]} {
  error "$DESIGN has no spare cell settings"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# STRIP
# The strip runs under the partitions. Its south row holds the staging RAMs
# and the output buffer halves, with rows of logic in the gaps between them,
# and a band of rows above them runs the whole width.
set strip_top [um [[$block getCoreArea] yMax]]
set staging {}
set south {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $BLOCKS} {
    set strip_top [expr {min($strip_top, [um [[$inst getBBox] yMin]] - $MACRO_HALO)}]
  } elseif {$master in $SRAM_MASTERS} {
    lappend south $inst
    if {$master eq $SPARE_STAGING_MASTER} {
      lappend staging $inst
    }
  }
}
set staging [by_name $staging]
set south [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south]
set band_bottom 0.0
foreach inst $south {
  set band_bottom [expr {max($band_bottom, [um [[$inst getBBox] yMax]] + $MACRO_HALO)}]
}
puts [format "spares: strip up to y %.2f um, band above the RAMs from y %.2f um" $strip_top $band_bottom]

# Gaps between the south macros, with the macro on either side
set gaps {}
set west [um [[$block getCoreArea] xMin]]
set left_macro ""
foreach inst [concat $south [list ""]] {
  set east [expr {$inst eq "" ? [um [[$block getCoreArea] xMax]] : [um [[$inst getBBox] xMin]]}]
  lappend gaps [list $west $east $left_macro $inst]
  if {$inst ne ""} {
    set west [um [[$inst getBBox] xMax]]
    set left_macro $inst
  }
}

# KEEP-OUTS
# M6 over the staging strip closed on a local margin at RAM 2's edges, so no
# spare stands in the half of the formatter's gap next to that RAM, nor in
# the bottom rows beside the RAMs named in the settings.
set keepouts {}
set gap_ram [lindex $staging $SPARE_GAP_RAM]
foreach gap $gaps {
  lassign $gap x0 x1 left right
  if {$right eq $gap_ram} {
    set gap_keepout [list [expr {($x0 + $x1) / 2}] 0.0 $x1 $band_bottom]
    lappend keepouts $gap_keepout
  }
  foreach index $SPARE_KEEPOUT_RAMS {
    set ram [lindex $staging $index]
    if {$left eq $ram || $right eq $ram} {
      lappend keepouts [list $x0 0.0 $x1 $SPARE_KEEPOUT_HEIGHT]
    }
  }
}
set keepouts [lsort -unique $keepouts]
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  puts [format "spares: keep-out x %.2f to %.2f, y %.2f to %.2f um" $x0 $x1 $y0 $y1]
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# ROWS
# Each strip row keeps its free stretches. Taps and keep-outs are taken out
# at the start, and each spare takes its own width and a site either side.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] > $strip_top} {
    continue
  }
  lassign [box_um $box] x0 y0 x1 y1
  set taken {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$y1 > $ky0 && $y0 < $ky1} {
      lappend taken [list $kx0 $kx1]
    }
  }
  lappend rows [dict create row $row x0 $x0 x1 $x1 y [expr {($y0 + $y1) / 2}] ybottom $y0 \
    site [um [[$row getSite] getWidth]] taken $taken]
}
set rows [lsort -command {apply {{a b} {expr {[dict get $a y] < [dict get $b y] ? -1 : [dict get $a y] > [dict get $b y]}}}} $rows]
set rows_at [dict create]
for {set i 0} {$i < [llength $rows]} {incr i} {
  dict lappend rows_at [format %.3f [dict get [lindex $rows $i] ybottom]] $i
}
puts "spares: [llength $rows] rows in the strip"

set fixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$y1 > $strip_top} {
    continue
  }
  set key [format %.3f $y0]
  if {![dict exists $rows_at $key]} {
    continue
  }
  foreach i [dict get $rows_at $key] {
    set row [lindex $rows $i]
    if {$x1 > [dict get $row x0] && $x0 < [dict get $row x1]} {
      dict lappend row taken [list $x0 $x1]
      lset rows $i $row
      incr fixed
      break
    }
  }
}
puts "spares: $fixed fixed cells in the strip rows"

# The free site nearest to a point for a cell of the given width, as
# {row index, x}
proc free_site {width x y} {
  set best {}
  set best_distance 1e9
  for {set i 0} {$i < [llength $::rows]} {incr i} {
    set row [lindex $::rows $i]
    set dy [expr {abs([dict get $row y] - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set site [dict get $row site]
    set row_x0 [dict get $row x0]
    set pad [expr {$::SPARE_PAD_SITES * $site}]
    set from $row_x0
    foreach span [concat [lsort -real -index 0 [dict get $row taken]] [list [list [dict get $row x1] [dict get $row x1]]]] {
      lassign $span taken_x0 taken_x1
      set lo [expr {$row_x0 + ceil(($from + $pad - $row_x0) / $site - 1e-6) * $site}]
      set end [expr {min($taken_x0 - $pad, [dict get $row x1])}]
      set hi [expr {$row_x0 + floor(($end - $width - $row_x0) / $site + 1e-6) * $site}]
      if {$hi >= $lo} {
        set cell_x [expr {$row_x0 + round((min(max($x - $width / 2, $lo), $hi) - $row_x0) / $site) * $site}]
        set cell_x [expr {min(max($cell_x, $lo), $hi)}]
        set distance [expr {abs($cell_x + $width / 2 - $x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $i $cell_x]
        }
      }
      set from [expr {max($from, $taken_x1)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free site near $x $y"
  }
  return $best
}

proc place_spare {inst x y} {
  set width [um [[$inst getMaster] getWidth]]
  lassign [free_site $width $x $y] index cell_x
  set row [lindex $::rows $index]
  $inst setOrient [[dict get $row row] getOrient]
  $inst setLocation [dbu $cell_x] [dbu [dict get $row ybottom]]
  $inst setPlacementStatus FIRM
  dict lappend row taken [list $cell_x [expr {$cell_x + $width}]]
  lset ::rows $index $row
}

# CLUSTERS
# A cluster holds its own tie cells. Spare flops are clocked by clk_core
# beside the design's own, so the tree builder balances them, take scan_en,
# and join the chains when they are stitched. Only the logic is dont_touch:
# the tree builder stops at a dont_touch flop.
set clock_net [[$block findBTerm clk_core] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set spare_flops {}
set clusters {}
set spare_logic {}

# Cells are placed in the order of the settings, nearest the anchor first,
# and the ties last.
proc add_cluster {name x y} {
  global SPARE_CELLS SPARE_TIES clock_net scan_en_net spare_flops clusters spare_logic
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ties [dict create]
  set tie_cells {}
  foreach {level master} $SPARE_TIES {
    set net [odb::dbNet_create $block spare_${name}_$level]
    set tie [odb::dbInst_create $block [$db findMaster $master] spare_${name}_tie_$level]
    foreach iterm [$tie getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        $iterm connect $net
      }
    }
    dict set ties $level $net
    lappend tie_cells $tie
    lappend spare_logic $tie
  }

  set members {}
  foreach {master count level} $SPARE_CELLS {
    set cell [$db findMaster $master]
    set short [lindex [split $master _] 0]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $cell spare_${name}_${short}_$i]
      set tie_net [dict get $ties $level]
      if {[$cell isSequential]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_en_net
        [$inst findITerm D] connect $tie_net
        lappend spare_flops $inst
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend spare_logic $inst
      }
      lappend members $inst
    }
  }

  foreach inst [concat $members $tie_cells] {
    place_spare $inst $x $y
  }
  lappend clusters [list $name $x $y [concat $members $tie_cells]]
}

proc cluster_near {x y distance} {
  foreach cluster $::clusters {
    lassign $cluster name cx cy
    if {hypot($cx - $x, $cy - $y) < $distance} {
      return 1
    }
  }
  return 0
}

# Spot of the cells of a unit, by the median of their places
proc unit_spot {prefix} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs [um $x]
      lappend ys [um $y]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cells of $prefix"
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
}

# RUN ENDS
# A wire across a staging RAM, or across RAM 3 and the output buffer's west
# half, which stand too close for rows between them, has no place for a
# repeater until its far side. Each end of such a run gets a cluster at the
# RAM's middle height, with its strong buffer nearest the edge. An end that
# falls in a keep-out takes the band just above the RAM's corner instead.
set first_box [[lindex $south 0] getBBox]
set end_y [expr {([um [$first_box yMin]] + [um [$first_box yMax]]) / 2}]
foreach gap $gaps {
  lassign $gap x0 x1 left right
  if {$x1 - $x0 < $ROW_MIN_WIDTH} {
    continue
  }
  foreach macro [list $left $right] side {east west} x [list $x0 $x1] inward {1 -1} {
    if {$macro eq ""} {
      continue
    }
    set name [string map {u_ "" .g_macro "" \\ "" \[ "" \] "" .u_sram.u_macro ""} [$macro getName]]
    set anchor_x [expr {$x + $inward * ($MACRO_HALO_X + 1.0)}]
    set anchor_y $end_y
    if {[in_keepout $anchor_x $anchor_y]} {
      set anchor_x [expr {$x + $inward * (-1.0)}]
      set anchor_y [expr {$band_bottom + 1.0}]
    }
    add_cluster ${name}_$side $anchor_x $anchor_y
  }
}

# UNITS AND STREAM EDGES
# The register block and the drain each get a cluster amid their cells,
# and each stream edge one at the middle of its pins.
foreach unit $SPARE_UNITS {
  lassign [unit_spot $unit] x y
  if {![cluster_near $x $y $SPARE_MERGE_DISTANCE] && ![in_keepout $x $y]} {
    add_cluster [string map {u_ ""} $unit] $x $y
  }
}

foreach {edge pattern} {in_edge in_* out_edge out_*} {
  set ys {}
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        lassign [box_um [$bpin getBBox]] x0 y0
        lappend xs $x0
        lappend ys $y0
      }
    }
  }
  set x [tcl::mathfunc::max [tcl::mathfunc::min {*}$xs] [expr {[um [[$block getCoreArea] xMin]] + 2.0}]]
  set x [tcl::mathfunc::min $x [expr {[um [[$block getCoreArea] xMax]] - 2.0}]]
  set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  add_cluster $edge $x $y
}

# The keep-out in the formatter's gap is as wide as the reach of a spare
# flop, so a column of clusters stands just west of it, from its corner with
# the bottom keep-out up to the band, to bring its far side near one.
set column_x [expr {[lindex $gap_keepout 0] - 1.0}]
set column_step [expr {0.7 * $SPARE_FLOP_REACH}]
set index 0
for {set y [expr {$SPARE_KEEPOUT_HEIGHT + 1.0}]} {$y < $band_bottom - $column_step / 2} {set y [expr {$y + $column_step}]} {
  add_cluster gap$index $column_x $y
  incr index
}

# BAND
# The band above the RAMs carries the long east-west wires, so it gets a
# cluster every SPARE_BAND_PITCH along its middle.
set band_y [expr {($band_bottom + $strip_top) / 2}]
set core_x0 [um [[$block getCoreArea] xMin]]
set core_x1 [um [[$block getCoreArea] xMax]]
set index 0
for {set x [expr {$core_x0 + $SPARE_BAND_PITCH / 2}]} {$x < $core_x1} {set x [expr {$x + $SPARE_BAND_PITCH}]} {
  add_cluster band$index $x $band_y
  incr index
}

# REACH OF THE SPARE FLOPS
# Points every 2 um on the strip's rows. While one outside the keep-outs lies
# further than SPARE_FLOP_REACH from every spare flop, a cluster goes where it
# reaches the most of them. Points in the keep-outs are only reported, since
# the far corner of the formatter's gap can't be reached from outside.
set points {}
set step 2.0
set last_y -1e9
foreach row $rows {
  set y [dict get $row y]
  if {$y - $last_y < $step && $y != $last_y} {
    continue
  }
  set last_y $y
  for {set x [expr {[dict get $row x0] + $step / 2}]} {$x < [dict get $row x1]} {set x [expr {$x + $step}]} {
    lappend points [list $x $y]
  }
}

proc flop_spots {} {
  set spots {}
  foreach flop $::spare_flops {
    lappend spots [um [[$flop getBBox] xCenter]] [um [[$flop getBBox] yCenter]]
  }
  return $spots
}

proc nearest_flop {x y} {
  set best 1e9
  foreach {fx fy} $::flop_spots {
    set best [expr {min($best, hypot($fx - $x, $fy - $y))}]
  }
  return $best
}

proc unreached {points} {
  set left {}
  foreach point $points {
    if {[nearest_flop {*}$point] > $::SPARE_FLOP_REACH} {
      lappend left $point
    }
  }
  return $left
}

set open_points {}
foreach point $points {
  if {![in_keepout {*}$point]} {
    lappend open_points $point
  }
}
set candidates {}
for {set i 0} {$i < [llength $open_points]} {incr i 4} {
  lappend candidates [lindex $open_points $i]
}
set flop_spots [flop_spots]
set left [unreached $open_points]
set index 0
while {[llength $left] > 0} {
  set best {}
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate x y
    set count 0
    foreach point $left {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $SPARE_FLOP_REACH} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best [list $x $y]
    }
  }
  if {$best eq ""} {
    break
  }
  add_cluster fill$index {*}$best
  set flop_spots [flop_spots]
  incr index
  set before [llength $left]
  set left [unreached $left]
  if {[llength $left] == $before} {
    break
  }
}

foreach {kind set} [list "outside the keep-outs" $open_points "in the strip" $points] {
  set farthest 0.0
  set farthest_point {}
  foreach point $set {
    set distance [nearest_flop {*}$point]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_point $point
    }
  }
  puts [format "spares: farthest point %s %.1f um from a spare flop, at x %.1f y %.1f um; %d of %d points beyond %.0f um" \
    $kind $farthest {*}$farthest_point [llength [unreached $set]] [llength $set] $SPARE_FLOP_REACH]
}

# DONT TOUCH
foreach inst $spare_logic {
  set_dont_touch [get_cells [$inst getName]]
}
foreach cluster $clusters {
  foreach level [dict keys $SPARE_TIES] {
    set_dont_touch [get_nets spare_[lindex $cluster 0]_$level]
  }
}

# REPORT
set totals [dict create]
foreach cluster $clusters {
  lassign $cluster name x y members
  set counts [dict create]
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    dict incr totals [[$inst getMaster] getName]
  }
  puts [format "spare cluster %-14s x %6.1f y %6.1f um: %s" $name $x $y [join [lmap {master count} $counts {format "%s %d" [lindex [split $master _] 0] $count}] ", "]]
}
set total 0
foreach {master count} $totals {
  puts "spare cells $master: $count"
  incr total $count
}
puts "spares: $total cells in [llength $clusters] clusters, [llength $spare_flops] flops"
