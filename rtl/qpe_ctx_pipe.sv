// ============================================================================
// qpe_ctx_pipe.sv : receive and send context lanes with arbitration
// ============================================================================

module qpe_ctx_pipe
  import qpe_pkg::*;
  import qpe_rx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic          sweep_done,

  // Descriptors
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,
  output logic          descriptor_taken,

  // Doorbells
  input  logic          db_valid,
  output logic          db_ready,
  input  logic [63:0]   db_data,
  output logic          cq_db_valid,
  input  logic          cq_db_ready,
  output doorbell_t     cq_db,

  // Configuration access to RQ and SQ contexts
  input  logic          access_valid,
  output logic          access_ready,
  input  ctx_access_t   access,
  output logic          access_rsp_valid,
  output logic [63:0]   access_rsp_data,

  // Flush walker steps, prefetch visits and send-lane visits
  input  logic          flush_step_req_valid,
  output logic          flush_step_req_ready,
  input  logic [7:0]    flush_step_req_qpn,
  input  logic          prefetch_req_valid,
  output logic          prefetch_req_ready,
  input  logic [7:0]    prefetch_req_qpn,

  // A Send parked for its WQE: it holds the descriptor input and comes
  // back to the receive lane before anything else
  input  logic          desc_hold,
  input  logic          replay_valid,
  output logic          replay_ready,
  input  logic [7:0]    replay_qpn,
  input  rq_lane_op_t   replay_op,
  input  logic          sq_visit_valid,
  output logic          sq_visit_ready,
  input  logic [7:0]    sq_visit_qpn,

  // Receive lane, owned by rx_match
  output logic          rq_accept_valid,
  output logic [7:0]    rq_accept_qpn,
  output rq_lane_op_t   rq_accept_op,
  output logic          rq_read_valid,
  output logic [7:0]    rq_read_qpn,
  output logic [1:0]    rq_read_kind,
  output logic          rq_read_advance,
  output logic          rq_mod_valid,
  input  logic          rq_mod_ready,
  output logic          rq_mod_present,
  output logic [7:0]    rq_mod_qpn,
  output rq_lane_op_t   rq_mod_op,
  output logic [63:0]   rq_mod_old,
  input  logic [63:0]   rq_mod_new,
  input  logic          rq_mod_write,

  // Send lane, owned by sq_order
  output logic          sq_mod_valid,
  input  logic          sq_mod_ready,
  output logic [7:0]    sq_mod_qpn,
  output sq_lane_op_t   sq_mod_op,
  output logic [63:0]   sq_mod_old,
  input  logic [63:0]   sq_mod_new,
  input  logic          sq_mod_write,
  output sq_lane_look_t sq_look,
  input  logic [8:0]    sq_cfg_wrid
);

  localparam int LANE_RQ        = 0;
  localparam int LANE_SQ        = 1;
  localparam int SOURCE_DOORBELL = 0;
  localparam int SOURCE_CONFIG   = 1;
  localparam int SOURCE_THIRD    = 2;
  localparam int FAIR_SLOTS      = 16;

  // --------------------------------------------------------------------------
  // Descriptor steering
  // --------------------------------------------------------------------------
  logic [1:0] desc_kind;
  logic [7:0] desc_qpn;
  logic [1:0] desc_for_lane;
  logic [1:0] desc_behind_other_lane;
  logic [1:0] desc_after_other_lane;

  assign desc_kind              = desc_data[127:126];
  assign desc_qpn               = desc_data[125:118];
  assign desc_for_lane[LANE_RQ] = desc_valid & ~desc_hold & ~replay_valid & ~desc_behind_other_lane[LANE_RQ] &
                                  ((desc_kind == DESC_RX_SEGMENT) | (desc_kind == DESC_TERMINATE));
  assign desc_for_lane[LANE_SQ] = desc_valid & ~desc_hold & ~desc_behind_other_lane[LANE_SQ] &
                                  ((desc_kind == DESC_SQ_REQUEST) | (desc_kind == DESC_TCP_ACK));

  // --------------------------------------------------------------------------
  // Doorbell register
  // --------------------------------------------------------------------------
  logic      doorbell_valid;
  doorbell_t doorbell;
  logic      doorbell_taken;
  logic      doorbell_cq_taken;
  logic [1:0] doorbell_for_lane;

  assign db_ready = sweep_done & ~doorbell_valid;

  assign doorbell_for_lane[LANE_RQ] = doorbell_valid & (doorbell.queue_kind == DB_RQ);
  assign doorbell_for_lane[LANE_SQ] = doorbell_valid & (doorbell.queue_kind == DB_SQ);

  assign cq_db_valid       = doorbell_valid & (doorbell.queue_kind == DB_CQ);
  assign cq_db             = doorbell;
  assign doorbell_cq_taken = cq_db_valid & cq_db_ready;

  // A doorbell of an unknown queue kind is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doorbell_valid <= 1'b0;
    end else if (db_valid && db_ready) begin
      doorbell_valid <= 1'b1;
    end else if (doorbell_taken || doorbell_cq_taken || (doorbell.queue_kind == DB_VISIT)) begin
      doorbell_valid <= 1'b0;
    end
  end

  logic doorbell_clk;

  qpe_clock_gate u_doorbell_gate (
    .clk         (clk),
    .enable      (db_valid && db_ready),
    .test_enable (scan_en),
    .gated_clk   (doorbell_clk)
  );

  always_ff @(posedge doorbell_clk) begin
    doorbell <= doorbell_t'(db_data);
  end

  // --------------------------------------------------------------------------
  // Configuration register
  // --------------------------------------------------------------------------
  logic        config_valid;
  logic        config_in_flight;
  ctx_access_t config_access;
  logic        config_taken;
  logic [1:0]  config_for_lane;

  // One access at a time, so the two lanes' responses never meet
  assign access_ready = sweep_done & ~config_valid & ~config_in_flight;

  assign config_for_lane[LANE_RQ] = config_valid & (config_access.select == CTX_SELECT_RQ);
  assign config_for_lane[LANE_SQ] = config_valid & (config_access.select == CTX_SELECT_SQ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else if (access_valid && access_ready) begin
      config_valid <= 1'b1;
    end else if (config_taken) begin
      config_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_in_flight <= 1'b0;
    end else if (config_taken) begin
      config_in_flight <= 1'b1;
    end else if (access_rsp_valid) begin
      config_in_flight <= 1'b0;
    end
  end

  logic config_clk;

  qpe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (access_valid && access_ready),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_access <= access;
  end

  // --------------------------------------------------------------------------
  // Lane requests
  // --------------------------------------------------------------------------
  logic [1:0]        lane_sweep_done;
  logic [1:0]        lane_req_valid;
  logic [1:0]        arbiter_req_valid;
  logic [1:0]        lane_req_ready;
  logic [1:0][7:0]   lane_req_index;
  logic [1:0][129:0] lane_req_op;
  logic [1:0]        lane_cfg_valid;
  logic [1:0]        lane_cfg_ready;
  logic [1:0]        lane_cfg_rsp_valid;
  logic [1:0][63:0]  lane_cfg_rsp_data;

  logic [1:0][2:0]   other_valid;
  logic [1:0][2:0]   other_grant;
  logic [1:0]        desc_grant;
  logic [1:0]        desc_fire;

  assign other_valid[LANE_RQ][SOURCE_DOORBELL] = doorbell_for_lane[LANE_RQ] & ~replay_valid;
  assign other_valid[LANE_RQ][SOURCE_CONFIG]   = config_for_lane[LANE_RQ] & ~replay_valid;
  // A prefetch visit only fills an idle slot: doorbells and accesses go first
  assign other_valid[LANE_RQ][SOURCE_THIRD]    = (flush_step_req_valid |
                                                  (prefetch_req_valid & ~doorbell_for_lane[LANE_RQ] &
                                                   ~config_for_lane[LANE_RQ])) & ~replay_valid;
  assign other_valid[LANE_SQ][SOURCE_DOORBELL] = doorbell_for_lane[LANE_SQ];
  assign other_valid[LANE_SQ][SOURCE_CONFIG]   = config_for_lane[LANE_SQ];
  assign other_valid[LANE_SQ][SOURCE_THIRD]    = sq_visit_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_arbiter
    logic [4:0]      fair_count;
    logic [2:0][2:0] older;
    logic [2:0]      waited;
    logic [2:0]      oldest;
    logic            other_turn;
    logic            lane_fire;
    logic [2:0]      other_taken;

    // Oldest waiting source by an age matrix. The matrix is written a
    // cycle after an arrival, so in its arrival cycle a request ranks
    // below every request that waited, and arrivals of one cycle rank by
    // source number: with the stale row, a source that asked again could
    // take the slot ahead of an older one (unit proof of the lane
    // arbitration, a wait of 49 descriptor slots).
    always_comb begin
      for (int source = 0; source < 3; source++) begin
        oldest[source] = other_valid[lane][source];
        for (int rival = 0; rival < 3; rival++) begin
          if (rival != source && other_valid[lane][rival]) begin
            if (waited[source] && waited[rival]) begin
              if (!older[source][rival]) begin
                oldest[source] = 1'b0;
              end
            end else if (!waited[source] && (waited[rival] || rival < source)) begin
              oldest[source] = 1'b0;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older  <= '0;
        waited <= '0;
      end else begin
        waited <= other_valid[lane] & ~other_taken;
        for (int source = 0; source < 3; source++) begin
          if (other_valid[lane][source] && !waited[source]) begin
            for (int rival = 0; rival < 3; rival++) begin
              if (rival != source) begin
                if (other_valid[lane][rival] && !waited[rival]) begin
                  older[source][rival] <= (source < rival);
                end else begin
                  older[source][rival] <= ~other_valid[lane][rival];
                  older[rival][source] <= other_valid[lane][rival];
                end
              end
            end
          end
        end
      end
    end

    // A waiting doorbell, access or flush step gets a slot when no
    // descriptor waits, or after 16 descriptor slots
    assign other_turn        = (|other_valid[lane]) & (~desc_for_lane[lane] | (fair_count == 5'(FAIR_SLOTS)));
    assign desc_grant[lane]  = desc_for_lane[lane] & ~other_turn;
    assign other_grant[lane] = other_turn ? oldest : 3'b000;

    assign arbiter_req_valid[lane] = desc_grant[lane] | other_grant[lane][SOURCE_DOORBELL] |
                                     other_grant[lane][SOURCE_THIRD];
    assign lane_cfg_valid[lane] = other_grant[lane][SOURCE_CONFIG];

    assign desc_fire[lane] = desc_grant[lane] & lane_req_ready[lane];

    // A source taken and asking again ranks as a new arrival
    assign other_taken[SOURCE_DOORBELL] = other_grant[lane][SOURCE_DOORBELL] & lane_req_ready[lane];
    assign other_taken[SOURCE_CONFIG]   = other_grant[lane][SOURCE_CONFIG] & lane_cfg_ready[lane];
    assign other_taken[SOURCE_THIRD]    = other_grant[lane][SOURCE_THIRD] & lane_req_ready[lane];
    assign lane_fire       = arbiter_req_valid[lane] & lane_req_ready[lane] |
                             lane_cfg_valid[lane] & lane_cfg_ready[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fair_count <= '0;
      end else if (lane_fire) begin
        if (desc_grant[lane] && (|other_valid[lane])) begin
          fair_count <= fair_count + 5'd1;
        end else if (!desc_grant[lane]) begin
          fair_count <= '0;
        end
      end
    end
  end

  // With no descriptor waiting, ready tells the input register that the
  // sweep is over
  assign desc_ready       = desc_valid ? (desc_fire[LANE_RQ] | desc_fire[LANE_SQ]) : sweep_done;
  assign doorbell_taken   = (other_grant[LANE_RQ][SOURCE_DOORBELL] & lane_req_ready[LANE_RQ]) |
                            (other_grant[LANE_SQ][SOURCE_DOORBELL] & lane_req_ready[LANE_SQ]);
  assign config_taken     = (lane_cfg_valid[LANE_RQ] & lane_cfg_ready[LANE_RQ]) |
                            (lane_cfg_valid[LANE_SQ] & lane_cfg_ready[LANE_SQ]);
  // A flush step goes before a prefetch visit
  assign flush_step_req_ready = other_grant[LANE_RQ][SOURCE_THIRD] & lane_req_ready[LANE_RQ];
  assign prefetch_req_ready   = flush_step_req_ready & ~flush_step_req_valid;
  assign sq_visit_ready       = other_grant[LANE_SQ][SOURCE_THIRD] & lane_req_ready[LANE_SQ];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_taken <= 1'b0;
    end else begin
      descriptor_taken <= desc_valid & desc_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Lane operations
  // --------------------------------------------------------------------------
  rq_lane_op_t rq_op;
  logic [7:0]  rq_index;
  sq_lane_op_t sq_op;
  logic [7:0]  sq_index;
  doorbell_t   visit_doorbell;

  // A send-lane visit is a doorbell of the kind that the port drops, so it
  // moves no SQ producer
  always_comb begin
    visit_doorbell            = '0;
    visit_doorbell.queue_kind = DB_VISIT;
    visit_doorbell.number     = sq_visit_qpn;
  end

  always_comb begin
    rq_op         = '0;
    rq_op.payload = desc_data;
    if (desc_kind == DESC_TERMINATE) begin
      rq_op.kind = RQ_LANE_TERMINATE;
    end else begin
      rq_op.kind = RQ_LANE_SEGMENT;
    end
    rq_index = desc_qpn;

    if (replay_valid) begin
      rq_op    = replay_op;
      rq_index = replay_qpn;
    end else if (other_grant[LANE_RQ][SOURCE_DOORBELL]) begin
      rq_op.kind              = RQ_LANE_DOORBELL;
      rq_op.payload           = {64'd0, doorbell};
      rq_index = doorbell.number;
    end else if (other_grant[LANE_RQ][SOURCE_THIRD]) begin
      rq_op.kind    = RQ_LANE_VISIT;
      rq_op.payload = '0;
      if (flush_step_req_valid) begin
        rq_op.payload[125:118] = flush_step_req_qpn;
        rq_index               = flush_step_req_qpn;
      end else begin
        rq_op.payload[125:118]            = prefetch_req_qpn;
        rq_op.payload[VISIT_PREFETCH_BIT] = 1'b1;
        rq_index                          = prefetch_req_qpn;
      end
    end
  end

  always_comb begin
    sq_op         = '0;
    sq_op.payload = desc_data;
    if (desc_kind == DESC_TCP_ACK) begin
      sq_op.kind = SQ_LANE_ACK;
    end else begin
      sq_op.kind = SQ_LANE_REQUEST;
    end
    sq_index = desc_qpn;

    if (other_grant[LANE_SQ][SOURCE_DOORBELL]) begin
      sq_op.kind              = SQ_LANE_DOORBELL;
      sq_op.payload           = {64'd0, doorbell};
      sq_index = doorbell.number;
    end else if (other_grant[LANE_SQ][SOURCE_THIRD]) begin
      sq_op.kind              = SQ_LANE_DOORBELL;
      sq_op.payload           = {64'd0, visit_doorbell};
      sq_index = sq_visit_qpn;
    end
  end

  assign lane_req_valid[LANE_RQ] = arbiter_req_valid[LANE_RQ] | replay_valid;
  assign lane_req_valid[LANE_SQ] = arbiter_req_valid[LANE_SQ];
  assign replay_ready            = replay_valid & lane_req_ready[LANE_RQ];
  assign lane_req_index[LANE_RQ] = rq_index;
  assign lane_req_index[LANE_SQ] = sq_index;
  assign lane_req_op[LANE_RQ]    = rq_op;
  assign lane_req_op[LANE_SQ]    = sq_op;

  assign rq_accept_valid = lane_req_valid[LANE_RQ] & lane_req_ready[LANE_RQ];
  assign rq_accept_qpn   = rq_index;
  assign rq_accept_op    = rq_op;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [129:0] rq_read_op_bits;
  logic [129:0] rq_mod_op_bits;
  logic [129:0] sq_mod_op_bits;
  logic         rq_mod_taken;
  logic         sq_mod_present;
  logic         sq_mod_taken;
  logic         rq_decided_valid;
  logic [7:0]   rq_decided_qpn;
  logic         sq_decided_valid;
  logic [7:0]   sq_decided_qpn;
  logic         sq_read_valid;
  logic [7:0]   sq_read_index;
  logic [129:0] sq_read_op_bits;
  logic         sq_read_advance;
  logic [63:0]  sq_read_old;
  logic         sq_stage_advance;
  logic         sq_cfg_present;
  logic         sq_cfg_write_fire;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  sq_cfg_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [63:0] SQ_WRID_FIELDS = 64'h0001_FF00_0000_0000;

  /* verilator lint_off PINCONNECTEMPTY */
  qpe_ctx_lane #(
    .DEPTH          (QP_COUNT),
    .WIDTH          (64),
    .OP_WIDTH       (130),
    .CONTEXT_SELECT (CTX_SELECT_RQ)
  ) u_rq_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep_done     (lane_sweep_done[LANE_RQ]),
    .req_valid      (lane_req_valid[LANE_RQ]),
    .req_ready      (lane_req_ready[LANE_RQ]),
    .req_index      (lane_req_index[LANE_RQ]),
    .req_op         (lane_req_op[LANE_RQ]),
    .req_after_other     (desc_grant[LANE_RQ] & desc_after_other_lane[LANE_RQ]),
    .other_decided_valid (sq_decided_valid),
    .other_decided_index (sq_decided_qpn),
    .read_valid     (rq_read_valid),
    .read_index     (rq_read_qpn),
    .read_op        (rq_read_op_bits),
    .read_advance   (rq_read_advance),
    .read_old       (),
    .stage_advance  (),
    .mod_valid      (rq_mod_valid),
    .mod_ready      (rq_mod_ready),
    .mod_present    (rq_mod_present),
    .mod_taken      (rq_mod_taken),
    .mod_index      (rq_mod_qpn),
    .mod_op         (rq_mod_op_bits),
    .mod_old        (rq_mod_old),
    .mod_new        (rq_mod_new),
    .mod_write      (rq_mod_write),
    .cfg_valid      (lane_cfg_valid[LANE_RQ]),
    .cfg_ready      (lane_cfg_ready[LANE_RQ]),
    .cfg_write      (config_access.write),
    .cfg_index      (config_access.index),
    .cfg_wdata      (config_access.data),
    .cfg_rsp_valid  (lane_cfg_rsp_valid[LANE_RQ]),
    .cfg_rsp_data   (lane_cfg_rsp_data[LANE_RQ]),
    .cfg_present    (),
    .cfg_write_fire (),
    .cfg_write_data (),
    .cfg_read_mask  ('0),
    .cfg_read_patch ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  qpe_ctx_lane #(
    .DEPTH          (QP_COUNT),
    .WIDTH          (64),
    .OP_WIDTH       (130),
    .CONTEXT_SELECT (CTX_SELECT_SQ)
  ) u_sq_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep_done     (lane_sweep_done[LANE_SQ]),
    .req_valid      (lane_req_valid[LANE_SQ]),
    .req_ready      (lane_req_ready[LANE_SQ]),
    .req_index      (lane_req_index[LANE_SQ]),
    .req_op         (lane_req_op[LANE_SQ]),
    .req_after_other     (desc_grant[LANE_SQ] & desc_after_other_lane[LANE_SQ]),
    .other_decided_valid (rq_decided_valid),
    .other_decided_index (rq_decided_qpn),
    .read_valid     (sq_read_valid),
    .read_index     (sq_read_index),
    .read_op        (sq_read_op_bits),
    .read_advance   (sq_read_advance),
    .read_old       (sq_read_old),
    .stage_advance  (sq_stage_advance),
    .mod_valid      (sq_mod_valid),
    .mod_ready      (sq_mod_ready),
    .mod_present    (sq_mod_present),
    .mod_taken      (sq_mod_taken),
    .mod_index      (sq_mod_qpn),
    .mod_op         (sq_mod_op_bits),
    .mod_old        (sq_mod_old),
    .mod_new        (sq_mod_new),
    .mod_write      (sq_mod_write),
    .cfg_valid      (lane_cfg_valid[LANE_SQ]),
    .cfg_ready      (lane_cfg_ready[LANE_SQ]),
    .cfg_write      (config_access.write),
    .cfg_index      (config_access.index),
    .cfg_wdata      (config_access.data),
    .cfg_rsp_valid  (lane_cfg_rsp_valid[LANE_SQ]),
    .cfg_rsp_data   (lane_cfg_rsp_data[LANE_SQ]),
    .cfg_present    (sq_cfg_present),
    .cfg_write_fire (sq_cfg_write_fire),
    .cfg_write_data (sq_cfg_write_data),
    .cfg_read_mask  (SQ_WRID_FIELDS),
    .cfg_read_patch ({15'd0, sq_cfg_wrid, 40'd0})
  );

  // sq_order keeps the WR-ID chain fields (bits 48:40) of each SQ context
  // in flops and sees the lane's stages for them
  /* verilator lint_off UNUSEDSIGNAL */
  sq_context_t sq_read_context;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sq_read_context = sq_context_t'(sq_read_old);

  always_comb begin
    sq_look                = '0;
    sq_look.stage_advance  = sq_stage_advance;
    sq_look.read_request   = (sq_read_op_bits[129:128] == SQ_LANE_REQUEST);
    sq_look.read_config    = sq_stage_advance & ~sq_read_advance;
    sq_look.read_qpn       = sq_read_index;
    sq_look.read_ort_valid = sq_read_context[31];
    sq_look.read_ort_head  = sq_read_context[30:24];
    sq_look.cfg_present    = sq_cfg_present;
    sq_look.cfg_write      = sq_cfg_write_fire;
    sq_look.cfg_wrid       = sq_cfg_write_data[48:40];
  end

  assign rq_read_kind = rq_read_op_bits[129:128];
  assign rq_mod_op  = rq_lane_op_t'(rq_mod_op_bits);
  assign sq_mod_op  = sq_lane_op_t'(sq_mod_op_bits);

  // --------------------------------------------------------------------------
  // Order between the lanes
  // --------------------------------------------------------------------------
  // A descriptor of one lane can send its QP to error or be discarded by an
  // error of the other lane: an RX_SEGMENT or TERMINATE (a replayed Send
  // included) against an SQ_REQUEST, an SQ_REQUEST or TCP_ACK against an
  // RX_SEGMENT or TERMINATE. Such an error reaches the error map 2 cycles
  // after its decision, and rx_match and sq_order read the map, rx_match
  // also the send lane's error event of the cycle before. Two descriptors of
  // one QP in the two lanes are therefore decided in their order and at
  // least 2 cycles apart:
  // - A descriptor waits at dispatch while the other lane's read stage
  //   holds an earlier one of its QP. It waits no longer, so a stream that
  //   alternates the lanes on one QP runs at one descriptor every 2 cycles.
  // - A descriptor dispatched while the other lane's modify stage holds an
  //   earlier one of its QP waits in its own modify stage until 2 cycles
  //   after that one's decision. No Send that it waits for parks: rx_match
  //   holds the descriptor input while a Send without its data is in the
  //   receive lane's modify stage, and a Send that has its data keeps its
  //   head entry, since eviction leaves a QP in the lane alone.
  // While a descriptor waits at dispatch, its lane serves doorbells,
  // accesses and visits; while it waits in the modify stage, it holds its
  // lane. The compares read flops only, and the lanes' update paths gain
  // only the wait flop.
  logic sq_read_request;
  logic sq_mod_request;
  logic rq_read_descriptor;
  logic rq_mod_descriptor;

  assign sq_read_request    = sq_read_valid & (sq_read_op_bits[129:128] == SQ_LANE_REQUEST);
  assign sq_mod_request     = sq_mod_present & (sq_mod_op.kind == SQ_LANE_REQUEST);
  assign rq_read_descriptor = rq_read_valid &
                              ((rq_read_kind == RQ_LANE_SEGMENT) | (rq_read_kind == RQ_LANE_TERMINATE));
  assign rq_mod_descriptor  = rq_mod_present &
                              ((rq_mod_op.kind == RQ_LANE_SEGMENT) | (rq_mod_op.kind == RQ_LANE_TERMINATE));

  assign desc_behind_other_lane[LANE_RQ] = sq_read_request & (sq_read_index == desc_qpn);
  assign desc_behind_other_lane[LANE_SQ] = rq_read_descriptor & (rq_read_qpn == desc_qpn);
  assign desc_after_other_lane[LANE_RQ]  = sq_mod_request & (sq_mod_qpn == desc_qpn);
  assign desc_after_other_lane[LANE_SQ]  = rq_mod_descriptor & (rq_mod_qpn == desc_qpn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_decided_valid <= 1'b0;
      sq_decided_valid <= 1'b0;
    end else begin
      rq_decided_valid <= rq_mod_taken & rq_mod_descriptor;
      sq_decided_valid <= sq_mod_taken & sq_mod_request;
    end
  end

  always_ff @(posedge clk) begin
    rq_decided_qpn <= rq_mod_qpn;
    sq_decided_qpn <= sq_mod_qpn;
  end

  assign sweep_done = &lane_sweep_done;

  assign access_rsp_valid = |lane_cfg_rsp_valid;
  assign access_rsp_data  = lane_cfg_rsp_valid[LANE_SQ] ? lane_cfg_rsp_data[LANE_SQ] : lane_cfg_rsp_data[LANE_RQ];

  // The send lane's read stage serves only the order between the lanes
  logic unused_read_stage;
  assign unused_read_stage = ^{sq_read_op_bits[127:0], sq_read_advance, rq_read_op_bits[127:0]};

endmodule
