# ============================================================================
# Makefile : protocol models and unit proofs
# ============================================================================

BUILD   ?= $(abspath ../build/formal)
MURPHI  := murphi
RUN     := $(MURPHI)/run_model.sh

.PHONY: model model-message model-pipeline model-broken prove prove-units \
        prove-ctx-lane prove-lane-arbitration prove-cpl-order prove-wqe-pool

# ----------------------------------------------------------------------------
# Murphi models, each under 5 minutes on 4 threads
# ----------------------------------------------------------------------------
model: model-message model-pipeline model-broken

model-message:
	$(RUN) $(BUILD)/murphi $(MURPHI)/cpl_message.m cpl_message

# The clock rule is always enabled, so deadlock is a liveness property there
model-pipeline:
	MODEL_DEADLOCK=off $(RUN) $(BUILD)/murphi $(MURPHI)/cpl_pipeline.m cpl_pipeline

# Broken variants: each must fail
model-broken:
	$(RUN) $(BUILD)/murphi $(MURPHI)/cpl_message.m cpl_message_free_early \
	  's/    if order\[q\]\.count = 0 & bitmap_empty(s) then/    if bitmap_empty(s) then/' \
	  'done ahead of the frontier on a QP with no slot'
	MODEL_DEADLOCK=off $(RUN) $(BUILD)/murphi $(MURPHI)/cpl_pipeline.m cpl_pipeline_no_forward \
	  's/next_lane\.m_forward := (lane\.m_qp = lane\.s1_qp);/next_lane.m_forward := false;/' \
	  'lane modify stage sees a stale context'

# ----------------------------------------------------------------------------
# Unit proofs; every task must end as expected, PASS or, for a broken
# variant, FAIL. prepare_units.sh writes the unit copies to UNIT_COPY, and
# the .sby files read them from there. One solver process at a time.
# ----------------------------------------------------------------------------
SBY              := timeout 3600 sby -j 1 -f
# The wait bound's BMC needs about 110 steps, past the first failure the
# unfixed RTL gave at step 106; at a load of 15 it had reached step 108 after
# 60 minutes
SBY_LONG         := timeout 9000 sby -j 1 -f
export UNIT_COPY := $(BUILD)/rtl

# The arbitration's wait bound is the longest task, so it runs last
prove: prove-ctx-lane prove-cpl-order prove-wqe-pool prove-lane-arbitration

prove-units:
	./prepare_units.sh $(UNIT_COPY)

prove-ctx-lane: prove-units
	$(SBY) --prefix $(BUILD)/sby/ctx_lane_forward ctx_lane_forward.sby prove no_forward

prove-lane-arbitration: prove-units
	$(SBY) --prefix $(BUILD)/sby/lane_arbitration lane_arbitration.sby prove reach no_restart
	$(SBY_LONG) --prefix $(BUILD)/sby/lane_arbitration lane_arbitration.sby wait_bound

prove-cpl-order: prove-units
	$(SBY) --prefix $(BUILD)/sby/cpl_order_slots cpl_order_slots.sby prove no_slot

prove-wqe-pool: prove-units
	$(SBY) --prefix $(BUILD)/sby/wqe_pool wqe_pool.sby prove walk_unwritten evict_in_flight
