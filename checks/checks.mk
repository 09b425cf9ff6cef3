# INPUTS
# Netlists and parasitics are taken from the sign-off run of each level, so
# that the checks judge what was signed off.
CHECKS := build/checks
SIGNOFF_OUT := build/signoff
LEVELS := lzhc_part lzhc_top
KIT_DIR := $(FLOW_HOME)/platforms/asap7
CHECK_TIMEOUT ?= 1800

SYNTH_NETLIST_lzhc_part ?= build/lzhc_part/synth/lzhc_part.v
SYNTH_NETLIST_lzhc_top ?= build/lzhc_top/synth/lzhc_top.v
FINAL_NETLIST_lzhc_part ?= $(SIGNOFF_OUT)/lzhc_part/layout/final.v
FINAL_NETLIST_lzhc_top ?= $(SIGNOFF_OUT)/lzhc_top/layout/final.v
SCAN_NETLIST_lzhc_part ?= $(FINAL_NETLIST_lzhc_part)
SCAN_NETLIST_lzhc_top ?= $(FINAL_NETLIST_lzhc_top)
PLACED_DEF_lzhc_part ?= build/lzhc_part/4_place.def
PLACED_DEF_lzhc_top ?= build/lzhc_top/4_place.def
FINAL_DEF_lzhc_part ?= build/lzhc_part/6_final.def
FINAL_DEF_lzhc_top ?= build/lzhc_top/6_final.def
SPEF_lzhc_part_slow ?= $(SIGNOFF_OUT)/lzhc_part/parasitics/SS.spef
SPEF_lzhc_part_fast ?= $(SIGNOFF_OUT)/lzhc_part/parasitics/FF.spef
SPEF_lzhc_top_slow ?= $(SIGNOFF_OUT)/lzhc_top/parasitics/SS.spef
SPEF_lzhc_top_fast ?= $(SIGNOFF_OUT)/lzhc_top/parasitics/FF.spef
ECO_NETLIST_lzhc_part ?= $(SIGNOFF_OUT)/lzhc_part_eco/layout/final.v
ECO_NETLIST_lzhc_top ?= $(SIGNOFF_OUT)/lzhc_top_eco/layout/final.v

# Modules of the other level, left out of the top's own counts
OTHER_lzhc_part :=
OTHER_lzhc_top := --stop lzhc_part

# The top runs with the partition's netlist of the same stage.
XPROP_FILES_lzhc_part_synth = $(SYNTH_NETLIST_lzhc_part)
XPROP_FILES_lzhc_part_final = $(FINAL_NETLIST_lzhc_part)
XPROP_FILES_lzhc_top_synth = $(SYNTH_NETLIST_lzhc_part) $(SYNTH_NETLIST_lzhc_top)
XPROP_FILES_lzhc_top_final = $(FINAL_NETLIST_lzhc_part) $(FINAL_NETLIST_lzhc_top)
SCAN_FILES_lzhc_part = $(SCAN_NETLIST_lzhc_part)
SCAN_FILES_lzhc_top = $(SCAN_NETLIST_lzhc_part) $(SCAN_NETLIST_lzhc_top)
TB_lzhc_part := part
TB_lzhc_top := top
CHAINS_lzhc_part := 4
CHAINS_lzhc_top := 21
SCAN_MAX_LENGTH ?= 4096

LEFS_lzhc_part := $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
LEFS_lzhc_top := $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram_256x128.lef build/lzhc_part/abstract/lzhc_part.lef
CELL_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
OUTLINE_lzhc_part := --max-aspect 1.6
OUTLINE_lzhc_top := --aspect 2.0 --block lzhc_part --max-channel 12
UTILIZATION_lzhc_part := --utilization 53

# Runs a command, keeps its output and shows the verdict: $(call judged,LOG,COMMAND)
# A crash or a time-out leaves no verdict, and that fails too.
define judged
	@mkdir -p $(CHECKS)
	@set -o pipefail; \
	if timeout $(CHECK_TIMEOUT) $(2) 2>&1 | tee $(1) | grep -E '^(PASS|FAIL)'; then \
	  grep -q '^PASS' $(1) && ! grep -q '^FAIL' $(1); \
	else \
	  grep -v -E '^(PASS|FAIL)' $(1) | tail -20; grep -q '^FAIL' $(1) || echo "FAIL $@: no verdict, see $(1)"; false; \
	fi
endef

# CELL MODELS
$(CHECKS)/asap7_cells.v: checks/cell_models.py
	@mkdir -p $(CHECKS)
	python3 checks/cell_models.py $(KIT_DIR)/verilog/stdcell $@

# SLVT SHARE
define vt_share
check-vt-share-$(1)-$(2):
	$$(call judged,$(CHECKS)/vt_share_$(1)_$(2).log,python3 checks/vt_share.py $$(call netlist_of,$(1),$(2)) --top $(1) $(OTHER_$(1)))
.PHONY: check-vt-share-$(1)-$(2)
endef
netlist_of = $(if $(filter synth,$(2)),$(SYNTH_NETLIST_$(1)),$(FINAL_NETLIST_$(1)))

# KIT UPDATE BANS
define banned
check-banned-$(1):
	$$(call judged,$(CHECKS)/banned_$(1).log,python3 checks/banned_cells.py $(ECO_NETLIST_$(1)) --top $(1) $(OTHER_$(1)))
.PHONY: check-banned-$(1)
endef

# UNKNOWN CONTROL OUTPUTS
define xprop
check-xprop-$(1)-$(2): $(CHECKS)/asap7_cells.v
	$$(call judged,$(CHECKS)/xprop_$(1)_$(2).log,$$(SIM_NETLIST) $(CHECKS)/asap7_cells.v $$(wildcard sim/*.v) \
	  $$(XPROP_FILES_$(1)_$(2)) checks/xprop_$(TB_$(1))_tb.sv --top xprop_$(TB_$(1))_tb)
.PHONY: check-xprop-$(1)-$(2)
endef

# SCAN SHIFT
define scan
check-scan-$(1): $(CHECKS)/asap7_cells.v
	@mkdir -p $(CHECKS)
	-@timeout $(CHECK_TIMEOUT) $$(SIM_NETLIST) $(CHECKS)/asap7_cells.v $$(wildcard sim/*.v) $$(SCAN_FILES_$(1)) \
	  checks/scan_shift_check.sv checks/scan_$(TB_$(1))_tb.sv --top scan_$(TB_$(1))_tb -G MAX_LENGTH=$(SCAN_MAX_LENGTH) \
	  > $(CHECKS)/scan_$(1)_sim.log 2>&1
	$$(call judged,$(CHECKS)/scan_$(1).log,python3 checks/scan_report.py $(CHECKS)/scan_$(1)_sim.log $$(SCAN_FILES_$(1)) \
	  --top $(1) --chains $(CHAINS_$(1)) --description $(CHECKS)/scan_$(1)_chains.txt)
.PHONY: check-scan-$(1)
endef

# OUTLINE
# Utilization is judged on the placed design, where the outline was sized, and
# the outline and channels on the final one.
define outline
check-outline-$(1):
	$$(call judged,$(CHECKS)/outline_$(1)_placed.log,python3 checks/outline.py $(PLACED_DEF_$(1)) --name $(1) \
	  $(foreach lef,$(CELL_LEFS) $(LEFS_$(1)),--lef $(lef)) $(OUTLINE_$(1)) $(UTILIZATION_$(1)))
	$$(call judged,$(CHECKS)/outline_$(1)_final.log,python3 checks/outline.py $(FINAL_DEF_$(1)) --name $(1) \
	  $(foreach lef,$(CELL_LEFS) $(LEFS_$(1)),--lef $(lef)) $(OUTLINE_$(1)))
.PHONY: check-outline-$(1)
endef

# FLAT TIMING AND CLOCK TREE
flat_env = CORNER=$(2) MODE=$(1) TOP_NETLIST=$(FINAL_NETLIST_lzhc_top) PART_NETLIST=$(FINAL_NETLIST_lzhc_part) \
  TOP_SPEF=$(SPEF_lzhc_top_$(2)) PART_SPEF=$(SPEF_lzhc_part_$(2))

define flat_timing
check-flat-timing-$(1)-$(2):
	$$(call judged,$(CHECKS)/flat_timing_$(1)_$(2).log,env $(call flat_env,$(1),$(2)) REPORT_DIR=$(CHECKS)/flat \
	  SETUP_AIM=$(FLAT_SETUP_AIM) $$(PNR) checks/flat_timing.tcl)
.PHONY: check-flat-timing-$(1)-$(2)
endef

# The frozen design keeps 30 ps of the insertion limit, 15 ps of the skew
# limit and 25 ps of setup at SS for the kit update.
CLOCK_LATENCY_AIM ?= 565
CLOCK_SKEW_AIM ?= 85
FLAT_SETUP_AIM ?= 25
define clock_tree
check-clock-tree-$(1):
	$$(call judged,$(CHECKS)/clock_tree_$(1).log,env $(call flat_env,func,$(1)) LATENCY_LIMIT=595 LATENCY_AIM=$(CLOCK_LATENCY_AIM) \
	  SKEW_LIMIT=100 $(if $(filter slow,$(1)),SKEW_AIM=$(CLOCK_SKEW_AIM)) $$(PNR) checks/clock_tree.tcl)
.PHONY: check-clock-tree-$(1)
endef

# HAND-OFF SDC
# The top is timed twice on the hand-off's own netlist and parasitics, once
# under the mode's committed files and once under its stand-alone SDC, and
# every endpoint must keep its slack. VIEWS_SDC_VARIANT names the folder of
# the stand-alone files.
VIEWS_SDC_frozen ?= build/views/frozen
VIEWS_SDC_eco ?= build/views/eco

# Times one SDC: $(call endpoint_slack,VARIANT,MODE,CORNER,SDC,RUN)
define endpoint_slack
	DESIGN=lzhc_top $(VARIANT_ENV_$(1)) MODE=$(2) CORNER=$(3) CONSTRAINTS=$(4) \
	  OUTPUT=$(CHECKS)/views_sdc/$(1)_$(2)_$(3)_$(5) timeout $(CHECK_TIMEOUT) $(TIMER) checks/endpoint_slack.tcl \
	  > $(CHECKS)/views_sdc/$(1)_$(2)_$(3)_$(5).log 2>&1 || (tail -20 $(CHECKS)/views_sdc/$(1)_$(2)_$(3)_$(5).log; false)
endef

define views_sdc
check-views-sdc-$(1)-$(2)-$(3): $(VIEWS_SDC_$(1))/lzhc_top_$(2)_$(3).sdc
	@mkdir -p $(CHECKS)/views_sdc
	rm -f $(CHECKS)/views_sdc/$(1)_$(2)_$(3)_*
	$$(call endpoint_slack,$(1),$(2),$(3),constraints/lzhc_top_$(2).sdc,committed)
	$$(call endpoint_slack,$(1),$(2),$(3),$(VIEWS_SDC_$(1))/lzhc_top_$(2)_$(3).sdc,standalone)
	$$(call judged,$(CHECKS)/views_sdc_$(1)_$(2)_$(3).log,python3 checks/same_slack.py \
	  $(CHECKS)/views_sdc/$(1)_$(2)_$(3)_committed $(CHECKS)/views_sdc/$(1)_$(2)_$(3)_standalone --name $(1)-$(2)-$(3))
.PHONY: check-views-sdc-$(1)-$(2)-$(3)
endef

# M6 OVER THE STAGING RAMS
# Usage against free tracks in every global-route cell over a staging RAM,
# from the guides of the top's global route, and from the wires of its
# routed database, for the frozen top and for the ECO top. The 85% figure is
# a routability aim of the closure review, which keeps room over the RAMs for
# an ECO's reroutes; it is not a target of the specification, so it stands
# apart from make checks, and make signoff prints it apart from the verdicts.
# The ECO routes its changed nets in incremental sessions whose saved grid
# does not hold the other nets, so the ECO top's global route is made for the
# count: its final netlist and placement routed globally, whole, with the
# global route stage's settings (checks/m6_global_route.tcl). The frozen
# top's final database is routed the same way, for a like-for-like figure
# beside the closure flow's own global route.
M6_GLOBAL_ROUTE ?= build/lzhc_top/6_1_global_route.odb
M6_ROUTED ?= build/lzhc_top/6_final.odb
M6_GLOBAL_ROUTE_FINAL ?= build/lzhc_top/6_m6_global_route.odb
M6_GLOBAL_ROUTE_ECO ?= build/lzhc_top_eco/6_m6_global_route.odb
M6_ROUTED_ECO ?= build/lzhc_top_eco/6_final.odb
M6_LIMIT ?= 85

build/lzhc_top/6_m6_global_route.odb: build/lzhc_top/6_final.odb checks/m6_global_route.tcl
	DESIGN=lzhc_top DATABASE=$< OUTPUT=$@ timeout $(CHECK_TIMEOUT) $(PNR) checks/m6_global_route.tcl \
	  > build/lzhc_top/logs/6_m6_global_route.log 2>&1 || (tail -20 build/lzhc_top/logs/6_m6_global_route.log; false)

build/lzhc_top_eco/6_m6_global_route.odb: build/lzhc_top_eco/6_final.odb checks/m6_global_route.tcl
	DESIGN=lzhc_top KIT=update FLOW_VARIANT=eco DATABASE=$< OUTPUT=$@ timeout $(CHECK_TIMEOUT) $(PNR) checks/m6_global_route.tcl \
	  > build/lzhc_top_eco/logs/6_m6_global_route.log 2>&1 || (tail -20 build/lzhc_top_eco/logs/6_m6_global_route.log; false)

check-m6-demand:
	$(call judged,$(CHECKS)/m6_demand_guides.log,env DATABASE=$(M6_GLOBAL_ROUTE) USAGE=guides LIMIT=$(M6_LIMIT) \
	  $(PNR) checks/m6_demand.tcl)

check-m6-demand-routed:
	$(call judged,$(CHECKS)/m6_demand_wires.log,env DATABASE=$(M6_ROUTED) USAGE=wires LIMIT=$(M6_LIMIT) \
	  $(PNR) checks/m6_demand.tcl)

check-m6-demand-final: $(M6_GLOBAL_ROUTE_FINAL)
	$(call judged,$(CHECKS)/m6_demand_final_guides.log,env DATABASE=$(M6_GLOBAL_ROUTE_FINAL) USAGE=guides LIMIT=$(M6_LIMIT) \
	  $(PNR) checks/m6_demand.tcl)

check-m6-demand-eco: $(M6_GLOBAL_ROUTE_ECO)
	$(call judged,$(CHECKS)/m6_demand_eco_guides.log,env DATABASE=$(M6_GLOBAL_ROUTE_ECO) USAGE=guides LIMIT=$(M6_LIMIT) \
	  $(PNR) checks/m6_demand.tcl)

check-m6-demand-eco-routed:
	$(call judged,$(CHECKS)/m6_demand_eco_wires.log,env DATABASE=$(M6_ROUTED_ECO) USAGE=wires LIMIT=$(M6_LIMIT) \
	  $(PNR) checks/m6_demand.tcl)

m6-demand: check-m6-demand check-m6-demand-routed check-m6-demand-final check-m6-demand-eco check-m6-demand-eco-routed
.PHONY: check-m6-demand check-m6-demand-routed check-m6-demand-final check-m6-demand-eco check-m6-demand-eco-routed m6-demand

$(foreach level,$(LEVELS),$(foreach stage,synth final,\
  $(eval $(call vt_share,$(level),$(stage)))$(eval $(call xprop,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call scan,$(level)))$(eval $(call outline,$(level)))$(eval $(call banned,$(level))))
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_timing,$(mode),$(corner)))))
$(foreach corner,slow fast,$(eval $(call clock_tree,$(corner))))
$(foreach variant,$(VARIANTS),$(foreach mode,$(MODES),$(foreach corner,slow fast,\
  $(eval $(call views_sdc,$(variant),$(mode),$(corner))))))

# GROUPS
check-vt-share: $(foreach level,$(LEVELS),check-vt-share-$(level)-final)
check-xprop: $(foreach level,$(LEVELS),check-xprop-$(level)-synth check-xprop-$(level)-final)
check-scan: $(foreach level,$(LEVELS),check-scan-$(level))
check-outline: $(foreach level,$(LEVELS),check-outline-$(level))
check-flat-timing: $(foreach mode,func shift,$(foreach corner,slow fast,check-flat-timing-$(mode)-$(corner)))
check-clock-tree: check-clock-tree-slow check-clock-tree-fast
check-banned: $(foreach level,$(LEVELS),check-banned-$(level))
check-views-sdc-frozen: $(foreach mode,$(MODES),$(foreach corner,slow fast,check-views-sdc-frozen-$(mode)-$(corner)))
check-views-sdc-eco: $(foreach mode,$(MODES),$(foreach corner,slow fast,check-views-sdc-eco-$(mode)-$(corner)))
check-views-sdc: check-views-sdc-frozen check-views-sdc-eco

# Those that need only the synthesized netlists
checks-synth: $(foreach level,$(LEVELS),check-vt-share-$(level)-synth check-xprop-$(level)-synth)

# Every check of the frozen design; make -k shows them all.
checks: check-vt-share check-xprop check-scan check-outline check-flat-timing check-clock-tree check-views-sdc-frozen mutant-proof

.PHONY: check-vt-share check-xprop check-scan check-outline check-flat-timing check-clock-tree check-banned checks-synth checks

# KIT-UPDATE ECO
# The ECO levels hold no banned cell and change few cells against the frozen
# DEF. The frozen design's checks then run again on the sign-off netlists and
# parasitics of the ECO configurations, on the updated kit, into a folder of
# their own, and without the margins that the frozen design kept for the
# update. The outline is not judged again, because the change check finds
# the die, every pin, macro and block where the frozen design has them.
ECO_SIGNOFF_lzhc_part ?= $(SIGNOFF_OUT)/lzhc_part_eco
ECO_SIGNOFF_lzhc_top ?= $(SIGNOFF_OUT)/lzhc_top_eco
ECO_DEF_lzhc_part ?= build/lzhc_part_eco/6_final.def
ECO_DEF_lzhc_top ?= build/lzhc_top_eco/6_final.def
ECO_CHANGE_LIMIT := 4

define eco_changes
check-eco-changes-$(1):
	$$(call judged,$(CHECKS)/eco_changes_$(1).log,python3 checks/eco_changes.py $(FINAL_DEF_$(1)) $(ECO_DEF_$(1)) \
	  --name $(1) --limit $(ECO_CHANGE_LIMIT))
.PHONY: check-eco-changes-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_changes,$(level))))

ECO_OVERRIDES = CHECKS=$(CHECKS)/eco CLOCK_LATENCY_AIM= CLOCK_SKEW_AIM= FLAT_SETUP_AIM= \
  $(foreach level,$(LEVELS),FINAL_NETLIST_$(level)=$(ECO_NETLIST_$(level)) \
    SPEF_$(level)_slow=$(ECO_SIGNOFF_$(level))/parasitics/SS.spef SPEF_$(level)_fast=$(ECO_SIGNOFF_$(level))/parasitics/FF.spef)
ECO_RERUN := check-flat-timing check-clock-tree check-vt-share check-scan $(foreach level,$(LEVELS),check-xprop-$(level)-final)

check-eco-frozen:
	env KIT=update $(MAKE) --no-print-directory -k $(ECO_OVERRIDES) $(ECO_RERUN)

checks-eco: check-banned $(foreach level,$(LEVELS),check-eco-changes-$(level)) check-eco-frozen check-views-sdc-eco
.PHONY: check-eco-frozen checks-eco
.PHONY: check-views-sdc check-views-sdc-frozen check-views-sdc-eco
