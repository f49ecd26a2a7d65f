# PARENT PLACEMENT TRIAL
# The block and a stand-in branch unit in its notch, placed and globally routed in a parent die on the
# kit's technology LEF and on the copy whose OVERLAP layer is enabled. The tools' findings are written
# down and fail nothing. A trial that crashes or leaves a result unparsed fails the target. A small parent
# also reads the FF func view as its max library and the early view as its min library, and fails the target
# when the min arrival at the block's output is not below the max.
PARENT = $(BUILD)/parent_trial
PARENT_LEF ?= $(HANDOFF)/rename_stage.lef
PARENT_TECHS = kit overlap
PARENT_SCRIPTS = scripts/parent_views.py scripts/check_views.py flow/parent_trial.tcl scripts/parent_summary.py tests/cases/parent_trial_no_route.log \
	tests/cases/parent_trial_no_inset_guides.log flow/parent_timing.tcl tests/cases/parent_timing_no_fall.log \
	tests/cases/parent_timing_max_only.log
# The output whose clock-to-output the parent reads from the FF func view and its early view
PARENT_TIMED_PIN = br_ckpt_valid
PARENT_PORTS = $(shell printf '%s\n' 'source flow/settings.tcl' \
	'foreach {name side patterns} $$port_groups { if {$$side eq "notch_south"} { puts $$patterns } }' | tclsh)
PARENT_TRIAL_ENV = BLOCK=rename_stage BLOCK_LEF=$(PARENT_LEF) BRANCH_LEF=$(PARENT)/branch_unit.lef \
	SETBACK_LEF=$(PARENT)/branch_setback.lef INSET_LEF=$(PARENT)/branch_inset.lef NETLIST=$(PARENT)/parent.v TOP=parent

.PHONY: parent-trial
parent-trial: $(PARENT)/summary.txt
handoff: $(PARENT)/summary.txt

# The abstract is written with the views, and the OVERLAP copy of the technology LEF by their checks.
$(HANDOFF)/rename_stage.lef: $(HANDOFF_WORK)/views.txt
$(PARENT)/inputs.sha: $(HANDOFF_WORK)/checks.txt $(PARENT_LEF) $(PARENT_SCRIPTS) flow/settings.tcl $(KIT)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(PARENT)/summary.txt: $(PARENT)/inputs.sha
	@rm -rf $(foreach tech,$(PARENT_TECHS),$(PARENT)/$(tech))
	$(PYTHON_EXE) scripts/parent_views.py $(PARENT_LEF) $(PARENT)/branch_unit.lef $(PARENT)/parent.v \
		--setback-lef $(PARENT)/branch_setback.lef --inset-lef $(PARENT)/branch_inset.lef --ports $(PARENT_PORTS) > $(PARENT)/views.log || { cat $(PARENT)/views.log; exit 1; }
	$(call openroad,flow/parent_trial.tcl,$(PARENT)/kit/trial.log,TECH_LEF=$(KIT_TECH_LEF) $(PARENT_TRIAL_ENV) WORK=$(PARENT)/kit)
	$(call openroad,flow/parent_trial.tcl,$(PARENT)/overlap/trial.log,TECH_LEF=$(HANDOFF_WORK)/tech_overlap.lef $(PARENT_TRIAL_ENV) WORK=$(PARENT)/overlap)
	$(call openroad,flow/parent_timing.tcl,$(PARENT)/timing.log,TECH_LEF=$(KIT_TECH_LEF) BLOCK_LEF=$(PARENT_LEF) BLOCK=rename_stage \
		MAX_LIBERTY=$(HANDOFF)/rename_stage_func_FF.lib MIN_LIBERTY=$(HANDOFF)/rename_stage_func_FF_early.lib \
		SDC=$(HANDOFF)/rename_stage_func.sdc PIN=$(PARENT_TIMED_PIN) WORK=$(PARENT))
	$(PYTHON_EXE) scripts/parent_summary.py --views $(PARENT)/views.log --timing $(PARENT)/timing.log \
		$(foreach tech,$(PARENT_TECHS),--log $(tech)=$(PARENT)/$(tech)/trial.log) > $(PARENT)/summary.log || { cat $(PARENT)/summary.log; exit 1; }
	if $(PYTHON_EXE) scripts/parent_summary.py --views $(PARENT)/views.log --log kit=tests/cases/parent_trial_no_route.log \
		--timing $(PARENT)/timing.log > $(PARENT)/broken.log; then echo "FAIL parent_summary.py passed a trial log without a GRT-0014 line"; exit 1; fi
	if $(PYTHON_EXE) scripts/parent_summary.py --views $(PARENT)/views.log --log kit=tests/cases/parent_trial_no_inset_guides.log \
		--timing $(PARENT)/timing.log > $(PARENT)/broken_inset.log; then echo "FAIL parent_summary.py passed a trial log without the inset's guide line"; exit 1; fi
	if $(PYTHON_EXE) scripts/parent_summary.py --views $(PARENT)/views.log --log kit=$(PARENT)/kit/trial.log \
		--timing tests/cases/parent_timing_no_fall.log > $(PARENT)/broken_timing.log; then \
		echo "FAIL parent_summary.py passed a timing log without its fall line"; exit 1; fi
	if $(PYTHON_EXE) scripts/parent_summary.py --views $(PARENT)/views.log --log kit=$(PARENT)/kit/trial.log \
		--timing tests/cases/parent_timing_max_only.log > $(PARENT)/broken_max_only.log; then \
		echo "FAIL parent_summary.py passed a timing log whose min arrivals equal the max"; exit 1; fi
	@{ grep -h "^PARENT" $(PARENT)/summary.log; grep -h "^FAIL" $(PARENT)/broken.log $(PARENT)/broken_inset.log \
		$(PARENT)/broken_timing.log $(PARENT)/broken_max_only.log | sed 's/^/BROKEN /'; } | tee $@.next
	@test $$(grep -c "^BROKEN" $@.next) -eq 4 || { echo "FAIL parent_summary.py printed no FAIL line on a bad log"; exit 1; }
	@mv $@.next $@
