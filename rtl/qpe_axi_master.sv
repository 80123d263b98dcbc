// ============================================================================
// qpe_axi_master.sv : AXI4 master for WQE reads and CQE writes
// ============================================================================

module qpe_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WQE reads
  input  logic         wqe_rd_req_valid,
  output logic         wqe_rd_req_ready,
  input  logic [63:0]  wqe_rd_req_addr,
  input  logic [7:0]   wqe_rd_req_entry,
  input  logic         wqe_rd_req_mark,
  output logic         wqe_rd_rsp_valid,
  input  logic         wqe_rd_rsp_ready,
  output logic [7:0]   wqe_rd_rsp_entry,
  output logic [255:0] wqe_rd_rsp_data,
  output logic         wqe_rd_rsp_error,
  output logic         wqe_rd_rsp_mark,

  // CQE writes
  input  logic         cqe_wr_req_valid,
  output logic         cqe_wr_req_ready,
  input  logic [63:0]  cqe_wr_req_addr,
  input  logic [255:0] cqe_wr_req_data,
  output logic         cqe_wr_rsp_valid,
  output logic         cqe_wr_rsp_error,

  // Error count pulse
  output logic         axi_error_event,

  // AXI4 write address
  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // AXI4 write data
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // AXI4 write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // AXI4 read address
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  localparam int          ID_COUNT    = 16;
  localparam logic [2:0]  SIZE_32     = 3'd5;
  localparam logic [1:0]  BURST_INCR  = 2'b01;

  // --------------------------------------------------------------------------
  // Fixed burst fields
  // --------------------------------------------------------------------------
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = SIZE_32;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = SIZE_32;
  assign m_axi_awburst = BURST_INCR;
  assign m_axi_wstrb   = '1;
  assign m_axi_wlast   = 1'b1;

  // --------------------------------------------------------------------------
  // Read IDs
  // --------------------------------------------------------------------------
  // Every read in flight holds its own ID, so the slave may return them in
  // any order. The ID stays taken until its beat has left on wqe_rd_rsp.
  // The entries are a packed array, since each loads on a gated clock of
  // its own: an unpacked array reads as a memory with a write clock an
  // entry, which Yosys's memory_map leaves.
  logic [ID_COUNT-1:0]      read_id_busy;
  logic [ID_COUNT-1:0][7:0] read_id_entry;
  logic                read_id_available;
  logic [3:0]          read_id_free;
  logic                read_issue;
  logic                read_retire;
  logic [3:0]          read_retire_id;

  always_comb begin
    read_id_available = 1'b0;
    read_id_free      = '0;

    for (int id = ID_COUNT - 1; id >= 0; id--) begin
      if (!read_id_busy[id]) begin
        read_id_available = 1'b1;
        read_id_free      = 4'(id);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_id_busy <= '0;
    end else begin
      for (int id = 0; id < ID_COUNT; id++) begin
        if (read_issue && read_id_free == 4'(id)) begin
          read_id_busy[id] <= 1'b1;
        end else if (read_retire && read_retire_id == 4'(id)) begin
          read_id_busy[id] <= 1'b0;
        end
      end
    end
  end

  for (genvar id = 0; id < ID_COUNT; id++) begin : g_read_id_entry
    logic entry_clk;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_issue && read_id_free == 4'(id)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      read_id_entry[id] <= wqe_rd_req_entry;
    end
  end

  // The one marked read in flight keeps its ID here, not in the entry table
  logic       mark_valid;
  logic [3:0] mark_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else if (read_issue && wqe_rd_req_mark) begin
      mark_valid <= 1'b1;
    end else if (read_retire && wqe_rd_rsp_mark) begin
      mark_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue && wqe_rd_req_mark) begin
      mark_id <= read_id_free;
    end
  end

  // --------------------------------------------------------------------------
  // Read address channel
  // --------------------------------------------------------------------------
  // Output register with a skid register behind it, so that the request
  // ready depends on registers only and one read can issue every cycle
  logic        ar_valid;
  logic [3:0]  ar_id;
  logic [63:0] ar_addr;
  logic        ar_skid_valid;
  logic [3:0]  ar_skid_id;
  logic [63:0] ar_skid_addr;
  logic        ar_free;

  assign wqe_rd_req_ready = rst_n & ~ar_skid_valid & read_id_available;
  assign read_issue       = wqe_rd_req_valid & wqe_rd_req_ready;
  assign ar_free          = ~ar_valid | m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid      <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (ar_free) begin
      ar_valid      <= ar_skid_valid | read_issue;
      ar_skid_valid <= 1'b0;
    end else if (read_issue) begin
      ar_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_id <= '0;
    end else if (ar_free) begin
      ar_id <= ar_skid_valid ? ar_skid_id : read_id_free;
    end
  end

  logic ar_clk;

  qpe_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_free),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= ar_skid_valid ? ar_skid_addr : wqe_rd_req_addr;
  end

  logic ar_skid_clk;

  qpe_clock_gate u_ar_skid_gate (
    .clk         (clk),
    .enable      (!ar_free && read_issue),
    .test_enable (scan_en),
    .gated_clk   (ar_skid_clk)
  );

  always_ff @(posedge ar_skid_clk) begin
    ar_skid_id   <= read_id_free;
    ar_skid_addr <= wqe_rd_req_addr;
  end

  assign m_axi_arvalid = ar_valid;
  assign m_axi_arid    = ar_id;
  assign m_axi_araddr  = ar_addr;

  // --------------------------------------------------------------------------
  // Read data channel
  // --------------------------------------------------------------------------
  // Beats land in the main register, or in the skid register when the main
  // register stalls. rready is high only while the skid register is empty.
  logic         r_ready;
  logic         r_accept;
  logic         r_main_valid;
  logic [3:0]   r_main_id;
  logic [255:0] r_main_data;
  logic         r_main_error;
  logic         r_main_stray;
  logic         r_skid_valid;
  logic [3:0]   r_skid_id;
  logic [255:0] r_skid_data;
  logic         r_skid_error;
  logic         r_skid_stray;
  logic         r_beat_stray;
  logic         r_main_free;
  logic         r_skid_valid_next;
  logic         r_beat_error;

  // EXOKAY to a normal read, or a single-beat burst without rlast, is a
  // slave fault and counts as an error like SLVERR and DECERR
  assign r_accept     = m_axi_rvalid & m_axi_rready;
  assign r_beat_error = (m_axi_rresp != 2'b00) | ~m_axi_rlast;
  assign r_main_free  = ~r_main_valid | r_main_stray | wqe_rd_rsp_ready;

  // A beat whose ID has no read in flight is dropped and counted, as a stray
  // write response is
  assign r_beat_stray = ~read_id_busy[m_axi_rid];

  always_comb begin
    r_skid_valid_next = r_skid_valid;

    if (r_main_free) begin
      r_skid_valid_next = 1'b0;
    end else if (r_accept) begin
      r_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready      <= 1'b0;
      r_main_valid <= 1'b0;
      r_skid_valid <= 1'b0;
    end else begin
      r_ready      <= ~r_skid_valid_next;
      r_skid_valid <= r_skid_valid_next;

      if (r_main_free) begin
        r_main_valid <= r_skid_valid | r_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_main_id    <= '0;
      r_main_error <= 1'b0;
      r_main_stray <= 1'b0;
    end else if (r_main_free) begin
      r_main_id    <= r_skid_valid ? r_skid_id : m_axi_rid;
      r_main_error <= r_skid_valid ? r_skid_error : r_beat_error;
      r_main_stray <= r_skid_valid ? r_skid_stray : r_beat_stray;
    end
  end

  logic r_main_clk;

  qpe_clock_gate u_r_main_gate (
    .clk         (clk),
    .enable      (r_main_free),
    .test_enable (scan_en),
    .gated_clk   (r_main_clk)
  );

  always_ff @(posedge r_main_clk) begin
    r_main_data <= r_skid_valid ? r_skid_data : m_axi_rdata;
  end

  logic r_skid_clk;

  qpe_clock_gate u_r_skid_gate (
    .clk         (clk),
    .enable      (!r_main_free && r_accept),
    .test_enable (scan_en),
    .gated_clk   (r_skid_clk)
  );

  always_ff @(posedge r_skid_clk) begin
    r_skid_id    <= m_axi_rid;
    r_skid_data  <= m_axi_rdata;
    r_skid_error <= r_beat_error;
    r_skid_stray <= r_beat_stray;
  end

  assign m_axi_rready     = r_ready & rst_n;
  assign wqe_rd_rsp_valid = r_main_valid & ~r_main_stray;
  assign wqe_rd_rsp_entry = read_id_entry[r_main_id];
  assign wqe_rd_rsp_data  = r_main_data;
  assign wqe_rd_rsp_error = r_main_error;
  assign wqe_rd_rsp_mark  = mark_valid & (mark_id == r_main_id);
  assign read_retire      = wqe_rd_rsp_valid & wqe_rd_rsp_ready;
  assign read_retire_id   = r_main_id;

  // --------------------------------------------------------------------------
  // Write IDs
  // --------------------------------------------------------------------------
  // Writes take IDs in turn, up to 16 in flight, and each B response frees
  // the ID it names
  logic [ID_COUNT-1:0] write_id_busy;
  logic [3:0]          write_id_next;
  logic                write_issue;
  logic                b_valid;
  logic [3:0]          b_id;
  logic [1:0]          b_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_id_busy <= '0;
      write_id_next <= '0;
    end else begin
      for (int id = 0; id < ID_COUNT; id++) begin
        if (write_issue && write_id_next == 4'(id)) begin
          write_id_busy[id] <= 1'b1;
        end else if (b_valid && b_id == 4'(id)) begin
          write_id_busy[id] <= 1'b0;
        end
      end

      if (write_issue) begin
        write_id_next <= write_id_next + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write address and data channels
  // --------------------------------------------------------------------------
  // A CQE is taken only when both output registers are empty, so the ready
  // depends on registers only. With awready and wready high this gives one
  // CQE every 2 cycles.
  logic         aw_valid;
  logic [3:0]   aw_id;
  logic [63:0]  aw_addr;
  logic         w_valid;
  logic [255:0] w_data;

  assign cqe_wr_req_ready = rst_n & ~aw_valid & ~w_valid & ~write_id_busy[write_id_next];
  assign write_issue      = cqe_wr_req_valid & cqe_wr_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
    end else begin
      if (write_issue) begin
        aw_valid <= 1'b1;
      end else if (m_axi_awready) begin
        aw_valid <= 1'b0;
      end

      if (write_issue) begin
        w_valid <= 1'b1;
      end else if (m_axi_wready) begin
        w_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_id <= '0;
    end else if (write_issue) begin
      aw_id <= write_id_next;
    end
  end

  logic write_clk;

  qpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    aw_addr <= cqe_wr_req_addr;
    w_data  <= cqe_wr_req_data;
  end

  assign m_axi_awvalid = aw_valid;
  assign m_axi_awid    = aw_id;
  assign m_axi_awaddr  = aw_addr;
  assign m_axi_wvalid  = w_valid;
  assign m_axi_wdata   = w_data;

  // --------------------------------------------------------------------------
  // Write response channel
  // --------------------------------------------------------------------------
  // B responses are only counted, so bready stays high out of reset
  logic b_ready;
  logic b_unexpected;
  logic b_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      b_ready <= 1'b1;
      b_valid <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id   <= m_axi_bid;
    b_resp <= m_axi_bresp;
  end

  // A response for an ID with no write in flight is a slave fault, and so
  // is EXOKAY to a normal write. The first is only counted: it frees no
  // staged CQE and counts no CQE written.
  assign b_unexpected = ~write_id_busy[b_id];
  assign b_error      = (b_resp != 2'b00) | b_unexpected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_wr_rsp_valid <= 1'b0;
      cqe_wr_rsp_error <= 1'b0;
    end else begin
      cqe_wr_rsp_valid <= b_valid & ~b_unexpected;
      cqe_wr_rsp_error <= b_valid & b_error;
    end
  end

  assign m_axi_bready = b_ready & rst_n;

  // --------------------------------------------------------------------------
  // Error events
  // --------------------------------------------------------------------------
  // A read error and a write error can meet in one cycle. The second waits
  // in a small count, so that every error gives one pulse.
  logic       read_error_seen;
  logic       write_error_seen;
  logic [2:0] errors_pending;
  logic [3:0] errors_total;

  assign read_error_seen  = (read_retire & r_main_error) | (r_main_valid & r_main_stray);
  assign write_error_seen = b_valid & b_error;
  assign errors_total     = {1'b0, errors_pending} + 4'(read_error_seen) + 4'(write_error_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error_event <= 1'b0;
      errors_pending  <= '0;
    end else begin
      axi_error_event <= errors_total != '0;

      if (errors_total == '0) begin
        errors_pending <= '0;
      end else if (errors_total > 4'd8) begin
        errors_pending <= 3'd7;
      end else begin
        errors_pending <= 3'(errors_total - 4'd1);
      end
    end
  end

endmodule
