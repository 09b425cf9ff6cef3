source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out build/$DESIGN
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]

read_views slow
read_db $out/$stage.odb
read_sdc $SDC_FILE
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
estimate_parasitics -placement
set block [ord::get_db_block]

# TIMING AT SS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Before the tree the port budgets carry the whole neighbours' shift, so the
# register-to-register figure is given beside the overall one.
set internal [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -sort_by_slack] 0]
set wns_internal [get_property $internal slack]
report_checks -from [all_registers] -to [all_registers] -path_delay max -group_path_count 5 -digits 3

# AREA
report_design_area
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* [$master getName]]} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# SCAN ENABLE TREE
set scan_en [[$block findBTerm scan_en] getNet]
puts "scan_en port drives [llength [$scan_en getITerms]] pins"
report_net -digits 3 scan_en

# CONGESTION
global_route -verbose -allow_congestion -congestion_report_file $out/reports/${stage}_congestion.rpt
set overflow_cells 0
if {[file exists $out/reports/${stage}_congestion.rpt]} {
  set file [open $out/reports/${stage}_congestion.rpt]
  set overflow_cells [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
}

puts [format "SUMMARY design=%s stage=%s wns=%.3f wns_reg=%.3f tns=%.3f hold=%.3f cells=%d slvt_pct=%.1f cell_area=%.1f macro_area=%.1f core_area=%.1f util_pct=%.1f overflow_markers=%d" \
  $DESIGN $stage $wns $wns_internal $tns $hold $cells [expr {100.0 * $slvt / max($cells, 1)}] \
  $cell_area $macro_area $core_area $utilization $overflow_cells]
