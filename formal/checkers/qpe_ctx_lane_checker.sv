// ============================================================================
// qpe_ctx_lane_checker.sv : lane forwarding properties, bound to qpe_ctx_lane
// ============================================================================

module qpe_ctx_lane_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        sweep_done,
  input logic [7:0]  sweep_index,
  input logic        s1_valid,
  input logic [7:0]  s1_index,
  input logic        s1_advance,
  input logic        m_valid,
  input logic [7:0]  m_index,
  input logic        m_forward,
  input logic [63:0] m_data,
  input logic        w_valid,
  input logic [7:0]  w_index,
  input logic [63:0] w_data,
  input logic [63:0] old_context,
  input logic [63:0] new_context,
  input logic        fire,
  input logic        write_now,
  input logic        sram_ce,
  input logic        sram_we,
  input logic [7:0]  sram_addr
);

  // --------------------------------------------------------------------------
  // Reset in the first cycle
  // --------------------------------------------------------------------------
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Watched entry and its latest value
  // --------------------------------------------------------------------------
  // No reset and no initial value, so the solver picks any entry
  logic [7:0] watch_index;

  always_ff @(posedge clk) begin
    watch_index <= watch_index;
  end

  logic [63:0] expected;
  logic        watch_swept;
  logic        read_last;
  logic [7:0]  read_address_last;

  // The reset sweep writes zero, then only the modify stage writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_swept <= 1'b0;
      expected    <= '0;
    end else if (!sweep_done && sweep_index == watch_index) begin
      watch_swept <= 1'b1;
      expected    <= '0;
    end else if (write_now && m_index == watch_index) begin
      expected    <= new_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= sram_ce & ~sram_we;
    end
    read_address_last <= sram_addr;
  end

  wire [63:0] stored    = g_rq.u_rq_ctx.u_macro.memory[watch_index];
  wire [63:0] read_data = g_rq.u_rq_ctx.u_macro.rd_out;

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  always_comb begin
    if (rst_n && !first_cycle) begin

      // The unit's own assertion, removed from its formal copy
      if (w_valid) begin
        assert (!(s1_valid && m_valid));
      end

      // Nothing moves during the sweep
      if (!sweep_done) begin
        assert (!w_valid && !s1_valid && !m_valid);
      end

      // The read stage moves on only with data read in the previous cycle
      if (s1_advance) begin
        assert (read_last && read_address_last == s1_index);
      end
      if (read_last && read_address_last == watch_index) begin
        assert (read_data == stored);
      end

      if (watch_swept) begin

        // An update of the watched entry sees its latest value
        if (m_valid && m_index == watch_index) begin
          assert (old_context == expected);
        end

        // Supporting invariants for the induction
        if (w_valid && w_index == watch_index) begin
          assert (w_data == expected);
        end else begin
          assert (stored == expected);
        end
        if (m_valid && m_index == watch_index) begin
          if (m_forward) begin
            assert (w_index == watch_index && w_data == expected);
          end else begin
            assert (m_data == expected);
          end
        end
      end
    end
  end

endmodule

bind qpe_ctx_lane qpe_ctx_lane_checker u_lane_checker (.*);
