# SLEW NETS
# The few nets that a round of slew repair leaves over the limit are mended
# one by one, where a further round of repair_design would buffer hundreds of
# nets in the staging strip and route them again. A net that still misses
# gets a strong buffer beside its driver. A net that the router took round a
# staging RAM through the band above it (270 um of wire for 52 um between
# driver and load on one build), and that still misses behind that buffer,
# gets a second one at the top of its detour, where the band has rows.
if {![info exists SLEW_DRIVER]} {
  set SLEW_DRIVER BUFx12f_ASAP7_75t_L
}

# Input pins over the slew limit
proc slew_violators {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line - name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc slew_nets {} {
  set names {}
  foreach pin [slew_violators] {
    lappend names [get_full_name [get_nets -of_objects $pin]]
  }
  return [lsort -unique $names]
}

# Nets over the limit whose wire is more than twice the span of their pins
proc detour_nets {} {
  set block [ord::get_db_block]
  set names {}
  foreach name [slew_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[$wire getLength] > 2 * max($span, 1)} {
      lappend names $name
    }
  }
  return $names
}

# Edits of a round: a strong buffer beside each net's driver
proc strong_drivers {names} {
  foreach name $names {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::SLEW_DRIVER -net [get_nets $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_drive -net_name slew_drive
  }
}

# Edits of a round: a strong buffer at the top of each net's detour
proc detour_drivers {names} {
  foreach name $names {
    set box [[[[ord::get_db_block] findNet $name] getWire] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [$box yMax]]
    insert_buffer -buffer_cell $::SLEW_DRIVER -net [get_nets $name] -location [list $x $y] \
      -buffer_name detour_drive -net_name detour_drive
  }
}
