source checks/flat_load.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set tag ${mode}_$corner
set problems {}

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/flat_${tag}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/flat_${tag}_hold.rpt
puts [format "flat %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $tag $setup $setup_total $hold $hold_total]
if {$setup < 0} {
  lappend problems [format "setup %.1f ps" $setup]
}
if {$hold < 0} {
  lappend problems [format "hold %.1f ps" $hold]
}

# The frozen design keeps a setup margin at SS for the kit update's wire capacitance.
set setup_aim [expr {[info exists ::env(SETUP_AIM)] && $::env(SETUP_AIM) ne "" ? $::env(SETUP_AIM) : 0}]
if {$mode eq "func" && $corner eq "slow" && $setup >= 0 && $setup < $setup_aim} {
  lappend problems [format "setup %.1f ps under the frozen margin of %g ps" $setup $setup_aim]
}

# PARTITION PORT BUDGETS
# Each partition was closed with 60% of the period outside its pins, counted
# from the mean clock arrival at its own registers. The pins are read at the
# cells on either side of each net that crosses a partition edge.
# The budgets are for functional data. A path that starts or ends at a scan
# port, or ends at a clock gate, has a budget of its own and is passed over.
# Gives the arrival at the pin and the slack of the worst data path through
# it, or nothing.
proc data_path {pin which} {
  set name [get_full_name $pin]
  foreach path [find_timing_paths -through $pin -path_delay $which -group_path_count 20 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[string match scan_* [get_full_name $start]] || [string match scan_* [get_full_name $end]]} {
      continue
    }
    if {![get_property $end is_port] && [string match ICG* [get_property [$end instance] ref_name]]} {
      continue
    }
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $name} {
        return [list [get_property $point arrival] [get_property $path slack]]
      }
    }
  }
  return {}
}

proc mean_register_arrival {partition} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {![string match $partition/* [get_full_name $cell]]} {
      continue
    }
    if {[is_sram $cell] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    # Rising edges only, because every register takes the rising edge, and a
    # clock pin's falling arrival comes half a period later.
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e20 && abs($late) < 1e20} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    error "no clocked registers under $partition"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

if {$mode eq "func"} {
  set period 1176.0
  # BUDGET_SHARE stands in for the plan's 60% in a trial of the check itself
  set share [expr {[info exists ::env(BUDGET_SHARE)] ? $::env(BUDGET_SHARE) : 0.6}]
  set budget [expr {$share * $period}]
  set rest [expr {$period - $budget}]
  set block [ord::get_db_block]
  set worst [dict create]
  foreach partition $partitions {
    set mean [mean_register_arrival $partition]
    set boundary 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set inside {}
      set outside {}
      foreach iterm [$net getITerms] {
        if {[string match $partition/* [[$iterm getInst] getName]]} {
          lappend inside $iterm
        } else {
          lappend outside $iterm
        }
      }
      if {[llength $inside] == 0 || ([llength $outside] == 0 && [llength [$net getBTerms]] == 0)} {
        continue
      }
      set direction input
      foreach iterm $inside {
        if {[$iterm isOutputSignal]} {
          set direction output
        }
      }
      incr boundary
      foreach iterm $inside {
        if {($direction eq "output") != [$iterm isOutputSignal]} {
          continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        if {[sta::is_clock $pin]} {
          continue
        }
        if {$corner eq "slow"} {
          set data [data_path $pin max]
          if {[llength $data] == 0} {
            continue
          }
          lassign $data late slack
          set arrival [expr {$late - $mean}]
          set required [expr {$arrival + $slack}]
          if {$direction eq "input"} {
            set figures [list top_input_arrival [expr {$budget - $arrival}] part_input_required [expr {$required - $budget}]]
          } else {
            set figures [list part_output_arrival [expr {$rest - $arrival}] top_output_required [expr {$required - $rest}]]
          }
        } else {
          set data [data_path $pin min]
          if {[llength $data] == 0} {
            continue
          }
          set figures [list ${direction}_min_arrival [expr {[lindex $data 0] - $mean}]]
        }
        foreach {name margin} $figures {
          if {![dict exists $worst $name] || $margin < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $margin [get_full_name $pin]]
          }
        }
      }
    }
    if {$boundary == 0} {
      error "no nets cross the boundary of $partition"
    }
    puts [format "flat %s: %s mean clock arrival %.1f ps, %d boundary nets" $tag $partition $mean $boundary]
  }
  if {[dict size $worst] == 0} {
    error "no timed partition pins"
  }
  dict for {name entry} $worst {
    lassign $entry margin pin
    puts [format "flat %s: %s margin %.1f ps at %s" $tag $name $margin $pin]
    if {$margin < 0} {
      lappend problems [format "%s %.1f ps at %s" $name $margin $pin]
    }
  }
}

# VERDICT
set figure [format "setup %.1f ps, hold %.1f ps" $setup $hold]
if {[llength $problems]} {
  puts "FAIL flat timing $tag $figure: [join $problems {; }]"
  exit 1
}
puts "PASS flat timing $tag $figure"
