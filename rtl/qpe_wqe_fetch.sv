// ============================================================================
// qpe_wqe_fetch.sv : receive-WQE reads for pool entries taken
// ============================================================================

module qpe_wqe_fetch
  import qpe_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Configuration
  input  logic [63:0]    rq_ring_base,
  input  logic [3:0]     rq_ring_log2,

  // Reads to issue, one for each entry taken
  input  logic           request_valid,
  input  logic [7:0]     request_entry,
  input  logic [7:0]     request_qpn,
  input  logic [15:0]    request_index,
  output logic           request_space,

  // WQE reads
  output logic           wqe_rd_req_valid,
  input  logic           wqe_rd_req_ready,
  output logic [63:0]    wqe_rd_req_addr,
  output logic [7:0]     wqe_rd_req_entry,
  input  logic           wqe_rd_rsp_valid,
  output logic           wqe_rd_rsp_ready,
  input  logic [7:0]     wqe_rd_rsp_entry,
  input  logic [255:0]   wqe_rd_rsp_data,
  input  logic           wqe_rd_rsp_error,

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
  read_t      queue [QUEUE_DEPTH];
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

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue[queue_write_pointer] <= '{entry: request_entry, qpn: request_qpn, index: request_index};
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
  // Read issue: a read again first
  // --------------------------------------------------------------------------
  logic  address_valid;
  logic  issue_new;
  logic  issue_again;
  read_t issue_read;

  assign issue_again = ~address_valid & again_valid;
  assign issue_new   = ~address_valid & ~again_valid & slot_available & (queue_count != 3'd0);
  assign queue_pop   = issue_new;
  assign issue_read  = issue_again ? slot_read[again_slot] : queue[queue_read_pointer];

  logic [23:0] ring_slot;
  logic [15:0] index_mask;

  assign index_mask = 16'((17'd1 << rq_ring_log2) - 17'd1);
  assign ring_slot  = (24'(issue_read.qpn) << rq_ring_log2) | 24'(issue_read.index & index_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (issue_new || issue_again) begin
      address_valid <= 1'b1;
    end else if (wqe_rd_req_ready) begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_new || issue_again) begin
      wqe_rd_req_addr  <= rq_ring_base + {35'd0, ring_slot, 5'd0};
      wqe_rd_req_entry <= issue_read.entry;
    end
  end

  assign wqe_rd_req_valid = address_valid;

  // --------------------------------------------------------------------------
  // Return
  // --------------------------------------------------------------------------
  // The first AXI error on a read sends its QP to error and reads the WQE
  // again, so the flush finds its WR-ID; a second error fills it as it is
  logic return_fire;
  logic return_again;

  assign return_again     = wqe_rd_rsp_valid & wqe_rd_rsp_error & ~slot_retried[slot_return];
  assign fill_valid       = wqe_rd_rsp_valid & ~return_again;
  assign fill_entry       = wqe_rd_rsp_entry;
  assign fill_data        = wqe_rd_rsp_data;
  assign fill_rq_index    = slot_read[slot_return].index;
  assign wqe_rd_rsp_ready = return_again | fill_ready;
  assign return_fire      = wqe_rd_rsp_valid & wqe_rd_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_again   <= '0;
      slot_retried <= '0;
    end else begin
      if (return_fire) begin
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

  always_ff @(posedge clk) begin
    if (issue_new) begin
      slot_read[slot_free] <= issue_read;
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
    axi_error_qpn <= slot_read[slot_return].qpn;
  end

endmodule
