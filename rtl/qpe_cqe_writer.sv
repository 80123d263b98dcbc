// ============================================================================
// qpe_cqe_writer.sv : CQ lane, CQE staging and CQE writes
// ============================================================================

module qpe_cqe_writer
  import qpe_pkg::*;
  import qpe_cpl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic          sweep_done,

  // Completions
  input  logic          rq_cqe_valid,
  output logic          rq_cqe_ready,
  input  cqe_request_t  rq_cqe,
  input  logic          sq_cqe_valid,
  output logic          sq_cqe_ready,
  input  cqe_request_t  sq_cqe,

  // CQ doorbells
  input  logic          cq_db_valid,
  output logic          cq_db_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  doorbell_t     cq_db,
  /* verilator lint_on UNUSEDSIGNAL */

  // CQE writes to host memory
  output logic          cqe_wr_req_valid,
  input  logic          cqe_wr_req_ready,
  output logic [63:0]   cqe_wr_req_addr,
  output logic [255:0]  cqe_wr_req_data,
  input  logic          cqe_wr_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          cqe_wr_rsp_error,
  /* verilator lint_on UNUSEDSIGNAL */

  // Ring layout
  input  logic [63:0]   cq_ring_base,
  input  logic [3:0]    cq_ring_log2,

  // Configuration access, CQ context and QP-to-CQ map
  input  logic          access_valid,
  output logic          access_ready,
  input  ctx_access_t   access,
  output logic          access_rsp_valid,
  output logic [63:0]   access_rsp_data,

  // Overflow and events
  output logic          cq_overflow_valid,
  output logic [7:0]    cq_overflow_qpn,
  output logic          cqe_written_event,
  output logic          cq_overflow_event
);

  localparam int STAGE_BITS = $clog2(CQE_STAGE_DEPTH);

  localparam logic [1:0] LOOKUP_DOORBELL = 2'd0;
  localparam logic [1:0] LOOKUP_SQ       = 2'd1;
  localparam logic [1:0] LOOKUP_RQ       = 2'd2;
  localparam logic [1:0] LOOKUP_MAP      = 2'd3;

  // Payload of the request in the lane; opcode and status need 2 bits each
  typedef struct packed {
    logic [7:0]  qpn;
    logic [1:0]  opcode;
    logic [1:0]  status;
    logic [15:0] wqe_index;   // a doorbell's new consumer index
    logic [31:0] byte_count;
    logic [63:0] wr_id;
  } payload_t;

  // Staged CQE: the fields of cqe_t without the reserved bits, and the
  // ring entry number that gives the host address
  typedef struct packed {
    logic        phase;
    logic [23:0] ring_index;
    logic [15:0] wqe_index;
    logic [1:0]  status;
    logic [1:0]  opcode;
    logic [7:0]  qpn;
    logic [31:0] byte_count;
    logic [63:0] wr_id;
  } staged_cqe_t;

  // --------------------------------------------------------------------------
  // QP-to-CQ map
  // --------------------------------------------------------------------------
  // No reset on the array: a sweep writes the identity after reset, in the
  // same 256 cycles as the CQ context sweep. The array is packed, since each
  // QP's entry loads on a gated clock of its own: an unpacked array reads as
  // a memory with a write clock an entry, which Yosys's memory_map leaves.
  logic [QP_COUNT-1:0][7:0] cq_map;
  logic       map_sweep_active;
  logic [7:0] map_sweep_index;
  logic       map_write_valid;
  logic [7:0] map_write_index;
  logic [7:0] map_write_data;
  logic       map_access;
  logic       map_write_take;

  assign map_access     = access_valid & (access.select == CTX_SELECT_CQ_MAP);
  assign map_write_take = map_access & access.write & ~map_sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_sweep_active <= 1'b1;
      map_sweep_index  <= '0;
    end else if (map_sweep_active) begin
      map_sweep_index <= map_sweep_index + 8'd1;
      if (map_sweep_index == 8'hFF) begin
        map_sweep_active <= 1'b0;
      end
    end
  end

  // Write request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_write_valid <= 1'b0;
    end else begin
      map_write_valid <= map_sweep_active | map_write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (map_sweep_active) begin
      map_write_index <= map_sweep_index;
      map_write_data  <= map_sweep_index;
    end else if (map_write_take) begin
      map_write_index <= access.index;
      map_write_data  <= access.data[7:0];
    end
  end

  // One clock gate a QP, open in the cycle of its write
  for (genvar qp = 0; qp < QP_COUNT; qp++) begin : g_cq_map
    logic map_clk;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (map_write_valid && map_write_index == 8'(qp)),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      cq_map[qp] <= map_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup register
  // --------------------------------------------------------------------------
  // Holds the QP whose CQ is read from the map in the next cycle. The
  // request itself stays in its source until the lane takes it.
  logic        lookup_valid;
  logic [1:0]  lookup_kind;
  logic [7:0]  lookup_index;
  logic [7:0]  map_entry;
  logic        lane_req_valid;
  logic        lane_req_ready;
  logic        lane_take;
  logic        lookup_free;
  logic        prefer_sq;
  logic        stage_room;
  logic        take_doorbell;
  logic        take_sq;
  logic        take_rq;
  logic        take_map_read;
  logic        map_read_done;

  assign map_entry = (map_write_valid && map_write_index == lookup_index) ? map_write_data : cq_map[lookup_index];

  assign lane_req_valid = lookup_valid & (lookup_kind != LOOKUP_MAP);
  assign lane_take      = lane_req_valid & lane_req_ready;
  assign map_read_done  = lookup_valid & (lookup_kind == LOOKUP_MAP);
  assign lookup_free    = ~lookup_valid | lane_take | map_read_done;

  // The source taken by the lane in this cycle still shows its old request
  assign take_doorbell = lookup_free & cq_db_valid & ~(lane_take & (lookup_kind == LOOKUP_DOORBELL));
  assign take_map_read = lookup_free & ~take_doorbell & map_access & ~access.write & ~map_sweep_active & ~map_read_done;
  assign take_sq       = lookup_free & ~take_doorbell & ~take_map_read & stage_room & sq_cqe_valid
                       & ~(lane_take & (lookup_kind == LOOKUP_SQ))
                       & (prefer_sq | ~rq_cqe_valid | (lane_take & (lookup_kind == LOOKUP_RQ)));
  assign take_rq       = lookup_free & ~take_doorbell & ~take_map_read & stage_room & rq_cqe_valid & ~take_sq
                       & ~(lane_take & (lookup_kind == LOOKUP_RQ));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      prefer_sq    <= 1'b0;
    end else begin
      if (lookup_free) begin
        lookup_valid <= take_doorbell | take_sq | take_rq | take_map_read;
      end
      if (take_sq) begin
        prefer_sq <= 1'b0;
      end else if (take_rq) begin
        prefer_sq <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_doorbell) begin
      lookup_kind  <= LOOKUP_DOORBELL;
      lookup_index <= cq_db.number;
    end else if (take_map_read) begin
      lookup_kind  <= LOOKUP_MAP;
      lookup_index <= access.index;
    end else if (take_sq) begin
      lookup_kind  <= LOOKUP_SQ;
      lookup_index <= sq_cqe.qpn;
    end else if (take_rq) begin
      lookup_kind  <= LOOKUP_RQ;
      lookup_index <= rq_cqe.qpn;
    end
  end

  // Sources leave when the lane takes their request
  assign cq_db_ready  = lane_take & (lookup_kind == LOOKUP_DOORBELL);
  assign sq_cqe_ready = lane_take & (lookup_kind == LOOKUP_SQ);
  assign rq_cqe_ready = lane_take & (lookup_kind == LOOKUP_RQ);

  // --------------------------------------------------------------------------
  // Payload register
  // --------------------------------------------------------------------------
  // The modify stage of a request comes 2 cycles after the lane takes it,
  // and never waits, so one register holds the payload of the request in
  // the lane
  payload_t payload;

  logic payload_clk;

  qpe_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (cq_db_ready || sq_cqe_ready || rq_cqe_ready),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (cq_db_ready) begin
      payload           <= '0;
      payload.wqe_index <= cq_db.index;
    end else if (sq_cqe_ready) begin
      payload.qpn        <= sq_cqe.qpn;
      payload.opcode     <= sq_cqe.opcode[1:0];
      payload.status     <= sq_cqe.status[1:0];
      payload.wqe_index  <= sq_cqe.wqe_index;
      payload.byte_count <= sq_cqe.byte_count;
      payload.wr_id      <= sq_cqe.wr_id;
    end else if (rq_cqe_ready) begin
      payload.qpn        <= rq_cqe.qpn;
      payload.opcode     <= rq_cqe.opcode[1:0];
      payload.status     <= rq_cqe.status[1:0];
      payload.wqe_index  <= rq_cqe.wqe_index;
      payload.byte_count <= rq_cqe.byte_count;
      payload.wr_id      <= rq_cqe.wr_id;
    end
  end

  // --------------------------------------------------------------------------
  // Map access responses
  // --------------------------------------------------------------------------
  logic       map_rsp_valid;
  logic [7:0] map_rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_rsp_valid <= 1'b0;
    end else begin
      map_rsp_valid <= map_read_done | map_write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (map_read_done) begin
      map_rsp_data <= map_entry;
    end else if (map_write_take) begin
      map_rsp_data <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // CQ lane
  // --------------------------------------------------------------------------
  logic        mod_valid;
  logic [7:0]  mod_index;
  logic        mod_doorbell;
  logic [63:0] mod_old;
  logic [63:0] mod_new;
  logic        cq_cfg_valid;
  logic        cq_cfg_ready;
  logic        cq_cfg_rsp_valid;
  logic [63:0] cq_cfg_rsp_data;
  logic [7:0]  lane_req_index;
  logic        lane_req_doorbell;

  assign cq_cfg_valid      = access_valid & (access.select == CTX_SELECT_CQ);
  assign lane_req_index    = (lookup_kind == LOOKUP_DOORBELL) ? lookup_index : map_entry;
  assign lane_req_doorbell = (lookup_kind == LOOKUP_DOORBELL);

  /* verilator lint_off PINCONNECTEMPTY */
  qpe_ctx_lane #(
    .DEPTH          (CQ_COUNT),
    .WIDTH          (64),
    .OP_WIDTH       (1),
    .CONTEXT_SELECT (CTX_SELECT_CQ)
  ) u_cq_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep_done     (sweep_done),
    .req_valid      (lane_req_valid),
    .req_ready      (lane_req_ready),
    .req_index      (lane_req_index),
    .req_op         (lane_req_doorbell),
    // The CQ lane has no order with another lane
    .req_after_other     (1'b0),
    .other_decided_valid (1'b0),
    .other_decided_index ('0),
    .read_valid     (),
    .read_index     (),
    .read_op        (),
    .read_advance   (),
    .read_old       (),
    .stage_advance  (),
    .mod_valid      (mod_valid),
    .mod_ready      (1'b1),
    .mod_present    (),
    .mod_taken      (),
    .mod_index      (mod_index),
    .mod_op         (mod_doorbell),
    .mod_old        (mod_old),
    .mod_new        (mod_new),
    .mod_write      (1'b1),
    .cfg_valid      (cq_cfg_valid),
    .cfg_ready      (cq_cfg_ready),
    .cfg_write      (access.write),
    .cfg_index      (access.index),
    .cfg_wdata      (access.data),
    .cfg_rsp_valid  (cq_cfg_rsp_valid),
    .cfg_rsp_data   (cq_cfg_rsp_data),
    .cfg_present    (),
    .cfg_write_fire (),
    .cfg_write_data (),
    .cfg_read_mask  ('0),
    .cfg_read_patch ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The lane's cfg_ready does not look at the select, so it counts only for
  // a CQ-context access; a map read is taken only with the lookup register
  assign access_ready     = map_write_take | take_map_read | (cq_cfg_valid & cq_cfg_ready);
  assign access_rsp_valid = map_rsp_valid | cq_cfg_rsp_valid;
  assign access_rsp_data  = map_rsp_valid ? {56'd0, map_rsp_data} : cq_cfg_rsp_data;

  // --------------------------------------------------------------------------
  // Modify stage: producer, consumer, overflow
  // --------------------------------------------------------------------------
  cq_context_t old_ctx;
  cq_context_t new_ctx;
  logic [15:0] ring_mask;
  logic [15:0] used;
  logic [15:0] next_producer;
  logic        ring_full;
  logic        drop;
  logic        stage_push;
  logic        overflow;

  assign old_ctx       = cq_context_t'(mod_old);
  assign ring_mask     = 16'((17'd1 << cq_ring_log2) - 17'd1);
  assign used          = old_ctx.producer - old_ctx.consumer;
  assign next_producer = old_ctx.producer + 16'd1;
  assign ring_full     = (used == ring_mask + 16'd1);
  assign drop          = old_ctx.error | ring_full;

  // A CQE for a full or failed CQ is dropped, so the writer never stalls
  always_comb begin
    new_ctx    = old_ctx;
    stage_push = 1'b0;
    overflow   = 1'b0;
    if (mod_doorbell) begin
      new_ctx.consumer = payload.wqe_index;
    end else if (drop) begin
      new_ctx.error = 1'b1;
      overflow      = mod_valid;
    end else begin
      stage_push       = mod_valid;
      new_ctx.producer = next_producer;
      if ((next_producer & ring_mask) == '0) begin
        new_ctx.pass_odd = ~old_ctx.pass_odd;
      end
    end
  end

  assign mod_new = new_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_overflow_valid <= 1'b0;
    end else begin
      cq_overflow_valid <= overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (overflow) begin
      cq_overflow_qpn <= payload.qpn;
    end
  end

  assign cq_overflow_event = cq_overflow_valid;

  // --------------------------------------------------------------------------
  // Staging buffer
  // --------------------------------------------------------------------------
  // An entry is reserved when the lane takes a CQE and freed by a drop or
  // by the write response. The modify stage writes the CQE directly.
  staged_cqe_t           stage_wdata;
  logic [STAGE_BITS:0]   reserve_count;
  logic [STAGE_BITS-1:0] write_pointer;
  logic [STAGE_BITS-1:0] issue_pointer;
  logic [STAGE_BITS:0]   written_count;
  logic                  cqe_take;
  logic                  read_fire;
  logic                  read_last;
  logic                  out_fire;
  logic                  stage_ce;
  logic [STAGE_BITS-1:0] stage_addr;
  logic [255:0]          stage_rdata;
  staged_cqe_t           stage_read;

  assign cqe_take   = sq_cqe_ready | rq_cqe_ready;
  assign stage_room = (reserve_count < (STAGE_BITS + 1)'(CQE_STAGE_DEPTH - 2));
  assign out_fire   = cqe_wr_req_valid & cqe_wr_req_ready;

  always_comb begin
    stage_wdata            = '0;
    stage_wdata.phase      = ~old_ctx.pass_odd;
    stage_wdata.ring_index = (24'(mod_index) << cq_ring_log2) | 24'(old_ctx.producer & ring_mask);
    stage_wdata.wqe_index  = payload.wqe_index;
    stage_wdata.status     = payload.status;
    stage_wdata.opcode     = payload.opcode;
    stage_wdata.qpn        = payload.qpn;
    stage_wdata.byte_count = payload.byte_count;
    stage_wdata.wr_id      = payload.wr_id;
  end

  // The lane writes at most every other cycle, which leaves the other
  // cycle for the read
  assign read_fire  = ~stage_push & (written_count != '0) & ~read_last & (~cqe_wr_req_valid | out_fire);
  assign stage_ce   = stage_push | read_fire;
  assign stage_addr = stage_push ? write_pointer : issue_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_count <= '0;
      write_pointer <= '0;
      issue_pointer <= '0;
      written_count <= '0;
      read_last     <= 1'b0;
    end else begin
      reserve_count <= reserve_count + (STAGE_BITS + 1)'(cqe_take) - (STAGE_BITS + 1)'(overflow)
                     - (STAGE_BITS + 1)'(cqe_wr_rsp_valid);
      write_pointer <= write_pointer + STAGE_BITS'(stage_push);
      issue_pointer <= issue_pointer + STAGE_BITS'(read_fire);
      written_count <= written_count + (STAGE_BITS + 1)'(stage_push) - (STAGE_BITS + 1)'(read_fire);
      read_last     <= read_fire;
    end
  end

  qpe_sram_64x256 u_cqe_stage (
    .clk    (clk),
    .ce     (stage_ce),
    .we     (stage_push),
    .addr   (stage_addr),
    .wdata  (256'(stage_wdata)),
    .rdata  (stage_rdata)
  );

  // --------------------------------------------------------------------------
  // Write request register
  // --------------------------------------------------------------------------
  staged_cqe_t out_cqe;
  cqe_t        out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_wr_req_valid <= 1'b0;
    end else if (read_last) begin
      cqe_wr_req_valid <= 1'b1;
    end else if (out_fire) begin
      cqe_wr_req_valid <= 1'b0;
    end
  end

  assign stage_read = staged_cqe_t'(stage_rdata[$bits(staged_cqe_t)-1:0]);

  logic out_clk;

  qpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_last),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_cqe <= stage_read;
  end

  always_comb begin
    out_data            = '0;
    out_data.phase      = out_cqe.phase;
    out_data.wqe_index  = out_cqe.wqe_index;
    out_data.status     = 8'(out_cqe.status);
    out_data.opcode     = 8'(out_cqe.opcode);
    out_data.qpn        = out_cqe.qpn;
    out_data.byte_count = out_cqe.byte_count;
    out_data.wr_id      = out_cqe.wr_id;
  end

  assign cqe_wr_req_data = out_data;
  assign cqe_wr_req_addr = cq_ring_base + {35'd0, out_cqe.ring_index, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_written_event <= 1'b0;
    end else begin
      cqe_written_event <= cqe_wr_rsp_valid;
    end
  end

endmodule
