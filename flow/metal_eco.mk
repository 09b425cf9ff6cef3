# Release 1.1 only, outside the build: runs at e7c94dc (eco/README.rst).
# METAL-ONLY ECO
# STATUS bit 6 of release 1.1 is made from spare cells on the routed top of
# the kit-update ECO, by metal alone, in build/lzhc_top_metal_eco. Every step
# reads that top on the updated kit, with the partition's ECO views.
METAL_ECO_OUT := build/lzhc_top_metal_eco
METAL_ECO_START := build/lzhc_top_eco
METAL_ECO_COMMON := flow/metal_eco_patch.tcl flow/metal_eco_wires.tcl flow/kit.tcl flow/lzhc_top.tcl $(KIT_DONE)

# $(call metal_eco_step,SCRIPT,LOG,ENV)
define metal_eco_step
	@mkdir -p $(METAL_ECO_OUT)/logs $(METAL_ECO_OUT)/reports
	DESIGN=lzhc_top KIT=update FLOW_VARIANT=eco METAL_ECO_OUT=$(METAL_ECO_OUT) $(3) timeout $(LAYOUT_TIMEOUT) $(PNR) $(1) \
	  > $(METAL_ECO_OUT)/logs/$(2).log 2>&1 || (tail -40 $(METAL_ECO_OUT)/logs/$(2).log; false)
endef

# The viewer draws a DEF with the nets, cells and hops of a list: $(call metal_eco_picture,DEF,LIST,PNG,LOG)
define metal_eco_picture
	DESIGN=lzhc_top FLOW_VARIANT=eco PICTURE_DEF=$(1) PICTURE_LIST=$(2) PICTURE_OUT=$(3) QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(VIEWER) -gui flow/metal_eco_picture.tcl > $(METAL_ECO_OUT)/logs/$(4).log 2>&1 \
	  || (tail -20 $(METAL_ECO_OUT)/logs/$(4).log; false)
endef

# ROUTE PLAN
# The spares, taps and repeaters that the stage will use, with each changed
# net's global route, slew and slack at SS, before any wire is drawn
$(METAL_ECO_OUT)/plan/plan.rpt $(METAL_ECO_OUT)/plan/picture.txt &: $(METAL_ECO_START)/6_final.odb \
  flow/metal_eco_plan.tcl flow/summary.tcl $(METAL_ECO_COMMON)
	$(call metal_eco_step,flow/metal_eco_plan.tcl,plan)
	grep -E '^(metal ECO|SUMMARY)' $(METAL_ECO_OUT)/logs/plan.log
	cat $(METAL_ECO_OUT)/plan/plan.rpt

$(METAL_ECO_OUT)/plan/plan.png: $(METAL_ECO_OUT)/plan/picture.txt $(METAL_ECO_START)/6_final.def flow/metal_eco_picture.tcl
	$(call metal_eco_picture,$(METAL_ECO_START)/6_final.def,$<,$@,plan_picture)

eco-metal-plan: $(METAL_ECO_OUT)/plan/plan.rpt $(METAL_ECO_OUT)/plan/plan.png
.PHONY: eco-metal-plan

# STAGE
# The fix on the database, the changed nets routed alone in a scratch
# session and spliced into the patched DEF, then the check of every other
# net's wiring against the start, the outputs and their extraction.
$(METAL_ECO_OUT)/6_patched.def $(METAL_ECO_OUT)/changed_nets.txt $(METAL_ECO_OUT)/spares_used.txt &: \
  $(METAL_ECO_START)/6_final.odb flow/metal_eco.tcl $(METAL_ECO_COMMON)
	$(call metal_eco_step,flow/metal_eco.tcl,6_patched)
	grep -E '^metal ECO' $(METAL_ECO_OUT)/logs/6_patched.log

$(METAL_ECO_OUT)/6_spliced.def: $(METAL_ECO_OUT)/6_patched.def flow/metal_eco_route.tcl $(METAL_ECO_COMMON)
	$(call metal_eco_step,flow/metal_eco_route.tcl,6_route)
	grep -E '^metal ECO route' $(METAL_ECO_OUT)/logs/6_route.log

$(METAL_ECO_OUT)/6_final.odb $(METAL_ECO_OUT)/6_final.def $(METAL_ECO_OUT)/6_final.v $(METAL_ECO_OUT)/6_final.spef &: \
  $(METAL_ECO_OUT)/6_spliced.def $(METAL_ECO_START)/6_final.def flow/metal_eco_final.tcl flow/summary.tcl $(METAL_ECO_COMMON)
	$(call metal_eco_step,flow/metal_eco_final.tcl,6_final)
	grep -E '^(metal ECO wiring|router violations|SUMMARY)' $(METAL_ECO_OUT)/logs/6_final.log
	cat $(METAL_ECO_OUT)/reports/changed_nets.rpt

$(METAL_ECO_OUT)/6_final.gds: $(METAL_ECO_OUT)/6_final.def flow/gds.py build/lzhc_part_eco/6_final.gds
	timeout 1800 $(KLAYOUT) -zz -r flow/gds.py -rd design=lzhc_top -rd out=$(METAL_ECO_OUT) -rd blocks='build/lzhc_part_eco/6_final.gds' \
	  > $(METAL_ECO_OUT)/logs/6_final_gds.log 2>&1 || (tail -20 $(METAL_ECO_OUT)/logs/6_final_gds.log; false)

$(METAL_ECO_OUT)/6_final.png: $(METAL_ECO_OUT)/6_final.def flow/metal_eco_picture.tcl
	{ sed 's/^/net /' $(METAL_ECO_OUT)/changed_nets.txt; sed 's/^/cell /' $(METAL_ECO_OUT)/spares_used.txt; } \
	  > $(METAL_ECO_OUT)/picture.txt
	$(call metal_eco_picture,$<,$(METAL_ECO_OUT)/picture.txt,$@,6_final_picture)

eco-metal: $(addprefix $(METAL_ECO_OUT)/6_final.,odb def v spef gds png)
.PHONY: eco-metal

# TIMING
# The start and the fixed top in both modes, at SS and FF
define metal_eco_timing
$(METAL_ECO_OUT)/reports/timing_$(1)_$(2).txt: $(if $(filter start,$(1)),$(METAL_ECO_START),$(METAL_ECO_OUT))/6_final.spef \
  $(METAL_ECO_OUT)/changed_nets.txt flow/metal_eco_timing.tcl flow/metal_eco_wires.tcl constraints/lzhc_top_$(2).sdc $(SDC_COMMON)
	$$(call metal_eco_step,flow/metal_eco_timing.tcl,timing_$(1)_$(2),METAL_ECO_TIMING=$(1) MODE=$(2))
endef
$(foreach which,start final,$(foreach mode,func shift,$(eval $(call metal_eco_timing,$(which),$(mode)))))

eco-metal-timing: $(foreach which,start final,$(foreach mode,func shift,$(METAL_ECO_OUT)/reports/timing_$(which)_$(mode).txt))
	@cat $^ $(METAL_ECO_OUT)/reports/changed_nets_start.rpt $(METAL_ECO_OUT)/reports/changed_nets_final.rpt
.PHONY: eco-metal-timing

# WIRING CHECK ON A FAULT
# One wire of a held net is moved by a track in a copy of the spliced DEF,
# and the last step must refuse that copy and name the net.
METAL_ECO_FAULT_NET ?= clknet_0_clk_core
eco-metal-fault: $(METAL_ECO_OUT)/6_spliced.def $(METAL_ECO_OUT)/changed_nets.txt
	@mkdir -p $(METAL_ECO_OUT)/fault/logs
	python3 tests/faults/eco_def.py $(METAL_ECO_OUT)/6_spliced.def $(METAL_ECO_OUT)/fault/6_spliced.def --move-wire $(METAL_ECO_FAULT_NET)
	cp $(METAL_ECO_OUT)/changed_nets.txt $(METAL_ECO_OUT)/fault/
	DESIGN=lzhc_top KIT=update FLOW_VARIANT=eco METAL_ECO_OUT=$(METAL_ECO_OUT)/fault timeout $(LAYOUT_TIMEOUT) $(PNR) \
	  flow/metal_eco_final.tcl > $(METAL_ECO_OUT)/fault/logs/6_final.log 2>&1; test $$? -ne 0
	grep -E '^metal ECO wiring' $(METAL_ECO_OUT)/fault/logs/6_final.log
	grep -q '^metal ECO wiring: net $(METAL_ECO_FAULT_NET) differs' $(METAL_ECO_OUT)/fault/logs/6_final.log
	@echo "PASS the wiring check refused the moved wire of $(METAL_ECO_FAULT_NET)"
.PHONY: eco-metal-fault
