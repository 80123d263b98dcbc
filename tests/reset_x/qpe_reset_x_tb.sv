// ============================================================================
// qpe_reset_x_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module qpe_reset_x_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real CFG_HALF_NS  = 1.25;
  localparam real PT_HALF_NS   = 0.5;
  localparam int  RESET_CYCLES = 4;
  localparam int  RUN_CYCLES   = 40;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic pt_clk   = 1'b0;

  // cfg_clk rises with every second core_clk edge
  initial begin
    #CORE_HALF_NS;
    forever begin
      core_clk = ~core_clk;
      #CORE_HALF_NS;
    end
  end

  initial begin
    #CORE_HALF_NS;
    forever begin
      cfg_clk = ~cfg_clk;
      #CFG_HALF_NS;
    end
  end

  initial begin
    #PT_HALF_NS;
    forever begin
      pt_clk = ~pt_clk;
      #PT_HALF_NS;
    end
  end

  // --------------------------------------------------------------------------
  // Design, idle: valids and readies low, data unknown
  // --------------------------------------------------------------------------
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic pt_rst_n   = 1'b0;

  logic          desc_ready;
  logic          desc_ort_credit;
  logic          desc_wrid_credit;
  logic          s_axil_awready;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          db_ready;
  logic          plc_cmd_valid;
  logic [127:0]  plc_cmd_data;
  logic          plc_done_ready;
  logic [3:0]    m_axi_awid;
  logic [63:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_awvalid;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_wvalid;
  logic          m_axi_bready;
  logic [3:0]    m_axi_arid;
  logic [63:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_arvalid;
  logic          m_axi_rready;
  logic [511:0]  pt_out_data;
  logic [63:0]   pt_out_ctrl;
  logic [15:0]   scan_core_out;
  logic [0:0]    scan_cfg_out;
  logic [1:0]    scan_pt_out;

  qpe u_qpe (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .pt_clk            (pt_clk),
    .pt_rst_n          (pt_rst_n),
    .desc_valid        (1'b0),
    .desc_ready        (desc_ready),
    .desc_data         ('x),
    .desc_ort_credit   (desc_ort_credit),
    .desc_wrid_credit  (desc_wrid_credit),
    .s_axil_awaddr     ('x),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      ('x),
    .s_axil_wstrb      ('x),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b0),
    .s_axil_araddr     ('x),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b0),
    .db_valid          (1'b0),
    .db_ready          (db_ready),
    .db_data           ('x),
    .plc_cmd_valid     (plc_cmd_valid),
    .plc_cmd_ready     (1'b0),
    .plc_cmd_data      (plc_cmd_data),
    .plc_done_valid    (1'b0),
    .plc_done_ready    (plc_done_ready),
    .plc_done_data     ('x),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (1'b0),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (1'b0),
    .m_axi_bid         ('x),
    .m_axi_bresp       ('x),
    .m_axi_bvalid      (1'b0),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (1'b0),
    .m_axi_rid         ('x),
    .m_axi_rdata       ('x),
    .m_axi_rresp       ('x),
    .m_axi_rlast       (1'b0),
    .m_axi_rvalid      (1'b0),
    .m_axi_rready      (m_axi_rready),
    .pt_in_data        ('x),
    .pt_in_ctrl        ('0),
    .pt_out_data       (pt_out_data),
    .pt_out_ctrl       (pt_out_ctrl),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_core_in      ('0),
    .scan_core_out     (scan_core_out),
    .scan_cfg_in       ('0),
    .scan_cfg_out      (scan_cfg_out),
    .scan_pt_in        ('0),
    .scan_pt_out       (scan_pt_out)
  );

  // --------------------------------------------------------------------------
  // Outputs under check
  // --------------------------------------------------------------------------

  // Controls must be known whenever the check is armed
  localparam int CONTROLS = 21;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "desc_ready", "desc_ort_credit", "desc_wrid_credit",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
    "db_ready", "plc_cmd_valid", "plc_done_ready",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
    "pt_out_ctrl", "scan_core_out", "scan_cfg_out", "scan_pt_out"
  };
  function automatic logic [CONTROLS-1:0] unknown_controls();
    return {
      $isunknown(scan_pt_out), $isunknown(scan_cfg_out), $isunknown(scan_core_out),
      $isunknown(pt_out_ctrl),
      $isunknown(m_axi_rready), $isunknown(m_axi_arvalid), $isunknown(m_axi_bready),
      $isunknown(m_axi_wlast), $isunknown(m_axi_wvalid), $isunknown(m_axi_awvalid),
      $isunknown(plc_done_ready), $isunknown(plc_cmd_valid), $isunknown(db_ready),
      $isunknown(s_axil_rvalid), $isunknown(s_axil_arready), $isunknown(s_axil_bvalid),
      $isunknown(s_axil_wready), $isunknown(s_axil_awready),
      $isunknown(desc_wrid_credit), $isunknown(desc_ort_credit), $isunknown(desc_ready)
    };
  endfunction

  // Data must be known only while its valid is high
  localparam int QUALIFIED = 6;
  localparam string QUALIFIED_NAMES [QUALIFIED] = '{
    "m_axi_aw{id,addr,len,size,burst} by m_axi_awvalid",
    "m_axi_w{data,strb} by m_axi_wvalid",
    "m_axi_ar{id,addr,len,size,burst} by m_axi_arvalid",
    "s_axil_bresp by s_axil_bvalid",
    "s_axil_r{data,resp} by s_axil_rvalid",
    "plc_cmd_data by plc_cmd_valid"
  };
  function automatic logic [QUALIFIED-1:0] unknown_qualified();
    return {
      plc_cmd_valid === 1'b1 && $isunknown(plc_cmd_data),
      s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}),
      s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp),
      m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}),
      m_axi_wvalid === 1'b1 && $isunknown({m_axi_wdata, m_axi_wstrb}),
      m_axi_awvalid === 1'b1 && $isunknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst})
    };
  endfunction

  // --------------------------------------------------------------------------
  // Sampling at every rising edge once armed
  // --------------------------------------------------------------------------
  logic  armed = 1'b0;
  string phase = "start";
  int    samples = 0;
  real   first_control_ns   [CONTROLS];
  string first_control_phase [CONTROLS];
  real   first_qualified_ns [QUALIFIED];

  initial begin
    foreach (first_control_ns[i]) first_control_ns[i] = -1.0;
    foreach (first_qualified_ns[i]) first_qualified_ns[i] = -1.0;
  end

  task automatic sample();
    logic [CONTROLS-1:0]  bad_control;
    logic [QUALIFIED-1:0] bad_qualified;
    if (!armed) return;
    samples++;
    bad_control   = unknown_controls();
    bad_qualified = unknown_qualified();
    for (int i = 0; i < CONTROLS; i++) begin
      if (bad_control[i] && first_control_ns[i] < 0.0) begin
        first_control_ns[i]    = $realtime;
        first_control_phase[i] = phase;
      end
    end
    for (int i = 0; i < QUALIFIED; i++) begin
      if (bad_qualified[i] && first_qualified_ns[i] < 0.0) first_qualified_ns[i] = $realtime;
    end
  endtask

  always @(posedge core_clk) sample();
  always @(posedge pt_clk) sample();

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // Hold a reset low for RESET_CYCLES rising edges of its clock
  task automatic hold_core_reset();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic hold_cfg_reset();
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic hold_pt_reset();
    pt_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge pt_clk);
    @(negedge pt_clk);
    pt_rst_n = 1'b1;
  endtask

  // From an unknown state all three resets together, then each alone.
  // The design's assertions see unknown state until the synchronized
  // resets have arrived, so they are off until the check is armed.
  initial begin
    int failed;

    $assertoff(0, u_qpe);
    phase = "all three resets";
    fork
      repeat (RESET_CYCLES) @(posedge core_clk);
      repeat (RESET_CYCLES) @(posedge cfg_clk);
      repeat (RESET_CYCLES) @(posedge pt_clk);
    join
    @(negedge core_clk);
    armed = 1'b1;
    $asserton(0, u_qpe);

    // Still in reset for a few edges under check, then released
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    pt_rst_n   = 1'b1;
    phase = "after all three resets";
    repeat (RUN_CYCLES) @(posedge core_clk);

    phase = "core_rst_n alone";
    hold_core_reset();
    phase = "after core_rst_n alone";
    repeat (RUN_CYCLES) @(posedge core_clk);

    phase = "cfg_rst_n alone";
    hold_cfg_reset();
    phase = "after cfg_rst_n alone";
    repeat (RUN_CYCLES) @(posedge core_clk);

    phase = "pt_rst_n alone";
    hold_pt_reset();
    phase = "after pt_rst_n alone";
    repeat (RUN_CYCLES) @(posedge core_clk);

    // Report
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_control_ns[i] >= 0.0) begin
        $display("FAIL  %s  unknown at %0.3f ns (%s)", CONTROL_NAMES[i], first_control_ns[i],
                 first_control_phase[i]);
        failed++;
      end else begin
        $display("pass  %s", CONTROL_NAMES[i]);
      end
    end
    for (int i = 0; i < QUALIFIED; i++) begin
      if (first_qualified_ns[i] >= 0.0) begin
        $display("FAIL  %s  unknown at %0.3f ns", QUALIFIED_NAMES[i], first_qualified_ns[i]);
        failed++;
      end else begin
        $display("pass  %s", QUALIFIED_NAMES[i]);
      end
    end
    $display("samples %0d", samples);
    $display("%0d passed, %0d failed", CONTROLS + QUALIFIED - failed, failed);
    if (failed != 0 || samples == 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
