// ============================================================================
// qpe_wqe_cache.sv : receive-WQE pool, chains and cache macros
// ============================================================================

module qpe_wqe_cache
  import qpe_pkg::*;
  import qpe_rx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Pool state
  output logic [QP_COUNT-1:0][7:0]         qp_head,
  output logic [QP_COUNT-1:0][7:0]         qp_oldest,
  output logic [QP_COUNT-1:0][7:0]         qp_newest,
  output logic [QP_COUNT-1:0][7:0]         qp_unmatched,
  output logic [WQE_ENTRIES-1:0][7:0]      entry_next,
  output logic [WQE_ENTRIES-1:0]           entry_written,
  output logic [7:0]                       free_head,
  output logic                             free_valid,

  // Match read of u_wqe_hi, data unregistered in the next cycle
  input  logic                             hi_read_valid,
  input  logic [7:0]                       hi_read_entry,
  output wqe_hi_t                          hi_read_data,

  // Match: the QP's head entry becomes matched
  input  logic                             match_valid,
  input  logic [7:0]                       match_qpn,
  input  logic                             match_single,
  input  logic [31:0]                      match_byte_count,
  output logic                             match_busy,

  // Take: an entry joins the QP's chain as its newest
  input  logic                             take_valid,
  output logic                             take_ready,
  input  logic [7:0]                       take_qpn,
  input  logic                             take_evicted,
  input  logic [7:0]                       take_entry,

  // Evict: the QP's newest entry leaves its chain
  input  logic                             evict_valid,
  output logic                             evict_ready,
  input  logic [7:0]                       evict_qpn,
  input  logic [7:0]                       evict_predecessor,
  input  logic                             evict_predecessor_valid,
  input  logic                             evict_pending,
  output logic                             evicted_valid,
  output logic [7:0]                       evicted_entry,

  // Fill from a WQE read beat
  input  logic                             fill_valid,
  output logic                             fill_ready,
  input  logic [7:0]                       fill_entry,
  input  logic [255:0]                     fill_data,
  input  logic [15:0]                      fill_rq_index,

  // Retire: the QP's oldest entry completes and is freed
  input  logic                             retire_valid,
  output logic                             retire_ready,
  input  logic [7:0]                       retire_qpn,
  input  logic [7:0]                       retire_status,
  output logic                             rq_cqe_valid,
  input  logic                             rq_cqe_ready,
  output cqe_request_t                     rq_cqe
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [QP_COUNT-1:0]            qp_chain_valid;
  logic [7:0]                     free_tail;
  logic [8:0]                     free_count;
  logic [WQE_ENTRIES-1:0][13:0]   entry_byte_count;
  logic [WQE_ENTRIES-1:0]         entry_multi;

  // Multi-segment byte count: read, capture, write of u_wqe_lo
  typedef enum logic [1:0] {
    BYTE_COUNT_IDLE,
    BYTE_COUNT_CAPTURE,
    BYTE_COUNT_WRITE
  } byte_count_state_t;

  byte_count_state_t              byte_count_state;
  logic [7:0]                     byte_count_entry;
  logic [31:0]                    byte_count_value;
  wqe_lo_t                        byte_count_word;

  // Retire pipeline: read issued, data captured, CQE out
  logic                           retire_read_valid;
  logic [7:0]                     retire_read_entry;
  logic [7:0]                     retire_read_qpn;
  logic [7:0]                     retire_read_status;
  logic                           retire_data_valid;
  logic [7:0]                     retire_data_entry;
  logic [7:0]                     retire_data_qpn;
  logic [7:0]                     retire_data_status;
  wqe_lo_t                        retire_data_word;

  // Macro ports
  logic                           hi_ce;
  logic                           hi_we;
  logic [7:0]                     hi_addr;
  logic [127:0]                   hi_wdata;
  logic [127:0]                   hi_rdata;
  logic                           lo_ce;
  logic                           lo_we;
  logic [7:0]                     lo_addr;
  logic [127:0]                   lo_wdata;
  logic [127:0]                   lo_rdata;

  // --------------------------------------------------------------------------
  // Pool operations, one a cycle
  // --------------------------------------------------------------------------
  logic       byte_count_read;
  logic       lo_taken;
  logic       retire_fire;
  logic       take_fire;
  logic       evict_fire;
  logic       fill_fire;
  logic       cqe_free;
  logic [7:0] match_entry;
  logic [7:0] retire_entry;
  logic [7:0] evict_entry;

  assign match_entry  = qp_head[match_qpn];
  assign retire_entry = qp_oldest[retire_qpn];
  assign evict_entry  = qp_newest[evict_qpn];

  // The byte-count read and write take u_wqe_lo before fill and retire
  assign byte_count_read = match_valid & ~match_single;
  assign lo_taken        = byte_count_read | (byte_count_state == BYTE_COUNT_WRITE);
  assign match_busy      = byte_count_read | (byte_count_state == BYTE_COUNT_CAPTURE);

  assign evict_ready = ~match_valid;
  assign evict_fire  = evict_valid & evict_ready;

  // Retire stops while a byte count is being written, so a CQE never reads
  // a word that is still changing, and while an eviction is pending, so the
  // two never change one chain in the same cycle. The fetch unit never asks
  // for a take and an eviction together.
  assign cqe_free     = ~retire_data_valid | ~rq_cqe_valid | rq_cqe_ready;
  assign retire_ready = ~match_valid & ~evict_pending & ~lo_taken &
                        (byte_count_state == BYTE_COUNT_IDLE) &
                        ~retire_read_valid & cqe_free;
  assign retire_fire  = retire_valid & retire_ready;

  assign take_ready = ~match_valid & ~retire_valid;
  assign take_fire  = take_valid & take_ready;

  // A match read of u_wqe_hi comes from the lane's accept and always wins
  assign fill_ready = ~hi_read_valid & ~lo_taken & ~retire_fire;
  assign fill_fire  = fill_valid & fill_ready;

  assign free_valid = (free_count != 9'd0);

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_unmatched   <= '0;
      qp_chain_valid <= '0;
    end else begin
      if (match_valid) begin
        qp_unmatched[match_qpn] <= qp_unmatched[match_qpn] - 8'd1;
      end

      if (take_fire) begin
        qp_unmatched[take_qpn]   <= qp_unmatched[take_qpn] + 8'd1;
        qp_chain_valid[take_qpn] <= 1'b1;
      end

      if (evict_fire) begin
        qp_unmatched[evict_qpn] <= qp_unmatched[evict_qpn] - 8'd1;
        if (!evict_predecessor_valid) begin
          qp_chain_valid[evict_qpn] <= 1'b0;
        end
      end

      if (retire_fire && retire_entry == qp_newest[retire_qpn]) begin
        qp_chain_valid[retire_qpn] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      qp_head[match_qpn] <= entry_next[match_entry];
    end

    if (take_fire) begin
      qp_newest[take_qpn] <= take_entry;
      if (qp_unmatched[take_qpn] == 8'd0) begin
        qp_head[take_qpn] <= take_entry;
      end
      if (!qp_chain_valid[take_qpn]) begin
        qp_oldest[take_qpn] <= take_entry;
      end
    end

    if (evict_fire) begin
      qp_newest[evict_qpn] <= evict_predecessor;
    end

    if (retire_fire) begin
      qp_oldest[retire_qpn] <= entry_next[retire_entry];
    end
  end

  // --------------------------------------------------------------------------
  // Next pointers and free list
  // --------------------------------------------------------------------------

  // Free entries are chained through the same next pointers, 0 to 255 after
  // reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < WQE_ENTRIES; entry++) begin
        entry_next[entry] <= 8'(entry + 1);
      end
    end else begin
      if (take_fire && qp_chain_valid[take_qpn]) begin
        entry_next[qp_newest[take_qpn]] <= take_entry;
      end

      if (retire_fire && free_count != 9'd0) begin
        entry_next[free_tail] <= retire_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head  <= 8'd0;
      free_tail  <= 8'(WQE_ENTRIES - 1);
      free_count <= 9'(WQE_ENTRIES);
    end else begin
      if (take_fire && !take_evicted) begin
        free_head  <= entry_next[free_head];
        free_count <= free_count - 9'd1;
      end

      if (retire_fire) begin
        free_tail  <= retire_entry;
        free_count <= free_count + 9'd1;
        if (free_count == 9'd0) begin
          free_head <= retire_entry;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry flags and single-segment byte counts
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_written <= '0;
    end else begin
      if (take_fire) begin
        entry_written[take_entry] <= 1'b0;
      end

      if (fill_fire) begin
        entry_written[fill_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      entry_multi[match_entry] <= ~match_single;
      if (match_single) begin
        entry_byte_count[match_entry] <= match_byte_count[13:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evicted_valid <= 1'b0;
    end else begin
      evicted_valid <= evict_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_fire) begin
      evicted_entry <= evict_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Multi-segment byte count
  // --------------------------------------------------------------------------

  // The macros have no bit mask, so the WR-ID is read back and written again
  // with the byte count beside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_count_state <= BYTE_COUNT_IDLE;
    end else begin
      case (byte_count_state)
        BYTE_COUNT_IDLE: begin
          if (byte_count_read) begin
            byte_count_state <= BYTE_COUNT_CAPTURE;
          end
        end
        BYTE_COUNT_CAPTURE: begin
          byte_count_state <= BYTE_COUNT_WRITE;
        end
        default: begin
          byte_count_state <= BYTE_COUNT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (byte_count_read) begin
      byte_count_entry <= match_entry;
      byte_count_value <= match_byte_count;
    end

    if (byte_count_state == BYTE_COUNT_CAPTURE) begin
      byte_count_word            <= wqe_lo_t'(lo_rdata);
      byte_count_word.byte_count <= byte_count_value;
    end
  end

  // --------------------------------------------------------------------------
  // Retire pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_read_valid <= 1'b0;
      retire_data_valid <= 1'b0;
      rq_cqe_valid      <= 1'b0;
    end else begin
      retire_read_valid <= retire_fire;

      if (retire_read_valid) begin
        retire_data_valid <= 1'b1;
      end else if (!rq_cqe_valid || rq_cqe_ready) begin
        retire_data_valid <= 1'b0;
      end

      if (retire_data_valid && (!rq_cqe_valid || rq_cqe_ready)) begin
        rq_cqe_valid <= 1'b1;
      end else if (rq_cqe_ready) begin
        rq_cqe_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_fire) begin
      retire_read_entry  <= retire_entry;
      retire_read_qpn    <= retire_qpn;
      retire_read_status <= retire_status;
    end

    if (retire_read_valid) begin
      retire_data_entry  <= retire_read_entry;
      retire_data_qpn    <= retire_read_qpn;
      retire_data_status <= retire_read_status;
      retire_data_word   <= wqe_lo_t'(lo_rdata);
    end
  end

  // Flushed WQEs report no bytes
  always_ff @(posedge clk) begin
    if (retire_data_valid && (!rq_cqe_valid || rq_cqe_ready)) begin
      rq_cqe.qpn       <= retire_data_qpn;
      rq_cqe.opcode    <= CQE_OP_RECV;
      rq_cqe.status    <= retire_data_status;
      rq_cqe.wqe_index <= retire_data_word.rq_index;
      rq_cqe.wr_id     <= retire_data_word.wr_id;
      if (retire_data_status == CQE_FLUSHED) begin
        rq_cqe.byte_count <= 32'd0;
      end else if (entry_multi[retire_data_entry]) begin
        rq_cqe.byte_count <= retire_data_word.byte_count;
      end else begin
        rq_cqe.byte_count <= {18'd0, entry_byte_count[retire_data_entry]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------
  always_comb begin
    hi_ce    = 1'b0;
    hi_we    = 1'b0;
    hi_addr  = hi_read_entry;
    hi_wdata = fill_data[255:128];

    if (hi_read_valid) begin
      hi_ce = 1'b1;
    end else if (fill_fire) begin
      hi_ce   = 1'b1;
      hi_we   = 1'b1;
      hi_addr = fill_entry;
    end
  end

  always_comb begin
    wqe_lo_t fill_word;

    fill_word              = '0;
    fill_word.wr_id        = fill_data[63:0];
    fill_word.rq_index     = fill_rq_index;

    lo_ce    = 1'b0;
    lo_we    = 1'b0;
    lo_addr  = retire_entry;
    lo_wdata = fill_word;

    if (byte_count_state == BYTE_COUNT_WRITE) begin
      lo_ce    = 1'b1;
      lo_we    = 1'b1;
      lo_addr  = byte_count_entry;
      lo_wdata = byte_count_word;
    end else if (byte_count_read) begin
      lo_ce   = 1'b1;
      lo_addr = match_entry;
    end else if (retire_fire) begin
      lo_ce   = 1'b1;
      lo_addr = retire_entry;
    end else if (fill_fire) begin
      lo_ce   = 1'b1;
      lo_we   = 1'b1;
      lo_addr = fill_entry;
    end
  end

  qpe_sram_256x128 u_wqe_hi (
    .clk    (clk),
    .ce     (hi_ce),
    .we     (hi_we),
    .addr   (hi_addr),
    .wdata  (hi_wdata),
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
  assign unused_reserved = ^{fill_data[127:64], retire_data_word.reserved_112};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_take_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(take_valid && evict_valid));

  a_take_from_free_list : assert property (@(posedge clk) disable iff (!rst_n)
    (take_fire && !take_evicted) |-> (free_valid && take_entry == free_head));

  a_retire_has_entry : assert property (@(posedge clk) disable iff (!rst_n)
    retire_fire |-> qp_chain_valid[retire_qpn]);

  a_match_has_entry : assert property (@(posedge clk) disable iff (!rst_n)
    match_valid |-> (qp_unmatched[match_qpn] != 8'd0));

endmodule
