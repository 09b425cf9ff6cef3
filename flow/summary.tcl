# Clock tree delay inside a hardened block at a corner, as its timing view
# gives it for a clock slew of about 40 ps, the fifth point of its table
proc block_latency {block corner} {
  set file [open build/$block/abstract/${block}_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.e,]+)"\)} $text -> table]} {
    return 0.0
  }
  set values [split $table ,]
  return [lindex $values [expr {min(4, [llength $values] - 1)}]]
}

# Late arrival of clk_core at every flop, SRAM and block clock pin of a scene,
# blocks with their own tree delay, as {pin kind time}
proc clock_sinks {scene} {
  global BLOCKS
  set head "(clk_core ^) r "
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk_core] -rise_clock [get_clocks clk_core] -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set kind flop
    if {$master in $BLOCKS} {
      set kind block
      set corner [expr {$scene in $::view_corners ? $scene : [lindex $::view_corners 0]}]
      set late [expr {$late + [block_latency $master $corner]}]
    } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
      set kind sram
    }
    lappend sinks [list [get_full_name $pin] $kind $late]
  }
  return $sinks
}

# Timing, clock and area figures of a stage, ending in one SUMMARY line
proc report_stage {stage} {
  global DESIGN BLOCKS
  set block [ord::get_db_block]
  set scenes [lmap scene [sta::scenes] {$scene name}]

  puts "\n=== $stage"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew -digits 1

  set figures {}
  foreach scene $scenes {
    foreach {side name} {max wns min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
      set slack [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
      lappend figures [format "%s_%s=%.1f" $name $scene $slack]
    }
  }
  lappend figures [format "tns=%.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend figures [format "tns_hold=%.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

  if {[get_property [get_clocks clk_core] is_propagated]} {
    foreach scene $scenes {
      set times {}
      foreach sink [clock_sinks $scene] {
        lassign $sink pin kind late
        dict lappend times $kind $late
      }
      set all [concat {*}[dict values $times]]
      foreach {kind values} $times {
        puts [format "clock %s %s: %d sinks, %.1f to %.1f ps" $scene $kind [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      }
      set earliest [tcl::mathfunc::min {*}$all]
      set latest [tcl::mathfunc::max {*}$all]
      lappend figures [format "insertion_%s=%.1f skew_%s=%.1f" $scene $latest $scene [expr {$latest - $earliest}]]
    }
  }

  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  lappend figures "cells=$cells" [format "cell_area=%.1f util_pct=%.1f" $cell_area \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts "SUMMARY design=$DESIGN stage=$stage [join $figures]"
}
