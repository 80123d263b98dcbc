// ============================================================================
// qpe_error_flush.sv : QP error map, drain and flush sequence
// ============================================================================

module qpe_error_flush
  import qpe_pkg::*;
  import qpe_rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Maps
  output logic [QP_COUNT-1:0]  qp_in_error,
  output logic [QP_COUNT-1:0]  qp_flush_done,
  output logic                 qp_error_event,

  // Error events
  input  logic                 rx_error_valid,
  input  logic [7:0]           rx_error_qpn,
  input  logic                 axi_error_valid,
  input  logic [7:0]           axi_error_qpn,
  input  logic                 placement_error_valid,
  input  logic [7:0]           placement_error_qpn,
  input  logic                 cq_overflow_valid,
  input  logic [7:0]           cq_overflow_qpn,
  input  logic                 sq_protocol_error_valid,
  input  logic [7:0]           sq_protocol_error_qpn,
  input  logic                 qp_error_cmd_valid,
  input  logic [7:0]           qp_error_cmd_qpn,
  input  logic                 qp_error_cmd_restore,

  // Drain and flush of the completion path
  output logic                 rx_drain_query_valid,
  output logic [7:0]           rx_drain_query_qpn,
  input  logic                 rx_drain_idle,
  output logic                 rx_flush_req_valid,
  input  logic                 rx_flush_req_ready,
  output logic [7:0]           rx_flush_req_qpn,
  input  logic                 rx_flush_done,
  output logic                 sq_flush_req_valid,
  input  logic                 sq_flush_req_ready,
  output logic [7:0]           sq_flush_req_qpn,
  input  logic                 sq_flush_done,

  // Segments issued and not yet taken by cpl_order
  input  logic [1:0]           issue_pending,
  input  logic                 issue_taken,

  // Flush walker steps on the receive lane
  output logic                 flush_step_req_valid,
  input  logic                 flush_step_req_ready,
  output logic [7:0]           flush_step_req_qpn,
  input  logic                 flush_step_valid,
  input  logic [7:0]           flush_step_qpn,
  input  logic                 flush_step_empty
);

  // Cycles between picking a QP and the fence's count of segments still
  // to pass to cpl_order: the modify stage sees the error map by then
  localparam int FENCE_CYCLES = 4;

  // --------------------------------------------------------------------------
  // Error map
  // --------------------------------------------------------------------------
  localparam int SOURCES = 6;

  logic [SOURCES-1:0]      source_valid;
  logic [SOURCES-1:0][7:0] source_qpn;
  logic                    restore;

  assign source_valid = {qp_error_cmd_valid & ~qp_error_cmd_restore, sq_protocol_error_valid,
                         cq_overflow_valid, placement_error_valid, axi_error_valid, rx_error_valid};
  assign source_qpn   = {qp_error_cmd_qpn, sq_protocol_error_qpn,
                         cq_overflow_qpn, placement_error_qpn, axi_error_qpn, rx_error_qpn};
  assign restore      = qp_error_cmd_valid & qp_error_cmd_restore & qp_flush_done[qp_error_cmd_qpn];

  // --------------------------------------------------------------------------
  // Flush sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FLUSH_SCAN,
    FLUSH_FENCE,
    FLUSH_DRAIN,
    FLUSH_RX,
    FLUSH_SQ,
    FLUSH_WALK,
    FLUSH_STEP,
    FLUSH_DONE
  } flush_state_t;

  flush_state_t flush_state;
  logic [7:0]   flush_qpn;
  logic [3:0]   fence_count;
  logic [1:0]   fence_segments;
  logic         request_sent;

  // Lowest QP in error whose flush is not done
  logic [QP_COUNT-1:0] flush_pending;
  logic                pending_found;
  logic [7:0]          pending_first;

  assign flush_pending                  = qp_in_error & ~qp_flush_done;
  assign {pending_found, pending_first} = first_set_256(flush_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_in_error   <= '0;
      qp_flush_done <= '0;
    end else begin
      // An error in the cycle of a restore wins
      if (restore) begin
        qp_in_error[qp_error_cmd_qpn]   <= 1'b0;
        qp_flush_done[qp_error_cmd_qpn] <= 1'b0;
      end

      for (int source = 0; source < SOURCES; source++) begin
        if (source_valid[source]) begin
          qp_in_error[source_qpn[source]] <= 1'b1;
        end
      end

      if (flush_state == FLUSH_DONE) begin
        qp_flush_done[flush_qpn] <= 1'b1;
      end
    end
  end

  // Each QP that enters error is flushed once, so the event is counted when
  // the flush takes the QP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_error_event <= 1'b0;
    end else begin
      qp_error_event <= (flush_state == FLUSH_SCAN) & pending_found;
    end
  end

  // One QP at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state    <= FLUSH_SCAN;
      flush_qpn      <= 8'd0;
      fence_count    <= 4'd0;
      fence_segments <= 2'd0;
      request_sent   <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_SCAN: begin
          if (pending_found) begin
            flush_state <= FLUSH_FENCE;
            flush_qpn   <= pending_first;
            fence_count <= 4'd0;
          end
        end

        // Then every segment already in the issue queue passes on
        FLUSH_FENCE: begin
          if (fence_count != 4'(FENCE_CYCLES)) begin
            fence_count    <= fence_count + 4'd1;
            fence_segments <= issue_pending - 2'(issue_taken);
          end else if (fence_segments == 2'd0) begin
            flush_state <= FLUSH_DRAIN;
          end else if (issue_taken) begin
            fence_segments <= fence_segments - 2'd1;
          end
        end

        // Every command already issued has its placement done
        FLUSH_DRAIN: begin
          if (rx_drain_idle) begin
            flush_state  <= FLUSH_RX;
            request_sent <= 1'b0;
          end
        end

        // cpl_order has passed on every completion of the QP
        FLUSH_RX: begin
          if (rx_flush_req_valid && rx_flush_req_ready) begin
            request_sent <= 1'b1;
          end
          if (request_sent && rx_flush_done) begin
            flush_state  <= FLUSH_SQ;
            request_sent <= 1'b0;
          end
        end

        // Outstanding Reads and signalled requests complete as flushed
        FLUSH_SQ: begin
          if (sq_flush_req_valid && sq_flush_req_ready) begin
            request_sent <= 1'b1;
          end
          if (request_sent && sq_flush_done) begin
            flush_state  <= FLUSH_WALK;
            request_sent <= 1'b0;
          end
        end

        // One posted WQE a lane visit until the head meets the tail
        FLUSH_WALK: begin
          if (flush_step_req_valid && flush_step_req_ready) begin
            flush_state <= FLUSH_STEP;
          end
        end

        FLUSH_STEP: begin
          if (flush_step_valid && flush_step_qpn == flush_qpn) begin
            flush_state <= flush_step_empty ? FLUSH_DONE : FLUSH_WALK;
          end
        end

        default: begin
          flush_state <= FLUSH_SCAN;
        end
      endcase
    end
  end

  assign rx_drain_query_valid = (flush_state == FLUSH_DRAIN);
  assign rx_drain_query_qpn   = flush_qpn;
  assign rx_flush_req_valid   = (flush_state == FLUSH_RX) & ~request_sent;
  assign rx_flush_req_qpn     = flush_qpn;
  assign sq_flush_req_valid   = (flush_state == FLUSH_SQ) & ~request_sent;
  assign sq_flush_req_qpn     = flush_qpn;
  assign flush_step_req_valid = (flush_state == FLUSH_WALK);
  assign flush_step_req_qpn   = flush_qpn;

endmodule
