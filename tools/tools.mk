# ============================================================================
# tools.mk : tool commands of the flow
# ============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
EQCHECK  ?= eqcheck
SIGNOFF  ?= signoff
POPPY    ?= poppy

# A new tool version redoes the stages that it runs
TOOL_VERSIONS := $(shell { $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; } 2>&1 | tr '\n' ' ')

# Stage commands
RUN_SYNTHESIS = $(GATESYN) tools/synth.tcl
RUN_LAYOUT    = $(LAYPNR) -exit
RUN_PICTURE   = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit
RUN_EARLY     = $(SIGNOFF) run signoff/qpe.toml --early

# The tree builder's own skew bound; flow/cts.tcl puts cts(max_skew) for SKEW
CTS_TOOL_OPTIONS := -max_skew SKEW

# Four-state simulation, built and run in one call; exits 1 on $error
RUN_SIM   = $(POPPY) sim --threads 3 --build-threads 3 --timescale 1ns/1ps
SIM_TOP   = --top
SIM_GATES = -nospecify

# ----------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so each
# step runs in a real folder under the build, with its inputs one level below
EQ_DIR     = $(or $(realpath $(BUILD)),$(error equivalence: no folder $(BUILD)))/eqcheck
EQ_THREADS ?= 6
SCAN_PORTS = scan_core_out scan_cfg_out scan_pt_out

# eq_libraries DIR: unpacked Liberty in DIR/in/lib
define eq_libraries
	mkdir -p $(1)/in/lib
	for lib in $(EQ_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(1)/in/lib/$$(basename $$lib .gz) ;; \
	                *) cp $$lib $(1)/in/lib/ ;; esac; \
	done
endef

# eq_run DIR JOB: JOB with threads and Liberty, run in DIR; only exit 0 passes
define eq_run
	{ cat $(2); \
	  printf 'threads: %s\n' $(EQ_THREADS); \
	  printf 'liberty_files: [%s]\n' "$$(cd $(1) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)"; } > $(1)/job.yaml
	@start=$$(date +%s); \
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; code=$$?; \
	echo "eqcheck $(notdir $(1)): exit $$code, $$(( $$(date +%s) - start )) s"; \
	if [ $$code -ne 0 ]; then tail -30 eqcheck.log; exit 1; fi
endef

# RUN_EQUIVALENCE NETLIST: proves NETLIST equal to the RTL with scan held
# off, in two steps: NETLIST against the synthesized netlist of $(BUILD),
# register by register, then that netlist against the RTL with its hints.
# The Makefile's target equivalence calls it with the placed netlist.
define RUN_EQUIVALENCE
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)
	$(call eq_libraries,$(EQ_DIR)/place)
	tclsh tools/strip_ports.tcl $(BUILD)/synth/qpe.v $(EQ_DIR)/place/in/synth.v $(SCAN_PORTS)
	tclsh tools/strip_ports.tcl $(1) $(EQ_DIR)/place/in/net.v $(SCAN_PORTS)
	$(call eq_run,$(EQ_DIR)/place,tools/eqcheck_qpe_place.yaml)
	$(call eq_libraries,$(EQ_DIR)/synth)
	$(GATESYN) ref --top qpe --threads $(EQ_THREADS) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --remove-port ,$(SCAN_PORTS)) --findings $(EQ_DIR)/synth/findings.txt \
	  -o $(EQ_DIR)/synth/in/ref.v $(RTL) > $(EQ_DIR)/synth/ref.log 2>&1
	cp $(EQ_DIR)/place/in/synth.v $(EQ_DIR)/synth/in/net.v
	cp -r $(BUILD)/synth/hints $(EQ_DIR)/synth/in/hints
	$(call eq_run,$(EQ_DIR)/synth,tools/eqcheck_qpe.yaml)
endef
