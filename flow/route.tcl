source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/summary.tcl
set out build/$DESIGN

read_views slow fast
read_db $out/6_1_global_route.odb
source $platform_dir/setRC.tcl

# Wires are estimated before the constraints are read, for the top's port
# budgets.
estimate_parasitics -placement
set ::clock_tree_built 1
set scan_en_free 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# M1 serves only to reach the cells' pins, unless the level bars it.
if {![info exists ROUTER_BOTTOM_LAYER]} {
  set ROUTER_BOTTOM_LAYER M1
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
proc router_markers {report} {
  set file [open $report]
  set count [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
  return $count
}
source flow/pin_band.tcl
set band [add_pin_edge_band]
detailed_route -bottom_routing_layer $ROUTER_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $out/reports/6_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# A second call starts from the wires of the first and works only round its
# markers. At the top it is the rounds of the first call that run out over
# the staging RAMs, with a few markers left.
if {[router_markers $out/reports/6_2_route_drc.rpt] > 0} {
  detailed_route -bottom_routing_layer $ROUTER_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $out/reports/6_2_route_drc.rpt -droute_end_iter 64 -verbose 1
}
remove_pin_edge_band $band
write_db $out/6_2_route.odb

# FILL
# Plain fillers only: decap cells put in after routing can break the spacing
# to wires already there.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# CHECKS
check_antennas
detailed_route -check_only -output_drc $out/reports/6_route_check.rpt
puts "router violations: [router_markers $out/reports/6_route_check.rpt]"
write_db $out/6_route.odb
write_def $out/6_route.def

# EXTRACTION
# The database and DEF are written first, because extraction drops the
# router's patches.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}
report_stage 6_route
