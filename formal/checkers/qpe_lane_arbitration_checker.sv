// ============================================================================
// qpe_lane_arbitration_checker.sv : lane slot sharing, bound to qpe_ctx_pipe
// ============================================================================

module qpe_lane_arbitration_checker #(
  parameter int FAIR_SLOTS = 16
) (
  input logic            clk,
  input logic            rst_n,
  input logic            replay_valid,
  input logic            replay_ready,
  input logic            flush_step_req_valid,
  input logic            flush_step_req_ready,
  input logic            prefetch_req_valid,
  input logic            prefetch_req_ready,
  input logic            sq_visit_valid,
  input logic            sq_visit_ready,
  input logic [1:0]      desc_for_lane,
  input logic [1:0]      desc_fire,
  input logic [1:0][2:0] other_valid,
  input logic [1:0][2:0] other_grant,
  input logic [1:0]      lane_req_ready,
  input logic [1:0]      lane_cfg_valid,
  input logic [1:0]      lane_cfg_ready,
  // Arbiter state, for the induction invariants only
  input logic [4:0]      fair_count_rq,
  input logic [4:0]      fair_count_sq,
  input logic [2:0][2:0] older_rq,
  input logic [2:0][2:0] older_sq
);

  // One count shared by three sources (Cranbrook-QPE Specification,
  // Section 5.10)
  localparam int SOURCES      = 3;
  localparam int SOURCE_THIRD = 2;
  localparam int WAIT_LIMIT   = SOURCES * FAIR_SLOTS;

  // --------------------------------------------------------------------------
  // Reset in the first cycle
  // --------------------------------------------------------------------------
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  // The requesters of the third sources hold a request until it is taken.
  // Descriptors, doorbells, accesses and the owners' ready are free.
  logic replay_held;
  logic flush_step_held;
  logic prefetch_held;
  logic sq_visit_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_held     <= 1'b0;
      flush_step_held <= 1'b0;
      prefetch_held   <= 1'b0;
      sq_visit_held   <= 1'b0;
    end else begin
      replay_held     <= replay_valid & ~replay_ready;
      flush_step_held <= flush_step_req_valid & ~flush_step_req_ready;
      prefetch_held   <= prefetch_req_valid & ~prefetch_req_ready;
      sq_visit_held   <= sq_visit_valid & ~sq_visit_ready;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (replay_held) begin
      assume (replay_valid);
    end
    if (flush_step_held) begin
      assume (flush_step_req_valid);
    end
    if (prefetch_held) begin
      assume (prefetch_req_valid);
    end
    if (sq_visit_held) begin
      assume (sq_visit_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Slots of each lane
  // --------------------------------------------------------------------------
  // Source 0 is the doorbell, 1 the configuration access, 2 the third
  // source (flush step or prefetch visit, send-lane visit)
  logic [1:0][2:0] taken;
  logic [1:0]      other_slot;

  for (genvar lane = 0; lane < 2; lane++) begin : g_slot
    assign taken[lane][0]   = other_grant[lane][0] & lane_req_ready[lane];
    assign taken[lane][1]   = lane_cfg_valid[lane] & lane_cfg_ready[lane];
    assign taken[lane][2]   = other_grant[lane][2] & lane_req_ready[lane];
    assign other_slot[lane] = |taken[lane];
  end

  logic [1:0][4:0]      fair_count;
  logic [1:0][2:0][2:0] older;

  assign fair_count = {fair_count_sq, fair_count_rq};
  assign older      = {older_sq, older_rq};

  // --------------------------------------------------------------------------
  // Slots given while requests wait
  // --------------------------------------------------------------------------
  // shared_count: descriptor slots given while any request waits, since the
  // last non-descriptor slot. wait_descriptor_slots: descriptor slots given
  // since one request began to wait; it counts past the limit. A request
  // waits while the arbiter sees it; a replay masks every request of the
  // receive lane and so ends their waits.
  logic [1:0][4:0]      shared_count;
  logic [1:0]           last_slot_other;
  logic [1:0][2:0][6:0] wait_descriptor_slots;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!rst_n || other_slot[lane]) begin
        shared_count[lane] <= '0;
      end else if (desc_fire[lane] && (|other_valid[lane])) begin
        shared_count[lane] <= shared_count[lane] + 5'd1;
      end
      if (!rst_n) begin
        last_slot_other[lane] <= 1'b0;
      end else if (desc_fire[lane] || other_slot[lane]) begin
        last_slot_other[lane] <= other_slot[lane];
      end
      for (int source = 0; source < SOURCES; source++) begin
        if (!rst_n || !other_valid[lane][source] || taken[lane][source]) begin
          wait_descriptor_slots[lane][source] <= '0;
        end else if (desc_fire[lane] && wait_descriptor_slots[lane][source] != 7'h7F) begin
          wait_descriptor_slots[lane][source] <= wait_descriptor_slots[lane][source] + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  always_comb begin
    if (rst_n && !first_cycle) begin
      for (int lane = 0; lane < 2; lane++) begin
`ifndef WAIT_BOUND
        // One slot a cycle
        assert (3'(desc_fire[lane]) + 3'(taken[lane][0]) + 3'(taken[lane][1]) +
                3'(taken[lane][2]) <= 3'd1);

        // Two non-descriptor slots never in a row while a descriptor waits
        if (last_slot_other[lane] && desc_for_lane[lane]) begin
          assert (!other_slot[lane]);
        end

        // At most 16 descriptor slots in a row while a request waits
        if (desc_fire[lane] && (|other_valid[lane])) begin
          assert (shared_count[lane] < 5'(FAIR_SLOTS));
        end
`ifndef PROPERTIES_ONLY
        // Supporting invariants for the induction
        assert (fair_count[lane] == shared_count[lane]);
        assert (shared_count[lane] <= 5'(FAIR_SLOTS));
        if (last_slot_other[lane]) begin
          assert (shared_count[lane] == 5'd0);
        end
        for (int source = 0; source < SOURCES; source++) begin
          for (int rival = 0; rival < SOURCES; rival++) begin
            if (rival != source) begin
              assert (!(older[lane][source][rival] && older[lane][rival][source]));
            end
          end
        end
`endif
`else
        // A waiting request sees at most 3 x 16 descriptor slots
        for (int source = 0; source < SOURCES; source++) begin
          if (other_valid[lane][source] && desc_fire[lane]) begin
            assert (wait_descriptor_slots[lane][source] < 7'(WAIT_LIMIT));
          end
        end
`endif
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cover: the load that the count resolves
  // --------------------------------------------------------------------------
  always_comb begin
    if (rst_n && !first_cycle) begin
      for (int lane = 0; lane < 2; lane++) begin
        // All three kinds wait behind a descriptor
        cover (desc_for_lane[lane] && (&other_valid[lane]));
        // A non-descriptor slot while a descriptor waits
        cover (desc_for_lane[lane] && other_slot[lane]);
        // The third source served after 3 x 16 descriptor slots
        cover (taken[lane][SOURCE_THIRD] &&
               wait_descriptor_slots[lane][SOURCE_THIRD] == 7'(WAIT_LIMIT));
      end
    end
  end

endmodule

bind qpe_ctx_pipe qpe_lane_arbitration_checker #(.FAIR_SLOTS(FAIR_SLOTS)) u_arbitration_checker (
  .fair_count_rq (g_arbiter[0].fair_count),
  .fair_count_sq (g_arbiter[1].fair_count),
  .older_rq      (g_arbiter[0].older),
  .older_sq      (g_arbiter[1].older),
  .*
);
