// ============================================================================
// qpe_cpl_order.sv : reorder slots and in-order message completion
// ============================================================================

module qpe_cpl_order
  import qpe_pkg::*;
  import qpe_cpl_pkg::*;
#(
  parameter int QPE_SLOTS = 24
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Issued segments; the kind is taken from the done's tag
  input  logic           seg_issue_valid,
  output logic           seg_issue_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  segment_issue_t seg_issue,
  /* verilator lint_on UNUSEDSIGNAL */

  // Placement done, from the input buffer
  input  logic           done_valid,
  output logic           done_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  plc_done_t      done,
  /* verilator lint_on UNUSEDSIGNAL */

  // Completed Sends
  output logic           recv_cpl_valid,
  input  logic           recv_cpl_ready,
  output rx_completion_t recv_cpl,

  // Completed Read Responses
  output logic           read_cpl_valid,
  input  logic           read_cpl_ready,
  output rx_completion_t read_cpl,

  // Errors, drain and flush
  output logic           placement_error_valid,
  output logic [7:0]     placement_error_qpn,
  input  logic           rx_drain_query_valid,
  input  logic [7:0]     rx_drain_query_qpn,
  output logic           rx_drain_idle,
  input  logic           rx_flush_req_valid,
  output logic           rx_flush_req_ready,
  input  logic [7:0]     rx_flush_req_qpn,
  output logic           rx_flush_done
);

  // The message tracker has room for 32 slots of 64 entries
  if (QPE_SLOTS < 24 || QPE_SLOTS > 32) begin : g_slot_check
    $error("QPE_SLOTS must lie from 24 to 32");
  end

  localparam int COUNT_WIDTH = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int BANK_DEPTH  = 8;
  localparam int ROOM        = 3;
  localparam int FAIL_DEPTH  = 4;

  localparam logic [1:0] SEQ_READY   = 2'd0;
  localparam logic [1:0] SEQ_CAPTURE = 2'd1;
  localparam logic [1:0] SEQ_WRITE   = 2'd2;

  typedef struct packed {
    logic       read;
    logic [7:0] word;
    logic [1:0] lane;
    logic       failed;
    logic [1:0] kind;
  } bank_op_t;

  typedef struct packed {
    logic [7:0] qpn;
    logic [1:0] kind;
    logic       failed;
  } queue_entry_t;

  // failed: a message of the QP completed with a failed done, so every
  // later one reports PLACEMENT_ERROR until the QP is flushed
  typedef struct packed {
    logic                   failed;
    logic                   pending;
    logic [COUNT_WIDTH-1:0] count;
  } qp_state_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Per QP, one word with two write ports, one for the issue and one for
  // the tag. A QP without a slot has at most one incomplete message whose
  // last segment is issued (pending), and that message is its frontier; a
  // QP with a slot keeps its frontier in the slot's base. This array and
  // the slots' base, end and QP are packed, since each word loads on a
  // gated clock of its own: an unpacked array reads as a memory with a
  // write clock a word, which Yosys's memory_map leaves.
  qp_state_t [QP_COUNT-1:0] qp_state;
  logic                   state_write_valid;
  logic [7:0]             state_write_index;
  qp_state_t              state_write_data;
  logic                   tag_write_valid;
  logic [7:0]             tag_write_index;
  qp_state_t              tag_write_data;

  // Messages with a failed done whose last done is still to come
  logic [FAIL_DEPTH-1:0]  fail_valid;
  logic [7:0]             fail_qpn    [FAIL_DEPTH];
  logic [5:0]             fail_entry  [FAIL_DEPTH];

  // Reorder slots
  logic [QPE_SLOTS-1:0]   slot_valid;
  logic [QPE_SLOTS-1:0][7:0] slot_qpn;
  logic [QPE_SLOTS-1:0][7:0] slot_base;
  logic [QPE_SLOTS-1:0][7:0] slot_end;
  logic [WINDOW-1:0]      slot_done   [QPE_SLOTS];
  logic [QPE_SLOTS-1:0]   slot_window_full;
  logic [QPE_SLOTS-1:0]   slot_failed;

  // Registered placement done, the slot tag
  logic                   tag_valid;
  logic [7:0]             tag_qpn;
  logic [5:0]             tag_entry;
  logic [1:0]             tag_kind;
  logic                   tag_last_flag;
  logic                   tag_error_flag;

  // Drain engine and its buffer of one group of 8 records
  logic                   drain_active;
  logic [4:0]             drain_slot;
  logic [4:0]             drain_last;
  logic                   group_reading;
  logic [1:0]             group_half_valid;
  logic [4:0]             group_slot;
  logic [2:0]             group_index;
  logic [2:0]             group_record  [8];
  logic [7:0]             group_snooped;

  // Completion queue
  queue_entry_t           queue       [QUEUE_DEPTH];
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [3:0]             queue_count;

  // Flush request
  logic                   flush_busy;
  logic [7:0]             flush_qpn;
  logic                   flush_clear;

  // --------------------------------------------------------------------------
  // Placement done register
  // --------------------------------------------------------------------------
  logic tag_last;

  assign tag_last = tag_valid & tag_last_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= done_valid & done_ready;
    end
  end

  // This register is the slot tag; synthesis buffers it out to every slot
  always_ff @(posedge clk) begin
    if (done_valid && done_ready) begin
      tag_qpn        <= done.tag.qpn;
      tag_entry      <= done.tag.inbound;
      tag_kind       <= done.tag.kind;
      tag_last_flag  <= done.last;
      tag_error_flag <= done.error;
    end
  end

  // --------------------------------------------------------------------------
  // Slot match on the registered done
  // --------------------------------------------------------------------------
  logic [QPE_SLOTS-1:0] done_hit;
  logic                 done_hit_any;
  logic [4:0]           done_hit_slot;
  logic [WINDOW-1:0]    done_entry_bit;

  always_comb begin
    done_hit_slot = '0;
    for (int s = 0; s < QPE_SLOTS; s++) begin
      done_hit[s] = slot_valid[s] & (slot_qpn[s] == tag_qpn);
      if (done_hit[s]) begin
        done_hit_slot = done_hit_slot | 5'(s);
      end
    end
    done_hit_any   = |done_hit;
    done_entry_bit = WINDOW'(1) << tag_entry;
  end

  // A last done of a QP without a slot is its pending frontier message
  logic tag_direct;
  logic tag_tracked;
  logic tag_push;

  assign tag_direct  = tag_last & ~done_hit_any;
  assign tag_tracked = tag_last & done_hit_any;
  assign tag_push    = tag_direct & ((tag_kind == MSG_SEND) | (tag_kind == MSG_READ_RESP));

  // --------------------------------------------------------------------------
  // Failed messages
  // --------------------------------------------------------------------------
  // The DMA engine returns the dones of one message in order, so a failed
  // done that is not the last is held by QP and window entry until the
  // message's last done takes it. When all places are taken, the QP is
  // marked instead and each of its later completions reports the failure.
  logic [FAIL_DEPTH-1:0] fail_match;
  logic                  fail_hit;
  logic                  fail_insert;
  logic                  fail_overflow;
  logic [1:0]            fail_free_index;
  logic                  fail_free_any;
  logic                  message_failed;

  always_comb begin
    fail_free_index = '0;
    for (int i = FAIL_DEPTH - 1; i >= 0; i--) begin
      fail_match[i] = fail_valid[i] & (fail_qpn[i] == tag_qpn) & (fail_entry[i] == tag_entry);
      if (!fail_valid[i]) begin
        fail_free_index = 2'(i);
      end
    end
    fail_hit      = |fail_match;
    fail_free_any = ~&fail_valid;
  end

  assign message_failed = tag_error_flag | fail_hit;
  assign fail_insert    = tag_valid & ~tag_last_flag & tag_error_flag & ~fail_hit & fail_free_any;
  assign fail_overflow  = tag_valid & ~tag_last_flag & tag_error_flag & ~fail_hit & ~fail_free_any;

  always_ff @(posedge clk) begin
    for (int i = 0; i < FAIL_DEPTH; i++) begin
      if (!rst_n) begin
        fail_valid[i] <= 1'b0;
      end else if (fail_insert && fail_free_index == 2'(i)) begin
        fail_valid[i] <= 1'b1;
      end else if (tag_last && fail_match[i]) begin
        fail_valid[i] <= 1'b0;
      end else if (flush_clear && fail_qpn[i] == flush_qpn) begin
        fail_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FAIL_DEPTH; i++) begin
      if (fail_insert && fail_free_index == 2'(i)) begin
        fail_qpn[i]   <= tag_qpn;
        fail_entry[i] <= tag_entry;
      end
    end
  end

  // One event for each failed message, at its last done
  logic placement_error_now;

  assign placement_error_now = (tag_last & message_failed) | fail_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placement_error_valid <= 1'b0;
    end else begin
      placement_error_valid <= placement_error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (placement_error_now) begin
      placement_error_qpn <= tag_qpn;
    end
  end

  // --------------------------------------------------------------------------
  // Segment issue
  // --------------------------------------------------------------------------
  logic [7:0]           issue_qpn;
  logic [7:0]           issue_inbound;
  logic                 issue_last;
  logic [QPE_SLOTS-1:0] issue_hit;
  logic                 issue_held;
  logic                 issue_window_full;
  logic                 issue_pending;
  logic                 issue_needs_slot;
  logic                 issue_saturated;
  logic                 issue_fire;
  logic                 issue_take;
  logic                 issue_alone;
  logic [QPE_SLOTS-1:0] issue_extend;
  logic                 slot_free_any;
  logic [4:0]           take_slot;
  logic [7:0]           take_base;

  // Messages of a QP are numbered in issue order, so the next message of a
  // QP with a slot is the slot's end and the frontier of a QP without one
  // is the message before it. The window check then needs no subtraction
  // on the issue path.
  always_comb begin
    for (int s = 0; s < QPE_SLOTS; s++) begin
      issue_hit[s] = slot_valid[s] & (slot_qpn[s] == issue_qpn);
    end
  end

  logic       clear_active;
  logic [7:0] clear_index;
  qp_state_t  issue_state;

  assign issue_qpn         = seg_issue.qpn;
  assign issue_inbound     = seg_issue.inbound;
  assign issue_last        = seg_issue.last;
  assign issue_held        = |issue_hit;
  assign issue_window_full = |(issue_hit & slot_window_full);
  assign issue_pending     = issue_state.pending;
  assign issue_needs_slot  = issue_last & ~issue_held & issue_pending;
  assign issue_saturated   = &issue_state.count;
  assign slot_free_any     = ~&slot_valid;

  // A done in the tag register writes the per-QP word through its own
  // port, so the issue never waits for it
  assign seg_issue_ready = ~clear_active
                         & ~issue_saturated
                         & ~(issue_last & issue_window_full)
                         & ~(issue_needs_slot & ~slot_free_any);

  assign issue_fire   = seg_issue_valid & seg_issue_ready;
  assign issue_take   = issue_fire & issue_needs_slot;
  assign issue_alone  = issue_fire & issue_last & ~issue_held & ~issue_pending;
  assign issue_extend = {QPE_SLOTS{issue_fire & issue_last}} & issue_hit;

  always_comb begin
    take_slot = '0;
    for (int s = QPE_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        take_slot = 5'(s);
      end
    end
  end

  // A direct completion in this cycle moves the new slot's base past it
  assign take_base = (tag_direct && tag_qpn == issue_qpn) ? issue_inbound : issue_inbound - 8'd1;

  // --------------------------------------------------------------------------
  // Slot free, one a cycle
  // --------------------------------------------------------------------------
  logic [QPE_SLOTS-1:0] slot_freeable;
  logic                 free_fire;
  logic [4:0]           free_slot;

  always_comb begin
    free_slot = '0;
    for (int s = QPE_SLOTS - 1; s >= 0; s--) begin
      slot_freeable[s] = slot_valid[s] & (slot_base[s] == slot_end[s]) & ~issue_extend[s];
      if (slot_freeable[s]) begin
        free_slot = 5'(s);
      end
    end
    free_fire = |slot_freeable;
  end

  // --------------------------------------------------------------------------
  // Drain engine
  // --------------------------------------------------------------------------
  logic [QPE_SLOTS-1:0] slot_ready;
  logic [QPE_SLOTS-1:0] pick_upper;
  logic [QPE_SLOTS-1:0] pick_from;
  logic [4:0]           pick_slot;
  logic [5:0]           drain_position;
  logic [7:0]           drain_qpn;
  logic                 drain_ready;
  logic                 group_hit;
  logic [2:0]           drain_record;
  logic                 drain_pushes;
  logic                 drain_emit;
  logic                 drain_fetch;
  logic                 drain_push;
  logic                 drain_failed;
  logic [3:0]           bank_count [2];
  logic                 bank_room;
  logic                 queue_room;

  always_comb begin
    pick_slot = '0;
    for (int s = 0; s < QPE_SLOTS; s++) begin
      slot_ready[s] = slot_valid[s] & slot_done[s][slot_base[s][5:0]];
      pick_upper[s] = slot_ready[s] & (5'(s) > drain_last);
    end
    pick_from = (|pick_upper) ? pick_upper : slot_ready;
    for (int s = QPE_SLOTS - 1; s >= 0; s--) begin
      if (pick_from[s]) begin
        pick_slot = 5'(s);
      end
    end
  end

  assign drain_position = slot_base[drain_slot][5:0];
  assign drain_qpn      = slot_qpn[drain_slot];
  assign drain_ready    = drain_active & slot_ready[drain_slot];
  assign group_hit      = (group_half_valid == 2'b11) & (group_slot == drain_slot) & (group_index == drain_position[5:3]);
  assign drain_record   = group_record[drain_position[2:0]];
  assign drain_pushes   = (drain_record[1:0] == MSG_SEND) | (drain_record[1:0] == MSG_READ_RESP);
  assign drain_failed   = drain_record[2] | slot_failed[drain_slot];

  // Room is judged from registered counts. Three places cover the done in
  // the tag register, the drain and the done accepted in this cycle.
  assign bank_room  = (bank_count[0] <= 4'(BANK_DEPTH - ROOM)) & (bank_count[1] <= 4'(BANK_DEPTH - ROOM));
  assign queue_room = (queue_count <= 4'(QUEUE_DEPTH - ROOM));

  assign drain_emit  = drain_ready & group_hit & (~drain_pushes | queue_room);
  assign drain_fetch = drain_ready & ~group_hit & ~group_reading & bank_room;
  assign drain_push  = drain_emit & drain_pushes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_slot   <= '0;
      drain_last   <= '0;
    end else if (!drain_active) begin
      if (|slot_ready) begin
        drain_active <= 1'b1;
        drain_slot   <= pick_slot;
        drain_last   <= pick_slot;
      end
    end else if (!slot_ready[drain_slot]) begin
      drain_active <= 1'b0;
    end
  end

  assign done_ready = bank_room & queue_room & ~clear_active;

  // --------------------------------------------------------------------------
  // Per-QP state
  // --------------------------------------------------------------------------
  // No reset: the words are cleared in the 256 cycles after reset, and
  // neither a segment nor a done is taken until the clear ends

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_index  <= '0;
    end else if (clear_active) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Read port A by the issue, port B by the tag or else by the drain query.
  // Each read sees both write requests of the previous cycle, which never
  // name the same QP.
  qp_state_t  tag_state;
  logic [7:0] query_qpn;
  logic [7:0] state_read_index;
  logic       count_same_qp;
  logic       tag_sets_failed;
  logic       state_write_now;
  logic [7:0] state_write_index_next;
  qp_state_t  state_write_next;
  logic       tag_write_now;
  qp_state_t  issue_state_next;
  qp_state_t  tag_state_next;

  assign query_qpn        = flush_busy ? flush_qpn : rx_drain_query_qpn;
  assign state_read_index = tag_valid ? tag_qpn : query_qpn;

  always_comb begin
    issue_state = qp_state[issue_qpn];
    tag_state   = qp_state[state_read_index];
    if (state_write_valid && state_write_index == issue_qpn) begin
      issue_state = state_write_data;
    end
    if (tag_write_valid && tag_write_index == issue_qpn) begin
      issue_state = tag_write_data;
    end
    if (state_write_valid && state_write_index == state_read_index) begin
      tag_state = state_write_data;
    end
    if (tag_write_valid && tag_write_index == state_read_index) begin
      tag_state = tag_write_data;
    end
  end

  assign count_same_qp   = issue_fire & tag_valid & (issue_qpn == tag_qpn);
  assign tag_sets_failed = (tag_last & message_failed) | fail_overflow;

  always_comb begin
    tag_state_next         = tag_state;
    tag_state_next.count   = tag_state.count - 1'b1;
    tag_state_next.failed  = tag_state.failed | tag_sets_failed;
    if (tag_direct) begin
      tag_state_next.pending = 1'b0;
    end

    issue_state_next       = issue_state;
    issue_state_next.count = issue_state.count + 1'b1;
    if (issue_alone) begin
      issue_state_next.pending = 1'b1;
    end else if (issue_take) begin
      issue_state_next.pending = 1'b0;
    end
    if (count_same_qp) begin
      issue_state_next.count  = issue_state.count;
      issue_state_next.failed = issue_state.failed | tag_sets_failed;
      if (tag_direct) begin
        issue_state_next.pending = issue_alone;
      end
    end

    // A flush clears a QP whose counts are already 0
    state_write_now        = clear_active | issue_fire | flush_clear;
    state_write_index_next = flush_qpn;
    state_write_next       = '0;
    if (clear_active) begin
      state_write_index_next = clear_index;
    end else if (issue_fire) begin
      state_write_index_next = issue_qpn;
      state_write_next       = issue_state_next;
    end

    // The tag's own port, unless its update is merged into the issue's
    tag_write_now = tag_valid & ~count_same_qp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_write_valid <= 1'b0;
      tag_write_valid   <= 1'b0;
    end else begin
      state_write_valid <= state_write_now;
      tag_write_valid   <= tag_write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (state_write_now) begin
      state_write_index <= state_write_index_next;
      state_write_data  <= state_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write_now) begin
      tag_write_index <= tag_qpn;
      tag_write_data  <= tag_state_next;
    end
  end

  // One clock gate a QP, open in the cycle of a write by either port. The
  // two ports never name the same QP in one cycle; the tag's port is taken
  // first all the same, as a last assignment would be.
  for (genvar qp = 0; qp < QP_COUNT; qp++) begin : g_qp_state
    logic state_clk;
    logic tag_writes_qp;

    assign tag_writes_qp = tag_write_valid && tag_write_index == 8'(qp);

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((state_write_valid && state_write_index == 8'(qp)) || tag_writes_qp),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      qp_state[qp] <= tag_writes_qp ? tag_write_data : state_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int s = 0; s < QPE_SLOTS; s++) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (issue_take && take_slot == 5'(s)) begin
        slot_valid[s] <= 1'b1;
      end else if (free_fire && free_slot == 5'(s)) begin
        slot_valid[s] <= 1'b0;
      end
    end
  end

  // A failed message drained from a slot fails every later one of its QP
  always_ff @(posedge clk) begin
    for (int s = 0; s < QPE_SLOTS; s++) begin
      if (issue_take && take_slot == 5'(s)) begin
        slot_failed[s] <= issue_state.failed | (count_same_qp & tag_sets_failed);
      end else if (drain_emit && drain_slot == 5'(s) && drain_failed) begin
        slot_failed[s] <= 1'b1;
      end else if (fail_overflow && done_hit[s]) begin
        slot_failed[s] <= 1'b1;
      end
    end
  end

  // The window check is registered from the next base and end, which
  // keeps the subtraction off the seg_issue_ready path
  logic [7:0] slot_base_next [QPE_SLOTS];
  logic [7:0] slot_end_next  [QPE_SLOTS];

  always_comb begin
    for (int s = 0; s < QPE_SLOTS; s++) begin
      slot_base_next[s] = slot_base[s];
      slot_end_next[s]  = slot_end[s];
      if (issue_take && take_slot == 5'(s)) begin
        slot_base_next[s] = take_base;
        slot_end_next[s]  = issue_inbound + 8'd1;
      end else begin
        if (issue_extend[s]) begin
          slot_end_next[s] = issue_inbound + 8'd1;
        end
        if (drain_emit && drain_slot == 5'(s)) begin
          slot_base_next[s] = slot_base[s] + 8'd1;
        end
      end
    end
  end

  // Three clock gates a slot: base, end and QP load only in the cycles in
  // which a take, a drain or an extension changes them
  for (genvar s = 0; s < QPE_SLOTS; s++) begin : g_slot_word
    logic take_here;
    logic base_clk;
    logic end_clk;
    logic qpn_clk;

    assign take_here = issue_take && take_slot == 5'(s);

    qpe_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (take_here || (drain_emit && drain_slot == 5'(s))),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      slot_base[s] <= slot_base_next[s];
    end

    qpe_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (take_here || issue_extend[s]),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
      slot_end[s] <= slot_end_next[s];
    end

    qpe_clock_gate u_qpn_gate (
      .clk         (clk),
      .enable      (take_here),
      .test_enable (scan_en),
      .gated_clk   (qpn_clk)
    );

    always_ff @(posedge qpn_clk) begin
      slot_qpn[s] <= issue_qpn;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < QPE_SLOTS; s++) begin
      if (!rst_n) begin
        slot_window_full[s] <= 1'b0;
      end else begin
        slot_window_full[s] <= ((slot_end_next[s] - slot_base_next[s]) >= 8'(WINDOW));
      end
    end
  end

  // Fixed one-cycle path: done tag register, tag compare, bitmap set
  always_ff @(posedge clk) begin
    for (int s = 0; s < QPE_SLOTS; s++) begin
      if (issue_take && take_slot == 5'(s)) begin
        slot_done[s] <= '0;
      end else begin
        for (int e = 0; e < WINDOW; e++) begin
          if (tag_last && done_hit[s] && done_entry_bit[e]) begin
            slot_done[s][e] <= 1'b1;
          end else if (drain_emit && drain_slot == 5'(s) && drain_position == 6'(e)) begin
            slot_done[s][e] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Message tracker banks
  // --------------------------------------------------------------------------
  // Entry e of slot s is record e[2:1] of word {s, e[5:3]} in bank e[0].
  // The macros have no bit mask, so a record write reads its word first,
  // unless the word is the one that the bank wrote last.
  logic [63:0] bank_read_data [2];
  logic [1:0]  bank_read_deliver;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    bank_op_t [BANK_DEPTH-1:0] fifo;   // packed, as qp_state is
    logic [2:0]  fifo_head;
    logic [2:0]  fifo_tail;
    logic [3:0]  fifo_count;
    logic        push_write;
    logic        push_read;
    bank_op_t    write_op;
    bank_op_t    read_op;
    bank_op_t    head_op;
    logic        pop;

    logic [1:0]  sequencer_state;
    logic        cache_valid;
    logic [7:0]  cache_word;
    logic [63:0] cache_data;
    logic        cache_hit;
    logic [63:0] merge_base;
    logic [63:0] merged;

    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [63:0] sram_wdata;
    logic [63:0] sram_rdata;
    logic        read_last;
    logic        drain_read_last;
    logic [63:0] read_data;
    logic        read_deliver;

    // Write of a tracked done, then the drain's read, in that order
    assign push_write = tag_tracked & (tag_entry[0] == 1'(b));
    assign push_read  = drain_fetch;

    always_comb begin
      write_op        = '0;
      write_op.word   = {done_hit_slot, tag_entry[5:3]};
      write_op.lane   = tag_entry[2:1];
      write_op.failed = message_failed;
      write_op.kind   = tag_kind;
      read_op         = '0;
      read_op.read    = 1'b1;
      read_op.word    = {drain_slot, drain_position[5:3]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_head  <= '0;
        fifo_tail  <= '0;
        fifo_count <= '0;
      end else begin
        fifo_head  <= fifo_head + 3'(pop);
        fifo_tail  <= fifo_tail + 3'(push_write) + 3'(push_read);
        fifo_count <= fifo_count + 4'(push_write) + 4'(push_read) - 4'(pop);
      end
    end

    // One clock gate an entry; a read pushed with a write takes the entry
    // after the write's
    for (genvar entry = 0; entry < BANK_DEPTH; entry++) begin : g_fifo
      logic entry_clk;
      logic read_here;

      assign read_here = push_read && fifo_tail + 3'(push_write) == 3'(entry);

      qpe_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push_write && fifo_tail == 3'(entry)) || read_here),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        fifo[entry] <= read_here ? read_op : write_op;
      end
    end

    assign head_op    = fifo[fifo_head];
    assign cache_hit  = cache_valid & (cache_word == head_op.word);
    assign merge_base = (sequencer_state == SEQ_WRITE) ? read_data : cache_data;

    // Constant part-selects: a part-select at a variable offset becomes a
    // shift by a negative amount, which a simulator of the read RTL drops
    always_comb begin
      merged = merge_base;
      for (int lane = 0; lane < 4; lane++) begin
        if (head_op.lane == 2'(lane)) begin
          merged[16 * lane +: 16] = tracker_record_t'{reserved_3: '0, failed: head_op.failed, kind: head_op.kind};
        end
      end
    end

    // Sequencer
    always_comb begin
      sram_ce    = 1'b0;
      sram_we    = 1'b0;
      sram_addr  = head_op.word;
      sram_wdata = merged;
      pop        = 1'b0;
      if (sequencer_state == SEQ_WRITE) begin
        sram_ce = 1'b1;
        sram_we = 1'b1;
        pop     = 1'b1;
      end else if (sequencer_state == SEQ_READY && fifo_count != '0) begin
        sram_ce = 1'b1;
        sram_we = ~head_op.read & cache_hit;
        pop     = head_op.read | cache_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sequencer_state <= SEQ_READY;
      end else if (sequencer_state == SEQ_WRITE) begin
        sequencer_state <= SEQ_READY;
      end else if (sequencer_state == SEQ_CAPTURE) begin
        sequencer_state <= SEQ_WRITE;
      end else if (fifo_count != '0 && !head_op.read && !cache_hit) begin
        sequencer_state <= SEQ_CAPTURE;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cache_valid <= 1'b0;
      end else if (sram_we) begin
        cache_valid <= 1'b1;
      end
    end

    logic cache_clk;

    qpe_clock_gate u_cache_gate (
      .clk         (clk),
      .enable      (sram_we),
      .test_enable (scan_en),
      .gated_clk   (cache_clk)
    );

    always_ff @(posedge cache_clk) begin
      cache_word <= head_op.word;
      cache_data <= merged;
    end

    // Read data, registered in the cycle after the read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_last       <= 1'b0;
        drain_read_last <= 1'b0;
        read_deliver    <= 1'b0;
      end else begin
        read_last       <= sram_ce & ~sram_we;
        drain_read_last <= sram_ce & ~sram_we & (sequencer_state == SEQ_READY) & head_op.read;
        read_deliver    <= drain_read_last;
      end
    end

    logic read_clk;

    qpe_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_last),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= sram_rdata;
    end

    assign bank_count[b]        = fifo_count;
    assign bank_read_data[b]    = read_data;
    assign bank_read_deliver[b] = read_deliver;

    if (b == 0) begin : g_trk0
      qpe_sram_256x64 u_msg_trk0 (
        .clk    (clk),
        .ce     (sram_ce),
        .we     (sram_we),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .rdata  (sram_rdata)
      );
    end else begin : g_trk1
      qpe_sram_256x64 u_msg_trk1 (
        .clk    (clk),
        .ce     (sram_ce),
        .we     (sram_we),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .rdata  (sram_rdata)
      );
    end
  end

  // --------------------------------------------------------------------------
  // Group buffer: the 8 records of entries {group_index, 0..7} of group_slot
  // --------------------------------------------------------------------------
  // A tracked done into the group being read or held is written into the
  // buffer as well, because the read may have passed the bank before it
  logic snoop;

  assign snoop = tag_tracked & (done_hit_slot == group_slot) & (tag_entry[5:3] == group_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_reading    <= 1'b0;
      group_half_valid <= '0;
    end else if (drain_fetch) begin
      group_reading    <= 1'b1;
      group_half_valid <= '0;
    end else begin
      if (bank_read_deliver[0]) begin
        group_half_valid[0] <= 1'b1;
      end
      if (bank_read_deliver[1]) begin
        group_half_valid[1] <= 1'b1;
      end
      if ((group_half_valid | bank_read_deliver) == 2'b11) begin
        group_reading <= 1'b0;
      end
      if (free_fire && free_slot == group_slot && !group_reading) begin
        group_half_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_fetch) begin
      group_slot  <= drain_slot;
      group_index <= drain_position[5:3];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (drain_fetch) begin
        group_snooped[e] <= 1'b0;
      end else if (snoop && tag_entry[2:0] == 3'(e)) begin
        group_snooped[e] <= 1'b1;
        group_record[e]  <= {message_failed, tag_kind};
      end else if (bank_read_deliver[e % 2] && !group_snooped[e]) begin
        group_record[e] <= bank_read_data[e % 2][16 * (e / 2) +: 3];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion queue
  // --------------------------------------------------------------------------
  queue_entry_t direct_entry;
  queue_entry_t drain_entry;
  queue_entry_t head_entry;
  logic         queue_pop;
  logic         head_is_send;

  assign direct_entry = '{qpn: tag_qpn, kind: tag_kind, failed: message_failed | tag_state.failed};
  assign drain_entry  = '{qpn: drain_qpn, kind: drain_record[1:0], failed: drain_failed};

  always_ff @(posedge clk) begin
    if (tag_push) begin
      queue[queue_tail] <= direct_entry;
    end
    if (drain_push) begin
      queue[queue_tail + 3'(tag_push)] <= drain_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 3'(queue_pop);
      queue_tail  <= queue_tail + 3'(tag_push) + 3'(drain_push);
      queue_count <= queue_count + 4'(tag_push) + 4'(drain_push) - 4'(queue_pop);
    end
  end

  assign head_entry   = queue[queue_head];
  assign head_is_send = (head_entry.kind == MSG_SEND);

  assign recv_cpl_valid  = (queue_count != '0) & head_is_send;
  assign read_cpl_valid  = (queue_count != '0) & ~head_is_send;
  assign recv_cpl.qpn    = head_entry.qpn;
  assign recv_cpl.kind   = head_entry.kind;
  assign recv_cpl.status = head_entry.failed ? CQE_PLACEMENT_ERROR : CQE_OK;
  assign read_cpl        = recv_cpl;

  assign queue_pop = (recv_cpl_valid & recv_cpl_ready) | (read_cpl_valid & read_cpl_ready);

  // --------------------------------------------------------------------------
  // Drain query and flush
  // --------------------------------------------------------------------------
  logic queue_holds_flush_qp;
  logic flush_held;

  logic query_idle;

  assign query_idle = ~tag_valid & (tag_state.count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_drain_idle <= 1'b0;
    end else begin
      rx_drain_idle <= rx_drain_query_valid & ~flush_busy & query_idle;
    end
  end

  always_comb begin
    flush_held = 1'b0;
    for (int s = 0; s < QPE_SLOTS; s++) begin
      if (slot_valid[s] && slot_qpn[s] == flush_qpn) begin
        flush_held = 1'b1;
      end
    end
  end

  always_comb begin
    queue_holds_flush_qp = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (3'(i - int'(queue_head)) < queue_count[2:0] || queue_count[3]) begin
        if (queue[i].qpn == flush_qpn) begin
          queue_holds_flush_qp = 1'b1;
        end
      end
    end
  end

  // Every done of the QP is in, its slot is drained and its completions
  // have left the queue
  assign flush_clear = flush_busy & query_idle & ~issue_fire & ~flush_held & ~queue_holds_flush_qp;

  assign rx_flush_req_ready = ~flush_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy    <= 1'b0;
      rx_flush_done <= 1'b0;
    end else begin
      rx_flush_done <= flush_clear;
      if (rx_flush_req_valid && !flush_busy) begin
        flush_busy <= 1'b1;
      end else if (flush_clear) begin
        flush_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_flush_req_valid && !flush_busy) begin
      flush_qpn <= rx_flush_req_qpn;
    end
  end

endmodule
