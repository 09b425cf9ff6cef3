source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/summary.tcl
set out build/$DESIGN

read_views slow fast
read_db $out/5_cts.odb
source $platform_dir/setRC.tcl
set_dont_use $DONT_USE_CELLS

# The top's port budgets take the mean clock arrival when the constraints are
# read, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
set scan_en_free 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
foreach {layers adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]

# HARDENED BLOCKS
# No signal of this level crosses a block, so that no wire couples to the
# block's own wiring, which its abstract shows only in part. The global route
# gets no capacity over a block but for a strip along its south edge, where
# all its pins are.
set pin_strip 1.0
set lowest [[[ord::get_db_tech] findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $BLOCKS} {
    continue
  }
  set box [$inst getBBox]
  set region [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] + $pin_strip}] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  for {set level $lowest} {$level <= $highest} {incr level} {
    set_global_routing_region_adjustment $region -layer M$level -adjustment 1.0
  }
}

# GLOBAL ROUTE
file delete $out/reports/6_1_congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations 100 \
  -congestion_report_file $out/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_global_route_first

# REPAIR ON GLOBAL ROUTES
# Cells that repair adds or moves are routed again at the end of the
# incremental session, and only those. Slew and load were repaired behind the
# tree and are repaired again on the routed design. Here the router's repair
# would buffer every net that crosses a macro for sharper edges, which no
# limit asks for: at the top that took 11,000 buffers and overflowed M6.
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
file delete $out/reports/6_1_congestion.rpt
global_route -end_incremental -congestion_report_file $out/reports/6_1_congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check is kept for
# the record and finds nothing to repair.
check_antennas

report_stage 6_1_global_route

# Detailed routing starts only from a global route without overflow. The
# router writes its congestion report only where there is some.
proc overflow_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set congestion [open $file]
  set markers [llength [regexp -all -inline {violation type} [read $congestion]]]
  close $congestion
  return $markers
}

# Where the incremental route leaves overflow, every net is routed again
# around the cells that repair added.
set overflow [overflow_markers $out/reports/6_1_congestion.rpt]
if {$overflow > 0} {
  puts "incremental global route overflow markers: $overflow"
  file delete $out/reports/6_1_congestion.rpt
  global_route -allow_congestion -verbose -congestion_iterations 100 \
    -congestion_report_file $out/reports/6_1_congestion.rpt
  estimate_parasitics -global_routing
  report_stage 6_1_global_route_again
  set overflow [overflow_markers $out/reports/6_1_congestion.rpt]
}
puts "global route overflow markers: $overflow"
if {$overflow > 0} {
  write_db $out/6_1_global_route_overflow.odb
  error "global route overflows in $overflow places; see $out/reports/6_1_congestion.rpt"
}
write_db $out/6_1_global_route.odb
