# ============================================================================
# Makefile : qpe from RTL to placement, checks and early sign-off
# ============================================================================

include tools/tools.mk

BUILD  := build/qpe
TECH   := build/tech
STAMPS := $(BUILD)/stamps
RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Each stage runs again when the content of its inputs changes. A stamp
# holds their hashes and the tool versions, and is rewritten only when
# these differ. The new stamp is written under the shell's process number,
# because two make runs in one build folder share the set-up's stamp.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# A stage's log keeps the run; its tail shows on failure, its time always
define logged
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }; \
	echo "$(notdir $(2)): $$(( $$(date +%s) - start )) s"
endef

.PHONY: all tech synth clock-gates check-clock-gates floorplan place place-report picture check-tech \
        check-floorplan check-constraints equivalence early ci-flow signoff FORCE

all: place-report picture

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------
KIT_FILES := $(FLOW_HOME)/platforms/asap7/config.mk $(FLOW_HOME)/platforms/asap7/setRC.tcl

# The set-up is shared by every build folder, and so is its stamp
TECH_STAMP := build/stamps/tech

$(TECH_STAMP): flow/tech_setup.tcl $(KIT_FILES) FORCE
	$(stamp)

# One writer at a time. A second make run waits for the first and then
# finds the set-up newer than the stamp, so it does not write it again
# while the first run reads it.
$(TECH)/tech.tcl: $(TECH_STAMP)
	flock $(TECH_STAMP).lock sh -c '[ $@ -nt $< ] || tclsh flow/tech_setup.tcl $(TECH)'


tech: $(TECH)/tech.tcl

check-tech: $(TECH)/tech.tcl
	tclsh flow/check_tech.tcl $(TECH)
	@if tclsh flow/check_tech.tcl tests/cases/tech_loosened > $(TECH)/check_loosened.log; then \
	  echo "check-tech passed the loosened set-up"; exit 1; \
	else echo "check-tech: the loosened set-up fails, as it must"; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(STAMPS)/synth: $(RTL) constraints/qpe_func.sdc tools/synth.tcl $(TECH)/tech.tcl FORCE
	$(stamp)

$(BUILD)/synth/qpe.v: $(STAMPS)/synth
	@mkdir -p $(@D)
	$(call logged,$(RUN_SYNTHESIS) $(TECH) $(@D) constraints/qpe_func.sdc $(RTL),$(@D)/synth.log)
	@cat $(@D)/summary.tsv

synth: $(BUILD)/synth/qpe.v

# Clock gates and the registers behind each (review R-4); the script gives
# the known table of its small case and fails on a cut-off netlist
clock-gates: $(BUILD)/synth/qpe.v
	$(PYTHON) scripts/clock_gates.py $(BUILD)/synth/qpe.v --out $(BUILD)/synth/clock_gates.tsv
	@cat $(BUILD)/synth/clock_gates.tsv
	$(PYTHON) scripts/clock_gates.py tests/cases/gates_small.v | diff - tests/cases/gates_small.tsv
	@if $(PYTHON) scripts/clock_gates.py tests/cases/gates_truncated.v > $(BUILD)/synth/clock_gates_bad.log 2>&1; then \
	  echo "clock-gates passed the cut-off netlist"; exit 1; \
	else echo "clock-gates: the cut-off netlist fails, as it must"; fi

# Every clock gate of the netlist is a qpe_clock_gate instance of the RTL,
# with the wrapper's cell and its SE on scan_en. The RTL is elaborated with
# its hierarchy kept, for the wrapper's instance paths. The script gives
# the known faults of its small case.
GATE_LIBS = $(wildcard $(TECH)/lib/asap7sc7p5t_SEQ_RVT_SS_*) $(wildcard $(TECH)/lib/fakeram*.lib)
GATE_CHECK = $(PYTHON) scripts/check_clock_gates.py --wrapper rtl/qpe_clock_gate.sv --models rtl/models \
             --gate-cells $(TECH)/cells/clock_gate.txt
check-clock-gates: $(BUILD)/synth/qpe.v
	$(GATESYN) elab --top qpe --keep-hier --threads 4 $(addprefix --lib ,$(GATE_LIBS)) \
	  -o $(BUILD)/synth/hierarchy.v $(RTL) > $(BUILD)/synth/hierarchy.log 2>&1 || { tail -20 $(BUILD)/synth/hierarchy.log; exit 1; }
	$(GATE_CHECK) $(BUILD)/synth/qpe.v --hierarchy $(BUILD)/synth/hierarchy.v
	$(GATE_CHECK) tests/cases/clock_gates_bad.v --hierarchy tests/cases/clock_gates_rtl.v | diff - tests/cases/clock_gates_bad.txt
	@echo "check-clock-gates: the small case gives its known faults"

# ----------------------------------------------------------------------------
# Floorplan, power grid
# ----------------------------------------------------------------------------
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl flow/settings.tcl flow/read_design.tcl

$(STAMPS)/floorplan: $(BUILD)/synth/qpe.v $(FLOORPLAN_SCRIPTS) constraints/qpe_func.sdc FORCE
	$(stamp)

$(BUILD)/floorplan/qpe.odb: $(STAMPS)/floorplan
	@mkdir -p $(@D)
	$(call logged,QPE_TECH=$(TECH) QPE_NETLIST=$(BUILD)/synth/qpe.v QPE_OUT=$(@D) \
	  $(RUN_LAYOUT) flow/floorplan.tcl,$(@D)/floorplan.log)
	@cat $(@D)/floorplan.txt

floorplan: $(BUILD)/floorplan/qpe.odb

# ----------------------------------------------------------------------------
# Scan, global placement, stitch, repair, legal placement
# ----------------------------------------------------------------------------
PLACE_SCRIPTS := flow/layer_rc.tcl flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/vt_count.tcl \
                 flow/settings.tcl flow/read_design.tcl

$(STAMPS)/place: $(BUILD)/floorplan/qpe.odb $(PLACE_SCRIPTS) constraints/qpe_func.sdc FORCE
	$(stamp)

$(BUILD)/place/qpe.odb: $(STAMPS)/place
	@mkdir -p $(@D)
	@rm -f $(BUILD)/vt_share.tsv
	$(call logged,QPE_TECH=$(TECH) QPE_IN=$(BUILD)/floorplan QPE_OUT=$(BUILD) \
	  $(RUN_LAYOUT) flow/place.tcl,$(BUILD)/place.log)
	@cat $(BUILD)/vt_share.tsv

place: $(BUILD)/place/qpe.odb

$(BUILD)/place/summary.tsv: $(BUILD)/place/qpe.odb flow/place_report.tcl
	$(call logged,QPE_TECH=$(TECH) QPE_IN=$(BUILD)/place $(RUN_LAYOUT) flow/place_report.tcl,\
	  $(BUILD)/place/report.log)
	@cat $@

place-report: $(BUILD)/place/summary.tsv

$(BUILD)/place/place.png: $(BUILD)/place/qpe.odb flow/picture.tcl
	$(call logged,QPE_TECH=$(TECH) QPE_DEF=$(BUILD)/place/qpe.def QPE_PNG=$@ \
	  $(RUN_PICTURE) flow/picture.tcl,$(BUILD)/place/picture.log)

picture: $(BUILD)/place/place.png

# ----------------------------------------------------------------------------
# Checks of the project's own, each seen to fail on its bad input
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/place/qpe.odb
	$(call logged,QPE_TECH=$(TECH) QPE_DEF=$(BUILD)/floorplan/qpe.def QPE_STAGE=floorplan \
	  $(RUN_LAYOUT) flow/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	$(call logged,QPE_TECH=$(TECH) QPE_DEF=$(BUILD)/place/qpe.def QPE_CHAINS=$(BUILD)/stitch/chains.txt \
	  $(RUN_LAYOUT) flow/check_floorplan.tcl,$(BUILD)/check_placed.log)
	@grep "^check_floorplan:" $(BUILD)/check_floorplan.log $(BUILD)/check_placed.log
	@if QPE_TECH=$(TECH) QPE_DEF=tests/cases/floorplan_bad.def QPE_STAGE=floorplan \
	    $(RUN_LAYOUT) flow/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed the bad floorplan"; exit 1; \
	else echo "check-floorplan: the bad floorplan fails, as it must"; fi

check-constraints: $(BUILD)/place/qpe.odb
	$(call logged,QPE_TECH=$(TECH) QPE_IN=$(BUILD)/place QPE_SDC=constraints/qpe_func.sdc \
	  $(RUN_LAYOUT) flow/check_constraints.tcl,$(BUILD)/check_constraints.log)
	@grep "^check_constraints:" $(BUILD)/check_constraints.log
	@if QPE_TECH=$(TECH) QPE_IN=$(BUILD)/place QPE_SDC=tests/cases/sdc_loose.sdc \
	    $(RUN_LAYOUT) flow/check_constraints.tcl > $(BUILD)/check_constraints_bad.log 2>&1; then \
	  echo "check-constraints passed the loose constraints"; exit 1; \
	else echo "check-constraints: the loose constraints fail, as they must"; fi

# ----------------------------------------------------------------------------
# Equivalence and early sign-off
# ----------------------------------------------------------------------------
EQ_LIBS = $(wildcard $(TECH)/lib/asap7sc7p5t_*_SS_*) $(wildcard $(TECH)/lib/fakeram*.lib)

# The recipe is tools/tools.mk's; without it the target fails, not passes
equivalence: $(BUILD)/place/qpe.odb
	$(if $(value RUN_EQUIVALENCE),,$(error equivalence: tools/tools.mk defines no RUN_EQUIVALENCE))
	$(call RUN_EQUIVALENCE,$(BUILD)/place/qpe.v)
	@echo "equivalence: the placed netlist equals the RTL"

early: $(BUILD)/place/qpe.odb
	@mkdir -p build/signoff
	$(call logged,$(RUN_EARLY) $(BUILD)/place/qpe.def --out build/signoff/early,build/signoff/early.log)
	@tail -3 build/signoff/early.log

ci-flow: check-tech synth clock-gates check-clock-gates floorplan place check-floorplan check-constraints equivalence early

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
include flow/back_end.mk
include flow/handoff.mk
include tools/sim_checks.mk

# ----------------------------------------------------------------------------
# Whole sign-off of one run, then the project's own checks on the same run
# ----------------------------------------------------------------------------
# Five cores, alone on the machine. Sign-off's own process grows to about
# 30 GB and its rtl check runs two 9 GB jobs; at ten cores the
# out-of-memory killer ended the rtl check of one whole run in five minutes
SIGNOFF_OUT  ?= build/signoff/qpe
SIGNOFF_JOBS ?= 5
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final/qpe.gds $(LAYOUT_PICTURE) views floorplan-picture
	$(SIGNOFF) run signoff/qpe.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_OUT).status
	$(MAKE) -k check-layer-rc check-stage-margins clock-report cross-clock flow-timing check-scan-shift
	exit $$(cat $(SIGNOFF_OUT).status)

# ----------------------------------------------------------------------------
# Tests of every landing: the README's test command
# ----------------------------------------------------------------------------
.PHONY: test lint model-test bench-signoff prove rtl-checks

# The slot count outside 24 to 32 must stop elaboration
lint:
	@mkdir -p build
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module qpe rtl/models/*.sv $(RTL) \
	  2>&1 | tee build/lint.log | { ! grep -E "^%Error"; }
	for slots in 23 33; do \
	  if verilator --lint-only -Wno-lint -Wno-style -Werror-USERERROR --top-module qpe -GQPE_SLOTS=$$slots \
	       rtl/models/*.sv $(RTL) > build/lint_slots_$$slots.log 2>&1; then \
	    echo "QPE_SLOTS=$$slots elaborated"; exit 1; \
	  else echo "QPE_SLOTS=$$slots stops elaboration, as it must"; fi; \
	done

model-test:
	$(MAKE) -C model all test vectors

bench-signoff:
	$(SIGNOFF) run signoff/qpe.toml --only lock,design,bench,coverage --out build/signoff/ci-function

prove:
	$(MAKE) -C formal -j4 prove

# At each RTL change, outside CI: the unit proofs (about 25 minutes) and
# sign-off's mutant check (about 50 minutes), which took CI to 51 minutes
rtl-checks: prove
	$(SIGNOFF) run signoff/qpe.toml --only mutants --out build/signoff/rtl-mutants

test: lint model-test bench-signoff check-reset-x ci-flow

FORCE:
