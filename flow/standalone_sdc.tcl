source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set level [level_dir $DESIGN]
set mode $::env(MODE)
set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set output $::env(OUTPUT)
set generator [file normalize [info script]]
set root [pwd]

# DESIGN AND PARASITICS
suppress_message STA 1212
suppress_message ORD 2011
read_views $corner
read_verilog $level/6_final.v
link_design $DESIGN
read_spef $level/6_final.spef

# RECORDED COMMANDS
# Every constraint that the mode's files set is recorded with its arguments
# as the timer got them, so variables, expressions and the arrival helper's
# answers are already resolved. Calls made from outside the project, such as
# the helper's own, are not constraints of the mode and are left out.
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing group_path
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
  set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_max_time_borrow
  set_min_pulse_width set_data_check set_timing_derate set_ideal_network set_ideal_latency
  set_ideal_transition set_resistance set_wire_load_model set_wire_load_mode set_operating_conditions
  set_units set_max_area
}
set exceptions {
  create_generated_clock set_clock_groups set_clock_sense set_sense set_max_delay set_min_delay
  set_false_path set_multicycle_path set_case_analysis set_logic_zero set_logic_one set_disable_timing
}
set calls {}

proc project_sites {} {
  global generator root
  set sites {}
  for {set depth 1} {$depth < [info frame]} {incr depth} {
    set frame [info frame $depth]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {$file eq $generator} {
      continue
    }
    if {[string first $root/ $file] != 0} {
      return {}
    }
    lappend sites [list $file [dict get $frame line]]
  }
  return $sites
}

proc record_call {command origin args} {
  set sites [project_sites]
  if {[llength $sites]} {
    lappend ::calls [list $command $args $sites]
  }
  # The timer reads the first word of every frame's command, so each command
  # here must be a proper list.
  set call [linsert $args 0 $origin]
  uplevel 1 $call
}

namespace eval ::original {}
foreach command $constraint_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  set origin [namespace origin ::$command]
  if {$origin eq "::$command"} {
    rename ::$command ::original::$command
    set origin ::original::$command
  } else {
    rename ::$command {}
  }
  interp alias {} ::$command {} ::record_call $command $origin
}

# MODE CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_ROLE $corner SIGNOFF_CORNER [dict get $corner_tag $corner]] {
  set ::$name $value
  set ::env($name) $value
}
if {[catch {uplevel #0 [list source $mode_sdc]} message]} {
  puts $::errorInfo
  exit 1
}
if {![llength $calls]} {
  error "no constraint of $mode_sdc was recorded"
}

# FIGURES OF THIS CORNER
set figures {}
if {[info commands ::mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend figures [format "%s: mean clock arrival %.3f ps at its registers" $name [mean_clock_arrival $name]]
  }
}
foreach name [split [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : ""}]] {
  if {[info exists ::$name]} {
    lappend figures [format "%s: %.3f ps" $name [set ::$name]]
  }
}

# OBJECT NAMES
# A bus is written as name[*] where every bit of it is in the list, and a
# list equal to one of the all_* commands as that command.
proc port_words {ports} {
  set names [lmap port $ports {get_full_name $port}]
  set width [dict create]
  foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] - base]} {
      dict incr width $base
    }
  }
  foreach {command words} {all_inputs all_inputs all_outputs all_outputs} {
    set everything [lmap port [$command] {get_full_name $port}]
    if {[lsort $everything] eq [lsort $names]} {
      return "\[$words\]"
    }
  }
  set everything [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  if {[lsort $everything] eq [lsort $names]} {
    return {[all_inputs -no_clocks]}
  }
  set count [dict create]
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name - base]} {
      dict incr count $base
    }
  }
  set words {}
  set written {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name - base] && [dict get $count $base] == [dict get $width $base]} {
      if {![dict exists $written $base]} {
        lappend words "$base\[*\]"
        dict set written $base 1
      }
    } else {
      lappend words $name
    }
  }
  return "\[get_ports {[join $words]}\]"
}

proc object_words {objects} {
  set kinds [dict create]
  foreach object $objects {
    regexp {_p_(\w+)$} $object - kind
    dict lappend kinds $kind $object
  }
  set parts {}
  dict for {kind members} $kinds {
    switch $kind {
      Port {
        lappend parts [port_words $members]
      }
      Pin {
        lappend parts "\[get_pins {[join [lmap pin $members {get_full_name $pin}]]}\]"
      }
      Instance {
        lappend parts "\[get_cells {[join [lmap cell $members {get_full_name $cell}]]}\]"
      }
      Net {
        lappend parts "\[get_nets {[join [lmap net $members {get_full_name $net}]]}\]"
      }
      Clock {
        set names [lmap clock $members {get_name $clock}]
        set everything [lmap clock [all_clocks] {get_name $clock}]
        if {[lsort $names] eq [lsort $everything]} {
          lappend parts {[all_clocks]}
        } else {
          lappend parts "\[get_clocks {[join $names]}\]"
        }
      }
      LibertyCell {
        set names [lsort -unique [lmap cell $members {get_name $cell}]]
        lappend parts "\[get_lib_cells {[join [lmap name $names {string cat */ $name}]]}\]"
      }
      default {
        error "no SDC name for an object of kind $kind"
      }
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

# Numbers are written in full, as the timer got them, so that it reads back
# exactly the same values. A shorter figure can round to another one.
proc sdc_word {word} {
  if {[llength $word] > 0 && [llength [lsearch -all -not -regexp $word {^_[0-9a-f]+_p_\w+$}]] == 0} {
    return [object_words $word]
  }
  if {$word eq "" || [regexp {[\s\[\]$\\{}";]} $word]} {
    return "{$word}"
  }
  return $word
}

# COMMENTS
# The section headings of the mode's files are kept, each with the paragraph
# under it, and so is the comment right above an exception, since every
# exception must keep its reason.
proc file_lines {file} {
  global file_cache
  if {![info exists file_cache($file)]} {
    set channel [open $file]
    set file_cache($file) [split [read $channel] "\n"]
    close $channel
  }
  return $file_cache($file)
}

proc comment_block {lines first} {
  set block {}
  for {set index $first} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![string match "#*" [string trim $line]]} {
      break
    }
    lappend block $index [string trim $line]
  }
  return $block
}

proc emit_comments {file index_lines} {
  global emitted text
  foreach {index line} $index_lines {
    if {![info exists emitted($file,$index)]} {
      set emitted($file,$index) 1
      lappend text $line
    }
  }
}

set text {}
lappend text "# Constraints of $DESIGN in mode $mode, for the $corner corner ([dict get $corner_tag $corner]) only."
set script [string range $generator [string length $root/] end]
set committed [string range [file normalize $mode_sdc] [string length $root/] end]
lappend text "# Generated by $script from $committed on the layout and parasitics in $level."
lappend text "# Regenerate it with make views rather than edit it."
lappend text "# Times are in ps and loads in fF. The figures below are those of this layout at this corner."
foreach figure $figures {
  lappend text "#   $figure"
}

set last_line [dict create]
set clocks_done 0
foreach call $calls {
  lassign $call command arguments sites
  if {$clocks_done == 1 && $command ni {create_clock create_generated_clock}} {
    lappend text "# The block is routed, so its clocks are propagated."
    lappend text {set_propagated_clock [all_clocks]}
    set clocks_done 2
  }
  foreach site $sites {
    lassign $site file line
    set lines [file_lines $file]
    set from [expr {[dict exists $last_line $file] ? [dict get $last_line $file] : 0}]
    for {set index [expr {$line - 2}]} {$index >= $from} {incr index -1} {
      if {[regexp {^# [A-Z][A-Z0-9 -]*$} [lindex $lines $index]]} {
        if {![info exists emitted($file,$index)]} {
          lappend text ""
          emit_comments $file [comment_block $lines $index]
        }
        break
      }
    }
    dict set last_line $file $line
  }
  if {$command in $exceptions} {
    lassign [lindex $sites end] file line
    set lines [file_lines $file]
    set first [expr {$line - 1}]
    while {$first > 0 && [string match "#*" [string trim [lindex $lines [expr {$first - 1}]]]]} {
      incr first -1
    }
    emit_comments $file [comment_block $lines $first]
  }
  lappend text [join [linsert [lmap word $arguments {sdc_word $word}] 0 $command]]
  if {$command in {create_clock create_generated_clock} && $clocks_done == 0} {
    set clocks_done 1
  }
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $text "\n"]
close $channel
puts "wrote $output: [llength $calls] constraints"
