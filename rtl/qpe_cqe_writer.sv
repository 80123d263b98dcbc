// ============================================================================
// qpe_cqe_writer.sv : CQ lane, CQE staging and CQE writes
// ============================================================================

module qpe_cqe_writer
  import qpe_pkg::*;
  import qpe_cpl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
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

  typedef struct packed {
    logic         doorbell;
    cqe_request_t request;      // a doorbell's new consumer index is in wqe_index
  } cq_lane_op_t;

  localparam int OP_WIDTH = $bits(cq_lane_op_t);

  // --------------------------------------------------------------------------
  // QP-to-CQ map
  // --------------------------------------------------------------------------
  // One read port serves both the completions and the register access
  logic [7:0] cq_map [QP_COUNT];
  logic       map_access;
  logic       map_rsp_valid;
  logic [7:0] map_rsp_data;
  logic [7:0] map_index;
  logic [7:0] map_entry;
  logic [7:0] lookup_qpn;

  assign map_access = access_valid & (access.select == CTX_SELECT_CQ_MAP);

  always_ff @(posedge clk) begin
    for (int q = 0; q < QP_COUNT; q++) begin
      if (!rst_n) begin
        cq_map[q] <= 8'(q);
      end else if (map_access && access.write && access.index == 8'(q)) begin
        cq_map[q] <= access.data[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_rsp_valid <= 1'b0;
    end else begin
      map_rsp_valid <= map_access;
    end
  end

  assign map_index = map_access ? access.index : lookup_qpn;
  assign map_entry = cq_map[map_index];

  always_ff @(posedge clk) begin
    if (map_access) begin
      map_rsp_data <= map_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  // Doorbells go first; the two completion streams take turns. A map
  // access takes the map's read port for its cycle.
  logic        req_valid;
  logic [7:0]  req_cq;
  cq_lane_op_t req_op;
  logic        req_load;
  logic        lane_req_ready;
  logic        prefer_sq;
  logic        take_db;
  logic        take_sq;
  logic        take_rq;
  cq_lane_op_t next_op;
  logic [7:0]  next_cq;

  assign req_load = (~req_valid | lane_req_ready) & ~map_access;
  assign take_db  = req_load & cq_db_valid;
  assign take_sq  = req_load & ~cq_db_valid & sq_cqe_valid & (prefer_sq | ~rq_cqe_valid);
  assign take_rq  = req_load & ~cq_db_valid & rq_cqe_valid & ~take_sq;

  assign cq_db_ready  = take_db;
  assign sq_cqe_ready = take_sq;
  assign rq_cqe_ready = take_rq;

  assign lookup_qpn = take_sq ? sq_cqe.qpn : rq_cqe.qpn;

  always_comb begin
    next_op = '0;
    next_cq = map_entry;
    if (take_db) begin
      next_op.doorbell          = 1'b1;
      next_op.request.wqe_index = cq_db.index;
      next_cq                   = cq_db.number;
    end else if (take_sq) begin
      next_op.request = sq_cqe;
    end else begin
      next_op.request = rq_cqe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      prefer_sq <= 1'b0;
    end else begin
      if (req_load) begin
        req_valid <= take_db | take_sq | take_rq;
      end
      if (take_sq) begin
        prefer_sq <= 1'b0;
      end else if (take_rq) begin
        prefer_sq <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_db || take_sq || take_rq) begin
      req_op <= next_op;
      req_cq <= next_cq;
    end
  end

  // --------------------------------------------------------------------------
  // CQ lane
  // --------------------------------------------------------------------------
  logic                mod_valid;
  logic                mod_ready;
  logic [7:0]          mod_index;
  logic [OP_WIDTH-1:0] mod_op_bits;
  logic [63:0]         mod_old;
  logic [63:0]         mod_new;
  logic                mod_write;
  logic                cq_cfg_valid;
  logic                cq_cfg_ready;
  logic                cq_cfg_rsp_valid;
  logic [63:0]         cq_cfg_rsp_data;

  assign cq_cfg_valid = access_valid & (access.select == CTX_SELECT_CQ);

  /* verilator lint_off PINCONNECTEMPTY */
  qpe_ctx_lane #(
    .DEPTH          (CQ_COUNT),
    .WIDTH          (64),
    .OP_WIDTH       (OP_WIDTH),
    .CONTEXT_SELECT (CTX_SELECT_CQ)
  ) u_cq_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .sweep_done     (sweep_done),
    .req_valid      (req_valid),
    .req_ready      (lane_req_ready),
    .req_index      (req_cq),
    .req_op         (req_op),
    .read_valid     (),
    .read_index     (),
    .read_op        (),
    .read_advance   (),
    .mod_valid      (mod_valid),
    .mod_ready      (mod_ready),
    .mod_index      (mod_index),
    .mod_op         (mod_op_bits),
    .mod_old        (mod_old),
    .mod_new        (mod_new),
    .mod_write      (mod_write),
    .cfg_valid      (cq_cfg_valid),
    .cfg_ready      (cq_cfg_ready),
    .cfg_write      (access.write),
    .cfg_index      (access.index),
    .cfg_wdata      (access.data),
    .cfg_rsp_valid  (cq_cfg_rsp_valid),
    .cfg_rsp_data   (cq_cfg_rsp_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign access_ready     = map_access | cq_cfg_ready;
  assign access_rsp_valid = map_rsp_valid | cq_cfg_rsp_valid;
  assign access_rsp_data  = map_rsp_valid ? {56'd0, map_rsp_data} : cq_cfg_rsp_data;

  // --------------------------------------------------------------------------
  // Modify stage: producer, consumer, overflow
  // --------------------------------------------------------------------------
  cq_lane_op_t    mod_op;
  cq_context_t    old_ctx;
  cq_context_t    new_ctx;
  logic [15:0]    ring_mask;
  logic [15:0]    used;
  logic [15:0]    next_producer;
  logic           ring_full;
  logic           drop;
  logic           stage_room;
  logic           stage_push;
  logic           overflow;

  assign mod_op        = cq_lane_op_t'(mod_op_bits);
  assign old_ctx       = cq_context_t'(mod_old);
  assign ring_mask     = 16'((17'd1 << cq_ring_log2) - 17'd1);
  assign used          = old_ctx.producer - old_ctx.consumer;
  assign next_producer = old_ctx.producer + 16'd1;
  assign ring_full     = (used == ring_mask + 16'd1);
  assign drop          = old_ctx.error | ring_full;

  // A CQE for a full or failed CQ is dropped: the writer never stalls on it
  always_comb begin
    new_ctx    = old_ctx;
    mod_ready  = 1'b1;
    stage_push = 1'b0;
    overflow   = 1'b0;
    if (mod_op.doorbell) begin
      new_ctx.consumer = mod_op.request.wqe_index;
    end else if (drop) begin
      new_ctx.error = 1'b1;
      overflow      = mod_valid;
    end else begin
      mod_ready        = stage_room;
      stage_push       = mod_valid & stage_room;
      new_ctx.producer = next_producer;
      if ((next_producer & ring_mask) == '0) begin
        new_ctx.pass_odd = ~old_ctx.pass_odd;
      end
    end
  end

  assign mod_new   = new_ctx;
  assign mod_write = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_overflow_valid <= 1'b0;
    end else begin
      cq_overflow_valid <= overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (overflow) begin
      cq_overflow_qpn <= mod_op.request.qpn;
    end
  end

  assign cq_overflow_event = cq_overflow_valid;

  // --------------------------------------------------------------------------
  // Staging write register
  // --------------------------------------------------------------------------
  // The host address rides in the CQE's reserved bits inside u_cqe_stage
  // and is cleared from the data on the way out.
  logic         build_valid;
  cqe_t         build_cqe;
  logic [23:0]  build_ring_index;
  logic [63:0]  build_address;
  cqe_t         stage_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= stage_push;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push) begin
      build_cqe            <= '0;
      build_cqe.phase      <= ~old_ctx.pass_odd;
      build_cqe.wqe_index  <= mod_op.request.wqe_index;
      build_cqe.status     <= mod_op.request.status;
      build_cqe.opcode     <= mod_op.request.opcode;
      build_cqe.qpn        <= mod_op.request.qpn;
      build_cqe.byte_count <= mod_op.request.byte_count;
      build_cqe.wr_id      <= mod_op.request.wr_id;
      build_ring_index     <= (24'(mod_index) << cq_ring_log2) | 24'(old_ctx.producer & ring_mask);
    end
  end

  assign build_address = cq_ring_base + {35'd0, build_ring_index, 5'd0};

  always_comb begin
    stage_wdata                     = build_cqe;
    stage_wdata.reserved_160[63:0]  = build_address;
  end

  // --------------------------------------------------------------------------
  // Staging buffer
  // --------------------------------------------------------------------------
  // Entries are reserved at the modify stage and free at the write response
  logic [STAGE_BITS:0]   reserve_count;
  logic [STAGE_BITS-1:0] write_pointer;
  logic [STAGE_BITS-1:0] issue_pointer;
  logic [STAGE_BITS:0]   written_count;
  logic                  read_fire;
  logic                  read_last;
  logic                  out_fire;
  logic                  stage_ce;
  logic                  stage_we;
  logic [STAGE_BITS-1:0] stage_addr;
  cqe_t                  stage_rdata;

  assign stage_room = (reserve_count != (STAGE_BITS + 1)'(CQE_STAGE_DEPTH));
  assign out_fire   = cqe_wr_req_valid & cqe_wr_req_ready;

  // Writes have the port first; one CQE every 2 cycles leaves the other
  // cycle for the read
  assign read_fire  = ~build_valid & (written_count != '0) & ~read_last & (~cqe_wr_req_valid | out_fire);
  assign stage_ce   = build_valid | read_fire;
  assign stage_we   = build_valid;
  assign stage_addr = build_valid ? write_pointer : issue_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_count <= '0;
      write_pointer <= '0;
      issue_pointer <= '0;
      written_count <= '0;
      read_last     <= 1'b0;
    end else begin
      reserve_count <= reserve_count + (STAGE_BITS + 1)'(stage_push) - (STAGE_BITS + 1)'(cqe_wr_rsp_valid);
      write_pointer <= write_pointer + STAGE_BITS'(build_valid);
      issue_pointer <= issue_pointer + STAGE_BITS'(read_fire);
      written_count <= written_count + (STAGE_BITS + 1)'(build_valid) - (STAGE_BITS + 1)'(read_fire);
      read_last     <= read_fire;
    end
  end

  qpe_sram_64x256 u_cqe_stage (
    .clk    (clk),
    .ce     (stage_ce),
    .we     (stage_we),
    .addr   (stage_addr),
    .wdata  (stage_wdata),
    .rdata  (stage_rdata)
  );

  // --------------------------------------------------------------------------
  // Write request register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_wr_req_valid <= 1'b0;
    end else if (read_last) begin
      cqe_wr_req_valid <= 1'b1;
    end else if (out_fire) begin
      cqe_wr_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      cqe_wr_req_addr <= stage_rdata.reserved_160[63:0];
      cqe_wr_req_data <= {stage_rdata[255], 95'd0, stage_rdata[159:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_written_event <= 1'b0;
    end else begin
      cqe_written_event <= cqe_wr_rsp_valid;
    end
  end

endmodule
