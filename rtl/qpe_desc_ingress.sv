// ============================================================================
// qpe_desc_ingress.sv : descriptor input register with skid buffer
// ============================================================================

module qpe_desc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // To the receive path
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  logic         ready_q;
  logic         main_valid;
  logic [127:0] main_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         downstream_started;

  logic         accept;
  logic         main_free;
  logic         skid_valid_next;

  // The skid register is empty whenever desc_ready is high, so a descriptor
  // accepted while the main register stalls always has a place
  assign accept    = desc_valid & desc_ready;
  assign main_free = ~main_valid | out_ready;

  always_comb begin
    skid_valid_next = skid_valid;

    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // Main register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | accept;
    end
  end

  logic main_clk;

  qpe_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : desc_data;
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  logic skid_clk;

  qpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!main_free && accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= desc_data;
  end

  // The receive path holds out_ready low while it sweeps the contexts after
  // reset, and desc_ready stays low until it first rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      downstream_started <= 1'b0;
    end else if (out_ready) begin
      downstream_started <= 1'b1;
    end
  end

  // Registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next & (downstream_started | out_ready);
    end
  end

  // The reset masks desc_ready in the cycle in which it reaches the registers
  assign desc_ready = ready_q & rst_n;
  assign out_valid  = main_valid;
  assign out_data   = main_data;

endmodule
