set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TYPICAL-ONLY MACROS
# The SRAM views are typical only. Late delays and setup checks take 1.4 times, as the kit's cells scale from TT to SS, and early delays lose 10%.
foreach macro $typical_macros {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.40 [get_lib_cells */$macro]
    set_timing_derate -cell_check -late 1.40 [get_lib_cells */$macro]
}
