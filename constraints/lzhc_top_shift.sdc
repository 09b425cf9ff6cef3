set constraints [file dirname [file normalize [info script]]]

# CLOCKS
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_reg -period $period [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CROSSINGS
# The clocks stay unrelated in shift, and no chain mixes them. The functional crossings keep their bound of one core period at 850 MHz.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The same bound for the other direction.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation. The maximum delays above keep the bound.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The same for the other direction.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# SCAN ENABLE
# Shift mode holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
if {![info exists ::no_port_drivers]} {
    source $constraints/lzhc_drive.sdc
}
set_load 10 [all_outputs]

# VARIATION
set typical_macros {fakeram7_256x256 fakeram_256x128}
source $constraints/lzhc_derate.sdc

# PORTS
# Every port gets 40% of the shift period. Chain 20, the register port and rst_reg_n belong to clk_reg.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]
set budget [expr {0.4 * $period}]
set core_in [get_ports {in_valid in_data[*] in_last out_ready rst_core_n}]
set core_out [get_ports {in_ready out_valid out_data[*] out_first out_last out_bytes[*] out_raw}]
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_in [get_ports scan_in[$chain]]
    lappend core_out [get_ports scan_out[$chain]]
}
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[20]}]
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[20]}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$register -max $budget $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max $budget $register_out
set_output_delay {*}$register -min 0 $register_out
