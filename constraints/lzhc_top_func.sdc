set constraints [file dirname [file normalize [info script]]]

# CLOCKS
set core_period 1176
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CROSSINGS
# Only synchronized bits and the bridge's held address, data and write bit cross. One core period bounds their skew, so a held word settles before its synchronized request qualifies it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The same bound for the request, address and data going the other way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation. The maximum delays above keep the bound.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The same for the other direction.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# SCAN ENABLE
if {![info exists ::scan_en_free]} {
    # Functional mode holds scan_en low. The flow sets scan_en_free, so that the enable's tree and the shift paths are repaired too.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
if {![info exists ::no_port_drivers]} {
    source $constraints/lzhc_drive.sdc
}
set_load 10 [all_outputs]

# VARIATION
set typical_macros {fakeram7_256x256 fakeram_256x128}
source $constraints/lzhc_derate.sdc

# NEIGHBOUR CLOCK
# The neighbours' port registers sit at 595 ps at SS, and at 0.75 and 0.60 of that at TT and FF, where the kit's clock buffers are that much faster.
# Where our port registers arrive earlier, the streams and rst_core_n lose the difference.
source /opt/signoff/sdc.tcl
set role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : "slow"}]
set corner_scale [dict create slow 1.0 typical 0.75 fast 0.60]
if {![catch {mean_clock_arrival clk_core} core_arrival]} {
    set core_arrivals [dict create $role $core_arrival]
} else {
    set core_arrivals [dict create]
    foreach corner [sta::corners] {
        dict set core_arrivals [$corner name] [mean_clock_arrival clk_core [$corner name]]
    }
}
# Before the tree there is no arrival to measure. The flow may then give the insertion that the tree is built for, so that placement repairs the budgets that the tree will leave, not the full 595 ps.
if {![info exists ::clock_tree_built] && [info exists ::planned_core_arrival]} {
    dict for {corner arrival} $core_arrivals {
        dict set core_arrivals $corner [expr {$::planned_core_arrival * [dict get $corner_scale $corner]}]
    }
}
# A flow session with the slow and fast corners loaded takes the setup budgets from the slow corner's shift and the hold budgets from the fast one's, as sign-off reads them one corner at a time.
set late_corner [expr {[dict exists $core_arrivals slow] ? "slow" : [lindex [dict keys $core_arrivals] 0]}]
set early_corner [expr {[dict exists $core_arrivals fast] ? "fast" : [lindex [dict keys $core_arrivals] 0]}]
set neighbour_shift [expr {max(0.0, 595.0 * [dict get $corner_scale $late_corner] - [dict get $core_arrivals $late_corner])}]
set neighbour_shift_early [expr {max(0.0, 595.0 * [dict get $corner_scale $early_corner] - [dict get $core_arrivals $early_corner])}]

# INPUT STREAM
set core [at_mean_arrival clk_core]
set stream_in [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$core -max [expr {530 + $neighbour_shift}] $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 530 [get_ports in_ready]
set_output_delay {*}$core -min [expr {-$neighbour_shift_early}] [get_ports in_ready]

# OUTPUT STREAM
set stream_out [get_ports {out_valid out_data[*] out_first out_last out_bytes[*] out_raw}]
set_output_delay {*}$core -max 470 $stream_out
set_output_delay {*}$core -min [expr {-$neighbour_shift_early}] $stream_out
set_input_delay {*}$core -max [expr {470 + $neighbour_shift}] [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# CORE RESET
set_input_delay {*}$core -max [expr {530 + $neighbour_shift}] [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# REGISTER PORT
set register [at_mean_arrival clk_reg]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out

# SCAN
# The chains carry no data in functional mode. Their ports get a fifth of their clock's period, which leaves the rest for the
# wire between a partition's chain pins and the top's ports. Chain 20 holds the clk_reg registers.
set scan_share 0.2
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in [get_ports scan_in[$chain]]
    lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max [expr {$scan_share * 10000}] [get_ports scan_in[20]]
set_input_delay {*}$register -min 0 [get_ports scan_in[20]]
set_output_delay {*}$register -max [expr {$scan_share * 10000}] [get_ports scan_out[20]]
set_output_delay {*}$register -min 0 [get_ports scan_out[20]]
