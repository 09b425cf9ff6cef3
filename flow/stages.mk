# LAYOUT STAGES
# PNR runs one flow script in the place-and-route tool at a fixed thread
# count, and is set with the other tool commands. Pictures come from
# OpenROAD's own viewer, offscreen.
LAYOUT_TIMEOUT ?= 5400
VIEWER ?= openroad -no_splash -exit
LAYOUT_COMMON := flow/kit.tcl
SCAN_SCRIPTS := flow/scan_swap.tcl flow/scan_stitch.tcl

# Runs a flow script for a level: $(call layout_step,LEVEL,SCRIPT,LOG,ENV)
define layout_step
	@test -n "$(PNR)" || (echo "PNR is not set"; false)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	DESIGN=$(1) $(4) timeout $(LAYOUT_TIMEOUT) $(PNR) $(2) > build/$(1)/logs/$(3).log 2>&1 \
	  || (tail -40 build/$(1)/logs/$(3).log; false)
endef

define layout_level
build/$(1)/1_floorplan.odb: build/$(1)/synth/$(1).v constraints/$(1)_func.sdc $(SDC_COMMON) flow/floorplan.tcl flow/$(1).tcl $(LAYOUT_COMMON) $(2)
	$$(call layout_step,$(1),flow/floorplan.tcl,1_floorplan)

build/$(1)/2_pdn.odb: build/$(1)/1_floorplan.odb flow/pdn.tcl
	$$(call layout_step,$(1),flow/pdn.tcl,2_pdn)

build/$(1)/3_scan_swap.odb: build/$(1)/2_pdn.odb flow/scan_swap.tcl
	$$(call layout_step,$(1),flow/scan_swap.tcl,3_scan_swap)

build/$(1)/4_place.odb: build/$(1)/3_scan_swap.odb flow/place.tcl flow/scan_stitch.tcl
	$$(call layout_step,$(1),flow/place.tcl,4_place)

build/$(1)/reports/4_place.rpt: build/$(1)/4_place.odb flow/report.tcl
	$$(call layout_step,$(1),flow/report.tcl,4_place_report,STAGE=4_place)
	cp build/$(1)/logs/4_place_report.log $$@

build/$(1)/4_place.png: build/$(1)/4_place.odb flow/picture.tcl
	DESIGN=$(1) STAGE=4_place QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) flow/picture.tcl > build/$(1)/logs/4_place_picture.log 2>&1 \
	  || (tail -20 build/$(1)/logs/4_place_picture.log; false)

build/$(1)/reports/targets.rpt: build/$(1)/4_place.odb flow/check_targets.tcl
	$$(call layout_step,$(1),flow/check_targets.tcl,targets)
	cp build/$(1)/logs/targets.log $$@

place-$(1): build/$(1)/4_place.odb build/$(1)/reports/4_place.rpt build/$(1)/4_place.png build/$(1)/reports/targets.rpt
.PHONY: place-$(1)
endef

# PARTITION VIEWS FOR THE TOP
PART_VIEWS := build/lzhc_part/abstract/lzhc_part.lef build/lzhc_part/abstract/lzhc_part_slow.lib build/lzhc_part/abstract/lzhc_part_fast.lib

build/lzhc_part/abstract/lzhc_part.lef build/lzhc_part/abstract/lzhc_part_slow.lib &: build/lzhc_part/4_place.odb flow/abstract.tcl
	$(call layout_step,lzhc_part,flow/abstract.tcl,abstract_slow,CORNER=slow)

build/lzhc_part/abstract/lzhc_part_fast.lib: build/lzhc_part/4_place.odb flow/abstract.tcl
	$(call layout_step,lzhc_part,flow/abstract.tcl,abstract_fast,CORNER=fast)

abstract-lzhc_part: $(PART_VIEWS)
.PHONY: abstract-lzhc_part

$(eval $(call layout_level,lzhc_part))
$(eval $(call layout_level,lzhc_top,$(PART_VIEWS)))

# Floorplan and scan targets of both placed levels
check-layout: build/lzhc_part/reports/targets.rpt build/lzhc_top/reports/targets.rpt
.PHONY: check-layout
