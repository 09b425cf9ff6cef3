# KIT UPDATE
# The script reads the installed kit and writes the updated one, so it reruns
# when either changes.
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE := build/kit_update
KIT_SCALE := 1.10
KIT_SCALED_LAYERS := M1 M2 M3 M4 M5 M6 M7
KIT_INPUTS := flow/kit_update.py flow/kit.tcl $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
  $(wildcard $(KIT_PLATFORM)/lef/asap7*.lef) $(wildcard $(KIT_PLATFORM)/lib/NLDM/*.lib*)

build/kit_update.sha: FORCE
	$(call stamp,$(KIT_INPUTS),scale=$(KIT_SCALE) layers=$(KIT_SCALED_LAYERS))

$(KIT_UPDATE)/done: build/kit_update.sha
	python3 flow/kit_update.py --out $(KIT_UPDATE) --scale $(KIT_SCALE) --layers '$(KIT_SCALED_LAYERS)' \
	  > build/kit_update.log 2>&1 || (cat build/kit_update.log; false)
	cat build/kit_update.log
	touch $@

kit-update: $(KIT_UPDATE)/done
.PHONY: kit-update

# KIT UPDATE COST
# Each level's routed database is extracted and timed in func mode at SS and
# FF with the installed kit (base) and the updated one, and the flat checks
# run on both levels' parasitics of each kit. The inputs are variables, so the
# same target can measure another database.
COST ?= build/kit_cost
COST_ODB_lzhc_part ?= build/lzhc_part/6_final.odb
COST_ODB_lzhc_top ?= build/lzhc_top/6_final.odb
COST_NETLIST_lzhc_part ?= build/lzhc_part/6_final.v
COST_NETLIST_lzhc_top ?= build/lzhc_top/6_final.v
COST_KITS := base update
COST_VIEWS_lzhc_part :=
COST_VIEWS_lzhc_top = $(wildcard build/lzhc_part/abstract/lzhc_part_*.lib)
COST_KIT_base :=
COST_KIT_update := $(KIT_UPDATE)/done
kit_of = KIT=$(filter update,$(1))

# A run that ends without its figures fails: $(call cost_run,LOG,COMMAND,PATTERN)
define cost_run
	@mkdir -p $(@D)
	timeout $(CHECK_TIMEOUT) $(2) > $(1).new 2>&1 || grep -q -E '$(3)' $(1).new || (tail -30 $(1).new; false)
	@grep -q -E '$(3)' $(1).new || (tail -30 $(1).new; echo "no figures in $(1)"; false)
	@mv $(1).new $(1)
endef

define cost_level
$(COST)/$(1)/$(2)/inputs.sha: FORCE $(COST_KIT_$(2))
	$$(call stamp,flow/kit_cost.tcl flow/kit.tcl flow/summary.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(SDC_COMMON) \
	  $$(COST_ODB_$(1)) $$(COST_VIEWS_$(1)) $(if $(COST_KIT_$(2)),$(addprefix $(KIT_UPDATE)/,banned.txt setRC.tcl rcx_patterns.rules)),$$(COST_ODB_$(1)))

$(COST)/$(1)/$(2)/slow.log $(COST)/$(1)/$(2)/$(1).spef &: $(COST)/$(1)/$(2)/inputs.sha
	$$(call cost_run,$(COST)/$(1)/$(2)/slow.log,env $(call kit_of,$(2)) DESIGN=$(1) CORNER=slow EXTRACT=1 \
	  OUT=$(COST)/$(1)/$(2) ODB=$$(COST_ODB_$(1)) $$(PNR) flow/kit_cost.tcl,^KIT_COST )

$(COST)/$(1)/$(2)/fast.log: $(COST)/$(1)/$(2)/slow.log
	$$(call cost_run,$$@,env $(call kit_of,$(2)) DESIGN=$(1) CORNER=fast \
	  OUT=$(COST)/$(1)/$(2) ODB=$$(COST_ODB_$(1)) $$(PNR) flow/kit_cost.tcl,^KIT_COST )
endef

# The banned-cell check fails on a banned instance, which is a figure here.
define cost_banned
$(COST)/$(1)/banned.sha: FORCE
	$$(call stamp,checks/banned_cells.py checks/netlist.py $$(COST_NETLIST_$(1)),$$(COST_NETLIST_$(1)))

$(COST)/$(1)/banned.log: $(COST)/$(1)/banned.sha
	$$(call cost_run,$$@,python3 checks/banned_cells.py $$(COST_NETLIST_$(1)) --top $(1) $$(OTHER_$(1)),^(PASS|FAIL) .* banned instances)
endef

cost_flat_env = $(call kit_of,$(1)) CORNER=$(2) MODE=func TOP_NETLIST=$(COST_NETLIST_lzhc_top) \
  PART_NETLIST=$(COST_NETLIST_lzhc_part) TOP_SPEF=$(COST)/lzhc_top/$(1)/lzhc_top.spef \
  PART_SPEF=$(COST)/lzhc_part/$(1)/lzhc_part.spef REPORT_DIR=$(COST)/flat/$(1)

# The flat checks give a verdict against the limits, and either verdict is a figure.
define cost_flat
$(COST)/flat/$(1)/timing_$(2).log: $(COST)/lzhc_part/$(1)/slow.log $(COST)/lzhc_top/$(1)/slow.log
	$$(call cost_run,$$@,env $$(call cost_flat_env,$(1),$(2)) $$(PNR) checks/flat_timing.tcl,^(PASS|FAIL) flat timing)

$(COST)/flat/$(1)/clock_$(2).log: $(COST)/lzhc_part/$(1)/slow.log $(COST)/lzhc_top/$(1)/slow.log
	$$(call cost_run,$$@,env $$(call cost_flat_env,$(1),$(2)) LATENCY_LIMIT=595 SKEW_LIMIT=100 \
	  $$(PNR) checks/clock_tree.tcl,^(PASS|FAIL) clock tree)
endef

$(foreach level,$(LEVELS),$(foreach kit,$(COST_KITS),$(eval $(call cost_level,$(level),$(kit))))$(eval $(call cost_banned,$(level))))
$(foreach kit,$(COST_KITS),$(foreach corner,slow fast,$(eval $(call cost_flat,$(kit),$(corner)))))

COST_LOGS := $(foreach level,$(LEVELS),$(COST)/$(level)/banned.log \
  $(foreach kit,$(COST_KITS),$(foreach corner,slow fast,$(COST)/$(level)/$(kit)/$(corner).log))) \
  $(foreach kit,$(COST_KITS),$(foreach corner,slow fast,$(COST)/flat/$(kit)/timing_$(corner).log $(COST)/flat/$(kit)/clock_$(corner).log))

kit-cost: $(COST_LOGS) flow/kit_cost.py
	python3 flow/kit_cost.py $(COST) > $(COST)/table.txt || (cat $(COST)/table.txt; false)
	cat $(COST)/table.txt
.PHONY: kit-cost
