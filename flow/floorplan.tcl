source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out build/$DESIGN

read_views slow
if {[info exists ::env(NETLIST)]} {
  set NETLIST $::env(NETLIST)
}
read_verilog $NETLIST
link_design $DESIGN
read_sdc $SDC_FILE
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]

# Macro instances of one master whose names match, in name order
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master} {
  set m [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$m getWidth]] [ord::dbu_to_microns [$m getHeight]]]
}

# The M5 track nearest to x, for a pin placed by hand
proc m5_track {x} {
  return [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# PARTITION OUTLINE
# The height holds the two columns of three 256x64 banks with their halos and
# a band of rows along the south edge for the port registers. The width gives
# the target utilization to the synthesized cells, grown by the scan swap,
# plus the taps and the macros. Taps depend on the width, so the width is
# worked out twice.
if {$DESIGN eq "lzhc_part"} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^DFFHQN(x[0-9])_} [$master getName] -> drive]} {
      set scan [$db findMaster SDFH${drive}_ASAP7_75t_L]
      set area [expr {[ord::dbu_to_microns [$scan getWidth]] * [ord::dbu_to_microns [$scan getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  lassign [master_size fakeram_256x64] bank_width bank_height
  lassign [master_size $TAP_CELL] tap_width row_height
  set height [expr {ceil((3 * $bank_height + 4 * $MACRO_HALO + $PORT_BAND) / $row_height) * $row_height}]
  set rows [expr {round($height / $row_height)}]
  set width 100.0
  for {set pass 0} {$pass < 2} {incr pass} {
    set tap_area [expr {$rows * (2 + $width / 25.0) * $tap_width * $row_height}]
    set area [expr {($cell_area * $CELL_GROWTH + $tap_area + $macro_area) / ($TARGET_UTILIZATION / 100.0)}]
    set width [expr {ceil($area / $height / 0.432) * 0.432}]
  }
  if {$height / $width > $MAX_ASPECT} {
    set width [expr {ceil($height / $MAX_ASPECT / 0.432) * 0.432}]
  }
  puts [format "partition outline %.3f x %.3f um: cells %.1f um2 with scan flops, taps %.1f, macros %.1f" \
    $width $height $cell_area $tap_area $macro_area]
  set DIE_AREA [list 0 0 $width $height]
  set CORE_AREA $DIE_AREA
}

# TOP OUTLINE
# The height holds a partition, the staging RAMs and a band of rows between
# them for the partitions' port registers, and the width is twice that. What
# the partitions and channels leave across is split between the west and east
# margins. Partitions step on the pitch of the M5 straps, which holds the
# sites and the M5 tracks of their south pins. Each partition's own straps
# then line up with the top's, and its pins, kept off its own straps, are
# kept off the top's too.
if {$DESIGN eq "lzhc_top"} {
  lassign [master_size lzhc_part] part_width part_height
  lassign [master_size fakeram7_256x256] staging_width staging_height
  set height [expr {$part_height + $staging_height + $STRIP_BAND + 2 * $MACRO_HALO}]
  set die_height [expr {ceil($height / 0.54) * 0.54}]
  set DIE_AREA [list 0 0 [expr {2 * $die_height}] $die_height]
  set CORE_AREA $DIE_AREA
  set strap_pitch [lindex $M5_STRAP 2]
  set step [expr {floor(($part_width + $PARTITION_CHANNEL) / $strap_pitch) * $strap_pitch}]
  set margin [expr {floor((2 * $die_height - 3 * $step - $part_width) / 2 / $strap_pitch) * $strap_pitch}]
  if {$margin < $ROW_MIN_WIDTH + $MACRO_HALO} {
    error "side margins of $margin um hold no rows"
  }
}

# OUTLINE
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $SITE
source $platform_dir/openRoad/make_tracks.tcl
lassign $CORE_AREA core_xl core_yl core_xh core_yh
set halo $MACRO_HALO

# PARTITION MACROS
# Two columns of three 256x64 banks hug the west and east edges, pin edges
# facing the logic between them. The window banks take the south row, next to
# the load pins and the compares, and the chain banks sit above them, either
# side of the walker. The head files stand back to back at the north edge,
# each facing the rows between it and a column, where the insert sits.
if {$DESIGN eq "lzhc_part"} {
  set windows [macros_of fakeram_256x64 $WINDOW_BANKS]
  set chains {}
  foreach inst [macros_of fakeram_256x64 *] {
    if {[lsearch $windows $inst] < 0} {
      lappend chains $inst
    }
  }
  set heads [macros_of fakeregfile_128x64 $HEAD_FILES]
  if {[llength $windows] != 2 || [llength $chains] != 4 || [llength $heads] != 2} {
    error "expected 2 window banks, 4 chain banks and 2 head files"
  }

  lassign [master_size fakeram_256x64] bank_width bank_height
  set west [list [lindex $chains 0] [lindex $chains 1] [lindex $windows 0]]
  set east [list [lindex $chains 2] [lindex $chains 3] [lindex $windows 1]]
  set y [expr {$core_yh - $bank_height}]
  foreach west_bank $west east_bank $east {
    place_at $west_bank $core_xl $y MY
    place_at $east_bank [expr {$core_xh - $bank_width}] $y R0
    set y [expr {$y - $bank_height - 2 * $halo}]
  }

  # The head files' pins are 24 nm wide, 48 nm from their M4 supply rails,
  # and whether the router reaches them without running into the rails
  # depends on where the M3 and M5 tracks fall across the pin column. Each
  # file's pin edge is put at the phase of the 0.144 um period of those tracks
  # at which it routed clean, moving the file away from the centre.
  lassign [master_size fakeregfile_128x64] head_width head_height
  set center [expr {($core_xl + $core_xh) / 2}]
  set y [expr {$core_yh - $head_height}]
  set west_edge [expr {floor(($center - $halo - $head_width - 0.012) / 0.144) * 0.144 + 0.012}]
  set east_edge [expr {ceil(($center + $halo + $head_width - 0.028) / 0.144) * 0.144 + 0.028}]
  place_at [lindex $heads 0] $west_edge $y R0
  place_at [lindex $heads 1] [expr {$east_edge - $head_width}] $y MY
}

# TOP MACROS
# Partitions stand in a row along the north edge. Each staging RAM sits in the
# strip under the east end of its partition with its pins facing west into
# that segment's logic. The last one moves west to make room for the output
# buffer halves, which face each other across the formatter and drain.
if {$DESIGN eq "lzhc_top"} {
  set parts [macros_of lzhc_part *]
  set staging [macros_of fakeram7_256x256 *]
  set outbuf [macros_of fakeram_256x128 *]
  if {[llength $parts] != 4 || [llength $staging] != 4 || [llength $outbuf] != 2} {
    error "expected 4 partitions, 4 staging RAMs and 2 output buffer RAMs"
  }

  set x [expr {$core_xl + $margin}]
  set part_y [expr {$core_yh - $part_height}]
  foreach part $parts {
    place_at $part $x $part_y R0
    set x [expr {$x + $step}]
  }

  lassign [master_size fakeram_256x128] outbuf_width outbuf_height
  set outbuf_east_x [expr {$core_xh - $OUTPUT_BAND - $halo - $outbuf_width}]
  set outbuf_west_x [expr {$outbuf_east_x - $OUTBUF_GAP - 2 * $halo - $outbuf_width}]
  place_at [lindex $outbuf 0] $outbuf_west_x $core_yl MY
  place_at [lindex $outbuf 1] $outbuf_east_x $core_yl R0

  # Going west from the last RAM, a RAM gives way where it would leave the
  # pins of the RAM east of it less than a row piece of logic to face.
  set staging_x {}
  foreach ram $staging part $parts {
    lappend staging_x [expr {[ord::dbu_to_microns [[$part getBBox] xMax]] - $staging_width}]
  }
  lset staging_x end [expr {$outbuf_west_x - 2 * $halo - $staging_width}]
  for {set k [expr {[llength $staging] - 2}]} {$k >= 0} {incr k -1} {
    set limit [expr {[lindex $staging_x [expr {$k + 1}]] - 2 * $MACRO_HALO_X - $ROW_MIN_WIDTH - $staging_width - 1.0}]
    lset staging_x $k [expr {floor(min([lindex $staging_x $k], $limit) / 0.054) * 0.054}]
  }
  foreach ram $staging x $staging_x {
    place_at $ram $x $core_yl R0
  }
}

# ROWS AND TAPS
# Rows are cut around every macro, and a piece narrower than the minimum is
# dropped, because it would hold cells out of reach of a tap.
tapcell -distance 25 -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $MACRO_HALO_X -halo_width_y $halo -row_min_width $ROW_MIN_WIDTH

# PINS
set pin_args [list -hor_layers $PIN_LAYER_HOR -ver_layers $PIN_LAYER_VER -min_distance $PIN_SPACING -min_distance_in_tracks]

# South pins are on M5, as are the grid's straps, which run down to the edge.
# Each strap pair and a track either side is closed to pins, or the router
# finds the pins there hemmed in.
lassign $M5_STRAP width spacing pitch
set pair [expr {2 * $width + $spacing}]
for {set x [expr {$core_xl + $pitch / 4}]} {$x < $core_xh} {set x [expr {$x + $pitch}]} {
  lappend pin_args -exclude [format "bottom:%.3f-%.3f" [expr {$x - 0.1}] [expr {$x + $pair + 0.1}]]
}
if {$DESIGN eq "lzhc_part"} {
  foreach edge {top left right} {
    lappend pin_args -exclude $edge:*
  }

  # The clock enters at the middle of the south edge, between the columns.
  place_pin -pin_name clk_core -layer $PIN_LAYER_VER -location [list [m5_track [expr {($core_xl + $core_xh) / 2}]] 0]
}
if {$DESIGN eq "lzhc_top"} {
  set center [expr {($core_xl + $core_xh) / 2}]
  set strip_top [expr {$part_y - $halo}]
  place_pin -pin_name clk_core -layer $PIN_LAYER_VER -location [list [m5_track $center] 0]

  # South pins take the free stretch of the south edge around the centre,
  # between the macros that stand on that edge.
  set south_from $core_xl
  set south_to $core_xh
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box yMin] > [ord::microns_to_dbu [expr {$core_yl + 1.0}]]} {
      continue
    }
    set left [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
    set right [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    if {$right <= $center} {
      set south_from [expr {max($south_from, $right)}]
    } elseif {$left >= $center} {
      set south_to [expr {min($south_to, $left)}]
    }
  }
  set regions [dict create \
    left left:0-$strip_top \
    right right:0-$strip_top \
    bottom bottom:$south_from-$south_to]
  foreach group $PIN_GROUPS {
    lassign $group pattern edge
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ne "clk_core"} {
        lappend names [$bterm getName]
      }
    }
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
  }
}
# A re-release keeps the pins of the release before it, so a level with a pin
# table places every signal pin where the table has it.
if {[info exists PIN_TABLE]} {
  set file [open $PIN_TABLE]
  set placed 0
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $file
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pin table $PIN_TABLE places $placed pins of $signals"
  }
  puts "pins: $placed placed from $PIN_TABLE"
} else {
  place_pins {*}$pin_args
}

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
report_design_area
