# A global route of a routed top, for the M6 count over the staging RAMs.
# An ECO routes its changed nets in an incremental session that starts from
# the loaded database, and the router's grid that such a session saves does
# not hold the usage of the nets that it did not route (on the ECO top the
# M6 count and the grid differed in 21,991 cells). So the ECO top's final
# netlist and placement are routed globally once more here, whole, with the
# layers, adjustments and block regions of the closure flow's global route
# stage, and the database is written for the M6 count.
#   DATABASE  the routed database to read
#   OUTPUT    the database to write
source flow/kit.tcl
source flow/$::env(DESIGN).tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# LAYERS, as the global route stage sets them
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
foreach {layers adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $adjustment
}

# HARDENED BLOCKS: no capacity over a block but for the strip of its pins
# along its south edge, as in the global route stage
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

# GLOBAL ROUTE of every net, fillers out as in the flow. The router takes a
# net that has wires as routed, so the wires of every signal and clock net
# are dropped first, in this session only.
remove_fillers
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "m6 global route: wires of $dropped nets dropped"
global_route -allow_congestion -verbose -congestion_iterations 100
puts "m6 global route of $::env(DATABASE) written to $::env(OUTPUT)"
write_db $::env(OUTPUT)
