// ============================================================================
// qpe_sq_order.sv : send-queue tables and SQ-order completion
// ============================================================================

module qpe_sq_order
  import qpe_pkg::*;
  import qpe_cpl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Send lane, modify stage
  input  logic                sq_mod_valid,
  output logic                sq_mod_ready,
  input  logic [7:0]          sq_mod_qpn,
  input  sq_lane_op_t         sq_mod_op,
  input  logic [63:0]         sq_mod_old,
  output logic [63:0]         sq_mod_new,
  output logic                sq_mod_write,

  // Send lane's read stage and configuration accesses, for the chain heads
  // kept here and the ORT head's word read ahead of the op
  input  sq_lane_look_t       sq_look,
  output logic [8:0]          sq_cfg_wrid,

  // Lane visits asked for by Read Responses and flush steps
  output logic                sq_visit_valid,
  input  logic                sq_visit_ready,
  output logic [7:0]          sq_visit_qpn,

  // Completed Read Responses from cpl_order
  input  logic                read_cpl_valid,
  output logic                read_cpl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rx_completion_t      read_cpl,
  /* verilator lint_on UNUSEDSIGNAL */

  // Send-WQE reads of the flush walk, one in flight
  output logic                send_read_valid,
  input  logic                send_read_ready,
  output logic [7:0]          send_read_qpn,
  output logic [15:0]         send_read_index,
  input  logic                send_wqe_valid,
  output logic                send_wqe_ready,
  input  logic [63:0]         send_wqe_wr_id,
  input  logic [1:0]          send_wqe_opcode,
  input  logic                send_wqe_failed,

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

  localparam int RESPONSE_DEPTH = 4;
  localparam int JOB_DEPTH      = 4;

  localparam logic [2:0] WALK_IDLE   = 3'd0;
  localparam logic [2:0] WALK_READ   = 3'd1;
  localparam logic [2:0] WALK_WAIT   = 3'd2;
  localparam logic [2:0] WALK_DECIDE = 3'd3;
  localparam logic [2:0] WALK_FINISH = 3'd4;

  typedef struct packed {
    logic [7:0] qpn;
    logic       failed;
  } response_t;

  // WR-ID entry fields beside u_wrid. The SQ index is kept modulo 512 and
  // rebuilt from the QP's ack_index. after_read marks a request taken while
  // a Read of its QP was outstanding: only such a request can be held back
  // by a Read, since requests arrive in SQ order, and only for such a
  // request is the ORT head's SQ index compared.
  typedef struct packed {
    logic [1:0] opcode;
    logic [8:0] index;
    logic       responded;
    logic       failed;
    logic       after_read;
  } wrid_field_t;

  // WR-ID chain fields of one SQ context, kept here in flops
  typedef struct packed {
    logic       valid;
    logic [7:0] head;
  } chain_t;

  // Completion taken from a chain head, waiting for its WR-ID word and the
  // CQE register
  typedef struct packed {
    logic [7:0]  qpn;
    logic [7:0]  entry;
    logic [15:0] index;
    logic [1:0]  opcode;
    logic        failed;
  } pop_t;

  // Drain job: a QP whose chain head the drain takes, one entry a step,
  // while the head completes. chain and tail are the QP's WR-ID chain. base
  // is the rebuild base of the entries, the ack_index of the job's start or
  // of the latest TCP_ACK; ack is the QP's ack_index now, and ack_far says
  // that it moved 256 or more past the base. The ORT fields are the QP's
  // ORT head and, once read, its SQ index.
  typedef struct packed {
    logic [7:0]  qpn;
    chain_t      chain;
    logic [7:0]  tail;
    logic [15:0] base;
    logic [15:0] ack;
    logic        ack_seen;
    logic        ack_far;
    logic        ort_valid;
    logic [6:0]  ort_head;
    logic        ort_known;
    logic [15:0] ort_index;
  } job_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // WR-ID table: links and fields kept beside u_wrid, which holds the WR-ID
  // Each array has one registered write request, seen by reads through a
  // bypass in the cycle before it lands. The arrays are packed, since each
  // entry loads on a gated clock of its own: an unpacked array reads as a
  // memory with a write clock an entry, which Yosys's memory_map leaves.
  logic [WRID_ENTRIES-1:0][7:0]   wrid_next;
  wrid_field_t [WRID_ENTRIES-1:0] wrid_field;
  logic                     next_write_valid;
  logic [7:0]               next_write_index;
  logic [7:0]               next_write_data;
  logic                     field_write_valid;
  logic [7:0]               field_write_index;
  wrid_field_t              field_write_data;
  logic [7:0]               wrid_free_head;
  logic [7:0]               wrid_free_tail;
  logic [8:0]               wrid_free_count;

  // WR-ID chain heads of every QP (SQ context bits 48:40), with one
  // registered write request as the arrays above
  chain_t [QP_COUNT-1:0]    wrid_chain;
  logic                     chain_write_valid;
  logic [7:0]               chain_write_index;
  chain_t                   chain_write_data;

  // Outstanding-read table: links kept beside u_ort. A Read leaves the
  // table at its response; a signalled one then waits in the WR-ID table.
  // Packed, as the WR-ID table's arrays are.
  logic [ORT_ENTRIES-1:0][6:0] ort_next;
  logic                     ort_write_valid;
  logic [6:0]               ort_write_index;
  logic [6:0]               ort_write_data;

  // Free lists are chained through the link arrays in the 256 cycles after
  // reset, while the lane sweeps its context; the chain heads clear then
  logic                     link_init_active;
  logic [7:0]               link_init_index;
  logic [6:0]               ort_free_head;
  logic [6:0]               ort_free_tail;
  logic [7:0]               ort_free_count;

  // Send-queue flush walk of one QP, holding the lane
  logic [2:0]               walk_state;
  sq_context_t              walk_ctx;
  logic [15:0]              walk_base_index;
  logic [7:0]               walk_qpn;
  logic [15:0]              ort_word_sq_index;
  logic [63:0]              wrid_word;

  // Read Responses: waiting, with a visit asked for, applied at the visit
  response_t                response_fifo [RESPONSE_DEPTH];
  logic [2:0]               response_tail;
  logic [2:0]               response_visit;
  logic [2:0]               response_head;

  // Flush request and the send-queue walk of its QP
  logic                     flush_armed;
  logic                     flush_visit_asked;
  logic [7:0]               flush_qpn;
  logic [15:0]              walk_index;
  logic                     walk_begun;
  logic                     send_read_busy;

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

  // Index a is before b when b - a lies from 1 to 2^15
  function automatic logic index_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return (distance != '0) & ~distance[15];
  endfunction

  // --------------------------------------------------------------------------
  // Chain heads
  // --------------------------------------------------------------------------
  // The op in the modify stage reads its QP's chain head from mod_chain,
  // loaded as the op leaves the read stage and kept up to date while it
  // waits; the drain writes the heads between ops.
  chain_t mod_chain;
  chain_t engine_chain_new;
  logic   engine_pop;
  logic [7:0] engine_qpn;
  chain_t read_chain;

  always_comb begin
    read_chain = wrid_chain[sq_look.read_qpn];
    if (chain_write_valid && chain_write_index == sq_look.read_qpn) begin
      read_chain = chain_write_data;
    end
    if (engine_pop && engine_qpn == sq_look.read_qpn) begin
      read_chain = engine_chain_new;
    end
  end

  always_ff @(posedge clk) begin
    if (sq_look.stage_advance) begin
      mod_chain <= read_chain;
    end else if (engine_pop && engine_qpn == sq_mod_qpn) begin
      mod_chain <= engine_chain_new;
    end
  end

  // A configuration read of the SQ context gives the chain fields kept here
  assign sq_cfg_wrid = mod_chain;

  // --------------------------------------------------------------------------
  // Op from the lane
  // --------------------------------------------------------------------------
  sq_context_t old_ctx;
  sq_context_t cur_ctx;
  /* verilator lint_off UNUSEDSIGNAL */
  sq_request_t request;
  tcp_ack_t    ack;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        op_here;
  logic        engine_slot;
  logic        request_op;
  logic        qp_error;
  logic        needs_wrid;
  logic        needs_ort;
  logic        bad_op;
  logic        wrid_full;
  logic        ort_full;
  logic        request_fire;
  logic        request_take;
  logic        request_reject;
  logic        request_discard;
  logic        take_wrid;
  logic        take_ort;
  sq_context_t request_ctx;
  /* verilator lint_off UNUSEDSIGNAL */
  doorbell_t   doorbell;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        producer_op;
  logic [15:0] request_next;
  logic [15:0] producer_candidate;
  logic [15:0] candidate_distance;
  logic [14:0] producer_distance;
  logic        producer_newer;
  logic        request_moves_producer;
  logic        doorbell_moves_producer;

  // The lane's entry with the chain fields kept here
  always_comb begin
    old_ctx            = sq_context_t'(sq_mod_old);
    cur_ctx            = old_ctx;
    cur_ctx.wrid_valid = mod_chain.valid;
    cur_ctx.wrid_head  = mod_chain.head;
  end

  assign request    = sq_request_t'(sq_mod_op.payload);
  assign ack        = tcp_ack_t'(sq_mod_op.payload);
  assign doorbell   = doorbell_t'(sq_mod_op.payload[63:0]);
  assign op_here    = (walk_state == WALK_IDLE) & sq_mod_valid & ~engine_slot;
  assign request_op = (sq_mod_op.kind == SQ_LANE_REQUEST);
  assign qp_error   = qp_in_error[sq_mod_qpn];
  assign needs_wrid = request.signalled;
  assign needs_ort  = (request.op == SQ_OP_READ);
  assign bad_op     = (request.op == 2'd3);
  assign wrid_full  = (wrid_free_count == '0);
  assign ort_full   = (ort_free_count == '0);

  // A request never waits on the tables: the offload engine holds credits
  assign request_fire    = op_here & request_op;
  assign request_reject  = request_fire & ~qp_error & (bad_op | (needs_wrid & wrid_full) | (needs_ort & ort_full));
  assign request_discard = request_fire & qp_error;
  assign request_take    = request_fire & ~qp_error & ~request_reject;
  assign take_wrid       = request_take & needs_wrid;
  assign take_ort        = request_take & needs_ort;

  // A request moves the producer past itself, and an SQ doorbell to its
  // index, when newer, so a late doorbell cannot leave a transmitted request
  // outside the flush walk. The producer lies at or after ack_index and
  // within 2^15 of it. ack_index can pass a late doorbell or request, so a
  // candidate before ack_index (bit 15 of its distance) is never newer.
  // Visits of sq_order carry DB_VISIT and move nothing.
  assign producer_op        = (sq_mod_op.kind == SQ_LANE_DOORBELL) & (doorbell.queue_kind == DB_SQ);
  assign request_next       = request.sq_index + 16'd1;
  assign producer_candidate = request_op ? request_next : doorbell.index;
  assign candidate_distance = producer_candidate - old_ctx.ack_index;
  assign producer_distance  = old_ctx.producer - old_ctx.ack_index[14:0];
  assign producer_newer     = ~candidate_distance[15] & (candidate_distance[14:0] > producer_distance);

  assign request_moves_producer  = request_fire & producer_newer;
  assign doorbell_moves_producer = producer_op & producer_newer;

  always_comb begin
    request_ctx = cur_ctx;
    if (request_moves_producer) begin
      request_ctx.producer = request_next[14:0];
    end
    if (take_wrid) begin
      request_ctx.wrid_tail  = wrid_free_head;
      request_ctx.wrid_valid = 1'b1;
      if (!cur_ctx.wrid_valid) begin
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
  // ORT head's word, read ahead of the op
  // --------------------------------------------------------------------------
  // As a TCP_ACK, doorbell or visit leaves the read stage, u_ort reads its
  // QP's ORT head, so that the op has the oldest outstanding Read's word in
  // its modify cycle: a Read Response applies in that cycle, and a Send or
  // Write behind a Read is told from a held one. An op that waits in the
  // modify stage reads the word again, since the macro's output is valid
  // for one cycle only.
  logic ort_prefetch;
  logic ort_reread;
  logic ort_fetched;
  /* verilator lint_off UNUSEDSIGNAL */
  ort_entry_t ort_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ort_word     = ort_read;
  assign ort_prefetch = sq_look.stage_advance & ~sq_look.read_config & ~sq_look.read_request &
                        sq_look.read_ort_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ort_fetched <= 1'b0;
    end else begin
      ort_fetched <= ort_prefetch | ort_reread;
    end
  end

  // --------------------------------------------------------------------------
  // Read Response applied at a lane op of its QP
  // --------------------------------------------------------------------------
  // The response belongs to the QP's oldest Read, the head of its chain in
  // the context; responses of a QP arrive in the order of its Reads.
  response_t   response_now;
  logic        response_apply;
  logic        ack_advance;
  sq_context_t walk_start_ctx;
  logic        quick_fire;
  logic        walk_start;

  assign response_now   = response_fifo[response_head[1:0]];
  assign response_apply = op_here & ~request_op & (response_head != response_visit) & (response_now.qpn == sq_mod_qpn);

  // A late TCP_ACK never moves ack_index back. A QP in error keeps its
  // ack_index, where the send-queue flush starts.
  assign ack_advance = (sq_mod_op.kind == SQ_LANE_ACK) & ~qp_error &
                       (~old_ctx.ack_seen | index_before(old_ctx.ack_index, ack.ack_index));

  always_comb begin
    walk_start_ctx = cur_ctx;
    if (ack_advance) begin
      walk_start_ctx.ack_index = ack.ack_index;
      walk_start_ctx.ack_seen  = 1'b1;
    end
    if (doorbell_moves_producer) begin
      walk_start_ctx.producer = doorbell.index[14:0];
    end
  end

  // Read Responses of the QP still to apply hold off a flush step
  logic [2:0] response_count;
  logic [1:0] response_offset;
  logic       response_waiting;

  assign response_count = response_tail - response_head;

  always_comb begin
    response_waiting = 1'b0;
    response_offset  = '0;
    for (int slot = 0; slot < RESPONSE_DEPTH; slot++) begin
      response_offset = 2'(slot) - response_head[1:0];
      if ({1'b0, response_offset} < response_count && response_fifo[slot].qpn == sq_mod_qpn) begin
        response_waiting = 1'b1;
      end
    end
  end

  // Any op but a request of the flushed QP is a flush step, unless a
  // send-WQE read is in flight or a Read Response must apply first
  logic flush_qp_op;
  logic flush_step;

  assign flush_qp_op = op_here & ~request_op & flush_armed & (flush_qpn == sq_mod_qpn);
  assign flush_step  = flush_qp_op & ~response_waiting & ~send_read_busy;

  // An op on a QP with both chains empty has nothing to complete. Once the
  // flush walk of its QP has begun, an op that takes no step applies only
  // its own effect: the walk alone completes the QP's requests, in SQ order.
  logic simple_op;

  assign simple_op = (~cur_ctx.wrid_valid & ~cur_ctx.ort_valid) | (flush_qp_op & walk_begun);

  // The response takes the ORT head out of the chain in the op's cycle,
  // marks a signalled Read's WR-ID entry responded, and moves ack_index to
  // the Read's SQ index + 1 when that is newer. The entries that it lets
  // complete leave by a drain job.
  logic        response_now_applies;
  logic [15:0] response_next_index;
  logic        response_moves_ack;
  logic [6:0]  head_read;
  logic [6:0]  head_read_next;
  sq_context_t response_ctx;

  assign response_now_applies = response_apply & ~simple_op & cur_ctx.ort_valid;
  assign response_next_index  = ort_word.sq_index + 16'd1;
  assign response_moves_ack   = response_now_applies &
                                (~walk_start_ctx.ack_seen | index_before(walk_start_ctx.ack_index, response_next_index));

  always_comb begin
    response_ctx = walk_start_ctx;
    if (response_now_applies) begin
      response_ctx.ort_head = head_read_next;
      if (cur_ctx.ort_head == cur_ctx.ort_tail) begin
        response_ctx.ort_valid = 1'b0;
      end
    end
    if (response_moves_ack) begin
      response_ctx.ack_index = response_next_index;
      response_ctx.ack_seen  = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Send-queue flush walk
  // --------------------------------------------------------------------------
  logic [7:0]  head_wrid;
  logic [1:0]  wrid_op;
  logic [15:0] wrid_index;
  logic        free_read;
  logic        emit;
  logic        output_free;
  logic        emit_fire;
  logic        walk_free_wrid;
  logic        walk_free_ort;
  logic        walk_advance;
  chain_t      engine_chain;

  // The WR-ID head is the walk's, else the drain's in its slot, else that
  // of the op in the modify stage; the op is not decided in the drain's
  // slot, so the three never meet in one cycle
  assign head_wrid = (walk_state != WALK_IDLE) ? walk_ctx.wrid_head :
                     engine_slot               ? engine_chain.head  : cur_ctx.wrid_head;
  assign head_read = (walk_state != WALK_IDLE) ? walk_ctx.ort_head : cur_ctx.ort_head;

  wrid_field_t head_field;
  logic [7:0]  head_wrid_next;
  logic [7:0]  free_wrid_next;
  logic [6:0]  free_read_next;
  logic [8:0]  index_offset;

  always_comb begin
    head_field     = wrid_field[head_wrid];
    head_wrid_next = wrid_next[head_wrid];
    free_wrid_next = wrid_next[wrid_free_head];
    head_read_next = ort_next[head_read];
    free_read_next = ort_next[ort_free_head];
    if (field_write_valid && field_write_index == head_wrid) begin
      head_field = field_write_data;
    end
    if (next_write_valid && next_write_index == head_wrid) begin
      head_wrid_next = next_write_data;
    end
    if (next_write_valid && next_write_index == wrid_free_head) begin
      free_wrid_next = next_write_data;
    end
    if (ort_write_valid && ort_write_index == head_read) begin
      head_read_next = ort_write_data;
    end
    if (ort_write_valid && ort_write_index == ort_free_head) begin
      free_read_next = ort_write_data;
    end
  end

  // The entry lies from 256 before to 255 after the ack_index that the walk
  // started with, its rebuild base
  assign index_offset = head_field.index - walk_base_index[8:0];
  assign wrid_op      = head_field.opcode;
  assign wrid_index   = walk_base_index + {{7{index_offset[8]}}, index_offset};

  // Flush walk rules, with w the walk index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] window_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        at_wrid;
  logic        at_ort;
  logic [15:0] oldest_of_ack_wrid;
  logic [15:0] walk_target;
  logic        flush_end_now;
  logic        flush_skip;
  logic        flush_issue;

  // w is the WR-ID head when it lies in the head's rebuild range and its low
  // bits match; this avoids a 16-bit compare behind the rebuild adder
  assign window_offset = walk_index - walk_ctx.ack_index + 16'd256;
  assign at_wrid       = walk_ctx.wrid_valid & (head_field.index == walk_index[8:0]) & (window_offset[15:9] == '0);
  assign at_ort        = walk_ctx.ort_valid & (ort_word_sq_index == walk_index);

  // Oldest unfinished request: the oldest of ack_index and the two heads
  assign oldest_of_ack_wrid = (walk_ctx.wrid_valid & index_offset[8]) ? wrid_index : walk_ctx.ack_index;
  assign walk_target        = (walk_ctx.ort_valid & index_before(ort_word_sq_index, oldest_of_ack_wrid)) ?
                              ort_word_sq_index : oldest_of_ack_wrid;

  // Rule 1 end, rule 2 skip, rule 3 ORT head, rule 4 WR-ID head, rule 5 read
  assign flush_end_now = walk_begun & (walk_index[14:0] == walk_ctx.producer);
  assign flush_skip    = walk_begun & ~flush_end_now & index_before(walk_index, walk_ctx.ack_index) &
                         ~at_wrid & ~at_ort;
  assign flush_issue   = walk_begun & ~flush_end_now & ~flush_skip & ~at_wrid;

  always_comb begin
    free_read = 1'b0;
    emit      = 1'b0;
    if (flush_end_now) begin
      free_read = walk_ctx.ort_valid;
      emit      = ~walk_ctx.ort_valid & walk_ctx.wrid_valid;
    end else if (walk_begun) begin
      free_read = at_ort;
      emit      = ~at_ort & at_wrid;
    end
  end

  // A step frees one entry and reads the new heads at once, so flushed
  // completions leave at one every 2 cycles
  assign output_free    = ~sq_cqe_valid | sq_cqe_ready;
  assign walk_free_ort  = (walk_state == WALK_DECIDE) & free_read;
  assign emit_fire      = (walk_state == WALK_DECIDE) & emit & output_free;
  assign walk_free_wrid = emit_fire;
  assign walk_advance   = walk_free_ort | emit_fire;

  logic walk_deciding;
  logic flush_hold;
  logic flush_read_start;
  logic flush_finish;

  assign walk_deciding    = (walk_state == WALK_DECIDE);
  assign flush_hold       = walk_deciding & (~walk_begun | flush_skip);
  assign flush_read_start = walk_deciding & flush_issue;
  assign flush_finish     = walk_deciding & flush_end_now & ~free_read & ~emit;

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
          if (flush_hold) begin
            walk_state <= WALK_DECIDE;
          end else if (flush_read_start) begin
            walk_state <= WALK_FINISH;
          end else if (walk_advance) begin
            walk_state <= WALK_WAIT;
          end else if (!emit) begin
            walk_state <= WALK_FINISH;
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
      walk_ctx        <= walk_start_ctx;
      walk_base_index <= walk_start_ctx.ack_index;
      walk_qpn        <= sq_mod_qpn;
    end else begin
      // The end of the flush walk: the first request it did not complete
      if (flush_finish) begin
        walk_ctx.ack_index <= walk_index;
      end
      if (walk_free_ort) begin
        walk_ctx.ort_head <= head_read_next;
        if (head_read == walk_ctx.ort_tail) begin
          walk_ctx.ort_valid <= 1'b0;
        end
      end
      if (walk_free_wrid) begin
        walk_ctx.wrid_head <= head_wrid_next;
        if (head_wrid == walk_ctx.wrid_tail) begin
          walk_ctx.wrid_valid <= 1'b0;
        end
      end
    end
  end

  // Table words, registered in the cycle after the read
  always_ff @(posedge clk) begin
    if (walk_state == WALK_WAIT) begin
      ort_word_sq_index <= ort_read.sq_index;
      wrid_word         <= wrid_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Completion at a lane op
  // --------------------------------------------------------------------------
  // A TCP_ACK, doorbell or visit decides the QP's WR-ID head from the
  // entry's fields in flops against the ack_index that it leaves, and the
  // ORT head's word for a Send or Write taken behind a Read. A complete
  // head leaves the chain in the op's cycle and waits in pop_fifo for its
  // WR-ID word and the CQE register. When entries follow it, a drain job
  // of the QP takes them between ops. While its QP has a drain job, an op
  // leaves the completions to the job and gives it the new ack_index and
  // ORT head. The op holds the lane only while pop_fifo or the job queue
  // is full, or for the word of an ORT head not yet read.
  logic        head_is_read;
  logic        head_is_tail;
  logic [8:0]  quick_offset;
  logic        quick_acked;
  logic [15:0] quick_index;
  logic        barrier_check;
  logic        barrier_held;
  logic        ort_missing;
  logic        quick_emit;
  logic        pop_space;
  logic        emitter_idle;
  logic        op_other;
  logic        job_hit;
  logic        job_full;
  logic        quick_path;
  logic        pop_want;
  logic        job_new;
  logic        op_wait;
  logic        walk_want;
  logic        pop_fire;
  logic        op_fires;
  sq_context_t quick_ctx;

  assign head_is_read  = (head_field.opcode == SQ_OP_READ);
  assign head_is_tail  = (cur_ctx.wrid_head == cur_ctx.wrid_tail);
  assign quick_offset  = head_field.index - walk_start_ctx.ack_index[8:0];
  assign quick_acked   = walk_start_ctx.ack_seen & quick_offset[8];
  assign quick_index   = walk_start_ctx.ack_index + {{7{quick_offset[8]}}, quick_offset};
  assign barrier_check = ~head_is_read & head_field.after_read & cur_ctx.ort_valid;
  assign barrier_held  = barrier_check & index_before(ort_word.sq_index, quick_index);
  assign ort_missing   = barrier_check & quick_acked & ~ort_fetched;
  assign quick_emit    = cur_ctx.wrid_valid &
                         (head_is_read ? head_field.responded : (quick_acked & ~barrier_held));

  assign op_other   = op_here & ~request_op;
  assign quick_path = op_other & ~flush_step & ~simple_op & ~job_hit & ~response_apply;
  assign pop_want   = quick_path & quick_emit;
  assign job_new    = (pop_want & ~head_is_tail) | (response_now_applies & ~job_hit & cur_ctx.wrid_valid);
  assign op_wait    = (response_now_applies & ~ort_fetched) | (quick_path & ort_missing) |
                      (pop_want & ~pop_space) | (job_new & job_full);
  assign quick_fire = op_other & ~flush_step & ~op_wait;
  assign pop_fire   = quick_fire & pop_want;
  // The word is read again for an op that stays in the modify stage,
  // also in the drain's slot unless the drain reads u_ort then; a flush
  // step needs no word
  logic flush_step_waiting;
  logic engine_wants_ort;

  assign flush_step_waiting = (walk_state == WALK_IDLE) & sq_mod_valid & ~request_op & flush_armed &
                              (flush_qpn == sq_mod_qpn) & ~response_waiting & ~send_read_busy;
  assign ort_reread         = (walk_state == WALK_IDLE) & sq_mod_valid & ~request_op & ~flush_step_waiting &
                              cur_ctx.ort_valid & ~quick_fire & ~(engine_slot & engine_wants_ort);

  // A flush walk starts once every taken completion has left and no drain
  // job is left, so that CQEs keep SQ order and the walk has u_wrid, the
  // free list and the CQE register
  assign walk_want  = op_other & flush_step;
  assign walk_start = walk_want & emitter_idle;
  assign op_fires   = quick_fire | walk_start;

  always_comb begin
    quick_ctx = response_ctx;
    if (pop_want) begin
      quick_ctx.wrid_head = head_wrid_next;
      if (head_is_tail) begin
        quick_ctx.wrid_valid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain jobs
  // --------------------------------------------------------------------------
  // A queue of QPs whose chain heads may complete one after another, at
  // most one job a QP. The drain serves the oldest job in the cycles in
  // which no op fires: it takes one complete entry a step into pop_fifo,
  // and ends the job at the first entry that does not complete or at the
  // end of the chain. A Send or
  // Write behind a Read waits for one read of the ORT head's word.
  job_t [JOB_DEPTH-1:0] job;
  logic [JOB_DEPTH-1:0] job_valid;
  logic [1:0]           job_head;
  logic [1:0]           job_tail;
  logic [1:0]           job_match_slot;
  logic                 job_any;
  job_t                 job_now;
  job_t                 job_created;
  /* verilator lint_off UNUSEDSIGNAL */
  sq_context_t          op_new_ctx;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 op_fire_now;
  logic                 job_update;
  logic [15:0]          job_ack_distance;

  always_comb begin
    job_hit        = 1'b0;
    job_match_slot = '0;
    for (int slot = 0; slot < JOB_DEPTH; slot++) begin
      if (job_valid[slot] && job[slot].qpn == sq_mod_qpn) begin
        job_hit        = 1'b1;
        job_match_slot = 2'(slot);
      end
    end
  end

  assign job_full = job_valid[job_tail];
  assign job_any  = |job_valid;
  assign job_now  = job[job_head];

  assign op_fire_now      = request_fire | quick_fire;
  assign op_new_ctx       = request_fire ? request_ctx : quick_ctx;
  assign job_update       = op_fire_now & job_hit;
  assign job_ack_distance = op_new_ctx.ack_index - job[job_match_slot].base;

  always_comb begin
    job_created           = '0;
    job_created.qpn       = sq_mod_qpn;
    job_created.chain     = '{valid: quick_ctx.wrid_valid, head: quick_ctx.wrid_head};
    job_created.tail      = quick_ctx.wrid_tail;
    job_created.base      = walk_start_ctx.ack_index;
    job_created.ack       = quick_ctx.ack_index;
    job_created.ack_seen  = quick_ctx.ack_seen;
    job_created.ack_far       = ((quick_ctx.ack_index - walk_start_ctx.ack_index) >= 16'd256);
    job_created.ort_valid = quick_ctx.ort_valid;
    job_created.ort_head  = quick_ctx.ort_head;
    job_created.ort_known = ~response_now_applies & ort_fetched;
    job_created.ort_index = ort_word.sq_index;
  end

  // The job keeps its QP's chain as the chain heads do: ops of the QP and
  // the drain's steps write both
  logic   engine_ort_read;
  logic   engine_ort_pending;
  logic   engine_done;

  assign engine_chain = job_now.chain;
  assign engine_qpn   = job_now.qpn;
  // The drain steps in a cycle without an op in the modify stage, and in
  // every second cycle while an op waits there, which may wait for the
  // drain itself: the op is then decided in the cycle after
  logic op_stalled;

  assign engine_slot = job_valid[job_head] & (walk_state == WALK_IDLE) &
                       ~sq_look.cfg_present & (~sq_mod_valid | op_stalled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_stalled <= 1'b0;
    end else begin
      op_stalled <= op_here & ~request_fire & ~quick_fire & ~walk_start;
    end
  end

  logic [8:0]  engine_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  engine_ack_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        engine_acked;
  logic [15:0] engine_index;
  logic        engine_barrier;
  logic        engine_need_ort;
  logic        engine_held;
  logic        engine_complete;
  logic        engine_next;

  assign engine_offset     = head_field.index - job_now.base[8:0];
  assign engine_ack_offset = head_field.index - job_now.ack[8:0];
  assign engine_acked      = job_now.ack_seen & (engine_offset[8] | engine_ack_offset[8] | job_now.ack_far);
  assign engine_index      = job_now.base + {{7{engine_offset[8]}}, engine_offset};
  assign engine_barrier    = ~head_is_read & head_field.after_read & job_now.ort_valid & engine_acked;
  assign engine_need_ort   = engine_barrier & ~job_now.ort_known;
  assign engine_held       = engine_barrier & index_before(job_now.ort_index, engine_index);
  assign engine_complete   = head_is_read ? head_field.responded :
                             (engine_acked & ~engine_held & ~engine_need_ort);
  assign engine_next       = (job_now.chain.head != job_now.tail);

  assign engine_pop       = engine_slot & engine_chain.valid & engine_complete & pop_space;
  assign engine_chain_new = '{valid: engine_next, head: head_wrid_next};
  assign engine_done      = engine_slot & (~engine_chain.valid | (engine_pop & ~engine_next) |
                                           (~engine_complete & ~engine_need_ort));
  assign engine_wants_ort = engine_chain.valid & engine_need_ort & ~engine_ort_pending;
  assign engine_ort_read  = engine_slot & engine_wants_ort & ~ort_prefetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid          <= '0;
      job_head           <= '0;
      job_tail           <= '0;
      engine_ort_pending <= 1'b0;
    end else begin
      engine_ort_pending <= engine_ort_read;
      if (job_new && quick_fire) begin
        job_valid[job_tail] <= 1'b1;
        job_tail            <= job_tail + 2'd1;
      end
      if (engine_done) begin
        job_valid[job_head] <= 1'b0;
        job_head            <= job_head + 2'd1;
      end
    end
  end

  // Job fields: created by an op, given the ORT head's word by the drain's
  // read, and brought up to date by each later op of the QP, which wins
  always_ff @(posedge clk) begin
    if (job_new && quick_fire) begin
      job[job_tail] <= job_created;
    end
    if (engine_pop) begin
      job[job_head].chain <= engine_chain_new;
    end
    if (engine_ort_pending) begin
      job[job_head].ort_known <= 1'b1;
      job[job_head].ort_index <= ort_word.sq_index;
    end
    if (job_update) begin
      // A TCP_ACK that moves ack_index gives a new rebuild base: every
      // request that waits for its CQE lies from 256 before to 255 after it
      if (ack_advance) begin
        job[job_match_slot].base <= walk_start_ctx.ack_index;
      end
      job[job_match_slot].chain     <= '{valid: op_new_ctx.wrid_valid, head: op_new_ctx.wrid_head};
      job[job_match_slot].tail      <= op_new_ctx.wrid_tail;
      job[job_match_slot].ack       <= op_new_ctx.ack_index;
      job[job_match_slot].ack_seen  <= op_new_ctx.ack_seen;
      job[job_match_slot].ort_valid <= op_new_ctx.ort_valid;
      job[job_match_slot].ort_head  <= op_new_ctx.ort_head;
      if (ack_advance) begin
        job[job_match_slot].ack_far <= ((op_new_ctx.ack_index - walk_start_ctx.ack_index) >= 16'd256);
      end else if (job_ack_distance >= 16'd256) begin
        job[job_match_slot].ack_far <= 1'b1;
      end
      if (response_now_applies) begin
        job[job_match_slot].ort_known <= 1'b0;
      end else if (take_ort && !old_ctx.ort_valid) begin
        job[job_match_slot].ort_known <= 1'b1;
        job[job_match_slot].ort_index <= request.sq_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Taken completions: WR-ID word, CQE and free
  // --------------------------------------------------------------------------
  // pop_fifo holds completions taken by lane ops and by the drain, in the
  // order taken. The head's u_wrid word is read in each cycle in which the
  // port has no request write, ahead of the CQE register's turn: the word
  // loads the CQE register straight from the macro in the next cycle if
  // the register is free then, and is read again if not. So the CQE
  // register loads in the cycle in which the CQE writer takes the one
  // before, and CQEs leave at the writer's rate of one every 2 cycles. In
  // a loading cycle the next entry's word is read. The entry frees at its
  // load or, in a request's cycle, in the cycle after, since a request
  // takes from the free list and sends credits. Requests come at most
  // every 2 cycles.
  pop_t       pop_fifo [2];
  logic [1:0] pop_write_ptr;
  logic [1:0] pop_read_ptr;
  logic [1:0] pop_count;
  pop_t       pop_head;
  logic       pop_empty;
  logic       pop_read;
  logic       pop_loading;
  logic       pop_load;
  /* verilator lint_off UNUSEDSIGNAL */
  pop_t       pop_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] pop_read_entry;
  logic       pop_free_now;
  logic       free_pending;
  logic [7:0] free_pending_entry;
  logic       pop_free;
  logic [7:0] freed_entry;
  logic       free_wrid;

  assign pop_count    = pop_write_ptr - pop_read_ptr;
  assign pop_empty    = (pop_count == 2'd0);
  assign pop_space    = (pop_count != 2'd2);
  assign pop_head     = pop_fifo[pop_read_ptr[0]];
  assign pop_second   = pop_fifo[~pop_read_ptr[0]];
  assign emitter_idle = pop_empty & ~pop_loading & ~free_pending & ~job_any;

  // A send-WQE beat of the flush loads the CQE register only while
  // pop_fifo is empty, so the word's cycle never meets the beat
  assign pop_load       = pop_loading & ~pop_empty & (~sq_cqe_valid | sq_cqe_ready);
  assign pop_read       = ~take_wrid & (pop_load ? (pop_count == 2'd2) : ~pop_empty);
  assign pop_read_entry = pop_load ? pop_second.entry : pop_head.entry;
  assign pop_free_now = pop_load & ~request_fire;
  assign pop_free     = pop_free_now | free_pending;
  assign free_wrid    = walk_free_wrid | pop_free;
  assign freed_entry  = walk_free_wrid ? head_wrid :
                        free_pending   ? free_pending_entry : pop_head.entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_write_ptr <= '0;
      pop_read_ptr  <= '0;
      pop_loading   <= 1'b0;
      free_pending  <= 1'b0;
    end else begin
      pop_write_ptr <= pop_write_ptr + 2'(pop_fire | engine_pop);
      pop_read_ptr  <= pop_read_ptr + 2'(pop_load);
      pop_loading   <= pop_read;
      free_pending  <= pop_load & request_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_fire) begin
      pop_fifo[pop_write_ptr[0]] <= '{qpn:    sq_mod_qpn,
                                      entry:  cur_ctx.wrid_head,
                                      index:  quick_index,
                                      opcode: head_field.opcode,
                                      failed: head_field.failed};
    end else if (engine_pop) begin
      pop_fifo[pop_write_ptr[0]] <= '{qpn:    job_now.qpn,
                                      entry:  head_wrid,
                                      index:  engine_index,
                                      opcode: head_field.opcode,
                                      failed: head_field.failed};
    end
  end

  always_ff @(posedge clk) begin
    if (pop_load && request_fire) begin
      free_pending_entry <= pop_head.entry;
    end
  end

  // CQE register. A send-WQE beat loads it only while no walk decides and
  // pop_fifo is empty, so that its ready comes from flops.
  logic send_wqe_take;

  assign send_wqe_ready = send_read_busy & ~sq_cqe_valid & ~walk_deciding & pop_empty;
  assign send_wqe_take  = send_wqe_valid & send_wqe_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_cqe_valid <= 1'b0;
    end else if (emit_fire || send_wqe_take || pop_load) begin
      sq_cqe_valid <= 1'b1;
    end else if (sq_cqe_ready) begin
      sq_cqe_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_wqe_take) begin
      sq_cqe.qpn        <= flush_qpn;
      sq_cqe.wqe_index  <= walk_index;
      sq_cqe.byte_count <= '0;
      if (send_wqe_failed) begin
        sq_cqe.wr_id  <= '0;
        sq_cqe.opcode <= CQE_OP_SEND;
        sq_cqe.status <= CQE_NO_WRID;
      end else begin
        sq_cqe.wr_id  <= send_wqe_wr_id;
        sq_cqe.status <= CQE_FLUSHED;
        if (send_wqe_opcode == SQ_OP_READ) begin
          sq_cqe.opcode <= CQE_OP_READ;
        end else if (send_wqe_opcode == SQ_OP_WRITE) begin
          sq_cqe.opcode <= CQE_OP_WRITE;
        end else begin
          sq_cqe.opcode <= CQE_OP_SEND;
        end
      end
    end else if (emit_fire) begin
      sq_cqe.qpn        <= walk_qpn;
      sq_cqe.wqe_index  <= wrid_index;
      sq_cqe.byte_count <= '0;
      sq_cqe.wr_id      <= wrid_word;
      if (wrid_op == SQ_OP_READ) begin
        sq_cqe.opcode <= CQE_OP_READ;
      end else if (wrid_op == SQ_OP_WRITE) begin
        sq_cqe.opcode <= CQE_OP_WRITE;
      end else begin
        sq_cqe.opcode <= CQE_OP_SEND;
      end
      sq_cqe.status     <= CQE_FLUSHED;
    end else if (pop_load) begin
      sq_cqe.qpn        <= pop_head.qpn;
      sq_cqe.wqe_index  <= pop_head.index;
      sq_cqe.byte_count <= '0;
      sq_cqe.wr_id      <= wrid_rdata;
      if (pop_head.opcode == SQ_OP_READ) begin
        sq_cqe.opcode <= CQE_OP_READ;
      end else if (pop_head.opcode == SQ_OP_WRITE) begin
        sq_cqe.opcode <= CQE_OP_WRITE;
      end else begin
        sq_cqe.opcode <= CQE_OP_SEND;
      end
      if (pop_head.failed) begin
        sq_cqe.status <= CQE_PLACEMENT_ERROR;
      end else begin
        sq_cqe.status <= CQE_OK;
      end
    end
  end

  // Lane result
  always_comb begin
    sq_mod_ready = 1'b0;
    sq_mod_new   = request_ctx;
    sq_mod_write = 1'b0;
    if (request_fire) begin
      sq_mod_ready = 1'b1;
      sq_mod_write = take_wrid | take_ort | request_moves_producer;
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
    ort_wdata.wrid_entry = wrid_free_head;
    ort_wdata.signalled  = request.signalled;
    ort_wdata.sq_index   = request.sq_index;
  end

  logic walk_read;

  // A walk runs only with pop_fifo empty, so the walk and the taken
  // completions never share the u_wrid address in one cycle. u_ort serves,
  // by priority, a request's write, the walk, the read ahead of an op
  // leaving the read stage or waiting in the modify stage, and the drain.
  assign walk_read = (walk_state == WALK_READ) | walk_advance;
  assign wrid_ce   = take_wrid | walk_read | pop_read;
  assign wrid_we   = take_wrid;
  assign ort_ce    = take_ort | walk_read | ort_prefetch | ort_reread | engine_ort_read;
  assign ort_we    = take_ort;

  always_comb begin
    wrid_addr = head_wrid;
    ort_addr  = head_read;
    if (take_wrid) begin
      wrid_addr = wrid_free_head;
    end else if (!pop_empty) begin
      wrid_addr = pop_read_entry;
    end else if (walk_free_wrid) begin
      wrid_addr = head_wrid_next;
    end
    if (take_ort) begin
      ort_addr = ort_free_head;
    end else if (walk_state != WALK_IDLE) begin
      ort_addr = walk_free_ort ? head_read_next : head_read;
    end else if (ort_prefetch) begin
      ort_addr = sq_look.read_ort_head;
    end else if (ort_reread) begin
      ort_addr = cur_ctx.ort_head;
    end else begin
      ort_addr = job_now.ort_head;
    end
  end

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
  // Entries free at a chain head in a flush walk, or after their CQE leaves
  // pop_fifo. A request takes from the free list only outside a walk and
  // never in the cycle of a free from pop_fifo, so the two never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrid_free_head  <= '0;
      wrid_free_tail  <= 8'(WRID_ENTRIES - 1);
      wrid_free_count <= 9'(WRID_ENTRIES);
    end else if (take_wrid) begin
      wrid_free_head  <= free_wrid_next;
      wrid_free_count <= wrid_free_count - 1'b1;
    end else if (free_wrid) begin
      wrid_free_tail  <= freed_entry;
      wrid_free_count <= wrid_free_count + 1'b1;
      if (wrid_free_count == '0) begin
        wrid_free_head <= freed_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_init_active <= 1'b1;
      link_init_index  <= '0;
    end else if (link_init_active) begin
      link_init_index <= link_init_index + 8'd1;
      if (link_init_index == 8'hFF) begin
        link_init_active <= 1'b0;
      end
    end
  end

  // Links: a request appends to its chain, a freed entry to the free list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_write_valid <= 1'b0;
    end else begin
      next_write_valid <= link_init_active
                        | (take_wrid & cur_ctx.wrid_valid)
                        | (free_wrid & (wrid_free_count != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (link_init_active) begin
      next_write_index <= link_init_index;
      next_write_data  <= link_init_index + 8'd1;
    end else if (take_wrid) begin
      next_write_index <= cur_ctx.wrid_tail;
      next_write_data  <= wrid_free_head;
    end else begin
      next_write_index <= wrid_free_tail;
      next_write_data  <= freed_entry;
    end
  end

  // One clock gate an entry, open in the cycle of its write
  for (genvar entry = 0; entry < WRID_ENTRIES; entry++) begin : g_wrid_next
    logic next_clk;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_write_valid && next_write_index == 8'(entry)),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      wrid_next[entry] <= next_write_data;
    end
  end

  // Chain heads: written by an op, a configuration write, the drain, or
  // cleared after reset. The drain writes only in cycles in which no op
  // and no configuration access fires.
  logic op_writes_chain;

  assign op_writes_chain = sq_mod_valid & sq_mod_ready & sq_mod_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_write_valid <= 1'b0;
    end else begin
      chain_write_valid <= link_init_active | sq_look.cfg_write | op_writes_chain | engine_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (link_init_active) begin
      chain_write_index <= link_init_index;
      chain_write_data  <= '0;
    end else if (sq_look.cfg_write) begin
      chain_write_index <= sq_mod_qpn;
      chain_write_data  <= sq_look.cfg_wrid;
    end else if (op_writes_chain) begin
      chain_write_index <= sq_mod_qpn;
      chain_write_data  <= '{valid: sq_mod_new[48], head: sq_mod_new[47:40]};
    end else begin
      chain_write_index <= engine_qpn;
      chain_write_data  <= engine_chain_new;
    end
  end

  // One clock gate a QP, open in the cycle of its write
  for (genvar qp = 0; qp < QP_COUNT; qp++) begin : g_wrid_chain
    logic chain_clk;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (chain_write_valid && chain_write_index == 8'(qp)),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      wrid_chain[qp] <= chain_write_data;
    end
  end

  // Fields: written by a request and marked by the response of its Read
  logic mark_response;

  assign mark_response = response_now_applies & quick_fire & ort_word.signalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_write_valid <= 1'b0;
    end else begin
      field_write_valid <= take_wrid | mark_response;
    end
  end

  always_ff @(posedge clk) begin
    if (take_wrid) begin
      field_write_index           <= wrid_free_head;
      field_write_data.opcode     <= request.op;
      field_write_data.index      <= request.sq_index[8:0];
      field_write_data.responded  <= 1'b0;
      field_write_data.failed     <= 1'b0;
      field_write_data.after_read <= old_ctx.ort_valid;
    end else if (mark_response) begin
      field_write_index           <= ort_word.wrid_entry;
      field_write_data.opcode     <= SQ_OP_READ;
      field_write_data.index      <= ort_word.sq_index[8:0];
      field_write_data.responded  <= 1'b1;
      field_write_data.failed     <= response_now.failed;
      field_write_data.after_read <= 1'b0;
    end
  end

  // One clock gate an entry, open in the cycle of its write
  for (genvar entry = 0; entry < WRID_ENTRIES; entry++) begin : g_wrid_field
    logic field_clk;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (field_write_valid && field_write_index == 8'(entry)),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      wrid_field[entry] <= field_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding-read links, responses and free list
  // --------------------------------------------------------------------------
  // An ORT entry frees at a Read Response's op or at a flush walk's step
  logic free_ort;

  assign free_ort = walk_free_ort | (response_now_applies & quick_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ort_free_head  <= '0;
      ort_free_tail  <= 7'(ORT_ENTRIES - 1);
      ort_free_count <= 8'(ORT_ENTRIES);
    end else if (take_ort) begin
      ort_free_head  <= free_read_next;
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
    if (!rst_n) begin
      ort_write_valid <= 1'b0;
    end else begin
      ort_write_valid <= (link_init_active & ~link_init_index[7])
                       | (take_ort & old_ctx.ort_valid)
                       | (free_ort & (ort_free_count != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (link_init_active) begin
      ort_write_index <= link_init_index[6:0];
      ort_write_data  <= link_init_index[6:0] + 7'd1;
    end else if (take_ort) begin
      ort_write_index <= old_ctx.ort_tail;
      ort_write_data  <= ort_free_head;
    end else begin
      ort_write_index <= ort_free_tail;
      ort_write_data  <= head_read;
    end
  end

  // One clock gate an entry, open in the cycle of its write
  for (genvar entry = 0; entry < ORT_ENTRIES; entry++) begin : g_ort_next
    logic next_clk;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (ort_write_valid && ort_write_index == 7'(entry)),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      ort_next[entry] <= ort_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // A request of a QP in error is discarded and returns the credits it came
  // with. A rejected request returns the credit of each of its tables that
  // is not full: a full table's credit was sent past the count. A request
  // fires only outside a walk and beside no Read Response, and never in the
  // cycle of a free from pop_fifo, so it never meets a freed entry.
  logic return_wrid;
  logic return_ort;

  assign return_wrid = (request_discard | (request_reject & ~wrid_full)) & needs_wrid;
  assign return_ort  = (request_discard | (request_reject & ~ort_full)) & needs_ort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wrid_credit <= 1'b0;
      desc_ort_credit  <= 1'b0;
    end else begin
      desc_wrid_credit <= free_wrid | return_wrid;
      desc_ort_credit  <= free_ort | return_ort;
    end
  end

  // --------------------------------------------------------------------------
  // Visits
  // --------------------------------------------------------------------------
  logic response_push;
  logic response_visit_pending;
  logic flush_visit_pending;
  logic visit_fire;

  assign read_cpl_ready = ((response_tail - response_head) != 3'(RESPONSE_DEPTH));
  assign response_push  = read_cpl_valid & read_cpl_ready;

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_fifo[response_tail[1:0]] <= '{qpn: read_cpl.qpn, failed: (read_cpl.status != CQE_OK)};
    end
  end

  assign response_visit_pending = (response_visit != response_tail);
  assign flush_visit_pending    = flush_armed & ~flush_visit_asked;
  assign sq_visit_valid         = response_visit_pending | flush_visit_pending;
  assign sq_visit_qpn           = response_visit_pending ? response_fifo[response_visit[1:0]].qpn : flush_qpn;
  assign visit_fire             = sq_visit_valid & sq_visit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_tail  <= '0;
      response_visit <= '0;
      response_head  <= '0;
    end else begin
      response_tail  <= response_tail + 3'(response_push);
      response_visit <= response_visit + 3'(visit_fire & response_visit_pending);
      response_head  <= response_head + 3'(response_apply & op_fires);
    end
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  // A step that issued a send-WQE read ends its visit with the read in
  // flight; every other flush walk that ends its visit ends the flush
  logic flush_end;
  logic flush_visit_again;

  assign flush_end         = (walk_state == WALK_FINISH) & ~send_read_busy;
  assign flush_visit_again = (flush_qp_op & ~flush_step & op_fires) | (walk_state == WALK_FINISH);

  assign sq_flush_req_ready = ~flush_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_armed       <= 1'b0;
      flush_visit_asked <= 1'b0;
      sq_flush_done     <= 1'b0;
    end else begin
      sq_flush_done <= flush_end;
      if (sq_flush_req_valid && !flush_armed) begin
        flush_armed       <= 1'b1;
        flush_visit_asked <= 1'b0;
      end else if (flush_end) begin
        flush_armed <= 1'b0;
      end else begin
        if (flush_visit_again) begin
          flush_visit_asked <= 1'b0;
        end
        if (visit_fire && !response_visit_pending && flush_visit_pending) begin
          flush_visit_asked <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sq_flush_req_valid && !flush_armed) begin
      flush_qpn <= sq_flush_req_qpn;
    end
  end

  // Walk index: set to the oldest unfinished request at the first step and
  // at a skip, moved on by each CQE of rules 4 and 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_begun <= 1'b0;
    end else if (flush_finish || (sq_flush_req_valid && !flush_armed)) begin
      walk_begun <= 1'b0;
    end else if (flush_hold) begin
      walk_begun <= 1'b1;
    end
  end

  // A rule 4 CQE moves w on in the cycle after, in the walk's wait state,
  // which keeps w's enable off emit_fire, the net behind u_wrid's address
  logic walk_index_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_index_step <= 1'b0;
    end else begin
      walk_index_step <= emit_fire & ~flush_end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_hold) begin
      walk_index <= walk_target;
    end else if (walk_index_step || send_wqe_take) begin
      walk_index <= walk_index + 16'd1;
    end
  end

  // Send-WQE read: asked at rule 5, in flight until its beat is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_read_valid <= 1'b0;
      send_read_busy  <= 1'b0;
    end else if (flush_read_start) begin
      send_read_valid <= 1'b1;
      send_read_busy  <= 1'b1;
    end else begin
      if (send_read_ready) begin
        send_read_valid <= 1'b0;
      end
      if (send_wqe_take) begin
        send_read_busy <= 1'b0;
      end
    end
  end

  assign send_read_qpn   = flush_qpn;
  assign send_read_index = walk_index;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_beat_has_read : assert property (@(posedge clk) disable iff (!rst_n)
    send_wqe_valid |-> send_read_busy);

  a_one_read_in_flight : assert property (@(posedge clk) disable iff (!rst_n)
    flush_read_start |-> !send_read_busy);

  a_walk_ends_at_producer : assert property (@(posedge clk) disable iff (!rst_n)
    flush_end |-> (walk_index[14:0] == walk_ctx.producer));

  // The drain takes the WR-ID head mux only in a cycle in which no op fires
  a_drain_between_ops : assert property (@(posedge clk) disable iff (!rst_n)
    engine_slot |-> !sq_mod_ready && !sq_look.cfg_write);

  // A walk never meets a taken completion or a drain job
  a_walk_without_pops : assert property (@(posedge clk) disable iff (!rst_n)
    (walk_state != WALK_IDLE) |-> emitter_idle);

  // A free from pop_fifo never meets a request
  a_pop_free_alone : assert property (@(posedge clk) disable iff (!rst_n)
    pop_free |-> !request_fire);

  // One source writes the chain heads in a cycle, and one uses u_ort
  a_one_chain_write : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({link_init_active, sq_look.cfg_write, op_writes_chain, engine_pop}));

  a_one_ort_user : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({take_ort, walk_read, ort_prefetch, ort_reread, engine_ort_read}));

  // A drain job's QP sees no flush step while the job lasts
  a_job_without_walk : assert property (@(posedge clk) disable iff (!rst_n)
    job_any |-> (walk_state == WALK_IDLE));

endmodule
