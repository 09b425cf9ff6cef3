set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc center {object} {
  set box [$object getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Nearest pin of a net to a point, in um along x and y
proc net_distance {net point} {
  set best 1e9
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [center $iterm] $point])}]
  }
  return $best
}

# Copies of a signal behind buffers and inverters, as {net same}, where same
# is 1 for a copy of the root's value and 0 for its inverse. Port nets are
# left out, so that no port takes a new load.
proc copies {root} {
  set found {}
  set queue [list [list $root 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net same
    if {[llength [$net getBTerms]] == 0} {
      lappend found $item
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next $same
      } elseif {[string match INV* $master]} {
        set next [expr {!$same}]
      } else {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend queue [list $out $next]
      }
    }
  }
  return $found
}

# START
# Every signal net with its pins, to find the nets that the fix changes
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# TAPS
# The new register takes stalled = rst_n & out_valid & !out_ready, with
# the status register's reset. Each term is tapped where a copy of it, or of
# its inverse, runs nearest the spare cells.
set stall_register [find_inst {u_drain.out_valid$_DFF_P_}]
set reset_register [find_inst {u_reset.core_rst_n$_DFF_P_}]
set terms [dict create \
  not_ready [list "!out_ready" [$block findNet out_ready] 0] \
  reset_n   [list "rst_n" [pin_net $reset_register QN] 0] \
  valid     [list "out_valid" [pin_net $stall_register QN] 0]]
set term_nets [dict create]
dict for {term spec} $terms {
  lassign $spec label root root_sense
  foreach item [copies $root] {
    lassign $item net same
    set sense [expr {$same ? $root_sense : !$root_sense}]
    dict lappend term_nets $term,$sense $net
  }
  foreach sense {0 1} {
    if {![dict exists $term_nets $term,$sense]} {
      dict set term_nets $term,$sense {}
    }
  }
  puts "metal ECO: $label has [llength [dict get $term_nets $term,1]] copies and\
    [llength [dict get $term_nets $term,0]] inverted copies"
}

# Nearest copy of a term in the given sense to a point, as {net distance}
proc nearest_term {term sense point} {
  set best {}
  set best_distance 1e9
  foreach net [dict get $::term_nets $term,$sense] {
    set d [net_distance $net $point]
    if {$d < $best_distance || ($d == $best_distance && [llength [$net getITerms]] < [llength [[lindex $best 0] getITerms]])} {
      set best_distance $d
      set best [list $net $d]
    }
  }
  return $best
}

# READ PATH
# Bit 6 of the read word is registered in the register bridge. Its flop takes
# the inverse of an AND of the other sources, and an OAI22 in place of that
# inverter ORs in the status bit where the address selects STATUS:
# D = !(others_n & (not_status | !stalled)). The select comes from the OR
# term that already gates STATUS bit 5, and the spare flop's QN gives
# !stalled.
set reply_flop [find_inst {u_reg_bridge.reply_data\[6\]$_DFFE_PP_}]
set reply_net [pin_net $reply_flop D]
set reply_driver {}
foreach iterm [$reply_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set reply_driver [$iterm getInst]
  }
}
if {$reply_driver eq "" || ![string match INV* [[$reply_driver getMaster] getName]]} {
  error "metal ECO: [$reply_net getName] into [$reply_flop getName]/D is not driven by an inverter"
}
set others_n [pin_net $reply_driver A]

set not_status {}
foreach bit {4 5} {
  set status_q [pin_net [find_inst "u_regs.status\\\[$bit\\\]\$_DFF_P_"] QN]
  set partners {}
  foreach iterm [$status_q getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![string match OA* [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_pin [[$other getMTerm] getName]
      if {$other_pin ne $pin && [string index $other_pin 0] eq [string index $pin 0] && [$other getNet] ne "NULL"} {
        lappend partners [[$other getNet] getName]
      }
    }
  }
  set partners [lsort -unique $partners]
  if {[llength $partners] != 1} {
    error "metal ECO: STATUS bit $bit is gated by [llength $partners] OR terms ($partners)"
  }
  lappend not_status [lindex $partners 0]
}
if {[llength [lsort -unique $not_status]] != 1} {
  error "metal ECO: STATUS bits 4 and 5 are gated by different selects ($not_status)"
}
set not_status [$block findNet [lindex $not_status 0]]
puts "metal ECO: read bit 6 at [$reply_flop getName]/D ([$reply_net getName]) from [$reply_driver getName],\
  other sources [$others_n getName], STATUS select [$not_status getName]"

# SPARES
# A spare is free while every input but its clock and scan pins lies on its
# cluster's tie nets, which are named spare_CLUSTER_low and _high.
set free [dict create]
set cluster_cells [dict create]
foreach net [$block getNets] {
  if {![regexp {^spare_(.+)_(low|high)$} [$net getName] - cluster]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      dict set cluster_cells $cluster [$inst getName] $inst
    }
  }
}
dict for {cluster cells} $cluster_cells {
  dict for {name inst} $cells {
    set master [$inst getMaster]
    set kind [lindex [split [$master getName] _] 0]
    regsub {x[0-9p]+f?$} $kind {} kind
    if {[$master isSequential]} {
      set kind flop
      set inputs [list [$inst findITerm D]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set tied 1
    foreach iterm $inputs {
      if {[$iterm getNet] eq "NULL" || ![string match spare_${cluster}_* [[$iterm getNet] getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      dict lappend free $cluster,$kind $inst
    }
  }
}
set clusters [lsort [dict keys $cluster_cells]]
puts "metal ECO: [llength $clusters] spare clusters"

proc free_cells {cluster kind} {
  if {[dict exists $::free $cluster,$kind]} {
    return [dict get $::free $cluster,$kind]
  }
  return {}
}

proc take {cluster kind} {
  set cells [free_cells $cluster $kind]
  if {[llength $cells] == 0} {
    error "metal ECO: no free $kind in cluster $cluster"
  }
  dict set ::free $cluster,$kind [lrange $cells 1 end]
  return [lindex $cells 0]
}

# STALL REGISTER
# Two ways to form the next state from two-input gates: a NAND2 of two terms
# and a NOR2 with the inverse of the third, or a NOR2 of two inverses, an
# inverter and the same NOR2. Every cluster with a free flop and the gates is
# costed by the tap wire to the nearest copies, and each gate counts
# METAL_ECO_GATE_COST um more.
set best_cost 1e9
set stall_plan {}
foreach cluster $clusters {
  set flops [free_cells $cluster flop]
  if {[llength $flops] == 0} {
    continue
  }
  set spot [center [lindex $flops 0]]
  set term_names {not_ready reset_n valid}
  foreach last $term_names {
    set pair [lsearch -all -inline -not -exact $term_names $last]
    set inverse [nearest_term $last 0 $spot]
    if {$inverse eq ""} {
      continue
    }
    foreach form {nand nor} {
      set sense [expr {$form eq "nand" ? 1 : 0}]
      set taps [list [nearest_term [lindex $pair 0] $sense $spot] [nearest_term [lindex $pair 1] $sense $spot]]
      if {[lsearch -exact $taps ""] >= 0} {
        continue
      }
      if {$form eq "nand"} {
        set needs {NAND2 1 NOR2 1}
      } else {
        set needs {NOR2 2 INV 1}
      }
      set fits 1
      foreach {kind count} $needs {
        if {[llength [free_cells $cluster $kind]] < $count} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      set gates [expr {$form eq "nand" ? 2 : 3}]
      set cost [expr {[lindex $taps 0 1] + [lindex $taps 1 1] + [lindex $inverse 1] + $gates * $METAL_ECO_GATE_COST}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set stall_plan [dict create cluster $cluster form $form pair $pair last $last \
          taps [list [lindex $taps 0 0] [lindex $taps 1 0] [lindex $inverse 0]] cost $cost]
      }
    }
  }
}
if {$stall_plan eq ""} {
  error "metal ECO: no spare cluster can form the stall register"
}
set stall_cluster [dict get $stall_plan cluster]
puts [format "metal ECO: stall register in cluster %s, %s form, %.1f um of taps and gates" \
  $stall_cluster [dict get $stall_plan form] [dict get $stall_plan cost]]
set stall_spot [center [lindex [free_cells $stall_cluster flop] 0]]
foreach term [concat [dict get $stall_plan pair] [list [dict get $stall_plan last]]] \
    net [dict get $stall_plan taps] sense [list [expr {[dict get $stall_plan form] eq "nand"}] \
    [expr {[dict get $stall_plan form] eq "nand"}] 0] {
  set label [lindex [dict get $terms $term] 0]
  puts [format "metal ECO tap: %s%s from %s, %d pins, %.1f um away" [expr {$sense ? "" : "inverse of "}] $label \
    [$net getName] [llength [$net getITerms]] [net_distance $net $stall_spot]]
}

# READ GATE
set best_cost 1e9
set read_cluster {}
foreach cluster $clusters {
  set gates [free_cells $cluster OAI22]
  if {[llength $gates] == 0 || $cluster eq $stall_cluster} {
    continue
  }
  set spot [center [lindex $gates 0]]
  set cost [expr {[net_distance $others_n $spot] + [net_distance $not_status $spot] \
    + [distance [center [$reply_flop findITerm D]] $spot]}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set read_cluster $cluster
  }
}
if {$read_cluster eq ""} {
  error "metal ECO: no free OAI22 near the register bridge"
}
puts [format "metal ECO: read gate in cluster %s, %.1f um to its three pins" $read_cluster $best_cost]

# REPEATERS
# The spare flop drives at most METAL_ECO_FIRST_HOP um, and each strong spare
# buffer at most METAL_ECO_HOP um, counted along x and y. The chain with the
# fewest buffers wins, and the shortest of those.
set stall_flop [take $stall_cluster flop]
set read_gate [take $read_cluster OAI22]
set start [center $stall_flop]
set end [center $read_gate]
set buffers {}
foreach cluster $clusters {
  foreach inst [free_cells $cluster BUF] {
    if {[string match BUFx12f* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
}
set reached [dict create start [list 0 0.0 {}]]
set frontier {start}
set spots [dict create start $start]
foreach inst $buffers {
  dict set spots [$inst getName] [center $inst]
}
while {[llength $frontier] > 0} {
  set next_frontier {}
  foreach node $frontier {
    lassign [dict get $reached $node] hops length path
    set reach [expr {$node eq "start" ? $METAL_ECO_FIRST_HOP : $METAL_ECO_HOP}]
    foreach inst $buffers {
      set name [$inst getName]
      set d [distance [dict get $spots $node] [dict get $spots $name]]
      if {$d > $reach} {
        continue
      }
      set candidate [list [expr {$hops + 1}] [expr {$length + $d}] [concat $path [list $inst]]]
      if {![dict exists $reached $name] || [lindex $candidate 0] < [lindex [dict get $reached $name] 0]
          || ([lindex $candidate 0] == [lindex [dict get $reached $name] 0] && [lindex $candidate 1] < [lindex [dict get $reached $name] 1])} {
        if {![dict exists $reached $name] || [lindex $candidate 0] > [lindex [dict get $reached $name] 0]} {
          lappend next_frontier $name
        }
        dict set reached $name $candidate
      }
    }
  }
  set frontier [lsort -unique $next_frontier]
}
set chain {}
set chain_cost {1e9 1e9}
dict for {node state} $reached {
  lassign $state hops length path
  set reach [expr {$node eq "start" ? $METAL_ECO_FIRST_HOP : $METAL_ECO_HOP}]
  set d [distance [dict get $spots $node] $end]
  if {$d > $reach} {
    continue
  }
  if {$hops < [lindex $chain_cost 0] || ($hops == [lindex $chain_cost 0] && $length + $d < [lindex $chain_cost 1])} {
    set chain_cost [list $hops [expr {$length + $d}]]
    set chain $path
  }
}
if {[lindex $chain_cost 0] > 1e8} {
  error "metal ECO: no chain of strong spare buffers reaches from [$stall_flop getName] to [$read_gate getName]"
}
puts [format "metal ECO: %d strong buffers from %s to %s, %.1f um along x and y" \
  [llength $chain] [$stall_flop getName] [$read_gate getName] [lindex $chain_cost 1]]
foreach inst $chain {
  regexp {^spare_(.+)_BUFx12f_[0-9]+$} [$inst getName] - cluster
  dict set free $cluster,BUF [lsearch -all -inline -not -exact [dict get $free $cluster,BUF] $inst]
}

# REWIRING
set new_nets {}
proc new_net {name} {
  lappend ::new_nets $name
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Spare logic and tie nets are dont_touch, so that repair leaves them alone.
# The mark is lifted for the edit and put back after it.
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

set spares_used {}
lassign [dict get $stall_plan taps] first second inverse
set stall_next [new_net stalled_next]
if {[dict get $stall_plan form] eq "nand"} {
  set nand [take $stall_cluster NAND2]
  set nor [take $stall_cluster NOR2]
  set both [new_net stalled_terms_n]
  wire $nand A $first
  wire $nand B $second
  wire $nand Y $both
  lappend spares_used $nand
} else {
  set first_nor [take $stall_cluster NOR2]
  set inverter [take $stall_cluster INV]
  set nor [take $stall_cluster NOR2]
  set both_true [new_net stalled_terms]
  set both [new_net stalled_terms_n]
  wire $first_nor A $first
  wire $first_nor B $second
  wire $first_nor Y $both_true
  wire $inverter A $both_true
  wire $inverter Y $both
  lappend spares_used $first_nor $inverter
}
wire $nor A $both
wire $nor B $inverse
wire $nor Y $stall_next
wire $stall_flop D $stall_next
lappend spares_used $nor $stall_flop

# The flop's QN keeps its place on the scan chain.
set driven [pin_net $stall_flop QN]
set index 0
foreach inst $chain {
  incr index
  wire $inst A $driven
  set driven [new_net stalled_n_$index]
  wire $inst Y $driven
  lappend spares_used $inst
}

set read_word [new_net status_stalled_read]
wire $read_gate A1 $others_n
wire $read_gate A2 $others_n
wire $read_gate B1 $not_status
wire $read_gate B2 $driven
wire $read_gate Y $read_word
wire $reply_flop D $read_word
lappend spares_used $read_gate

# CHANGED NETS
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}
set changed_nets [lsort $changed_nets]

foreach inst $spares_used {
  puts [format "metal ECO spare: %-28s %-22s x %6.1f y %6.1f um" [$inst getName] [[$inst getMaster] getName] {*}[center $inst]]
}
foreach name $changed_nets {
  set net [$block findNet $name]
  set added {}
  set removed {}
  set after [net_pins $net]
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  foreach pin $after {
    if {$pin ni $before} {
      lappend added $pin
    }
  }
  foreach pin $before {
    if {$pin ni $after} {
      lappend removed $pin
    }
  }
  puts "metal ECO net: $name[expr {$name in $new_nets ? " (new)" : ""}], [llength $after] pins;\
    added [expr {[llength $added] ? [join $added] : "none"}]; removed [expr {[llength $removed] ? [join $removed] : "none"}]"
}
puts "metal ECO: [llength $spares_used] spare cells used, [llength $changed_nets] nets changed, [llength $new_nets] of them new"
