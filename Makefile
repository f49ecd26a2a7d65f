THREADS ?= 8
BUILD ?= build
DESIGN_JSON ?= design.json
PYTHON_EXE ?= python3

OPENROAD = openroad -threads $(THREADS) -exit -no_splash
# Each stage depends on a stamp of its inputs' hashes, which changes only when their content does.
STAMP = scripts/stamp.sh
KIT = $(BUILD)/kit/kit.tcl
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(KIT)
RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON))
SDC_FILES = constraints/common.sdc constraints/func.sdc constraints/shift.sdc

# Run an OpenROAD stage: $(call openroad,SCRIPT,LOG,ENVIRONMENT)
define openroad
	@mkdir -p $(dir $(2))
	@echo "openroad $(1) -> $(2)"
	@env KIT=$(KIT) $(3) $(OPENROAD) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

.DEFAULT_GOAL := place

# TECHNOLOGY
kit: $(KIT)
$(BUILD)/kit/inputs.sha: flow/tech.tcl
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(KIT): $(BUILD)/kit/inputs.sha
	tclsh flow/tech.tcl $(BUILD)/kit

# SYNTHESIS
synth: $(BUILD)/synth/rename_stage.v
$(BUILD)/synth/inputs.sha: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc_delay.script $(KIT)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/synth/rename_stage.v: $(BUILD)/synth/inputs.sha
	env TMPDIR=/tmp KIT=$(KIT) DESIGN_JSON=$(DESIGN_JSON) OUTPUT=$(BUILD)/synth CLOCK_PS=1250 \
		yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	scripts/check_withdrawn.sh $@

# FLOORPLAN, SCAN SWAP AND POWER GRID
# FLOORPLAN_SHAPE (rectangle or L) overrides the outline's shape in flow/settings.tcl.
FLOORPLAN_SHAPE ?=
floorplan: $(BUILD)/floorplan/3_pdn.odb
$(BUILD)/floorplan/1_inputs.sha: $(BUILD)/synth/rename_stage.v flow/floorplan.tcl flow/outline.tcl $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS) FLOORPLAN_SHAPE=$(FLOORPLAN_SHAPE)
$(BUILD)/floorplan/1_floorplan.odb: $(BUILD)/floorplan/1_inputs.sha
	$(call openroad,flow/floorplan.tcl,$(BUILD)/floorplan/1_floorplan.log,NETLIST=$(BUILD)/synth/rename_stage.v OUTLINE=flow/outline.tcl FLOORPLAN_SHAPE=$(FLOORPLAN_SHAPE) OUTPUT=$@)
$(BUILD)/floorplan/2_inputs.sha: $(BUILD)/floorplan/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/floorplan/2_scan.odb: $(BUILD)/floorplan/2_inputs.sha
	$(call openroad,flow/scan_swap.tcl,$(BUILD)/floorplan/2_scan.log,INPUT=$(BUILD)/floorplan/1_floorplan.odb OUTPUT=$@)
$(BUILD)/floorplan/3_inputs.sha: $(BUILD)/floorplan/2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/floorplan/3_pdn.odb: $(BUILD)/floorplan/3_inputs.sha
	$(call openroad,flow/pdn.tcl,$(BUILD)/floorplan/3_pdn.log,INPUT=$(BUILD)/floorplan/2_scan.odb OUTPUT=$@)

# PLACEMENT
global_place: $(BUILD)/place/1_global.odb
$(BUILD)/place/1_inputs.sha: $(BUILD)/floorplan/3_pdn.odb flow/global_place.tcl $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/place/1_global.odb: $(BUILD)/place/1_inputs.sha
	$(call openroad,flow/global_place.tcl,$(BUILD)/place/1_global.log,INPUT=$(BUILD)/floorplan/3_pdn.odb SDC=constraints/func.sdc OUTPUT=$@)

$(BUILD)/place/2_inputs.sha: $(BUILD)/place/1_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/place/2_stitched.odb: $(BUILD)/place/2_inputs.sha
	$(call openroad,flow/scan_stitch.tcl,$(BUILD)/place/2_stitched.log,INPUT=$(BUILD)/place/1_global.odb OUTPUT=$@)

$(BUILD)/place/3_inputs.sha: $(BUILD)/place/2_stitched.odb flow/repair.tcl $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/place/3_repaired.odb: $(BUILD)/place/3_inputs.sha
	$(call openroad,flow/repair.tcl,$(BUILD)/place/3_repaired.log,INPUT=$(BUILD)/place/2_stitched.odb SDC=constraints/func.sdc OUTPUT=$@)

$(BUILD)/place/4_inputs.sha: $(BUILD)/place/3_repaired.odb flow/detail_place.tcl $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/place/4_placed.odb: $(BUILD)/place/4_inputs.sha
	$(call openroad,flow/detail_place.tcl,$(BUILD)/place/4_placed.log,INPUT=$(BUILD)/place/3_repaired.odb OUTPUT=$@)

# PLACEMENT REPORTS
REPORTS = $(BUILD)/place/reports
place: $(REPORTS)/done.txt
$(REPORTS)/inputs.sha: $(BUILD)/place/4_placed.odb $(BUILD)/floorplan/2_scan.odb flow/report_timing.tcl flow/report_place.tcl \
		flow/check_physical.tcl flow/ir.tcl scripts/check_floorplan.tcl scripts/layout_image.py $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(REPORTS)/done.txt: $(REPORTS)/inputs.sha
	$(call openroad,flow/report_timing.tcl,$(REPORTS)/timing_func.log,INPUT=$(BUILD)/place/4_placed.odb MODE=func SDC=constraints/func.sdc REPORTS=$(REPORTS))
	$(call openroad,flow/report_timing.tcl,$(REPORTS)/timing_shift.log,INPUT=$(BUILD)/place/4_placed.odb MODE=shift SDC=constraints/shift.sdc REPORTS=$(REPORTS))
	$(call openroad,flow/ir.tcl,$(REPORTS)/ir.log,INPUT=$(BUILD)/place/4_placed.odb SDC=constraints/func.sdc REPORTS=$(REPORTS))
	$(call openroad,flow/report_place.tcl,$(REPORTS)/place.log,INPUT=$(BUILD)/place/4_placed.odb REPORTS=$(REPORTS))
	$(PYTHON_EXE) scripts/layout_image.py $(REPORTS)/placed.def $(REPORTS)/placed.png $$(tclsh scripts/kit_lefs.tcl $(KIT))
	$(PYTHON_EXE) scripts/unit_map.py $(REPORTS)/placed.def $(REPORTS)/placed_units.png
	$(call openroad,flow/check_physical.tcl,$(REPORTS)/check_physical.log,INPUT=$(BUILD)/place/4_placed.odb)
	$(call openroad,scripts/check_floorplan.tcl,$(REPORTS)/check_floorplan.log,FLOORPLAN_DB=$(BUILD)/floorplan/2_scan.odb INPUT=$(BUILD)/place/4_placed.odb)
	scripts/check_withdrawn.sh $(BUILD)/synth/rename_stage.v $(REPORTS)/placed.def
	@grep -h "^TIMING\|^UTILIZATION\|^SLVT\|^IR\|Worstcase voltage\|Average IR\|Worstcase IR" $(REPORTS)/*.log | tee $@

# CONTINUOUS INTEGRATION
# The function checks of signoff, the flow through scan stitching with its own checks (the floorplan and scan
# targets on the legalized placement, since a global placement may leave a cell over the notch),
# signoff's early run on the stitched database, and the four-state run on the synthesized netlist.
SIGNOFF = signoff run signoff/rename_stage.toml
.PHONY: ci ci-function ci-early ci-xcheck ci-flow
ci: ci-function ci-flow ci-early ci-xcheck
	@echo "ci: 4 passed, 0 failed"

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

ci-early: $(BUILD)/place/2_stitched.odb
	$(SIGNOFF) --early $(BUILD)/place/2_stitched.odb --out $(BUILD)/signoff/early

ci-xcheck: $(BUILD)/synth/rename_stage.v
	KIT=$(KIT) scripts/xcheck.sh $(BUILD)/synth/rename_stage.v $(BUILD)/xcheck

# Fails on an SDC warning, an unconstrained or unclocked endpoint (in shift mode too, behind the clock
# gates), an illegal macro or an unconnected supply.
CHECKS = $(BUILD)/place/checks
ci-flow: $(CHECKS)/done.txt
$(CHECKS)/inputs.sha: $(BUILD)/place/2_stitched.odb $(BUILD)/place/4_placed.odb flow/check_timing.tcl flow/check_physical.tcl scripts/check_floorplan.tcl \
		tests/cases/break_macro_clock.tcl tests/cases/shift_port_case.sdc $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(CHECKS)/done.txt: $(CHECKS)/inputs.sha
	$(call openroad,flow/check_timing.tcl,$(CHECKS)/timing_func.log,INPUT=$(BUILD)/place/2_stitched.odb MODE=func SDC=constraints/func.sdc REPORTS=$(CHECKS))
	scripts/sdc_warnings.sh $(CHECKS)/timing_func.log
	$(call openroad,flow/check_timing.tcl,$(CHECKS)/timing_shift.log,INPUT=$(BUILD)/place/2_stitched.odb MODE=shift SDC=constraints/shift.sdc REPORTS=$(CHECKS))
	scripts/sdc_warnings.sh $(CHECKS)/timing_shift.log
	$(call openroad,tests/cases/break_macro_clock.tcl,$(CHECKS)/break_macro_clock.log,INPUT=$(BUILD)/place/2_stitched.odb OUTPUT=$(CHECKS)/macro_unclocked.odb)
	if env KIT=$(KIT) INPUT=$(CHECKS)/macro_unclocked.odb MODE=func SDC=constraints/func.sdc REPORTS=$(CHECKS)/macro_unclocked \
		$(OPENROAD) flow/check_timing.tcl > $(CHECKS)/macro_unclocked.log 2>&1; then \
		echo "FAIL check_timing.tcl passed a checkpoint macro left unclocked in func mode"; exit 1; fi
	grep -q "^CHECK FAIL func" $(CHECKS)/macro_unclocked.log
	if env KIT=$(KIT) INPUT=$(BUILD)/place/2_stitched.odb MODE=shift SDC=tests/cases/shift_port_case.sdc REPORTS=$(CHECKS)/shift_port_case \
		$(OPENROAD) flow/check_timing.tcl > $(CHECKS)/shift_port_case.log 2>&1; then \
		echo "FAIL check_timing.tcl passed shift mode held by a case on the scan_en port"; exit 1; fi
	grep -q "^CHECK FAIL shift" $(CHECKS)/shift_port_case.log
	$(call openroad,flow/check_physical.tcl,$(CHECKS)/physical.log,INPUT=$(BUILD)/place/2_stitched.odb GRID_ONLY=1)
	$(call openroad,scripts/check_floorplan.tcl,$(CHECKS)/floorplan.log,FLOORPLAN_DB=$(BUILD)/floorplan/2_scan.odb INPUT=$(BUILD)/place/4_placed.odb)
	scripts/check_withdrawn.sh $(BUILD)/synth/rename_stage.v
	@{ grep -h "CHECK PASS\|problems from check_setup" $(CHECKS)/timing_*.log $(CHECKS)/physical.log $(CHECKS)/floorplan.log; \
		grep -h "^CHECK FAIL" $(CHECKS)/macro_unclocked.log $(CHECKS)/shift_port_case.log | sed 's/^/BROKEN /'; } | tee $@

# FEED POINTS
# signoff's [power] sources follow the feed points of the placed design's IR estimate.
.PHONY: power-sources
power-sources: $(REPORTS)/done.txt
	$(PYTHON_EXE) scripts/power_sources.py $(REPORTS)/ir_sources.txt signoff/rename_stage.toml

# OWN CHECKS ON BAD INPUTS
test-checks: $(BUILD)/place/4_placed.odb
	tests/run_checks.sh $(BUILD)


# BACK END
include flow/backend.mk
include flow/handoff.mk
include flow/parent_trial.mk

# SIGN-OFF
# Everything from the checkout to GDS, then the whole signoff run, with the views, reports, the
# hand-off views and the project's own scripts built beside it. A failing part doesn't stop the others, so one run shows
# every miss, and the target fails if any part did. RECORD=1 writes the run's figures to
# runs/signoff.csv, which the record check holds later runs to. RELEASE=1 runs signoff with its release
# bars, under which nothing may be open. signoff takes --record and --release only in runs of their
# own, so with both set the record run goes first, into signoff/record, and the release run then holds
# the build to the figures that it wrote.
.PHONY: signoff own-checks
signoff: $(FINAL)/rename_stage.gds
	@status=0; \
	$(MAKE) -k --no-print-directory final congestion scan-shift own-checks handoff handoff-figures > $(BUILD)/signoff_parts.log 2>&1 & parts=$$!; \
	$(if $(and $(RECORD),$(RELEASE)),$(SIGNOFF) -D build=$(BUILD) --out $(BUILD)/signoff/record --record || status=1;) \
	$(SIGNOFF) -D build=$(BUILD) --out $(BUILD)/signoff/full $(if $(RELEASE),--release,$(if $(RECORD),--record)) || status=1; \
	wait $$parts || { status=1; tail -40 $(BUILD)/signoff_parts.log; }; \
	grep -h "^PASS\|^FAIL\|^CUT\|^CHECK\|^XCHECK\|^SLVT\|^CONGESTION\|^TIMING\|^CLOCK\|^MACRO\|^HOLD\|^VIEW\|^PARENT\|^ARCS\|^EARLY" $(BUILD)/signoff_parts.log; \
	exit $$status

own-checks: $(FINAL)/done.txt
	@status=0; \
	KIT=$(KIT) scripts/xcheck.sh $(FINAL)/rename_stage.v $(BUILD)/xcheck_final || status=1; \
	$(PYTHON_EXE) scripts/check_slvt.py $(FINAL)/rename_stage.v || status=1; \
	env KIT=$(KIT) FLOORPLAN_DB=$(BUILD)/floorplan/2_scan.odb INPUT=$(FINAL)/rename_stage.odb DEF=$(FINAL)/rename_stage.def \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FINAL)/check_floorplan.log 2>&1 || { tail -30 $(FINAL)/check_floorplan.log; status=1; }; \
	grep -h "^CHECK" $(FINAL)/check_floorplan.log; \
	scripts/check_withdrawn.sh $(BUILD)/synth/rename_stage.v $(FINAL)/rename_stage.v $(FINAL)/rename_stage.def $(FINAL)/rename_stage.gds || status=1; \
	exit $$status

# PICTURES
# The committed layout pictures, drawn from the final GDS by scripts/layout_picture.py: doc/layout.png is
# the final stage's picture, doc/layout_small.png the README's small one.
.PHONY: pictures
pictures: $(FINAL)/done.txt
	cp $(FINAL)/layout.png doc/layout.png
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL)/rename_stage.gds doc/layout_small.png --width 360 \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$(tclsh scripts/kit_lefs.tcl $(KIT))
