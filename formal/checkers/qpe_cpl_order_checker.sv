// ============================================================================
// qpe_cpl_order_checker.sv : completion order and slot properties
// ============================================================================

module qpe_cpl_order_checker
  import qpe_pkg::*;
#(
  parameter int QPE_SLOTS = 24
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 seg_issue_valid,
  input logic                 seg_issue_ready,
  input segment_issue_t       seg_issue,
  input logic                 done_valid,
  input logic                 done_ready,
  input plc_done_t            done,
  input logic                 recv_cpl_valid,
  input logic                 recv_cpl_ready,
  input rx_completion_t       recv_cpl,
  input logic                 read_cpl_valid,
  input logic                 read_cpl_ready,
  input rx_completion_t       read_cpl,
  input logic                 rx_flush_req_valid,
  input logic                 clear_active,
  input logic [QPE_SLOTS-1:0] slot_valid
);

  // Two QPs and 8 messages each are enough for a bounded run
  localparam int QPS      = 2;
  localparam int MESSAGES = 8;

  // --------------------------------------------------------------------------
  // Reset in the first cycle
  // --------------------------------------------------------------------------
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Reference state of the offload and DMA engines
  // --------------------------------------------------------------------------
  logic [3:0] next_inbound  [QPS];
  logic       in_message    [QPS];
  logic [1:0] message_kind  [QPS];
  logic [3:0] next_complete [QPS];
  logic [1:0] segments_out  [QPS][MESSAGES];
  logic       last_issued   [QPS][MESSAGES];
  logic [1:0] kind          [QPS][MESSAGES];
  logic       failed        [QPS][MESSAGES];

  logic issue_fire;
  logic done_fire;
  logic [0:0] issue_qp;
  logic [2:0] issue_message;
  logic [0:0] done_qp;
  logic [2:0] done_message;

  assign issue_fire    = seg_issue_valid & seg_issue_ready;
  assign done_fire     = done_valid & done_ready;
  assign issue_qp      = seg_issue.qpn[0];
  assign issue_message = seg_issue.inbound[2:0];
  assign done_qp       = done.tag.qpn[0];
  assign done_message  = done.tag.inbound[2:0];

  // Completion leaving the unit
  logic           cpl_fire;
  rx_completion_t cpl;
  logic [0:0]     cpl_qp;
  logic [2:0]     cpl_message;

  assign cpl_fire    = (recv_cpl_valid & recv_cpl_ready) | (read_cpl_valid & read_cpl_ready);
  assign cpl         = recv_cpl_valid ? recv_cpl : read_cpl;
  assign cpl_qp      = cpl.qpn[0];
  assign cpl_message = next_complete[cpl_qp][2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QPS; q++) begin
        next_inbound[q]  <= '0;
        in_message[q]    <= 1'b0;
        next_complete[q] <= '0;
        for (int m = 0; m < MESSAGES; m++) begin
          segments_out[q][m] <= '0;
          last_issued[q][m]  <= 1'b0;
          failed[q][m]       <= 1'b0;
        end
      end
    end else begin
      if (issue_fire) begin
        segments_out[issue_qp][issue_message] <= segments_out[issue_qp][issue_message] + 2'd1;
        kind[issue_qp][issue_message]         <= seg_issue.kind;
        message_kind[issue_qp]                <= seg_issue.kind;
        if (seg_issue.last) begin
          last_issued[issue_qp][issue_message] <= 1'b1;
          next_inbound[issue_qp]               <= next_inbound[issue_qp] + 4'd1;
          in_message[issue_qp]                 <= 1'b0;
        end else begin
          in_message[issue_qp] <= 1'b1;
        end
      end
      if (done_fire) begin
        if (issue_fire && issue_qp == done_qp && issue_message == done_message) begin
          segments_out[done_qp][done_message] <= segments_out[done_qp][done_message];
        end else begin
          segments_out[done_qp][done_message] <= segments_out[done_qp][done_message] - 2'd1;
        end
        if (done.error) begin
          failed[done_qp][done_message] <= 1'b1;
        end
      end
      if (cpl_fire) begin
        next_complete[cpl_qp] <= next_complete[cpl_qp] + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    assume (!rx_flush_req_valid);

    // The unit loses an issue or a done during its per-QP clear after
    // reset; the context sweep holds both inputs for longer
    if (clear_active) begin
      assume (!seg_issue_valid && !done_valid);
    end

    // Segments of a QP arrive in order and a message keeps its kind
    if (seg_issue_valid) begin
      assume (seg_issue.qpn < 8'(QPS));
      assume (seg_issue.inbound == 8'(next_inbound[issue_qp]));
      assume (next_inbound[issue_qp] < 4'(MESSAGES));
      assume (seg_issue.kind == MSG_SEND || seg_issue.kind == MSG_READ_RESP);
      assume (segments_out[issue_qp][issue_message] != 2'd3);
      if (in_message[issue_qp]) begin
        assume (seg_issue.kind == message_kind[issue_qp]);
      end
    end

    // One done for each command, the last segment's done last
    if (done_valid) begin
      assume (done.tag.qpn < 8'(QPS));
      assume (done.tag.inbound < 6'(MESSAGES));
      assume (segments_out[done_qp][done_message] != 2'd0);
      assume (done.tag.kind == kind[done_qp][done_message]);
      assume (done.last == (last_issued[done_qp][done_message] && segments_out[done_qp][done_message] == 2'd1));
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  logic       placed_all;
  logic [4:0] quiet_cycles;

  always_comb begin
    placed_all = 1'b1;
    for (int q = 0; q < QPS; q++) begin
      if (in_message[q]) begin
        placed_all = 1'b0;
      end
      for (int m = 0; m < MESSAGES; m++) begin
        if (segments_out[q][m] != 2'd0) begin
          placed_all = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_issue_valid || done_valid || !recv_cpl_ready || !read_cpl_ready) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 5'd31) begin
      quiet_cycles <= quiet_cycles + 5'd1;
    end
  end

  always_comb begin
    if (rst_n && !first_cycle) begin

      // Each message completes once, in inbound order, after all its dones
      assert (!(recv_cpl_valid && read_cpl_valid));
      if (cpl_fire) begin
        assert (cpl.qpn < 8'(QPS));
        assert (next_complete[cpl_qp] < next_inbound[cpl_qp]);
        assert (last_issued[cpl_qp][cpl_message]);
        assert (segments_out[cpl_qp][cpl_message] == 2'd0);
        assert (cpl.kind == kind[cpl_qp][cpl_message]);
        if (failed[cpl_qp][cpl_message]) begin
          assert (cpl.status == CQE_PLACEMENT_ERROR);
        end
      end

      // Once everything is placed and the outputs are free, every message
      // completes and every slot is free within 12 cycles
      if (placed_all && quiet_cycles >= 5'd12) begin
        assert (next_complete[0] == next_inbound[0]);
        assert (next_complete[1] == next_inbound[1]);
        assert (slot_valid == '0);
      end
    end
  end

endmodule

bind qpe_cpl_order qpe_cpl_order_checker #(.QPE_SLOTS(QPE_SLOTS)) u_order_checker (.*);
