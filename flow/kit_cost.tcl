source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/summary.tcl
set corner $::env(CORNER)
set out $::env(OUT)
set spef $out/$DESIGN.spef
file mkdir $out

read_views $corner
read_db $::env(ODB)
source $rc_script

# PARASITICS
# The slow session extracts, and the fast one reads its SPEF.
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT) eq "1"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The SDC sets the port loads after the parasitics, so they are read again.
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
set ::SIGNOFF_MODE func
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $spef

# SLACK
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/${corner}_electrical.rpt
set figures [list design=$DESIGN kit=[expr {$kit eq "" ? "base" : $kit}] corner=$corner]
lappend figures [format "setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# CLOCK
# Rising arrival of clk_core at every flop, SRAM and hardened block; a block
# adds the tree delay inside it from its timing view.
set times [dict create]
foreach pin [all_registers -clock [get_clocks clk_core] -rise_clock [get_clocks clk_core] -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set kind flop
  if {$master in $BLOCKS} {
    set kind block
    set late [expr {$late + [block_latency $master $corner]}]
  } elseif {$master in $SRAM_MASTERS} {
    set kind sram
  }
  dict lappend times $kind $late
}
foreach kind [concat flop sram [expr {[llength $BLOCKS] ? "block" : ""}]] {
  if {![dict exists $times $kind]} {
    error "clk_core reaches no $kind"
  }
}
set all [concat {*}[dict values $times]]
dict for {kind values} $times {
  lappend figures [format "%s=%.1f/%.1f/%.1f/%d" $kind [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
}
lappend figures [format "insertion=%.1f skew=%.1f" [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

# ELECTRICAL
lappend figures "slew=[sta::max_slew_violation_count] capacitance=[sta::max_capacitance_violation_count] fanout=[sta::max_fanout_violation_count]"
puts "KIT_COST [join $figures]"
