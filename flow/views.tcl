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
# and sign-off marks it there.
proc pin_wires {lef} {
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
          dict lappend moved $name "        RECT  $x0 $y0 $x1 $y1 ;"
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
}
if {$corner eq "slow"} {
  pin_wires $out/abstract/$DESIGN.lef
}
