source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out build/$DESIGN

read_views slow
read_db $out/3_scan_swap.odb

# scan_en is left free, so that its tree and the shift paths are repaired
set scan_en_free 1
read_sdc $SDC_FILE
source $platform_dir/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25

# The clock trunks will run on M5, whose resistance is far below the
# platform's clock estimate.
set_wire_rc -clock -layer M5

# FIRST GLOBAL PLACEMENT
global_placement -density $PLACE_DENSITY -pad_left 1 -pad_right 1
write_db $out/4_1_global.odb

# SPARE CELLS
# Spare clusters for metal-only fixes, at the levels that keep them. The
# flops are placed ahead of the stitch, so that they join the chains, and
# stand fixed through the timing-driven placement. The logic spares and their
# ties are taken out for that placement and put back on the same sites after
# it, so that they do not steer it: with them in, the bottom rows at RAM 2's
# edges took 118 and 120 M6 tracks of 120 at global route, and 113 and 117
# without.
set spares [expr {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"}]
if {$spares} {
  source flow/spares.tcl
  write_db $out/4_1_spares.odb
  set held_spares {}
  foreach inst $spare_logic {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] [$net getName]
        $net setDoNotTouch 0
      }
    }
    lappend held_spares [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIMING-DRIVEN GLOBAL PLACEMENT
global_placement -incremental -timing_driven -routability_driven \
  -density $PLACE_DENSITY -pad_left 1 -pad_right 1
write_db $out/4_2_global.odb

# From here on a spare flop may be sized and legalized like any other flop.
if {$spares} {
  set block [ord::get_db_block]
  set spare_logic {}
  set tie_nets [dict create]
  foreach held $held_spares {
    lassign $held name master location orient connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    foreach {pin net_name} $connections {
      [$inst findITerm $pin] connect [$block findNet $net_name]
      dict set tie_nets $net_name 1
    }
    lappend spare_logic $inst
  }
  foreach inst $spare_logic {
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net_name [dict keys $tie_nets] {
    [$block findNet $net_name] setDoNotTouch 1
  }
  puts "spares: [llength $spare_logic] logic spares and ties back on their sites"
  foreach flop $spare_flops {
    $flop setPlacementStatus PLACED
  }
}

# REPAIR
# Every port that switches gets a buffer of its own, so that no port net
# reaches logic directly and the timing views see one cell at each pin.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/4_place.odb
write_def $out/4_place.def
