source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/summary.tcl
source flow/metal_eco_wires.tcl
set start_dir [level_dir $DESIGN]
set out $::env(METAL_ECO_OUT)/plan
file mkdir $out

# DATABASE
# The plan reads the kit-update ECO's routed top on the updated kit and
# times it on global-route estimates before and after the fix. The stage
# itself times the extracted wires.
read_views slow fast
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
source $rc_script
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
foreach {layers adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $adjustment
}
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

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
if {[info exists ECO_MAX_SLEW]} {
  set_max_transition $ECO_MAX_SLEW [current_design]
}
report_stage 6_plan_start

# FIX
# The changed nets are routed again on the global grid, the others keep
# their routes.
global_route -start_incremental
source flow/metal_eco_patch.tcl
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 6_plan_fixed

# NETS
report_changed_nets $changed_nets -global_route $out/plan.rpt

# PICTURE
# The spares, the tapped nets and each hop of the new wiring, for the viewer
set file [open $out/picture.txt w]
foreach inst $spares_used {
  puts $file "cell [$inst getName]"
}
foreach name $changed_nets {
  if {![string match spare_* $name]} {
    puts $file "net $name"
  }
}
set hops [concat [list $stall_flop] $chain [list $read_gate]]
for {set i 1} {$i < [llength $hops]} {incr i} {
  puts $file "hop [center [lindex $hops [expr {$i - 1}]]] [center [lindex $hops $i]]"
}
close $file
