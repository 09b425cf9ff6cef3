source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out [level_dir $DESIGN]
file mkdir $out

read_db build/$DESIGN/6_final.odb
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# CELLS TO BAN
# The first scan flops and clock gates by name go to their SLVT drive-1
# twins, and the first NOR2 and NAND2 become an AOI333 and an OAI333 whose
# inputs are tied in threes, which keeps the function.
proc first_of {master_name count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lrange [lsort $names] 0 [expr {$count - 1}]]
}
set swaps {}
foreach {master count} {SDFHx1_ASAP7_75t_L 4 ICGx4_ASAP7_75t_L 1 ICGx5_ASAP7_75t_L 1} {
  foreach name [first_of $master $count] {
    lappend swaps $name [string map {_75t_L _75t_SL} $master]
  }
}
set widened [list [first_of NOR2x1_ASAP7_75t_R 1] AOI333xp33_ASAP7_75t_R [first_of NAND2x1_ASAP7_75t_R 1] OAI333xp33_ASAP7_75t_R]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# EDITS
# Standing cells are locked through legalization, so that only the new gates
# differ from the frozen level.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
foreach {name master} $swaps {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  puts "banned input: $name -> $master"
}
foreach {name master} $widened {
  set old [$block findInst $name]
  set nets [dict create]
  foreach pin {A B Y} {
    dict set nets $pin [[$old findITerm $pin] getNet]
  }
  set location [$old getLocation]
  set orient [$old getOrient]
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach pin {A1 A2 A3} {
    [$new findITerm $pin] connect [dict get $nets A]
  }
  foreach pin {B1 B2 B3 C1 C2 C3} {
    [$new findITerm $pin] connect [dict get $nets B]
  }
  [$new findITerm Y] connect [dict get $nets Y]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  puts "banned input: $name -> $master"
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {![info exists ROUTER_BOTTOM_LAYER]} {
  set ROUTER_BOTTOM_LAYER M1
}
detailed_route -bottom_routing_layer $ROUTER_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
filler_placement $FILL_CELLS
global_connect

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
