# LAYOUT STAGES
# PNR runs one flow script in the place-and-route tool at a fixed thread
# count, and is set with the other tool commands. Pictures come from
# OpenROAD's own viewer, offscreen.
LAYOUT_TIMEOUT ?= 5400
VIEWER ?= openroad -no_splash -exit
LAYOUT_COMMON := flow/kit.tcl
STAGE_COMMON := flow/kit.tcl flow/summary.tcl flow/partition_clock.tcl flow/pin_band.tcl flow/slew_nets.tcl
KLAYOUT ?= klayout
SCAN_SCRIPTS := flow/scan_swap.tcl flow/scan_stitch.tcl

# Settings of a stage are the sections of the level's settings file under the
# given headings, so a stage reruns when its own settings change and not on
# an edit to a later one: $(call settings,LEVEL,STAGE,HEADINGS)
define settings
build/$(1)/settings/$(2).txt: FORCE
	@mkdir -p $$(@D)
	@awk -v headings='$(3)' 'BEGIN {n = split(headings, list, "|")} \
	  /^# [A-Z][A-Z ]*$$$$/ {keep = 0; for (i = 1; i <= n; i++) if ($$$$0 == "# " list[i]) keep = 1} keep' flow/$(1).tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Runs a flow script for a level, in build/LEVEL unless another folder is
# given: $(call layout_step,LEVEL,SCRIPT,LOG,ENV[,FOLDER])
define layout_step
	@test -n "$(PNR)" || (echo "PNR is not set"; false)
	@mkdir -p $(or $(5),build/$(1))/logs $(or $(5),build/$(1))/reports
	DESIGN=$(1) $(4) timeout $(LAYOUT_TIMEOUT) $(PNR) $(2) > $(or $(5),build/$(1))/logs/$(3).log 2>&1 \
	  || (tail -40 $(or $(5),build/$(1))/logs/$(3).log; false)
endef

# Picture of a stage from its DEF: $(call picture,LEVEL,STAGE)
define picture
	DESIGN=$(1) STAGE=$(2) QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) flow/picture.tcl > build/$(1)/logs/$(2)_picture.log 2>&1 \
	  || (tail -20 build/$(1)/logs/$(2)_picture.log; false)
endef

# GDS of a level from its final DEF, with the cells' and the blocks' GDS
# merged in: $(call stream,LEVEL,BLOCK_GDS)
define stream
	timeout 1800 $(KLAYOUT) -zz -r flow/gds.py -rd design=$(1) -rd blocks='$(2)' \
	  > build/$(1)/logs/6_final_gds.log 2>&1 || (tail -20 build/$(1)/logs/6_final_gds.log; false)
endef

# SPARE CELLS
# The levels in SPARE_LEVELS carry spare cells for metal-only fixes, placed
# by the spare stage within placement. SPARES=0 leaves them out and builds
# the layout of release 1.0.1. A level's switch stamp reruns its placement
# when the switch changes and, with the switch on, when the stage or its
# settings change.
SPARES ?= 1
SPARE_LEVELS := lzhc_top

define spare_switch
$(call settings,$(1),spares,SPARES)

build/$(1)/settings/spare_switch.txt: build/$(1)/settings/spares.txt FORCE
	@mkdir -p $$(@D)
	@{ echo "SPARES=$$(SPARES)"; if [ "$$(SPARES)" = 1 ]; then sha256sum flow/spares.tcl $$<; fi; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_switch,$(level))))
spare_inputs = $(if $(filter $(1),$(SPARE_LEVELS)),build/$(1)/settings/spare_switch.txt)
spare_env = $(if $(filter $(1),$(SPARE_LEVELS)),SPARES=$(SPARES))

define layout_level
$(call settings,$(1),floorplan,DESIGN|FLOORPLAN|POWER GRID)
$(call settings,$(1),pdn,POWER GRID)
$(call settings,$(1),place,PLACEMENT|SCAN)
$(call settings,$(1),cts,CLOCK TREE|REPAIR)
$(call settings,$(1),global_route,ROUTING|REPAIR)
$(call settings,$(1),route,ROUTING)
$(call settings,$(1),eco,ROUTING|REPAIR|ECO)

build/$(1)/1_floorplan.odb: build/$(1)/synth/$(1).v constraints/$(1)_func.sdc $(SDC_COMMON) flow/floorplan.tcl build/$(1)/settings/floorplan.txt $(LAYOUT_COMMON) $(2)
	$$(call layout_step,$(1),flow/floorplan.tcl,1_floorplan)

build/$(1)/2_pdn.odb: build/$(1)/1_floorplan.odb flow/pdn.tcl build/$(1)/settings/pdn.txt
	$$(call layout_step,$(1),flow/pdn.tcl,2_pdn)

build/$(1)/3_scan_swap.odb: build/$(1)/2_pdn.odb flow/scan_swap.tcl
	$$(call layout_step,$(1),flow/scan_swap.tcl,3_scan_swap)

build/$(1)/4_place.odb: build/$(1)/3_scan_swap.odb flow/place.tcl flow/scan_stitch.tcl build/$(1)/settings/place.txt \
  $(call spare_inputs,$(1))
	$$(call layout_step,$(1),flow/place.tcl,4_place,$(call spare_env,$(1)))

build/$(1)/reports/4_place.rpt: build/$(1)/4_place.odb flow/report.tcl
	$$(call layout_step,$(1),flow/report.tcl,4_place_report,STAGE=4_place)
	cp build/$(1)/logs/4_place_report.log $$@

build/$(1)/4_place.png: build/$(1)/4_place.odb flow/picture.tcl
	$$(call picture,$(1),4_place)

build/$(1)/reports/targets.rpt: build/$(1)/4_place.odb flow/check_targets.tcl
	$$(call layout_step,$(1),flow/check_targets.tcl,targets)
	cp build/$(1)/logs/targets.log $$@

place-$(1): build/$(1)/4_place.odb build/$(1)/reports/4_place.rpt build/$(1)/4_place.png build/$(1)/reports/targets.rpt

# CLOCK TREE AND ROUTING
build/$(1)/5_cts.odb: build/$(1)/4_place.odb flow/cts.tcl $(STAGE_COMMON) build/$(1)/settings/cts.txt
	$$(call layout_step,$(1),flow/cts.tcl,5_cts)

build/$(1)/6_1_global_route.odb: build/$(1)/5_cts.odb flow/global_route.tcl $(STAGE_COMMON) build/$(1)/settings/global_route.txt
	$$(call layout_step,$(1),flow/global_route.tcl,6_1_global_route)

build/$(1)/6_route.odb: build/$(1)/6_1_global_route.odb flow/route.tcl $(STAGE_COMMON) build/$(1)/settings/route.txt
	$$(call layout_step,$(1),flow/route.tcl,6_route)

build/$(1)/6_final.odb: build/$(1)/6_route.odb flow/eco.tcl $(STAGE_COMMON) build/$(1)/settings/eco.txt
	$$(call layout_step,$(1),flow/eco.tcl,6_final)

build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/gds.py $(3)
	$$(call stream,$(1),$(3))

build/$(1)/6_final.png: build/$(1)/6_final.odb flow/picture.tcl
	$$(call picture,$(1),6_final)

cts-$(1): build/$(1)/5_cts.odb
global-route-$(1): build/$(1)/6_1_global_route.odb
route-$(1): build/$(1)/6_route.odb
eco-$(1): build/$(1)/6_final.odb build/$(1)/6_final.png
gds-$(1): build/$(1)/6_final.gds
.PHONY: place-$(1) cts-$(1) global-route-$(1) route-$(1) eco-$(1) gds-$(1)
endef

# TIMING AND LEF VIEWS
# Each corner's Liberty is written in a session of its own, the LEF and the
# pin order with the slow one. The ECO design's levels stand in build/LEVEL_eco
# and are read with the updated kit: $(call level_views,LEVEL,SUFFIX,ENV,BLOCK_VIEWS)
VIEW_CORNERS := slow typical fast
views_of = $(foreach corner,$(VIEW_CORNERS),build/$(1)$(2)/abstract/$(1)_$(corner).lib build/$(1)$(2)/abstract/$(1)_$(corner).latency) \
  build/$(1)$(2)/abstract/$(1).lef

define level_views
build/$(1)$(2)/abstract/inputs.sha: FORCE
	$$(call stamp,flow/views.tcl $(LAYOUT_COMMON) constraints/$(1)_func.sdc $$(SDC_COMMON),$(3))

build/$(1)$(2)/abstract/$(1).lef build/$(1)$(2)/abstract/$(1).pins build/$(1)$(2)/abstract/$(1)_slow.lib \
  build/$(1)$(2)/abstract/$(1)_slow.latency &: \
  build/$(1)$(2)/6_final.odb build/$(1)$(2)/abstract/inputs.sha $(4)
	$$(call layout_step,$(1),flow/views.tcl,views_slow,CORNER=slow $(3),build/$(1)$(2))

build/$(1)$(2)/abstract/$(1)_%.lib build/$(1)$(2)/abstract/$(1)_%.latency: build/$(1)$(2)/6_final.odb \
  build/$(1)$(2)/abstract/inputs.sha $(4)
	$$(call layout_step,$(1),flow/views.tcl,views_$$*,CORNER=$$* $(3),build/$(1)$(2))
endef
$(eval $(call level_views,lzhc_part))
$(eval $(call level_views,lzhc_top,,,$(call views_of,lzhc_part)))
$(eval $(call level_views,lzhc_part,_eco,KIT=update FLOW_VARIANT=eco))
$(eval $(call level_views,lzhc_top,_eco,KIT=update FLOW_VARIANT=eco,$(call views_of,lzhc_part,_eco)))
PART_VIEWS := $(call views_of,lzhc_part)
.SECONDARY: $(foreach level,lzhc_part lzhc_top,$(call views_of,$(level)) $(call views_of,$(level),_eco))

$(eval $(call layout_level,lzhc_part))
$(eval $(call layout_level,lzhc_top,$(PART_VIEWS) flow/lzhc_top_pins.txt,build/lzhc_part/6_final.gds))

# HAND-OFF VIEWS
# The frozen design and the kit-update ECO are handed over
# side by side, each in build/views/VARIANT: the top's merged GDS, LEF, pin
# order and Liberty at three corners, both levels' netlists and SPEF, and the
# SDC of each mode for each corner. ASAP7 has one set of extraction rules, so
# one SPEF serves every corner. Logs stay in build/views/logs.
# $(call handoff,VARIANT,SUFFIX)
VARIANTS := frozen eco
SUFFIX_frozen :=
SUFFIX_eco := _eco
VARIANT_ENV_frozen :=
VARIANT_ENV_eco := KIT=update FLOW_VARIANT=eco
MODES := func shift

# The stand-alone SDC is resolved in the timer that sign-off runs. The
# place-and-route tool answers the arrival helper by another way, and on the
# same layout its neighbour shift was 0.18 ps off the timer's.
# The timer runs on one thread. With four, the same session on the same files
# gave different slacks from run to run: at the ECO top's AND4 ahead of
# u_outbuf.candidate_need[5] to [9], two arrivals 0.0006 ps apart meet, and
# which of them the threads carried on varied, so the hand-off SDC check
# passed on one build and failed on another (runs/handoff_views.rst, section
# "One thread"). With one thread, seven sessions agreed to the last digit.
TIMER ?= openroad -no_splash -threads 1 -exit
SDC_TIMEOUT ?= 1800

define standalone_sdc
build/views/$(1)/lzhc_top_$(2)_$(3).sdc: build/lzhc_top$(SUFFIX_$(1))/6_final.odb build/views/logs/$(1)/sdc_$(2).sha \
  $(call views_of,lzhc_part,$(SUFFIX_$(1)))
	@mkdir -p $$(@D)
	DESIGN=lzhc_top $(VARIANT_ENV_$(1)) MODE=$(2) CORNER=$(3) MODE_SDC=constraints/lzhc_top_$(2).sdc \
	  FIGURES=neighbour_shift OUTPUT=$$@ timeout $(SDC_TIMEOUT) $(TIMER) flow/standalone_sdc.tcl \
	  > build/views/logs/$(1)/sdc_$(2)_$(3).log 2>&1 || (tail -30 build/views/logs/$(1)/sdc_$(2)_$(3).log; false)
endef

define handoff
build/views/$(1)/lzhc_top.gds: build/lzhc_top$(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/lzhc_top.lef build/views/$(1)/lzhc_top.pins: build/views/$(1)/%: build/lzhc_top$(2)/abstract/%
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/lzhc_top_%.lib: build/lzhc_top$(2)/abstract/lzhc_top_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/%.v: build/%$(2)/6_final.odb
	@mkdir -p $$(@D)
	cp build/$$*$(2)/6_final.v $$@

build/views/$(1)/%.spef: build/%$(2)/6_final.odb
	@mkdir -p $$(@D)
	cp build/$$*$(2)/6_final.spef $$@

build/views/logs/$(1)/sdc_%.sha: FORCE
	$$(call stamp,constraints/lzhc_top_$$*.sdc $$(SDC_COMMON) flow/standalone_sdc.tcl $(LAYOUT_COMMON),$(VARIANT_ENV_$(1)))

$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_sdc,$(1),$(mode),$(corner)))))

VIEWS_$(1) := $(addprefix build/views/$(1)/,lzhc_top.gds lzhc_top.lef lzhc_top.pins \
  $(foreach corner,$(VIEW_CORNERS),lzhc_top_$(corner).lib) lzhc_top.v lzhc_part.v lzhc_top.spef lzhc_part.spef \
  $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),lzhc_top_$(mode)_$(corner).sdc)))
views-$(1): $$(VIEWS_$(1))
.PHONY: views-$(1)
endef
$(foreach variant,$(VARIANTS),$(eval $(call handoff,$(variant),$(SUFFIX_$(variant)))))

views: $(addprefix views-,$(VARIANTS))
.PHONY: views

# Floorplan and scan targets of both placed levels
check-layout: build/lzhc_part/reports/targets.rpt build/lzhc_top/reports/targets.rpt
.PHONY: check-layout
