// ============================================================================
// qpe_sq_order.sv : send-queue tables and SQ-order completion
// ============================================================================

module qpe_sq_order
  import qpe_pkg::*;
  import qpe_cpl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Send lane, modify stage
  input  logic                sq_mod_valid,
  output logic                sq_mod_ready,
  input  logic [7:0]          sq_mod_qpn,
  input  sq_lane_op_t         sq_mod_op,
  input  logic [63:0]         sq_mod_old,
  output logic [63:0]         sq_mod_new,
  output logic                sq_mod_write,

  // Lane visits asked for by read completions and flush requests
  output logic                sq_visit_valid,
  input  logic                sq_visit_ready,
  output logic [7:0]          sq_visit_qpn,

  // Completed Read Responses from cpl_order
  input  logic                read_cpl_valid,
  output logic                read_cpl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rx_completion_t      read_cpl,
  /* verilator lint_on UNUSEDSIGNAL */

  // Completions to the CQE writer
  output logic                sq_cqe_valid,
  input  logic                sq_cqe_ready,
  output cqe_request_t        sq_cqe,

  // Credits, errors and flush
  input  logic [QP_COUNT-1:0] qp_in_error,
  output logic                desc_ort_credit,
  output logic                desc_wrid_credit,
  output logic                sq_protocol_error_valid,
  output logic [7:0]          sq_protocol_error_qpn,
  input  logic                sq_flush_req_valid,
  output logic                sq_flush_req_ready,
  input  logic [7:0]          sq_flush_req_qpn,
  output logic                sq_flush_done
);

  localparam int VISIT_DEPTH = 4;

  localparam logic [2:0] WALK_IDLE   = 3'd0;
  localparam logic [2:0] WALK_READ   = 3'd1;
  localparam logic [2:0] WALK_WAIT   = 3'd2;
  localparam logic [2:0] WALK_DECIDE = 3'd3;
  localparam logic [2:0] WALK_EMIT   = 3'd4;
  localparam logic [2:0] WALK_FINISH = 3'd5;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // WR-ID table links and fields kept beside u_wrid
  logic [7:0]               wrid_next     [WRID_ENTRIES];
  logic [1:0]               wrid_opcode   [WRID_ENTRIES];
  logic [15:0]              wrid_sq_index [WRID_ENTRIES];
  logic [7:0]               wrid_free_head;
  logic [7:0]               wrid_free_tail;
  logic [8:0]               wrid_free_count;

  // Outstanding-read table links and answer state kept beside u_ort
  logic [6:0]               ort_next      [ORT_ENTRIES];
  logic [7:0]               ort_qpn       [ORT_ENTRIES];
  logic [ORT_ENTRIES-1:0]   ort_has_next;
  logic [ORT_ENTRIES-1:0]   ort_answered;
  logic [ORT_ENTRIES-1:0]   ort_failed;
  logic [ORT_ENTRIES-1:0]   ort_oldest;
  logic [6:0]               ort_free_head;
  logic [6:0]               ort_free_tail;
  logic [7:0]               ort_free_count;

  // Walk of one QP's chains
  logic [2:0]               walk_state;
  sq_context_t              walk_ctx;
  logic [7:0]               walk_qpn;
  logic                     walk_flush;
  logic                     ort_word_signalled;
  logic [15:0]              ort_word_sq_index;
  logic [63:0]              wrid_word;

  // Visit requests
  logic [7:0]               visit_fifo [VISIT_DEPTH];
  logic [1:0]               visit_head;
  logic [1:0]               visit_tail;
  logic [2:0]               visit_count;

  // Flush request
  logic                     flush_armed;
  logic [7:0]               flush_qpn;

  // Table SRAM ports
  logic                     wrid_ce;
  logic                     wrid_we;
  logic [7:0]               wrid_addr;
  logic [63:0]              wrid_rdata;
  logic                     ort_ce;
  logic                     ort_we;
  logic [6:0]               ort_addr;
  ort_entry_t               ort_wdata;
  logic [63:0]              ort_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  ort_entry_t               ort_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ort_read = ort_entry_t'(ort_rdata);

  // --------------------------------------------------------------------------
  // Request from the lane
  // --------------------------------------------------------------------------
  sq_context_t old_ctx;
  /* verilator lint_off UNUSEDSIGNAL */
  sq_request_t request;
  tcp_ack_t    ack;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        request_op;
  logic        qp_error;
  logic        needs_wrid;
  logic        needs_ort;
  logic        wrid_full;
  logic        ort_full;
  logic        request_fire;
  logic        request_take;
  logic        request_reject;
  logic        request_discard;
  logic        take_wrid;
  logic        take_ort;
  sq_context_t request_ctx;

  assign old_ctx    = sq_context_t'(sq_mod_old);
  assign request    = sq_request_t'(sq_mod_op.payload);
  assign ack        = tcp_ack_t'(sq_mod_op.payload);
  assign request_op = (sq_mod_op.kind == SQ_LANE_REQUEST);
  assign qp_error   = qp_in_error[sq_mod_qpn];
  assign needs_wrid = request.signalled;
  assign needs_ort  = (request.op == SQ_OP_READ);
  assign wrid_full  = (wrid_free_count == '0);
  assign ort_full   = (ort_free_count == '0);

  // A request never waits on the tables: the offload engine holds credits
  assign request_fire    = (walk_state == WALK_IDLE) & sq_mod_valid & request_op;
  assign request_reject  = request_fire & ~qp_error & ((needs_wrid & wrid_full) | (needs_ort & ort_full));
  assign request_discard = request_fire & qp_error;
  assign request_take    = request_fire & ~qp_error & ~request_reject;
  assign take_wrid       = request_take & needs_wrid;
  assign take_ort        = request_take & needs_ort;

  always_comb begin
    request_ctx = old_ctx;
    if (take_wrid) begin
      request_ctx.wrid_tail  = wrid_free_head;
      request_ctx.wrid_valid = 1'b1;
      if (!old_ctx.wrid_valid) begin
        request_ctx.wrid_head = wrid_free_head;
      end
    end
    if (take_ort) begin
      request_ctx.ort_tail  = ort_free_head;
      request_ctx.ort_valid = 1'b1;
      if (!old_ctx.ort_valid) begin
        request_ctx.ort_head = ort_free_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_protocol_error_valid <= 1'b0;
    end else begin
      sq_protocol_error_valid <= request_reject;
    end
  end

  always_ff @(posedge clk) begin
    if (request_reject) begin
      sq_protocol_error_qpn <= sq_mod_qpn;
    end
  end

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------
  logic [6:0]  head_read;
  logic [7:0]  head_wrid;
  logic        read_done;
  logic        read_signalled;
  logic [1:0]  wrid_op;
  logic [15:0] wrid_index;
  logic        acked;
  logic        read_barrier;
  logic        free_read_only;
  logic        emit_read;
  logic        emit_other;
  logic        emit_fire;
  logic        free_wrid;
  logic        free_ort;
  logic        walk_start;

  assign head_read      = walk_ctx.ort_head;
  assign head_wrid      = walk_ctx.wrid_head;
  assign read_done      = ort_answered[head_read] | walk_flush;
  assign read_signalled = ort_word_signalled;
  assign wrid_op        = wrid_opcode[head_wrid];
  assign wrid_index     = wrid_sq_index[head_wrid];

  // Index a is before b when b - a lies from 1 to 2^15
  function automatic logic index_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return (distance != '0) & ~distance[15];
  endfunction

  assign acked        = walk_ctx.ack_seen & index_before(wrid_index, walk_ctx.ack_index);
  assign read_barrier = walk_ctx.ort_valid & ~ort_answered[head_read] & index_before(ort_word_sq_index, wrid_index);

  always_comb begin
    free_read_only = 1'b0;
    emit_read      = 1'b0;
    emit_other     = 1'b0;
    if (walk_ctx.ort_valid && read_done && !read_signalled) begin
      free_read_only = 1'b1;
    end else if (walk_ctx.wrid_valid && wrid_op == SQ_OP_READ) begin
      emit_read = walk_ctx.ort_valid & read_done;
    end else if (walk_ctx.wrid_valid) begin
      emit_other = walk_flush | (acked & ~read_barrier);
    end
  end

  // An op on a QP with both chains empty has nothing to walk
  logic        quick_fire;
  logic        quick_flush;
  sq_context_t quick_ctx;

  assign quick_fire  = (walk_state == WALK_IDLE) & sq_mod_valid & ~request_op & ~old_ctx.wrid_valid & ~old_ctx.ort_valid;
  assign quick_flush = quick_fire & flush_armed & (flush_qpn == sq_mod_qpn);
  assign walk_start  = (walk_state == WALK_IDLE) & sq_mod_valid & ~request_op & ~quick_fire;

  always_comb begin
    quick_ctx = old_ctx;
    if (sq_mod_op.kind == SQ_LANE_ACK) begin
      quick_ctx.ack_index = ack.ack_index;
      quick_ctx.ack_seen  = 1'b1;
    end
  end
  assign emit_fire  = (walk_state == WALK_EMIT) & sq_cqe_ready;
  assign free_ort   = ((walk_state == WALK_DECIDE) & free_read_only)
                    | (emit_fire & (sq_cqe.opcode == CQE_OP_READ));
  assign free_wrid  = emit_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_state <= WALK_READ;
          end
        end
        WALK_READ: begin
          walk_state <= WALK_WAIT;
        end
        WALK_WAIT: begin
          walk_state <= WALK_DECIDE;
        end
        WALK_DECIDE: begin
          if (free_read_only) begin
            walk_state <= WALK_READ;
          end else if (emit_read || emit_other) begin
            walk_state <= WALK_EMIT;
          end else begin
            walk_state <= WALK_FINISH;
          end
        end
        WALK_EMIT: begin
          if (sq_cqe_ready) begin
            walk_state <= WALK_READ;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  // Working context: chain heads advance as entries free
  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_ctx   <= old_ctx;
      walk_qpn   <= sq_mod_qpn;
      walk_flush <= (sq_mod_op.kind == SQ_LANE_FLUSH) | (flush_armed & (flush_qpn == sq_mod_qpn));
      if (sq_mod_op.kind == SQ_LANE_ACK) begin
        walk_ctx.ack_index <= ack.ack_index;
        walk_ctx.ack_seen  <= 1'b1;
      end
    end else begin
      if (free_ort) begin
        walk_ctx.ort_head <= ort_next[head_read];
        if (head_read == walk_ctx.ort_tail) begin
          walk_ctx.ort_valid <= 1'b0;
        end
      end
      if (free_wrid) begin
        walk_ctx.wrid_head <= wrid_next[head_wrid];
        if (head_wrid == walk_ctx.wrid_tail) begin
          walk_ctx.wrid_valid <= 1'b0;
        end
      end
    end
  end

  // Table words, registered in the cycle after the read
  always_ff @(posedge clk) begin
    if (walk_state == WALK_WAIT) begin
      ort_word_signalled <= ort_read.signalled;
      ort_word_sq_index  <= ort_read.sq_index;
      wrid_word <= wrid_rdata;
    end
  end

  // CQE
  always_ff @(posedge clk) begin
    if (walk_state == WALK_DECIDE) begin
      sq_cqe.qpn        <= walk_qpn;
      sq_cqe.wqe_index  <= wrid_index;
      sq_cqe.byte_count <= '0;
      sq_cqe.wr_id      <= wrid_word;
      if (emit_read) begin
        sq_cqe.opcode <= CQE_OP_READ;
      end else if (wrid_op == SQ_OP_WRITE) begin
        sq_cqe.opcode <= CQE_OP_WRITE;
      end else begin
        sq_cqe.opcode <= CQE_OP_SEND;
      end
      if (walk_flush) begin
        sq_cqe.status <= CQE_FLUSHED;
      end else if (emit_read && ort_failed[head_read]) begin
        sq_cqe.status <= CQE_PLACEMENT_ERROR;
      end else begin
        sq_cqe.status <= CQE_OK;
      end
    end
  end

  assign sq_cqe_valid = (walk_state == WALK_EMIT);

  // Lane result
  always_comb begin
    sq_mod_ready = 1'b0;
    sq_mod_new   = request_ctx;
    sq_mod_write = 1'b0;
    if (request_fire) begin
      sq_mod_ready = 1'b1;
      sq_mod_write = take_wrid | take_ort;
    end else if (quick_fire) begin
      sq_mod_ready = 1'b1;
      sq_mod_new   = quick_ctx;
      sq_mod_write = 1'b1;
    end else if (walk_state == WALK_FINISH) begin
      sq_mod_ready = 1'b1;
      sq_mod_new   = walk_ctx;
      sq_mod_write = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Table SRAMs
  // --------------------------------------------------------------------------
  always_comb begin
    ort_wdata            = '0;
    ort_wdata.signalled  = request.signalled;
    ort_wdata.sq_index   = request.sq_index;
  end

  assign wrid_ce   = take_wrid | ((walk_state == WALK_READ) & walk_ctx.wrid_valid);
  assign wrid_we   = take_wrid;
  assign wrid_addr = take_wrid ? wrid_free_head : head_wrid;
  assign ort_ce    = take_ort | ((walk_state == WALK_READ) & walk_ctx.ort_valid);
  assign ort_we    = take_ort;
  assign ort_addr  = take_ort ? ort_free_head : head_read;

  qpe_sram_256x64 u_wrid (
    .clk    (clk),
    .ce     (wrid_ce),
    .we     (wrid_we),
    .addr   (wrid_addr),
    .wdata  (request.wr_id),
    .rdata  (wrid_rdata)
  );

  qpe_sram_128x64 u_ort (
    .clk    (clk),
    .ce     (ort_ce),
    .we     (ort_we),
    .addr   (ort_addr),
    .wdata  (ort_wdata),
    .rdata  (ort_rdata)
  );

  // --------------------------------------------------------------------------
  // WR-ID links and free list
  // --------------------------------------------------------------------------
  // Entries free at a chain head only, and a request takes from the free
  // list only outside a walk, so the two never meet in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrid_free_head  <= '0;
      wrid_free_tail  <= 8'(WRID_ENTRIES - 1);
      wrid_free_count <= 9'(WRID_ENTRIES);
    end else if (take_wrid) begin
      wrid_free_head  <= wrid_next[wrid_free_head];
      wrid_free_count <= wrid_free_count - 1'b1;
    end else if (free_wrid) begin
      wrid_free_tail  <= head_wrid;
      wrid_free_count <= wrid_free_count + 1'b1;
      if (wrid_free_count == '0) begin
        wrid_free_head <= head_wrid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WRID_ENTRIES; e++) begin
      if (!rst_n) begin
        wrid_next[e] <= 8'(e + 1);
      end else if (take_wrid && old_ctx.wrid_valid && old_ctx.wrid_tail == 8'(e)) begin
        wrid_next[e] <= wrid_free_head;
      end else if (free_wrid && wrid_free_count != '0 && wrid_free_tail == 8'(e)) begin
        wrid_next[e] <= head_wrid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WRID_ENTRIES; e++) begin
      if (take_wrid && wrid_free_head == 8'(e)) begin
        wrid_opcode[e]   <= request.op;
        wrid_sq_index[e] <= request.sq_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding-read links, answers and free list
  // --------------------------------------------------------------------------
  logic [ORT_ENTRIES-1:0] answer_match;
  logic [ORT_ENTRIES-1:0] oldest_of_request;
  logic                   answer_fire;
  logic                   answer_hit;
  logic [6:0]             answer_entry;
  logic                   request_has_oldest;
  logic                   new_read_oldest;
  logic                   visit_push_answer;
  logic                   visit_push_flush;
  logic                   visit_room;

  // The oldest unanswered Read of each QP carries ort_oldest; responses of
  // a QP arrive in the order of its Reads
  always_comb begin
    answer_entry = '0;
    for (int e = 0; e < ORT_ENTRIES; e++) begin
      answer_match[e]      = ort_oldest[e] & (ort_qpn[e] == read_cpl.qpn);
      oldest_of_request[e] = ort_oldest[e] & (ort_qpn[e] == sq_mod_qpn);
      if (answer_match[e]) begin
        answer_entry = answer_entry | 7'(e);
      end
    end
    answer_hit         = |answer_match;
    request_has_oldest = |oldest_of_request;
  end

  assign visit_room     = (visit_count <= 3'(VISIT_DEPTH - 2));
  assign read_cpl_ready = visit_room;
  assign answer_fire    = read_cpl_valid & read_cpl_ready & answer_hit;

  // A Read appended behind the entry answered in this cycle becomes oldest
  assign new_read_oldest = ~request_has_oldest
                         | (answer_fire & (read_cpl.qpn == sq_mod_qpn) & ~ort_has_next[answer_entry]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ort_free_head  <= '0;
      ort_free_tail  <= 7'(ORT_ENTRIES - 1);
      ort_free_count <= 8'(ORT_ENTRIES);
    end else if (take_ort) begin
      ort_free_head  <= ort_next[ort_free_head];
      ort_free_count <= ort_free_count - 1'b1;
    end else if (free_ort) begin
      ort_free_tail  <= head_read;
      ort_free_count <= ort_free_count + 1'b1;
      if (ort_free_count == '0) begin
        ort_free_head <= head_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ORT_ENTRIES; e++) begin
      if (!rst_n) begin
        ort_next[e]     <= 7'(e + 1);
        ort_has_next[e] <= 1'b0;
        ort_answered[e] <= 1'b0;
        ort_failed[e]   <= 1'b0;
        ort_oldest[e]   <= 1'b0;
      end else begin
        if (take_ort && old_ctx.ort_valid && old_ctx.ort_tail == 7'(e)) begin
          ort_next[e]     <= ort_free_head;
          ort_has_next[e] <= 1'b1;
        end else if (free_ort && ort_free_count != '0 && ort_free_tail == 7'(e)) begin
          ort_next[e] <= head_read;
        end

        if (take_ort && ort_free_head == 7'(e)) begin
          ort_has_next[e] <= 1'b0;
          ort_answered[e] <= 1'b0;
          ort_failed[e]   <= 1'b0;
          ort_oldest[e]   <= new_read_oldest;
        end else if (answer_fire && answer_entry == 7'(e)) begin
          ort_answered[e] <= 1'b1;
          ort_failed[e]   <= (read_cpl.status != CQE_OK);
          ort_oldest[e]   <= 1'b0;
        end else if (answer_fire && ort_has_next[answer_entry] && ort_next[answer_entry] == 7'(e)) begin
          ort_oldest[e] <= 1'b1;
        end else if (free_ort && head_read == 7'(e)) begin
          ort_oldest[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ORT_ENTRIES; e++) begin
      if (take_ort && ort_free_head == 7'(e)) begin
        ort_qpn[e] <= sq_mod_qpn;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // A discarded request of a QP in error returns the credits it came with
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wrid_credit <= 1'b0;
      desc_ort_credit  <= 1'b0;
    end else begin
      desc_wrid_credit <= free_wrid | (request_discard & needs_wrid) | (request_reject & needs_wrid & ~wrid_full);
      desc_ort_credit  <= free_ort | (request_discard & needs_ort) | (request_reject & needs_ort & ~ort_full);
    end
  end

  // --------------------------------------------------------------------------
  // Visits and flush
  // --------------------------------------------------------------------------
  logic visit_pop;
  logic flush_end;

  assign visit_push_answer = answer_fire;
  assign visit_push_flush  = sq_flush_req_valid & sq_flush_req_ready;
  assign visit_pop         = sq_visit_valid & sq_visit_ready;

  assign sq_flush_req_ready = ~flush_armed & visit_room & ~answer_fire;

  always_ff @(posedge clk) begin
    if (visit_push_answer) begin
      visit_fifo[visit_tail] <= read_cpl.qpn;
    end
    if (visit_push_flush) begin
      visit_fifo[visit_tail] <= sq_flush_req_qpn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_head  <= '0;
      visit_tail  <= '0;
      visit_count <= '0;
    end else begin
      visit_head  <= visit_head + 2'(visit_pop);
      visit_tail  <= visit_tail + 2'(visit_push_answer | visit_push_flush);
      visit_count <= visit_count + 3'(visit_push_answer | visit_push_flush) - 3'(visit_pop);
    end
  end

  assign sq_visit_valid = (visit_count != '0);
  assign sq_visit_qpn   = visit_fifo[visit_head];

  assign flush_end = quick_flush | ((walk_state == WALK_FINISH) & walk_flush & flush_armed & (walk_qpn == flush_qpn));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_armed   <= 1'b0;
      sq_flush_done <= 1'b0;
    end else begin
      sq_flush_done <= flush_end;
      if (visit_push_flush) begin
        flush_armed <= 1'b1;
      end else if (flush_end) begin
        flush_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (visit_push_flush) begin
      flush_qpn <= sq_flush_req_qpn;
    end
  end

endmodule
