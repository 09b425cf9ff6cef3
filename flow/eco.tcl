source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/summary.tcl
set out build/$DESIGN

read_views slow fast
read_db $out/6_route.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
if {![info exists ROUTER_BOTTOM_LAYER]} {
  set ROUTER_BOTTOM_LAYER M1
}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
source flow/pin_band.tcl

# Parasitics come before the constraints, which take the top's port budgets
# from the mean clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}
set ::clock_tree_built 1
set scan_en_free 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
if {[info exists ECO_MAX_SLEW]} {
  set_max_transition $ECO_MAX_SLEW [current_design]
}
report_stage 6_eco_before

# Pins of a net with their cells' places, to find the nets that change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

# One round of repairs on the routed design: the repairs run in an
# incremental session, standing cells stay where they are, and the nets whose
# pins changed or moved are routed again and extracted.
proc eco_round {name repairs {reroute {}}} {
  global block out MAX_ROUTING_LAYER FILL_CELLS ROUTER_BOTTOM_LAYER
  set standing [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set standing [$inst getName] [[$inst getMaster] getName]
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
  uplevel #0 $repairs

  # Repair may have removed some cells, so they are found again by name.
  set locked {}
  dict for {inst_name master} $standing {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst_name
    }
  }
  detailed_placement
  foreach inst_name $locked {
    [$block findInst $inst_name] setPlacementStatus PLACED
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
  puts "ECO $name: $touched nets to route again"
  global_route -end_incremental
  set band [add_pin_edge_band]
  detailed_route -bottom_routing_layer $ROUTER_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $out/reports/6_eco_${name}_drc.rpt -verbose 1
  remove_pin_edge_band $band
  filler_placement $FILL_CELLS
  global_connect

  # The round's database is written before extraction, which drops the
  # router's patches. A later round routes them again.
  detailed_route -check_only -output_drc $out/reports/6_eco_${name}_check.rpt
  write_db $out/6_eco_$name.odb
  write_def $out/6_eco_$name.def
  write_verilog $out/6_eco_$name.v
  set ::last_round $name

  # Extraction refuses a short, so a round that leaves one is not extracted
  # and the next marker round takes it.
  set report [open $out/reports/6_eco_${name}_check.rpt]
  set shorts [regexp -all {violation type: Short} [read $report]]
  close $report
  if {$shorts > 0} {
    puts "ECO $name: $shorts shorts left, not extracted"
    return
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $out/6_eco_$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/6_eco_$name.spef
  }
  report_stage 6_eco_$name
}

proc setup_misses {} {
  return [llength [find_timing_paths -path_delay max -slack_max $::SETUP_MARGIN -group_path_count 100000 -endpoint_path_count 1]]
}

# PORT BUFFERS
# Setup repair can take out a port's own buffer, which sign-off asks for.
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_reg}} {
      continue
    }
    set iterms [$net getITerms]
    set load [lindex $iterms 0]
    set buffered [expr {[llength $iterms] == 1 && [string match BUF* [[[$load getInst] getMaster] getName]]}]
    if {!$buffered && [llength $iterms] > 0} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# PARTITION CLOCKS
# The tree's estimate ran some 40 ps later than the extracted wires at the
# top's own sinks, against the partitions' latency from their views, so each
# partition's balance buffers are counted again here, one up or down a round.
if {[llength $BLOCKS]} {
  source flow/partition_clock.tcl
  for {set round 1} {$round <= 2} {incr round} {
    set partition_clock_changes {}
    dict for {inst_name offset} [partition_clock_offsets] {
      set buffers [partition_clock_buffers $inst_name]
      puts [format "ECO: %s sinks centred %.1f ps from the top's, %d balance buffers" $inst_name $offset [llength $buffers]]
      if {$offset > $PARTITION_CLOCK_ECO_STEP / 2 && [llength $buffers] > 0} {
        lappend partition_clock_changes [list remove [lindex $buffers 0]]
      } elseif {$offset < -$PARTITION_CLOCK_ECO_STEP / 2} {
        lappend partition_clock_changes [list add $inst_name]
      }
    }
    if {[llength $partition_clock_changes] == 0} {
      break
    }
    eco_round partition_clocks_$round {
      foreach change $::partition_clock_changes {
        lassign $change action name
        if {$action eq "remove"} {
          remove_buffers $name
        } else {
          insert_buffer -buffer_cell $::PARTITION_CLOCK_BUFFER -load_pins [get_pins $name/clk_core] \
            -buffer_name partition_clock -net_name partition_clock
        }
      }
    }
  }
}

# ELECTRICAL AND HOLD
# Hold is mended only below the level's own ECO margin. The first round also
# repairs slew, load and fanout, and later rounds run only for hold or an
# unbuffered port. On a clean build of the spared top a second round of
# repair_design for 13 slew misses routed 1,330 nets in the strip again and
# left 355 shorts, which two rounds on the markers raised to 666, so the
# nets that still miss are mended one by one after the rounds.
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}
if {![info exists ECO_ELECTRICAL_LEFT]} {
  set ECO_ELECTRICAL_LEFT 0
}
for {set round 1} {$round <= 3} {incr round} {
  set hold_misses [llength [find_timing_paths -path_delay min -slack_max $ECO_HOLD_MARGIN -group_path_count 100000 -endpoint_path_count 1]]
  set electrical [electrical_misses]
  set ports [unbuffered_ports]
  puts "ECO: $hold_misses ends missing hold, $electrical slew, load or fanout misses, [llength $ports] ports without a buffer"
  if {$hold_misses + [llength $ports] == 0 && ($electrical <= $ECO_ELECTRICAL_LEFT || $round > 1)} {
    break
  }
  eco_round hold_$round {
    foreach port [unbuffered_ports] {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name port_buffer -net_name port_net
    }
    repair_design
    repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN
  }
}

# SLEW NETS
source flow/slew_nets.tcl
set slew_nets [slew_nets]
puts "ECO: [llength $slew_nets] nets over the slew limit"
if {[llength $slew_nets] > 0} {
  eco_round slew_nets {
    strong_drivers $::slew_nets
  }
  puts "ECO: [llength [slew_violators]] load pins over the slew limit left"
}
set detour_nets [detour_nets]
puts "ECO: [llength $detour_nets] nets over the slew limit on a detour"
if {[llength $detour_nets] > 0} {
  eco_round detours {
    detour_drivers $::detour_nets
  }
  puts "ECO: [llength [slew_violators]] load pins over the slew limit left"
}

# SETUP
# Setup is judged again on the wires of the hold rounds, because their new
# buffers and routes can cost the paths they touch.
set misses [setup_misses]
puts "ECO: $misses ends under the setup margin"
if {$misses > 0} {
  eco_round setup {
    repair_timing -setup -setup_margin $SETUP_MARGIN
  }

  # Setup repair can take back hold that the hold rounds gave, as it did on a
  # clean rebuild of the top (-0.7 ps at FF).
  if {[llength [find_timing_paths -path_delay min -slack_max $ECO_HOLD_MARGIN -group_path_count 100000 -endpoint_path_count 1]] > 0} {
    eco_round hold_after_setup {
      repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN
    }
  }
}

# Setup repair can leave slew misses of its own on the wires it changed.
if {[electrical_misses] > $ECO_ELECTRICAL_LEFT} {
  eco_round electrical {
    repair_design
  }
}
puts "ECO: [electrical_misses] slew, load or fanout misses left"

# SRAM CLOCKS
# The SRAMs' clock pins hang on buffers of their own beside them, after the
# tree. Where an SRAM's clock comes later than every flop's, its buffer is
# upsized, because that arrival sets the flat skew against the partitions'
# earliest flops.
if {[info exists SRAM_CLOCK_STRONG]} {
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $SRAM_MASTERS} {
      lappend sram_pins [get_pins "[$inst getName]/clk"]
    }
  }
  set flop_latest 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[lsearch -exact [lmap sram $sram_pins {get_full_name $sram}] [get_full_name $pin]] < 0} {
      set flop_latest [expr {max($flop_latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set late_buffers {}
  foreach pin $sram_pins {
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {$arrival > $flop_latest && [get_property $driver ref_name] eq $SRAM_CLOCK_BUFFER} {
      puts [format "ECO: %s clock at %.1f ps, latest flop at %.1f ps" [get_full_name $pin] $arrival $flop_latest]
      lappend late_buffers $driver
    }
  }
  if {[llength $late_buffers] > 0} {
    eco_round sram_clocks {
      foreach driver $::late_buffers {
        replace_cell $driver $::SRAM_CLOCK_STRONG
      }
    }
  }
}

# ROUTER MARKERS
# The router can leave a marker at a pin that it reached in a tight spot, as
# at the head files' edge pins. Rerouting only the marked net left an open
# there, so every net with a pin within 1 um of a marker is routed again too.
# The reroute can leave a marker of its own, which the next round takes.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    set box [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] {ord::microns_to_dbu $value}]
    foreach inst [$block getInsts] {
      if {![overlaps [$inst getBBox] $box]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [overlaps [$iterm getBBox] $box]} {
          lappend names [$net getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

proc overlaps {rect box} {
  lassign $box x0 y0 x1 y1
  return [expr {[$rect xMin] <= $x1 && [$rect xMax] >= $x0 && [$rect yMin] <= $y1 && [$rect yMax] >= $y0}]
}

for {set round 1} {$round <= 3} {incr round} {
  set check [expr {[info exists last_round] ? "$out/reports/6_eco_${last_round}_check.rpt" : "$out/reports/6_route_check.rpt"}]
  set nets [marker_nets $check]
  puts "ECO: [llength $nets] nets at router markers"
  if {[llength $nets] == 0} {
    break
  }
  eco_round markers_$round {} $nets
}

# OUTPUTS
# The final database is the last round's, or the routed one where nothing
# needed repair.
if {[info exists last_round]} {
  foreach suffix {odb def v spef} {
    file copy -force $out/6_eco_$last_round.$suffix $out/6_final.$suffix
  }
  file copy -force $out/reports/6_eco_${last_round}_check.rpt $out/reports/6_final_check.rpt
} else {
  detailed_route -check_only -output_drc $out/reports/6_final_check.rpt
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  file copy -force $out/6_route.spef $out/6_final.spef
}
set report [open $out/reports/6_final_check.rpt]
puts "router violations: [llength [regexp -all -inline {violation type} [read $report]]]"
close $report
report_stage 6_final
