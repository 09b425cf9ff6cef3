source flow/kit.tcl
source flow/$::env(DESIGN).tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $SRAM_MASTERS {
  read_lef $platform_dir/lef/$master.lef
}
foreach {lef lib} [block_views slow] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The list names the nets and cells to show and the hops to draw, in um.
# Nets take the first highlight colour and cells the second.
set xs {}
set ys {}
set file [open $::env(PICTURE_LIST)]
foreach line [split [read $file] "\n"] {
  lassign $line kind name
  switch -- $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      select -type Net -name $name -highlight 0
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
        lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
      }
    }
    cell {
      select -type Inst -name $name -highlight 1
      set box [[$block findInst $name] getBBox]
      lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
      lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
    hop {
      lassign [lrange $line 1 end] x0 y0 x1 y1
      gui::add_ruler $x0 $y0 $x1 $y0
      gui::add_ruler $x1 $y0 $x1 $y1
    }
  }
}
close $file
gui::clear_selections

# Cells and macros stay; other wires, power and tracks are hidden, so that
# the highlighted nets stand out.
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
  gui::set_display_controls $control visible false
}
# The view takes everything listed and 15 um round it, and is at least a
# third as high as it is wide.
set die [$block getDieArea]
set margin 15.0
set x0 [expr {max([ord::dbu_to_microns [$die xMin]], [tcl::mathfunc::min {*}$xs] - $margin)}]
set x1 [expr {min([ord::dbu_to_microns [$die xMax]], [tcl::mathfunc::max {*}$xs] + $margin)}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set grow [expr {max(0.0, (($x1 - $x0) / 3.0 - ($y1 - $y0)) / 2.0)}]
set y0 [expr {max([ord::dbu_to_microns [$die yMin]], $y0 - $grow)}]
set y1 [expr {min([ord::dbu_to_microns [$die yMax]], $y1 + $grow)}]
set area [list $x0 $y0 $x1 $y1]
set resolution [expr {($x1 - $x0) / 1600.0}]
save_image -area $area -resolution $resolution $::env(PICTURE_OUT)
