# SYNTHESIS
# $(SYNTH) DESIGN OUT FILELIST [CONTEXTS]
SYNTH := gatesyn tools/synth.tcl
# Cells, area and slack of a run, from its log
SYNTH_SUMMARY := grep -E 'FLOW-04[0-2]'

# PLACE AND ROUTE
# $(PNR) SCRIPT, with DESIGN (and STAGE or CORNER) in the environment
PNR := laypnr -no_splash -threads 4 -exit

# Writes the Verilog of a placed database: $(call placed_netlist,DESIGN,STAGE)
define placed_netlist
	printf '%s\n' 'source flow/kit.tcl' 'source flow/$(1).tcl' 'read_views slow' \
	  'read_db build/$(1)/$(2).odb' 'write_verilog build/$(1)/$(2).v' > build/$(1)/logs/$(2)_netlist.tcl
	DESIGN=$(1) $(PNR) build/$(1)/logs/$(2)_netlist.tcl > build/$(1)/logs/$(2)_netlist.log 2>&1 \
	  || (tail -20 build/$(1)/logs/$(2)_netlist.log; false)
endef

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so each job runs in the real
# folder under build, with its inputs one folder below. The reference and the netlist lose scan_out,
# which the RTL ties low and the scan step wires to the chains.
#   $(call equivalence,DESIGN,NETLIST,FILES,MACROS)
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
equiv_libs = $(KIT_LIBS) $(foreach macro,$(1),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
define equivalence
	rm -rf build/$(1)/equiv && mkdir -p build/$(1)/equiv/in
	@echo 'reference of $(1) from its RTL, then eqcheck on $(2)'
	@gatesyn ref --top $(1) --threads 4 $(foreach lib,$(call equiv_libs,$(4)),--lib $(lib)) --remove-port scan_out \
	  --findings build/$(1)/equiv/in/findings.txt -o build/$(1)/equiv/in/reference.v $(3) \
	  > build/$(1)/equiv/reference.log 2>&1 || (tail -20 build/$(1)/equiv/reference.log; false)
	@sed -z -e 's/\(module $(1)[^;]*\)\bscan_out\s*,\s*/\1/' -e 's/\(module $(1)[^;]*\),\s*scan_out\s*)/\1)/' \
	  -e 's/output\(\s*\[[0-9]*:0\]\)\?\s*scan_out\s*;/wire\1 scan_out;/' $(2) > build/$(1)/equiv/in/netlist.v
	@cp -r build/$(1)/synth/hints build/$(1)/equiv/in/hints
	@sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(call equiv_libs,$(4)))|' \
	  tools/eqcheck_job.yaml > build/$(1)/equiv/job.yaml
	cd $$(realpath build/$(1)/equiv) && timeout 3600 eqcheck --config job.yaml > equiv.log 2>&1 \
	  || (tail -30 equiv.log; false)
	tail -5 build/$(1)/equiv/equiv.log
endef
comma := ,

# SIMULATION
SIM := poppy sim

# Bench runs outside sign-off take one thread each to simulate and to build, so that several share the machine.
# The RTL files carry no time unit, so they get the sign-off bench's.
SIM_BENCH := --threads 1 --build-threads 1 --timescale 1ns/1ps

# Four-state runs of a netlist on the kit's cell models, with specify blocks off
SIM_NETLIST := poppy sim -nospecify --threads 3
