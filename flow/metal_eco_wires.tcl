# Wire length on each layer and vias on each cut layer of the given nets
proc write_layer_lengths {names path} {
  set block [ord::get_db_block]
  set totals [dict create]
  set shape [odb::dbShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set cut [[[$via getBottomLayer] getUpperLayer] getName]
        dict incr totals "$cut vias"
      } else {
        set box [$shape getBox]
        set length [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
        set key "[[$shape getTechLayer] getName] um"
        dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0.0) + $length}]
      }
    }
  }
  set file [open $path w]
  foreach key [lsort [dict keys $totals]] {
    puts $file [format [expr {[string match "* vias" $key] ? "%-10s %8d" : "%-10s %10.1f"}] $key [dict get $totals $key]]
  }
  close $file
}

# For each net: its route, the latest slew at its loads and the worst setup
# slack through it at SS, and hold at FF
proc report_changed_nets {names route path} {
  set block [ord::get_db_block]
  set lines [list [format "%-34s %5s %9s %9s %9s %9s  %s" net pins route_um slew_ps setup_ps hold_ps layers_um]]
  foreach name $names {
    set net [$block findNet $name]
    sta::with_output_to_variable text {report_wire_length -net [get_nets $name] $route -verbose}
    set length 0.0
    regexp {wire length: ([0-9.]+) *um} $text - length
    set layers {}
    foreach {- layer layer_length} [regexp -all -inline {Layer (M[0-9]+)\s*:\s*([0-9.]+)} $text] {
      lappend layers "$layer $layer_length"
    }
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set slacks {}
    foreach {side scene} {max slow min fast} {
      set found [lindex [find_timing_paths -through [get_nets $name] -path_delay $side -scenes $scene -group_path_count 1] 0]
      lappend slacks [expr {$found eq "" ? "-" : [format %.1f [get_property $found slack]]}]
    }
    lappend lines [format "%-34s %5d %9.1f %9.1f %9s %9s  %s" $name [llength [$net getITerms]] $length $slew {*}$slacks \
      [join $layers ", "]]
  }
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# DEF TEXT
# The flow compares and splices wiring in the DEF text itself, so that what
# it checks is exactly what sign-off reads.
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# The parts of a DEF as a dict: head (up to its first section), each section
# by its keyword, from its first line to its END line, and tail
proc def_parts {text} {
  set parts [dict create]
  set position 0
  foreach range [regexp -all -indices -inline {\n[A-Z]+ [0-9]+ ;\n} $text] {
    set begin [expr {[lindex $range 0] + 1}]
    set keyword [lindex [split [string range $text $begin [lindex $range 1]] " "] 0]
    if {$position == 0} {
      dict set parts head [string range $text 0 [expr {$begin - 1}]]
    } elseif {$begin != $position} {
      error "DEF text between sections before $keyword"
    }
    set end [string first "\nEND $keyword\n" $text $begin]
    if {$end < 0} {
      error "DEF section $keyword has no end"
    }
    set end [expr {$end + [string length "\nEND $keyword\n"] - 1}]
    dict set parts $keyword [string range $text $begin $end]
    set position [expr {$end + 1}]
  }
  dict set parts tail [string range $text $position end]
  return $parts
}

# The nets of a NETS section as a dict of name and entry, in their order
proc net_entries {section} {
  set body [string range $section [expr {[string first "\n" $section] + 1}] [expr {[string last "\nEND NETS" $section] - 1}]]
  set entries [dict create]
  foreach chunk [lrange [split [string map [list "\n    - " "\x01"] "\n$body"] "\x01"] 1 end] {
    dict set entries [string range $chunk 0 [expr {[string first " " $chunk] - 1}]] $chunk
  }
  return $entries
}

proc nets_section {entries} {
  set lines [list "NETS [dict size $entries] ;"]
  foreach entry [dict values $entries] {
    lappend lines "    - $entry"
  }
  lappend lines "END NETS\n"
  return [join $lines "\n"]
}

proc join_parts {parts} {
  return [join [dict values $parts] ""]
}
