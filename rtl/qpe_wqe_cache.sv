// ============================================================================
// qpe_wqe_cache.sv : receive-WQE pool, chains and cache macros
// ============================================================================

module qpe_wqe_cache
  import qpe_pkg::*;
  import qpe_rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Head lookup at the lane's accept
  input  logic [7:0]           accept_qpn,
  output logic [7:0]           accept_head,
  output logic                 accept_chain_valid,

  // Entry read at the accept, checked in the read stage
  input  logic [7:0]           read_entry,
  output logic                 read_entry_written,

  // Next entry after an entry, for the match and the following Send
  input  logic                 lookahead_use,
  input  logic [7:0]           lookahead_entry,
  output logic [7:0]           lookahead_next,

  // Entry of the modify stage
  input  logic [7:0]           status_entry,
  output logic                 status_entry_written,

  // Match reads of u_wqe_hi, data in the next cycle
  input  logic                 hi_read_valid,
  input  logic [7:0]           hi_read_entry,
  output wqe_hi_t              hi_read_data,

  // Free entry for the next take
  output logic                 free_valid,
  output logic [7:0]           free_entry,

  // Pool operation of the receive lane's owner, registered here
  input  logic                 request_valid,
  input  pool_op_t             request,
  output logic                 op_valid,
  output pool_op_t             op,
  output logic                 op_links,
  output logic                 match_busy,

  // Eviction request of a Send or flush step that finds no free entry
  input  logic                 evict_request,
  input  logic [3:0]           lane_busy_valid,
  input  logic [3:0][7:0]      lane_busy_qpn,

  // Fill from a WQE read beat
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [7:0]           fill_entry,
  input  logic [255:0]         fill_data,
  input  logic [15:0]          fill_rq_index,
  output logic                 fill_done,

  // Retire: the QP's oldest entry completes and is freed
  input  logic                 retire_valid,
  output logic                 retire_ready,
  input  logic [7:0]           retire_qpn,
  input  logic [7:0]           retire_status,
  output logic                 rq_cqe_valid,
  input  logic                 rq_cqe_ready,
  output cqe_request_t         rq_cqe
);

  // --------------------------------------------------------------------------
  // Per-QP state
  // --------------------------------------------------------------------------
  // Each 8-bit array has one write port and at most two read ports
  logic [QP_COUNT-1:0][7:0]    qp_head;          // oldest unmatched entry
  logic [QP_COUNT-1:0][7:0]    qp_oldest;        // oldest entry, matched or not
  logic [QP_COUNT-1:0]         qp_chain_valid;   // the QP holds entries

  // --------------------------------------------------------------------------
  // Per-entry state
  // --------------------------------------------------------------------------
  logic [WQE_ENTRIES-1:0][7:0] entry_next;
  logic [WQE_ENTRIES-1:0][5:0] entry_short_count; // byte count - 1, up to 64 bytes
  logic [WQE_ENTRIES-1:0]      entry_in_lo;       // byte count held in u_wqe_lo
  logic [WQE_ENTRIES-1:0]      entry_has_next;
  logic [WQE_ENTRIES-1:0]      entry_written;
  logic [WQE_ENTRIES-1:0]      entry_free;
  logic [WQE_ENTRIES-1:0]      entry_matched;

  // Macro ports
  logic                        hi_ce;
  logic                        hi_we;
  logic [7:0]                  hi_addr;
  logic [127:0]                hi_rdata;
  logic                        lo_ce;
  logic                        lo_we;
  logic [7:0]                  lo_addr;
  logic [127:0]                lo_wdata;
  logic [127:0]                lo_rdata;

  // --------------------------------------------------------------------------
  // Operation register: every array write below comes from a register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    op <= request;
  end

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------
  logic [7:0] next_port_entry;
  logic [7:0] next_port_data;

  assign accept_head            = qp_head[accept_qpn];
  assign read_entry_written     = entry_written[read_entry];
  assign accept_chain_valid     = qp_chain_valid[accept_qpn];
  assign lookahead_next         = next_port_data;
  assign status_entry_written   = entry_written[status_entry];

  // --------------------------------------------------------------------------
  // The one read port of entry_next: lookahead, then retire, then the walk
  // --------------------------------------------------------------------------
  logic            lo_count_write;
  logic            lo_count_read;
  logic            retire_apply;
  logic            walk_apply;

  // Retire and CQE build registers
  logic            retire_held;
  logic [7:0]      retire_held_qpn;
  logic [7:0]      retire_held_status;
  logic [7:0]      retire_held_entry;
  logic            build_valid;
  logic [7:0]      build_qpn;
  logic [7:0]      build_status;
  logic            build_in_lo;
  logic [5:0]      build_short_count;

  // Eviction
  logic            walk_active;
  logic [7:0]      walk_entry;

  // Read port of qp_oldest
  logic [7:0]      oldest_port_qpn;
  logic [7:0]      oldest_port_data;

  assign lo_count_read = op_valid & op.match & op.match_in_lo;

  always_comb begin
    next_port_entry = walk_entry;
    if (lookahead_use) begin
      next_port_entry = lookahead_entry;
    end else if (retire_held) begin
      next_port_entry = retire_held_entry;
    end
  end

  assign next_port_data = entry_next[next_port_entry];

  // --------------------------------------------------------------------------
  // Retire: the oldest entry of the QP
  // --------------------------------------------------------------------------
  logic       build_free;
  logic       retire_load;
  logic       oldest_write;
  logic [7:0] oldest_write_qpn;
  logic [7:0] oldest_write_value;

  // The u_wqe_lo read waits for a byte-count update in progress, and for a
  // cycle without a take, which may start the same chain
  assign build_free      = ~build_valid | ~rq_cqe_valid | rq_cqe_ready;
  assign retire_apply = retire_held & ~lookahead_use & ~(op_valid & op.take) & ~lo_count_read &
                        ~lo_count_write & build_free;
  // A retire of the QP applied now moves its oldest pointer, so the next
  // retire of that QP waits a cycle and takes it from the write register
  assign retire_ready = ~retire_held | (retire_apply & (retire_held_qpn != retire_qpn));
  assign retire_load      = retire_valid & retire_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_held <= 1'b0;
    end else if (retire_load) begin
      retire_held <= 1'b1;
    end else if (retire_apply) begin
      retire_held <= 1'b0;
    end
  end

  // The oldest pointer in the write register is newer than the array
  always_ff @(posedge clk) begin
    if (retire_load) begin
      retire_held_qpn    <= retire_qpn;
      retire_held_status <= retire_status;
      if (oldest_write && oldest_write_qpn == retire_qpn) begin
        retire_held_entry <= oldest_write_value;
      end else begin
        retire_held_entry <= oldest_port_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // CQE build: u_wqe_lo read, entry freed
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else if (retire_apply) begin
      build_valid <= 1'b1;
    end else if (build_free) begin
      build_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_apply) begin
      build_qpn         <= retire_held_qpn;
      build_status      <= retire_held_status;
      build_in_lo       <= entry_in_lo[retire_held_entry];
      build_short_count <= entry_short_count[retire_held_entry];
    end
  end

  // The macro's data is valid for one cycle, so it is held for the CQE
  logic    build_fresh;
  wqe_lo_t build_word;
  wqe_lo_t build_word_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_fresh <= 1'b0;
    end else begin
      build_fresh <= retire_apply;
    end
  end

  assign build_word = build_fresh ? wqe_lo_t'(lo_rdata) : build_word_held;

  logic build_word_clk;

  qpe_clock_gate u_build_word_gate (
    .clk         (clk),
    .enable      (build_fresh),
    .test_enable (scan_en),
    .gated_clk   (build_word_clk)
  );

  always_ff @(posedge build_word_clk) begin
    build_word_held <= wqe_lo_t'(lo_rdata);
  end

  // Flushed WQEs report no bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_cqe_valid <= 1'b0;
    end else if (build_valid && build_free) begin
      rq_cqe_valid <= 1'b1;
    end else if (rq_cqe_ready) begin
      rq_cqe_valid <= 1'b0;
    end
  end

  logic cqe_clk;

  qpe_clock_gate u_cqe_gate (
    .clk         (clk),
    .enable      (build_valid && build_free),
    .test_enable (scan_en),
    .gated_clk   (cqe_clk)
  );

  always_ff @(posedge cqe_clk) begin
    rq_cqe.qpn       <= build_qpn;
    rq_cqe.opcode    <= CQE_OP_RECV;
    rq_cqe.status    <= build_status;
    rq_cqe.wqe_index <= build_word.rq_index;
    rq_cqe.wr_id     <= build_word.wr_id;
    if (build_status == CQE_FLUSHED) begin
      rq_cqe.byte_count <= 32'd0;
    end else if (build_in_lo) begin
      rq_cqe.byte_count <= build_word.byte_count;
    end else begin
      rq_cqe.byte_count <= {26'd0, build_short_count} + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Eviction: a sweep of one QP a cycle finds a QP whose chain holds only
  // unmatched entries; an eviction frees the whole chain
  // --------------------------------------------------------------------------
  logic [7:0] sweep_qpn;
  logic       candidate_valid;
  logic [7:0] candidate_qpn;
  logic       candidate_touched;
  logic       candidate_busy;
  logic       evict_start;
  logic       sweep_use;
  logic       sweep_hit;

  always_comb begin
    candidate_busy = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (lane_busy_valid[stage] && lane_busy_qpn[stage] == candidate_qpn) begin
        candidate_busy = 1'b1;
      end
    end
    if ((op_valid && op.qpn == candidate_qpn) || (oldest_write && oldest_write_qpn == candidate_qpn)) begin
      candidate_busy = 1'b1;
    end
  end

  // A request being decided comes from the modify stage, which is busy
  assign candidate_touched = op_valid & (op.qpn == candidate_qpn);
  assign evict_start       = evict_request & candidate_valid & ~candidate_busy & ~walk_active &
                             ~free_valid & ~retire_load;
  assign sweep_use         = ~candidate_valid & ~retire_load & ~walk_active;

  // One read port of qp_oldest: retire, then eviction, then the sweep
  always_comb begin
    oldest_port_qpn = sweep_qpn;
    if (retire_load) begin
      oldest_port_qpn = retire_qpn;
    end else if (candidate_valid) begin
      oldest_port_qpn = candidate_qpn;
    end
  end

  assign oldest_port_data = qp_oldest[oldest_port_qpn];
  assign sweep_hit        = qp_chain_valid[sweep_qpn] & ~entry_matched[oldest_port_data] &
                            ~(op_valid & (op.qpn == sweep_qpn)) &
                            ~(oldest_write & (oldest_write_qpn == sweep_qpn));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_qpn       <= 8'd0;
      candidate_valid <= 1'b0;
    end else begin
      if (sweep_use) begin
        sweep_qpn <= sweep_qpn + 8'd1;
        if (sweep_hit) begin
          candidate_valid <= 1'b1;
        end
      end else if (evict_start || candidate_touched) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_use) begin
      candidate_qpn <= sweep_qpn;
    end
  end

  // The walk frees each entry once its read beat has landed
  logic walk_step;

  assign walk_apply = walk_active & ~lookahead_use & ~retire_held;
  assign walk_step  = walk_apply & entry_written[walk_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
    end else if (evict_start) begin
      walk_active <= 1'b1;
    end else if (walk_step && !entry_has_next[walk_entry]) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      walk_entry <= oldest_port_data;
    end else if (walk_step) begin
      walk_entry <= next_port_data;
    end
  end

  // --------------------------------------------------------------------------
  // Per-QP writes, one registered request a cycle for each 8-bit array
  // --------------------------------------------------------------------------
  // A take when the chain is empty starts it; a retire moves the oldest on.
  // Retire waits for a cycle without a take, so the two never meet.
  logic take_starts_chain;

  assign take_starts_chain = op_valid & op.take & ~qp_chain_valid[op.qpn];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_write <= 1'b0;
    end else begin
      oldest_write <= retire_apply | take_starts_chain;
    end
  end

  always_ff @(posedge clk) begin
    oldest_write_qpn   <= retire_apply ? retire_held_qpn : op.qpn;
    oldest_write_value <= retire_apply ? next_port_data : op.take_entry;
  end

  // One clock gate a QP and array, open in the cycle of that QP's write
  for (genvar qp = 0; qp < QP_COUNT; qp++) begin : g_qp_word
    logic oldest_clk;
    logic head_clk;

    qpe_clock_gate u_oldest_gate (
      .clk         (clk),
      .enable      (oldest_write && oldest_write_qpn == 8'(qp)),
      .test_enable (scan_en),
      .gated_clk   (oldest_clk)
    );

    always_ff @(posedge oldest_clk) begin
      qp_oldest[qp] <= oldest_write_value;
    end

    qpe_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (op_valid && op.head_write && op.qpn == 8'(qp)),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      qp_head[qp] <= op.head_value;
    end
  end

  // A chain that empties by a retire or an eviction counts no entry, so the
  // lane reads the context's count as 0 until it writes it again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_chain_valid <= '0;
    end else begin
      if (op_valid && op.take) begin
        qp_chain_valid[op.qpn] <= 1'b1;
      end

      if (retire_apply && !entry_has_next[retire_held_entry]) begin
        qp_chain_valid[retire_held_qpn] <= 1'b0;
      end

      if (evict_start) begin
        qp_chain_valid[candidate_qpn] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Per-entry writes
  // --------------------------------------------------------------------------
  logic take_links;

  assign take_links = op_valid & op.take & qp_chain_valid[op.qpn];
  // The lane's owner forwards only the link that is written here
  assign op_links   = take_links;

  // One clock gate an entry and write port, open in the cycle of its write
  for (genvar entry = 0; entry < WQE_ENTRIES; entry++) begin : g_entry_word
    logic next_clk;
    logic count_clk;

    qpe_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (take_links && op.take_after == 8'(entry)),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      entry_next[entry] <= op.take_entry;
    end

    qpe_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (op_valid && op.match && op.match_entry == 8'(entry)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      entry_short_count[entry] <= op.match_short;
      entry_in_lo[entry]       <= op.match_in_lo;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_has_next <= '0;
      entry_written  <= '0;
      entry_free     <= '1;
      entry_matched  <= '0;
    end else begin
      if (op_valid && op.match) begin
        entry_matched[op.match_entry] <= 1'b1;
      end
      if (take_links) begin
        entry_has_next[op.take_after] <= 1'b1;
      end
      if (op_valid && op.take) begin
        entry_has_next[op.take_entry] <= 1'b0;
        entry_written[op.take_entry]  <= 1'b0;
        entry_free[op.take_entry]     <= 1'b0;
        entry_matched[op.take_entry]  <= 1'b0;
      end

      if (fill_done) begin
        entry_written[fill_entry] <= 1'b1;
      end

      if (retire_apply) begin
        entry_free[retire_held_entry] <= 1'b1;
      end
      if (walk_step) begin
        entry_free[walk_entry] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free entry: the lowest free one, without the entry taken now
  // --------------------------------------------------------------------------
  logic [WQE_ENTRIES-1:0] free_now;
  logic                   free_found;
  logic [7:0]             free_first;

  always_comb begin
    free_now = entry_free;
    if (op_valid && op.take) begin
      free_now[op.take_entry] = 1'b0;
    end
  end

  assign {free_found, free_first} = first_set_256(free_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_found;
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= free_first;
  end

  // --------------------------------------------------------------------------
  // Byte count held in u_wqe_lo: read, then write in the next cycle
  // --------------------------------------------------------------------------
  // The macros have no bit mask, so the WR-ID and RQ index go back from the
  // read data with the byte count beside them
  logic [7:0]  lo_count_entry;
  logic [31:0] lo_count_value;
  wqe_lo_t     lo_count_word;

  assign match_busy = lo_count_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_count_write <= 1'b0;
    end else begin
      lo_count_write <= lo_count_read;
    end
  end

  logic lo_count_clk;

  qpe_clock_gate u_lo_count_gate (
    .clk         (clk),
    .enable      (lo_count_read),
    .test_enable (scan_en),
    .gated_clk   (lo_count_clk)
  );

  always_ff @(posedge lo_count_clk) begin
    lo_count_entry <= op.match_entry;
    lo_count_value <= op.match_count;
  end

  always_comb begin
    lo_count_word            = wqe_lo_t'(lo_rdata);
    lo_count_word.byte_count = lo_count_value;
  end

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------
  logic lo_taken;

  assign lo_taken   = lo_count_read | lo_count_write | retire_apply;
  assign fill_ready = ~hi_read_valid & ~lo_taken;
  assign fill_done  = fill_valid & fill_ready;

  always_comb begin
    hi_ce   = 1'b0;
    hi_we   = 1'b0;
    hi_addr = hi_read_entry;

    if (hi_read_valid) begin
      hi_ce = 1'b1;
    end else if (fill_done) begin
      hi_ce   = 1'b1;
      hi_we   = 1'b1;
      hi_addr = fill_entry;
    end
  end

  always_comb begin
    wqe_lo_t fill_word;

    fill_word          = '0;
    fill_word.wr_id    = fill_data[63:0];
    fill_word.rq_index = fill_rq_index;

    lo_ce    = 1'b0;
    lo_we    = 1'b0;
    lo_addr  = fill_entry;
    lo_wdata = fill_word;

    if (lo_count_write) begin
      lo_ce    = 1'b1;
      lo_we    = 1'b1;
      lo_addr  = lo_count_entry;
      lo_wdata = lo_count_word;
    end else if (lo_count_read) begin
      lo_ce   = 1'b1;
      lo_addr = op.match_entry;
    end else if (retire_apply) begin
      lo_ce   = 1'b1;
      lo_addr = retire_held_entry;
    end else if (fill_done) begin
      lo_ce = 1'b1;
      lo_we = 1'b1;
    end
  end

  qpe_sram_256x128 u_wqe_hi (
    .clk    (clk),
    .ce     (hi_ce),
    .we     (hi_we),
    .addr   (hi_addr),
    .wdata  (fill_data[255:128]),
    .rdata  (hi_rdata)
  );

  qpe_sram_256x128 u_wqe_lo (
    .clk    (clk),
    .ce     (lo_ce),
    .we     (lo_we),
    .addr   (lo_addr),
    .wdata  (lo_wdata),
    .rdata  (lo_rdata)
  );

  assign hi_read_data = wqe_hi_t'(hi_rdata);

  // WQE bytes 8 to 15 are reserved in host memory and reused in the cache
  logic unused_reserved;
  assign unused_reserved = ^{fill_data[127:64], build_word.reserved_112};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_take_is_free : assert property (@(posedge clk) disable iff (!rst_n)
    (op_valid && op.take) |-> entry_free[op.take_entry]);

  a_retire_has_chain : assert property (@(posedge clk) disable iff (!rst_n)
    retire_apply |-> qp_chain_valid[retire_held_qpn]);

  a_fill_not_free : assert property (@(posedge clk) disable iff (!rst_n)
    fill_done |-> !entry_free[fill_entry]);

endmodule
