// ============================================================================
// qpe_wqe_fetch.sv : WQE reads for the pool and the flush
// ============================================================================

module qpe_wqe_fetch
  import qpe_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Configuration
  input  logic [63:0]    rq_ring_base,
  input  logic [3:0]     rq_ring_log2,
  input  logic [63:0]    sq_ring_base,
  input  logic [3:0]     sq_ring_log2,

  // Reads to issue, one for each entry taken
  input  logic           request_valid,
  input  logic [7:0]     request_entry,
  input  logic [7:0]     request_qpn,
  input  logic [15:0]    request_index,
  output logic           request_space,

  // Send-WQE read of the flush walk; qpn and index hold until its beat
  input  logic           send_read_valid,
  output logic           send_read_ready,
  input  logic [7:0]     send_read_qpn,
  input  logic [15:0]    send_read_index,
  output logic           send_wqe_valid,
  input  logic           send_wqe_ready,
  output logic [63:0]    send_wqe_wr_id,
  output logic [1:0]     send_wqe_opcode,
  output logic           send_wqe_failed,

  // WQE reads; a marked read is the send-WQE read
  output logic           wqe_rd_req_valid,
  input  logic           wqe_rd_req_ready,
  output logic [63:0]    wqe_rd_req_addr,
  output logic [7:0]     wqe_rd_req_entry,
  output logic           wqe_rd_req_mark,
  input  logic           wqe_rd_rsp_valid,
  output logic           wqe_rd_rsp_ready,
  input  logic [7:0]     wqe_rd_rsp_entry,
  input  logic [255:0]   wqe_rd_rsp_data,
  input  logic           wqe_rd_rsp_error,
  input  logic           wqe_rd_rsp_mark,

  // Fill of the cache
  output logic           fill_valid,
  input  logic           fill_ready,
  output logic [7:0]     fill_entry,
  output logic [255:0]   fill_data,
  output logic [15:0]    fill_rq_index,

  // AXI error on a WQE read
  output logic           axi_error_valid,
  output logic [7:0]     axi_error_qpn
);

  localparam int READ_SLOTS  = 16;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [7:0]  entry;
    logic [7:0]  qpn;
    logic [15:0] index;
  } read_t;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  // Packed, since each entry loads on a gated clock of its own: an unpacked
  // array reads as a memory with a write clock an entry, which Yosys's
  // memory_map leaves
  read_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0] queue_read_pointer;
  logic [1:0] queue_write_pointer;
  logic [2:0] queue_count;
  logic       queue_pop;

  // Registered, with room for a request decided in the cycle it falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_space <= 1'b0;
    end else begin
      request_space <= (queue_count + 3'(request_valid)) <= 3'(QUEUE_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_pointer  <= '0;
      queue_write_pointer <= '0;
      queue_count         <= '0;
    end else begin
      queue_count <= queue_count + 3'(request_valid) - 3'(queue_pop);
      if (request_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic queue_clk;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_valid && queue_write_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue[slot] <= '{entry: request_entry, qpn: request_qpn, index: request_index};
    end
  end

  // --------------------------------------------------------------------------
  // Reads in flight: the pool entry names the slot on return
  // --------------------------------------------------------------------------
  logic  [READ_SLOTS-1:0] slot_valid;
  logic  [READ_SLOTS-1:0] slot_again;   // read again after an AXI error
  logic  [READ_SLOTS-1:0] slot_retried;
  read_t [READ_SLOTS-1:0] slot_read;
  logic                   slot_available;
  logic [3:0]             slot_free;
  logic                   again_valid;
  logic [3:0]             again_slot;
  logic [3:0]             slot_return;

  always_comb begin
    slot_available = 1'b0;
    slot_free      = '0;
    again_valid    = 1'b0;
    again_slot     = '0;
    for (int slot = READ_SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        slot_available = 1'b1;
        slot_free      = 4'(slot);
      end
      if (slot_again[slot]) begin
        again_valid = 1'b1;
        again_slot  = 4'(slot);
      end
    end
  end

  always_comb begin
    slot_return = '0;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      if (slot_valid[slot] && slot_read[slot].entry == wqe_rd_rsp_entry) begin
        slot_return = 4'(slot);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Send-WQE read state
  // --------------------------------------------------------------------------
  // The read needs no slot: sq_order holds its QP and index, and only one
  // is in flight
  logic send_in_flight;
  logic send_again;
  logic send_retried;

  // --------------------------------------------------------------------------
  // Read issue: a read again first, then a send-WQE read
  // --------------------------------------------------------------------------
  logic  address_valid;
  logic  issue_new;
  logic  issue_again;
  logic  issue_send;
  read_t issue_read;

  assign issue_again     = ~address_valid & again_valid;
  assign issue_send      = ~address_valid & ~again_valid & (send_again | (send_read_valid & ~send_in_flight));
  assign issue_new       = ~address_valid & ~again_valid & ~issue_send & slot_available & (queue_count != 3'd0);
  assign queue_pop       = issue_new;
  assign send_read_ready = issue_send & ~send_again;

  always_comb begin
    if (issue_send) begin
      issue_read = '{entry: 8'd0, qpn: send_read_qpn, index: send_read_index};
    end else if (issue_again) begin
      issue_read = slot_read[again_slot];
    end else begin
      issue_read = queue[queue_read_pointer];
    end
  end

  // The send ring's registers in place of the receive ring's
  logic [63:0] ring_base;
  logic [3:0]  ring_log2;
  logic [23:0] ring_slot;
  logic [15:0] index_mask;

  assign ring_base  = issue_send ? sq_ring_base : rq_ring_base;
  assign ring_log2  = issue_send ? sq_ring_log2 : rq_ring_log2;
  assign index_mask = 16'((17'd1 << ring_log2) - 17'd1);
  assign ring_slot  = (24'(issue_read.qpn) << ring_log2) | 24'(issue_read.index & index_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (issue_new || issue_again || issue_send) begin
      address_valid <= 1'b1;
    end else if (wqe_rd_req_ready) begin
      address_valid <= 1'b0;
    end
  end

  logic address_clk;

  qpe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue_new || issue_again || issue_send),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    wqe_rd_req_addr  <= ring_base + {35'd0, ring_slot, 5'd0};
    wqe_rd_req_entry <= issue_read.entry;
    wqe_rd_req_mark  <= issue_send;
  end

  assign wqe_rd_req_valid = address_valid;

  // --------------------------------------------------------------------------
  // Return
  // --------------------------------------------------------------------------
  // The first AXI error on a read sends its QP to error and reads the WQE
  // again, so the flush finds its WR-ID; a second error fills it as it is
  logic     return_fire;
  logic     return_again;
  logic     send_return_again;
  /* verilator lint_off UNUSEDSIGNAL */
  send_wqe_t send_beat;
  /* verilator lint_on UNUSEDSIGNAL */

  assign return_again      = wqe_rd_rsp_valid & ~wqe_rd_rsp_mark & wqe_rd_rsp_error & ~slot_retried[slot_return];
  assign send_return_again = wqe_rd_rsp_valid & wqe_rd_rsp_mark & wqe_rd_rsp_error & ~send_retried;
  assign fill_valid        = wqe_rd_rsp_valid & ~wqe_rd_rsp_mark & ~return_again;
  assign fill_entry        = wqe_rd_rsp_entry;
  assign fill_data         = wqe_rd_rsp_data;
  assign fill_rq_index     = slot_read[slot_return].index;
  assign return_fire       = wqe_rd_rsp_valid & wqe_rd_rsp_ready;

  always_comb begin
    if (wqe_rd_rsp_mark) begin
      wqe_rd_rsp_ready = send_return_again | send_wqe_ready;
    end else begin
      wqe_rd_rsp_ready = return_again | fill_ready;
    end
  end

  // Send-WQE beat to sq_order, straight from axi_master's data register
  assign send_beat       = send_wqe_t'(wqe_rd_rsp_data);
  assign send_wqe_valid  = wqe_rd_rsp_valid & wqe_rd_rsp_mark & ~send_return_again;
  assign send_wqe_wr_id  = send_beat.wr_id;
  assign send_wqe_opcode = send_beat.opcode;
  assign send_wqe_failed = wqe_rd_rsp_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_in_flight <= 1'b0;
      send_again     <= 1'b0;
      send_retried   <= 1'b0;
    end else begin
      if (issue_send) begin
        send_in_flight <= 1'b1;
        send_again     <= 1'b0;
        send_retried   <= send_again;
      end else if (return_fire && wqe_rd_rsp_mark) begin
        send_in_flight <= send_return_again;
        send_again     <= send_return_again;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_again   <= '0;
      slot_retried <= '0;
    end else begin
      if (return_fire && !wqe_rd_rsp_mark) begin
        slot_valid[slot_return] <= return_again;
        slot_again[slot_return] <= return_again;
        slot_retried[slot_return] <= return_again;
      end
      if (issue_again) begin
        slot_again[again_slot] <= 1'b0;
      end
      if (issue_new) begin
        slot_valid[slot_free]   <= 1'b1;
        slot_retried[slot_free] <= 1'b0;
      end
    end
  end

  // One clock gate a slot, open in the cycle in which a read takes it
  for (genvar slot = 0; slot < READ_SLOTS; slot++) begin : g_slot_read
    logic read_clk;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_new && slot_free == 4'(slot)),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      slot_read[slot] <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error_valid <= 1'b0;
    end else begin
      axi_error_valid <= return_fire & wqe_rd_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    axi_error_qpn <= wqe_rd_rsp_mark ? send_read_qpn : slot_read[slot_return].qpn;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_marked_beat_expected : assert property (@(posedge clk) disable iff (!rst_n)
    (wqe_rd_rsp_valid && wqe_rd_rsp_mark) |-> send_in_flight);

endmodule
