source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out [level_dir $DESIGN]
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $SRAM_MASTERS {
  read_lef $platform_dir/lef/$master.lef
}
foreach block $BLOCKS {
  read_lef [level_dir $block]/abstract/$block.lef
}
read_def $out/$stage.def

# Cells, macros and pins, and the signal wires once routed, so that both
# the floorplan and the crowded layers read
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref}
if {![string match 6_* $stage]} {
  lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1200.0}]
save_image -resolution $resolution {*}$options $out/$stage.png
