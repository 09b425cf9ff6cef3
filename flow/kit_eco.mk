# KIT-UPDATE ECO
# Each level is taken from its frozen routed database onto the updated kit,
# in a folder of its own (build/LEVEL_eco), the partition first. The frozen
# stages are not run again here.
KIT_DONE := build/kit_update/done

# Runs a flow script for a level's variant folder: $(call kit_eco_step,LEVEL,VARIANT,SCRIPT,LOG,ENV)
define kit_eco_step
	@test -n "$(PNR)" || (echo "PNR is not set"; false)
	@mkdir -p build/$(1)_$(2)/logs build/$(1)_$(2)/reports
	DESIGN=$(1) KIT=update FLOW_VARIANT=$(2) $(5) timeout $(LAYOUT_TIMEOUT) $(PNR) $(3) > build/$(1)_$(2)/logs/$(4).log 2>&1 \
	  || (tail -40 build/$(1)_$(2)/logs/$(4).log; false)
endef

# $(call kit_eco_level,LEVEL,VARIANT,START,BLOCK_VIEWS,BLOCK_GDS)
define kit_eco_level
build/$(1)_$(2)/6_final.odb build/$(1)_$(2)/6_final.def build/$(1)_$(2)/6_final.v build/$(1)_$(2)/6_final.spef &: \
  $(3)/6_final.odb $(KIT_DONE) flow/kit_eco.tcl $(STAGE_COMMON) build/$(1)/settings/eco.txt $(4)
	$$(call kit_eco_step,$(1),$(2),flow/kit_eco.tcl,6_final,KIT_ECO_START=$(3))
	grep -E '^(kit update|kit ECO|router violations)' build/$(1)_$(2)/logs/6_final.log

build/$(1)_$(2)/6_final.gds: build/$(1)_$(2)/6_final.def flow/gds.py $(5)
	timeout 1800 $(KLAYOUT) -zz -r flow/gds.py -rd design=$(1) -rd out=build/$(1)_$(2) -rd blocks='$(5)' \
	  > build/$(1)_$(2)/logs/6_final_gds.log 2>&1 || (tail -20 build/$(1)_$(2)/logs/6_final_gds.log; false)

build/$(1)_$(2)/6_final.png: build/$(1)_$(2)/6_final.def flow/picture.tcl $(4)
	DESIGN=$(1) STAGE=6_final KIT=update FLOW_VARIANT=$(2) QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) flow/picture.tcl \
	  > build/$(1)_$(2)/logs/6_final_picture.log 2>&1 || (tail -20 build/$(1)_$(2)/logs/6_final_picture.log; false)

endef

# Views of a trial variant, each corner's Liberty in a session of its own and
# the LEF with the slow one. The ECO design's own views are made by the view
# rules of the layout stages: $(call kit_trial_views,LEVEL,VARIANT)
define kit_trial_views
build/$(1)_$(2)/abstract/$(1).lef build/$(1)_$(2)/abstract/$(1)_slow.lib &: build/$(1)_$(2)/6_final.odb flow/views.tcl
	$$(call kit_eco_step,$(1),$(2),flow/views.tcl,views_slow,CORNER=slow)

build/$(1)_$(2)/abstract/$(1)_%.lib: build/$(1)_$(2)/6_final.odb flow/views.tcl
	$$(call kit_eco_step,$(1),$(2),flow/views.tcl,views_$$*,CORNER=$$*)

KIT_VIEWS_$(1)_$(2) := build/$(1)_$(2)/abstract/$(1).lef $(foreach corner,slow typical fast,build/$(1)_$(2)/abstract/$(1)_$(corner).lib)
endef

KIT_VIEWS_lzhc_part_eco := $(call views_of,lzhc_part,_eco)
$(eval $(call kit_eco_level,lzhc_part,eco,build/lzhc_part))
$(eval $(call kit_eco_level,lzhc_top,eco,build/lzhc_top,$(KIT_VIEWS_lzhc_part_eco),build/lzhc_part_eco/6_final.gds))

eco-kit-lzhc_part: build/lzhc_part_eco/6_final.odb build/lzhc_part_eco/6_final.gds build/lzhc_part_eco/6_final.png $(KIT_VIEWS_lzhc_part_eco)
eco-kit-lzhc_top: build/lzhc_top_eco/6_final.odb build/lzhc_top_eco/6_final.gds build/lzhc_top_eco/6_final.png
eco-kit: eco-kit-lzhc_part eco-kit-lzhc_top
.PHONY: eco-kit-lzhc_part eco-kit-lzhc_top eco-kit

# SIGN-OFF OF THE ECO
# Run after the frozen configurations, the partition first, since the top's
# levels check reads the partition's report.
KIT_ECO_SIGNOFF := signoff/lzhc_part_eco.toml signoff/lzhc_top_eco.toml

# TRIAL ON BANNED CELLS
# The frozen levels hold no banned cell, so the ECO also runs on copies of
# both levels with four SLVT drive-1 scan flops, two SLVT clock gates, an
# AOI333 and an OAI333 put in (build/LEVEL_banned), the top on the trial
# partition's views. Each copy must fail the banned-cell check, and its ECO
# must pass it within the change limit.
define kit_trial_input
build/$(1)_banned/6_final.odb build/$(1)_banned/6_final.def build/$(1)_banned/6_final.v &: \
  build/$(1)/6_final.odb tests/cases/kit_banned_input.tcl flow/kit.tcl
	@mkdir -p build/$(1)_banned/logs
	DESIGN=$(1) FLOW_VARIANT=banned timeout $(LAYOUT_TIMEOUT) $(PNR) tests/cases/kit_banned_input.tcl \
	  > build/$(1)_banned/logs/banned_input.log 2>&1 || (tail -40 build/$(1)_banned/logs/banned_input.log; false)

check-kit-trial-$(1): build/$(1)_banned_eco/6_final.def
	grep -E '^(kit update|kit ECO changes|router violations)' build/$(1)_banned_eco/logs/6_final.log
	python3 checks/banned_cells.py build/$(1)_banned/6_final.v --top $(1) $$(OTHER_$(1)); test $$$$? -eq 1
	python3 checks/banned_cells.py build/$(1)_banned_eco/6_final.v --top $(1) $$(OTHER_$(1))
	python3 checks/eco_changes.py build/$(1)_banned/6_final.def build/$(1)_banned_eco/6_final.def --name $(1)_banned
.PHONY: check-kit-trial-$(1)
endef

$(eval $(call kit_trial_input,lzhc_part))
$(eval $(call kit_trial_input,lzhc_top))
$(eval $(call kit_eco_level,lzhc_part,banned_eco,build/lzhc_part_banned))
$(eval $(call kit_trial_views,lzhc_part,banned_eco))
$(eval $(call kit_eco_level,lzhc_top,banned_eco,build/lzhc_top_banned,$(KIT_VIEWS_lzhc_part_banned_eco)))

eco-kit-trial: check-kit-trial-lzhc_part check-kit-trial-lzhc_top
.PHONY: eco-kit-trial
