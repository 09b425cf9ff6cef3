source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set level [level_dir $DESIGN]
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(CONSTRAINTS)
set output $::env(OUTPUT)

# DESIGN AND PARASITICS
suppress_message STA 1212
suppress_message ORD 2011
read_views $corner
read_verilog $level/6_final.v
link_design $DESIGN
read_spef $level/6_final.spef

# CONSTRAINTS AS SIGN-OFF READS THEM
# One corner, the sign-off variables, a built tree, then propagated clocks,
# on-chip variation, recovery, removal and clock-gating checks.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_ROLE $corner SIGNOFF_CORNER [dict get $corner_tag $corner]] {
  set ::$name $value
  set ::env($name) $value
}
if {[catch {uplevel #0 [list source $sdc_file]} message]} {
  puts $::errorInfo
  puts "FAIL $sdc_file could not be read: $message"
  exit 1
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ENDPOINT SLACK
# One line per endpoint, check and capture clock, with the worst slack in ps.
set file [open $output.tsv w]
set count 0
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    puts $file [format "%s\t%s\t%s\t%s\t%.6f" $side [$end check_role] [get_full_name [$end pin]] $clock_name \
      [expr {[$end slack] * 1e12}]]
    incr count
  }
}
close $file
write_sdc -no_timestamp -digits 6 $output.sdc
puts "$count endpoints of $mode at $corner under $sdc_file"
