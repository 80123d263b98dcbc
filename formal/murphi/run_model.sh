#!/bin/bash
# ============================================================================
# run_model.sh : compile and run one Murphi model
# ============================================================================
#
# Reads  : MODEL.m, and for a broken variant the sed expression that breaks it
# Writes : WORK/NAME.m, WORK/NAME.c, WORK/NAME (verifier), WORK/NAME.log
# Checks : a good model ends with "No error found" within the time limit; a
#          broken variant ends with an error whose text contains EXPECT
#
# Usage  : run_model.sh WORK MODEL.m NAME [SED_EXPRESSION EXPECT]

set -euo pipefail

work=$1
model=$2
name=$3
break_expression=${4:-}
expect=${5:-}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

mkdir -p "$work"

# Broken variant
if [ -n "$break_expression" ]; then
  sed -e "$break_expression" "$model" > "$work/$name.m"
  if cmp -s "$model" "$work/$name.m"; then
    echo "$name: FAIL, the expression changed nothing"
    exit 1
  fi
else
  cp "$model" "$work/$name.m"
fi

# Verifier; never -march=native
rumur --deadlock-detection "${MODEL_DEADLOCK:-stuck}" --threads "$threads" \
  --output "$work/$name.c" "$work/$name.m"
gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

# Run
start=$(date +%s)
set +e
timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$work/$name.log" | tail -1 | tr -d ' \t' || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time-out after $limit s"
  exit 1
fi

if [ -z "$break_expression" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
    echo "$name: PASS, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $work/$name.log"
  grep -A2 "error trace for" "$work/$name.log" || true
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q "error(s) found" "$work/$name.log" \
   && grep -qF "$expect" "$work/$name.log"; then
  echo "$name: PASS, fails as intended ($expect) in $seconds s"
  exit 0
fi
echo "$name: FAIL, the broken variant was not caught, see $work/$name.log"
exit 1
