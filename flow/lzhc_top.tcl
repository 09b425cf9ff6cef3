# DESIGN
set DESIGN lzhc_top
set NETLIST build/lzhc_top/synth/lzhc_top.v
set SDC_FILE constraints/lzhc_top_func.sdc
set SRAM_MASTERS {fakeram7_256x256 fakeram_256x128}
set BLOCKS {lzhc_part}

# FLOORPLAN
set PARTITION_CHANNEL 12.0
set STRIP_BAND 30.0        ;# rows and horizontal routing between the staging RAMs and the partitions
set MACRO_HALO 2.0
set MACRO_HALO_X 6.0        ;# room for the wires leaving the staging RAMs' dense pin edges
set ROW_MIN_WIDTH 14.0
set OUTBUF_GAP 24.0        ;# formatter and drain between the output buffer halves
set OUTPUT_BAND 20.0       ;# output port registers east of the output buffer
set PIN_LAYER_VER M5
set PIN_LAYER_HOR M4
set PIN_SPACING 2          ;# tracks
# Release 1.1 keeps the pins of release 1.0.1, written by flow/pin_table.py
# from that release's floorplan. Without the table the pin placer moved 340
# of the 398 pins by up to 6.1 um once the partition's abstract changed.
set PIN_TABLE flow/lzhc_top_pins.txt
set PIN_GROUPS {
  {in_*  left}
  {out_* right}
  {reg_* bottom}
  {scan_* bottom}
  {rst_* bottom}
  {clk_* bottom}
}

# POWER GRID
set PDN_TOP_LAYER M9
set M5_STRAP {0.12 0.072 4.32}
set M6_STRAP {0.288 0.096 8.64}
set M7_STRAP {0.544 0.2 10.8}
set M8_STRAP {1.6 1.0 21.6}      ;# straps of 1 um and wider need 1 um beside a long run
set PARTITION_M7_STRAP {0.544 0.2 5.4}
set PARTITION_GRID_HALO 1.0
set BUMP_PITCH 50.0
set BUMP_OFFSET 11.7             ;# VSS bump column; VDD half a pitch east
set M9_STRAP_WIDTH 4.0

# PLACEMENT
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PLACE_DENSITY 0.45

# SCAN
set SCAN_CHAINS {clk_core {16 17 18 19} clk_reg {20}}
set PARTITION_CHAINS 4

# SPARES
# Spare clusters for metal-only fixes, left out with SPARES=0. The flops
# are the design's own scan flop, the logic RVT like most of its gates, and
# the strong buffer the one that the kit ECO puts on a slow net. It comes
# first, so that it stands nearest a cluster's anchor, at a RAM's edge where
# one is. Each cell takes the tie of the level given beside it.
set SPARE_CELLS {
  BUFx12f_ASAP7_75t_L 1 low
  SDFHx1_ASAP7_75t_L  2 low
  NAND2x1_ASAP7_75t_R 2 low
  NOR2x1_ASAP7_75t_R  2 high
  INVx1_ASAP7_75t_R   2 low
  AOI22x1_ASAP7_75t_R 1 low
  OAI22x1_ASAP7_75t_R 1 high
  BUFx2_ASAP7_75t_R   1 low
}
set SPARE_TIES {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}
set SPARE_STAGING_MASTER fakeram7_256x256
set SPARE_GAP_RAM 2               ;# staging RAM beside the formatter's gap
set SPARE_KEEPOUT_RAMS {2 3}      ;# staging RAMs with no spares in the bottom rows beside them
set SPARE_KEEPOUT_HEIGHT 8.0
set SPARE_UNITS {u_regs u_drain}
set SPARE_BAND_PITCH 54.0
set SPARE_FLOP_REACH 40.0
set SPARE_MERGE_DISTANCE 8.0
set SPARE_PAD_SITES 1

# CLOCK TREE
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_L
set CTS_BUFFERS {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set CTS_MAX_SKEW 50
set SRAM_CLOCK_BUFFER BUFx8_ASAP7_75t_L
set PARTITION_CLOCK_BUFFER BUFx4_ASAP7_75t_L
set PARTITION_CLOCK_STEP 25       ;# ps of one buffer at SS, as the tree is estimated
set PARTITION_CLOCK_MAX_BUFFERS 5

# REPAIR
set SETUP_MARGIN 30
set HOLD_MARGIN 8

# ROUTING
# M6 is the only horizontal layer across the staging RAMs, and the staging
# read words fill it there with straight runs that have no pins below them,
# so it keeps all its tracks. At 0.15 the global route overflowed by 23
# tracks over the third RAM, and at 0.05 by one.
set ROUTE_ADJUSTMENTS {M2-M7 0.25 M6 0.0}
# The router's own M1 wires over a cell's pin widened the pin's M1 over its V0
# (V0.M1.AUX.3 at sign-off, once on each of two routes), so the top's wires
# start on M2 and reach M1 pins only by vias.
set ROUTER_BOTTOM_LAYER M2
set FILL_CELLS {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# ECO
# Flat timing read the output ports' hold at FF 3.7 ps worse than the flow's
# extraction did (-3.1 ps on out_data[75]), so the routed top keeps the same
# hold margin as the partition.
set ECO_HOLD_MARGIN $HOLD_MARGIN

# Sign-off's extraction read 0.327 ns on a load buffer's input that ours had
# under the cells' 0.32 ns, so the routed top is repaired to a tighter limit.
set ECO_MAX_SLEW 290
# Each round of slew repair also buffers the nets into the staging RAMs and
# partitions against their neighbours' noise, some 600 cells a round in the
# strip, and a third round overflowed M6 over the staging RAMs. A few misses
# of the tighter limit are left to stand.
set ECO_ELECTRICAL_LEFT 10

# A stronger buffer for the SRAM clocks that arrive after every flop's.
# BUFx12f took 14 ps off the latest, on output buffer RAM 0.
set SRAM_CLOCK_STRONG BUFx12f_ASAP7_75t_L

# One balance buffer on a partition's clock pin, on routed wires at SS
set PARTITION_CLOCK_ECO_STEP 18

# METAL ECO
# The fix taps the nearest copies of its terms, and one more spare gate is
# worth this much tap wire. The spare flop's QN drives only to a strong
# buffer nearby, and a strong buffer drives a run across the widest gap
# without rows, RAM 3 and the output buffer's west half (66 um), and on to
# the next spare.
set METAL_ECO_GATE_COST 5.0
set METAL_ECO_FIRST_HOP 20.0
set METAL_ECO_HOP 120.0
