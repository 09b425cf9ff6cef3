source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/summary.tcl
source flow/metal_eco_wires.tcl
set start_dir [level_dir $DESIGN]
set out $::env(METAL_ECO_OUT)

read_views slow fast
read_def $out/6_spliced.def
set block [ord::get_db_block]
set changed [split [string trim [read_text $out/changed_nets.txt]] "\n"]
write_def $out/6_check.def

# WIRING CHECK
# Against the start, the DEF may differ only in the wiring and pins of the
# changed nets, and in new via definitions. Cells, places, fill, pins, power
# wiring and every other net's wiring must be the same to the byte.
set start [def_parts [read_text $start_dir/6_final.def]]
set final [def_parts [read_text $out/6_check.def]]
set faults {}
foreach part [lsort -unique [concat [dict keys $start] [dict keys $final]]] {
  if {$part in {NETS VIAS}} {
    continue
  }
  if {![dict exists $start $part] || ![dict exists $final $part] || [dict get $start $part] ne [dict get $final $part]} {
    lappend faults "DEF part $part differs"
  }
}
foreach line [split [dict get $start VIAS] "\n"] {
  if {[string match "    - *" $line] && [string first "$line\n" [dict get $final VIAS]] < 0} {
    lappend faults "via definition changed: [string trim $line]"
  }
}

set start_nets [net_entries [dict get $start NETS]]
set final_nets [net_entries [dict get $final NETS]]
set held 0
set differing {}
dict for {name entry} $start_nets {
  if {$name in $changed} {
    continue
  }
  incr held
  if {![dict exists $final_nets $name] || [dict get $final_nets $name] ne $entry} {
    lappend differing $name
  }
}
foreach name [dict keys $final_nets] {
  if {![dict exists $start_nets $name] && $name ni $changed} {
    lappend differing $name
  }
}
set rerouted 0
foreach name $changed {
  if {![dict exists $start_nets $name] || ![dict exists $final_nets $name]
      || [dict get $start_nets $name] ne [dict get $final_nets $name]} {
    incr rerouted
  }
}
puts "metal ECO wiring: $held unchanged nets compared, [llength $differing] differ;\
  [llength $changed] changed nets, $rerouted of them with new wiring or pins"
foreach name [lrange $differing 0 19] {
  puts "metal ECO wiring: net $name differs from the start"
}
if {[llength $differing] > 0} {
  lappend faults "[llength $differing] unchanged nets have other wiring than at the start"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "metal ECO wiring: $fault"
  }
  error "metal ECO: the wiring check failed"
}
file delete $out/6_check.def

# OUTPUTS
write_layer_lengths $changed $out/reports/layers_final.txt
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# ROUTER CHECK
detailed_route -check_only -output_drc $out/reports/6_final_check.rpt
set file [open $out/reports/6_final_check.rpt]
puts "router violations: [regexp -all {violation type} [read $file]]"
close $file
check_antennas

# EXTRACTION AND TIMING
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
if {[info exists ECO_MAX_SLEW]} {
  set_max_transition $ECO_MAX_SLEW [current_design]
}
report_stage 6_final
report_changed_nets $changed -detailed_route $out/reports/changed_nets.rpt
