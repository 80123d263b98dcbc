// ============================================================================
// qpe_wqe_cache_checker.sv : WQE pool take, free and evict properties
// ============================================================================

module qpe_wqe_cache_checker
  import qpe_pkg::*;
  import qpe_rx_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        request_valid,
  input pool_op_t                    request,
  input logic                        op_valid,
  input pool_op_t                    op,
  input logic                        free_valid,
  input logic [7:0]                  free_entry,
  input logic                        retire_valid,
  input logic                        retire_ready,
  input logic [7:0]                  retire_qpn,
  input logic                        retire_apply,
  input logic                        r0_valid,
  input logic [7:0]                  r0_qpn,
  input logic [7:0]                  r0_entry,
  input logic [3:0]                  lane_busy_valid,
  input logic [3:0][7:0]             lane_busy_qpn,
  input logic                        evict_start,
  input logic [7:0]                  candidate_qpn,
  input logic                        walk_step,
  input logic [7:0]                  walk_entry,
  input logic                        fill_valid,
  input logic [7:0]                  fill_entry,
  input logic                        fill_done,
  input logic [WQE_ENTRIES-1:0]      entry_free,
  input logic [WQE_ENTRIES-1:0]      entry_written,
  input logic [WQE_ENTRIES-1:0][7:0] entry_next,
  input logic [QP_COUNT-1:0][7:0]    qp_oldest,
  input logic [QP_COUNT-1:0]         qp_chain_valid,
  input logic                        oldest_write,
  input logic [7:0]                  oldest_write_qpn,
  // Unit state, for the induction invariants only
  input logic [7:0]                  oldest_write_value,
  input logic [WQE_ENTRIES-1:0]      entry_has_next,
  input logic [WQE_ENTRIES-1:0]      entry_matched,
  input logic                        walk_active,
  input logic                        candidate_valid,
  input logic [7:0]                  sweep_qpn
);

  // Two QPs with up to 4 entries each, and a pool that starts with entries
  // 0 to 3 free in the formal copy of the unit
  localparam int QPS   = 2;
  localparam int CHAIN = 4;

  // --------------------------------------------------------------------------
  // Reset in the first cycle
  // --------------------------------------------------------------------------
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Reference pool: chains in take order, the chain under eviction, free
  // entries and entries whose read beat is still due
  // --------------------------------------------------------------------------
  logic [7:0]             chain         [QPS][CHAIN];
  logic [2:0]             chain_length  [QPS];
  logic [2:0]             matched       [QPS];
  logic [7:0]             evicting      [CHAIN];
  logic [2:0]             evict_length;
  logic [WQE_ENTRIES-1:0] free;
  logic [WQE_ENTRIES-1:0] beat_due;
  logic                   request_last;

  logic [0:0] op_qp;
  logic [0:0] retire_qp;
  logic [0:0] candidate_qp;

  assign op_qp        = op.qpn[0];
  assign retire_qp    = r0_qpn[0];
  assign candidate_qp = candidate_qpn[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QPS; q++) begin
        chain_length[q] <= '0;
        matched[q]      <= '0;
      end
      evict_length <= '0;
      free         <= 256'hF;
      beat_due     <= '0;
      request_last <= 1'b0;
    end else begin
      request_last <= request_valid;

      // Take and match, from the registered request
      if (op_valid && op.take) begin
        chain[op_qp][chain_length[op_qp][1:0]] <= op.take_entry;
        free[op.take_entry]     <= 1'b0;
        beat_due[op.take_entry] <= 1'b1;
      end

      // Retire of the oldest entry
      if (retire_apply) begin
        for (int i = 0; i < CHAIN - 1; i++) begin
          chain[retire_qp][i] <= chain[retire_qp][i + 1];
        end
        free[r0_entry] <= 1'b1;
      end

      // Chain lengths and match counts; take and retire never meet in one
      // cycle, but a match and a retire of one QP do
      for (int q = 0; q < QPS; q++) begin
        if (evict_start && candidate_qp == 1'(q)) begin
          chain_length[q] <= '0;
          matched[q]      <= '0;
        end else begin
          chain_length[q] <= chain_length[q] + 3'(op_valid && op.take && op_qp == 1'(q)) -
                             3'(retire_apply && retire_qp == 1'(q));
          matched[q]      <= matched[q] + 3'(op_valid && op.match && op_qp == 1'(q)) -
                             3'(retire_apply && retire_qp == 1'(q));
        end
      end

      // Eviction of a whole chain, then one entry a step
      if (evict_start) begin
        for (int i = 0; i < CHAIN; i++) begin
          evicting[i] <= chain[candidate_qp][i];
        end
        evict_length <= chain_length[candidate_qp];
      end else if (walk_step) begin
        for (int i = 0; i < CHAIN - 1; i++) begin
          evicting[i] <= evicting[i + 1];
        end
        evict_length <= evict_length - 3'd1;
        free[walk_entry] <= 1'b1;
      end

      if (fill_done) begin
        beat_due[fill_entry] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Environment: the receive lane's owner and wqe_fetch
  // --------------------------------------------------------------------------
  logic [0:0] request_qp;

  assign request_qp = request.qpn[0];

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end

    // The lane gives its owner one update every 2 cycles at most, from its
    // modify stage, which it reports busy
    if (request_valid) begin
      assume (!request_last);
      assume ((lane_busy_valid[0] && lane_busy_qpn[0] == request.qpn) ||
              (lane_busy_valid[1] && lane_busy_qpn[1] == request.qpn) ||
              (lane_busy_valid[2] && lane_busy_qpn[2] == request.qpn) ||
              (lane_busy_valid[3] && lane_busy_qpn[3] == request.qpn));
      assume (request.qpn < 8'(QPS));
      if (request.take) begin
        assume (free_valid && request.take_entry == free_entry);
        assume (chain_length[request_qp] < 3'(CHAIN));
        if (chain_length[request_qp] != 3'd0) begin
          assume (request.take_after == chain[request_qp][2'(chain_length[request_qp] - 3'd1)]);
        end
      end
      // A Send matches only a WQE whose beat has landed
      if (request.match) begin
        assume (!request.take);
        assume (entry_written[request.match_entry]);
        assume (matched[request_qp] < chain_length[request_qp]);
        assume (request.match_entry == chain[request_qp][matched[request_qp][1:0]]);
      end
    end

    // A retire follows the match of the QP's oldest entry
    if (retire_valid) begin
      assume (retire_qpn < 8'(QPS));
      if (r0_valid && r0_qpn == retire_qpn) begin
        assume (matched[retire_qpn[0]] > 3'd1);
      end else begin
        assume (matched[retire_qpn[0]] != 3'd0);
      end
    end

    // A beat fills an entry whose read is due
    if (fill_valid) begin
      assume (beat_due[fill_entry]);
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  always_comb begin
    if (rst_n && !first_cycle) begin

      // The unit's own assertions, removed from its formal copy
      if (op_valid && op.take) begin
        assert (entry_free[op.take_entry]);
      end
      if (retire_apply) begin
        assert (qp_chain_valid[r0_qpn]);
      end
      if (fill_done) begin
        assert (!entry_free[fill_entry]);
      end

      // Free entries are exactly those in no chain
      assert (entry_free == free);

      // No entry is free while its read beat is due
      assert ((entry_free & beat_due) == '0);

      // Retire and eviction take entries in chain order
      if (retire_apply) begin
        assert (r0_entry == chain[retire_qp][0]);
      end
      if (walk_step) begin
        assert (evict_length != 3'd0 && walk_entry == evicting[0]);
      end
      if (evict_start) begin
        assert (matched[candidate_qp] == 3'd0);
      end

      // Eviction while the read of the chain's first entry is in flight
      // (review DR-13): the walk must wait for that beat
      cover (evict_start && beat_due[chain[candidate_qp][0]]);

      // Chain ends and next pointers follow the order of takes
      for (int q = 0; q < QPS; q++) begin
        assert (qp_chain_valid[q] == (chain_length[q] != 3'd0));
        if (chain_length[q] != 3'd0 && !(oldest_write && oldest_write_qpn == 8'(q))) begin
          assert (qp_oldest[q] == chain[q][0]);
        end
        for (int i = 0; i < CHAIN - 1; i++) begin
          if (3'(i + 1) < chain_length[q]) begin
            assert (entry_next[chain[q][i]] == chain[q][i + 1]);
          end
        end
      end
    end
  end

`ifdef INDUCTION
  // --------------------------------------------------------------------------
  // Supporting invariants for the induction
  // --------------------------------------------------------------------------
  // Every one of entries 0 to 3 has exactly one owner: the free map, one
  // chain position or one position of the chain under eviction
  localparam int POOL = 4;

  logic [2:0] owners [POOL];

  always_comb begin
    for (int e = 0; e < POOL; e++) begin
      owners[e] = 3'(free[e]);
      for (int q = 0; q < QPS; q++) begin
        for (int i = 0; i < CHAIN; i++) begin
          if (3'(i) < chain_length[q] && chain[q][i] == 8'(e)) begin
            owners[e] = owners[e] + 3'd1;
          end
        end
      end
      for (int i = 0; i < CHAIN; i++) begin
        if (3'(i) < evict_length && evicting[i] == 8'(e)) begin
          owners[e] = owners[e] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    if (rst_n && !first_cycle) begin
      for (int e = 0; e < POOL; e++) begin
        assert (owners[e] == 3'd1);
      end
      assert (free[WQE_ENTRIES-1:POOL] == '0);
      assert (beat_due[WQE_ENTRIES-1:POOL] == '0);
      assert (qp_chain_valid[QP_COUNT-1:QPS] == '0);
      assert (sweep_qpn[7:1] == '0);
      assert (request_last == op_valid);

      // Chains: entries, links, beats and matches
      for (int q = 0; q < QPS; q++) begin
        assert (chain_length[q] <= 3'(CHAIN));
        assert (matched[q] <= chain_length[q]);
        for (int i = 0; i < CHAIN; i++) begin
          if (3'(i) < chain_length[q]) begin
            assert (chain[q][i] < 8'(POOL));
            assert (entry_has_next[chain[q][i]] == (3'(i + 1) < chain_length[q]));
            assert (entry_matched[chain[q][i]] == (3'(i) < matched[q]));
            assert (beat_due[chain[q][i]] == !entry_written[chain[q][i]]);
            if (3'(i) < matched[q]) begin
              assert (!beat_due[chain[q][i]]);
            end
          end
        end
      end

      // The chain under eviction
      assert (walk_active == (evict_length != 3'd0));
      assert (evict_length <= 3'(CHAIN));
      if (walk_active) begin
        assert (walk_entry == evicting[0]);
      end
      for (int i = 0; i < CHAIN; i++) begin
        if (3'(i) < evict_length) begin
          assert (evicting[i] < 8'(POOL));
          assert (entry_has_next[evicting[i]] == (3'(i + 1) < evict_length));
          assert (beat_due[evicting[i]] == !entry_written[evicting[i]]);
          if (3'(i + 1) < evict_length) begin
            assert (entry_next[evicting[i]] == evicting[i + 1]);
          end
        end
      end

      // Oldest pointer in the write register
      if (oldest_write) begin
        assert (oldest_write_qpn < 8'(QPS));
        if (chain_length[oldest_write_qpn[0]] != 3'd0) begin
          assert (oldest_write_value == chain[oldest_write_qpn[0]][0]);
        end
      end

      // Retire held for its apply
      if (r0_valid) begin
        assert (r0_qpn < 8'(QPS));
        assert (matched[retire_qp] != 3'd0);
        assert (r0_entry == chain[retire_qp][0]);
      end

      // Eviction candidate: a chain with no matched entry
      if (candidate_valid) begin
        assert (candidate_qpn < 8'(QPS));
        assert (chain_length[candidate_qp] != 3'd0);
        assert (matched[candidate_qp] == 3'd0);
      end

      // Registered request
      if (op_valid) begin
        assert (op.qpn < 8'(QPS));
        if (op.take) begin
          assert (op.take_entry < 8'(POOL));
          assert (chain_length[op_qp] < 3'(CHAIN));
          if (chain_length[op_qp] != 3'd0) begin
            assert (op.take_after == chain[op_qp][2'(chain_length[op_qp] - 3'd1)]);
          end
        end
        if (op.match) begin
          assert (!op.take);
          assert (entry_written[op.match_entry]);
          assert (matched[op_qp] < chain_length[op_qp]);
          assert (op.match_entry == chain[op_qp][matched[op_qp][1:0]]);
        end
      end

      // Free entry offered for the next take
      if (free_valid) begin
        assert (free_entry < 8'(POOL));
        if (!(op_valid && op.take && op.take_entry == free_entry)) begin
          assert (free[free_entry]);
        end
      end
    end
  end
`endif

endmodule

bind qpe_wqe_cache qpe_wqe_cache_checker u_pool_checker (
  .r0_valid (retire_held),
  .r0_qpn   (retire_held_qpn),
  .r0_entry (retire_held_entry),
  .*
);
