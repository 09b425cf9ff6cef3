source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out build/$DESIGN

read_views slow
read_db $out/1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then M5 and M6 straps. The partition ends on M6 and
# gives its M6 straps as pins, where the top lands its M7.
if {$PDN_TOP_LAYER eq "M6"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $M5_STRAP width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
lassign $M6_STRAP width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# UPPER GRID
# M7 runs over the partitions and lands on their M6 pins. The M6 to M7 vias
# need a wider cut pitch than the default, or they break the V6 spacing rule,
# and M8 to M9 likewise for the GDS.
if {$PDN_TOP_LAYER eq "M9"} {
  lassign $M7_STRAP width spacing pitch
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
  lassign $M8_STRAP width spacing pitch
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]

  # One M9 strap of each net under every bump column, the nets half a pitch apart
  set m9_spacing [expr {$BUMP_PITCH / 2 - $M9_STRAP_WIDTH}]
  add_pdn_stripe -grid core -layer M9 -width $M9_STRAP_WIDTH -spacing $m9_spacing -pitch $BUMP_PITCH \
    -offset $BUMP_OFFSET
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The partitions' abstracts block only the shapes they hold, so without a
  # halo the core grid threaded its M6 straps into them, where one met a
  # partition's own wire. The halo cuts the core grid at their edges.
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells lzhc_part -halo $PARTITION_GRID_HALO
  lassign $PARTITION_M7_STRAP width spacing pitch
  add_pdn_stripe -grid partition -layer M7 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition -layers {M7 M8}
}

# SRAM GRIDS
# The SRAM rails are M4; the M5 straps that cross them drop vias onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $SRAM_MASTERS -halo [list $MACRO_HALO $MACRO_HALO]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_pdn.odb
