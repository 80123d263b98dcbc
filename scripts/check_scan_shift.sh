#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh : scan shift simulation through every chain
# ============================================================================
#
# Reads:  build/qpe/place/qpe.v, build/qpe/stitch/chains.txt, the kit's
#         cell models, rtl/models/, tests/scan_shift/
# Writes: build/sim_checks/scan_shift/
# Checks: every chain runs from its scan input to its scan output with the
#         report's flop count; a shift simulation at 10 ns gives each
#         pattern at each scan output after the chain's length, with the
#         chain's inversion; a netlist copy with one chain broken fails
#
# The simulator command comes from the make variables RUN_SIM, SIM_TOP and
# SIM_GATES (tools/sim_checks.mk). SIM_CPUS pins the run, SIM_TIMEOUT
# bounds it. NETLIST and CHAINS may name other inputs.

set -euo pipefail
cd "$(dirname "$0")/.."

: "${RUN_SIM:?run through make: make check-scan-shift}"
: "${SIM_TOP:?run through make: make check-scan-shift}"
: "${SIM_GATES:?run through make: make check-scan-shift}"
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts with the asap7 platform}"
SIM_CPUS=${SIM_CPUS:-0-2}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
NETLIST=${NETLIST:-build/qpe/place/qpe.v}
CHAINS=${CHAINS:-build/qpe/stitch/chains.txt}

OUT=build/sim_checks/scan_shift
KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELLS=$OUT/cells

for input in "$NETLIST" "$CHAINS"; do
  [ -s "$input" ] || { echo "check_scan_shift: FAIL, $input is missing (run make place)"; exit 1; }
done
rm -rf "$OUT"
mkdir -p "$CELLS" "$OUT/good" "$OUT/broken"

# A routed netlist holds taps, fill and decap cells, which have no ports
# and no simulation model
SIM_NETLIST=$OUT/netlist.v
grep -Ev '^ *(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$' "$NETLIST" > "$SIM_NETLIST"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models RVT only. The LVT and SLVT copies differ in name alone.
# Each file repeats the same primitives, so they are kept once. Register
# outputs get 10 ps, so that no flop sees a neighbour change in the time
# step of its own clock edge.
ls "$KIT_MODELS"/asap7sc7p5t_*_RVT_*.v > /dev/null
awk '/^primitive/ { inside = 1; name = $2 }
     inside && !(name in kept) { print }
     /^endprimitive/ { if (inside) kept[name] = 1; inside = 0 }' \
  "$KIT_MODELS"/asap7sc7p5t_*_RVT_*.v > "$CELLS/primitives.v"
for model in "$KIT_MODELS"/asap7sc7p5t_*_RVT_*.v; do
  for flavour in R L SL; do
    sed -E "s/^(module [A-Za-z0-9]+)_ASAP7_75t_R\b/\1_ASAP7_75t_${flavour}/;
            s/^(\s*buf) \((QN?), /\1 #0.01 (\2, /" "$model" |
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
      > "$CELLS/$(basename "$model" .v)_$flavour.v"
  done
done
MODELS=("$CELLS/primitives.v" "$CELLS"/asap7sc7p5t_*.v rtl/models/fakeram*.sv)

# ----------------------------------------------------------------------------
# Trace and shift
# ----------------------------------------------------------------------------

# run_shift NETLIST DIR: chain table and simulation, logs in DIR
run_shift() {
  local netlist=$1 dir=$2 traced=0 simulated=0
  python3 scripts/scan_chains.py "$netlist" "$CHAINS" "$dir/table.txt" > "$dir/chains.log" 2>&1 || traced=$?
  if [ ! -s "$dir/table.txt" ]; then
    cat "$dir/chains.log"
    return 1
  fi
  timeout "$SIM_TIMEOUT" taskset -c "$SIM_CPUS" \
    $RUN_SIM $SIM_GATES "${MODELS[@]}" "$netlist" tests/scan_shift/qpe_scan_shift_tb.sv \
    $SIM_TOP qpe_scan_shift_tb "+chains=$dir/table.txt" > "$dir/shift.log" 2>&1 || simulated=$?
  echo "$traced $simulated" > "$dir/status"
}

# Design as it stands
start=$(date +%s)
run_shift "$SIM_NETLIST" "$OUT/good"
read -r traced simulated < "$OUT/good/status"
seconds=$(( $(date +%s) - start ))
cat "$OUT/good/chains.log"
grep -E '^(FAIL|pass) ' "$OUT/good/shift.log" || true
if [ "$traced" -ne 0 ] || [ "$simulated" -ne 0 ] || ! grep -qx 'SCAN SHIFT PASS' "$OUT/good/shift.log"; then
  tail -20 "$OUT/good/shift.log"
  echo "check_scan_shift: FAIL (trace exit $traced, simulation exit $simulated, ${seconds} s)"
  exit 1
fi
echo "check_scan_shift: $(grep -E '^[0-9]+ passed' "$OUT/good/shift.log") in ${seconds} s"

# Bad input: scan_cfg[0] skips one flop. Both the trace and the
# simulation must fail on it.
python3 tests/scan_shift/break_chain.py "$SIM_NETLIST" "$OUT/broken/qpe.v"
run_shift "$OUT/broken/qpe.v" "$OUT/broken"
read -r traced simulated < "$OUT/broken/status"
if [ "$traced" -eq 0 ] || [ "$simulated" -eq 0 ] || ! grep -q '^FAIL  scan_cfg\[0\] ' "$OUT/broken/shift.log"; then
  cat "$OUT/broken/chains.log"
  tail -20 "$OUT/broken/shift.log"
  echo "check_scan_shift: the broken netlist did not fail"
  exit 1
fi
echo "check_scan_shift: the broken netlist fails, as it must:"
grep '^FAIL' "$OUT/broken/chains.log" "$OUT/broken/shift.log" | sed 's/^/  /'
