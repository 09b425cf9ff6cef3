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
# SPARES=1 puts spare clusters into the top for metal-only fixes, a trial for
# release 1.1. They stand fixed through global placement, and the flops are
# placed ahead of the stitch so that they join the chains.
set spares [expr {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"}]
if {$spares} {
  source flow/spares.tcl
  write_db $out/4_1_spares.odb
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIMING-DRIVEN GLOBAL PLACEMENT
global_placement -incremental -timing_driven -routability_driven \
  -density $PLACE_DENSITY -pad_left 1 -pad_right 1
write_db $out/4_2_global.odb

# From here on a spare flop may be sized and legalized like any other flop.
if {$spares} {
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
