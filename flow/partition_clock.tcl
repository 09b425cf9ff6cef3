# PARTITION CLOCK BALANCE
# A partition's sinks run from its earliest flop to its latest SRAM clock pin,
# after the clock pin by the latency that the partition's views give. Its
# centre is set against the centre of the level's own flops and SRAMs.

proc partition_latency_centre {block} {
  set file [open build/$block/abstract/${block}_slow.latency]
  set times {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^clk_core \S+ mean \S+ earliest (\S+) latest (\S+)} $line - earliest latest]} {
      lappend times $earliest $latest
    }
  }
  close $file
  if {[llength $times] == 0} {
    error "no clk_core latency in build/$block/abstract/${block}_slow.latency"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc own_clock_centre {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {![string match ICG* $master] && $master ni $::BLOCKS} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# Partition centre less the level's, in ps at the slow corner, for each
# partition instance
proc partition_clock_offsets {} {
  set own [own_clock_centre]
  set offsets [dict create]
  foreach block $::BLOCKS {
    set latency [partition_latency_centre $block]
    foreach inst [get_cells -filter "ref_name == $block" *] {
      set pin [get_pins [get_full_name $inst]/clk_core]
      dict set offsets [get_full_name $inst] [expr {[get_property $pin arrival_max_rise] + $latency - $own}]
    }
  }
  return $offsets
}

# The balance buffers between the tree and a partition's clock pin, nearest
# the pin first
proc partition_clock_buffers {inst_name} {
  set buffers {}
  set pin [get_pins $inst_name/clk_core]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match partition_clock* [get_full_name $cell]]} {
      break
    }
    lappend buffers [get_full_name $cell]
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $buffers
}
