BUILD := build
SHELL := /bin/bash
.DEFAULT_GOAL := synth

# Constraints that every mode of both levels sources, set ahead of the stage rules
SDC_COMMON := constraints/lzhc_drive.sdc constraints/lzhc_derate.sdc

include tools/tools.mk
include flow/stages.mk
include flow/kit_eco.mk
include checks/checks.mk
include flow/kit_update.mk

# SOURCES
# The synthesis file list of a level is the RTL part of its design file, or all of rtl/ until that file exists.
rtl_of = $(or $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $(1) 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
RTL_lzhc_part := $(call rtl_of,designs/lzhc_part.json)
RTL_lzhc_top := $(call rtl_of,design.json)
MACROS_lzhc_part := fakeram_256x64 fakeregfile_128x64
MACROS_lzhc_top := fakeram7_256x256 fakeram_256x128

# CONTENT STAMPS
# A stamp file changes only when the content of its inputs changes, so a stage reruns on an edit and not on a touch.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
FORCE:
.PHONY: FORCE

# SYNTHESIS
# The netlist is replaced only if its bytes change, so the layout stages behind it keep their timestamps otherwise.
define synthesis
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call stamp,$$(RTL_$(1)) constraints/$(1)_func.sdc $(SDC_COMMON) tools/synth.tcl,CONTEXTS=$(2))

$(BUILD)/$(1)/synth/done: $(BUILD)/$(1)/synth/inputs.sha
	rm -rf $(BUILD)/$(1)/synth/run && mkdir -p $(BUILD)/$(1)/synth/run
	printf '%s\n' $$(RTL_$(1)) > $(BUILD)/$(1)/synth/run/files.f
	$(SYNTH) $(1) $(BUILD)/$(1)/synth/run $(BUILD)/$(1)/synth/run/files.f $(2) > $(BUILD)/$(1)/synth/run/synth.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/synth/run/synth.log; false)
	cmp -s $(BUILD)/$(1)/synth/run/$(1).v $(BUILD)/$(1)/synth/$(1).v || cp $(BUILD)/$(1)/synth/run/$(1).v $(BUILD)/$(1)/synth/$(1).v
	rm -rf $(BUILD)/$(1)/synth/hints && cp -r $(BUILD)/$(1)/synth/run/hints $(BUILD)/$(1)/synth/hints
	cp $(BUILD)/$(1)/synth/run/{cells,paths,results}.rpt $(BUILD)/$(1)/synth/
	$(SYNTH_SUMMARY) $(BUILD)/$(1)/synth/run/synth.log
	touch $$@

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/done ;
endef
$(eval $(call synthesis,lzhc_part,$(CONTEXTS)))
$(eval $(call synthesis,lzhc_top))

synth: $(BUILD)/lzhc_part/synth/lzhc_part.v $(BUILD)/lzhc_top/synth/lzhc_top.v
.PHONY: synth

# CONTEXTS TRIAL
define contexts_trial
$(BUILD)/lzhc_part/contexts/$(1)/inputs.sha: FORCE
	$$(call stamp,$$(RTL_lzhc_part) constraints/lzhc_part_func.sdc $(SDC_COMMON) tools/synth.tcl,CONTEXTS=$(1))

$(BUILD)/lzhc_part/contexts/$(1)/results.rpt: $(BUILD)/lzhc_part/contexts/$(1)/inputs.sha
	printf '%s\n' $$(RTL_lzhc_part) > $(BUILD)/lzhc_part/contexts/$(1)/files.f
	$(SYNTH) lzhc_part $(BUILD)/lzhc_part/contexts/$(1) $(BUILD)/lzhc_part/contexts/$(1)/files.f $(1) \
	  > $(BUILD)/lzhc_part/contexts/$(1)/synth.log 2>&1 || (tail -30 $(BUILD)/lzhc_part/contexts/$(1)/synth.log; false)
endef
$(foreach count,1 2 3,$(eval $(call contexts_trial,$(count))))

contexts-sweep: $(foreach count,1 2 3,$(BUILD)/lzhc_part/contexts/$(count)/results.rpt)
	@printf '%-9s %8s %10s %10s %12s\n' CONTEXTS cells registers area_um2 "slack_ps"
	@for count in 1 2 3; do \
	  awk -v n=$$count '/^cells /{c=$$2} /^registers /{r=$$2} /^area /{a=$$2} /^worst slack /{s=$$3} \
	    END {printf "%-9s %8s %10s %10s %12s\n", n, c, r, a, s}' $(BUILD)/lzhc_part/contexts/$$count/results.rpt; \
	done
.PHONY: contexts-sweep

# LAYOUT
place: place-lzhc_part place-lzhc_top
.PHONY: place

# MODEL
model:
	python3 -m pytest -q model
.PHONY: model

# MUTANT PROOF
# Top mutant 20 against the RTL at the level of the insert unit
mutant-proof:
	tb/formal/head_read.sh $(BUILD)/formal/head_read
.PHONY: mutant-proof

# GRANT RULE CHECK
# The output buffer's grant rule and page bookkeeping, checked on the RTL to a bounded depth, with the block
# and grant pipeline invariants proved by induction, and seen to fail on release 1.1 and on both half-mended buffers
grant-check:
	tb/formal/outbuf_grant.sh $(BUILD)/formal/outbuf_grant
.PHONY: grant-check

# SIGN-OFF
# Every level is built from the RTL and signed off, one level at a time while
# the layouts go on beside them, and the project's checks then judge what was
# signed off. Each verdict is printed, and the target fails once all have run.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
VERDICTS := $(BUILD)/verdicts
SIGNOFF_INPUTS_lzhc_part := $(BUILD)/lzhc_part/synth/lzhc_part.v $(BUILD)/lzhc_part/6_final.gds
SIGNOFF_INPUTS_lzhc_top := $(BUILD)/lzhc_top/synth/lzhc_top.v $(BUILD)/lzhc_top/6_final.gds $(PART_VIEWS)
SIGNOFF_INPUTS_lzhc_part_eco := $(SIGNOFF_INPUTS_lzhc_part) $(BUILD)/lzhc_part_eco/6_final.gds $(KIT_DONE)
SIGNOFF_INPUTS_lzhc_top_eco := $(SIGNOFF_INPUTS_lzhc_top) $(BUILD)/lzhc_top_eco/6_final.gds $(call views_of,lzhc_part,_eco)

# $(call signoff_level,CONFIGURATION,INPUTS,EARLIER)
define signoff_level
signoff-$(1): $(2) | $(3)
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/$(1).txt
	-signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(VERDICTS)/$(1).log 2>&1
	@tail -40 $(VERDICTS)/$(1).log | grep -E '^(PASS|FAIL|OPEN|N/A) ' || true
	@verdict=$$$$(grep -E -o '^SIGNOFF [A-Z]+' $(VERDICTS)/$(1).log | tail -1); \
	  echo "$(1): $$$${verdict:-no verdict}" | tee $(VERDICTS)/$(1).txt
.PHONY: signoff-$(1)
endef

# The ECO of each level is signed off after the frozen levels, the partition
# first, since the ECO top's levels check reads the partition's report.
$(eval $(call signoff_level,lzhc_part,$(SIGNOFF_INPUTS_lzhc_part)))
$(eval $(call signoff_level,lzhc_top,$(SIGNOFF_INPUTS_lzhc_top),signoff-lzhc_part))
$(eval $(call signoff_level,lzhc_part_eco,$(SIGNOFF_INPUTS_lzhc_part_eco),signoff-lzhc_top))
$(eval $(call signoff_level,lzhc_top_eco,$(SIGNOFF_INPUTS_lzhc_top_eco),signoff-lzhc_part_eco))

# $(call signoff_checks,TARGET,AFTER)
define signoff_checks
signoff-$(1): | $(2)
	@mkdir -p $(VERDICTS)
	-$$(MAKE) --no-print-directory -k $(1) > $(VERDICTS)/$(1).log 2>&1; \
	  echo "$(1): $$$$(if [ $$$$? -eq 0 ]; then echo PASS; else echo FAIL; fi)" > $(VERDICTS)/$(1).txt
	@grep -E '^(PASS|FAIL)' $(VERDICTS)/$(1).log || true
	@cat $(VERDICTS)/$(1).txt
.PHONY: signoff-$(1)
endef
$(eval $(call signoff_checks,checks,signoff-lzhc_top))
$(eval $(call signoff_checks,checks-eco,signoff-lzhc_top_eco))

# M6 over the staging RAMs is a routability aim of the closure review, not a
# target of the specification: it runs on the frozen and the ECO top once
# both are built, and is printed on its own line, apart from the verdicts and
# outside the exit status.
signoff-m6-demand: | signoff-lzhc_top_eco
	@mkdir -p $(VERDICTS)
	-$(MAKE) --no-print-directory -k m6-demand > $(VERDICTS)/m6-demand.log 2>&1; \
	  echo "m6-demand (routability aim, not a sign-off target): $$(if [ $$? -eq 0 ]; then echo MET; else echo MISSED; fi)" \
	  > $(VERDICTS)/m6-demand.txt
	@grep -E '^(PASS|FAIL)' $(VERDICTS)/m6-demand.log || true
.PHONY: signoff-m6-demand

SIGNOFF_STEPS := signoff-lzhc_part signoff-lzhc_top signoff-checks signoff-lzhc_part_eco signoff-lzhc_top_eco signoff-checks-eco
SIGNOFF_PARALLEL ?= 2
signoff:
	-@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(SIGNOFF_STEPS) signoff-m6-demand
	@echo "=== verdicts"
	@failed=0; for step in $(patsubst signoff-%,%,$(SIGNOFF_STEPS)); do \
	  if [ -f $(VERDICTS)/$$step.txt ]; then cat $(VERDICTS)/$$step.txt; else echo "$$step: not reached"; fi; \
	  grep -q -E ': (SIGNOFF )?PASS$$' $(VERDICTS)/$$step.txt 2>/dev/null || failed=1; \
	done; \
	echo "=== routability aim"; \
	if [ -f $(VERDICTS)/m6-demand.txt ]; then cat $(VERDICTS)/m6-demand.txt; else echo "m6-demand: not reached"; fi; \
	exit $$failed
.PHONY: signoff

# FINGERPRINT
# Checksums of each level's final DEF, GDS and netlist and the flow's summary
# lines, to compare two builds of one commit.
fingerprint:
	@for level in lzhc_part lzhc_top; do \
	  for suffix in def v gds; do \
	    test -f $(BUILD)/$$level/6_final.$$suffix || { echo "missing $(BUILD)/$$level/6_final.$$suffix"; exit 1; }; \
	    echo "$$(sha256sum < $(BUILD)/$$level/6_final.$$suffix | cut -c1-16) $$level/6_final.$$suffix"; \
	  done; \
	  grep -a -h '^SUMMARY' $(BUILD)/$$level/logs/*.log; \
	done
.PHONY: fingerprint

# LONG BENCH CASES
# Long output stalls on the top bench, outside the sign-off bench, whose count
# of runs and time limit they would pass. A run passes only if the simulator
# exits with 0 and the bench's last verdict is BENCH PASS; a run that left no
# verdict, or ran past LONG_TIMEOUT seconds, fails. LONG_OUTBUF puts another
# output buffer in place of the RTL's, and LONG names the folder of the runs.
LONG ?= $(BUILD)/long
LONG_OUTBUF ?= rtl/lzhc_outbuf.sv
LONG_CASES := stalled_four stalled_eighty
LONG_SEEDS ?= 1 2 3 4
LONG_JOBS ?= 4
LONG_TIMEOUT ?= 1800
LONG_RUNS := $(foreach case,$(LONG_CASES),$(foreach seed,$(LONG_SEEDS),$(case).$(seed)))

$(LONG)/files.f: design.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  assert "rtl/lzhc_outbuf.sv" in d["files"]; \
	  print("\n".join([sys.argv[2] if f == "rtl/lzhc_outbuf.sv" else f for f in d["files"]] + d["bench"]["files"]))' \
	  $< $(LONG_OUTBUF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

long-run-%: $(LONG)/files.f
	@start=$$(date +%s); \
	timeout $(LONG_TIMEOUT) $(SIM) $(SIM_BENCH) -f $(LONG)/files.f tb/lzhc_outbuf_events.sv \
	  --top lzhc_top_tb --top lzhc_outbuf_events +test=$(basename $*) +seed=$(subst .,,$(suffix $*)) \
	  > $(LONG)/$*.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(LONG)/$*.status

long-cases:
	@rm -f $(foreach run,$(LONG_RUNS),$(LONG)/$(run).status $(LONG)/$(run).log)
	-@$(MAKE) --no-print-directory -k -j $(LONG_JOBS) $(addprefix long-run-,$(LONG_RUNS))
	@echo "long cases with $(LONG_OUTBUF)"
	@failed=0; for run in $(LONG_RUNS); do \
	  log=$(LONG)/$$run.log; status=none; seconds=-; \
	  if [ -f $(LONG)/$$run.status ]; then read status seconds < $(LONG)/$$run.status; fi; \
	  verdict=$$(grep -E '^BENCH (PASS$$|FAIL)' $$log 2>/dev/null | tail -1); \
	  counts=$$(grep -E '^run [a-z_]+: ' $$log 2>/dev/null | tail -1 | awk '{printf "%9s cycles %3s blocks out", $$8, $$6}'); \
	  if [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    result=PASS; reason=; \
	  else \
	    result=FAIL; failed=1; \
	    case "$$status" in \
	      124) reason="ran past $(LONG_TIMEOUT) s";; \
	      none) reason="did not run";; \
	      *) reason=$$(grep -i -m1 'assert' $$log); \
	         [ -n "$$reason" ] || reason=$$(grep -m1 '^BENCH FAIL' $$log); \
	         [ -n "$$reason" ] || reason="no verdict in the log";; \
	    esac; \
	    reason="exit $$status: $$reason"; \
	  fi; \
	  printf '%-15s seed %-3s %s %-34s %5s s  %s\n' $${run%.*} $${run##*.} $$result "$${counts:-no counts}" $$seconds "$${reason:0:140}"; \
	done; \
	exit $$failed
.PHONY: long-cases

# RTL FAULT CASES
# One-line RTL faults, listed in tests/faults/rtl_faults.txt, each with the top bench run that must
# catch it. A fault is caught when that run, with the faulty file in place of the RTL's, ends with
# BENCH FAIL within FAULT_TIMEOUT seconds, and the same run on the RTL ends with BENCH PASS. A run
# that leaves no verdict, passes on the fault or runs out of time fails the target.
FAULTS ?= $(BUILD)/faults
FAULT_TIMEOUT ?= 600

fault-cases:
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	@python3 tests/faults/rtl_fault.py tests/faults/rtl_faults.txt design.json $(FAULTS)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  design.json > $(FAULTS)/rtl.f
	@failed=0; for dir in $(FAULTS)/*/; do \
	  name=$$(basename $$dir); plusargs=$$(cat $$dir/plusargs); result=; \
	  for side in rtl fault; do \
	    list=$$dir/files.f; [ $$side = fault ] || list=$(FAULTS)/rtl.f; \
	    timeout $(FAULT_TIMEOUT) $(SIM) $(SIM_BENCH) -f $$list --top lzhc_top_tb $$plusargs > $$dir/$$side.log 2>&1; \
	    status=$$?; verdict=$$(grep -E '^BENCH (PASS$$|FAIL)' $$dir/$$side.log | tail -1); \
	    first=$$(grep -m1 '^BENCH FAIL' $$dir/$$side.log); \
	    if [ $$status = 124 ]; then verdict="ran past $(FAULT_TIMEOUT) s"; fi; \
	    result="$$result $$side: $${first:-$${verdict:-no verdict, exit $$status}};"; \
	    case "$$side:$$status:$$verdict" in \
	      rtl:0:"BENCH PASS") ;; \
	      fault:[01]:"BENCH FAIL"*) ;; \
	      *) failed=1; result="$$result (not as required)";; \
	    esac; \
	  done; \
	  printf '%-20s %s%s\n' $$name "$$plusargs" "$${result:0:300}"; \
	 done; \
	 if [ $$failed = 0 ]; then echo "every listed fault caught"; else echo "some listed fault not caught"; fi; \
	 exit $$failed
.PHONY: fault-cases

# CONTINUOUS INTEGRATION
# Each step runs on its own, and every failure is counted before the run fails.
CI_STEPS := model bench-part bench-top long-top faults-top place-part layout-part equiv-part early-part early-top targets-part

# The sign-off command's runs in CI use a fixed number of cores, so that they
# repeat from one machine to another and start at most that many bench runs at
# once.
CI_JOBS ?= 8

ci-model: model

ci-bench-part:
	signoff run -j $(CI_JOBS) signoff/lzhc_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/bench_part

ci-bench-top:
	signoff run -j $(CI_JOBS) signoff/lzhc_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/bench_top

ci-long-top:
	$(MAKE) --no-print-directory long-cases

ci-faults-top:
	$(MAKE) --no-print-directory fault-cases

ci-place-part: $(BUILD)/lzhc_part/4_place.odb $(BUILD)/lzhc_part/reports/4_place.rpt
	grep SUMMARY $(BUILD)/lzhc_part/reports/4_place.rpt

# Macro placement and supplies of the placed partition, by the sign-off checks on its placed DEF
ci-layout-part: $(BUILD)/lzhc_part/4_place.odb
	signoff run -j $(CI_JOBS) signoff/lzhc_part.toml --only macros,grid -D layout=$(BUILD)/lzhc_part/4_place --out $(BUILD)/ci/layout_part

$(BUILD)/lzhc_part/4_place.v: $(BUILD)/lzhc_part/4_place.odb
	$(call placed_netlist,lzhc_part,4_place)

ci-equiv-part: $(BUILD)/lzhc_part/4_place.v
	$(call equivalence,lzhc_part,$(BUILD)/lzhc_part/4_place.v,$(RTL_lzhc_part),$(MACROS_lzhc_part))

ci-early-part: $(BUILD)/lzhc_part/4_place.odb
	signoff run -j $(CI_JOBS) signoff/lzhc_part.toml --early $(BUILD)/lzhc_part/4_place.def --out $(BUILD)/ci/early_part

ci-early-top: $(BUILD)/lzhc_top/synth/lzhc_top.v
	signoff run -j $(CI_JOBS) signoff/lzhc_top.toml --early $(BUILD)/lzhc_top/synth/lzhc_top.v --out $(BUILD)/ci/early_top

ci-targets-part: $(BUILD)/lzhc_part/reports/targets.rpt

test:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
.PHONY: test $(addprefix ci-,$(CI_STEPS))
