# gatesyn tools/synth.tcl DESIGN OUT FILELIST [CONTEXTS]
lassign $argv design out file_list contexts
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count 4

# LIBRARIES
# The SS sequential library comes first, so times are in ps. Flops and clock gates are LVT only, and logic may take LVT or RVT.
set libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
switch $design {
    lzhc_part { set macros {fakeram_256x64 fakeregfile_128x64} }
    lzhc_top  { set macros {fakeram7_256x256 fakeram_256x128} }
}
foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
}

# Fractional drives as in the platform. Flops without a scan twin, latches and the scan cells themselves are left to the scan step.
# AOI333 and OAI333 are kept out because the kit update bans them.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
    ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67DC*
    AOI333* OAI333*
}
read_liberty -dont_use $dont_use $libs

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity, so the sign-off RTL check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating

# RTL
set channel [open $file_list]
set files [split [string trim [read $channel]]]
close $channel
if {$design eq "lzhc_top"} {
    read_rtl -blackbox lzhc_part
}
if {$contexts ne ""} {
    read_rtl -parameter CONTEXTS=$contexts
}
read_rtl -top $design $files

# CONSTRAINTS
# scan_en stays a timed input here, as in the flow, so that its case analysis does not reach the logic.
set scan_en_free 1
read_sdc -read_dir /opt/signoff constraints/${design}_func.sdc

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$design.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/paths.rpt
report_results > $out/results.rpt
