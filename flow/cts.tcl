source flow/kit.tcl
source flow/$::env(DESIGN).tcl
source flow/summary.tcl
set out build/$DESIGN

# Setup is repaired at SS and hold at FF, so both corners share the session.
read_views slow fast
read_db $out/4_place.odb
set block [ord::get_db_block]

set scan_en_free 1
read_sdc $SDC_FILE
source $platform_dir/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# The trunks run on M5, whose resistance is a third of the platform's clock
# estimate, and the tree is built from strong buffers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of the registers. Their clock pins leave the net here and join the
# nearest register leaf once the tree stands.
set clock_net [[$block findBTerm clk_core] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $SRAM_MASTERS} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "SRAM clock pins held off the tree: [llength $sram_clock_pins]"

# TREE
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW

# SRAMS ONTO THE TREE
# An SRAM clock pin loads as much as 25 flops, and a wire of 60 um to it costs
# 50 ps at SS, so hung on a leaf as it is it comes 170 ps late. Each SRAM gets
# a buffer of its own beside its clock pins, which stands in for the last
# stage of the tree: it is fed from the net that feeds the nearest register
# leaf's buffer. A leaf is a net that a tree buffer drives and a scan flop
# clocks from, with nothing but buffers between it and the clk_core port.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk_core"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers $inst
      break
    }
  }
}
puts "register leaves: [llength $leaf_buffers]"

set srams {}
set sram_clock_loads {}
foreach iterm $sram_clock_pins {
  dict lappend srams [$iterm getInst] $iterm
}
dict for {sram pins} $srams {
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e12
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $inst
    }
  }
  set feed [[$nearest findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $feed
  }
  set loads [lmap iterm $pins {get_pins -quiet "[$sram getName]/[[$iterm getMTerm] getName]"}]
  lappend sram_clock_loads [lindex $loads 0]
  insert_buffer -buffer_cell $SRAM_CLOCK_BUFFER -load_pins $loads \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name sram_clock -net_name sram_clock
  puts [format "%s: buffer beside its clock pins, fed from %s %.1f um away" [$sram getName] \
    [$feed getName] [ord::dbu_to_microns $nearest_distance]]
}

# PARTITION CLOCKS
# The tree balances a partition's clock pin against the latest sink of its
# timing model, a head file's clock pin, which left the partition's flops
# some 40 ps ahead of the top's. Buffers on the pin bring the centre of the
# partition's sinks to the centre of the top's. The estimate here runs later
# than the routed wires, so the ECO counts the buffers again.
if {[llength $BLOCKS]} {
  source flow/partition_clock.tcl
  estimate_parasitics -placement
  dict for {inst_name offset} [partition_clock_offsets] {
    set count 0
    while {$offset < -$PARTITION_CLOCK_STEP / 2 && $count < $PARTITION_CLOCK_MAX_BUFFERS} {
      insert_buffer -buffer_cell $PARTITION_CLOCK_BUFFER -load_pins [get_pins $inst_name/clk_core] \
        -buffer_name partition_clock -net_name partition_clock
      estimate_parasitics -placement
      incr count
      set offset [dict get [partition_clock_offsets] $inst_name]
    }
    puts [format "%s: %d clock buffers, sinks centred %.1f ps from the top's" $inst_name $count $offset]
  }
}

# BUDGETS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage clock_tree_built
foreach pin $sram_clock_loads {
  report_checks -from $pin -format full_clock_expanded -digits 1 -fields {slew cap}
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 5_cts
write_db $out/5_cts.odb
