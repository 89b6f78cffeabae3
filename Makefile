# gunnison_psb build: kit, synthesis, floorplan and placement, checks and sign-off

TOP := gunnison_psb
BUILD ?= build/$(TOP)
KIT ?= build/kit
THREADS ?= 4
RTL_DIR ?= rtl
SDC := constraints/func.sdc
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/$(TOP).toml
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

include tools/tools.mk

export PSB_BUILD = $(BUILD)
export PSB_KIT = $(KIT)
export PSB_THREADS = $(THREADS)
export PSB_SDC = $(SDC)
export PSB_RTL = $(RTL_DIR)

RTL := $(RTL_DIR)/psb_pkg.sv $(filter-out $(RTL_DIR)/psb_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FLOW_SCRIPTS := $(sort $(wildcard flow/*.tcl))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_FILES := $(sort $(wildcard $(PLATFORM)/lef/*.lef $(PLATFORM)/lib/NLDM/* $(PLATFORM)/gds/*.gds \
    $(PLATFORM)/KLayout/* $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/openRoad/make_tracks.tcl))
EQ_LIBS = $(sort $(wildcard $(KIT)/lib/SS/*.lib)) $(sort $(wildcard $(KIT)/lib/macros/*.lib))

.PHONY: all kit synth floorplan place cts route final check-withdrawn test-checks vt-share equivalence \
    early floorplan-check gds picture views handoff signoff signoff-bench model ci clean FORCE
.DELETE_ON_ERROR:

all: place

# content stamps
# A stage runs again when the sha256 of its inputs changes. Dates are not used,
# so a fresh checkout or a touched file rebuilds nothing that is up to date.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(TOOL_VERSIONS) threads=$(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(KIT).sum: FORCE
	$(call stamp,scripts/make_kit.py $(PLATFORM_FILES))

$(STAMPS)/synth.sum: $(KIT).sum FORCE
	$(call stamp,$(KIT).sum $(RTL) $(SYNTH_SCRIPT) $(SDC) tools/tools.mk)

$(STAMPS)/floorplan.sum: $(BUILD)/synth.v FORCE
	$(call stamp,$(KIT).sum $(BUILD)/synth.v $(FLOW_SCRIPTS) $(SDC) tools/tools.mk)

$(STAMPS)/place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(KIT).sum $(BUILD)/2_floorplan.odb $(FLOW_SCRIPTS) $(SDC) tools/tools.mk)

$(STAMPS)/cts.sum: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(KIT).sum $(BUILD)/3_place.odb $(FLOW_SCRIPTS) $(SDC) tools/tools.mk)

$(STAMPS)/route.sum: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(KIT).sum $(BUILD)/4_cts.odb $(FLOW_SCRIPTS) $(SDC) tools/tools.mk)

$(STAMPS)/final.sum: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(KIT).sum $(BUILD)/5_route.odb $(FLOW_SCRIPTS) $(SDC) tools/tools.mk)

$(STAMPS)/equivalence.sum: $(BUILD)/3_place.v FORCE
	$(call stamp,$(BUILD)/3_place.v $(RTL) $(EQUIV_JOB) tools/equivalence/remove_ports.py tools/tools.mk)

# technology set-up
kit: $(KIT)/kit.tcl

$(KIT)/kit.tcl: $(KIT).sum
	$(PYTHON) scripts/make_kit.py --platform $(PLATFORM) --out $(KIT)

# synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(STAMPS)/synth.sum | $(KIT)/kit.tcl
	@mkdir -p $(LOGS)
	rm -rf $(BUILD)/synth_stages
	$(call synth_run,$(LOGS)/1_synth.log)
	$(PYTHON) scripts/vt_share.py $@

# floorplan, power grid and scan swap
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum | $(KIT)/kit.tcl
	@mkdir -p $(LOGS)
	$(call pnr_run,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

# placement and scan stitching
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(STAMPS)/place.sum | $(KIT)/kit.tcl
	@mkdir -p $(LOGS)
	$(call pnr_run,flow/place.tcl,$(LOGS)/3_place.log)

# clock tree, routing and the final database
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.def

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum | flow/cts.tcl
	$(call pnr_run,flow/cts.tcl,$(LOGS)/4_cts.log)

$(BUILD)/5_route.odb: $(STAMPS)/route.sum | flow/route.tcl
	$(call pnr_run,flow/route.tcl,$(LOGS)/5_route.log)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc $(BUILD)/6_final.spef &: $(STAMPS)/final.sum | flow/finish.tcl
	$(call pnr_run,flow/finish.tcl,$(LOGS)/6_final.log)

# GDS merge and picture
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.def | $(KIT)/kit.tcl
	$(PYTHON) scripts/merge_gds.py --kit $(KIT) --def $< --out $@ > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/6_final.def | $(KIT)/kit.tcl
	$(PYTHON) scripts/layout_picture.py --kit $(KIT) --def $< --out $@

# hand-off views, one session per corner
VIEW_CORNERS := slow typical fast

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(corner).done)

$(BUILD)/views/%.done: export PSB_CORNER = $*
$(BUILD)/views/%.done: $(BUILD)/6_final.odb flow/views.tcl
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/views.tcl,$(LOGS)/7_views_$*.log)
	touch $@

handoff: views gds $(BUILD)/6_final.v $(BUILD)/6_final.sdc $(BUILD)/6_final.spef

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence.sum
	$(call equivalence_run,$(BUILD)/3_place.v,$(BUILD)/equivalence,$(BUILD)/synth_stages)
	touch $@

# project checks
check-withdrawn: $(KIT)/kit.tcl $(BUILD)/synth.v
	$(PYTHON) scripts/check_withdrawn.py $(KIT) $(BUILD)/synth.v $(wildcard $(BUILD)/3_place.v $(BUILD)/6_final.v)

vt-share: $(BUILD)/3_place.v
	$(PYTHON) scripts/vt_share.py $(BUILD)/3_place.v

floorplan-check: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_place.def

# Each check must reject its bad input in tests/cases.
test-checks:
	@mkdir -p $(BUILD)
	@! $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_macro.v
	@! $(PYTHON) scripts/vt_share.py tests/cases/slvt_heavy.v
	@! $(PNR) -log $(BUILD)/test_sdc_guard.log tests/cases/sdc_guard.tcl > /dev/null 2>&1
	@grep -q "no port matches" $(BUILD)/test_sdc_guard.log
	@echo "test-checks: every check rejected its bad input"

# sign-off
signoff-bench:
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff-bench

early: $(BUILD)/3_place.def
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --early $(BUILD)/3_place.def --out $(BUILD)/signoff-early

signoff: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/synth.v
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD)

# protocol models, outside CI
model:
	$(MAKE) -C murphi

# continuous integration
CI_STEPS := signoff-bench synth place equivalence early floorplan-check check-withdrawn vt-share test-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) $(KIT) $(KIT).sum

FORCE:
