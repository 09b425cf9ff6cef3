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
