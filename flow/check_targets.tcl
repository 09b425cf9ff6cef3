source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out build/$DESIGN
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]

read_views slow
read_db $out/$stage.odb
set block [ord::get_db_block]
set failures 0

proc judge {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  return [expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}]
}

proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc grow {box by} {
  lassign $box xl yl xh yh
  return [list [expr {$xl - $by}] [expr {$yl - $by}] [expr {$xh + $by}] [expr {$yh + $by}]]
}

# Sinks of a net, seen through buffers and inverters
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set found [concat $found [sinks [$pin getNet]]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Driver of a net, seen back through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return NULL
}

# Clock port of a flop or gate, back through buffers and clock gates
proc clock_of {inst} {
  set driver [source_of [[$inst findITerm CLK] getNet]]
  while {$driver ne "NULL" && [string match *dbITerm* $driver]} {
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set driver [source_of [[$gate findITerm CLK] getNet]]
  }
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getName]
}

proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [source_of $net]
  if {$driver eq "NULL" || ![string match *dbITerm* $driver]} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_of $inst] ne [clock_of $flop]}]
}

# Follows chain N from scan_in[N] to scan_out[N]: ok, flops, clocks, whether
# the last flop is a first stage, and a note
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set end [$block findBTerm "scan_out\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  while {$net ne "NULL"} {
    set next {}
    set reached 0
    foreach sink [sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {$sink eq $end} {
          set reached 1
        }
        continue
      }
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend next [list $inst QN]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend next [list $inst [string map {scan_in scan_out} $pin]]
      }
    }
    if {[llength $next] == 0} {
      if {!$reached} {
        return [list 0 $flops [lsort -unique $clocks] 0 "broken after [llength $flops] flops"]
      }
      set last [lindex $flops end]
      set ends_first [expr {$last ne "" && [first_stage $last]}]
      return [list 1 $flops [lsort -unique $clocks] $ends_first ""]
    }
    if {[llength $next] > 1} {
      return [list 0 $flops [lsort -unique $clocks] 0 "forks after [llength $flops] flops"]
    }
    lassign [lindex $next 0] inst pin
    if {[[$inst getMaster] isBlock]} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [lsearch [sinks $net] $end] < 0} {
        return [list 0 {} {} 0 "[$inst getName]/$pin does not reach scan_out\[$chain\]"]
      }
      return [list 1 {} {} 0 "[$inst getName]/$pin"]
    }
    if {[lsearch $flops $inst] >= 0} {
      return [list 0 $flops [lsort -unique $clocks] 0 "loops"]
    }
    lappend flops $inst
    lappend clocks [clock_of $inst]
    set net [[$inst findITerm QN] getNet]
  }
  return [list 0 $flops [lsort -unique $clocks] 0 "open after [llength $flops] flops"]
}

# OUTLINE
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_xl die_yl die_xh die_yh
set die_width [expr {$die_xh - $die_xl}]
set die_height [expr {$die_yh - $die_yl}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$DESIGN eq "lzhc_top"} {
  judge [expr {abs($die_width / $die_height - 2.0) < 0.005}] "outline ${die_width} x ${die_height} um is 2:1"
} else {
  judge [expr {$aspect <= $MAX_ASPECT}] [format "outline %.2f x %.2f um, aspect %.2f, at most %.1f" $die_width $die_height $aspect $MAX_ASPECT]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core core_xl core_yl core_xh core_yh
set core_area [expr {($core_xh - $core_xl) * ($core_yh - $core_yl)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists TARGET_UTILIZATION]} {
  judge [expr {abs($utilization - $TARGET_UTILIZATION) <= 3.0}] \
    [format "utilization %.1f%% within 3 points of %d%%" $utilization $TARGET_UTILIZATION]
} else {
  puts [format "NOTE utilization %.1f%% (no target at this level)" $utilization]
}

# MACRO KEEP-OUTS
set keepouts {}
foreach macro $macros {
  lappend keepouts [grow [box_of [$macro getBBox]] [expr {$MACRO_HALO - 0.001}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      break
    }
  }
}
judge [expr {$intruders == 0}] "no cell within ${MACRO_HALO} um of a macro ($intruders found)"

set short_rows 0
set rows_in_halo 0
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  if {[lindex $box 2] - [lindex $box 0] < $ROW_MIN_WIDTH - 0.001} {
    incr short_rows
  }
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr rows_in_halo
      break
    }
  }
}
judge [expr {$short_rows == 0}] "no row piece under $ROW_MIN_WIDTH um ($short_rows found)"
judge [expr {$rows_in_halo == 0}] "no row inside a macro halo ($rows_in_halo found)"

# MACRO PLACEMENT AND ORIENTATION
# An SRAM's pins are on its west edge in R0 and its east edge in MY. The
# 14 um in front of that edge must be inside the core, free of macros, and
# mostly rows.
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  judge [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  if {$master in $BLOCKS} {
    judge [expr {$orient eq "R0"}] "$name is R0"
    judge [expr {abs([lindex [box_of [$macro getBBox]] 3] - $core_yh) < 0.01}] "$name stands on the north edge"
    continue
  }
  judge [expr {$orient in {R0 MY}}] "$name is $orient, not turned"
  lassign [box_of [$macro getBBox]] xl yl xh yh
  set reach [expr {$MACRO_HALO + $ROW_MIN_WIDTH}]
  if {$orient eq "R0"} {
    set front [list [expr {$xl - $reach}] $yl $xl $yh]
  } else {
    set front [list $xh $yl [expr {$xh + $reach}] $yh]
  }
  set clear [expr {[lindex $front 0] >= $core_xl - 0.001 && [lindex $front 2] <= $core_xh + 0.001}]
  foreach other $macros {
    if {$other ne $macro && [overlaps $front [box_of [$other getBBox]]]} {
      set clear 0
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] rxl ryl rxh ryh
    set dx [expr {min($rxh, [lindex $front 2]) - max($rxl, [lindex $front 0])}]
    set dy [expr {min($ryh, [lindex $front 3]) - max($ryl, [lindex $front 1])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + $dx * $dy}]
    }
  }
  lassign $front fxl fyl fxh fyh
  if {$row_area < 0.5 * ($fxh - $fxl) * ($fyh - $fyl)} {
    set clear 0
  }
  judge $clear "$name ($master) faces $ROW_MIN_WIDTH um of logic with its pins"
}

# PARTITION CHANNELS
if {[llength $BLOCKS] > 0} {
  set parts {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] in $BLOCKS} {
      lappend parts [box_of [$macro getBBox]]
    }
  }
  set parts [lsort -real -index 0 $parts]
  for {set i 1} {$i < [llength $parts]} {incr i} {
    set channel [expr {[lindex $parts $i 0] - [lindex $parts [expr {$i - 1}] 2]}]
    judge [expr {$channel <= 12.0 + 0.001}] [format "channel %d of %.2f um, at most 12" $i $channel]
  }
}

# PINS
set edge_of [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin [box_of $box]
      set layer [[$box getTechLayer] getName]
      if {[lindex $pin 1] <= $die_yl + 0.001} { lappend edges bottom }
      if {[lindex $pin 3] >= $die_yh - 0.001} { lappend edges top }
      if {[lindex $pin 0] <= $die_xl + 0.001} { lappend edges left }
      if {[lindex $pin 2] >= $die_xh - 0.001} { lappend edges right }
      dict set pin_layer $name $layer
      dict set pin_x $name [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
    }
  }
  dict set edge_of $name [lsort -unique $edges]
}
set misplaced {}
foreach {name edges} $edge_of {
  set want bottom
  if {$DESIGN eq "lzhc_top"} {
    foreach group $PIN_GROUPS {
      if {[string match [lindex $group 0] $name]} {
        set want [lindex $group 1]
        break
      }
    }
  }
  if {$edges ne $want} {
    lappend misplaced "$name ($edges)"
  }
}
judge [expr {[llength $misplaced] == 0}] "every pin on its edge [lrange $misplaced 0 9]"
if {$DESIGN eq "lzhc_top"} {
  set offset [expr {[dict get $pin_x clk_core] - ($die_xl + $die_xh) / 2}]
  judge [expr {abs($offset) <= 2.0}] [format "clk_core %.2f um from the centre of the south edge" $offset]
}

# ROUTING LAYERS
set limits [open signoff/$DESIGN.limits.toml]
regexp {top_layer\s*=\s*"(M[0-9])"} [read $limits] -> top_layer
close $limits
judge [expr {$MAX_ROUTING_LAYER eq $top_layer}] "signal layers end at $MAX_ROUTING_LAYER, the limit's $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach {name layer} $pin_layer {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high_pins $name
  }
}
judge [expr {[llength $high_pins] == 0}] "no pin above $top_layer [lrange $high_pins 0 9]"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL"} {
          lappend supply_layers [$layer getRoutingLevel]
        }
      }
    }
  }
}
set supply_top [lindex [lsort -integer $supply_layers] end]
judge [expr {"M$supply_top" eq $PDN_TOP_LAYER}] "power grid ends on M$supply_top, planned $PDN_TOP_LAYER"

# SCAN
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    lappend plain_flops $inst
  }
}
judge [expr {[llength $plain_flops] == 0}] "every flop is a scan flop ([llength $scan_flops] scan, [llength $plain_flops] plain)"

set scan_en [[$block findBTerm scan_en] getNet]
set off_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master] || $master in $BLOCKS} {
    set pin [$inst findITerm [expr {$master in $BLOCKS ? "scan_en" : "SE"}]]
    set net [$pin getNet]
    if {$net eq "NULL" || [source_of $net] ne [$block findBTerm scan_en]} {
      incr off_enable
    }
  }
}
judge [expr {$off_enable == 0}] "every scan flop, clock gate and partition enabled by scan_en ($off_enable not)"
set direct [llength [$scan_en getITerms]]
judge [expr {$direct <= 64}] "scan_en port drives $direct pins, through a buffer tree"

set chained [dict create]
set expected {}
foreach {clock chains} $SCAN_CHAINS {
  foreach chain $chains {
    lappend expected $chain $clock
  }
}
if {[llength $BLOCKS] > 0} {
  for {set chain 0} {$chain < 4 * $PARTITION_CHAINS} {incr chain} {
    lappend expected $chain partition
  }
}
foreach {chain clock} $expected {
  set result [trace_chain $chain]
  lassign $result ok flops clocks last_first_stage message
  foreach flop $flops {
    dict incr chained $flop
  }
  if {$clock eq "partition"} {
    judge $ok "chain $chain runs through [lindex $message 0]"
    continue
  }
  judge [expr {$ok && $clocks eq [list $clock]}] "chain $chain: [llength $flops] flops on '$clocks' $message"
  judge [expr {!$last_first_stage}] "chain $chain does not end on a synchronizer's first stage"
}
set unchained 0
set twice 0
foreach flop $scan_flops {
  if {![dict exists $chained $flop]} {
    incr unchained
  } elseif {[dict get $chained $flop] > 1} {
    incr twice
  }
}
judge [expr {$unchained == 0 && $twice == 0}] "every scan flop on exactly one chain ($unchained off, $twice twice)"

puts "targets: $failures failed"
if {$failures > 0} {
  exit 1
}
