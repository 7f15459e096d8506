# Simulation and equivalence commands

# Simulator for the project's own checks
# scripts/simulation.py fills in {filelist}, {top} and {dir}. Netlists run without their specify
# blocks, from an unknown start.
CHECK_SIM := poppy sim -f {filelist} --top {top} -nospecify --threads 2

# Equivalence
EQUIV_TOOL := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)
EQUIV_THREADS ?= 2
EQUIV_WALL_S ?= 1800
equiv_comma := ,
EQUIV_LIBERTY = $(subst ' ','$(equiv_comma) ',$(foreach lib,$(ASAP7_LIBS_SS),'$(lib)'))

# $(call equivalence,TOP,NETLIST,SOURCES,FOLDER,BLACKBOXES,DEFINES)
# Proves NETLIST equal to the RTL in SOURCES, read with the project's DEFINES (NAME=VALUE), in
# functional mode, with scan_en held low and the scan outputs taken off both designs, because the
# RTL ties them low. The spare cells that are still spare are taken off the netlist copy: those
# whose inputs are all tied and whose outputs are open, and the spare flops whose data input is tied
# and which feed only the next scan input, so they do not touch the function. Spare cells that a
# metal-only change has connected stay in. BLACKBOXES are compared at their pins. The checker
# refuses a path through a symbolic link and inputs in its own folder, so it runs in the real FOLDER
# with its inputs in FOLDER/in. Only exit code 0 is a proof.
define equivalence
	rm -rf $(4) && mkdir -p $(4)/in $(4)/out
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(ASAP7_LIBS_SS)) $(addprefix --blackbox ,$(5)) $(addprefix -D ,$(6)) \
	    --remove-port scan_out -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(abspath $(3)) > $(4)/ref.log 2>&1 || \
	    { tail -5 $(4)/ref.log; exit 1; }
	python3 $(TOOLS_DIR)/eqcheck/remove_ports.py $(2) $(4)/in/net.v --top $(1) --port scan_out
	python3 $(TOOLS_DIR)/eqcheck/remove_spares.py $(4)/in/net.v
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    $(TOOLS_DIR)/eqcheck/$(1).yaml > $(4)/job.yaml
	cd "$$(realpath $(4))" && { timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h -m1 'Verdict:' run.log | sed 's/.*Verdict: /equivalence: /' | cut -c1-400; \
	    echo "equivalence of $(1): exit code $$status"; exit $$status; }
endef
