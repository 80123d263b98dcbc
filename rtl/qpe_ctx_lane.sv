// ============================================================================
// qpe_ctx_lane.sv : read-modify-write lane over one context SRAM
// ============================================================================

module qpe_ctx_lane
  import qpe_pkg::*;
#(
  parameter int         DEPTH          = 256,
  parameter int         WIDTH          = 64,
  parameter int         OP_WIDTH       = 130,
  parameter logic [1:0] CONTEXT_SELECT = CTX_SELECT_RQ,
  localparam int        INDEX_WIDTH    = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   sweep_done,

  // Update requests
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [INDEX_WIDTH-1:0] req_index,
  input  logic [OP_WIDTH-1:0]    req_op,
  // The update follows an undecided descriptor of its QP in the other
  // lane, and is decided only 2 cycles after that one's decision
  input  logic                   req_after_other,
  input  logic                   other_decided_valid,
  input  logic [INDEX_WIDTH-1:0] other_decided_index,

  // Read stage, for the owner's lookahead
  output logic                   read_valid,
  output logic [INDEX_WIDTH-1:0] read_index,
  output logic [OP_WIDTH-1:0]    read_op,
  output logic                   read_advance,
  // The read stage's entry as the modify stage will see it, and any move
  // of the read stage into the modify stage, configuration included
  output logic [WIDTH-1:0]       read_old,
  output logic                   stage_advance,

  // Modify stage, owner logic
  output logic                   mod_valid,
  input  logic                   mod_ready,
  output logic                   mod_present,
  output logic                   mod_taken,
  output logic [INDEX_WIDTH-1:0] mod_index,
  output logic [OP_WIDTH-1:0]    mod_op,
  output logic [WIDTH-1:0]       mod_old,
  input  logic [WIDTH-1:0]       mod_new,
  input  logic                   mod_write,

  // Configuration access, whole entry
  input  logic                   cfg_valid,
  output logic                   cfg_ready,
  input  logic                   cfg_write,
  input  logic [INDEX_WIDTH-1:0] cfg_index,
  input  logic [WIDTH-1:0]       cfg_wdata,
  output logic                   cfg_rsp_valid,
  output logic [WIDTH-1:0]       cfg_rsp_data,
  // An owner that keeps fields of the entry in flops of its own sees each
  // configuration access in the modify stage, and gives the read its fields
  output logic                   cfg_present,
  output logic                   cfg_write_fire,
  output logic [WIDTH-1:0]       cfg_write_data,
  input  logic [WIDTH-1:0]       cfg_read_mask,
  input  logic [WIDTH-1:0]       cfg_read_patch
);

  if (DEPTH != 256 || WIDTH != 64) begin : g_size_check
    $error("qpe_ctx_lane has a 256x64 context SRAM only");
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Reset sweep
  logic [INDEX_WIDTH-1:0] sweep_index;

  // Read stage: its SRAM read was issued in the previous cycle
  logic                   s1_valid;
  logic                   s1_config;
  logic [INDEX_WIDTH-1:0] s1_index;
  logic [OP_WIDTH-1:0]    s1_op;

  // Modify stage
  logic                   m_valid;
  logic                   m_config;
  logic [INDEX_WIDTH-1:0] m_index;
  logic [OP_WIDTH-1:0]    m_op;
  logic [WIDTH-1:0]       m_data;
  logic                   m_forward;

  // Waits for a decision of the other lane, by stage
  logic                   s1_wait;
  logic                   m_wait;

  // Write register
  logic                   w_valid;
  logic [INDEX_WIDTH-1:0] w_index;
  logic [WIDTH-1:0]       w_data;

  // Configuration access in flight
  logic                   cfg_busy;
  logic                   cfg_write_held;
  logic [WIDTH-1:0]       cfg_data_held;

  // SRAM port
  logic                   sram_ce;
  logic                   sram_we;
  logic [INDEX_WIDTH-1:0] sram_addr;
  logic [WIDTH-1:0]       sram_wdata;
  logic [WIDTH-1:0]       sram_rdata;

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // A request is taken only when the port has no write this cycle and the
  // read stage is empty, so at most one update waits behind the modify stage
  logic slot_free;
  logic accept_update;
  logic accept_config;
  logic accept;

  assign slot_free     = sweep_done & ~w_valid & ~s1_valid;
  assign accept_config = slot_free & cfg_valid & ~cfg_busy;
  assign accept_update = slot_free & req_valid & ~accept_config;
  assign accept        = accept_update | accept_config;

  // The caller must not derive cfg_valid from req_ready
  assign cfg_ready = slot_free & ~cfg_busy;
  assign req_ready = slot_free & ~(cfg_valid & ~cfg_busy);

  // --------------------------------------------------------------------------
  // Modify stage
  // --------------------------------------------------------------------------
  logic             fire;
  logic             write_now;
  logic [WIDTH-1:0] old_context;
  logic [WIDTH-1:0] new_context;
  logic             s1_advance;

  // One-cycle path: read register (m_data) or write register (w_data),
  // forward multiplexer with a registered select, the owner's update logic,
  // and back into the write register. Nothing else may be added to it.
  assign old_context = m_forward ? w_data : m_data;
  assign new_context = m_config ? cfg_data_held : mod_new;

  // The read stage moves only into an empty modify stage, so the owner's
  // ready reaches the write register and nothing else. An update that
  // waits for the other lane is hidden from the owner; m_wait is a flop.
  assign fire       = m_valid & ~m_wait & (m_config | mod_ready);
  assign write_now  = fire & (m_config ? cfg_write_held : mod_write);
  assign s1_advance = s1_valid & ~m_valid;

  assign mod_valid   = m_valid & ~m_config & ~m_wait;
  assign mod_present = m_valid & ~m_config;
  assign mod_taken   = fire & ~m_config;
  assign mod_index = m_index;
  assign mod_op    = m_op;
  assign mod_old   = old_context;

  assign read_valid   = s1_valid & ~s1_config;
  assign read_index   = s1_index;
  assign read_op      = s1_op;
  assign read_advance = s1_advance & ~s1_config;
  assign stage_advance = s1_advance;
  assign read_old     = (w_valid && w_index == s1_index) ? w_data : sram_rdata;

  assign cfg_present    = m_valid & m_config;
  assign cfg_write_fire = fire & m_config & cfg_write_held;
  assign cfg_write_data = cfg_data_held;

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // A waiting read stage reads its entry again every cycle, because the
  // macro's output is valid for one cycle only
  always_comb begin
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = req_index;
    sram_wdata = w_data;

    if (!sweep_done) begin
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = sweep_index;
      sram_wdata = '0;
    end else if (w_valid) begin
      sram_ce   = 1'b1;
      sram_we   = 1'b1;
      sram_addr = w_index;
    end else if (s1_valid && m_valid) begin
      sram_ce   = 1'b1;
      sram_addr = s1_index;
    end else if (accept_config) begin
      sram_ce   = 1'b1;
      sram_addr = cfg_index;
    end else if (accept_update) begin
      sram_ce   = 1'b1;
      sram_addr = req_index;
    end
  end

  if (CONTEXT_SELECT == CTX_SELECT_RQ) begin : g_rq
    qpe_sram_256x64 u_rq_ctx (
      .clk    (clk),
      .ce     (sram_ce),
      .we     (sram_we),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata)
    );
  end else if (CONTEXT_SELECT == CTX_SELECT_SQ) begin : g_sq
    qpe_sram_256x64 u_sq_ctx (
      .clk    (clk),
      .ce     (sram_ce),
      .we     (sram_we),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata)
    );
  end else begin : g_cq
    qpe_sram_256x64 u_cq_ctx (
      .clk    (clk),
      .ce     (sram_ce),
      .we     (sram_we),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata)
    );
  end

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= '0;
      sweep_done  <= 1'b0;
    end else if (!sweep_done) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == INDEX_WIDTH'(DEPTH - 1)) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (accept) begin
      s1_valid <= 1'b1;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
    end
  end

  logic accept_clk;

  qpe_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    s1_config <= accept_config;
    s1_index  <= accept_config ? cfg_index : req_index;
    s1_op     <= req_op;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else if (s1_advance) begin
      m_valid <= 1'b1;
    end else if (fire) begin
      m_valid <= 1'b0;
    end
  end

  // The read stage's data predates at most one write, the one in the write
  // register in this cycle
  logic advance_clk;

  qpe_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (s1_advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    m_config  <= s1_config;
    m_index   <= s1_index;
    m_op      <= s1_op;
    m_data    <= sram_rdata;
    m_forward <= w_valid & (w_index == s1_index);
  end

  // A wait ends 2 cycles after the other lane decides a descriptor of the
  // stage's QP: the decision is registered once by ctx_pipe and once here.
  // The decision seen in the cycle of the accept is an earlier one.
  logic s1_released;
  logic m_released;

  assign s1_released = other_decided_valid & (other_decided_index == s1_index);
  assign m_released  = other_decided_valid & (other_decided_index == m_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_wait <= 1'b0;
      m_wait  <= 1'b0;
    end else begin
      if (accept) begin
        s1_wait <= accept_update & req_after_other;
      end else begin
        s1_wait <= s1_wait & ~s1_released;
      end
      if (s1_advance) begin
        m_wait <= s1_wait & ~s1_released;
      end else begin
        m_wait <= m_wait & ~m_released;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= write_now;
    end
  end

  logic write_clk;

  qpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    w_index <= m_index;
    w_data  <= new_context;
  end

  // --------------------------------------------------------------------------
  // Configuration access
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
    end else if (accept_config) begin
      cfg_busy <= 1'b1;
    end else if (fire && m_config) begin
      cfg_busy <= 1'b0;
    end
  end

  logic config_clk;

  qpe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (accept_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_write_held <= cfg_write;
    cfg_data_held  <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= fire & m_config;
    end
  end

  logic response_clk;

  qpe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (fire && m_config),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cfg_rsp_data <= (old_context & ~cfg_read_mask) | (cfg_read_patch & cfg_read_mask);
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_no_read_during_write : assert property (@(posedge clk) disable iff (!rst_n)
    w_valid |-> !(s1_valid && m_valid));

endmodule
