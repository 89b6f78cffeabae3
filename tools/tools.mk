# Tool binaries, their options and the recipes that hold their commands

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# place and route, batch form of the OpenROAD command line
PNR_BIN := laypnr
PNR = $(PNR_BIN) -exit -no_splash -threads $(THREADS)

# laypnr's own options and steps for the layout stages
export PSB_HOOKS := tools/layout_hooks.tcl

# laypnr opens every view that it writes with a line naming itself and its
# version. The hand-off views carry the project's own line in its place.
PNR_BANNER := generated-by: $(PNR_BIN)

# equivalence
EQCHECK := eqcheck
EQCHECK_WALL_S := 1200
EQUIV_JOB := tools/equivalence/job.yaml.in

# simulation
SIM := poppy

# Four-state simulation for the project's own checks: {files} is a file list,
# {top} the bench. Cells run from the kit's models without timing.
SIM_CHECK = $(SIM) sim -nospecify -f {files} --top {top}

# Versions go into every stage's content stamp, so a new tool rebuilds.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR_BIN) --version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# Synthesis at the slow corner: $(call synth_run,LOG)
define synth_run
	$(SYNTH_CMD) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@grep -E '^Note: \[FLOW-04[06]\]|Chip area|^wns|^tns' $(1) || true
endef

# A bench run in the simulator: $(call bench_run,FILE_LIST,TOP,PLUSARGS,LOG)
# The run passes only when the bench's last line is BENCH PASS.
define bench_run
	$(SIM) sim -f $(1) --top $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	@test "$$(tail -n 1 $(4))" = "BENCH PASS" || { tail -20 $(4); exit 1; }
	@grep -E '^RESULT' $(4)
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
