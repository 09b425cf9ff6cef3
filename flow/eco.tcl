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

# Parasitics come before the constraints, which take the top's port budgets
# from the mean clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}
set ::clock_tree_built 1
set scan_en_free 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
report_stage 6_eco_before

# VIOLATIONS
set setup_misses [llength [find_timing_paths -path_delay max -slack_max $SETUP_MARGIN -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "ECO: $setup_misses ends under the setup margin, $hold_misses ends missing hold, $electrical slew, load or fanout misses"

if {$setup_misses + $hold_misses + $electrical > 0} {
  # Standing cells are locked, so that only new and resized cells move.
  set standing [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set standing [$inst getName] [[$inst getMaster] getName]
    }
  }
  # Pins of a net with their cells' places, to find the nets that change
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  remove_fillers
  global_route -start_incremental
  # Hold is mended only where it fails. Padding the routed design up to the
  # margin took 644 buffers on the partition and left an open to reroute.
  # Setup comes last, so that it wins back what the hold buffers took.
  repair_design
  repair_timing -hold -hold_margin 0
  repair_timing -setup -setup_margin $SETUP_MARGIN
  # Repair may have removed some of them, so they are found again by name.
  set locked {}
  dict for {name master} $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $name
    }
  }
  detailed_placement
  foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
  }

  # Nets whose pins changed or moved lose their wires and are routed again.
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "ECO: $touched nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $out/reports/6_eco_drc.rpt -verbose 1
  filler_placement $FILL_CELLS
  global_connect
}

# OUTPUTS
check_placement -verbose
detailed_route -check_only -output_drc $out/reports/6_final_check.rpt
set report [open $out/reports/6_final_check.rpt]
puts "router violations: [llength [regexp -all -inline {violation type} [read $report]]]"
close $report
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
report_stage 6_final
