source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/metal_eco_wires.tcl
set out $::env(METAL_ECO_OUT)

# SCRATCH SESSION
# The router moves the wires of neighbouring nets and clock trunks too, and
# neither FIXED wiring nor dont_touch stops it. So the changed nets are
# routed here alone, in a session that reads the patched DEF and holds every
# other net as special wiring of its own shapes, and only their wiring is
# taken back into the patched DEF. The DEF is read because the database of
# such a session has crashed in this step.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $SRAM_MASTERS {
  read_lef $platform_dir/lef/$master.lef
}
foreach {lef lib} [block_views slow] {
  read_lef $lef
}
read_def $out/6_patched.def
set block [ord::get_db_block]
set changed [split [string trim [read_text $out/changed_nets.txt]] "\n"]

# HELD NETS
# Every other net is held, with or without wires. A via's shape is its box,
# so its origin is the box less the via's own offset.
set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  $net setSpecial
  incr held
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy [$net getWire]
}
puts "metal ECO route: $held nets held with $held_shapes shapes, [llength $changed] nets to route"

# LAYERS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
foreach {layers adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $adjustment
}

# As in the frozen global route, no wire of this level crosses a hardened
# block but for a strip along its south edge, where its pins are.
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

# ROUTE
global_route -verbose
detailed_route -bottom_routing_layer $ROUTER_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $out/reports/6_reroute_drc.rpt -verbose 1
set file [open $out/reports/6_reroute_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "metal ECO route: $markers router markers"
write_def $out/6_rerouted.def

# SPLICE
# The patched DEF takes the new wiring of the changed nets and nothing else.
# The router's own via definitions join those of the patched DEF.
set patched [def_parts [read_text $out/6_patched.def]]
set rerouted [def_parts [read_text $out/6_rerouted.def]]
set patched_nets [net_entries [dict get $patched NETS]]
set rerouted_nets [net_entries [dict get $rerouted NETS]]
foreach name $changed {
  if {![dict exists $patched_nets $name] || ![dict exists $rerouted_nets $name]} {
    error "metal ECO route: net $name is missing from a DEF"
  }
  dict set patched_nets $name [dict get $rerouted_nets $name]
}
dict set patched NETS [nets_section $patched_nets]
if {[dict get $rerouted VIAS] ne [dict get $patched VIAS]} {
  puts "metal ECO route: the router added via definitions"
  dict set patched VIAS [dict get $rerouted VIAS]
}
write_text $out/6_spliced.def [join_parts $patched]
file delete $out/6_rerouted.def
puts "metal ECO route: [llength $changed] nets spliced into the patched DEF"
