set constraints [file dirname [file normalize [info script]]]

# CLOCK
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# SCAN ENABLE
# Shift mode holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
if {![info exists ::no_port_drivers]} {
    source $constraints/lzhc_drive.sdc
}
set_load 10 [all_outputs]

# VARIATION
set typical_macros {fakeram_256x64 fakeregfile_128x64}
source $constraints/lzhc_derate.sdc

# PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set budget [expr {0.4 * $period}]
set_input_delay {*}$core -max $budget [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
