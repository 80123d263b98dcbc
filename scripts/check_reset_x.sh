#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh : no unknown control output after reset
# ============================================================================
#
# Reads:  design.json, rtl/, rtl/models/, tests/reset_x/qpe_reset_x_tb.sv,
#         tests/cases/reset_x_awvalid.patch
# Writes: build/sim_checks/reset_x/
# Checks: the four-state reset simulation of the RTL passes; the same
#         simulation of a patched RTL copy fails on m_axi_awvalid
#
# The simulator command comes from the make variables RUN_SIM and SIM_TOP
# (tools/sim_checks.mk). SIM_CPUS pins the run, SIM_TIMEOUT bounds it.

set -euo pipefail
cd "$(dirname "$0")/.."

: "${RUN_SIM:?run through make: make check-reset-x}"
: "${SIM_TOP:?run through make: make check-reset-x}"
SIM_CPUS=${SIM_CPUS:-0-2}
SIM_TIMEOUT=${SIM_TIMEOUT:-900}

ROOT=$(pwd)
OUT=build/sim_checks/reset_x
BENCH=$ROOT/tests/reset_x/qpe_reset_x_tb.sv
BAD_PATCH=$ROOT/tests/cases/reset_x_awvalid.patch
RTL=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

rm -rf "$OUT"
mkdir -p "$OUT/good" "$OUT/bad"

# run_reset_x DIR: simulates the RTL copy in DIR, log in DIR/reset_x.log
run_reset_x() {
  local dir=$1
  local files=()
  for file in "${RTL[@]}" $(cd "$dir" && ls rtl/models/*.sv); do
    files+=("$dir/$file")
  done
  ( cd "$dir" && timeout "$SIM_TIMEOUT" taskset -c "$SIM_CPUS" \
      $RUN_SIM "${files[@]}" "$BENCH" $SIM_TOP qpe_reset_x_tb ) > "$dir/reset_x.log" 2>&1
}

# Design as it stands
cp -r rtl "$OUT/good/"
start=$(date +%s)
status=0
run_reset_x "$ROOT/$OUT/good" || status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(FAIL|pass) ' "$OUT/good/reset_x.log" || true
if [ $status -ne 0 ] || ! grep -qx 'RESET X PASS' "$OUT/good/reset_x.log"; then
  tail -20 "$OUT/good/reset_x.log"
  echo "check_reset_x: FAIL (exit $status, ${seconds} s)"
  exit 1
fi
echo "check_reset_x: $(grep -E '^[0-9]+ passed' "$OUT/good/reset_x.log") in ${seconds} s"

# Bad input: one control register without its reset
cp -r rtl "$OUT/bad/"
patch -s -d "$OUT/bad" -p1 < "$BAD_PATCH"
status=0
run_reset_x "$ROOT/$OUT/bad" || status=$?
if [ $status -eq 0 ] || ! grep -q '^FAIL  m_axi_awvalid ' "$OUT/bad/reset_x.log"; then
  tail -20 "$OUT/bad/reset_x.log"
  echo "check_reset_x: the patched RTL did not fail on m_axi_awvalid"
  exit 1
fi
echo "check_reset_x: the patched RTL fails, as it must: $(grep '^FAIL  m_axi_awvalid ' "$OUT/bad/reset_x.log")"
