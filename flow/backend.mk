# CLOCK TREE
CTS_REPORTS = $(BUILD)/cts/reports
cts: $(CTS_REPORTS)/done.txt
$(BUILD)/cts/1_inputs.sha: $(BUILD)/place/4_placed.odb flow/cts.tcl flow/clock_branches.tcl $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/cts/1_cts.odb: $(BUILD)/cts/1_inputs.sha
	$(call openroad,flow/cts.tcl,$(BUILD)/cts/1_cts.log,INPUT=$(BUILD)/place/4_placed.odb SDC=constraints/func.sdc OUTPUT=$@)

$(CTS_REPORTS)/inputs.sha: $(BUILD)/cts/1_cts.odb flow/report_corner.tcl flow/port_registers.tcl scripts/hold_causes.tcl $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(CTS_REPORTS)/done.txt: $(CTS_REPORTS)/inputs.sha
	$(call openroad,flow/report_corner.tcl,$(CTS_REPORTS)/cts_SS.log,INPUT=$(BUILD)/cts/1_cts.odb CORNER=SS STAGE=cts SDC=constraints/func.sdc REPORTS=$(CTS_REPORTS))
	$(call openroad,flow/report_corner.tcl,$(CTS_REPORTS)/cts_FF.log,INPUT=$(BUILD)/cts/1_cts.odb CORNER=FF STAGE=cts SDC=constraints/func.sdc REPORTS=$(CTS_REPORTS))
	$(call openroad,flow/report_corner.tcl,$(CTS_REPORTS)/cts_TT.log,INPUT=$(BUILD)/cts/1_cts.odb CORNER=TT STAGE=cts SDC=constraints/func.sdc REPORTS=$(CTS_REPORTS))
	$(call openroad,scripts/hold_causes.tcl,$(CTS_REPORTS)/hold_causes.log,INPUT=$(BUILD)/cts/1_cts.odb)
	@grep -h "^TIMING\|^CLOCK\|^MACRO\|^HOLD" $(CTS_REPORTS)/cts_*.log $(CTS_REPORTS)/hold_causes.log | tee $@

# GLOBAL ROUTE
ROUTE_REPORTS = $(BUILD)/route/reports
global_route: $(BUILD)/route/1_global.odb
$(BUILD)/route/1_inputs.sha: $(BUILD)/cts/1_cts.odb flow/global_route.tcl $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/route/1_global.odb: $(BUILD)/route/1_inputs.sha
	$(call openroad,flow/global_route.tcl,$(BUILD)/route/1_global.log,INPUT=$(BUILD)/cts/1_cts.odb SDC=constraints/func.sdc REPORTS=$(ROUTE_REPORTS) OUTPUT=$@)

# CONGESTION MAP
# Route-guide demand over tracks in each gcell, drawn from the global route.
congestion: $(ROUTE_REPORTS)/congestion.png
$(ROUTE_REPORTS)/map_inputs.sha: $(BUILD)/route/1_global.odb scripts/congestion_map.tcl scripts/congestion_map.py scripts/png.py $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(ROUTE_REPORTS)/congestion.png: $(ROUTE_REPORTS)/map_inputs.sha
	$(call openroad,scripts/congestion_map.tcl,$(ROUTE_REPORTS)/congestion_map.log,INPUT=$(BUILD)/route/1_global.odb OUTPUT=$(ROUTE_REPORTS)/usage.csv)
	$(PYTHON_EXE) scripts/congestion_map.py $(ROUTE_REPORTS)/usage.csv $@
	@grep -h "^CONGESTION" $(ROUTE_REPORTS)/congestion_map.log

# DETAILED ROUTE AND FILL
route: $(BUILD)/route/1_route.odb
$(BUILD)/route/2_inputs.sha: $(BUILD)/route/1_global.odb flow/route.tcl flow/markers.tcl $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/route/1_route.odb: $(BUILD)/route/2_inputs.sha
	$(call openroad,flow/route.tcl,$(BUILD)/route/1_route.log,INPUT=$(BUILD)/route/1_global.odb REPORTS=$(ROUTE_REPORTS) OUTPUT=$@)

# ROUTING ECO
# Setup, slew, hold and the port registers' clocks are repaired on the routed block with extracted
# parasitics by threshold swaps at fixed footprint, chosen in one session and applied in a second to
# the routed database, so no wire moves. Leftover markers are repaired and the block is filled.
eco: $(BUILD)/route/2_eco.odb
$(BUILD)/route/3_inputs.sha: $(BUILD)/route/1_route.odb flow/route_eco.tcl flow/route_apply.tcl flow/rvt_libs.tcl flow/port_registers.tcl \
		flow/markers.tcl $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(BUILD)/route/2_eco.odb: $(BUILD)/route/3_inputs.sha
	$(call openroad,flow/route_eco.tcl,$(BUILD)/route/2_eco_plan.log,FLOW_HOME=$(FLOW_HOME) INPUT=$(BUILD)/route/1_route.odb SDC=constraints/func.sdc REPORTS=$(ROUTE_REPORTS) SWAPS=$(ROUTE_REPORTS)/eco_swaps.txt SPLITS=$(ROUTE_REPORTS)/eco_splits.txt)
	$(call openroad,flow/route_apply.tcl,$(BUILD)/route/2_eco.log,INPUT=$(BUILD)/route/1_route.odb SWAPS=$(ROUTE_REPORTS)/eco_swaps.txt SPLITS=$(ROUTE_REPORTS)/eco_splits.txt DRC=$(ROUTE_REPORTS)/route_drc.rpt REPORTS=$(ROUTE_REPORTS) OUTPUT=$@)
	@grep -h "^ECO\|^ROUTE" $(BUILD)/route/2_eco_plan.log $(BUILD)/route/2_eco.log | grep -v " swap "

# FINAL VIEWS
FINAL = $(BUILD)/final
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
final: $(FINAL)/done.txt
$(FINAL)/inputs.sha: $(BUILD)/route/2_eco.odb flow/finish.tcl flow/timing_model.tcl flow/report_corner.tcl flow/port_registers.tcl \
		scripts/hold_causes.tcl scripts/stream_gds.py scripts/layout_picture.py $(SDC_FILES) $(FLOW_COMMON)
	@$(STAMP) $@ $^ THREADS=$(THREADS)
$(FINAL)/rename_stage.odb: $(FINAL)/inputs.sha
	$(call openroad,flow/finish.tcl,$(FINAL)/finish.log,INPUT=$(BUILD)/route/2_eco.odb SDC=constraints/func.sdc OUTPUT=$(FINAL))
$(FINAL)/rename_stage.gds: $(FINAL)/rename_stage.odb
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FINAL)/rename_stage.def --top rename_stage \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$(tclsh scripts/kit_lefs.tcl $(KIT)) \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
		$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
		--allow-empty fakeram --output $@ > $(FINAL)/gds.log 2>&1 || { cat $(FINAL)/gds.log; exit 1; }
	scripts/check_withdrawn.sh $(FINAL)/rename_stage.v $(FINAL)/rename_stage.def $@
$(FINAL)/done.txt: $(FINAL)/rename_stage.odb $(FINAL)/rename_stage.gds
	$(call openroad,flow/timing_model.tcl,$(FINAL)/model_SS.log,INPUT=$(FINAL)/rename_stage.odb CORNER=SS SDC=$(FINAL)/rename_stage_model.sdc SPEF=$(FINAL)/rename_stage.spef OUTPUT=$(FINAL)/rename_stage_SS.lib)
	$(call openroad,flow/timing_model.tcl,$(FINAL)/model_TT.log,INPUT=$(FINAL)/rename_stage.odb CORNER=TT SDC=$(FINAL)/rename_stage_model.sdc SPEF=$(FINAL)/rename_stage.spef OUTPUT=$(FINAL)/rename_stage_TT.lib)
	$(call openroad,flow/timing_model.tcl,$(FINAL)/model_FF.log,INPUT=$(FINAL)/rename_stage.odb CORNER=FF SDC=$(FINAL)/rename_stage_model.sdc SPEF=$(FINAL)/rename_stage.spef OUTPUT=$(FINAL)/rename_stage_FF.lib)
	$(call openroad,flow/report_corner.tcl,$(FINAL)/reports/final_SS.log,INPUT=$(FINAL)/rename_stage.odb CORNER=SS STAGE=final SDC=constraints/func.sdc SPEF=$(FINAL)/rename_stage.spef REPORTS=$(FINAL)/reports)
	$(call openroad,flow/report_corner.tcl,$(FINAL)/reports/final_FF.log,INPUT=$(FINAL)/rename_stage.odb CORNER=FF STAGE=final SDC=constraints/func.sdc SPEF=$(FINAL)/rename_stage.spef REPORTS=$(FINAL)/reports)
	$(call openroad,flow/report_corner.tcl,$(FINAL)/reports/final_TT.log,INPUT=$(FINAL)/rename_stage.odb CORNER=TT STAGE=final SDC=constraints/func.sdc SPEF=$(FINAL)/rename_stage.spef REPORTS=$(FINAL)/reports)
	$(call openroad,scripts/hold_causes.tcl,$(FINAL)/reports/hold_causes.log,INPUT=$(FINAL)/rename_stage.odb)
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL)/rename_stage.gds $(FINAL)/layout.png \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$(tclsh scripts/kit_lefs.tcl $(KIT))
	@grep -h "^TIMING\|^CLOCK\|^MACRO\|^HOLD" $(FINAL)/reports/final_*.log $(FINAL)/reports/hold_causes.log | tee $@

# SCAN SHIFT
# Every chain is flushed on the placed and the final netlists, and the same bench must fail on a
# netlist with one scan input cut.
SCAN = $(BUILD)/scan_shift
scan-shift: $(SCAN)/done.txt
$(SCAN)/placed.v: $(BUILD)/place/4_placed.odb flow/netlist.tcl
	$(call openroad,flow/netlist.tcl,$(SCAN)/placed_netlist.log,INPUT=$< OUTPUT=$@)
$(SCAN)/done.txt: $(SCAN)/placed.v $(FINAL)/rename_stage.odb scripts/scan_shift.py tests/cases/ICGx2_ASAP7_75t_L.v tests/cases/ICGx8DC_ASAP7_75t_L.v tests/cases/ICGx8DC_ASAP7_75t_SL.v tb/fakeram7_128x64.sv
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(SCAN)/placed.v --chains $(BUILD)/place/2_stitched.log \
		--kit $(KIT) --work $(SCAN)/placed --jobs $(THREADS) > $(SCAN)/placed.log 2>&1 || { tail -20 $(SCAN)/placed.log; exit 1; }
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(FINAL)/rename_stage.v --chains $(BUILD)/cts/1_cts.log \
		--kit $(KIT) --work $(SCAN)/final --jobs $(THREADS) > $(SCAN)/final.log 2>&1 || { tail -20 $(SCAN)/final.log; exit 1; }
	if $(PYTHON_EXE) scripts/scan_shift.py --cut --netlist $(FINAL)/rename_stage.v --chains $(BUILD)/cts/1_cts.log \
		--kit $(KIT) --work $(SCAN)/cut --jobs $(THREADS) > $(SCAN)/cut.log 2>&1; then \
		echo "FAIL the scan shift passed a cut chain"; exit 1; fi
	grep -q "^FAIL scan chain\|Assertion failed.*FAIL scan chain" $(SCAN)/cut.log
	@grep -h "^PASS\|^FAIL\|^CUT" $(SCAN)/placed.log $(SCAN)/final.log $(SCAN)/cut.log | tee $@

.PHONY: cts global_route congestion route eco final scan-shift
