set block [ord::get_db_block]

# Port that clocks a pin, traced back through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one band in a U: up the western half, down the eastern half, each
# half in rows of five microns taken in alternating directions.
proc u_order {flops} {
  set row [ord::microns_to_dbu 5.0]
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [center $flop] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set halves {{} {}}
  foreach flop $flops {
    lassign [center $flop] x y
    set side [expr {$x >= $middle}]
    set bin [expr {$y / $row}]
    set key [expr {$bin % 2 == $side ? $x : -$x}]
    if {$side} {
      set bin [expr {-$bin}]
    }
    lset halves $side [linsert [lindex $halves $side] end [list $bin $key $flop]]
  }
  set order {}
  foreach half $halves {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drives an output port from a net, and removes the tie that held it
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
foreach {clock flops} $domains {
  puts "scan flops on '$clock': [llength $flops]"
  if {![dict exists $SCAN_CHAINS $clock]} {
    error "scan flops on a clock without chains: '$clock'"
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes from a flop of the other clock, through nothing but
# buffers and inverters, must not end a chain, or the last shift into
# scan_out crosses clocks untimed.
set first_stages {}
foreach {clock flops} $domains {
  foreach flop $flops {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
    }
    if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      if {[clock_root [[$driver getInst] findITerm CLK]] ne $clock} {
        lappend first_stages $flop
      }
    }
  }
}
puts "synchronizer first stages: [llength $first_stages]"

# STITCH
# Each clock's flops are cut into as many bands across the die as it has
# chains, with equal counts, and each band is stitched in a U from its port.
foreach {clock chains} $SCAN_CHAINS {
  set flops [dict get $domains $clock]
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [center $flop] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $chains]
  set total [llength $by_x]
  for {set band 0} {$band < $count} {incr band} {
    set from [expr {$band * $total / $count}]
    set to [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $by_x $from $to] {
      lappend members [lindex $entry 1]
    }
    set order [u_order $members]

    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      if {[lsearch $first_stages [lindex $order $i]] < 0} {
        break
      }
    }
    set last [lindex $order $i]
    set order [concat [lreplace $order $i $i] [list $last]]

    set chain [lindex $chains $band]
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [output_net [$flop findITerm QN]]
    }
    drive_port "scan_out\[$chain\]" $net
    puts "chain $chain on $clock: [llength $order] flops"
  }
}

# PARTITION CHAINS
# The top joins each partition's four chains to its own ports, partition k
# taking chains 4k to 4k+3.
if {[llength $BLOCKS] > 0} {
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $BLOCKS} {
      lappend parts $inst
    }
  }
  set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
  set index 0
  foreach part $parts {
    for {set j 0} {$j < $PARTITION_CHAINS} {incr j} {
      set chain [expr {$index * $PARTITION_CHAINS + $j}]
      set scan_in [$part findITerm "scan_in\[$j\]"]
      set net [port_net "scan_in\[$chain\]"]
      if {[$scan_in getNet] ne $net} {
        $scan_in disconnect
        $scan_in connect $net
      }
      drive_port "scan_out\[$chain\]" [output_net [$part findITerm "scan_out\[$j\]"]]
    }
    incr index
  }
}
