#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the qpe testbench and run every bench run
# ============================================================================
# Reads rtl/, tb/ and tb/vectors/ (regenerated from tests/cases/ by the
# model first). Writes build/bench/. Fails when any run does not end in
# BENCH PASS. Arguments, if given, replace the list of runs.

set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=build/bench
THREADS=4
RUNS=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=dr1_credits"
  "+test=dr2_slots"
  "+test=dr3_write_send"
  "+test=dr4_pool"
  "+test=dr6_flush"
  "+test=dr8_resets"
  "+test=dr10_arbitration"
  "+test=cq_overflow"
  "+test=passthru"
  "+test=dr16_send_flush"
)
if [ $# -gt 0 ]; then RUNS=("$@"); fi

# Expected streams from the reference model
make -s -C model all vectors
build/model/model_tests

# Design and bench files as design.json lists them, with the macro models
RTL=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') rtl/models/*.sv)
BENCH=(tb/qpe_tb_pkg.sv tb/qpe_tb_offload.sv tb/qpe_tb_doorbell.sv tb/qpe_tb_dma.sv tb/qpe_tb_host.sv
       tb/qpe_tb_axil.sv tb/qpe_tb_passthru.sv tb/qpe_tb_scoreboard.sv tb/qpe_tb_protocol.sv tb/qpe_tb.sv)

mkdir -p "$BUILD"
verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --top-module qpe_tb -Mdir "$BUILD/obj" "${RTL[@]}" "${BENCH[@]}" > "$BUILD/build.log" 2>&1 \
  || { tail -40 "$BUILD/build.log"; exit 1; }

# Each run from the project root, as sign-off runs them
failed=0
start=$(date +%s%N)
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/$name.log"
  taskset -c 0 "$BUILD/obj/Vqpe_tb" $run +period_ns=1.25 > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $name  $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "FAIL  $name  $(grep -m1 -E '^ERROR|BENCH FAIL' "$log")"
    failed=$((failed + 1))
  fi
done
end=$(date +%s%N)
echo "runs took $(( (end - start) / 1000000 )) ms together"

echo "${#RUNS[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
