source flow/kit.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count 3

# INPUTS
set inputs [dict create \
  top_netlist $::env(TOP_NETLIST) part_netlist $::env(PART_NETLIST) \
  top_spef $::env(TOP_SPEF) part_spef $::env(PART_SPEF) \
  sdc constraints/lzhc_top_$mode.sdc]
dict for {name path} $inputs {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL $mode $corner: $name not readable: '$path'"
    exit 2
  }
}

# VIEWS
# The partitions come in as netlists, so their abstracts must stay out.
set SRAM_MASTERS {fakeram_256x64 fakeregfile_128x64 fakeram7_256x256 fakeram_256x128}
set BLOCKS {}
read_views $corner

# NETLISTS
read_verilog [dict get $inputs part_netlist]
read_verilog [dict get $inputs top_netlist]
link_design -hier lzhc_top

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    error "no cells under $partition"
  }
}

# PARASITICS
proc read_parasitics {} {
  global inputs partitions
  read_spef [dict get $inputs top_spef]
  foreach partition $partitions {
    read_spef -path $partition [dict get $inputs part_spef]
  }
}
read_parasitics

# CONSTRAINTS
# The SDC places its port budgets at the mean clock arrival of the built tree.
# It sets loads after the parasitics, so they are read a second time.
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
set ::SIGNOFF_MODE $mode
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]
read_parasitics

# PARTITION SRAM DERATE
# The top's constraints derate only the top's own SRAMs, because its sign-off
# times the partitions by their views. Here the partitions' SRAMs are cells of
# the design, so they take the derate of the partition's constraints.
set typical_macros {fakeram_256x64 fakeregfile_128x64}
foreach macro $typical_macros {
  if {[llength [get_cells -quiet -hierarchical -filter "ref_name == $macro"]] == 0} {
    error "no instances of $macro to derate"
  }
}
source constraints/lzhc_derate.sdc

proc is_sram {cell} {
  global SRAM_MASTERS
  return [expr {[get_property $cell ref_name] in $SRAM_MASTERS}]
}
