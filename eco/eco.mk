# Release 1.1 only, outside the build: runs at e7c94dc (eco/README.rst).
# METAL ECO SOURCES
# A functional change after the freeze is kept as a patch in eco/. Make copies
# the frozen sources to build/metal_eco/src and applies every patch there in
# name order, so rtl/ stays byte-equal to the frozen RTL. The sign-off command
# reads the patched copy through build/metal_eco/design.json, which names the
# copy's files from the project's root.
METAL_ECO := $(BUILD)/metal_eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# Every file that a design file names, such as the bench data, the specification and the constraints
named_files = $(shell python3 -c 'import json, os, sys; \
  strings = lambda v: [s for x in (v.values() if isinstance(v, dict) else v) for s in strings(x)] if isinstance(v, (dict, list)) else [v]; \
  print(*sorted({s for name in sys.argv[1:] for s in strings(json.load(open(name))) if isinstance(s, str) and os.path.isfile(s)}))' $(1))

ECO_SOURCES = $(sort $(shell find rtl sim tb designs -type f) design.json $(call named_files,design.json designs/*.json) $(SDC_COMMON))

$(METAL_ECO)/sources.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/design_from_root.py,$(ECO_PATCHES))

# A patch must apply exactly. An offset or a fuzzy match would mean that it was
# written against other sources, so either one fails the target as well.
$(METAL_ECO)/sources.done: $(METAL_ECO)/sources.sha
	rm -rf $@ $(METAL_ECO)/src $(METAL_ECO)/design.json && mkdir -p $(METAL_ECO)/src
	@echo "copying $(words $(ECO_SOURCES)) frozen files to $(METAL_ECO)/src"
	@cp --parents $(ECO_SOURCES) $(METAL_ECO)/src
	@rm -f $(METAL_ECO)/patch.log
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(METAL_ECO)/src -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 --reject-file=- \
	    < $$patch > $(METAL_ECO)/patch.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -q -E '^Hunk #[0-9]+ succeeded at .*(offset|fuzz)' $(METAL_ECO)/patch.log; then \
	    cat $(METAL_ECO)/patch.log; \
	    echo "eco-sources: $$patch does not apply cleanly to the frozen sources"; \
	    exit 1; \
	  fi; \
	done
	python3 eco/design_from_root.py $(METAL_ECO)/src $(METAL_ECO)/design.json
	touch $@

eco-sources: $(METAL_ECO)/sources.done
.PHONY: eco-sources

# SYNTHESIS OF THE PATCHED TOP
# The file list comes from the patched copy's own design file, read once the copy is made.
$(METAL_ECO)/synth/done: $(METAL_ECO)/sources.done tools/synth.tcl constraints/lzhc_top_func.sdc $(SDC_COMMON)
	rm -rf $(METAL_ECO)/synth && mkdir -p $(METAL_ECO)/synth
	printf '%s\n' $(addprefix $(METAL_ECO)/src/,$(call rtl_of,$(METAL_ECO)/src/design.json)) > $(METAL_ECO)/synth/files.f
	$(SYNTH) lzhc_top $(METAL_ECO)/synth $(METAL_ECO)/synth/files.f > $(METAL_ECO)/synth/synth.log 2>&1 \
	  || (tail -30 $(METAL_ECO)/synth/synth.log; false)
	$(SYNTH_SUMMARY) $(METAL_ECO)/synth/synth.log
	touch $@

eco-synth: $(METAL_ECO)/synth/done
.PHONY: eco-synth
