source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out build/$DESIGN
set corner $::env(CORNER)
file mkdir $out/abstract

# One corner a session, so that each view keeps its own clock-to-output.
read_views $corner
read_db $out/6_final.odb

# The clock port's driving cell would be counted into every arc of the
# model, so the views are read without the port drivers. scan_en is left free
# so that the shift arcs are in the views too.
source $platform_dir/setRC.tcl
read_spef $out/6_final.spef
set ::clock_tree_built 1
set no_port_drivers 1
set scan_en_free 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

write_timing_model -library_name ${DESIGN}_$corner -cell_name $DESIGN $out/abstract/${DESIGN}_$corner.lib
report_clock_latency -include_internal_latency -digits 1

# The abstract keeps the block's own shapes, grown to their spacing. Closing
# whole layers also closed the 42 nm below the south edge, and the top's wires
# then reached the pins only through V5 patches on the block's M6.
if {$corner eq "slow"} {
  write_abstract_lef $out/abstract/$DESIGN.lef
}
