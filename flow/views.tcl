source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out [level_dir $DESIGN]
set corner $::env(CORNER)
file mkdir $out/abstract

# One corner a session, so that each view keeps its own clock-to-output.
read_views $corner
read_db $out/6_final.odb

# The clock port's driving cell would be counted into every arc of the
# model, so the views are read without the port drivers. scan_en is left free
# so that the shift arcs are in the views too.
source $rc_script
read_spef $out/6_final.spef
set ::clock_tree_built 1
set no_port_drivers 1
set scan_en_free 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

write_timing_model -library_name ${DESIGN}_$corner -cell_name $DESIGN $out/abstract/${DESIGN}_$corner.lib
report_clock_latency -include_internal_latency -digits 1

# CLOCK LATENCY
# The model's clock tree arcs run to the latest sink, an SRAM clock pin, so
# the flops' own arrival is written beside it for the tree above to balance.
set latency_file [open $out/abstract/${DESIGN}_$corner.latency w]
foreach clock [all_clocks] {
  set groups [dict create flops {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set macro [expr {[get_property $cell ref_name] in [concat $SRAM_MASTERS $BLOCKS]}]
    dict lappend groups [expr {$macro ? "macros" : "flops"}] $arrival
  }
  dict for {group times} $groups {
    if {[llength $times]} {
      puts $latency_file [format "%s %s mean %.1f earliest %.1f latest %.1f sinks %d" [get_name $clock] $group \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
    }
  }
}
close $latency_file

# The abstract keeps the block's own shapes, grown to their spacing. Closing
# whole layers also closed the 42 nm below the south edge, and the top's wires
# then reached the pins only through V5 patches on the block's M6.
if {$corner eq "slow"} {
  write_abstract_lef $out/abstract/$DESIGN.lef
}

# PIN WIRES IN THE ABSTRACT
# The block's own wire that lies on a pin or runs on from it, on the pin's
# layer and at its width, joins the pin's port. Left in the obstructions, it
# stands in the end-of-line keep-out of the top's wire that ends on the pin,
# and sign-off marks it there. An obstruction on the pin's track can also be
# the keep-out of another net's wire further in, so only the part within the
# extent of the pin's own net joins the port and the rest stays an
# obstruction: one such strip had let the top's router end a wire 0.2 um
# inside the block, short of the pin's metal, and LVS found it open. Cut
# back so, the strip stood against the port's end, inside the keep-out of
# the top's wire, and sign-off's routing check marked both ends.
proc net_extents {} {
  set extents [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set box [[$net getWire] getBBox]
    dict set extents [$bterm getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  return $extents
}

# ASAP7's M4 to M7 keep a wire's end 0.048 um clear ahead of it
# (LEF58_EOLKEEPOUT); one grid step more keeps the edges from touching.
set ::eol_reach 0.049

proc pin_wires {lef} {
  set extents [net_extents]
  set clipped 0
  set joined_count 0
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  set pin ""
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line - pin]} {
      set section pin
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER (\S+)} $line - layer]} {
    } elseif {$section eq "pin" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line - x0 y0 x1 y1]} {
      lappend pins [list $pin $layer $x0 $y0 $x1 $y1]
    }
  }
  set moved [dict create]
  set kept {}
  set section ""
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER (\S+)} $line - layer]} {
    } elseif {$section eq "obs" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line - x0 y0 x1 y1]} {
      set joined 0
      foreach shape $pins {
        lassign $shape name pin_layer px0 py0 px1 py1
        if {$pin_layer eq $layer && $x0 == $px0 && $x1 == $px1 && $y0 <= $py1 && $y1 >= $py0} {
          if {![dict exists $extents $name]} {
            break
          }
          lassign [dict get $extents $name] ex0 ey0 ex1 ey1
          set low [expr {max($y0, $ey0)}]
          set high [expr {min($y1, $ey1)}]
          if {$x0 < $ex0 || $x1 > $ex1 || $low >= $high} {
            incr clipped
            break
          }
          dict lappend moved $name "        RECT  $x0 $low $x1 $high ;"
          incr joined_count
          # The rest stays an obstruction, but not within the end-of-line
          # keep-out beyond the pin net's end: the block's own routing check
          # held that reach free of other metal, and the top's wire that ends
          # on the pin ends there too.
          set part_ends [list $y0 [format %.3f [expr {$low - $::eol_reach}]] [format %.3f [expr {$high + $::eol_reach}]] $y1]
          foreach {part_low part_high} $part_ends {
            if {$part_high > $part_low} {
              lappend kept "        RECT  $x0 $part_low $x1 $part_high ;"
              incr clipped
            }
          }
          set joined 1
          break
        }
      }
      if {$joined} {
        continue
      }
    }
    lappend kept $line
  }
  set result {}
  set pin ""
  foreach line $kept {
    regexp {^  PIN (\S+)} $line - pin
    lappend result $line
    if {[regexp {^\s*LAYER } $line] && [dict exists $moved $pin]} {
      lappend result {*}[dict get $moved $pin]
      dict unset moved $pin
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $result "\n"]
  close $file
  puts "pin wires: $joined_count obstruction pieces joined to pins, $clipped left or cut back as obstructions"
}
if {$corner eq "slow"} {
  pin_wires $out/abstract/$DESIGN.lef
}

# PIN ORDER
# Each signal pin with its edge, layer and the centre of its shape in um. The
# south and north edges run from west to east, the west and east edges from
# south to north. Supply pins are the grid's straps and are left out.
proc write_pin_order {file_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rank [dict create south 0 east 1 north 2 west 3]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        } elseif {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } else {
          error "pin [$bterm getName] lies on no edge"
        }
        set along [expr {$edge in {south north} ? $x : $y}]
        lappend rows [list [dict get $rank $edge] $along [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set file [open $file_name w]
  puts $file [format "%-20s %-6s %-6s %10s %10s" pin edge layer x y]
  foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
    lassign $row - - name edge layer x y
    puts $file [format "%-20s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
  }
  close $file
  puts "pin order: [llength $rows] pins in $file_name"
}
if {$corner eq "slow"} {
  write_pin_order $out/abstract/$DESIGN.pins
}
