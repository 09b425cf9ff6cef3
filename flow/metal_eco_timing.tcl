source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/metal_eco_wires.tcl
set mode $::env(MODE)
set which $::env(METAL_ECO_TIMING)
set out $::env(METAL_ECO_OUT)
set layout [expr {$which eq "start" ? [level_dir $DESIGN] : $out}]

# The start and the fixed top are timed alike, in one mode a session, on
# their own extracted wires at SS and FF of the updated kit.
read_views slow fast
read_db $layout/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $layout/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/${DESIGN}_$mode.sdc
set_propagated_clock [all_clocks]

set lines {}
foreach scene {slow fast} {
  set figures {}
  foreach side {max min} {
    lappend figures [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]
  }
  lappend lines [format "%s %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $which $mode $scene {*}$figures]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $out/reports/timing_${which}_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $out/reports/timing_${which}_${mode}_hold.rpt
set file [open $out/reports/timing_${which}_${mode}.txt w]
puts $file [join $lines "\n"]
close $file
puts "metal ECO timing: [join $lines "\nmetal ECO timing: "]"

# The changed nets that the layout holds, in the functional mode
if {$mode eq "func"} {
  set names {}
  foreach name [split [string trim [read_text $out/changed_nets.txt]] "\n"] {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      lappend names $name
    }
  }
  report_changed_nets $names -detailed_route $out/reports/changed_nets_$which.rpt
}
