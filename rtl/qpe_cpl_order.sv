// ============================================================================
// qpe_cpl_order.sv : reorder slots and in-order message completion
// ============================================================================

module qpe_cpl_order
  import qpe_pkg::*;
  import qpe_cpl_pkg::*;
#(
  parameter int QPE_SLOTS = 32
) (
  input  logic           clk,
  input  logic           rst_n,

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

  // The tracker holds 32 slots of 64 entries in each pair of words
  if (QPE_SLOTS < 24 || QPE_SLOTS > 32) begin : g_slot_check
    $error("QPE_SLOTS must lie from 24 to 32");
  end

  localparam int COUNT_WIDTH = 10;
  localparam int QUEUE_DEPTH = 8;
  localparam int BANK_DEPTH  = 8;
  localparam int ROOM        = 3;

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

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Per QP
  logic [7:0]             frontier    [QP_COUNT];
  logic [COUNT_WIDTH-1:0] outstanding [QP_COUNT];
  logic [QP_COUNT-1:0]    slot_held;
  logic [QP_COUNT-1:0]    qp_failed;

  // Reorder slots
  logic [QPE_SLOTS-1:0]   slot_valid;
  logic [7:0]             slot_qpn    [QPE_SLOTS];
  logic [7:0]             slot_base   [QPE_SLOTS];
  logic [7:0]             slot_end    [QPE_SLOTS];
  logic [WINDOW-1:0]      slot_done   [QPE_SLOTS];

  // Registered placement done
  logic                   d1_valid;
  logic [7:0]             d1_qpn;
  logic [5:0]             d1_entry;
  logic [1:0]             d1_kind;
  logic                   d1_last_flag;
  logic                   d1_error_flag;

  // Drain engine and its group buffer
  logic                   drain_active;
  logic [4:0]             drain_slot;
  logic [4:0]             drain_last;
  logic                   buf_reading;
  logic [1:0]             buf_half_valid;
  logic [4:0]             buf_slot;
  logic [2:0]             buf_group;
  logic [2:0]             buf_record  [8];
  logic [7:0]             buf_snooped;

  // Completion queue
  queue_entry_t           queue       [QUEUE_DEPTH];
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [3:0]             queue_count;

  // Flush request
  logic                   flush_busy;
  logic [7:0]             flush_qpn;

  // --------------------------------------------------------------------------
  // Per-QP views
  // --------------------------------------------------------------------------
  logic [QP_COUNT-1:0] qp_idle;

  always_comb begin
    for (int q = 0; q < QP_COUNT; q++) begin
      qp_idle[q] = (outstanding[q] == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Placement done register
  // --------------------------------------------------------------------------
  logic d1_last;
  logic d1_error;

  assign d1_last  = d1_valid & d1_last_flag;
  assign d1_error = d1_valid & d1_error_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= done_valid & done_ready;
    end
  end

  // This register is the slot tag; synthesis buffers it out to every slot
  always_ff @(posedge clk) begin
    if (done_valid && done_ready) begin
      d1_qpn        <= done.tag.qpn;
      d1_entry      <= done.tag.inbound;
      d1_kind       <= done.tag.kind;
      d1_last_flag  <= done.last;
      d1_error_flag <= done.error;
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
      done_hit[s] = slot_valid[s] & (slot_qpn[s] == d1_qpn);
      if (done_hit[s]) begin
        done_hit_slot = done_hit_slot | 5'(s);
      end
    end
    done_hit_any   = |done_hit;
    done_entry_bit = WINDOW'(1) << d1_entry;
  end

  // A last done of a QP without a slot is its frontier message
  logic       d1_direct;
  logic       d1_tracked;
  logic [7:0] d1_frontier;
  logic       d1_push;

  assign d1_direct   = d1_last & ~done_hit_any;
  assign d1_tracked  = d1_last & done_hit_any;
  assign d1_frontier = frontier[d1_qpn];
  assign d1_push     = d1_direct & ((d1_kind == MSG_SEND) | (d1_kind == MSG_READ_RESP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placement_error_valid <= 1'b0;
    end else begin
      placement_error_valid <= d1_error;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_error) begin
      placement_error_qpn <= d1_qpn;
    end
  end

  // --------------------------------------------------------------------------
  // Segment issue
  // --------------------------------------------------------------------------
  logic [7:0]           issue_qpn;
  logic [7:0]           issue_inbound;
  logic                 issue_last;
  logic [7:0]           issue_frontier;
  logic [7:0]           issue_distance;
  logic                 issue_far;
  logic                 issue_held;
  logic                 issue_needs_slot;
  logic                 issue_saturated;
  logic                 issue_fire;
  logic                 issue_take;
  logic [QPE_SLOTS-1:0] issue_extend;
  logic                 slot_free_any;
  logic [4:0]           take_slot;
  logic [7:0]           take_base;

  assign issue_qpn        = seg_issue.qpn;
  assign issue_inbound    = seg_issue.inbound;
  assign issue_last       = seg_issue.last;
  assign issue_frontier   = frontier[issue_qpn];
  assign issue_distance   = issue_inbound - issue_frontier;
  assign issue_far        = (issue_distance >= 8'(WINDOW));
  assign issue_held       = slot_held[issue_qpn];
  assign issue_needs_slot = issue_last & ~issue_held & (issue_inbound != issue_frontier);
  assign issue_saturated  = &outstanding[issue_qpn];
  assign slot_free_any    = ~&slot_valid;

  assign seg_issue_ready = ~issue_saturated
                         & ~(issue_last & issue_far)
                         & ~(issue_needs_slot & ~slot_free_any);

  assign issue_fire = seg_issue_valid & seg_issue_ready;
  assign issue_take = issue_fire & issue_needs_slot;

  always_comb begin
    take_slot = '0;
    for (int s = QPE_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        take_slot = 5'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < QPE_SLOTS; s++) begin
      issue_extend[s] = issue_fire & issue_last & slot_valid[s] & (slot_qpn[s] == issue_qpn);
    end
  end

  // A direct completion in this cycle moves the new slot's base past it
  assign take_base = (d1_direct && d1_qpn == issue_qpn) ? d1_frontier + 8'd1 : issue_frontier;

  // --------------------------------------------------------------------------
  // Slot free, one a cycle
  // --------------------------------------------------------------------------
  logic [QPE_SLOTS-1:0] slot_freeable;
  logic                 free_fire;
  logic [4:0]           free_slot;
  logic [7:0]           free_qpn;

  always_comb begin
    free_slot = '0;
    for (int s = QPE_SLOTS - 1; s >= 0; s--) begin
      slot_freeable[s] = slot_valid[s] & (slot_base[s] == slot_end[s]) & ~issue_extend[s];
      if (slot_freeable[s]) begin
        free_slot = 5'(s);
      end
    end
    free_fire = |slot_freeable;
    free_qpn  = slot_qpn[free_slot];
  end

  // --------------------------------------------------------------------------
  // Drain engine
  // --------------------------------------------------------------------------
  logic [QPE_SLOTS-1:0] slot_ready;
  logic [QPE_SLOTS-1:0] pick_upper;
  logic [QPE_SLOTS-1:0] pick_from;
  logic [4:0]           pick_slot;
  logic [7:0]           drain_base;
  logic [7:0]           drain_qpn;
  logic                 drain_ready;
  logic                 buf_hit;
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

  assign drain_base   = slot_base[drain_slot];
  assign drain_qpn    = slot_qpn[drain_slot];
  assign drain_ready  = drain_active & slot_ready[drain_slot];
  assign buf_hit      = (buf_half_valid == 2'b11) & (buf_slot == drain_slot) & (buf_group == drain_base[5:3]);
  assign drain_record = buf_record[drain_base[2:0]];
  assign drain_pushes = (drain_record[1:0] == MSG_SEND) | (drain_record[1:0] == MSG_READ_RESP);
  assign drain_failed = drain_record[2] | qp_failed[drain_qpn];

  // Room is judged from registered counts, leaving one place for the done
  // in the register and one for the done accepted in this cycle
  assign bank_room  = (bank_count[0] <= 4'(BANK_DEPTH - ROOM)) & (bank_count[1] <= 4'(BANK_DEPTH - ROOM));
  assign queue_room = (queue_count <= 4'(QUEUE_DEPTH - ROOM));

  assign drain_emit  = drain_ready & buf_hit & (~drain_pushes | queue_room);
  assign drain_fetch = drain_ready & ~buf_hit & ~buf_reading & bank_room;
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

  assign done_ready = bank_room & queue_room;

  // --------------------------------------------------------------------------
  // Per-QP state
  // --------------------------------------------------------------------------
  logic [COUNT_WIDTH-1:0] issue_count;
  logic [COUNT_WIDTH-1:0] done_count;
  logic                   count_same_qp;
  logic                   flush_clear;

  assign issue_count   = outstanding[issue_qpn];
  assign done_count    = outstanding[d1_qpn];
  assign count_same_qp = issue_fire & d1_valid & (issue_qpn == d1_qpn);

  always_ff @(posedge clk) begin
    for (int q = 0; q < QP_COUNT; q++) begin
      if (!rst_n) begin
        frontier[q] <= '0;
      end else if (d1_direct && d1_qpn == 8'(q)) begin
        frontier[q] <= d1_frontier + 8'd1;
      end else if (drain_emit && drain_qpn == 8'(q)) begin
        frontier[q] <= drain_base + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QP_COUNT; q++) begin
      if (!rst_n) begin
        outstanding[q] <= '0;
      end else if (count_same_qp) begin
        outstanding[q] <= outstanding[q];
      end else if (issue_fire && issue_qpn == 8'(q)) begin
        outstanding[q] <= issue_count + 1'b1;
      end else if (d1_valid && d1_qpn == 8'(q)) begin
        outstanding[q] <= done_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QP_COUNT; q++) begin
      if (!rst_n) begin
        slot_held[q] <= 1'b0;
      end else if (issue_take && issue_qpn == 8'(q)) begin
        slot_held[q] <= 1'b1;
      end else if (free_fire && free_qpn == 8'(q)) begin
        slot_held[q] <= 1'b0;
      end
    end
  end

  // A failed done marks every message of the QP that completes after it
  always_ff @(posedge clk) begin
    for (int q = 0; q < QP_COUNT; q++) begin
      if (!rst_n) begin
        qp_failed[q] <= 1'b0;
      end else if (d1_error && d1_qpn == 8'(q)) begin
        qp_failed[q] <= 1'b1;
      end else if (flush_clear && flush_qpn == 8'(q)) begin
        qp_failed[q] <= 1'b0;
      end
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

  // Fixed one-cycle path: done tag register, tag compare, bitmap set
  always_ff @(posedge clk) begin
    for (int s = 0; s < QPE_SLOTS; s++) begin
      if (issue_take && take_slot == 5'(s)) begin
        slot_qpn[s]  <= issue_qpn;
        slot_base[s] <= take_base;
        slot_end[s]  <= issue_inbound + 8'd1;
        slot_done[s] <= '0;
      end else begin
        if (issue_extend[s]) begin
          slot_end[s] <= issue_inbound + 8'd1;
        end
        if (drain_emit && drain_slot == 5'(s)) begin
          slot_base[s] <= slot_base[s] + 8'd1;
        end
        for (int e = 0; e < WINDOW; e++) begin
          if (d1_last && done_hit[s] && done_entry_bit[e]) begin
            slot_done[s][e] <= 1'b1;
          end else if (drain_emit && drain_slot == 5'(s) && slot_base[s][5:0] == 6'(e)) begin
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
  logic [63:0] bank_rd_data    [2];
  logic [1:0]  bank_rd_deliver;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    bank_op_t    fifo [BANK_DEPTH];
    logic [2:0]  fifo_head;
    logic [2:0]  fifo_tail;
    logic [3:0]  fifo_count;
    logic        push_write;
    logic        push_read;
    bank_op_t    write_op;
    bank_op_t    read_op;
    bank_op_t    head_op;
    logic        pop;

    logic [1:0]  seq_state;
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
    logic [63:0] rd_data;
    logic        rd_deliver;

    // Write of a tracked done, then the drain's read, in that order
    assign push_write = d1_tracked & (d1_entry[0] == 1'(b));
    assign push_read  = drain_fetch;

    always_comb begin
      write_op        = '0;
      write_op.word   = {done_hit_slot, d1_entry[5:3]};
      write_op.lane   = d1_entry[2:1];
      write_op.failed = d1_error_flag;
      write_op.kind   = d1_kind;
      read_op         = '0;
      read_op.read    = 1'b1;
      read_op.word    = {drain_slot, drain_base[5:3]};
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

    always_ff @(posedge clk) begin
      if (push_write) begin
        fifo[fifo_tail] <= write_op;
      end
      if (push_read) begin
        fifo[fifo_tail + 3'(push_write)] <= read_op;
      end
    end

    assign head_op    = fifo[fifo_head];
    assign cache_hit  = cache_valid & (cache_word == head_op.word);
    assign merge_base = (seq_state == SEQ_WRITE) ? rd_data : cache_data;

    always_comb begin
      merged = merge_base;
      merged[16 * head_op.lane +: 16] = {13'd0, head_op.failed, head_op.kind};
    end

    // Sequencer
    always_comb begin
      sram_ce    = 1'b0;
      sram_we    = 1'b0;
      sram_addr  = head_op.word;
      sram_wdata = merged;
      pop        = 1'b0;
      if (seq_state == SEQ_WRITE) begin
        sram_ce = 1'b1;
        sram_we = 1'b1;
        pop     = 1'b1;
      end else if (seq_state == SEQ_READY && fifo_count != '0) begin
        sram_ce = 1'b1;
        sram_we = ~head_op.read & cache_hit;
        pop     = head_op.read | cache_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seq_state <= SEQ_READY;
      end else if (seq_state == SEQ_WRITE) begin
        seq_state <= SEQ_READY;
      end else if (seq_state == SEQ_CAPTURE) begin
        seq_state <= SEQ_WRITE;
      end else if (fifo_count != '0 && !head_op.read && !cache_hit) begin
        seq_state <= SEQ_CAPTURE;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cache_valid <= 1'b0;
      end else if (sram_we) begin
        cache_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (sram_we) begin
        cache_word <= head_op.word;
        cache_data <= merged;
      end
    end

    // Read data, registered in the cycle after the read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_last       <= 1'b0;
        drain_read_last <= 1'b0;
        rd_deliver      <= 1'b0;
      end else begin
        read_last       <= sram_ce & ~sram_we;
        drain_read_last <= sram_ce & ~sram_we & (seq_state == SEQ_READY) & head_op.read;
        rd_deliver      <= drain_read_last;
      end
    end

    always_ff @(posedge clk) begin
      if (read_last) begin
        rd_data <= sram_rdata;
      end
    end

    assign bank_count[b]      = fifo_count;
    assign bank_rd_data[b]    = rd_data;
    assign bank_rd_deliver[b] = rd_deliver;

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
  // Group buffer
  // --------------------------------------------------------------------------
  // A tracked done into the group being read or held is written into the
  // buffer as well, because the read may have passed the bank before it
  logic snoop;

  assign snoop = d1_tracked & (done_hit_slot == buf_slot) & (d1_entry[5:3] == buf_group);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_reading    <= 1'b0;
      buf_half_valid <= '0;
    end else if (drain_fetch) begin
      buf_reading    <= 1'b1;
      buf_half_valid <= '0;
    end else begin
      if (bank_rd_deliver[0]) begin
        buf_half_valid[0] <= 1'b1;
      end
      if (bank_rd_deliver[1]) begin
        buf_half_valid[1] <= 1'b1;
      end
      if ((buf_half_valid | bank_rd_deliver) == 2'b11) begin
        buf_reading <= 1'b0;
      end
      if (free_fire && free_slot == buf_slot && !buf_reading) begin
        buf_half_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_fetch) begin
      buf_slot  <= drain_slot;
      buf_group <= drain_base[5:3];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (drain_fetch) begin
        buf_snooped[e] <= 1'b0;
      end else if (snoop && d1_entry[2:0] == 3'(e)) begin
        buf_snooped[e]    <= 1'b1;
        buf_record[e]     <= {d1_error_flag, d1_kind};
      end else if (bank_rd_deliver[e % 2] && !buf_snooped[e]) begin
        buf_record[e] <= bank_rd_data[e % 2][16 * (e / 2) +: 3];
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

  assign direct_entry = '{qpn: d1_qpn, kind: d1_kind, failed: d1_error_flag | qp_failed[d1_qpn]};
  assign drain_entry  = '{qpn: drain_qpn, kind: drain_record[1:0], failed: drain_failed};

  always_ff @(posedge clk) begin
    if (d1_push) begin
      queue[queue_tail] <= direct_entry;
    end
    if (drain_push) begin
      queue[queue_tail + 3'(d1_push)] <= drain_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 3'(queue_pop);
      queue_tail  <= queue_tail + 3'(d1_push) + 3'(drain_push);
      queue_count <= queue_count + 4'(d1_push) + 4'(drain_push) - 4'(queue_pop);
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

  assign rx_drain_idle = rx_drain_query_valid & qp_idle[rx_drain_query_qpn];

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
  assign flush_clear = flush_busy & qp_idle[flush_qpn] & ~slot_held[flush_qpn] & ~queue_holds_flush_qp;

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
