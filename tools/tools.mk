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

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below
EQ_DIR     = $(realpath build)/qpe/eqcheck
EQ_THREADS ?= 8
SCAN_PORTS = scan_core_out scan_cfg_out scan_pt_out

# equivalence NETLIST: proves NETLIST equal to the RTL with scan held off
define equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/lib
	for lib in $(EQ_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(EQ_DIR)/in/lib/$$(basename $$lib .gz) ;; \
	                *) cp $$lib $(EQ_DIR)/in/lib/ ;; esac; \
	done
	$(GATESYN) ref --top qpe --threads $(EQ_THREADS) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --remove-port ,$(SCAN_PORTS)) -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/strip_ports.tcl $(1) $(EQ_DIR)/in/net.v $(SCAN_PORTS)
	cp -r $(BUILD)/synth/hints $(EQ_DIR)/in/hints
	{ cat tools/eqcheck_qpe.yaml; \
	  printf 'threads: %s\n' $(EQ_THREADS); \
	  printf 'liberty_files: [%s]\n' "$$(cd $(EQ_DIR) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; exit 1; }
endef
