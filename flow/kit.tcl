# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# KIT UPDATE
# KIT=update takes the Liberty without the banned cells and the wire
# capacitance of the kit update, as make kit-update writes them.
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : ""}]
if {$kit eq "update"} {
  set lib_dir build/kit_update/lib
  set rc_script build/kit_update/setRC.tcl
  set rcx_rules build/kit_update/rcx_patterns.rules
  foreach path [list $lib_dir $rc_script $rcx_rules] {
    if {![file exists $path]} {
      error "KIT=update: $path is missing, run make kit-update"
    }
  }
} elseif {$kit ne ""} {
  error "KIT=$kit: only KIT=update is known"
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The corner's letters in the kit's Liberty names
set corner_tag [dict create slow SS typical TT fast FF]

proc cell_libs {corner} {
  global lib_dir corner_tag
  set tag [dict get $corner_tag $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  }
  return $files
}

# Reads the technology, the cells, the SRAMs and the level's own blocks at one
# corner, or at several as corners of one session. The SRAM Liberty is typical
# only, so every corner reads the same file.
proc read_views {args} {
  global tech_lef cell_lefs platform_dir lib_dir SRAM_MASTERS
  set corners $args
  set ::view_corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $SRAM_MASTERS {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach {lef lib} [block_views [lindex $corners 0]] {
    read_lef $lef
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [cell_libs $corner] {
      read_liberty {*}$scope $lib
    }
    foreach master $SRAM_MASTERS {
      read_liberty {*}$scope $lib_dir/$master.lib
    }
    foreach {lef lib} [block_views $corner] {
      read_liberty {*}$scope $lib
    }
  }
}

proc block_views {corner} {
  global BLOCKS
  set views {}
  foreach block $BLOCKS {
    set dir [level_dir $block]
    lappend views $dir/abstract/$block.lef $dir/abstract/${block}_$corner.lib
  }
  return $views
}

# LEVEL FOLDERS
# A flow variant (FLOW_VARIANT=eco for the kit-update ECO) writes each level
# into build/LEVEL_VARIANT and reads its blocks' views from there too.
proc level_dir {level} {
  if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    return build/${level}_$::env(FLOW_VARIANT)
  }
  return build/$level
}

# Fractional drives, the flop without a scan twin, sequential cells off LVT,
# and what the kit update bans
set DONT_USE_CELLS {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
  DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
  AOI333* OAI333*
}
set TAP_CELL TAPCELL_ASAP7_75t_R
set SITE asap7sc7p5t
