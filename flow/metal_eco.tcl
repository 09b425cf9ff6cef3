source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/metal_eco_wires.tcl
set start_dir [level_dir $DESIGN]
set out $::env(METAL_ECO_OUT)
file mkdir $out/reports

# DATABASE
# The fix starts from the kit-update ECO's routed top, read as that stage
# reads it, on the updated kit.
read_views slow
read_db $start_dir/6_final.odb

source flow/metal_eco_patch.tcl

# WIRES OF THE CHANGED NETS
# Their layers are kept for the record before the wires go. The next session
# routes these nets alone.
write_layer_lengths $changed_nets $out/reports/layers_start.txt
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $out/6_patched.def

set file [open $out/changed_nets.txt w]
puts $file [join $changed_nets "\n"]
close $file
set file [open $out/spares_used.txt w]
foreach inst $spares_used {
  puts $file [$inst getName]
}
close $file
