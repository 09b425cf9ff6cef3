source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out build/$DESIGN

read_views slow
read_db $out/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "$DESIGN has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# FLOP SWAP
# SDFH has no Q, only QN, like the DFFHQN that it replaces, so the function
# pins map one to one. Every scan flop is LVT, whatever Vt synthesis chose.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_[A-Z]+$} $master -> drive]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDFH|ICG)} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
puts "scan swap: $swapped flops"
if {[llength $others] > 0} {
  error "flops without a scan twin: [join [lrange $others 0 19] {, }]"
}

# CLOCK GATE TEST ENABLE
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en} {
      $se disconnect
      $se connect $scan_en
    }
    incr gates
  }
}
puts "clock gates on scan_en: $gates"

# DANGLING TIES
# A tie cell that held a test enable low now drives nothing.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend nets $net
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
  }
}

global_connect
write_db $out/3_scan_swap.odb
