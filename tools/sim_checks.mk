# ============================================================================
# sim_checks.mk : reset and scan shift simulation checks
# ============================================================================

ifndef SIM_TOP
include tools/tools.mk
endif

# Cores that the simulations are pinned to
SIM_CPUS ?= 0-2

SIM_CHECK_ENV = RUN_SIM="$(RUN_SIM)" SIM_TOP="$(SIM_TOP)" SIM_GATES="$(SIM_GATES)" SIM_CPUS="$(SIM_CPUS)"

.PHONY: check-reset-x check-scan-shift

# RTL only
check-reset-x:
	$(SIM_CHECK_ENV) bash scripts/check_reset_x.sh

# The build's final netlist with its stitched chains, or the placed one
# before routing
SCAN_NETLIST ?= $(if $(wildcard $(BUILD)/final/qpe.v),$(BUILD)/final/qpe.v,$(BUILD)/place/qpe.v)
check-scan-shift:
	$(SIM_CHECK_ENV) NETLIST=$(SCAN_NETLIST) CHAINS=$(BUILD)/stitch/chains.txt bash scripts/check_scan_shift.sh
