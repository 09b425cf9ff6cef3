# DESIGN
set DESIGN lzhc_part
set NETLIST build/lzhc_part/synth/lzhc_part.v
set SDC_FILE constraints/lzhc_part_func.sdc
set SRAM_MASTERS {fakeram_256x64 fakeregfile_128x64}
set BLOCKS {}

# FLOORPLAN
set DIE_AREA {0 0 98.28 139.32}
set CORE_AREA $DIE_AREA
set TARGET_UTILIZATION 53
set MAX_ASPECT 1.6
set MACRO_HALO 2.0
set MACRO_HALO_X 2.0
set ROW_MIN_WIDTH 14.0
set WINDOW_BANKS *u_window*
set HEAD_FILES *u_head*
set PIN_EDGES {bottom}
set PIN_LAYER_VER M5
set PIN_LAYER_HOR M4

# POWER GRID
set PDN_TOP_LAYER M6
set PDN_PIN_LAYER M6
set M5_STRAP {0.12 0.072 4.32}     ;# width, spacing, pitch
set M6_STRAP {0.288 0.096 4.32}

# PLACEMENT
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set PLACE_DENSITY 0.55

# SCAN
set SCAN_CHAINS {clk_core {0 1 2 3}}
