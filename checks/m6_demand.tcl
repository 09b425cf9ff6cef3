set database $::env(DATABASE)
set usage_from $::env(USAGE)
set limit $::env(LIMIT)
if {$usage_from ni {guides wires}} {
  error "USAGE must be guides or wires, not $usage_from"
}
read_db $database
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Names without the escapes of the netlist
proc plain {name} {
  return [string map {\\ {}} $name]
}

# NET GROUPS
# A net is traced back through buffers and inverters to the net of its first
# other driver, and forward through them to its last loads. The first group
# whose "from" pattern matches that net's name or driver, or whose "to"
# pattern matches one of its loads, takes it. Scan inputs count as loads only
# where a net has no other load.
set ram_pin {^u_staging\.g_macro\[[0-3]\]\.u_sram\.u_macro/}
set groups [list \
  clock    [list from {^(clk_core|clk_reg|clknet_)} to {/(CLK|clk)$}] \
  write    [list from {^(write_data|u_dispatch\.(low|high)_half)} to ${ram_pin}wd_in] \
  read     [list from "^u_staging\\.(out_word|drain_chain|format_chain|drain_data|format_data)|${ram_pin}rd_out"] \
  load     [list from {^(part_load|u_staging\.part_load)} to {^u_part[0-3]/load_}] \
  sequence [list from {^(seq_|head_|g_fifo|u_seq_fifo)|^u_part[0-3]/(seq_|busy)} to {^g_fifo}] \
  control  [list to "${ram_pin}(addr_in|ce_in|we_in)|^u_part\[0-3\]/"] \
  scan     [list from {^scan_} to {/(SI|SE)$}] \
  other    {}]
puts "m6 groups, first match wins:"
foreach {group rules} $groups {
  puts "  $group: [expr {[llength $rules] ? $rules : {every other net}}]"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The net of the first driver that is no buffer or inverter, and that driver
proc trace_back {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
      return [list $net port:$port]
    }
    set inst [$driver getInst]
    set input [signal_input $inst]
    if {![is_repeater $inst] || $input eq "NULL"} {
      return [list $net [pin_name $driver]]
    }
    set net [$input getNet]
  }
  error "repeater chain of over 64 cells behind [$net getName]"
}

# Loads past buffers and inverters, with scan pins apart
proc trace_forward {net} {
  set loads {}
  set scan {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[regexp {^(SI|SE)$} [[$iterm getMTerm] getName]]} {
          lappend scan [pin_name $iterm]
        } else {
          lappend loads [pin_name $iterm]
        }
      }
      foreach bterm [$current getBTerms] {
        lappend loads port:[$bterm getName]
      }
    }
    set front $next
  }
  return [list $loads $scan]
}

proc group_of {net} {
  global groups
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  lassign [trace_back $net] root driver
  lassign [trace_forward $net] loads scan
  if {![llength $loads]} {
    set loads $scan
  }
  set name [plain [$root getName]]
  foreach {group rules} $groups {
    if {![llength $rules]} {
      return $group
    }
    foreach {kind pattern} $rules {
      set subjects [expr {$kind eq "from" ? [list $name $driver] : $loads}]
      foreach subject $subjects {
        if {[regexp -- $pattern $subject]} {
          return $group
        }
      }
    }
  }
}

# STAGING RAMS
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend rams $inst
  }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
if {[llength $rams] != 4} {
  error "expected 4 staging RAMs, found [llength $rams]"
}

# GLOBAL-ROUTE CELLS
# The router's grid, as it saved it. Its usage on a gcell is that of the
# gcell's east edge, the tracks that wires take from the gcell to the next,
# and it counts blocked tracks as used.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$database holds no global-route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

proc cell_index {edges value} {
  return [lsearch -sorted -integer -bisect $edges $value]
}

# Cells whose centre lies over a RAM, by RAM
set cells [dict create]
set ram_index 0
foreach ram $rams {
  set box [$ram getBBox]
  set columns {}
  for {set i 0} {$i < [llength $grid_x] - 2} {incr i} {
    set centre [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
    if {$centre > [$box xMin] && $centre < [$box xMax]} {
      lappend columns $i
    }
  }
  set rows {}
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set centre [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
    if {$centre > [$box yMin] && $centre < [$box yMax]} {
      lappend rows $j
    }
  }
  foreach i $columns {
    foreach j $rows {
      dict set cells $i,$j $ram_index
    }
  }
  dict set ram_columns $ram_index $columns
  dict set ram_rows $ram_index $rows
  incr ram_index
}

set strip_top 0
foreach ram $rams {
  set strip_top [expr {max($strip_top, [[$ram getBBox] yMax])}]
}

# TRACKS AND BLOCKAGES
# A track is blocked in a cell where an M6 shape of the supplies, or an
# obstruction, comes closer to it anywhere along the cell than the wire's half
# width and the spacing that the shape's width asks for (0.072 um beside a
# strap, against 0.032 um between plain wires).
set tracks [[$block findTrackGrid $layer] getGridY]
set half_width [expr {[$layer getWidth] / 2}]
proc shape_of {x0 y0 x1 y1} {
  global layer half_width
  set reach [expr {$half_width + [$layer findV55Spacing [expr {min($x1 - $x0, $y1 - $y0)}] 0]}]
  return [list $x0 [expr {$y0 - $reach}] $x1 [expr {$y1 + $reach}]]
}

set blockages {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach via_box [$sbox getViaBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend blockages [shape_of [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        lappend blockages [shape_of [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend blockages [shape_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] >= $strip_top} {
    continue
  }
  set transform [$inst getTransform]
  foreach shape [[$inst getMaster] getObstructions] {
    if {[$shape getTechLayer] ne $layer} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $transform apply $rect
    lappend blockages [shape_of [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# Each shape is kept grown by its reach, and only those near the RAMs are
# filed, under the rows of cells that they can close a track in.
set near [dict create]
foreach box $blockages {
  lassign $box bx0 by0 bx1 by1
  foreach ram $rams {
    set ram_box [$ram getBBox]
    if {$bx0 < [$ram_box xMax] && $bx1 > [$ram_box xMin] && $by0 < [$ram_box yMax] && $by1 > [$ram_box yMin]} {
      set first [cell_index $grid_y $by0]
      set last [cell_index $grid_y $by1]
      for {set j [expr {max($first, 0)}]} {$j <= $last} {incr j} {
        dict lappend near $j $box
      }
      break
    }
  }
}

set free [dict create]
set blocked [dict create]
dict for {cell ram_index} $cells {
  lassign [split $cell ,] i j
  set x0 [lindex $grid_x $i]
  set x1 [lindex $grid_x [expr {$i + 1}]]
  set y0 [lindex $grid_y $j]
  set y1 [lindex $grid_y [expr {$j + 1}]]
  set row_blockages [expr {[dict exists $near $j] ? [dict get $near $j] : {}}]
  set total 0
  set closed 0
  for {set t [lsearch -sorted -integer -bisect $tracks [expr {$y0 - 1}]]} {$t < [llength $tracks]} {incr t} {
    set y [lindex $tracks $t]
    if {$y < $y0} {
      continue
    }
    if {$y >= $y1} {
      break
    }
    incr total
    foreach box $row_blockages {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y && $by1 > $y} {
        incr closed
        break
      }
    }
  }
  dict set tracks_in $cell $total
  dict set free $cell [expr {$total - $closed}]
  dict set blocked $cell $closed
}

# DEMAND
# Each M6 run, a guide of the global route or a wire of the detailed one,
# counts on every cell whose east edge it crosses, on the row of its centre
# line. Runs that cross the edge nearest a RAM's middle are also counted by
# net group.
set middle_edges {}
foreach ram_index {0 1 2 3} {
  set columns [dict get $ram_columns $ram_index]
  lappend middle_edges [lindex $columns [expr {[llength $columns] / 2}]]
}
set demand [dict create]
set crossing [dict create]

# A wire of a non-default rule with wider spacing also closes the track on
# either side of it, as the global router counts it. A routed wire takes the
# one track that it lies on.
proc track_use {net} {
  global layer usage_from
  set rule [$net getNonDefaultRule]
  if {$usage_from eq "wires"} {
    return 1
  }
  if {$rule eq "NULL" || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
    return 1
  }
  set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing] + ([$layer_rule getWidth] - [$layer getWidth]) / 2}]
  return [expr {1 + 2 * int(ceil(double($extra) / [$layer getPitch]))}]
}

proc add_run {net x0 x1 y} {
  global grid_x grid_y ram_columns ram_rows demand crossing middle_edges
  set use [track_use $net]
  set j [cell_index $grid_y $y]
  set first [cell_index $grid_x $x0]
  set last [expr {[cell_index $grid_x [expr {$x1 - 1}]] - 1}]
  dict for {ram_index columns} $ram_columns {
    set rows [dict get $ram_rows $ram_index]
    if {$j < [lindex $rows 0] || $j > [lindex $rows end]} {
      continue
    }
    set from [expr {max($first, [lindex $columns 0])}]
    set to [expr {min($last, [lindex $columns end])}]
    for {set i $from} {$i <= $to} {incr i} {
      dict incr demand $i,$j $use
      if {$i == [lindex $middle_edges $ram_index]} {
        dict lappend crossing $ram_index $net
      }
    }
  }
}

set runs 0
if {$usage_from eq "guides"} {
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} {
        continue
      }
      set box [$guide getBox]
      if {[$box yMin] >= $strip_top} {
        continue
      }
      add_run $net [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr runs
    }
  }
} else {
  # A routed wire is often drawn as several overlapping shapes on one track,
  # so the shapes of a net are merged along each track first.
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set spans [dict create]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer || [$shape yMin] >= $strip_top} {
        continue
      }
      if {[$shape getDX] <= [$shape getDY]} {
        continue
      }
      dict lappend spans [expr {([$shape yMin] + [$shape yMax]) / 2}] [list [$shape xMin] [$shape xMax]]
    }
    dict for {y intervals} $spans {
      set merged {}
      foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
          lappend merged [list $x0 $x1]
        }
      }
      foreach interval $merged {
        add_run $net {*}$interval $y
        incr runs
      }
    }
  }
}
if {$runs == 0} {
  error "no M6 $usage_from below y [um $strip_top] in $database"
}
puts "m6 usage from the $usage_from of $database: $runs M6 runs in the strip"

# ROUTER GRID
# The router saves for each cell its tracks and its usage, which takes in the
# blocked tracks and the reserve that the layer's adjustment keeps back: all
# but the whole share of free tracks that the adjustment leaves, and never the
# last free track. A row closed by a region is reserved whole. Read from the
# guides, the count above must give exactly these figures, which shows that
# it counts tracks, blockages and wires as the router does. The detailed
# route is not held to the grid of the global one.
if {$usage_from eq "guides"} {
  set adjustment [$layer getLayerAdjustment]
  set agree 0
  set differ {}
  set reserves [dict create]
  dict for {cell ram_index} $cells {
    lassign [split $cell ,] i j
    set count [expr {[dict exists $demand $cell] ? [dict get $demand $cell] : 0}]
    set open [dict get $free $cell]
    set router_tracks [expr {round([$grid getCapacity $layer $i $j])}]
    set reserve [expr {round([$grid getUsage $layer $i $j]) - $count - [dict get $blocked $cell]}]
    set kept [expr {$open > 0 ? $open - max(1, int(floor($open * (1.0 - $adjustment) + 1e-6))) : 0}]
    if {$router_tracks == [dict get $tracks_in $cell] && ($reserve == $kept || $reserve == $open)} {
      incr agree
      dict incr reserves "$reserve of $open"
    } else {
      lappend differ [format "x %s y %s um: router %d tracks, %d reserved; count %d tracks, %d blocked, %d used" \
        [um [lindex $grid_x $i]] [um [lindex $grid_y $j]] $router_tracks $reserve \
        [dict get $tracks_in $cell] [dict get $blocked $cell] $count]
    }
  }
  set table {}
  foreach key [lsort -dictionary [dict keys $reserves]] {
    lappend table "$key: [dict get $reserves $key]"
  }
  puts "m6 router grid against the count: $agree cells agree, [llength $differ] differ"
  puts "m6 reserved tracks by free tracks, adjustment [format %.2f $adjustment]: [join $table {, }]"
  if {[llength $differ]} {
    foreach line [lrange $differ 0 9] {
      puts "  $line"
    }
    puts "FAIL m6 demand: the count does not give the router's own figures in [llength $differ] cells"
    exit 1
  }
}

# REPORT
set failed {}
set summary {}
set ram_index 0
foreach ram $rams {
  set box [$ram getBBox]
  set edge [lindex $middle_edges $ram_index]
  set nets [expr {[dict exists $crossing $ram_index] ? [dict get $crossing $ram_index] : {}}]
  set counts [dict create]
  foreach {group rules} $groups {
    dict set counts $group 0
  }
  foreach net $nets {
    dict incr counts [group_of $net]
  }
  set parts {}
  dict for {group count} $counts {
    lappend parts "$group $count"
  }
  puts "m6 RAM $ram_index ([plain [$ram getName]], x [um [$box xMin]] to [um [$box xMax]] um):\
    [llength $nets] wires across x [um [lindex $grid_x [expr {$edge + 1}]]] um: [join $parts {, }]"

  set highest {}
  set over 0
  set cell_count 0
  set free_total 0
  set demand_total 0
  foreach i [dict get $ram_columns $ram_index] {
    foreach j [dict get $ram_rows $ram_index] {
      incr cell_count
      set cell $i,$j
      set open [dict get $free $cell]
      set used [expr {[dict exists $demand $cell] ? [dict get $demand $cell] : 0}]
      if {$i == $edge} {
        incr free_total $open
        incr demand_total $used
      }
      set share [expr {$open > 0 ? 100.0 * $used / $open : ($used > 0 ? 1000.0 : 0.0)}]
      if {$share > $limit} {
        incr over
      }
      if {![llength $highest] || $share > [lindex $highest 0] || ($share == [lindex $highest 0] && $used > [lindex $highest 1])} {
        set highest [list $share $used $open $i $j]
      }
    }
  }
  lassign $highest share used open i j
  puts [format "m6 RAM %d: %d cells; across the middle %d tracks used of %d free (%.1f%%)" \
    $ram_index $cell_count $demand_total $free_total [expr {100.0 * $demand_total / max($free_total, 1)}]]

  # Densest band of about 4 um across the middle
  set rows [dict get $ram_rows $ram_index]
  set window [expr {max(1, round(4.0 * $dbu / ([lindex $grid_y 1] - [lindex $grid_y 0])))}]
  set band {}
  for {set k 0} {$k + $window <= [llength $rows]} {incr k} {
    set band_used 0
    set band_free 0
    foreach j [lrange $rows $k [expr {$k + $window - 1}]] {
      incr band_free [dict get $free $edge,$j]
      incr band_used [expr {[dict exists $demand $edge,$j] ? [dict get $demand $edge,$j] : 0}]
    }
    if {![llength $band] || $band_used * [lindex $band 1] > [lindex $band 0] * max($band_free, 1)} {
      set band [list $band_used [expr {max($band_free, 1)}] [lindex $rows $k] [lindex $rows [expr {$k + $window - 1}]]]
    }
  }
  lassign $band band_used band_free band_first band_last
  puts [format "m6 RAM %d: densest %s um band across the middle %d tracks used of %d free, y %s to %s um" \
    $ram_index [um [expr {[lindex $grid_y [expr {$band_last + 1}]] - [lindex $grid_y $band_first]}]] \
    $band_used $band_free [um [lindex $grid_y $band_first]] [um [lindex $grid_y [expr {$band_last + 1}]]]]
  puts [format "m6 RAM %d: highest cell %d of %d free tracks (%.1f%%) at x %s to %s, y %s to %s um; %d cells over %g%%" \
    $ram_index $used $open $share [um [lindex $grid_x $i]] [um [lindex $grid_x [expr {$i + 1}]]] \
    [um [lindex $grid_y $j]] [um [lindex $grid_y [expr {$j + 1}]]] $over $limit]
  # EDGE COLUMNS
  # The first and last column over the RAM, summed over its bottom 8 um and
  # over its whole height: the bottom rows at RAM 2's edges are where the
  # strip's detailed routing closed on a margin of a few tracks.
  set columns [dict get $ram_columns $ram_index]
  foreach {side column} [list west [lindex $columns 0] east [lindex $columns end]] {
    set counts {}
    foreach height [list 8.0 {}] {
      set used_sum 0
      set free_sum 0
      foreach j $rows {
        if {$height ne {} && [lindex $grid_y $j] - [lindex $grid_y [lindex $rows 0]] >= $height * $dbu} {
          continue
        }
        incr free_sum [dict get $free $column,$j]
        incr used_sum [expr {[dict exists $demand $column,$j] ? [dict get $demand $column,$j] : 0}]
      }
      lappend counts $used_sum $free_sum
    }
    puts [format "m6 RAM %d: %s edge column at x %s um: bottom 8 um %d tracks used of %d free; whole column %d of %d" \
      $ram_index $side [um [lindex $grid_x $column]] {*}$counts]
  }
  lappend summary [format "RAM %d %.1f%%" $ram_index $share]
  if {$over > 0} {
    lappend failed [format "RAM %d has %d cells over %g%%, highest %.1f%%" $ram_index $over $limit $share]
  }
  incr ram_index
}

# VERDICT
if {[llength $failed]} {
  puts "FAIL m6 demand over the staging RAMs ($usage_from): [join $failed {; }]"
  exit 1
}
puts "PASS m6 demand over the staging RAMs ($usage_from): every cell at or below $limit%, highest [join $summary {, }]"
