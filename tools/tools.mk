# Tool binaries, their options and the recipes that hold their commands

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# place and route, batch form of the OpenROAD command line
PNR_BIN := laypnr
PNR = $(PNR_BIN) -exit -no_splash -threads $(THREADS)

# equivalence
EQCHECK := eqcheck
EQCHECK_WALL_S := 1200
EQUIV_JOB := tools/equivalence/job.yaml.in

# simulation
SIM := poppy

# Versions go into every stage's content stamp, so a new tool rebuilds.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR_BIN) --version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# Synthesis at the slow corner: $(call synth_run,LOG)
define synth_run
	$(SYNTH_CMD) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@grep -E '^Note: \[FLOW-04[06]\]|Chip area|^wns|^tns' $(1) || true
endef

# A place-and-route stage: $(call pnr_run,SCRIPT,LOG)
define pnr_run
	$(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# Equivalence of a netlist with the RTL: $(call equivalence_run,NETLIST,FOLDER,STAGES)
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
define equivalence_run
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(PYTHON) tools/equivalence/remove_ports.py $(1) $(2)/in/net.v --top $(TOP) --port scan_out
	cp -r $(3) $(2)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(abspath $(lib))',)|" -e 's|,]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' $(EQUIV_JOB) > $(2)/job.yaml
	cd $$(realpath $(2)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict' run.log; exit $$status; }
endef
