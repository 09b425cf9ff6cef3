source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/summary.tcl
set out [level_dir $DESIGN]
file mkdir $out/reports

# SETTINGS
# The frozen flow kept 30 ps of setup at SS for this update. The ECO repairs
# only ends under 10 ps, because the flow reads setup 10 to 17 ps worse than
# sign-off on both frozen levels, and every repaired cell counts against the
# 4% budget.
set KIT_SETUP_MARGIN 10
set CHANGE_LIMIT_PCT 4.0

# DATABASE
# KIT_ECO_START names another routed level to start from, as in the trial on
# a level with banned cells put in.
set start_dir build/$DESIGN
if {[info exists ::env(KIT_ECO_START)]} {
  set start_dir $::env(KIT_ECO_START)
}
read_views slow fast
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
source $rc_script
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
if {![info exists ROUTER_BOTTOM_LAYER]} {
  set ROUTER_BOTTOM_LAYER M1
}

# The database keeps the blocks' frozen abstracts, so each block instance is
# moved to its master from the ECO views. Its pins and outline are the same,
# and its obstructions follow the block's own ECO wires.
foreach {lef lib} [block_views slow] {
  set name [file rootname [file tail $lef]]
  set copy $out/${name}_kit.lef
  file copy -force $lef $copy
  read_lef -library $copy
  set master [[[ord::get_db] findLib ${name}_kit] findMaster $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name && ![$inst swapMaster $master]} {
      error "$name: [$inst getName] does not fit the ECO abstract"
    }
  }
}

# START
# Every cell of the frozen database with its master and place, to count the
# cells that the ECO changes.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set start [cell_states]

# BANNED CELLS
set file [open build/kit_update/banned.txt]
set banned {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend banned $line
  }
}
close $file
if {[llength $banned] == 0} {
  error "no banned cells in build/kit_update/banned.txt"
}
# The updated Liberty has no banned cell, so the patterns that match nothing
# there are left out.
set dont_use {}
foreach pattern [concat $DONT_USE_CELLS $banned] {
  if {[llength [get_lib_cells -quiet */$pattern]]} {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use

# A twin of the same footprint in another Vt, LVT first, or nothing
proc allowed_twin {master} {
  global banned
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] - base vt]} {
    return ""
  }
  foreach other {L R SL} {
    set name ${base}_ASAP7_75t_$other
    set twin [[ord::get_db] findMaster $name]
    if {$twin ne "NULL" && $name ni $banned && [$twin getWidth] == [$master getWidth]
        && [llength [get_lib_cells -quiet */$name]]} {
      return $twin
    }
  }
  return ""
}

# AOI333 and OAI333 have no allowed twin in any Vt. Each becomes its
# non-inverting gate and an inverter of the same Vt, the smallest pair with
# the same function and pins.
set rebuilds {AOI333xp33 AO333x1 OAI333xp33 OA333x1}

proc rebuild {inst} {
  global rebuilds
  set block [ord::get_db_block]
  set name [$inst getName]
  regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] - base vt
  set gate_master [[ord::get_db] findMaster [dict get $rebuilds $base]_ASAP7_75t_$vt]
  set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_$vt]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  set gate [odb::dbInst_create $block $gate_master ${name}_kit_gate]
  set inverter [odb::dbInst_create $block $inverter_master ${name}_kit_inverter]
  set inner [odb::dbNet_create $block ${name}_kit_net]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin eq "Y"} {
      [$inverter findITerm Y] connect $net
    } else {
      [$gate findITerm $pin] connect $net
    }
  }
  [$gate findITerm Y] connect $inner
  [$inverter findITerm A] connect $inner
  odb::dbInst_destroy $inst

  # Both stand where the old gate stood, and legalization finds them room.
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $inverter setOrient $orient
  $inverter setLocation [expr {$x + [$gate_master getWidth]}] $y
  $inverter setPlacementStatus PLACED
  return "[$gate_master getName] + [$inverter_master getName]"
}

proc replace_banned {} {
  global banned rebuilds
  set counts [dict create swapped 0 rebuilt 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set old [$master getName]
    if {$old ni $banned} {
      continue
    }
    set twin [allowed_twin $master]
    if {$twin ne ""} {
      $inst swapMaster $twin
      puts "kit update: [$inst getName] $old -> [$twin getName]"
      dict incr counts swapped
    } elseif {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $old - base] && [dict exists $rebuilds $base]} {
      set name [$inst getName]
      puts "kit update: $name $old -> [rebuild $inst]"
      dict incr counts rebuilt
    } else {
      error "kit update: no allowed cell for [$inst getName] ($old)"
    }
  }
  return $counts
}

proc count_banned {} {
  global banned
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      incr count
    }
  }
  return $count
}

# TIMING ON THE UPDATED KIT
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_kit_start.spef
read_parasitics $out/6_kit_start.spef
set ::clock_tree_built 1
set scan_en_free 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
if {[info exists ECO_MAX_SLEW]} {
  set_max_transition $ECO_MAX_SLEW [current_design]
}
set banned_start [count_banned]
puts "kit update: $banned_start banned instances at the start"
report_stage 6_kit_start

# The frozen wires are checked against the ECO abstracts of the blocks too.
detailed_route -check_only -output_drc $out/reports/6_kit_start_check.rpt
set last_check $out/reports/6_kit_start_check.rpt

# ROUNDS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

# One round of edits on the routed level. Standing cells go back to where
# they stood, because repair may move them, and stay locked through
# legalization, resized ones too, since sizing takes no larger cell. Nets whose pins changed or moved are
# routed again, then the level is filled, checked and extracted.
proc kit_round {name edits {reroute {}}} {
  global block out MAX_ROUTING_LAYER FILL_CELLS ROUTER_BOTTOM_LAYER rcx_rules last_check
  set standing [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  remove_fillers
  global_route -start_incremental
  uplevel #0 $edits

  set locked {}
  dict for {inst_name state} $standing {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $state master location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getWidth] <= $width} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A net that a failed route left without wire is not routed again unless
  # the session sees it change, so one of its pins is joined anew.
  foreach net_name $reroute {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 0} {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
  }

  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]
        || [$net getName] in $reroute} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "kit ECO $name: $touched nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $ROUTER_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $out/reports/6_kit_${name}_drc.rpt -verbose 1
  filler_placement $FILL_CELLS
  global_connect

  # The database is written before extraction, which drops the router's
  # patches. A later round routes them again.
  detailed_route -check_only -output_drc $out/reports/6_kit_${name}_check.rpt
  set last_check $out/reports/6_kit_${name}_check.rpt
  write_db $out/6_kit_$name.odb
  write_def $out/6_kit_$name.def
  write_verilog $out/6_kit_$name.v
  set ::last_round $name

  # Extraction refuses a short or an open, so a round that leaves one is not
  # extracted and the next marker round takes it.
  set report [open $last_check]
  set faults [regexp -all {violation type: (Short|Open)} [read $report]]
  close $report
  if {$faults > 0} {
    puts "kit ECO $name: $faults shorts or opens left, not extracted"
    return
  }
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/6_kit_$name.spef
  read_parasitics $out/6_kit_$name.spef
  report_stage 6_kit_$name
}

# REPLACEMENT
set replaced {swapped 0 rebuilt 0}
if {$banned_start > 0} {
  kit_round replace {
    set ::replaced [replace_banned]
  }
}
puts "kit update: [dict get $replaced swapped] instances swapped to an allowed twin,\
  [dict get $replaced rebuilt] rebuilt, [count_banned] banned instances left"

# HOLD AND ELECTRICAL
# Sizing may take a cell of the same or a smaller area only, so that a
# resized cell keeps its place. On the closure top, upsized cells had moved
# in legalization (89 start cells, which the frozen check refuses).
set_opt_config -limit_sizing_area 1.0
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}
proc hold_misses {} {
  return [llength [find_timing_paths -path_delay min -slack_max $::ECO_HOLD_MARGIN -group_path_count 100000 -endpoint_path_count 1]]
}
proc setup_misses {} {
  return [llength [find_timing_paths -path_delay max -slack_max $::KIT_SETUP_MARGIN -group_path_count 100000 -endpoint_path_count 1]]
}
# Hold is mended below the level's ECO margin, with slew, load and fanout
# repaired over the whole design in the same round. Slew misses alone take no
# such round: on the spared top one for 28 misses routed 795 nets of the
# staging strip again and left 310 shorts, so they are mended net by net
# below (SLEW PINS).
proc load_misses {} {
  return [expr {[sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}
for {set round 1} {$round <= 3} {incr round} {
  set hold [hold_misses]
  puts "kit ECO: $hold ends under the hold margin, [electrical_misses] slew, load or fanout misses"
  if {$hold == 0} {
    break
  }
  kit_round hold_$round {
    repair_design
    repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN
  }
}

# SETUP
# Buffers of the frozen netlist stay, and setup repair rebuilds no logic and
# leaves the clock tree alone, so that only sizes and new buffers differ.
set misses [setup_misses]
puts "kit ECO: $misses ends under the setup margin of $KIT_SETUP_MARGIN ps"
if {$misses > 0} {
  kit_round setup {
    repair_timing -setup -setup_margin $::KIT_SETUP_MARGIN -skip_buffer_removal -skip_pin_swap -skip_last_gasp
  }
  if {[hold_misses] > 0} {
    kit_round hold_after_setup {
      repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN
    }
  }
}
# SLEW PINS
# On the closure top one read 343 ps, over the cells' own 320 ps, at the end
# of a 53 um wire that a BUFx2 drove across a staging RAM, where no repeater
# can stand.
source flow/slew_nets.tcl
set slew_nets [slew_nets]
puts "kit ECO: [llength $slew_nets] nets over the slew limit"
if {[llength $slew_nets] > 0} {
  kit_round slew_nets {
    strong_drivers $::slew_nets
  }
  puts "kit ECO: [llength [slew_violators]] load pins over the slew limit left"
}

set detour_nets [detour_nets]
puts "kit ECO: [llength $detour_nets] nets over the slew limit on a detour"
if {[llength $detour_nets] > 0} {
  kit_round detours {
    detour_drivers $::detour_nets
  }
  puts "kit ECO: [llength [slew_violators]] load pins over the slew limit left"
}

# Load and fanout misses, which no strong buffer mends, take a round of their own.
if {[load_misses] > 0} {
  kit_round electrical {
    repair_design
  }
}
puts "kit ECO: [electrical_misses] slew, load or fanout misses left"

# ROUTER MARKERS
# A marker names its nets, and the nets with a pin within 1 um of it are
# routed again too, as in the frozen ECO. Neighbouring clock nets are taken
# only at a marker on a clock net, so that the tree keeps its wires. A top
# wire that now crosses a block's new obstruction is found by its name. The
# router can disturb a clock trunk far from the nets it was given (an open
# on clk_core at the partition's south edge in one trial), so up to five
# rounds are allowed.
proc overlaps {rect box} {
  lassign $box x0 y0 x1 y1
  return [expr {[$rect xMin] <= $x1 && [$rect xMax] >= $x0 && [$rect yMin] <= $y1 && [$rect yMax] >= $y0}]
}

proc marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach marker [lrange [split [regsub -all {violation type:} $text "\x01"] "\x01"] 1 end] {
    set kinds {SIGNAL}
    if {[regexp {srcs:([^\n]*)} $marker - sources]} {
      foreach source $sources {
        set net [$block findNet [string map {net: ""} $source]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend names [$net getName]
          if {[$net getSigType] eq "CLOCK"} {
            set kinds {SIGNAL CLOCK}
          }
        }
      }
    }
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $marker - x0 y0 x1 y1]} {
      continue
    }
    set box [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] {ord::microns_to_dbu $value}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![overlaps [$inst getBBox] $box]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in $kinds && [overlaps [$iterm getBBox] $box]} {
          lappend names [$net getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

for {set round 1} {$round <= 5} {incr round} {
  set nets [marker_nets $last_check]
  puts "kit ECO: [llength $nets] nets at router markers"
  if {[llength $nets] == 0} {
    break
  }
  kit_round markers_$round {} $nets
}

# OUTPUTS
if {[info exists last_round]} {
  foreach suffix {odb def v spef} {
    file copy -force $out/6_kit_$last_round.$suffix $out/6_final.$suffix
  }
} else {
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  file copy -force $out/6_kit_start.spef $out/6_final.spef
}
file copy -force $last_check $out/reports/6_final_check.rpt
set report [open $out/reports/6_final_check.rpt]
puts "router violations: [llength [regexp -all -inline {violation type} [read $report]]]"
close $report

# CHANGED CELLS
# Fill and taps are left to the project's own check, since every round fills
# the rows again.
proc cell_kind {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $master_name] || [$master getType] eq "CORE_SPACER"} {
    return physical
  }
  return standard
}
set final [cell_states]
set changes [dict create added 0 removed 0 resized 0 moved 0]
set macros_moved 0
set standard_cells 0
dict for {name state} $start {
  lassign $state master location orient
  set kind [cell_kind $master]
  set moved [expr {![dict exists $final $name] || [lrange [dict get $final $name] 1 2] ne [list $location $orient]}]
  if {$kind eq "macro"} {
    incr macros_moved $moved
  } elseif {$kind eq "standard"} {
    incr standard_cells
    if {![dict exists $final $name]} {
      dict incr changes removed
    } elseif {[lindex [dict get $final $name] 0] ne $master} {
      dict incr changes resized
    } elseif {$moved} {
      dict incr changes moved
    }
  }
}
dict for {name state} $final {
  if {![dict exists $start $name] && [cell_kind [lindex $state 0]] eq "standard"} {
    dict incr changes added
  }
}
set changed [tcl::mathop::+ {*}[dict values $changes]]
puts [format "kit ECO changes: %d of %d standard cells (%.2f%%, limit %g%%): %d added, %d removed, %d resized, %d moved;\
  %d macros or blocks moved" $changed $standard_cells [expr {100.0 * $changed / $standard_cells}] $CHANGE_LIMIT_PCT \
  [dict get $changes added] [dict get $changes removed] [dict get $changes resized] [dict get $changes moved] $macros_moved]
report_stage 6_final
