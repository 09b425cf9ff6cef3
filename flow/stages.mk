# LAYOUT STAGES
# PNR runs one flow script in the place-and-route tool at a fixed thread
# count, and is set with the other tool commands. Pictures come from
# OpenROAD's own viewer, offscreen.
LAYOUT_TIMEOUT ?= 5400
VIEWER ?= openroad -no_splash -exit
LAYOUT_COMMON := flow/kit.tcl
STAGE_COMMON := flow/kit.tcl flow/summary.tcl flow/partition_clock.tcl flow/pin_band.tcl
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

# Runs a flow script for a level: $(call layout_step,LEVEL,SCRIPT,LOG,ENV)
define layout_step
	@test -n "$(PNR)" || (echo "PNR is not set"; false)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	DESIGN=$(1) $(4) timeout $(LAYOUT_TIMEOUT) $(PNR) $(2) > build/$(1)/logs/$(3).log 2>&1 \
	  || (tail -40 build/$(1)/logs/$(3).log; false)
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

build/$(1)/4_place.odb: build/$(1)/3_scan_swap.odb flow/place.tcl flow/scan_stitch.tcl build/$(1)/settings/place.txt
	$$(call layout_step,$(1),flow/place.tcl,4_place)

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
# Each corner's Liberty is written in a session of its own, the LEF with the
# slow one.
define level_views
build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_slow.lib build/$(1)/abstract/$(1)_slow.latency &: build/$(1)/6_final.odb flow/views.tcl
	$$(call layout_step,$(1),flow/views.tcl,views_slow,CORNER=slow)

build/$(1)/abstract/$(1)_%.lib build/$(1)/abstract/$(1)_%.latency: build/$(1)/6_final.odb flow/views.tcl
	$$(call layout_step,$(1),flow/views.tcl,views_$$*,CORNER=$$*)

VIEWS_$(1) := $(foreach corner,slow typical fast,build/$(1)/abstract/$(1)_$(corner).lib) build/$(1)/abstract/$(1).lef
endef
$(eval $(call level_views,lzhc_part))
$(eval $(call level_views,lzhc_top))
PART_VIEWS := build/lzhc_part/abstract/lzhc_part.lef $(foreach corner,slow typical fast,build/lzhc_part/abstract/lzhc_part_$(corner).lib build/lzhc_part/abstract/lzhc_part_$(corner).latency)

$(eval $(call layout_level,lzhc_part))
$(eval $(call layout_level,lzhc_top,$(PART_VIEWS),build/lzhc_part/6_final.gds))

# HAND-OFF VIEWS
# GDS, LEF, Liberty at three corners, netlist, SPEF and the constraints of
# both levels, gathered in one folder for each
define handoff
build/views/$(1)/done: build/$(1)/6_final.gds $(VIEWS_$(1)) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp build/$(1)/6_final.gds $$(@D)/$(1).gds
	cp build/$(1)/6_final.v $$(@D)/$(1).v
	cp build/$(1)/6_final.spef $$(@D)/$(1).spef
	cp $(VIEWS_$(1)) $$(@D)/
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $$(SDC_COMMON) $$(@D)/
	touch $$@
endef
$(eval $(call handoff,lzhc_part))
$(eval $(call handoff,lzhc_top))

views: build/views/lzhc_part/done build/views/lzhc_top/done
.PHONY: views

# Floorplan and scan targets of both placed levels
check-layout: build/lzhc_part/reports/targets.rpt build/lzhc_top/reports/targets.rpt
.PHONY: check-layout
