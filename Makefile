# gunnison_psb build: kit, synthesis, floorplan and placement, checks and sign-off
#
# Two levels share the RTL, the synthesized netlist and every stage, and
# differ in the description that flow/levels/LEVEL.tcl gives (outline, macro
# arrangement, pins, straps, spare grid): gunnison_psb, in release 1.3's
# outline, and gunnison_psb_c, the compact derivative. Each has its own
# build folder, sign-off configurations, views folder and manifest. The
# cell is gunnison_psb at both levels.

TOP := gunnison_psb
LEVEL ?= gunnison_psb
BASE_LEVEL := gunnison_psb
LEVELS := gunnison_psb gunnison_psb_c
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
BUILD ?= build/$(LEVEL)
BASE_BUILD := build/$(BASE_LEVEL)
LEVEL_FILE ?= flow/levels/$(LEVEL).tcl
KIT ?= build/kit
# The committed views repeat bit for bit only at the thread count that
# views/MANIFEST.sha256 names, which is this default.
THREADS ?= 8
RTL_DIR ?= rtl
SDC := constraints/func.sdc
PYTHON ?= python3
SIGNOFF ?= signoff
# --record at a run whose figures are to be kept in runs/signoff.csv
SIGNOFF_FLAGS ?=
CONFIG := signoff/$(LEVEL).toml
STAMPS := $(BUILD)/stamps
FINAL := $(BUILD)
LOGS := $(BUILD)/logs

include tools/tools.mk

export PSB_BUILD = $(BUILD)
export PSB_KIT = $(KIT)
export PSB_THREADS = $(THREADS)
export PSB_SDC = $(SDC)
export PSB_RTL = $(RTL_DIR)
export PSB_LEVEL = $(LEVEL_FILE)

RTL := $(RTL_DIR)/psb_pkg.sv $(filter-out $(RTL_DIR)/psb_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
# Views and the metal-only change read the final database, so they are no
# input of the stages that build it.
FLOW_SCRIPTS := $(filter-out flow/views.tcl flow/metal_eco.tcl,$(sort $(wildcard flow/*.tcl))) $(LEVEL_FILE)
# The floorplan places the ports where the level's pin table has them.
PIN_TABLE := flow/levels/$(LEVEL).pins.txt
# The floorplan check holds the M8 and M9 straps to the level's table, which
# the top's feed points sit on.
STRAP_TABLE := flow/levels/$(LEVEL).straps.txt
# Committed views and their manifest: gunnison_psb's in views/, the
# derivative's in views/gunnison_psb_c/
VIEWS_DIR := $(if $(filter $(BASE_LEVEL),$(LEVEL)),views,views/$(LEVEL))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_FILES := $(sort $(wildcard $(PLATFORM)/lef/*.lef $(PLATFORM)/lib/NLDM/* $(PLATFORM)/gds/*.gds \
    $(PLATFORM)/KLayout/* $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/openRoad/make_tracks.tcl))
EQ_LIBS = $(sort $(wildcard $(KIT)/lib/SS/*.lib)) $(sort $(wildcard $(KIT)/lib/macros/*.lib))

.PHONY: all kit synth floorplan place cts route eco final check-withdrawn test-checks vt-share equivalence \
    early floorplan-check gds picture views handoff views-update manifest-check signoff signoff-function \
    bench-long bench-ahb-reset-800 macro-power model ci clean FORCE scan-check four-state clock-slew test-clock-slew checks \
    ir-pins spare-check metal-eco test-metal-eco test-spare-eco signoff-800 gds-check signoff-level path-lengths \
    ir-probe crossing-check
.DELETE_ON_ERROR:

all: place

# content stamps
# A stage runs again when the sha256 of its inputs changes. Dates are not used,
# so a fresh checkout or a touched file rebuilds nothing that is up to date.
# Each writer takes a file of its own, so that the two levels' builds can
# check the shared stamps (kit, synthesis) at the same time.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(TOOL_VERSIONS) threads=$(THREADS)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(KIT).sum: FORCE
	$(call stamp,scripts/make_kit.py $(PLATFORM_FILES))

$(STAMPS)/synth.sum: $(KIT).sum FORCE
	$(call stamp,$(KIT).sum $(RTL) $(SYNTH_SCRIPT) $(SDC) tools/tools.mk)

$(STAMPS)/floorplan.sum: $(BUILD)/synth.v FORCE
	$(call stamp,$(KIT).sum $(BUILD)/synth.v $(FLOW_SCRIPTS) $(PIN_TABLE) $(STRAP_TABLE) $(SDC) tools/tools.mk)

$(STAMPS)/place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(KIT).sum $(BUILD)/2_floorplan.odb $(FLOW_SCRIPTS) $(SDC) tools/tools.mk $(PSB_HOOKS))

$(STAMPS)/cts.sum: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(KIT).sum $(BUILD)/3_place.odb $(FLOW_SCRIPTS) $(SDC) tools/tools.mk $(PSB_HOOKS))

$(STAMPS)/route.sum: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(KIT).sum $(BUILD)/4_cts.odb $(FLOW_SCRIPTS) $(SDC) tools/tools.mk $(PSB_HOOKS))

$(STAMPS)/eco.sum: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(KIT).sum $(BUILD)/5_route.odb $(FLOW_SCRIPTS) $(SDC) tools/tools.mk $(PSB_HOOKS))

$(STAMPS)/final.sum: $(BUILD)/5_eco.odb FORCE
	$(call stamp,$(KIT).sum $(BUILD)/5_eco.odb $(FLOW_SCRIPTS) $(SDC) tools/tools.mk $(PSB_HOOKS))

$(STAMPS)/equivalence.sum: $(BUILD)/3_place.v FORCE
	$(call stamp,$(BUILD)/3_place.v $(RTL) $(EQUIV_JOB) tools/equivalence/remove_ports.py tools/tools.mk)

# technology set-up
kit: $(KIT)/kit.tcl

$(KIT)/kit.tcl: $(KIT).sum
	$(PYTHON) scripts/make_kit.py --platform $(PLATFORM) --out $(KIT)

# synthesis
synth: $(BUILD)/synth.v

ifeq ($(LEVEL),$(BASE_LEVEL))
$(BUILD)/synth.v: $(STAMPS)/synth.sum | $(KIT)/kit.tcl
	@mkdir -p $(LOGS)
	rm -rf $(BUILD)/synth_stages
	$(call synth_run,$(LOGS)/1_synth.log)
	$(PYTHON) scripts/vt_share.py $@
else
# Synthesis does not see the outline: every other level takes
# gunnison_psb's synthesized netlist and stages, byte for byte, at the thread
# count of its manifest.
BASE_THREADS := 8
$(BUILD)/synth.v: FORCE | $(KIT)/kit.tcl
	$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) BUILD=$(BASE_BUILD) THREADS=$(BASE_THREADS) synth
	@mkdir -p $(LOGS)
	@if ! cmp -s $(BASE_BUILD)/synth.v $@ || ! diff -rq $(BASE_BUILD)/synth_stages $(BUILD)/synth_stages > /dev/null 2>&1; then \
	    rm -rf $(BUILD)/synth_stages && cp -r $(BASE_BUILD)/synth_stages $(BUILD)/synth_stages && \
	    cp $(BASE_BUILD)/synth.v $@.new && mv $@.new $@ && echo "synth: $(LEVEL) takes $(BASE_LEVEL)'s netlist"; fi
	cmp $(BASE_BUILD)/synth.v $@
endif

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

# clock tree, routing, timing ECO and the final database
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.gds

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum | flow/cts.tcl
	$(call pnr_run,flow/cts.tcl,$(LOGS)/4_cts.log)

$(BUILD)/5_route.odb: $(STAMPS)/route.sum | flow/route.tcl
	$(call pnr_run,flow/route.tcl,$(LOGS)/5_route.log)

$(BUILD)/5_eco.odb: $(STAMPS)/eco.sum | flow/eco.tcl
	$(call pnr_run,flow/eco.tcl,$(LOGS)/5_eco.log)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc $(BUILD)/6_final.spef &: $(STAMPS)/final.sum | flow/finish.tcl
	$(call pnr_run,flow/finish.tcl,$(LOGS)/6_final.log)

# GDS merge and picture
# The merge needs the klayout module, which python3 and PYTHON_EXE both carry.
PYTHON_EXE ?= $(PYTHON)

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/merge_gds.py scripts/check_abstract.py | $(KIT)/kit.tcl
	$(PYTHON_EXE) scripts/merge_gds.py --kit $(KIT) --def $< --out $@ > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

picture: $(FINAL)/$(TOP).png

$(FINAL)/$(TOP).png: $(FINAL)/6_final.def scripts/layout_picture.py | $(KIT)/kit.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --kit $(KIT) --def $< --out $@

# metal-only change on the final database, into a folder of its own:
# make metal-eco ECO=CHANGE_FILE [ECO_OUT=build/gunnison_psb/metal_eco]
ECO ?=
ECO_OUT ?= $(BUILD)/metal_eco

metal-eco: $(ECO_OUT)/6_final.gds

$(ECO_OUT)/stamps/metal_eco.sum: $(BUILD)/6_final.odb FORCE
	@test -n "$(ECO)" || { echo "metal-eco: name the change description with ECO=FILE"; exit 1; }
	@test "$(abspath $(ECO_OUT))" != "$(abspath $(BUILD))" || { echo "metal-eco: ECO_OUT must not be the base's folder"; exit 1; }
	$(call stamp,$(KIT).sum $(BUILD)/6_final.odb $(ECO) flow/metal_eco.tcl flow/common.tcl $(SDC) tools/tools.mk $(PSB_HOOKS))

$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v $(ECO_OUT)/6_final.sdc $(ECO_OUT)/6_final.spef &: $(ECO_OUT)/stamps/metal_eco.sum
	@mkdir -p $(ECO_OUT)/logs
	PSB_ECO=$(ECO) PSB_ECO_OUT=$(ECO_OUT) PSB_ECO_START=$(BUILD)/6_final.odb \
	    $(call pnr_run,flow/metal_eco.tcl,$(ECO_OUT)/logs/metal_eco.log)
	@grep -E '^metal_eco: ' $(ECO_OUT)/logs/metal_eco.log

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.def scripts/merge_gds.py | $(KIT)/kit.tcl
	$(PYTHON_EXE) scripts/merge_gds.py --kit $(KIT) --def $< --out $@ > $(ECO_OUT)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/logs/gds.log; exit 1; }

# hand-off views, one session per corner and one per mode
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
MARK = $(PYTHON) scripts/mark_generated.py --drop '$(PNR_BANNER)'

views: $(foreach corner,$(VIEW_CORNERS),$(FINAL)/views/$(corner).done) \
    $(foreach mode,$(VIEW_MODES),$(FINAL)/views/$(TOP).$(mode).sdc) $(FINAL)/views/$(TOP)_800.func.sdc

$(FINAL)/views/%.done: export PSB_CORNER = $*
$(FINAL)/views/%.done: export PSB_BUILD = $(FINAL)
$(FINAL)/views/%.done: $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/views.tcl scripts/mark_generated.py
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/views.tcl,$(LOGS)/7_views_$*.log)
	$(MARK) $(FINAL)/views/$(TOP)_$*.lib $(if $(filter typical,$*),$(FINAL)/views/$(TOP).lef $(FINAL)/views/$(TOP).v)
	touch $@

# The standard grade's functional constraints: the same SDC with clk at 800 MHz
$(FINAL)/views/$(TOP)_800.func.sdc: export PSB_MODE = func
$(FINAL)/views/$(TOP)_800.func.sdc: export PSB_BUILD = $(FINAL)
$(FINAL)/views/$(TOP)_800.func.sdc: export PSB_SDC = constraints/func.sdc
$(FINAL)/views/$(TOP)_800.func.sdc: export PSB_CLK_PERIOD = 1250
$(FINAL)/views/$(TOP)_800.func.sdc: export PSB_SDC_VIEW = $(TOP)_800.func.sdc
$(FINAL)/views/$(TOP)_800.func.sdc: $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/views.tcl constraints/func.sdc \
    scripts/mark_generated.py
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/views.tcl,$(LOGS)/7_views_func_800_sdc.log)
	$(MARK) $@

$(FINAL)/views/$(TOP).%.sdc: export PSB_MODE = $*
$(FINAL)/views/$(TOP).%.sdc: export PSB_BUILD = $(FINAL)
$(FINAL)/views/$(TOP).%.sdc: export PSB_SDC = constraints/$*.sdc
$(FINAL)/views/$(TOP).%.sdc: $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/views.tcl constraints/%.sdc \
    scripts/mark_generated.py
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/views.tcl,$(LOGS)/7_views_$*_sdc.log)
	$(MARK) $@

# The abstract must leave the process monitor's corner free on every layer.
$(FINAL)/views/abstract_check.txt: $(FINAL)/views/typical.done $(FINAL)/6_final.def scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py $(FINAL)/views/$(TOP).lef --def $(FINAL)/6_final.def > $@.new \
	    || { cat $@.new; exit 1; }
	@cat $@.new
	mv $@.new $@

$(FINAL)/views/$(TOP).gds: $(FINAL)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# The GDS must leave the same corner free on every layer, in every cell.
$(FINAL)/views/gds_keepout_check.txt: $(FINAL)/views/$(TOP).gds $(FINAL)/6_final.def scripts/check_keepout_gds.py \
    scripts/check_abstract.py
	$(PYTHON_EXE) scripts/check_keepout_gds.py $< --def $(FINAL)/6_final.def > $@.new || { cat $@.new; exit 1; }
	@cat $@.new
	mv $@.new $@

$(FINAL)/views/$(TOP).scan_chains.txt: $(FINAL)/6_final.v scripts/mark_generated.py
	@mkdir -p $(dir $@)
	cp $(BUILD)/scan_chains.txt $@
	$(MARK) $@

# clock insertion delay that the timing models give the top
$(FINAL)/views/clock_insertion.txt: $(foreach corner,$(VIEW_CORNERS),$(FINAL)/views/$(corner).done) scripts/clock_insertion.py \
    scripts/mark_generated.py
	$(PYTHON) scripts/clock_insertion.py $(foreach corner,$(VIEW_CORNERS),$(FINAL)/views/$(TOP)_$(corner).lib) > $@.new \
	    || { cat $@.new; exit 1; }
	@cat $@.new
	mv $@.new $@
	$(MARK) $@

handoff: views $(FINAL)/views/$(TOP).gds $(FINAL)/views/$(TOP).scan_chains.txt $(FINAL)/views/abstract_check.txt \
    $(FINAL)/views/gds_keepout_check.txt $(FINAL)/views/clock_insertion.txt

# committed views
# The small views are committed in views/, and sign-off compares each with
# the build. The GDS, the parasitics and the netlist stay out of the
# repository, so only their SHA-256 is committed. Run views-update after
# every change to the layout and commit views/ with it.
COMMITTED_VIEWS := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(TOP).$(mode).sdc) $(TOP)_800.func.sdc $(TOP).scan_chains.txt clock_insertion.txt
MANIFEST_VIEWS := $(TOP).gds $(TOP).spef $(TOP).v

views-update: handoff
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(FINAL)/views/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/
	{ echo '# Generated by make views-update LEVEL=$(LEVEL) THREADS=$(THREADS) from the final layout; do not edit.'; \
	    cd $(FINAL)/views && sha256sum $(MANIFEST_VIEWS); } > $(VIEWS_DIR)/MANIFEST.sha256.new
	mv $(VIEWS_DIR)/MANIFEST.sha256.new $(VIEWS_DIR)/MANIFEST.sha256

manifest-check: handoff
	$(PYTHON) scripts/check_manifest.py $(VIEWS_DIR)/MANIFEST.sha256 --views $(FINAL)/views

# The level's GDS against its manifest, with nothing else of the hand-off
# built: CI runs it on gunnison_psb at every landing, so that a change of a
# shared stage cannot move its layout unseen.
gds-check: $(BUILD)/6_final.gds
	$(PYTHON) scripts/check_manifest.py $(VIEWS_DIR)/MANIFEST.sha256 --file $(TOP).gds $(BUILD)/6_final.gds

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

# The feed points of the main configuration lie on the top's Pad crossings,
# the all-pins one has none, and the derivative's M8 probe feeds every M8
# strap. Each is held to the level's strap table.
FEED_CHECK := --pad-feed $(CONFIG) --pin-feed signoff/$(LEVEL)_pins.toml \
    $(addprefix --m8-feed ,$(wildcard signoff/$(LEVEL)_m8.toml))

floorplan-check: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_place.def --level $(LEVEL_FILE) $(FEED_CHECK)

# Worst setup path and its length for each data-flow path of the macro
# arrangement, on the placed layout or, with PSB_PATHS_STAGE=6_final, on the
# final one with its parasitics
PSB_PATHS_STAGE ?= 3_place
PATHS_REPORT := $(BUILD)/reports/path_lengths_$(PSB_PATHS_STAGE).txt

path-lengths: $(PATHS_REPORT)

$(PATHS_REPORT): $(BUILD)/$(PSB_PATHS_STAGE).odb $(if $(filter 6_final,$(PSB_PATHS_STAGE)),$(BUILD)/6_final.spef) \
    scripts/path_lengths.tcl flow/common.tcl $(SDC) | $(KIT)/kit.tcl
	@mkdir -p $(LOGS)
	PSB_PATHS_STAGE=$(PSB_PATHS_STAGE) $(call pnr_run,scripts/path_lengths.tcl,$(LOGS)/path_lengths_$(PSB_PATHS_STAGE).log)
	@cat $@

# spare cells of the final layout against the specification, less those
# that the change descriptions in SPARE_ECO use (the stage writes each
# description with every reference resolved to its net)
SPARE_DEF ?= $(FINAL)/6_final.def
SPARE_ECO ?=
spare-check: $(SPARE_DEF) $(SPARE_ECO) | $(KIT)/kit.tcl
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_spares.py $(SPARE_DEF) --kit $(KIT) $(addprefix --eco ,$(SPARE_ECO)) > $(CHECKS)/spares.txt \
	    || { grep -E '^(FAIL|check_spares)' $(CHECKS)/spares.txt; exit 1; }
	@head -14 $(CHECKS)/spares.txt
	@sed -n '/^used spares by island/,/^$$/p' $(CHECKS)/spares.txt
	@sed -n '/^largest distance/,$$p' $(CHECKS)/spares.txt

# Each check must reject its bad input in tests/cases.
test-checks: | $(KIT)/kit.tcl
	@mkdir -p $(BUILD)
	@! $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_macro.v
	@! $(PYTHON) scripts/vt_share.py tests/cases/slvt_heavy.v
	@! $(PNR) -log $(BUILD)/test_sdc_guard.log tests/cases/sdc_guard.tcl > /dev/null 2>&1
	@grep -q "no port matches" $(BUILD)/test_sdc_guard.log
	@! $(PYTHON) scripts/scan_shift_check.py --netlist tests/cases/scan_bad/gunnison_psb.v \
	    --chains tests/cases/scan_bad/scan_chains.txt --sim '$(SIM_CHECK)' --out $(BUILD)/test_scan > $(BUILD)/test_scan.log
	@grep -q "chain 5: .* like a non-inverting chain of 3 cells" $(BUILD)/test_scan.log
	@! $(PYTHON) scripts/four_state_check.py --rtl tests/cases/four_state_x/gunnison_psb.sv --ports-only \
	    --sim '$(SIM_CHECK)' --out $(BUILD)/test_four_state > $(BUILD)/test_four_state.log
	@grep -q "unknown: mac_rel_last" $(BUILD)/test_four_state.log
	@! $(PYTHON) scripts/four_state_check.py --rtl tests/cases/four_state_late_ready/gunnison_psb.sv --ports-only \
	    --sim '$(SIM_CHECK)' --out $(BUILD)/test_four_state_late > $(BUILD)/test_four_state_late.log
	@grep -q "unknown: ahb_hreadyout from hclk edge 1 (reset)" $(BUILD)/test_four_state_late.log
	@$(PYTHON) tests/cases/table_gate_unknown.py $(RTL_DIR)/psb_queue_manager.sv \
	    $(BUILD)/test_four_state_gate/rtl/psb_queue_manager.sv
	@! $(PYTHON) scripts/four_state_check.py --sim '$(SIM_CHECK)' --out $(BUILD)/test_four_state_gate \
	    $(addprefix --rtl ,$(patsubst $(RTL_DIR)/psb_queue_manager.sv,$(BUILD)/test_four_state_gate/rtl/psb_queue_manager.sv,$(RTL))) \
	    > $(BUILD)/test_four_state_gate.log
	@grep -qE "unknown: u_queue.u_table.u_low enable from clk edge [0-9]+ \(high, init\)" $(BUILD)/test_four_state_gate.log
	@grep -qE "unknown: u_queue.u_table.u_low clock from clk edge [0-9]+ \(high, init\)" $(BUILD)/test_four_state_gate.log
	@! $(PYTHON) scripts/four_state_check.py --netlist tests/cases/four_state_x/gunnison_psb.sv \
	    --sim '$(SIM_CHECK)' --out $(BUILD)/test_four_state_names > $(BUILD)/test_four_state_names.log
	@grep -qF "has no instance \u_queue.u_pool.g_bank[0].u_low.u_gate.u_icg  and 23 more" $(BUILD)/test_four_state_names.log
	@! $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad/3_place.def --kit $(KIT) > $(BUILD)/test_floorplan.log
	@grep -q "FAIL die 56.160 x 56.160 um is not the frozen outline" $(BUILD)/test_floorplan.log
	@grep -q "FAIL keep-out holds cell stray" $(BUILD)/test_floorplan.log
	@grep -qF "FAIL 499 ports of the pin table are not in the layout, such as ahb_haddr[0]" $(BUILD)/test_floorplan.log
	@grep -qF "FAIL port clk is at [('M5', 4988, -12, 5012, 12)], where the pin table has ('M5', 94080, 0, 94104, 84)" \
	    $(BUILD)/test_floorplan.log
	@$(PYTHON) tests/cases/floorplan_compact_case.py $(BUILD)/test_floorplan_compact flow/levels/gunnison_psb_c.pins.txt \
	    > /dev/null
	@! $(PYTHON) scripts/check_floorplan.py $(BUILD)/test_floorplan_compact/3_place.def --kit $(KIT) --chains /dev/null \
	    --level flow/levels/gunnison_psb_c.tcl > $(BUILD)/test_floorplan_compact.log
	@grep -qF "FAIL utilization 0.6449 at placement, spare cells included, is under the specification's 0.645" \
	    $(BUILD)/test_floorplan_compact.log
	@grep -qF "FAIL 1 ports of the pin table are not in the layout, such as ahb_haddr[0]" $(BUILD)/test_floorplan_compact.log
	@grep -qF "FAIL port ahb_haddr[10] is at [('M5', 94848, 134646, 94872, 134730)], where the pin table has ('M5', 94752, 134646, 94776, 134730)" \
	    $(BUILD)/test_floorplan_compact.log
	@$(PYTHON) tests/cases/floorplan_over_budget.py $(BUILD)/test_floorplan_budget
	@! $(PYTHON) scripts/check_floorplan.py $(BUILD)/test_floorplan_budget/3_place.def --kit $(KIT) --chains /dev/null \
	    > $(BUILD)/test_floorplan_budget.log
	@grep -qF "FAIL utilization 0.5509 at placement, spare cells included, is over the specification's 0.55" \
	    $(BUILD)/test_floorplan_budget.log
	@! $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_straps/3_place.def --kit $(KIT) \
	    --floorplan tests/cases/floorplan_straps/3_place.def --chains /dev/null --straps $(STRAP_TABLE) \
	    > $(BUILD)/test_floorplan_straps.log
	@grep -qF "FAIL VDD strap on M8 at y = 52.380 um, 2.000 um wide, x = 3.896 to 188.040 um is now at y = 52.920 um" \
	    $(BUILD)/test_floorplan_straps.log
	@grep -qF "FAIL VSS strap on M9 at x = 3.780 um, 2.000 um wide, y = 1.071 to 146.889 um is missing" \
	    $(BUILD)/test_floorplan_straps.log
	@grep -qF "FAIL VDD strap on M9 at x = 184.680 um, 2.000 um wide, y = 32.080 to 146.889 um is not in the strap table" \
	    $(BUILD)/test_floorplan_straps.log
	@$(PYTHON) tests/cases/feed_points_moved.py $(BUILD)/test_feed > /dev/null
	@! $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_straps/3_place.def --kit $(KIT) \
	    --floorplan tests/cases/floorplan_straps/3_place.def --chains /dev/null \
	    --level flow/levels/gunnison_psb.tcl --straps flow/levels/gunnison_psb.straps.txt \
	    --pad-feed $(BUILD)/test_feed/gunnison_psb.toml --pin-feed $(BUILD)/test_feed/gunnison_psb_pins.toml \
	    > $(BUILD)/test_feed.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb.toml: VDD point M9 (22.68, 52.38) is on no VDD strap, where the strap table's nearest VDD strap on M9 is at x = 19.980 um, 2.000 um wide, y = 1.071 to 146.889 um" \
	    $(BUILD)/test_feed.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb.toml: VDD has no point at M9 (19.980, 52.380), where the strap table's VDD strap on M9 at x = 19.980 um" \
	    $(BUILD)/test_feed.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb.toml: VSS point M9 (52.38, 46.98) is on the VDD strap on M9 at x = 52.380 um, 2.000 um wide, y = 1.071 to 146.889 um, where the strap table has no VSS strap there" \
	    $(BUILD)/test_feed.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb.toml: VSS has no point at M9 (46.980, 46.980)," $(BUILD)/test_feed.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb.toml: VSS has no point at M9 (3.780, 3.780), where the strap table's VSS strap on M9 at x = 3.780 um, 2.000 um wide, y = 1.071 to 146.889 um crosses Pad row 0 over its M8 strap" \
	    $(BUILD)/test_feed.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb.toml: VDD point M9 (9.18, 30.78) is on the VDD strap on M9 at x = 9.180 um, 2.000 um wide, y = 1.071 to 146.889 um, but at none of the Pad crossings, whose rows lie at y = 9.180, 52.380, 95.580, 138.780 um" \
	    $(BUILD)/test_feed.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb_pins.toml: VSS has explicit points (1, the first M9 (3.78, 3.78)), where the all-pins feed has none" \
	    $(BUILD)/test_feed.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb_pins.toml: VDD is fed at its pins, and the layout has no VDD pin on M9, where the strap table has 17 VDD straps on M9" \
	    $(BUILD)/test_feed.log
	@! $(PYTHON) scripts/check_floorplan.py $(BUILD)/test_feed/3_place.def --kit $(KIT) \
	    --floorplan $(BUILD)/test_feed/3_place.def --chains /dev/null --level flow/levels/gunnison_psb_c.tcl \
	    --pin-feed signoff/gunnison_psb_c_pins.toml --m8-feed $(BUILD)/test_feed/gunnison_psb_c_m8.toml \
	    > $(BUILD)/test_feed_compact.log
	@grep -qF "FAIL signoff/gunnison_psb_c_pins.toml: VDD is fed at its pins, and the layout has no pin over the strap table's VDD strap on M9 at x = 7.830 um" \
	    $(BUILD)/test_feed_compact.log
	@grep -qF "FAIL signoff/gunnison_psb_c_pins.toml: the layout's VDD pin on M9 at x = 8.370 um, 2.000 um wide, y = 1.071 to 133.659 um is no VDD strap of the strap table" \
	    $(BUILD)/test_feed_compact.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb_c_m8.toml: VDD point M8 (6.6, 7.83) is on the VDD strap on M8 at y = 7.830 um, 2.000 um wide, x = 3.896 to 138.430 um, but at none of the M8 probe places" \
	    $(BUILD)/test_feed_compact.log
	@grep -qF "FAIL $(BUILD)/test_feed/gunnison_psb_c_m8.toml: VDD has no point at M8 (5.246, 7.830), on the strap table's VDD strap on M8 at y = 7.830 um" \
	    $(BUILD)/test_feed_compact.log
	@! $(PYTHON) scripts/check_abstract.py tests/cases/abstract_bad/gunnison_psb.lef \
	    --def tests/cases/abstract_bad/gunnison_psb.def > $(BUILD)/test_abstract.log
	@grep -q "OBS RECT on M3 .* lies over the keep-out" $(BUILD)/test_abstract.log
	@! $(PYTHON) scripts/check_spares.py tests/cases/floorplan_bad/3_place.def --kit $(KIT) > $(BUILD)/test_spares_none.log
	@grep -q "FAIL the layout has no spare cells" $(BUILD)/test_spares_none.log
	@! $(PYTHON) scripts/check_spares.py tests/cases/spares_bad/gunnison_psb.def --kit $(KIT) > $(BUILD)/test_spares.log
	@grep -q "FAIL spare_c0r0_nand2_0/A is on the rail VSS, not behind a tie cell" $(BUILD)/test_spares.log
	@grep -q "FAIL spare_c0r0_inv_0/Y drives 1 pins" $(BUILD)/test_spares.log
	@! $(PYTHON) scripts/check_spares.py tests/cases/spares_eco_bad/gunnison_psb.def --kit $(KIT) \
	    --eco tests/cases/spares_eco_bad/change.eco > $(BUILD)/test_spares_eco.log
	@grep -qF "FAIL spare_c0r0_nand2_0/B is still on the tie-off spare_c0r0_lo_gates, where tests/cases/spares_eco_bad/change.eco line 3" \
	    $(BUILD)/test_spares_eco.log
	@grep -qF "FAIL spare_c0r0_tiehi_0/H drives no pin, where tests/cases/spares_eco_bad/change.eco line 6" $(BUILD)/test_spares_eco.log
	@grep -qF "FAIL spare_c0r0_sdfh_0/CLK is on spare_c0r0_lo_flops, which no clock buffer drives" $(BUILD)/test_spares_eco.log
	@grep -qF "FAIL u_load/A is on logic_a, where tests/cases/spares_eco_bad/change.eco line 7" $(BUILD)/test_spares_eco.log
	@grep -qF "FAIL spare_c0r0_inv_0 is wired, but no change description names it" $(BUILD)/test_spares_eco.log
	@grep -qF "FAIL 1 unused spare inv cells, the specification's 72 less 0 used leaves 72" $(BUILD)/test_spares_eco.log
	@grep -qF "line 10: 'move' is neither connect nor reconnect" $(BUILD)/test_spares_eco.log
	@! grep -qE "FAIL spare_c0r0_(nand2_0/[AY]|sdfh_0/D)" $(BUILD)/test_spares_eco.log
	@$(PYTHON_EXE) tests/cases/keepout_gds_bad.py $(BUILD)/test_keepout.gds
	@! $(PYTHON_EXE) scripts/check_keepout_gds.py $(BUILD)/test_keepout.gds \
	    --def tests/cases/abstract_bad/gunnison_psb.def > $(BUILD)/test_keepout_gds.log
	@grep -q "40/0 shape (170 10) (172 12) in gunnison_psb/wire/stray lies in the keep-out" $(BUILD)/test_keepout_gds.log
	@! $(PYTHON) scripts/check_manifest.py tests/cases/manifest_bad/MANIFEST.sha256 \
	    --views tests/cases/manifest_bad > $(BUILD)/test_manifest.log
	@grep -q "gunnison_psb.v: sha256 [0-9a-f]* where the manifest has" $(BUILD)/test_manifest.log
	@grep -q "gunnison_psb.gds: missing from" $(BUILD)/test_manifest.log
	@! $(PYTHON) scripts/check_manifest.py tests/cases/manifest_bad/MANIFEST.sha256 \
	    --file gunnison_psb.v tests/cases/manifest_bad/gunnison_psb.v > $(BUILD)/test_manifest_file.log
	@grep -q "gunnison_psb.v: sha256 [0-9a-f]* where the manifest has" $(BUILD)/test_manifest_file.log
	@printf '%s\n' $(patsubst $(RTL_DIR)/psb_pool.sv,tests/cases/pool_bank3_read/psb_pool.sv,$(BENCH_FILES)) \
	    > $(BUILD)/test_enables.f
	@$(subst {top},psb_tb,$(subst {files},$(BUILD)/test_enables.f,$(SIM_CHECK))) +test=fill \
	    > $(BUILD)/test_enables.log 2>&1 || true
	@test "$$(tail -n 1 $(BUILD)/test_enables.log)" = "BENCH FAIL"
	@grep -q "pool bank 3 hi macro enabled at edge .* where no operation addresses it" $(BUILD)/test_enables.log
	@$(PYTHON) tests/cases/late_arm_clear_wins.py $(RTL_DIR)/psb_core_regs.sv $(BUILD)/test_set_wins/psb_core_regs.sv
	@printf '%s\n' $(patsubst $(RTL_DIR)/psb_core_regs.sv,$(BUILD)/test_set_wins/psb_core_regs.sv,$(BENCH_FILES)) \
	    > $(BUILD)/test_set_wins.f
	@! $(subst {top},psb_tb,$(subst {files},$(BUILD)/test_set_wins.f,$(SIM_CHECK))) +test=order,late_arm \
	    > $(BUILD)/test_set_wins.log 2>&1
	@grep -q "u_regs.late_arm_set_wins" $(BUILD)/test_set_wins.log
	@$(PYTHON) tests/cases/tick_unmasked.py $(RTL_DIR)/psb_active_entry.sv $(BUILD)/test_tick/psb_active_entry.sv
	@printf '%s\n' $(patsubst $(RTL_DIR)/psb_active_entry.sv,$(BUILD)/test_tick/psb_active_entry.sv,$(BENCH_FILES)) \
	    > $(BUILD)/test_tick.f
	@$(subst {top},psb_tb,$(subst {files},$(BUILD)/test_tick.f,$(SIM_CHECK))) +test=budget \
	    > $(BUILD)/test_tick.log 2>&1 || true
	@test "$$(tail -n 1 $(BUILD)/test_tick.log)" = "BENCH FAIL"
	@grep -q "written at the edge of the TSF step: frames of 8128 and then 1 byte at TSF [0-9]* gave 0 granted and 2 over budget" \
	    $(BUILD)/test_tick.log
	@$(PYTHON) tests/cases/crossing_payload_moves.py $(RTL_DIR)/psb_ahb_slave.sv $(BUILD)/test_payload/psb_ahb_slave.sv
	@printf '%s\n' $(patsubst $(RTL_DIR)/psb_ahb_slave.sv,$(BUILD)/test_payload/psb_ahb_slave.sv,$(BENCH_FILES)) \
	    > $(BUILD)/test_payload.f
	@! $(subst {top},psb_tb,$(subst {files},$(BUILD)/test_payload.f,$(SIM_CHECK))) +test=init \
	    > $(BUILD)/test_payload.log 2>&1
	@grep -q "u_ahb.request_payload_held" $(BUILD)/test_payload.log
	@$(PYTHON) tests/cases/crossing_payload_moves.py $(RTL_DIR)/psb_core_regs.sv $(BUILD)/test_answer/psb_core_regs.sv
	@printf '%s\n' $(patsubst $(RTL_DIR)/psb_core_regs.sv,$(BUILD)/test_answer/psb_core_regs.sv,$(BENCH_FILES)) \
	    > $(BUILD)/test_answer.f
	@! $(subst {top},psb_tb,$(subst {files},$(BUILD)/test_answer.f,$(SIM_CHECK))) +test=init \
	    > $(BUILD)/test_answer.log 2>&1
	@grep -q "u_regs.answer_held" $(BUILD)/test_answer.log
	@$(PYTHON) tests/cases/slave_clears_payload.py $(RTL_DIR)/psb_ahb_slave.sv $(BUILD)/test_crossing/rtl/psb_ahb_slave.sv
	@! $(PYTHON) scripts/crossing_check.py --rtl $(patsubst $(RTL_DIR)/psb_ahb_slave.sv,$(BUILD)/test_crossing/rtl/psb_ahb_slave.sv,$(RTL)) \
	    --sim '$(SIM_CHECK)' --out $(BUILD)/test_crossing --periods 1250 --phases 4 --runs 1 --draws 1 > $(BUILD)/test_crossing.log
	@grep -qE "FAIL write of 0x00000114 to STA_REQ \(0x001c\) changed [A-Z_]+ \(0x00[0-9a-f]{2}\) from .* of the access, delay seed [0-9]+\)" \
	    $(BUILD)/test_crossing.log
	@grep -qE "FAIL write of 0x00000804 to STATUS \(0x000c\) changed [A-Z_]+ \(0x00[0-9a-f]{2}\) from .* init_done's rise [-+][0-9]+ clk cycles \+ [0-9]+ ps, delay seed [0-9]+\)" \
	    $(BUILD)/test_crossing.log
	@$(PYTHON) tests/cases/slave_clears_payload.py $(RTL_DIR)/psb_ahb_slave.sv \
	    $(BUILD)/test_reset_payload/psb_ahb_slave.sv
	@printf '%s\n' $(patsubst $(RTL_DIR)/psb_ahb_slave.sv,$(BUILD)/test_reset_payload/psb_ahb_slave.sv,$(BENCH_FILES)) \
	    > $(BUILD)/test_reset_payload.f
	@! $(subst {top},psb_tb,$(subst {files},$(BUILD)/test_reset_payload.f,$(SIM_CHECK))) +test=ahb_reset \
	    > $(BUILD)/test_reset_payload.log 2>&1
	@grep -q "u_regs.capture_payload_settled" $(BUILD)/test_reset_payload.log
	@echo "test-checks: every check rejected its bad input"

# project checks on the final layout, and the crossing check on the RTL
CHECKS := $(FINAL)/checks
SLEW_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode).$(corner)))

scan-check: $(FINAL)/6_final.v
	$(PYTHON) scripts/scan_shift_check.py --netlist $(FINAL)/6_final.v --chains $(BUILD)/scan_chains.txt \
	    --sim '$(SIM_CHECK)' --out $(CHECKS)/scan

# the RTL, the synthesized netlist and the final netlist, each with the SRAM
# clock gate monitor
four-state: $(BUILD)/synth.v $(FINAL)/6_final.v
	$(PYTHON) scripts/four_state_check.py --netlist $(BUILD)/synth.v --netlist $(FINAL)/6_final.v \
	    --sim '$(SIM_CHECK)' --out $(CHECKS)/four_state

# Register writes met by an AHB reset, with the request and its payload delayed
# bit by bit into the register block
CROSSING_INPUTS := $(RTL) $(sort $(wildcard tb/models/*.sv tb/models/*.svh tb/crossing/*.sv)) \
    scripts/crossing_check.py scripts/cell_models.py model/psb_model.py

crossing-check: $(CROSSING_INPUTS)
	$(PYTHON) scripts/crossing_check.py --sim '$(SIM_CHECK)' --out $(CHECKS)/crossing

clock-slew: $(foreach run,$(SLEW_RUNS),$(CHECKS)/clock_slew_$(run).txt)

$(CHECKS)/clock_slew_%.txt: $(FINAL)/6_final.def $(FINAL)/6_final.spef scripts/clock_slew_check.tcl constraints/func.sdc constraints/shift.sdc | $(KIT)/kit.tcl
	@mkdir -p $(CHECKS)
	PSB_MODE=$(basename $*) PSB_CORNER=$(subst .,,$(suffix $*)) PSB_SDC=constraints/$(basename $*).sdc \
	    PSB_DEF=$(FINAL)/6_final.def PSB_SPEF=$(FINAL)/6_final.spef PSB_REPORT=$@.new \
	    $(call pnr_run,scripts/clock_slew_check.tcl,$(CHECKS)/clock_slew_$*.log)
	@grep '^clock_slew_check: .* pins' $(CHECKS)/clock_slew_$*.log
	mv $@.new $@

# The slew check's bad input needs a routed layout, so it runs with make
# signoff and not in CI.
test-clock-slew: $(FINAL)/6_final.def $(FINAL)/6_final.spef | $(KIT)/kit.tcl
	@mkdir -p $(CHECKS)
	@! env PSB_MODE=func PSB_CORNER=typical PSB_SDC=tests/cases/clock_slew_tight.sdc \
	    PSB_DEF=$(FINAL)/6_final.def PSB_SPEF=$(FINAL)/6_final.spef PSB_REPORT=$(CHECKS)/test_clock_slew.txt \
	    $(PNR) -log $(CHECKS)/test_clock_slew.log scripts/clock_slew_check.tcl > /dev/null 2>&1
	@grep -q "clock pins over 30 ps in func at typical" $(CHECKS)/test_clock_slew.log
	@! env PSB_MODE=func PSB_CORNER=slow PSB_SDC=tests/cases/clock_slew_unset.sdc \
	    PSB_DEF=$(FINAL)/6_final.def PSB_SPEF=$(FINAL)/6_final.spef PSB_REPORT=$(CHECKS)/test_clock_slew_unset.txt \
	    $(PNR) -log $(CHECKS)/test_clock_slew_unset.log scripts/clock_slew_check.tcl > /dev/null 2>&1
	@grep -q "sets no clock-path slew limit" $(CHECKS)/test_clock_slew_unset.log

# The metal-only change stage must refuse each bad line of its case, pass a
# sound change, and fail every check after routing when faults are planted
# into that change. It reads the base's final database, so it too runs
# with make signoff.
ECO_TEST := $(CHECKS)/test_metal_eco
ECO_PLANTS := marker open moved clock keepout added removed

test-metal-eco: $(BUILD)/6_final.odb | $(KIT)/kit.tcl
	@rm -rf $(ECO_TEST) $(ECO_TEST)_sound $(ECO_TEST)_planted && mkdir -p $(ECO_TEST) $(ECO_TEST)_sound $(ECO_TEST)_planted
	@! env PSB_ECO=tests/cases/metal_eco_bad.txt PSB_ECO_OUT=$(ECO_TEST) PSB_ECO_START=$(BUILD)/6_final.odb \
	    $(PNR) -log $(ECO_TEST).log flow/metal_eco.tcl > /dev/null 2>&1
	@grep -qF 'refused, line 5: u_ahb.hreadyout$$_DFFE_PP_ is not a spare cell' $(ECO_TEST).log
	@grep -qF 'refused, line 6: no net no_such_net' $(ECO_TEST).log
	@grep -qF "refused, line 8: 'add' is not taken" $(ECO_TEST).log
	@grep -qF "refused, line 9: 'move' is not taken" $(ECO_TEST).log
	@grep -qF 'refused, line 10: spare_c2r1_sdfh_1/CLK is not tied off' $(ECO_TEST).log
	@grep -qF 'refused, line 12: spare_c2r1_nand2_0/A is named twice' $(ECO_TEST).log
	@grep -qF 'refused, line 13: spare_c2r1_tielo_gates/L already drives spare_c2r1_lo_gates' $(ECO_TEST).log
	@grep -qF 'refused, line 14: new net dma_valid exists already' $(ECO_TEST).log
	@grep -qF 'refused, line 15: clk is a clock, supply or tie-off net' $(ECO_TEST).log
	@grep -qF 'refused, line 16: no register u_regs.no_such_reg' $(ECO_TEST).log
	@grep -qF 'refused, line 17: 2 cells match register u_core_reset.meta: ' $(ECO_TEST).log
	@grep -qF 'refused, line 18: u_core_reset.u_bypass is not a sequential cell' $(ECO_TEST).log
	@grep -qF 'refused, line 19: no cell u_regs.no_such_reg' $(ECO_TEST).log
	@grep -qF 'refused, line 20: u_regs.xerror$$_SDFF_PP0_ has no pin Q' $(ECO_TEST).log
	@grep -qF "refused, line 21: the tree from u_active.g_entry[0].u_entry.u_gate.u_icg/GCLK has no signal net of that pin's polarity" $(ECO_TEST).log
	@grep -qF 'refused, line 22: u_regs.xerror/D is not an output pin' $(ECO_TEST).log
	@grep -qF 'refused, line 23: spare_c2r1_aoi22_0 is a spare cell, use connect' $(ECO_TEST).log
	@grep -qF 'refused, line 24: u_regs.xerror/CLK is a clock pin' $(ECO_TEST).log
	@grep -qF 'refused, line 25: u_regs.xerror/QN is not an input signal pin' $(ECO_TEST).log
	@grep -qF 'refused, line 26: u_regs.xerror/SE is a scan or test pin' $(ECO_TEST).log
	@grep -qF 'refused, line 27: no cell u_regs.no_such_reg' $(ECO_TEST).log
	@grep -qF 'refused, line 28: clk is a clock, supply or tie-off net' $(ECO_TEST).log
	@grep -qF 'refused, line 29: u_regs.xerror$$_SDFF_PP0_/D is named twice' $(ECO_TEST).log
	@grep -qF 'refused, line 30: u_regs.xrdata[2]/D is on ' $(ECO_TEST).log
	@grep -qF 'refused, line 32: spare_c2r1_lo_gates is a clock, supply or tie-off net' $(ECO_TEST).log
	@grep -qF 'would have no load once u_regs.xrdata[3]/D leaves it' $(ECO_TEST).log
	@grep -qF 'refused, net mac_evt_valid would have 2 drivers' $(ECO_TEST).log
	@grep -qF 'refused, net eco_net_2 would have no load' $(ECO_TEST).log
	@grep -qF '28 refusals in tests/cases/metal_eco_bad.txt, nothing changed' $(ECO_TEST).log
	@test ! -e $(ECO_TEST)/6_final.odb
	@env PSB_ECO=tests/cases/metal_eco_planted.txt PSB_ECO_OUT=$(ECO_TEST)_sound PSB_ECO_START=$(BUILD)/6_final.odb \
	    $(PNR) -log $(ECO_TEST)_sound.log flow/metal_eco.tcl > /dev/null 2>&1 || { tail -30 $(ECO_TEST)_sound.log; exit 1; }
	@grep -qF '(reg u_regs.addr[13]: QN of u_regs.addr[13]$$_SDFF_PP0_)' $(ECO_TEST)_sound.log
	@grep -qF '(pin u_regs.xerror/D: on u_regs.xerror$$_SDFF_PP0_/D)' $(ECO_TEST)_sound.log
	@grep -qF '(tree u_core_reset.u_bypass/Y: driven by ' $(ECO_TEST)_sound.log
	@grep -qE 'metal_eco: [0-9]+ untouched nets routed again, 0 clock nets' $(ECO_TEST)_sound.log
	@! grep -q 'metal_eco: planted' $(ECO_TEST)_sound.log
	@test -e $(ECO_TEST)_sound/6_final.odb
	@! env PSB_ECO=tests/cases/metal_eco_planted.txt PSB_ECO_OUT=$(ECO_TEST)_planted PSB_ECO_START=$(BUILD)/6_final.odb \
	    PSB_ECO_PLANT="$(ECO_PLANTS)" $(PNR) -log $(ECO_TEST)_planted.log flow/metal_eco.tcl > /dev/null 2>&1
	@for plant in $(ECO_PLANTS); do grep -q "^metal_eco: planted $$plant, " $(ECO_TEST)_planted.log || exit 1; done
	@grep -qE 'failed, [0-9]+ design-rule markers' $(ECO_TEST)_planted.log
	@grep -q 'violation type: Short' $(ECO_TEST)_planted/reports/metal_eco_drc.rpt
	@grep -qE 'failed, [0-9]+ wiring faults' $(ECO_TEST)_planted.log
	@net=$$(sed -n 's/^metal_eco: planted open, the wire of \(.*\) destroyed$$/\1/p' $(ECO_TEST)_planted.log); \
	    grep -qF "failed, touched nets not routed: $$net" $(ECO_TEST)_planted.log
	@cell=$$(sed -n 's/^metal_eco: planted moved, \(.*\) one site east$$/\1/p' $(ECO_TEST)_planted.log); \
	    grep -qF "failed, 1 cells moved or resized: $$cell" $(ECO_TEST)_planted.log
	@net=$$(sed -n 's/^metal_eco: planted clock, \([^ ]*\) .*/\1/p' $(ECO_TEST)_planted.log); \
	    grep -qF "failed, clock nets routed again: $$net" $(ECO_TEST)_planted.log
	@grep -qE 'failed, [0-9]+ wire shapes in the keep-out' $(ECO_TEST)_planted.log
	@grep -qF 'failed, 1 cells added: planted_buffer' $(ECO_TEST)_planted.log
	@grep -qF 'failed, 1 cells removed' $(ECO_TEST)_planted.log
	@grep -qF '8 checks failed with faults planted' $(ECO_TEST)_planted.log
	@test ! -e $(ECO_TEST)_planted/6_final.odb
	@echo "test-metal-eco: every bad line refused, the sound change passed, every planted fault failed its check"

# The spare check with a change description must fail on the unchanged
# layout, pass on the layout that the change stage makes from it, and fail
# there again when a used island's lines are left out of the description.
SPARE_ECO_CASE := tests/cases/spares_three_islands.eco
test-spare-eco: $(BUILD)/6_final.odb $(BUILD)/6_final.def | $(KIT)/kit.tcl
	@rm -rf $(CHECKS)/test_spare_eco && mkdir -p $(CHECKS)/test_spare_eco
	@! $(PYTHON) scripts/check_spares.py $(BUILD)/6_final.def --kit $(KIT) --eco $(SPARE_ECO_CASE) \
	    > $(CHECKS)/test_spare_eco/unchanged.txt
	@grep -qF 'FAIL spare_c3r3_nand2_0/A is still on the tie-off spare_c3r3_lo_gates' $(CHECKS)/test_spare_eco/unchanged.txt
	@grep -qF 'FAIL spare_c3r3_tiehi_0/H is on no net' $(CHECKS)/test_spare_eco/unchanged.txt
	PSB_ECO=$(SPARE_ECO_CASE) PSB_ECO_OUT=$(CHECKS)/test_spare_eco PSB_ECO_START=$(BUILD)/6_final.odb \
	    $(call pnr_run,flow/metal_eco.tcl,$(CHECKS)/test_spare_eco/metal_eco.log)
	$(PYTHON) scripts/check_spares.py $(CHECKS)/test_spare_eco/6_final.def --kit $(KIT) --eco $(SPARE_ECO_CASE) \
	    > $(CHECKS)/test_spare_eco/changed.txt || { grep -E '^(FAIL|check_spares)' $(CHECKS)/test_spare_eco/changed.txt; exit 1; }
	@! $(PYTHON) scripts/check_spares.py $(CHECKS)/test_spare_eco/6_final.def --kit $(KIT) \
	    > $(CHECKS)/test_spare_eco/changed_plain.txt
	@grep -qF 'FAIL spare_c3r3_nand2_0/A is on ahb_hwdata[0], which no spare TIELO drives' $(CHECKS)/test_spare_eco/changed_plain.txt
	@grep -v 'spare_c2r3_' $(SPARE_ECO_CASE) > $(CHECKS)/test_spare_eco/partial.eco
	@! $(PYTHON) scripts/check_spares.py $(CHECKS)/test_spare_eco/6_final.def --kit $(KIT) \
	    --eco $(CHECKS)/test_spare_eco/partial.eco > $(CHECKS)/test_spare_eco/partial.txt
	@grep -qF 'FAIL spare_c2r3_buf_0 is wired, but no change description names it' $(CHECKS)/test_spare_eco/partial.txt
	@grep -qF "FAIL 23 unused spare buf cells, the specification's 24 less 0 used leaves 24" $(CHECKS)/test_spare_eco/partial.txt
	@echo "test-spare-eco: the spare check failed on the unchanged layout and the partial description, passed on the changed layout"

checks: scan-check four-state crossing-check clock-slew test-clock-slew test-metal-eco test-spare-eco

# sign-off
signoff-function:
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-function

early: $(BUILD)/3_place.def
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --early $(BUILD)/3_place.def --out $(BUILD)/signoff-early

# The interval above 2^24 us runs 16.8 million cycles, past the bench's
# default watchdog and too long for the sign-off bench, so it runs here alone.
CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v \
    $(PLATFORM)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_*.v $(PLATFORM)/verilog/stdcell/asap7sc7p5t_AO_RVT_*.v))
BENCH_FILES := $(RTL) $(sort $(wildcard tb/models/*.sv)) $(CELL_MODELS) tb/psb_tb.sv
LONG_WATCHDOG ?= 20000000

# The long run takes both clocks' periods from design.json, as the sign-off
# bench does.
CLOCK_PERIOD = $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "$(1)"))')

bench-long:
	@mkdir -p $(LOGS)
	@printf '%s\n' $(BENCH_FILES) > $(BUILD)/bench_long.f
	$(call bench_run,$(BUILD)/bench_long.f,psb_tb,+test=long_interval +watchdog=$(LONG_WATCHDOG) \
	    +hclk_period_ns=$(call CLOCK_PERIOD,hclk) +period_ns=$(call CLOCK_PERIOD,clk),$(LOGS)/bench_long.log)

# The sign-off bench runs only at design.json's clk period. The AHB reset run
# is repeated here at the standard grade's 1.25 ns, where hclk keeps one phase
# against clk instead of four.
bench-ahb-reset-800:
	@mkdir -p $(LOGS)
	@printf '%s\n' $(BENCH_FILES) > $(BUILD)/bench_ahb_reset_800.f
	$(call bench_run,$(BUILD)/bench_ahb_reset_800.f,psb_tb,+test=ahb_reset \
	    +hclk_period_ns=$(call CLOCK_PERIOD,hclk) +period_ns=1.25,$(LOGS)/bench_ahb_reset_800.log)

# The standard grade's record: the final layout timed with clk at 800 MHz
signoff-800: $(FINAL)/6_final.def $(FINAL)/6_final.gds
	$(SIGNOFF) run signoff/$(LEVEL)_800.toml -D build=$(BUILD) --only slack,clocks,power --out $(FINAL)/signoff-800

# Static drop with the block fed over all its M9 pins, beside the feed from
# the top that the main configuration judges
ir-pins: $(FINAL)/6_final.def $(FINAL)/6_final.v $(FINAL)/6_final.spef
	$(SIGNOFF) run signoff/$(LEVEL)_pins.toml -D build=$(BUILD) --only power,ir --out $(FINAL)/signoff-ir-pins

# Static drop with the grid fed along every M8 strap (derivative only): what
# the layers under M8 and the macros' grids drop
ir-probe: $(FINAL)/6_final.def $(FINAL)/6_final.v $(FINAL)/6_final.spef
	$(SIGNOFF) run signoff/$(LEVEL)_m8.toml -D build=$(BUILD) --only power,ir --out $(FINAL)/signoff-ir-m8

# One level from a clean checkout: synthesis to GDS, views, the project's
# checks and sign-off. The main sign-off runs of the two levels take turns,
# since each needs much of the machine's memory.
SIGNOFF_EXTRAS := bench-long bench-ahb-reset-800 check-withdrawn vt-share floorplan-check spare-check checks ir-pins \
    signoff-800 manifest-check
# With MAIN_FIRST set the main sign-off runs before the level's other runs,
# not after. make signoff sets it for the derivative, so that its main run
# goes beside gunnison_psb's drop and 800 MHz runs and the two main runs still take
# turns.
MAIN_FIRST ?=

signoff-level: handoff picture $(BUILD)/synth.v
	$(if $(MAIN_FIRST),,$(MAKE) --no-print-directory $(SIGNOFF_EXTRAS))
	$(PYTHON) scripts/vt_share.py $(FINAL)/6_final.v
	flock build/.signoff.lock $(SIGNOFF) run $(CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(FINAL)/signoff
	$(if $(MAIN_FIRST),$(MAKE) --no-print-directory $(SIGNOFF_EXTRAS))
	$(MAKE) --no-print-directory macro-power

# Each macro's open-gate share and power on the workload, at both grades, from
# the main and the 800 MHz sign-off runs
macro-power:
	$(PYTHON) scripts/macro_power.py $(FINAL)/signoff $(FINAL)/signoff-800 --labels 900MHz 800MHz \
	    > $(FINAL)/macro_power.txt
	cat $(FINAL)/macro_power.txt

# Both levels: gunnison_psb's synthesis first, which both take, then each
# level's build, checks and sign-off side by side
signoff:
	@mkdir -p build
	$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) synth
	$(MAKE) --no-print-directory -j2 $(addprefix signoff-of-,$(LEVELS))

signoff-of-%:
	$(MAKE) --no-print-directory -j1 LEVEL=$* BUILD=build/$* $(if $(filter-out $(BASE_LEVEL),$*),MAIN_FIRST=1) signoff-level

# protocol models, outside CI
model:
	$(MAKE) -C murphi

# continuous integration
# The function group and the crossing check run once, since both levels
# share the RTL and the bench. gunnison_psb is built to GDS and held to its
# manifest; the derivative is placed and checked up to early sign-off.
CI_STEPS := signoff-function gunnison_psb:gds-check gunnison_psb_c:synth gunnison_psb_c:place \
    gunnison_psb_c:equivalence gunnison_psb_c:early gunnison_psb_c:floorplan-check gunnison_psb_c:check-withdrawn \
    gunnison_psb_c:vt-share crossing-check test-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    case $$step in *:*) level=$${step%%:*}; target=$${step#*:};; *) level=$(BASE_LEVEL); target=$$step;; esac; \
	    if $(MAKE) --no-print-directory LEVEL=$$level BUILD=build/$$level $$target; then passed=$$((passed + 1)); verdict=passed; \
	    else failed=$$((failed + 1)); verdict=FAILED; fi; \
	    echo "=== $$step $$verdict, $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) $(KIT) $(KIT).sum

FORCE:
