source checks/flat_load.tcl
set latency_limit $::env(LATENCY_LIMIT)
set latency_aim [expr {[info exists ::env(LATENCY_AIM)] ? $::env(LATENCY_AIM) : ""}]
set skew_limit $::env(SKEW_LIMIT)
set skew_aim [expr {[info exists ::env(SKEW_AIM)] ? $::env(SKEW_AIM) : ""}]

# SINKS
# Every flop and macro clock pin of clk_core, at both levels. Clock gates are
# part of the tree, not its sinks.
set sinks {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set cell [$pin instance]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend sinks [list $late [get_full_name $pin] [is_sram $cell]]
}
if {[llength $sinks] == 0} {
  error "no clk_core sinks"
}
set sinks [lsort -real -index 0 $sinks]

# FIGURES
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set skew [expr {$latest - $earliest}]
set groups [dict create top {} partitions {} macros {}]
foreach sink $sinks {
  lassign $sink late name macro
  if {$macro} {
    dict lappend groups macros $late
  } elseif {[regexp {^u_part[0-3]/} $name]} {
    dict lappend groups partitions $late
  } else {
    dict lappend groups top $late
  }
}
dict for {group times} $groups {
  if {[llength $times]} {
    puts [format "clock %s_%s: %s %d sinks, %.1f to %.1f ps" $mode $corner $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
puts [format "clock %s_%s: earliest %.1f ps at %s" $mode $corner $earliest $earliest_pin]
puts [format "clock %s_%s: latest %.1f ps at %s" $mode $corner $latest $latest_pin]

# VERDICT
set problems {}
if {$latest > $latency_limit} {
  lappend problems [format "insertion %.1f ps over %g" $latest $latency_limit]
} elseif {$latency_aim ne "" && $latest > $latency_aim} {
  lappend problems [format "insertion %.1f ps over the frozen aim of %g" $latest $latency_aim]
}
if {$skew > $skew_limit} {
  lappend problems [format "skew %.1f ps over %g" $skew $skew_limit]
} elseif {$skew_aim ne "" && $skew > $skew_aim} {
  lappend problems [format "skew %.1f ps over the frozen aim of %g" $skew $skew_aim]
}
set figure [format "insertion %.1f ps, skew %.1f ps over %d sinks" $latest $skew [llength $sinks]]
if {[llength $problems]} {
  puts "FAIL clock tree ${mode}_$corner $figure: [join $problems {; }]"
  exit 1
}
puts "PASS clock tree ${mode}_$corner $figure"
