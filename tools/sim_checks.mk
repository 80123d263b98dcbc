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

# Placed netlist with stitched chains, after make place
check-scan-shift:
	$(SIM_CHECK_ENV) bash scripts/check_scan_shift.sh
