// ============================================================================
// qpe_cpl_path.sv : completion path: reorder, SQ order, CQE writer
// ============================================================================

module qpe_cpl_path
  import qpe_pkg::*;
#(
  parameter int QPE_SLOTS = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Placement done
  input  logic                 plc_done_valid,
  output logic                 plc_done_ready,
  input  logic [31:0]          plc_done_data,

  // Credits to the offload engine
  output logic                 desc_ort_credit,
  output logic                 desc_wrid_credit,

  // Send lane, modify stage
  input  logic                 sq_mod_valid,
  output logic                 sq_mod_ready,
  input  logic [7:0]           sq_mod_qpn,
  input  sq_lane_op_t          sq_mod_op,
  input  logic [63:0]          sq_mod_old,
  output logic [63:0]          sq_mod_new,
  output logic                 sq_mod_write,
  input  sq_lane_look_t        sq_look,
  output logic [8:0]           sq_cfg_wrid,

  // Send-lane visits for completions that arrive outside a lane op
  output logic                 sq_visit_valid,
  input  logic                 sq_visit_ready,
  output logic [7:0]           sq_visit_qpn,

  // Send-WQE reads of the send-queue flush
  output logic                 send_read_valid,
  input  logic                 send_read_ready,
  output logic [7:0]           send_read_qpn,
  output logic [15:0]          send_read_index,
  input  logic                 send_wqe_valid,
  output logic                 send_wqe_ready,
  input  logic [63:0]          send_wqe_wr_id,
  input  logic [1:0]           send_wqe_opcode,
  input  logic                 send_wqe_failed,

  // Issued segments and completed messages
  input  logic                 seg_issue_valid,
  output logic                 seg_issue_ready,
  input  segment_issue_t       seg_issue,
  output logic                 recv_cpl_valid,
  input  logic                 recv_cpl_ready,
  output rx_completion_t       recv_cpl,

  // Completions and CQ doorbells
  input  logic                 rq_cqe_valid,
  output logic                 rq_cqe_ready,
  input  cqe_request_t         rq_cqe,
  input  logic                 cq_db_valid,
  output logic                 cq_db_ready,
  input  doorbell_t            cq_db,

  // Errors, drain and flush
  input  logic [QP_COUNT-1:0]  qp_in_error,
  output logic                 placement_error_valid,
  output logic [7:0]           placement_error_qpn,
  output logic                 cq_overflow_valid,
  output logic [7:0]           cq_overflow_qpn,
  output logic                 sq_protocol_error_valid,
  output logic [7:0]           sq_protocol_error_qpn,
  input  logic                 rx_drain_query_valid,
  input  logic [7:0]           rx_drain_query_qpn,
  output logic                 rx_drain_idle,
  input  logic                 rx_flush_req_valid,
  output logic                 rx_flush_req_ready,
  input  logic [7:0]           rx_flush_req_qpn,
  output logic                 rx_flush_done,
  input  logic                 sq_flush_req_valid,
  output logic                 sq_flush_req_ready,
  input  logic [7:0]           sq_flush_req_qpn,
  output logic                 sq_flush_done,

  // CQE writes
  output logic                 cqe_wr_req_valid,
  input  logic                 cqe_wr_req_ready,
  output logic [63:0]          cqe_wr_req_addr,
  output logic [255:0]         cqe_wr_req_data,
  input  logic                 cqe_wr_rsp_valid,
  input  logic                 cqe_wr_rsp_error,

  // Configuration
  input  logic [63:0]          cq_ring_base,
  input  logic [3:0]           cq_ring_log2,
  input  logic                 access_valid,
  output logic                 access_ready,
  input  ctx_access_t          access,
  output logic                 access_rsp_valid,
  output logic [63:0]          access_rsp_data,
  output logic [EVT_COUNT-1:0] events
);

  // --------------------------------------------------------------------------
  // Placement-done input buffer
  // --------------------------------------------------------------------------
  // Two entries behind a registered ready, so the port never sees the
  // slots, the tracker or the descriptor input. The entries are a packed
  // array, since each loads on a gated clock of its own: an unpacked array
  // reads as a memory with a write clock an entry, which Yosys's memory_map
  // leaves.
  logic        sweep_done;
  plc_done_t [1:0] done_entry;
  logic        done_head;
  logic        done_tail;
  logic [1:0]  done_count;
  logic [1:0]  done_count_next;
  logic        done_accept;
  logic        done_valid;
  logic        done_ready;
  logic        done_pop;

  assign done_accept     = plc_done_valid & plc_done_ready;
  assign done_valid      = (done_count != '0);
  assign done_pop        = done_valid & done_ready;
  assign done_count_next = done_count + 2'(done_accept) - 2'(done_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_head      <= 1'b0;
      done_tail      <= 1'b0;
      done_count     <= '0;
      plc_done_ready <= 1'b0;
    end else begin
      done_head      <= done_head ^ done_pop;
      done_tail      <= done_tail ^ done_accept;
      done_count     <= done_count_next;
      plc_done_ready <= sweep_done & (done_count_next <= 2'd1);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_done_entry
    logic entry_clk;

    qpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (done_accept && done_tail == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      done_entry[entry] <= plc_done_t'(plc_done_data);
    end
  end

  // --------------------------------------------------------------------------
  // Reorder slots and message tracker
  // --------------------------------------------------------------------------
  logic           read_cpl_valid;
  logic           read_cpl_ready;
  rx_completion_t read_cpl;

  qpe_cpl_order #(
    .QPE_SLOTS (QPE_SLOTS)
  ) u_cpl_order (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .seg_issue_valid       (seg_issue_valid),
    .seg_issue_ready       (seg_issue_ready),
    .seg_issue             (seg_issue),
    .done_valid            (done_valid),
    .done_ready            (done_ready),
    .done                  (done_entry[done_head]),
    .recv_cpl_valid        (recv_cpl_valid),
    .recv_cpl_ready        (recv_cpl_ready),
    .recv_cpl              (recv_cpl),
    .read_cpl_valid        (read_cpl_valid),
    .read_cpl_ready        (read_cpl_ready),
    .read_cpl              (read_cpl),
    .placement_error_valid (placement_error_valid),
    .placement_error_qpn   (placement_error_qpn),
    .rx_drain_query_valid  (rx_drain_query_valid),
    .rx_drain_query_qpn    (rx_drain_query_qpn),
    .rx_drain_idle         (rx_drain_idle),
    .rx_flush_req_valid    (rx_flush_req_valid),
    .rx_flush_req_ready    (rx_flush_req_ready),
    .rx_flush_req_qpn      (rx_flush_req_qpn),
    .rx_flush_done         (rx_flush_done)
  );

  // --------------------------------------------------------------------------
  // Send-queue order
  // --------------------------------------------------------------------------
  logic         sq_cqe_valid;
  logic         sq_cqe_ready;
  cqe_request_t sq_cqe;

  qpe_sq_order u_sq_order (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .sq_mod_valid            (sq_mod_valid),
    .sq_mod_ready            (sq_mod_ready),
    .sq_mod_qpn              (sq_mod_qpn),
    .sq_mod_op               (sq_mod_op),
    .sq_mod_old              (sq_mod_old),
    .sq_mod_new              (sq_mod_new),
    .sq_mod_write            (sq_mod_write),
    .sq_look                 (sq_look),
    .sq_cfg_wrid             (sq_cfg_wrid),
    .sq_visit_valid          (sq_visit_valid),
    .sq_visit_ready          (sq_visit_ready),
    .sq_visit_qpn            (sq_visit_qpn),
    .read_cpl_valid          (read_cpl_valid),
    .read_cpl_ready          (read_cpl_ready),
    .read_cpl                (read_cpl),
    .send_read_valid         (send_read_valid),
    .send_read_ready         (send_read_ready),
    .send_read_qpn           (send_read_qpn),
    .send_read_index         (send_read_index),
    .send_wqe_valid          (send_wqe_valid),
    .send_wqe_ready          (send_wqe_ready),
    .send_wqe_wr_id          (send_wqe_wr_id),
    .send_wqe_opcode         (send_wqe_opcode),
    .send_wqe_failed         (send_wqe_failed),
    .sq_cqe_valid            (sq_cqe_valid),
    .sq_cqe_ready            (sq_cqe_ready),
    .sq_cqe                  (sq_cqe),
    .qp_in_error             (qp_in_error),
    .desc_ort_credit         (desc_ort_credit),
    .desc_wrid_credit        (desc_wrid_credit),
    .sq_protocol_error_valid (sq_protocol_error_valid),
    .sq_protocol_error_qpn   (sq_protocol_error_qpn),
    .sq_flush_req_valid      (sq_flush_req_valid),
    .sq_flush_req_ready      (sq_flush_req_ready),
    .sq_flush_req_qpn        (sq_flush_req_qpn),
    .sq_flush_done           (sq_flush_done)
  );

  // --------------------------------------------------------------------------
  // CQE writer
  // --------------------------------------------------------------------------
  logic cqe_written_event;
  logic cq_overflow_event;

  qpe_cqe_writer u_cqe_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sweep_done        (sweep_done),
    .rq_cqe_valid      (rq_cqe_valid),
    .rq_cqe_ready      (rq_cqe_ready),
    .rq_cqe            (rq_cqe),
    .sq_cqe_valid      (sq_cqe_valid),
    .sq_cqe_ready      (sq_cqe_ready),
    .sq_cqe            (sq_cqe),
    .cq_db_valid       (cq_db_valid),
    .cq_db_ready       (cq_db_ready),
    .cq_db             (cq_db),
    .cqe_wr_req_valid  (cqe_wr_req_valid),
    .cqe_wr_req_ready  (cqe_wr_req_ready),
    .cqe_wr_req_addr   (cqe_wr_req_addr),
    .cqe_wr_req_data   (cqe_wr_req_data),
    .cqe_wr_rsp_valid  (cqe_wr_rsp_valid),
    .cqe_wr_rsp_error  (cqe_wr_rsp_error),
    .cq_ring_base      (cq_ring_base),
    .cq_ring_log2      (cq_ring_log2),
    .access_valid      (access_valid),
    .access_ready      (access_ready),
    .access            (access),
    .access_rsp_valid  (access_rsp_valid),
    .access_rsp_data   (access_rsp_data),
    .cq_overflow_valid (cq_overflow_valid),
    .cq_overflow_qpn   (cq_overflow_qpn),
    .cqe_written_event (cqe_written_event),
    .cq_overflow_event (cq_overflow_event)
  );

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // The send queue's protocol errors are counted here; the receive path
  // counts its own
  always_comb begin
    events                      = '0;
    events[EVT_CQE_WRITTEN]     = cqe_written_event;
    events[EVT_PROTOCOL_ERROR]  = sq_protocol_error_valid;
    events[EVT_CQ_OVERFLOW]     = cq_overflow_event;
    events[EVT_PLACEMENT_ERROR] = placement_error_valid;
  end

endmodule
