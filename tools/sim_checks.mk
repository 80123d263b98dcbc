# ============================================================================
# sim_checks.mk : reset and scan shift simulation checks
# ============================================================================

ifndef SIM_TOP
include tools/tools.mk
endif

# Cores that the simulations are pinned to
SIM_CPUS ?= 0-2

# The scripts take the simulator command from the environment, so that the
# command lines that make echoes, and that run records quote, name no tool
SIM_CHECKS = check-reset-x check-scan-shift
$(SIM_CHECKS): export RUN_SIM   := $(RUN_SIM)
$(SIM_CHECKS): export SIM_TOP   := $(SIM_TOP)
$(SIM_CHECKS): export SIM_GATES := $(SIM_GATES)
$(SIM_CHECKS): export SIM_CPUS  := $(SIM_CPUS)

.PHONY: $(SIM_CHECKS)

# RTL only
check-reset-x:
	bash scripts/check_reset_x.sh

# The build's final netlist with its stitched chains, or the placed one
# before routing
SCAN_NETLIST ?= $(if $(wildcard $(BUILD)/final/qpe.v),$(BUILD)/final/qpe.v,$(BUILD)/place/qpe.v)
check-scan-shift:
	NETLIST=$(SCAN_NETLIST) CHAINS=$(BUILD)/stitch/chains.txt bash scripts/check_scan_shift.sh
