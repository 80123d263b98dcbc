// ============================================================================
// qpe_scan_shift_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module qpe_scan_shift_tb;

  localparam int CORE_CHAINS  = 16;
  localparam int CFG_CHAINS   = 1;
  localparam int PT_CHAINS    = 2;
  localparam int CHAINS       = CORE_CHAINS + CFG_CHAINS + PT_CHAINS;
  localparam int STREAM_BITS  = 512;
  localparam real SHIFT_NS    = 10.0;

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------
  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];
  bit chain_listed   [CHAINS];
  int longest;

  // Row order: core 0..15, cfg 0, pt 0..1
  function automatic int row_of(string group, int index);
    if (group == "scan_core") return index;
    if (group == "scan_cfg")  return CORE_CHAINS + index;
    if (group == "scan_pt")   return CORE_CHAINS + CFG_CHAINS + index;
    return -1;
  endfunction

  function automatic string name_of(int row);
    if (row < CORE_CHAINS) return $sformatf("scan_core[%0d]", row);
    if (row < CORE_CHAINS + CFG_CHAINS) return $sformatf("scan_cfg[%0d]", row - CORE_CHAINS);
    return $sformatf("scan_pt[%0d]", row - CORE_CHAINS - CFG_CHAINS);
  endfunction

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Walking one, walking zero, alternating, pairs, then random
  bit stream [CHAINS][STREAM_BITS];

  function automatic void make_streams();
    for (int row = 0; row < CHAINS; row++) begin
      automatic logic [31:0] lfsr = 32'h1234_5678 ^ (row * 32'h9e37_79b9);
      for (int k = 0; k < STREAM_BITS; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (k < 64)       stream[row][k] = (k == 7 + row);
        else if (k < 128) stream[row][k] = (k != 71 + row);
        else if (k < 192) stream[row][k] = k[0];
        else if (k < 256) stream[row][k] = k[1];
        else              stream[row][k] = lfsr[0];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic pt_clk   = 1'b0;
  logic [CORE_CHAINS-1:0] scan_core_in  = '0;
  logic [CFG_CHAINS-1:0]  scan_cfg_in   = '0;
  logic [PT_CHAINS-1:0]   scan_pt_in    = '0;
  wire  [CORE_CHAINS-1:0] scan_core_out;
  wire  [CFG_CHAINS-1:0]  scan_cfg_out;
  wire  [PT_CHAINS-1:0]   scan_pt_out;

  qpe u_qpe (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (1'b1),
    .pt_clk          (pt_clk),
    .pt_rst_n        (1'b1),
    .desc_valid      (1'b0),
    .desc_data       ('0),
    .s_axil_awaddr   ('0),
    .s_axil_awvalid  (1'b0),
    .s_axil_wdata    ('0),
    .s_axil_wstrb    ('0),
    .s_axil_wvalid   (1'b0),
    .s_axil_bready   (1'b0),
    .s_axil_araddr   ('0),
    .s_axil_arvalid  (1'b0),
    .s_axil_rready   (1'b0),
    .db_valid        (1'b0),
    .db_data         ('0),
    .plc_cmd_ready   (1'b0),
    .plc_done_valid  (1'b0),
    .plc_done_data   ('0),
    .m_axi_awready   (1'b0),
    .m_axi_wready    (1'b0),
    .m_axi_bid       ('0),
    .m_axi_bresp     ('0),
    .m_axi_bvalid    (1'b0),
    .m_axi_arready   (1'b0),
    .m_axi_rid       ('0),
    .m_axi_rdata     ('0),
    .m_axi_rresp     ('0),
    .m_axi_rlast     (1'b0),
    .m_axi_rvalid    (1'b0),
    .pt_in_data      ('0),
    .pt_in_ctrl      ('0),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_core_in    (scan_core_in),
    .scan_core_out   (scan_core_out),
    .scan_cfg_in     (scan_cfg_in),
    .scan_cfg_out    (scan_cfg_out),
    .scan_pt_in      (scan_pt_in),
    .scan_pt_out     (scan_pt_out)
  );

  // Every clock shifts at 10 ns, rising edges aligned
  always #(SHIFT_NS / 2) core_clk = ~core_clk;
  always #(SHIFT_NS / 2) cfg_clk  = ~cfg_clk;
  always #(SHIFT_NS / 2) pt_clk   = ~pt_clk;

  function automatic logic scan_out_bit(int row);
    if (row < CORE_CHAINS) return scan_core_out[row];
    if (row < CORE_CHAINS + CFG_CHAINS) return scan_cfg_out[row - CORE_CHAINS];
    return scan_pt_out[row - CORE_CHAINS - CFG_CHAINS];
  endfunction

  function automatic void drive_scan_in(int row, bit value);
    if (row < CORE_CHAINS) scan_core_in[row] = value;
    else if (row < CORE_CHAINS + CFG_CHAINS) scan_cfg_in[row - CORE_CHAINS] = value;
    else scan_pt_in[row - CORE_CHAINS - CFG_CHAINS] = value;
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    string table_file;
    int    file;
    string group;
    int    index;
    int    length;
    int    inverted;
    int    failed_chains;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", table_file);
    end
    longest = 0;
    while ($fscanf(file, "%s %d %d %d", group, index, length, inverted) == 4) begin
      automatic int row = row_of(group, index);
      if (row < 0 || row >= CHAINS || length < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: bad table row %s %0d %0d", group, index, length);
      end
      chain_length[row]   = length;
      chain_inverted[row] = inverted[0];
      chain_listed[row]   = 1'b1;
      if (length > longest) longest = length;
    end
    $fclose(file);
    make_streams();

    // Clocks rise at 5 ns and every 10 ns after. Bit k goes in 1 ns past
    // the edge before edge k; the output read then carries bit k - length.
    #1;
    for (int k = 0; k < longest + STREAM_BITS; k++) begin
      for (int row = 0; row < CHAINS; row++) begin
        automatic int sent = k - chain_length[row];
        if (chain_listed[row] && sent >= 0 && sent < STREAM_BITS) begin
          automatic logic expected = stream[row][sent] ^ chain_inverted[row];
          automatic logic seen     = scan_out_bit(row);
          compared[row]++;
          if (seen !== expected) begin
            if (mismatches[row] == 0) first_bad[row] = sent;
            mismatches[row]++;
          end
        end
        drive_scan_in(row, (k < STREAM_BITS) ? stream[row][k] : 1'b0);
      end
      #(SHIFT_NS);
    end

    // Report
    failed_chains = 0;
    for (int row = 0; row < CHAINS; row++) begin
      if (!chain_listed[row]) begin
        $display("FAIL  %s  not in the chain table", name_of(row));
        failed_chains++;
      end else if (mismatches[row] != 0 || compared[row] != STREAM_BITS) begin
        $display("FAIL  %s  length %0d  inverted %0d  compared %0d  mismatches %0d  first at bit %0d",
                 name_of(row), chain_length[row], chain_inverted[row], compared[row],
                 mismatches[row], first_bad[row]);
        failed_chains++;
      end else begin
        $display("pass  %s  length %0d  inverted %0d  compared %0d",
                 name_of(row), chain_length[row], chain_inverted[row], compared[row]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
