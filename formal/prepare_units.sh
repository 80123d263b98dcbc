#!/bin/bash
# ============================================================================
# prepare_units.sh : formal copies and broken variants of the units
# ============================================================================
#
# Usage  : prepare_units.sh OUT
# Reads  : ../rtl/qpe_ctx_lane.sv, qpe_ctx_pipe.sv, qpe_cpl_order.sv,
#          qpe_wqe_cache.sv
# Writes : OUT/<unit>.sv without the unit's concurrent assertions, which the
#          SystemVerilog front end of the proofs rejects (the checkers state
#          them again), and with each clock gate read as the enable of its
#          registers, cpl_order with a short per-QP clear, wqe_cache with
#          4 free entries and a sweep of 2 QPs, ctx_lane_short_sweep with a
#          reset sweep of 2 entries, and
#          OUT/<unit>_<variant>.sv, each with one fault
# Checks : every reduction and fault expression changes its file

set -euo pipefail

out=${1:?usage: prepare_units.sh OUT}
rtl=$(dirname "$0")/../rtl
strip='/^  a_[a-z_]* : assert property/,/;$/d'

mkdir -p "$out"

# Each clock gate becomes the enable of its registers (ungate_clocks.py)
for unit in qpe_ctx_lane qpe_ctx_pipe qpe_cpl_order qpe_wqe_cache; do
  sed -e "$strip" "$rtl/$unit.sv" > "$out/$unit.gated.sv"
  python3 "$(dirname "$0")/ungate_clocks.py" "$out/$unit.gated.sv" "$out/$unit.sv"
done

# The proof of cpl_order drives QPs 0 and 1 only, so its per-QP clear after
# reset stops after them; 256 cycles of clear would exceed the bounded run
clear_end="s/if (clear_index == 8'hFF) begin/if (clear_index == 8'h01) begin/"
if sed -e "$clear_end" "$out/qpe_cpl_order.sv" | cmp -s - "$out/qpe_cpl_order.sv"; then
  echo "prepare_units: qpe_cpl_order: the clear end was not found"
  exit 1
fi
sed -i -e "$clear_end" "$out/qpe_cpl_order.sv"

# The pool proof starts with entries 0 to 3 free and its eviction sweep
# visits QPs 0 and 1 only, so that a bounded run empties the pool and
# reaches an eviction
for reduction in "s/entry_free     <= '1;/entry_free     <= 256'hF;/" \
                 "s/sweep_qpn <= sweep_qpn + 8'd1;/sweep_qpn <= {7'd0, ~sweep_qpn[0]};/"; do
  if sed -e "$reduction" "$out/qpe_wqe_cache.sv" | cmp -s - "$out/qpe_wqe_cache.sv"; then
    echo "prepare_units: qpe_wqe_cache: '$reduction' changes nothing"
    exit 1
  fi
  sed -i -e "$reduction" "$out/qpe_wqe_cache.sv"
done

# The arbitration proof covers slots from reset, so its lanes sweep entries
# 0 and 1 only; a sweep of 256 cycles would exceed the cover's depth
short_sweep="s/if (sweep_index == INDEX_WIDTH'(DEPTH - 1)) begin/if (sweep_index == INDEX_WIDTH'(1)) begin/"
if sed -e "$short_sweep" "$out/qpe_ctx_lane.sv" | cmp -s - "$out/qpe_ctx_lane.sv"; then
  echo "prepare_units: qpe_ctx_lane: the sweep end was not found"
  exit 1
fi
sed -e "$short_sweep" "$out/qpe_ctx_lane.sv" > "$out/qpe_ctx_lane_short_sweep.sv"

# Broken variant: UNIT NAME SED_EXPRESSION...
variant() {
  local unit=$1
  local name=$2
  shift 2
  local expressions=()
  for expression in "$@"; do
    expressions+=(-e "$expression")
  done
  sed "${expressions[@]}" "$out/$unit.sv" > "$out/${unit}_$name.sv"
  for expression in "$@"; do
    if [ "$(sed -e "$expression" "$out/$unit.sv" | cmp -s - "$out/$unit.sv"; echo $?)" = 0 ]; then
      echo "prepare_units: $unit $name: '$expression' changes nothing"
      exit 1
    fi
  done
}

# Forward select never set; the sweep covers entries 0 and 1 only, so that
# a short run reaches the first update
variant qpe_ctx_lane no_forward \
  "s/m_forward <= .*;/m_forward <= 1'b0;/" \
  "s/if (sweep_index == INDEX_WIDTH'(DEPTH - 1)) begin/if (sweep_index == INDEX_WIDTH'(1)) begin/"

# No slot is ever taken
variant qpe_cpl_order no_slot \
  "s/assign issue_needs_slot  = .*;/assign issue_needs_slot  = 1'b0;/"

# The eviction walk frees an entry before its read beat has landed
variant qpe_wqe_cache walk_unwritten \
  's/assign walk_step  = walk_apply & entry_written\[walk_entry\];/assign walk_step  = walk_apply;/'

# The shared count never restarts after a non-descriptor slot, as each
# source's own count did before DR-10
variant qpe_ctx_pipe no_restart \
  "s/end else if (!desc_grant\[lane\]) begin/end else if (1'b0) begin/"
