# HAND-OFF VIEWS
# The views that core integration reads, gathered from the final stage into one folder with their
# checksums. The checksums are written only once the checks of the views have passed on them and
# failed on broken copies.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rename_stage_$(mode)_$(corner).lib))
HANDOFF_EARLY_LIBS = $(HANDOFF_LIBS:.lib=_early.lib)
HANDOFF_SCRIPTS = flow/handoff_views.tcl flow/handoff_sdc.tcl flow/handoff_model.tcl scripts/abstract_lef.py \
	scripts/liberty_supplies.py
HANDOFF_CHECKS = scripts/check_views.py scripts/load_views.tcl scripts/flat_arcs.tcl scripts/check_liberty_arcs.py \
	scripts/check_withdrawn.sh tests/cases/break_views.py tests/cases/shift_hold_arc.py tests/cases/shift_output_arc.py \
	doc/interface.rst
KIT_TECH_LEF = $$(tclsh scripts/kit_lefs.tcl $(KIT) | cut -d' ' -f1)
OBSTRUCTED_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8
# Bit 63 of each dispatch lane is tied low and has no arc.
UNTIMED_OUTPUTS = 'disp?_uop[63]' 'disp?_uop[127]' 'disp?_uop[191]'
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
FLAT_LOGS = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/flat_$(view).log)
# Tolerance in ps of a Liberty arc against flat timing, reasoned in doc/integration.rst
ARC_TOLERANCE = 3
# The integration note gives this port's setup arc with the block's derates as well.
DERATED_PORTS = br_redirect_ckpt[0]

.PHONY: handoff handoff-figures
handoff: $(HANDOFF)/SHA256SUMS

# The clock figures of doc/integration.rst (mean arrival, insertion delay, clk capacitance) from the views.
handoff-figures: $(HANDOFF)/SHA256SUMS
	$(PYTHON_EXE) scripts/view_figures.py --summary $(HANDOFF_WORK)/views.txt --handoff $(HANDOFF)

# The parasitics are written by the session that writes the final database.
$(FINAL)/rename_stage.spef: $(FINAL)/rename_stage.odb ;

# LAYOUT, PARASITICS, NETLISTS, ABSTRACT, CONSTRAINTS AND LIBERTY
# ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
$(HANDOFF_WORK)/inputs.sha: $(FINAL)/rename_stage.odb $(FINAL)/rename_stage.gds $(FINAL)/rename_stage.spef \
		$(HANDOFF_SCRIPTS) $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(HANDOFF_WORK)/views.txt: $(HANDOFF_WORK)/inputs.sha
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(FINAL)/rename_stage.odb $(FINAL)/rename_stage.gds $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do cp $(FINAL)/rename_stage.spef $(HANDOFF)/rename_stage_$$corner.spef; done
	$(call openroad,flow/handoff_views.tcl,$(HANDOFF_WORK)/views.log,INPUT=$(FINAL)/rename_stage.odb OUTPUT=$(HANDOFF) OUTLINE=$(HANDOFF_WORK)/outline.txt RAW_LEF=$(HANDOFF_WORK)/raw.lef)
	$(PYTHON_EXE) scripts/abstract_lef.py $(HANDOFF_WORK)/raw.lef $(HANDOFF_WORK)/outline.txt $(HANDOFF)/rename_stage.lef > $(HANDOFF_WORK)/abstract.log
	$(call openroad,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_func.log,INPUT=$(FINAL)/rename_stage.odb SPEF=$(FINAL)/rename_stage.spef SDC=constraints/func.sdc OUTPUT=$(HANDOFF)/rename_stage_func.sdc MODEL_SDC=$(HANDOFF_WORK)/model_func.sdc)
	$(call openroad,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_shift.log,INPUT=$(FINAL)/rename_stage.odb SPEF=$(FINAL)/rename_stage.spef SDC=constraints/shift.sdc OUTPUT=$(HANDOFF)/rename_stage_shift.sdc MODEL_SDC=$(HANDOFF_WORK)/model_shift.sdc)
	$(call openroad,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_func_SS.log,MODE=func CORNER=SS INPUT=$(FINAL)/rename_stage.odb SPEF=$(FINAL)/rename_stage.spef SDC=$(HANDOFF_WORK)/model_func.sdc BLOCK_SDC=$(HANDOFF)/rename_stage_func.sdc OUTPUT=$(HANDOFF_WORK)/rename_stage_func_SS.lib)
	$(call openroad,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_func_TT.log,MODE=func CORNER=TT INPUT=$(FINAL)/rename_stage.odb SPEF=$(FINAL)/rename_stage.spef SDC=$(HANDOFF_WORK)/model_func.sdc BLOCK_SDC=$(HANDOFF)/rename_stage_func.sdc OUTPUT=$(HANDOFF_WORK)/rename_stage_func_TT.lib)
	$(call openroad,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_func_FF.log,MODE=func CORNER=FF INPUT=$(FINAL)/rename_stage.odb SPEF=$(FINAL)/rename_stage.spef SDC=$(HANDOFF_WORK)/model_func.sdc BLOCK_SDC=$(HANDOFF)/rename_stage_func.sdc OUTPUT=$(HANDOFF_WORK)/rename_stage_func_FF.lib)
	$(call openroad,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_shift_SS.log,MODE=shift CORNER=SS INPUT=$(FINAL)/rename_stage.odb SPEF=$(FINAL)/rename_stage.spef SDC=$(HANDOFF_WORK)/model_shift.sdc BLOCK_SDC=$(HANDOFF)/rename_stage_shift.sdc OUTPUT=$(HANDOFF_WORK)/rename_stage_shift_SS.lib)
	$(call openroad,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_shift_TT.log,MODE=shift CORNER=TT INPUT=$(FINAL)/rename_stage.odb SPEF=$(FINAL)/rename_stage.spef SDC=$(HANDOFF_WORK)/model_shift.sdc BLOCK_SDC=$(HANDOFF)/rename_stage_shift.sdc OUTPUT=$(HANDOFF_WORK)/rename_stage_shift_TT.lib)
	$(call openroad,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_shift_FF.log,MODE=shift CORNER=FF INPUT=$(FINAL)/rename_stage.odb SPEF=$(FINAL)/rename_stage.spef SDC=$(HANDOFF_WORK)/model_shift.sdc BLOCK_SDC=$(HANDOFF)/rename_stage_shift.sdc OUTPUT=$(HANDOFF_WORK)/rename_stage_shift_FF.lib)
	for view in $(notdir $(HANDOFF_LIBS)); do \
		$(PYTHON_EXE) scripts/liberty_supplies.py $(HANDOFF_WORK)/$$view $(HANDOFF)/$$view || exit 1; done > $(HANDOFF_WORK)/supplies.log
	@grep -h "^ABSTRACT\|^SDC\|^CLOCK" $(HANDOFF_WORK)/abstract.log $(HANDOFF_WORK)/sdc_*.log $(HANDOFF_WORK)/model_*.log | tee $@

# FLAT TIMING OF EACH VIEW
# The routed block at the view's corner with the view's constraints, every port of the port groups.
$(HANDOFF_WORK)/flat_%.log: $(HANDOFF_WORK)/views.txt scripts/flat_arcs.tcl constraints/common.sdc $(FLOW_COMMON)
	$(call openroad,scripts/flat_arcs.tcl,$@.part,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		INPUT=$(FINAL)/rename_stage.odb SPEF=$(FINAL)/rename_stage.spef SDC=$(HANDOFF_WORK)/model_$(word 1,$(subst _, ,$*)).sdc \
		CLOCK=$(if $(filter func_%,$*),core_clk,shift_clk) GROUPS=constraints/common.sdc WORK=$(HANDOFF_WORK) \
		DERATED_PORTS="$(DERATED_PORTS)")
	@mv $@.part $@

# EARLY VIEWS
# Each view again with the earliest arrival at every output in its clock-to-output tables, for a parent's
# min library. The figures come from the flat run of the view's corner and mode.
$(HANDOFF_WORK)/early.txt: $(HANDOFF_WORK)/views.txt $(FLAT_LOGS) scripts/early_view.py scripts/check_liberty_arcs.py
	for view in $(HANDOFF_VIEWS); do \
		$(PYTHON_EXE) scripts/early_view.py --liberty $(HANDOFF)/rename_stage_$$view.lib --flat $(HANDOFF_WORK)/flat_$$view.log \
			--output $(HANDOFF)/rename_stage_$${view}_early.lib || exit 1; done > $(HANDOFF_WORK)/early.log || { cat $(HANDOFF_WORK)/early.log; exit 1; }
	@grep -h "^EARLY" $(HANDOFF_WORK)/early.log | tee $@

# CHECKS OF THE VIEWS
# Pins, ports and Liberty pins against each other, port_groups and the interface document; the withdrawn
# macro; setup, hold and clock-to-output arcs on every timed pin of each Liberty view and early view; the
# views as OpenROAD reads them, on the kit's technology LEF and on a copy whose OVERLAP layer is enabled;
# and every arc of each Liberty view and early view against flat timing at its corner and mode.
$(HANDOFF_WORK)/checks.txt: $(HANDOFF_WORK)/views.txt $(HANDOFF_WORK)/early.txt $(HANDOFF_CHECKS) $(FLAT_LOGS)
	$(PYTHON_EXE) scripts/check_views.py --lef $(HANDOFF)/rename_stage.lef --netlist $(HANDOFF)/rename_stage.v \
		--pg-netlist $(HANDOFF)/rename_stage_pg.v --outline $(HANDOFF_WORK)/outline.txt \
		$(foreach view,$(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS),--liberty $(view)) > $(HANDOFF_WORK)/check_views.log || { cat $(HANDOFF_WORK)/check_views.log; exit 1; }
	scripts/check_withdrawn.sh $(HANDOFF)/rename_stage.v $(HANDOFF)/rename_stage_pg.v $(HANDOFF)/rename_stage.lef \
		$(HANDOFF)/rename_stage.gds > $(HANDOFF_WORK)/withdrawn.log || { cat $(HANDOFF_WORK)/withdrawn.log; exit 1; }
	for view in $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(corner)_early); do \
		$(PYTHON_EXE) scripts/check_liberty_arcs.py --complete --liberty $(HANDOFF)/rename_stage_func_$$view.lib \
			--except clk scan_en $(UNTIMED_OUTPUTS) && \
		$(PYTHON_EXE) scripts/check_liberty_arcs.py --complete --liberty $(HANDOFF)/rename_stage_shift_$$view.lib \
			--except clk $(UNTIMED_OUTPUTS) || exit 1; \
		done > $(HANDOFF_WORK)/complete.log || { cat $(HANDOFF_WORK)/complete.log; exit 1; }
	sed 's/^#\(LAYER OVERLAP\|  TYPE OVERLAP ;\|END OVERLAP\)/\1/' $(KIT_TECH_LEF) > $(HANDOFF_WORK)/tech_overlap.lef
	$(call openroad,scripts/load_views.tcl,$(HANDOFF_WORK)/load_kit_tech.log,TECH_LEF=$(KIT_TECH_LEF) LEF=$(HANDOFF)/rename_stage.lef TOP=rename_stage LAYERS="$(OBSTRUCTED_LAYERS)" LIBERTY="$(HANDOFF_LIBS)" MIN_LIBERTY="$(HANDOFF_EARLY_LIBS)")
	$(call openroad,scripts/load_views.tcl,$(HANDOFF_WORK)/load_overlap_tech.log,TECH_LEF=$(HANDOFF_WORK)/tech_overlap.lef LEF=$(HANDOFF)/rename_stage.lef TOP=rename_stage LAYERS="$(OBSTRUCTED_LAYERS) OVERLAP" LIBERTY="" MIN_LIBERTY="")
	for view in $(HANDOFF_VIEWS); do \
		$(PYTHON_EXE) scripts/check_liberty_arcs.py --liberty $(HANDOFF)/rename_stage_$$view.lib --flat $(HANDOFF_WORK)/flat_$$view.log \
			--tolerance $(ARC_TOLERANCE) > $(HANDOFF_WORK)/check_arcs_$$view.log || { grep "^FAIL" $(HANDOFF_WORK)/check_arcs_$$view.log | tail -20; exit 1; }; \
		$(PYTHON_EXE) scripts/check_liberty_arcs.py --early --liberty $(HANDOFF)/rename_stage_$${view}_early.lib \
			--flat $(HANDOFF_WORK)/flat_$$view.log --tolerance $(ARC_TOLERANCE) > $(HANDOFF_WORK)/check_arcs_$${view}_early.log || \
			{ grep "^FAIL" $(HANDOFF_WORK)/check_arcs_$${view}_early.log | tail -20; exit 1; }; \
		done
	@grep -h "^PORTS\|^PINS\|^ORDER\|^LOAD rename_stage.lef\|^PASS\|^FAIL" $(HANDOFF_WORK)/check_views.log \
		$(HANDOFF_WORK)/withdrawn.log $(HANDOFF_WORK)/complete.log $(HANDOFF_WORK)/load_*.log \
		$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/check_arcs_$(view).log $(HANDOFF_WORK)/check_arcs_$(view)_early.log) | tee $@
	@grep -h "^DERATED" $(FLAT_LOGS) | tee -a $@

# The same checks must fail on broken copies of the abstract, the SS view and the FF views. The FF view's hold
# arc is moved 10 ps the optimistic way, so that a parent would pass a hold path that fails in the block, and
# so is a clock-to-output arc of the FF early view, which a parent's hold check reads.
$(HANDOFF_WORK)/broken.txt: $(HANDOFF_WORK)/checks.txt
	$(PYTHON_EXE) tests/cases/break_views.py $(HANDOFF)/rename_stage.lef $(HANDOFF)/rename_stage_func_SS.lib \
		$(HANDOFF_WORK)/broken.lef $(HANDOFF_WORK)/broken.lib
	if $(PYTHON_EXE) scripts/check_views.py --lef $(HANDOFF_WORK)/broken.lef --netlist $(HANDOFF)/rename_stage.v \
		--pg-netlist $(HANDOFF)/rename_stage_pg.v --outline $(HANDOFF_WORK)/outline.txt --liberty $(HANDOFF_WORK)/broken.lib \
		> $(HANDOFF_WORK)/broken_views.log; then echo "FAIL check_views.py passed a broken abstract and view"; exit 1; fi
	if $(PYTHON_EXE) scripts/check_liberty_arcs.py --liberty $(HANDOFF_WORK)/broken.lib --complete --except clk scan_en $(UNTIMED_OUTPUTS) \
		> $(HANDOFF_WORK)/broken_complete.log; then echo "FAIL check_liberty_arcs.py --complete passed a broken view"; exit 1; fi
	if $(PYTHON_EXE) scripts/check_liberty_arcs.py --liberty $(HANDOFF_WORK)/broken.lib --flat $(HANDOFF_WORK)/flat_func_SS.log \
		--tolerance $(ARC_TOLERANCE) > $(HANDOFF_WORK)/broken_arcs.log; then \
		echo "FAIL check_liberty_arcs.py passed a broken view"; exit 1; fi
	$(PYTHON_EXE) tests/cases/shift_hold_arc.py $(HANDOFF)/rename_stage_func_FF.lib 'dec_uop[15]' rise -10 \
		$(HANDOFF_WORK)/broken_hold.lib
	if $(PYTHON_EXE) scripts/check_liberty_arcs.py --liberty $(HANDOFF_WORK)/broken_hold.lib --flat $(HANDOFF_WORK)/flat_func_FF.log \
		--tolerance $(ARC_TOLERANCE) > $(HANDOFF_WORK)/broken_hold_arcs.log; then \
		echo "FAIL check_liberty_arcs.py passed an FF view with a hold arc 10 ps off"; exit 1; fi
	grep -q '^FAIL hold dec_uop\[15\] rise' $(HANDOFF_WORK)/broken_hold_arcs.log || \
		{ echo "FAIL check_liberty_arcs.py failed the FF view, but not on its moved hold arc"; exit 1; }
	$(PYTHON_EXE) tests/cases/shift_output_arc.py $(HANDOFF)/rename_stage_func_FF_early.lib 'disp0_uop[0]' rise 10 \
		$(HANDOFF_WORK)/broken_early.lib
	if $(PYTHON_EXE) scripts/check_liberty_arcs.py --early --liberty $(HANDOFF_WORK)/broken_early.lib \
		--flat $(HANDOFF_WORK)/flat_func_FF.log --tolerance $(ARC_TOLERANCE) > $(HANDOFF_WORK)/broken_early_arcs.log; then \
		echo "FAIL check_liberty_arcs.py passed an FF early view with a clock-to-output arc 10 ps late"; exit 1; fi
	grep -q '^FAIL clock_to_output disp0_uop\[0\] rise' $(HANDOFF_WORK)/broken_early_arcs.log || \
		{ echo "FAIL check_liberty_arcs.py failed the FF early view, but not on its moved arc"; exit 1; }
	if env KIT=$(KIT) TECH_LEF=$(KIT_TECH_LEF) LEF=$(HANDOFF_WORK)/broken.lef TOP=rename_stage LAYERS="$(OBSTRUCTED_LAYERS)" \
		LIBERTY="" MIN_LIBERTY="" $(OPENROAD) scripts/load_views.tcl > $(HANDOFF_WORK)/broken_load.log 2>&1; then \
		echo "FAIL load_views.tcl passed an abstract whose obstructions are lost"; exit 1; fi
	@grep -h "^FAIL" $(HANDOFF_WORK)/broken_*.log | sed 's/^/BROKEN /' | tee $@

# CHECKSUMS
$(HANDOFF)/SHA256SUMS: $(HANDOFF_WORK)/broken.txt
	cd $(HANDOFF) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS.next && mv SHA256SUMS.next SHA256SUMS
	@cat $@
