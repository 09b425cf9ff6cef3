# DESIGN
set DESIGN lzhc_part
set NETLIST build/lzhc_part/synth/lzhc_part.v
set SDC_FILE constraints/lzhc_part_func.sdc
set SRAM_MASTERS {fakeram_256x64 fakeregfile_128x64}
set BLOCKS {}

# FLOORPLAN
set TARGET_UTILIZATION 53
set CELL_GROWTH 1.11       ;# the tree, hold buffers and repair, routed against synthesized area with scan flops
# The band of rows under the bank columns sets the height. At 5.3 um the
# three-context partition came out 124.4 um wide, and four of them with
# their channels no longer fitted the top's 2:1 outline. At 17.4 um it is
# 151.5 um high and about 114 um wide, which leaves the top side margins of
# about 22 um.
set PORT_BAND 17.4
set MAX_ASPECT 1.6
set MACRO_HALO 2.0
set MACRO_HALO_X 2.0
set ROW_MIN_WIDTH 14.0
set WINDOW_BANKS *u_window*
set HEAD_FILES *u_head*
set PIN_EDGES {bottom}
set PIN_LAYER_VER M5
set PIN_LAYER_HOR M4
set PIN_SPACING 6          ;# M5 tracks; at 2 the top's wires could not leave the pin clusters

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

# CLOCK TREE
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_L
set CTS_BUFFERS {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set CTS_MAX_SKEW 50
set SRAM_CLOCK_BUFFER BUFx8_ASAP7_75t_L

# REPAIR
# Setup keeps 30 ps at SS for the kit update's wire capacitance. Hold keeps
# 8 ps at both corners, because flat timing with the top reads hold inside
# a block 4 to 6 ps worse than the block alone.
set SETUP_MARGIN 30
set HOLD_MARGIN 8

# ROUTING
# M6 is the only horizontal layer across the head files, where the first
# global route overflowed by a track in four places. It keeps more of its
# tracks than the rest.
set ROUTE_ADJUSTMENTS {M2-M6 0.25 M6 0.15}
# The router's own M1 wires widen a pin's M1 over its V0 (V0.M1.AUX.3), as
# seen twice on the top, so the partition's wires also start on M2.
set ROUTER_BOTTOM_LAYER M2
set PIN_EDGE_BAND 1.0       ;# um along the south edge where only the pins' own M5 tracks are open
set FILL_CELLS {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# ECO
set ECO_HOLD_MARGIN $HOLD_MARGIN
