# KIT-UPDATE ECO
# Each level is taken from its frozen routed database onto the updated kit,
# in a folder of its own (build/LEVEL_eco), the partition first. The frozen
# stages are not run again here.
KIT_ECO_ENV := KIT=update FLOW_VARIANT=eco
KIT_DONE := build/kit_update/done

# Runs a flow script on a level's ECO folder: $(call kit_eco_step,LEVEL,SCRIPT,LOG,ENV)
define kit_eco_step
	@test -n "$(PNR)" || (echo "PNR is not set"; false)
	@mkdir -p build/$(1)_eco/logs build/$(1)_eco/reports
	DESIGN=$(1) $(KIT_ECO_ENV) $(4) timeout $(LAYOUT_TIMEOUT) $(PNR) $(2) > build/$(1)_eco/logs/$(3).log 2>&1 \
	  || (tail -40 build/$(1)_eco/logs/$(3).log; false)
endef

# $(call kit_eco_level,LEVEL,BLOCK_VIEWS,BLOCK_GDS)
define kit_eco_level
build/$(1)_eco/6_final.odb build/$(1)_eco/6_final.def build/$(1)_eco/6_final.v build/$(1)_eco/6_final.spef &: \
  build/$(1)/6_final.odb $(KIT_DONE) flow/kit_eco.tcl $(STAGE_COMMON) build/$(1)/settings/eco.txt $(2)
	$$(call kit_eco_step,$(1),flow/kit_eco.tcl,6_final)
	grep -E '^(kit update|kit ECO|router violations)' build/$(1)_eco/logs/6_final.log

build/$(1)_eco/6_final.gds: build/$(1)_eco/6_final.def flow/gds.py $(3)
	timeout 1800 $(KLAYOUT) -zz -r flow/gds.py -rd design=$(1) -rd out=build/$(1)_eco -rd blocks='$(3)' \
	  > build/$(1)_eco/logs/6_final_gds.log 2>&1 || (tail -20 build/$(1)_eco/logs/6_final_gds.log; false)

build/$(1)_eco/6_final.png: build/$(1)_eco/6_final.def flow/picture.tcl $(2)
	DESIGN=$(1) STAGE=6_final $(KIT_ECO_ENV) QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) flow/picture.tcl \
	  > build/$(1)_eco/logs/6_final_picture.log 2>&1 || (tail -20 build/$(1)_eco/logs/6_final_picture.log; false)

# Each corner's Liberty in a session of its own, the LEF with the slow one
build/$(1)_eco/abstract/$(1).lef build/$(1)_eco/abstract/$(1)_slow.lib &: build/$(1)_eco/6_final.odb flow/views.tcl
	$$(call kit_eco_step,$(1),flow/views.tcl,views_slow,CORNER=slow)

build/$(1)_eco/abstract/$(1)_%.lib: build/$(1)_eco/6_final.odb flow/views.tcl
	$$(call kit_eco_step,$(1),flow/views.tcl,views_$$*,CORNER=$$*)

KIT_ECO_VIEWS_$(1) := build/$(1)_eco/abstract/$(1).lef $(foreach corner,slow typical fast,build/$(1)_eco/abstract/$(1)_$(corner).lib)
endef

$(eval $(call kit_eco_level,lzhc_part))
$(eval $(call kit_eco_level,lzhc_top,$(KIT_ECO_VIEWS_lzhc_part),build/lzhc_part_eco/6_final.gds))

eco-kit-lzhc_part: build/lzhc_part_eco/6_final.odb build/lzhc_part_eco/6_final.gds build/lzhc_part_eco/6_final.png $(KIT_ECO_VIEWS_lzhc_part)
eco-kit-lzhc_top: build/lzhc_top_eco/6_final.odb build/lzhc_top_eco/6_final.gds build/lzhc_top_eco/6_final.png
eco-kit: eco-kit-lzhc_part eco-kit-lzhc_top
.PHONY: eco-kit-lzhc_part eco-kit-lzhc_top eco-kit

# SIGN-OFF OF THE ECO
# Run after the frozen configurations, the partition first, since the top's
# levels check reads the partition's report.
KIT_ECO_SIGNOFF := signoff/lzhc_part_eco.toml signoff/lzhc_top_eco.toml

# TRIAL ON BANNED CELLS
# The frozen levels hold no banned cell, so the replacement is also run on a
# copy of the partition with four SLVT drive-1 scan flops, two SLVT clock
# gates, an AOI333 and an OAI333 put in. That copy must fail the banned-cell
# check, and its ECO must pass it within the change limit.
KIT_TRIAL := build/lzhc_part_banned

$(KIT_TRIAL)/6_final.odb $(KIT_TRIAL)/6_final.def $(KIT_TRIAL)/6_final.v &: build/lzhc_part/6_final.odb tests/cases/kit_banned_input.tcl flow/kit.tcl
	@mkdir -p $(KIT_TRIAL)/logs
	DESIGN=lzhc_part FLOW_VARIANT=banned timeout $(LAYOUT_TIMEOUT) $(PNR) tests/cases/kit_banned_input.tcl \
	  > $(KIT_TRIAL)/logs/banned_input.log 2>&1 || (tail -40 $(KIT_TRIAL)/logs/banned_input.log; false)

$(KIT_TRIAL)_eco/6_final.def $(KIT_TRIAL)_eco/6_final.v &: $(KIT_TRIAL)/6_final.odb $(KIT_DONE) flow/kit_eco.tcl $(STAGE_COMMON)
	@mkdir -p $(KIT_TRIAL)_eco/logs
	DESIGN=lzhc_part KIT=update FLOW_VARIANT=banned_eco KIT_ECO_START=$(KIT_TRIAL) timeout $(LAYOUT_TIMEOUT) $(PNR) flow/kit_eco.tcl \
	  > $(KIT_TRIAL)_eco/logs/6_final.log 2>&1 || (tail -40 $(KIT_TRIAL)_eco/logs/6_final.log; false)

eco-kit-trial: $(KIT_TRIAL)_eco/6_final.def
	grep -E '^(kit update|kit ECO changes|router violations)' $(KIT_TRIAL)_eco/logs/6_final.log
	python3 checks/banned_cells.py $(KIT_TRIAL)/6_final.v --top lzhc_part; test $$? -eq 1
	python3 checks/banned_cells.py $(KIT_TRIAL)_eco/6_final.v --top lzhc_part
	python3 checks/eco_changes.py $(KIT_TRIAL)/6_final.def $(KIT_TRIAL)_eco/6_final.def --name lzhc_part_banned
.PHONY: eco-kit-trial
