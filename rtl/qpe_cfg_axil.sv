// ============================================================================
// qpe_cfg_axil.sv : AXI4-Lite slave and register file
// ============================================================================

module qpe_cfg_axil
  import qpe_pkg::*;
(
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // AXI4-Lite slave, cfg_clk
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  // Configuration, core_clk
  output logic [63:0]          rq_ring_base,
  output logic [3:0]           rq_ring_log2,
  output logic [63:0]          sq_ring_base,
  output logic [3:0]           sq_ring_log2,
  output logic [63:0]          cq_ring_base,
  output logic [3:0]           cq_ring_log2,
  output logic [7:0]           prefetch_depth,

  // QP error command
  output logic                 qp_error_cmd_valid,
  output logic [7:0]           qp_error_cmd_qpn,
  output logic                 qp_error_cmd_restore,

  // Indirect context access
  output logic                 access_valid,
  input  logic                 access_ready,
  output ctx_access_t          access,
  input  logic                 access_rsp_valid,
  input  logic [63:0]          access_rsp_data,

  // Status
  input  logic [QP_COUNT-1:0]  qp_in_error,
  input  logic [QP_COUNT-1:0]  qp_flush_done,
  input  logic [EVT_COUNT-1:0] events
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Crossing between the halves
  // --------------------------------------------------------------------------
  // cfg_clk is core_clk divided by 2 with aligned rising edges, so these
  // registers cross without synchronizers on paths that the SDC times as
  // synchronous. A four-phase handshake keeps every value stable for at
  // least one whole cfg_clk period before the other side samples it.
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        core_ack;
  logic [31:0] response_data;
  logic        response_error;

  // ==========================================================================
  // cfg_clk half
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Core reset retimed into cfg_clk
  // --------------------------------------------------------------------------
  logic core_running;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_rst_n;
    end
  end

  // --------------------------------------------------------------------------
  // Held accesses
  // --------------------------------------------------------------------------
  logic        arready_q;
  logic        awready_q;
  logic        wready_q;
  logic        read_held;
  logic [11:0] read_addr;
  logic        read_interrupted;
  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_interrupted;
  logic        in_flight;
  logic        in_flight_write;
  logic        prefer_write;
  logic        r_valid;
  logic [31:0] r_data;
  logic        r_error;
  logic        b_valid;
  logic        b_error;

  logic        ar_accept;
  logic        aw_accept;
  logic        w_accept;
  logic        read_go;
  logic        write_go;
  logic        can_launch;
  logic        launch_read;
  logic        launch_write;
  logic        read_abort;
  logic        write_abort;
  logic        finish;
  logic        finish_error;
  logic        read_done;
  logic        write_done;
  logic        read_held_next;
  logic        aw_held_next;
  logic        w_held_next;

  assign ar_accept = s_axil_arvalid & arready_q;
  assign aw_accept = s_axil_awvalid & awready_q;
  assign w_accept  = s_axil_wvalid & wready_q;

  // An access held across a core reset is answered with SLVERR and never
  // reaches the register file
  assign read_go    = read_held & ~r_valid & ~in_flight;
  assign write_go   = aw_held & w_held & ~b_valid & ~in_flight;
  assign read_abort = read_go & read_interrupted;
  assign write_abort = write_go & write_interrupted;
  assign can_launch = ~core_ack & core_running;

  always_comb begin
    launch_read  = 1'b0;
    launch_write = 1'b0;

    if (can_launch) begin
      if (write_go && !write_interrupted && (prefer_write || !read_go || read_interrupted)) begin
        launch_write = 1'b1;
      end else if (read_go && !read_interrupted) begin
        launch_read = 1'b1;
      end
    end
  end

  // An access in flight ends with the core's acknowledge, or with SLVERR
  // when the core enters reset first
  assign finish       = in_flight & (core_ack | ~core_running);
  assign finish_error = ~core_ack | response_error;
  assign read_done    = read_abort | (finish & ~in_flight_write);
  assign write_done   = write_abort | (finish & in_flight_write);

  assign read_held_next = read_done ? 1'b0 : (read_held | ar_accept);
  assign aw_held_next   = write_done ? 1'b0 : (aw_held | aw_accept);
  assign w_held_next    = write_done ? 1'b0 : (w_held | w_accept);

  // Ready registers, low in either reset
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      arready_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end else begin
      arready_q <= ~read_held_next & core_rst_n;
      awready_q <= ~aw_held_next & core_rst_n;
      wready_q  <= ~w_held_next & core_rst_n;
    end
  end

  // Read address
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_held        <= 1'b0;
      read_interrupted <= 1'b0;
    end else begin
      read_held <= read_held_next;

      if (ar_accept) begin
        read_interrupted <= 1'b0;
      end else if (read_held && !core_running) begin
        read_interrupted <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_accept) begin
      read_addr <= s_axil_araddr;
    end
  end

  // Write address and data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held           <= 1'b0;
      w_held            <= 1'b0;
      write_interrupted <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;

      if (write_done) begin
        write_interrupted <= 1'b0;
      end else if ((aw_held || w_held) && !core_running) begin
        write_interrupted <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_accept) begin
      aw_addr <= s_axil_awaddr;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (w_accept) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // Request to the core half
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request         <= 1'b0;
      in_flight       <= 1'b0;
      in_flight_write <= 1'b0;
      prefer_write    <= 1'b0;
    end else if (finish) begin
      request   <= 1'b0;
      in_flight <= 1'b0;
    end else if (launch_read || launch_write) begin
      request         <= 1'b1;
      in_flight       <= 1'b1;
      in_flight_write <= launch_write;
      prefer_write    <= launch_read;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (launch_write) begin
      request_write <= 1'b1;
      request_addr  <= aw_addr;
      request_wdata <= w_data;
      request_wstrb <= w_strb;
    end else if (launch_read) begin
      request_write <= 1'b0;
      request_addr  <= read_addr;
    end
  end

  // Read response
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      r_valid <= 1'b0;
    end else if (read_done) begin
      r_valid <= 1'b1;
    end else if (s_axil_rready) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      r_data  <= '0;
      r_error <= 1'b0;
    end else if (read_abort) begin
      r_data  <= '0;
      r_error <= 1'b1;
    end else if (read_done) begin
      r_data  <= core_ack ? response_data : '0;
      r_error <= finish_error;
    end
  end

  // Write response
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      b_valid <= 1'b0;
    end else if (write_done) begin
      b_valid <= 1'b1;
    end else if (s_axil_bready) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      b_error <= 1'b0;
    end else if (write_abort) begin
      b_error <= 1'b1;
    end else if (write_done) begin
      b_error <= finish_error;
    end
  end

  // The synchronized reset masks the handshakes in the cycle in which it
  // reaches the registers
  assign s_axil_arready = arready_q & cfg_rst_n;
  assign s_axil_awready = awready_q & cfg_rst_n;
  assign s_axil_wready  = wready_q & cfg_rst_n;
  assign s_axil_rvalid  = r_valid & cfg_rst_n;
  assign s_axil_rdata   = r_data;
  assign s_axil_rresp   = r_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_bvalid  = b_valid & cfg_rst_n;
  assign s_axil_bresp   = b_error ? RESP_SLVERR : RESP_OKAY;

  // ==========================================================================
  // core_clk half
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Register storage
  // --------------------------------------------------------------------------
  logic [31:5] rq_base_lo;
  logic [31:0] rq_base_hi;
  logic [31:5] sq_base_lo;
  logic [31:0] sq_base_hi;
  logic [31:5] cq_base_lo;
  logic [31:0] cq_base_hi;
  logic [11:0] ring_log2;
  logic [7:0]  prefetch;
  logic [9:0]  ctx_index;
  logic [63:0] ctx_data;
  logic        ctx_write;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // The counters are a packed array, since each loads on a gated clock of
  // its own: an unpacked array reads as a memory with a write clock a
  // counter, which Yosys's memory_map leaves
  logic [EVT_COUNT-1:0]       events_q;
  logic [EVT_COUNT-1:0][31:0] event_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  // One clock gate a counter, open in reset and in the cycles it counts
  for (genvar counter = 0; counter < EVT_COUNT; counter++) begin : g_event_count
    logic count_clk;

    qpe_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || events_q[counter]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_rst_n) begin
        event_count[counter] <= '0;
      end else begin
        event_count[counter] <= event_count[counter] + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------
  // A request is served once, in the cycle after it is first seen. After a
  // core reset the request must first be seen low, so that one raised
  // before the reset is never served.
  logic        armed;
  logic        serve;
  logic [9:0]  word;
  logic        ctx_busy;
  logic        ctx_start;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        write_refused;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  assign serve = request & armed & ~core_ack;
  assign word  = request_addr[11:2];

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobes
  );
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[lane*8 +: 8] = strobes[lane] ? new_value[lane*8 +: 8] : old_value[lane*8 +: 8];
    end
    return merged;
  endfunction

  // Read value, map and write permission of each address
  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;

    unique casez (word)
      REG_ID[11:2]: begin
        read_value = QPE_ID;
      end
      REG_RQ_BASE_LO[11:2]: begin
        read_value = {rq_base_lo, 5'd0};
        writable   = 1'b1;
      end
      REG_RQ_BASE_HI[11:2]: begin
        read_value = rq_base_hi;
        writable   = 1'b1;
      end
      REG_SQ_BASE_LO[11:2]: begin
        read_value = {sq_base_lo, 5'd0};
        writable   = 1'b1;
      end
      REG_SQ_BASE_HI[11:2]: begin
        read_value = sq_base_hi;
        writable   = 1'b1;
      end
      REG_CQ_BASE_LO[11:2]: begin
        read_value = {cq_base_lo, 5'd0};
        writable   = 1'b1;
      end
      REG_CQ_BASE_HI[11:2]: begin
        read_value = cq_base_hi;
        writable   = 1'b1;
      end
      REG_RING_LOG2[11:2]: begin
        read_value = {20'd0, ring_log2};
        writable   = 1'b1;
      end
      REG_PREFETCH_DEPTH[11:2]: begin
        read_value = {24'd0, prefetch};
        writable   = 1'b1;
      end
      REG_QP_ERROR[11:2]: begin
        writable = 1'b1;
      end
      REG_CTX_INDEX[11:2]: begin
        read_value = {22'd0, ctx_index};
        writable   = 1'b1;
      end
      REG_CTX_DATA_LO[11:2]: begin
        read_value = ctx_data[31:0];
        writable   = 1'b1;
      end
      REG_CTX_DATA_HI[11:2]: begin
        read_value = ctx_data[63:32];
        writable   = 1'b1;
      end
      REG_CTX_COMMAND[11:2]: begin
        writable = 1'b1;
      end
      REG_CTX_STATUS[11:2]: begin
        read_value = {31'd0, ctx_busy};
      end
      {REG_COUNTER_0[11:5], 3'b???}: begin
        read_value = event_count[word[2:0]];
      end
      {REG_QP_ERROR_MAP_0[11:5], 3'b???}: begin
        read_value = qp_in_error[word[2:0]*32 +: 32];
      end
      {REG_FLUSH_DONE_0[11:5], 3'b???}: begin
        read_value = qp_flush_done[word[2:0]*32 +: 32];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // The context registers stay fixed while an indirect access runs
  assign write_refused = ~writable
                       | (ctx_busy & (word == REG_CTX_INDEX[11:2]
                                    | word == REG_CTX_DATA_LO[11:2]
                                    | word == REG_CTX_DATA_HI[11:2]
                                    | word == REG_CTX_COMMAND[11:2]));

  // --------------------------------------------------------------------------
  // Response and acknowledge
  // --------------------------------------------------------------------------
  logic unaligned;
  logic access_error;
  logic apply_write;

  assign unaligned    = request_addr[1:0] != 2'b00;
  assign access_error = unaligned | ~mapped | (request_write & write_refused);
  assign apply_write  = serve & request_write & ~access_error;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else if (serve) begin
      core_ack <= 1'b1;
    end else if (!request) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_data  <= '0;
      response_error <= 1'b0;
    end else if (serve) begin
      response_data  <= (request_write || access_error) ? 32'd0 : read_value;
      response_error <= access_error;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  logic [31:0] written;

  always_comb begin
    written = merge_bytes(read_value, request_wdata, request_wstrb);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rq_base_lo <= '0;
      rq_base_hi <= '0;
      sq_base_lo <= '0;
      sq_base_hi <= '0;
      cq_base_lo <= '0;
      cq_base_hi <= '0;
      ring_log2  <= '0;
      prefetch   <= '0;
      ctx_index  <= '0;
    end else if (apply_write) begin
      if (word == REG_RQ_BASE_LO[11:2]) begin
        rq_base_lo <= written[31:5];
      end
      if (word == REG_RQ_BASE_HI[11:2]) begin
        rq_base_hi <= written;
      end
      if (word == REG_SQ_BASE_LO[11:2]) begin
        sq_base_lo <= written[31:5];
      end
      if (word == REG_SQ_BASE_HI[11:2]) begin
        sq_base_hi <= written;
      end
      if (word == REG_CQ_BASE_LO[11:2]) begin
        cq_base_lo <= written[31:5];
      end
      if (word == REG_CQ_BASE_HI[11:2]) begin
        cq_base_hi <= written;
      end
      if (word == REG_RING_LOG2[11:2]) begin
        ring_log2 <= written[11:0];
      end
      if (word == REG_PREFETCH_DEPTH[11:2]) begin
        prefetch <= written[7:0];
      end
      if (word == REG_CTX_INDEX[11:2]) begin
        ctx_index <= written[9:0];
      end
    end
  end

  assign rq_ring_base   = {rq_base_hi, rq_base_lo, 5'd0};
  assign rq_ring_log2   = ring_log2[3:0];
  assign sq_ring_base   = {sq_base_hi, sq_base_lo, 5'd0};
  assign sq_ring_log2   = ring_log2[7:4];
  assign cq_ring_base   = {cq_base_hi, cq_base_lo, 5'd0};
  assign cq_ring_log2   = ring_log2[11:8];
  assign prefetch_depth = prefetch;

  // --------------------------------------------------------------------------
  // QP error command
  // --------------------------------------------------------------------------
  // Command registers act on every write and ignore the byte strobes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      qp_error_cmd_valid <= 1'b0;
    end else begin
      qp_error_cmd_valid <= apply_write & (word == REG_QP_ERROR[11:2]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      qp_error_cmd_qpn     <= '0;
      qp_error_cmd_restore <= 1'b0;
    end else if (apply_write && word == REG_QP_ERROR[11:2]) begin
      qp_error_cmd_qpn     <= request_wdata[7:0];
      qp_error_cmd_restore <= request_wdata[8];
    end
  end

  // --------------------------------------------------------------------------
  // Indirect context access
  // --------------------------------------------------------------------------
  // Every accepted access, read or write, returns one access_rsp_valid,
  // and the busy bit stays set until it arrives
  typedef enum logic [1:0] {
    CTX_IDLE,
    CTX_REQUEST,
    CTX_WAIT
  } ctx_state_t;

  ctx_state_t ctx_state;

  assign ctx_busy  = ctx_state != CTX_IDLE;
  assign ctx_start = apply_write & (word == REG_CTX_COMMAND[11:2]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctx_state <= CTX_IDLE;
    end else begin
      unique case (ctx_state)
        CTX_IDLE: begin
          if (ctx_start) begin
            ctx_state <= CTX_REQUEST;
          end
        end
        CTX_REQUEST: begin
          if (access_ready) begin
            ctx_state <= CTX_WAIT;
          end
        end
        CTX_WAIT: begin
          if (access_rsp_valid) begin
            ctx_state <= CTX_IDLE;
          end
        end
        default: begin
          ctx_state <= CTX_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctx_write <= 1'b0;
    end else if (ctx_start) begin
      ctx_write <= request_wdata[0];
    end
  end

  // Context data: register writes, then read results
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctx_data <= '0;
    end else if (apply_write && word == REG_CTX_DATA_LO[11:2]) begin
      ctx_data[31:0] <= written;
    end else if (apply_write && word == REG_CTX_DATA_HI[11:2]) begin
      ctx_data[63:32] <= written;
    end else if (ctx_state == CTX_WAIT && access_rsp_valid && !ctx_write) begin
      ctx_data <= access_rsp_data;
    end
  end

  assign access_valid  = ctx_state == CTX_REQUEST;
  assign access.write  = ctx_write;
  assign access.select = ctx_index[9:8];
  assign access.index  = ctx_index[7:0];
  assign access.data   = ctx_data;

endmodule
