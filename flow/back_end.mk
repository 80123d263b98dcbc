# ============================================================================
# back_end.mk : clock tree, routing, ECO, finishing, views and RC checks
# ============================================================================
#
# Included by the root Makefile after tools/tools.mk, whose RUN_LAYOUT,
# RUN_PICTURE and CTS_TOOL_OPTIONS it uses, with BUILD, TECH and logged.

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
RUN_EXTRACT    ?= $(RUN_LAYOUT)
LAYOUT_PICTURE ?= $(B)/final/layout.png

B := $(BUILD)
BACK_END_ENV := QPE_TECH=$(abspath $(TECH)) QPE_BUILD=$(abspath $(BUILD)) CTS_TOOL_OPTIONS="$(CTS_TOOL_OPTIONS)"
STAGE_COMMON := flow/read_stage.tcl flow/settings.tcl flow/margins.tcl flow/layer_rc.tcl \
                flow/vt_count.tcl constraints/qpe_func.sdc

.PHONY: back-end cts route eco final gds floorplan-picture views layer-rc-fit check-layer-rc layer-rc-bound layer-rc-macros \
        check-layer-capacitance check-layer-slack check-layer-slack-signoff check-stage-margins clock-report cross-clock \
        flow-timing back-end-bad-inputs read-crossing

back-end: final gds $(LAYOUT_PICTURE) floorplan-picture views $(B)/final/timing.tsv check-layer-slack check-stage-margins clock-report \
          cross-clock

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
cts: $(B)/cts/qpe.odb
$(B)/stamps/cts: $(B)/place/qpe.odb $(B)/place/timing.tsv flow/cts.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(B)/cts/qpe.odb: $(B)/stamps/cts
	@mkdir -p $(@D)
	$(call logged,$(BACK_END_ENV) $(RUN_LAYOUT) flow/cts.tcl,$(@D)/cts.log)

route: $(B)/route/qpe.odb
$(B)/stamps/route: $(B)/cts/qpe.odb flow/route.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(B)/route/qpe.odb: $(B)/stamps/route
	@mkdir -p $(@D)
	$(call logged,$(BACK_END_ENV) $(RUN_LAYOUT) flow/route.tcl,$(@D)/route.log)

eco: $(B)/eco/qpe.odb
$(B)/stamps/eco: $(B)/route/qpe.odb $(B)/route/qpe.spef flow/eco.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(B)/eco/qpe.odb: $(B)/stamps/eco
	@mkdir -p $(@D)
	$(call logged,$(BACK_END_ENV) $(RUN_LAYOUT) flow/eco.tcl,$(@D)/eco.log)

final: $(B)/final/qpe.odb
$(B)/stamps/final: $(B)/eco/qpe.odb flow/final.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(B)/final/qpe.odb: $(B)/stamps/final
	@mkdir -p $(@D)
	$(call logged,$(BACK_END_ENV) $(RUN_LAYOUT) flow/final.tcl,$(@D)/final.log)

# ----------------------------------------------------------------------------
# Extraction and timing tables of the stages
# ----------------------------------------------------------------------------
# Stamps made by pattern rules are kept, or make would delete them and
# redo the stages behind them at its next call
.PRECIOUS: $(B)/stamps/extract_% $(B)/stamps/timing_% $(B)/%/qpe.spef $(B)/%/timing.tsv

$(B)/stamps/extract_%: $(B)/%/qpe.odb flow/extract.tcl FORCE
	$(stamp)
$(B)/%/qpe.spef: $(B)/stamps/extract_%
	$(call logged,$(BACK_END_ENV) STAGE=$* $(RUN_EXTRACT) flow/extract.tcl,$(B)/$*/extract.log)

$(B)/stamps/timing_place: $(B)/place/qpe.odb flow/stage_timing.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(B)/place/timing.tsv: $(B)/stamps/timing_place
	$(call logged,$(BACK_END_ENV) STAGE=place $(RUN_LAYOUT) flow/stage_timing.tcl,$(B)/place/stage_timing.log)

$(B)/stamps/timing_%: $(B)/%/qpe.spef flow/stage_timing.tcl $(STAGE_COMMON) FORCE
	$(stamp)
$(B)/%/timing.tsv: $(B)/stamps/timing_%
	$(call logged,$(BACK_END_ENV) STAGE=$* $(RUN_LAYOUT) flow/stage_timing.tcl,$(B)/$*/stage_timing.log)

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
GDS_LEFS  = $(TECH)/lef/asap7_tech_1x_201209.lef $(wildcard $(TECH)/lef/asap7sc7p5t_28_*_1x_*.lef) \
            $(wildcard $(TECH)/lef/fakeram*.lef)
CELL_GDS  = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[RL]_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)

gds: $(B)/final/qpe.gds
$(B)/final/qpe.gds: $(B)/final/qpe.odb flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(B)/final/qpe.def $(PLATFORM_DIR)/KLayout/asap7.lyt $@ \
	  $(GDS_LEFS) -- $(CELL_GDS) --empty 'fakeram*'

$(LAYOUT_PICTURE): $(B)/final/qpe.odb flow/picture.tcl
	$(call logged,QPE_TECH=$(TECH) QPE_DEF=$(B)/final/qpe.def QPE_PNG=$@ \
	  $(RUN_PICTURE) flow/picture.tcl,$(B)/final/picture.log)

# Floorplan picture: macros, pass-through band and boxes, port groups
floorplan-picture: $(B)/final/floorplan.png
$(B)/final/floorplan.png: $(B)/final/qpe.odb flow/floorplan_picture.py
	$(KLAYOUT_PYTHON) flow/floorplan_picture.py $(B)/final/qpe.def $@ $(GDS_LEFS)

# ----------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
# ----------------------------------------------------------------------------
VIEW_FILES = $(addprefix $(B)/views/,qpe.gds qpe.lef qpe_SS.lib qpe_TT.lib qpe_FF.lib qpe.v qpe.spef qpe.sdc)
views: $(VIEW_FILES)

$(B)/views/qpe_%.lib: $(B)/final/qpe.odb $(B)/final/qpe.spef flow/views.tcl
	@mkdir -p $(@D)
	$(call logged,$(BACK_END_ENV) VIEW_CORNER=$* $(RUN_LAYOUT) flow/views.tcl,$(@D)/views_$*.log)
$(B)/views/qpe.lef: $(B)/views/qpe_SS.lib
$(B)/views/qpe.gds: $(B)/final/qpe.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(B)/views/qpe.v $(B)/views/qpe.sdc: $(B)/views/qpe.%: $(B)/final/qpe.odb
	@mkdir -p $(dir $@)
	cp $(B)/final/qpe.$* $@
$(B)/views/qpe.spef: $(B)/final/qpe.spef
	@mkdir -p $(dir $@)
	cp $< $@

# ----------------------------------------------------------------------------
# Layer RC: fit (writes flow/layer_rc.tcl) and check
# ----------------------------------------------------------------------------
# Both read sign-off's extraction of the finished block (its slow-corner
# SPEF, with the kit's cut resistances), so that the stages' estimates
# foretell the parasitics that sign-off times with
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef

layer-rc-fit:
	test -f $(SIGNOFF_SPEF) || { echo "layer-rc-fit: no sign-off SPEF $(SIGNOFF_SPEF)"; exit 1; }
	$(PYTHON) scripts/layer_rc.py fit $(B)/final/qpe.def $(SIGNOFF_SPEF) flow/layer_rc.tcl

check-layer-rc: check-layer-capacitance check-layer-slack-signoff

check-layer-capacitance:
	test -f $(SIGNOFF_SPEF) || { echo "check-layer-capacitance: no sign-off SPEF $(SIGNOFF_SPEF)"; exit 1; }
	$(PYTHON) scripts/layer_rc.py check $(B)/final/qpe.def $(SIGNOFF_SPEF) flow/layer_rc.tcl \
	  $(B)/final/layer_rc.tsv

check-layer-slack: $(B)/route/qpe.spef
	$(call logged,$(BACK_END_ENV) $(RUN_LAYOUT) scripts/rc_slack.tcl,$(B)/route/rc_slack.log)
	@tail -1 $(B)/route/rc_slack.log

# Requirement 3 on the final database, against sign-off's OpenRCX SPEF
check-layer-slack-signoff: $(B)/final/qpe.odb
	test -f $(SIGNOFF_SPEF) || { echo "check-layer-slack-signoff: no sign-off SPEF $(SIGNOFF_SPEF)"; exit 1; }
	$(call logged,$(BACK_END_ENV) RC_STAGE=final RC_SPEF=$(abspath $(SIGNOFF_SPEF)) \
	  RC_TABLE=$(abspath $(B))/final/rc_slack_signoff.tsv $(RUN_LAYOUT) scripts/rc_slack.tcl,$(B)/final/rc_slack_signoff.log)
	@tail -1 $(B)/final/rc_slack_signoff.log

# Requirement 3's bound on the final database (runs/rc16.rst). The layer RC
# is fitted anew to sign-off's extraction of this layout, and every
# capacitance is multiplied by RC_SCALE: 0.951 puts every layer 4.9% below
# extraction, the lowest uniform values that the 5% rule allows. Global
# route reads more capacitance than extraction on the worst paths, so the
# paths that stay outside 30 ps at these values are the rule's limit.
RC_SCALE ?= 0.951
layer-rc-bound: $(B)/final/qpe.odb
	test -f $(SIGNOFF_SPEF) || { echo "layer-rc-bound: no sign-off SPEF $(SIGNOFF_SPEF)"; exit 1; }
	$(PYTHON) scripts/layer_rc.py fit $(B)/final/qpe.def $(SIGNOFF_SPEF) $(B)/final/layer_rc_refit.tcl
	$(PYTHON) scripts/layer_rc.py scale $(B)/final/layer_rc_refit.tcl $(RC_SCALE) $(B)/final/layer_rc_bound.tcl
	$(PYTHON) scripts/layer_rc.py check $(B)/final/qpe.def $(SIGNOFF_SPEF) $(B)/final/layer_rc_bound.tcl \
	  $(B)/final/layer_rc_bound.tsv
	$(call logged,$(BACK_END_ENV) RC_STAGE=final RC_SPEF=$(abspath $(SIGNOFF_SPEF)) \
	  RC_FILE=$(abspath $(B))/final/layer_rc_bound.tcl RC_TABLE=$(abspath $(B))/final/rc_slack_bound.tsv \
	  $(RUN_LAYOUT) scripts/rc_slack.tcl,$(B)/final/rc_slack_bound.log)
	@tail -1 $(B)/final/rc_slack_bound.log

# Capacitance per um fitted apart for wire over the macros and elsewhere
layer-rc-macros: $(B)/final/qpe.odb
	test -f $(SIGNOFF_SPEF) || { echo "layer-rc-macros: no sign-off SPEF $(SIGNOFF_SPEF)"; exit 1; }
	$(PYTHON) scripts/layer_rc.py macros $(B)/final/qpe.def $(SIGNOFF_SPEF) $(B)/final/layer_rc_macros.tsv \
	  $(wildcard $(TECH)/lef/fakeram*.lef)

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------
check-stage-margins: $(B)/place/timing.tsv $(B)/cts/qpe.odb $(B)/route/qpe.odb $(B)/route/timing.tsv $(B)/final/timing.tsv
	tclsh scripts/stage_margins.tcl $(B) $(B)/stage_margins.tsv

# ----------------------------------------------------------------------------
# Clock insertion delay, skew and utilization
# ----------------------------------------------------------------------------
clock-report: $(B)/final/qpe.spef
	for stage in cts final; do for corner in SS FF; do \
	  $(BACK_END_ENV) STAGE=$$stage CORNER=$$corner $(RUN_LAYOUT) scripts/clock_report.tcl \
	    > $(B)/$$stage/clock_report_$$corner.log 2>&1 || { tail -20 $(B)/$$stage/clock_report_$$corner.log; exit 1; }; \
	done; done
	cat $(B)/final/clocks_SS.tsv $(B)/final/clocks_FF.tsv $(B)/final/utilization.tsv

# ----------------------------------------------------------------------------
# Paths between core_clk and cfg_clk with the 30 ps pin offset (review DR-7)
# ----------------------------------------------------------------------------
cross-clock: $(B)/final/qpe.spef
	for corner in SS FF; do \
	  $(BACK_END_ENV) CORNER=$$corner $(RUN_LAYOUT) scripts/cross_clock_paths.tcl \
	    > $(B)/final/cross_clock_$$corner.log 2>&1 || { tail -5 $(B)/final/cross_clock_$$corner.log; exit 1; }; \
	  head -4 $(B)/final/cross_clock_$$corner.txt; \
	done

# ----------------------------------------------------------------------------
# The flow's worst setup at SS and hold at FF beside sign-off's
# ----------------------------------------------------------------------------
flow-timing: $(B)/final/qpe.spef
	test -f $(SIGNOFF_OUT)/report.json || { echo "flow-timing: no sign-off report in $(SIGNOFF_OUT)"; exit 1; }
	for corner in SS FF; do \
	  $(BACK_END_ENV) CORNER=$$corner SIGNOFF_REPORT=$(abspath $(SIGNOFF_OUT))/report.json $(RUN_LAYOUT) \
	    scripts/flow_timing.tcl > $(B)/final/flow_timing_$$corner.log 2>&1 || { tail -5 $(B)/final/flow_timing_$$corner.log; exit 1; }; \
	  cat $(B)/final/flow_timing_$$corner.tsv; \
	done

# ----------------------------------------------------------------------------
# Hold buffers of the clock-tree stage and of the ECO by clock and unit
# (review R-7); the script fails on a missing database, as it must
# ----------------------------------------------------------------------------
.PHONY: hold-buffers
# Drawn wire of the AXI4 read data over the WQE pair (Specification,
# Section 9.3); a placed database, which has no wires, must fail it
read-crossing: $(B)/final/qpe.odb
	$(BACK_END_ENV) OUT=$(abspath $(B))/final/read_crossing.tsv $(RUN_LAYOUT) scripts/read_crossing.tcl \
	  > $(B)/final/read_crossing.log 2>&1 || { tail -5 $(B)/final/read_crossing.log; exit 1; }
	! $(BACK_END_ENV) STAGE=place OUT=$(abspath $(B))/place/read_crossing_bad.tsv $(RUN_LAYOUT) scripts/read_crossing.tcl \
	  > $(B)/place/read_crossing_bad.log 2>&1
	grep "^read_crossing:" $(B)/final/read_crossing.log

hold-buffers: $(B)/cts/qpe.odb $(B)/route/qpe.spef $(B)/final/qpe.spef
	for stage in eco cts; do for pass in before after; do \
	  $(BACK_END_ENV) STAGE=$$stage HOLD_PASS=$$pass $(RUN_LAYOUT) scripts/hold_buffers.tcl \
	    > $(B)/hold_buffers_$${stage}_$$pass.log 2>&1 || { tail -5 $(B)/hold_buffers_$${stage}_$$pass.log; exit 1; }; \
	done; done
	! $(BACK_END_ENV) QPE_BUILD=$(abspath $(B))/no_build STAGE=eco HOLD_PASS=before $(RUN_LAYOUT) \
	  scripts/hold_buffers.tcl > $(B)/hold_buffers_missing.log 2>&1
	cat $(B)/hold_buffers.tsv

# ----------------------------------------------------------------------------
# Each check seen to fail on a bad input
# ----------------------------------------------------------------------------
back-end-bad-inputs: $(B)/route/qpe.spef
	! tclsh scripts/stage_margins.tcl tests/cases/stage_margins_loss
	! tclsh scripts/stage_margins.tcl tests/cases/stage_margins_eco
	! $(PYTHON) scripts/layer_rc.py check $(B)/route/qpe.def $(B)/route/qpe.spef tests/cases/layer_rc_off.tcl
	! $(PYTHON) scripts/layer_rc.py scale tests/cases/cross_clock_offset.sdc 0.951 $(B)/route/layer_rc_bad.tcl
	! $(PYTHON) scripts/layer_rc.py macros $(B)/route/qpe.def $(B)/route/qpe.spef $(B)/route/layer_rc_macros_bad.tsv \
	  $(TECH)/lef/asap7_tech_1x_201209.lef
	! $(BACK_END_ENV) RC_FILE=$(CURDIR)/tests/cases/layer_rc_off.tcl RC_TABLE=$(abspath $(B))/route/rc_slack_bad.tsv \
	  $(RUN_LAYOUT) scripts/rc_slack.tcl > $(B)/route/rc_slack_bad.log 2>&1
	! $(BACK_END_ENV) RC_SPEF=$(CURDIR)/tests/cases/rc_foreign.spef RC_TABLE=$(abspath $(B))/route/rc_slack_foreign.tsv \
	  $(RUN_LAYOUT) scripts/rc_slack.tcl > $(B)/route/rc_slack_foreign.log 2>&1
	! $(BACK_END_ENV) CORNER=SS QPE_SDC=tests/cases/cross_clock_offset.sdc REPORT=$(B)/final/cross_clock_bad.txt $(RUN_LAYOUT) \
	  scripts/cross_clock_paths.tcl > $(B)/final/cross_clock_bad.log 2>&1
	@mkdir -p $(B)/bad_cts && ln -sfn ../place $(B)/bad_cts/place
	! $(BACK_END_ENV) QPE_BUILD=$(abspath $(B))/bad_cts CFG_DELAY_CELLS_MAX=1 $(RUN_LAYOUT) flow/cts.tcl \
	  > $(B)/bad_cts/cts.log 2>&1
	grep -q "cts: FAIL, cfg_clk's tree still arrives" $(B)/bad_cts/cts.log
	! $(BACK_END_ENV) QPE_BUILD=$(abspath $(B))/bad_cts GATE_SPLIT_OFF=1 $(RUN_LAYOUT) flow/cts.tcl \
	  > $(B)/bad_cts/cts_gates.log 2>&1
	grep -q "cts: FAIL, clock gates still over" $(B)/bad_cts/cts_gates.log
	@echo "back-end checks failed on every bad input, as they must"
