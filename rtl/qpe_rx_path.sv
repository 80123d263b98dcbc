// ============================================================================
// qpe_rx_path.sv : receive path, lanes, matcher, WQE pool, flush
// ============================================================================

module qpe_rx_path
  import qpe_pkg::*;
  import qpe_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Descriptors
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [127:0]          desc_data,

  // Doorbells
  input  logic                  db_valid,
  output logic                  db_ready,
  input  logic [63:0]           db_data,
  output logic                  cq_db_valid,
  input  logic                  cq_db_ready,
  output doorbell_t             cq_db,

  // Placement commands
  output logic                  plc_cmd_valid,
  input  logic                  plc_cmd_ready,
  output logic [127:0]          plc_cmd_data,

  // Send lane, owned by sq_order
  output logic                  sq_mod_valid,
  input  logic                  sq_mod_ready,
  output logic [7:0]            sq_mod_qpn,
  output sq_lane_op_t           sq_mod_op,
  output logic [63:0]           sq_mod_old,
  input  logic [63:0]           sq_mod_new,
  input  logic                  sq_mod_write,
  output sq_lane_look_t         sq_look,
  input  logic [8:0]            sq_cfg_wrid,
  input  logic                  sq_visit_valid,
  output logic                  sq_visit_ready,
  input  logic [7:0]            sq_visit_qpn,

  // Segments issued, messages completed, receive CQEs
  output logic                  seg_issue_valid,
  input  logic                  seg_issue_ready,
  output segment_issue_t        seg_issue,
  input  logic                  recv_cpl_valid,
  output logic                  recv_cpl_ready,
  input  rx_completion_t        recv_cpl,
  output logic                  rq_cqe_valid,
  input  logic                  rq_cqe_ready,
  output cqe_request_t          rq_cqe,

  // Errors, drain and flush
  output logic [QP_COUNT-1:0]   qp_in_error,
  output logic [QP_COUNT-1:0]   qp_flush_done,
  input  logic                  placement_error_valid,
  input  logic [7:0]            placement_error_qpn,
  input  logic                  cq_overflow_valid,
  input  logic [7:0]            cq_overflow_qpn,
  input  logic                  sq_protocol_error_valid,
  input  logic [7:0]            sq_protocol_error_qpn,
  input  logic                  qp_error_cmd_valid,
  input  logic [7:0]            qp_error_cmd_qpn,
  input  logic                  qp_error_cmd_restore,
  output logic                  rx_drain_query_valid,
  output logic [7:0]            rx_drain_query_qpn,
  input  logic                  rx_drain_idle,
  output logic                  rx_flush_req_valid,
  input  logic                  rx_flush_req_ready,
  output logic [7:0]            rx_flush_req_qpn,
  input  logic                  rx_flush_done,
  output logic                  sq_flush_req_valid,
  input  logic                  sq_flush_req_ready,
  output logic [7:0]            sq_flush_req_qpn,
  input  logic                  sq_flush_done,

  // WQE reads
  output logic                  wqe_rd_req_valid,
  input  logic                  wqe_rd_req_ready,
  output logic [63:0]           wqe_rd_req_addr,
  output logic [7:0]            wqe_rd_req_entry,
  output logic                  wqe_rd_req_mark,
  input  logic                  wqe_rd_rsp_valid,
  output logic                  wqe_rd_rsp_ready,
  input  logic [7:0]            wqe_rd_rsp_entry,
  input  logic [255:0]          wqe_rd_rsp_data,
  input  logic                  wqe_rd_rsp_error,
  input  logic                  wqe_rd_rsp_mark,

  // Send-WQE reads of the send-queue flush
  input  logic                  send_read_valid,
  output logic                  send_read_ready,
  input  logic [7:0]            send_read_qpn,
  input  logic [15:0]           send_read_index,
  output logic                  send_wqe_valid,
  input  logic                  send_wqe_ready,
  output logic [63:0]           send_wqe_wr_id,
  output logic [1:0]            send_wqe_opcode,
  output logic                  send_wqe_failed,

  // Register file
  input  logic [63:0]           rq_ring_base,
  input  logic [3:0]            rq_ring_log2,
  input  logic [63:0]           sq_ring_base,
  input  logic [3:0]            sq_ring_log2,
  input  logic [7:0]            prefetch_depth,
  input  logic                  access_valid,
  output logic                  access_ready,
  input  ctx_access_t           access,
  output logic                  access_rsp_valid,
  output logic [63:0]           access_rsp_data,
  output logic [EVT_COUNT-1:0]  events
);

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------

  // Receive lane
  logic                        sweep_done;
  logic                        descriptor_taken;
  logic                        rq_accept_valid;
  logic [7:0]                  rq_accept_qpn;
  rq_lane_op_t                 rq_accept_op;
  logic                        rq_read_valid;
  logic [7:0]                  rq_read_qpn;
  logic [1:0]                  rq_read_kind;
  logic                        rq_read_advance;
  logic                        rq_mod_valid;
  logic                        rq_mod_ready;
  logic                        rq_mod_present;
  logic [7:0]                  rq_mod_qpn;
  rq_lane_op_t                 rq_mod_op;
  logic [63:0]                 rq_mod_old;
  logic [63:0]                 rq_mod_new;
  logic                        rq_mod_write;
  logic                        prefetch_req_valid;
  logic                        prefetch_req_ready;
  logic [7:0]                  prefetch_req_qpn;

  // Pool lookups
  logic [7:0]                  accept_lookup_qpn;
  logic [7:0]                  accept_head;
  logic [7:0]                  read_entry;
  logic                        read_entry_written;
  logic                        accept_chain_valid;
  logic                        lookahead_use;
  logic [7:0]                  lookahead_entry;
  logic [7:0]                  lookahead_next;
  logic [7:0]                  status_entry;
  logic                        status_entry_written;
  logic                        hi_read_valid;
  logic [7:0]                  hi_read_entry;
  wqe_hi_t                     hi_read_data;
  logic                        free_valid;
  logic [7:0]                  free_entry;

  // Pool operation
  logic                        pool_request_valid;
  pool_op_t                    pool_request;
  logic                        op_valid;
  pool_op_t                    op;
  logic                        op_links;
  logic                        match_busy;
  logic                        request_space;
  logic                        evict_request;
  logic [3:0]                  lane_busy_valid;
  logic [3:0][7:0]             lane_busy_qpn;
  logic                        desc_hold;
  logic                        replay_valid;
  logic                        replay_ready;
  logic [7:0]                  replay_qpn;
  rq_lane_op_t                 replay_op;

  // Fill and retire
  logic                        fill_valid;
  logic                        fill_ready;
  logic                        fill_done;
  logic [7:0]                  fill_entry;
  logic [255:0]                fill_data;
  logic [15:0]                 fill_rq_index;
  logic                        retire_valid;
  logic                        retire_ready;
  logic [7:0]                  retire_qpn;
  logic [7:0]                  retire_status;

  // Errors and flush steps
  logic                        rx_error_valid;
  logic [7:0]                  rx_error_qpn;
  logic                        axi_error_valid;
  logic [7:0]                  axi_error_qpn;
  logic                        protocol_error;
  logic                        qp_error_event;
  logic                        flush_step_req_valid;
  logic                        flush_step_req_ready;
  logic [7:0]                  flush_step_req_qpn;
  logic                        flush_step_valid;
  logic [7:0]                  flush_step_qpn;
  logic                        flush_step_empty;
  logic [1:0]                  issue_pending;
  logic                        issue_taken;

  // --------------------------------------------------------------------------
  // Context lanes
  // --------------------------------------------------------------------------
  qpe_ctx_pipe u_ctx_pipe (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .sweep_done            (sweep_done),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_data             (desc_data),
    .descriptor_taken      (descriptor_taken),
    .db_valid              (db_valid),
    .db_ready              (db_ready),
    .db_data               (db_data),
    .cq_db_valid           (cq_db_valid),
    .cq_db_ready           (cq_db_ready),
    .cq_db                 (cq_db),
    .access_valid          (access_valid),
    .access_ready          (access_ready),
    .access                (access),
    .access_rsp_valid      (access_rsp_valid),
    .access_rsp_data       (access_rsp_data),
    .flush_step_req_valid  (flush_step_req_valid),
    .flush_step_req_ready  (flush_step_req_ready),
    .flush_step_req_qpn    (flush_step_req_qpn),
    .prefetch_req_valid    (prefetch_req_valid),
    .prefetch_req_ready    (prefetch_req_ready),
    .prefetch_req_qpn      (prefetch_req_qpn),
    .desc_hold             (desc_hold),
    .replay_valid          (replay_valid),
    .replay_ready          (replay_ready),
    .replay_qpn            (replay_qpn),
    .replay_op             (replay_op),
    .sq_visit_valid        (sq_visit_valid),
    .sq_visit_ready        (sq_visit_ready),
    .sq_visit_qpn          (sq_visit_qpn),
    .rq_accept_valid       (rq_accept_valid),
    .rq_accept_qpn         (rq_accept_qpn),
    .rq_accept_op          (rq_accept_op),
    .rq_read_valid         (rq_read_valid),
    .rq_read_qpn           (rq_read_qpn),
    .rq_read_kind          (rq_read_kind),
    .rq_read_advance       (rq_read_advance),
    .rq_mod_valid          (rq_mod_valid),
    .rq_mod_ready          (rq_mod_ready),
    .rq_mod_present        (rq_mod_present),
    .rq_mod_qpn            (rq_mod_qpn),
    .rq_mod_op             (rq_mod_op),
    .rq_mod_old            (rq_mod_old),
    .rq_mod_new            (rq_mod_new),
    .rq_mod_write          (rq_mod_write),
    .sq_mod_valid          (sq_mod_valid),
    .sq_mod_ready          (sq_mod_ready),
    .sq_mod_qpn            (sq_mod_qpn),
    .sq_mod_op             (sq_mod_op),
    .sq_mod_old            (sq_mod_old),
    .sq_mod_new            (sq_mod_new),
    .sq_mod_write          (sq_mod_write),
    .sq_look               (sq_look),
    .sq_cfg_wrid           (sq_cfg_wrid)
  );

  // --------------------------------------------------------------------------
  // Matcher
  // --------------------------------------------------------------------------
  qpe_rx_match u_rx_match (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .accept_valid           (rq_accept_valid),
    .accept_qpn             (rq_accept_qpn),
    .accept_op              (rq_accept_op),
    .read_valid             (rq_read_valid),
    .read_qpn               (rq_read_qpn),
    .read_advance           (rq_read_advance),
    .mod_valid              (rq_mod_valid),
    .mod_ready              (rq_mod_ready),
    .mod_present            (rq_mod_present),
    .mod_qpn                (rq_mod_qpn),
    .mod_op                 (rq_mod_op),
    .mod_old                (rq_mod_old),
    .mod_new                (rq_mod_new),
    .mod_write              (rq_mod_write),
    .accept_lookup_qpn      (accept_lookup_qpn),
    .accept_head            (accept_head),
    .read_entry             (read_entry),
    .read_entry_written     (read_entry_written),
    .accept_chain_valid     (accept_chain_valid),
    .lookahead_use          (lookahead_use),
    .lookahead_entry        (lookahead_entry),
    .lookahead_next         (lookahead_next),
    .status_entry           (status_entry),
    .status_entry_written   (status_entry_written),
    .hi_read_valid          (hi_read_valid),
    .hi_read_entry          (hi_read_entry),
    .hi_read_data           (hi_read_data),
    .free_valid             (free_valid),
    .free_entry             (free_entry),
    .fill_done              (fill_done),
    .fill_entry             (fill_entry),
    .request_valid          (pool_request_valid),
    .request                (pool_request),
    .op_valid               (op_valid),
    .op                     (op),
    .op_links               (op_links),
    .match_busy             (match_busy),
    .request_space          (request_space),
    .evict_request          (evict_request),
    .lane_busy_valid        (lane_busy_valid),
    .lane_busy_qpn          (lane_busy_qpn),
    .desc_hold              (desc_hold),
    .replay_valid           (replay_valid),
    .replay_ready           (replay_ready),
    .replay_qpn             (replay_qpn),
    .replay_op              (replay_op),
    .prefetch_req_valid     (prefetch_req_valid),
    .prefetch_req_ready     (prefetch_req_ready),
    .prefetch_req_qpn       (prefetch_req_qpn),
    .prefetch_depth         (prefetch_depth),
    .qp_in_error            (qp_in_error),
    .sq_error_valid         (sq_protocol_error_valid),
    .sq_error_qpn           (sq_protocol_error_qpn),
    .error_valid            (rx_error_valid),
    .error_qpn              (rx_error_qpn),
    .protocol_error         (protocol_error),
    .flush_step_valid       (flush_step_valid),
    .flush_step_qpn         (flush_step_qpn),
    .flush_step_empty       (flush_step_empty),
    .issue_pending          (issue_pending),
    .issue_taken            (issue_taken),
    .plc_cmd_valid          (plc_cmd_valid),
    .plc_cmd_ready          (plc_cmd_ready),
    .plc_cmd_data           (plc_cmd_data),
    .seg_issue_valid        (seg_issue_valid),
    .seg_issue_ready        (seg_issue_ready),
    .seg_issue              (seg_issue),
    .recv_cpl_valid         (recv_cpl_valid),
    .recv_cpl_ready         (recv_cpl_ready),
    .recv_cpl               (recv_cpl),
    .retire_valid           (retire_valid),
    .retire_ready           (retire_ready),
    .retire_qpn             (retire_qpn),
    .retire_status          (retire_status)
  );

  // --------------------------------------------------------------------------
  // WQE pool and reads
  // --------------------------------------------------------------------------
  qpe_wqe_cache u_wqe_cache (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .accept_qpn             (accept_lookup_qpn),
    .accept_head            (accept_head),
    .read_entry             (read_entry),
    .read_entry_written     (read_entry_written),
    .accept_chain_valid     (accept_chain_valid),
    .lookahead_use          (lookahead_use),
    .lookahead_entry        (lookahead_entry),
    .lookahead_next         (lookahead_next),
    .status_entry           (status_entry),
    .status_entry_written   (status_entry_written),
    .hi_read_valid          (hi_read_valid),
    .hi_read_entry          (hi_read_entry),
    .hi_read_data           (hi_read_data),
    .free_valid             (free_valid),
    .free_entry             (free_entry),
    .request_valid          (pool_request_valid),
    .request                (pool_request),
    .op_valid               (op_valid),
    .op                     (op),
    .op_links               (op_links),
    .match_busy             (match_busy),
    .evict_request          (evict_request),
    .lane_busy_valid        (lane_busy_valid),
    .lane_busy_qpn          (lane_busy_qpn),
    .fill_valid             (fill_valid),
    .fill_ready             (fill_ready),
    .fill_entry             (fill_entry),
    .fill_data              (fill_data),
    .fill_rq_index          (fill_rq_index),
    .fill_done              (fill_done),
    .retire_valid           (retire_valid),
    .retire_ready           (retire_ready),
    .retire_qpn             (retire_qpn),
    .retire_status          (retire_status),
    .rq_cqe_valid           (rq_cqe_valid),
    .rq_cqe_ready           (rq_cqe_ready),
    .rq_cqe                 (rq_cqe)
  );

  qpe_wqe_fetch u_wqe_fetch (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .rq_ring_base           (rq_ring_base),
    .rq_ring_log2           (rq_ring_log2),
    .sq_ring_base           (sq_ring_base),
    .sq_ring_log2           (sq_ring_log2),
    .request_valid          (op_valid & op.take),
    .request_entry          (op.take_entry),
    .request_qpn            (op.qpn),
    .request_index          (op.take_index),
    .request_space          (request_space),
    .send_read_valid        (send_read_valid),
    .send_read_ready        (send_read_ready),
    .send_read_qpn          (send_read_qpn),
    .send_read_index        (send_read_index),
    .send_wqe_valid         (send_wqe_valid),
    .send_wqe_ready         (send_wqe_ready),
    .send_wqe_wr_id         (send_wqe_wr_id),
    .send_wqe_opcode        (send_wqe_opcode),
    .send_wqe_failed        (send_wqe_failed),
    .wqe_rd_req_valid       (wqe_rd_req_valid),
    .wqe_rd_req_ready       (wqe_rd_req_ready),
    .wqe_rd_req_addr        (wqe_rd_req_addr),
    .wqe_rd_req_entry       (wqe_rd_req_entry),
    .wqe_rd_req_mark        (wqe_rd_req_mark),
    .wqe_rd_rsp_valid       (wqe_rd_rsp_valid),
    .wqe_rd_rsp_ready       (wqe_rd_rsp_ready),
    .wqe_rd_rsp_entry       (wqe_rd_rsp_entry),
    .wqe_rd_rsp_data        (wqe_rd_rsp_data),
    .wqe_rd_rsp_error       (wqe_rd_rsp_error),
    .wqe_rd_rsp_mark        (wqe_rd_rsp_mark),
    .fill_valid             (fill_valid),
    .fill_ready             (fill_ready),
    .fill_entry             (fill_entry),
    .fill_data              (fill_data),
    .fill_rq_index          (fill_rq_index),
    .axi_error_valid        (axi_error_valid),
    .axi_error_qpn          (axi_error_qpn)
  );

  // --------------------------------------------------------------------------
  // Errors and flush
  // --------------------------------------------------------------------------
  qpe_error_flush u_error_flush (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .qp_in_error             (qp_in_error),
    .qp_flush_done           (qp_flush_done),
    .qp_error_event          (qp_error_event),
    .rx_error_valid          (rx_error_valid),
    .rx_error_qpn            (rx_error_qpn),
    .axi_error_valid         (axi_error_valid),
    .axi_error_qpn           (axi_error_qpn),
    .placement_error_valid   (placement_error_valid),
    .placement_error_qpn     (placement_error_qpn),
    .cq_overflow_valid       (cq_overflow_valid),
    .cq_overflow_qpn         (cq_overflow_qpn),
    .sq_protocol_error_valid (sq_protocol_error_valid),
    .sq_protocol_error_qpn   (sq_protocol_error_qpn),
    .qp_error_cmd_valid      (qp_error_cmd_valid),
    .qp_error_cmd_qpn        (qp_error_cmd_qpn),
    .qp_error_cmd_restore    (qp_error_cmd_restore),
    .rx_drain_query_valid    (rx_drain_query_valid),
    .rx_drain_query_qpn      (rx_drain_query_qpn),
    .rx_drain_idle           (rx_drain_idle),
    .rx_flush_req_valid      (rx_flush_req_valid),
    .rx_flush_req_ready      (rx_flush_req_ready),
    .rx_flush_req_qpn        (rx_flush_req_qpn),
    .rx_flush_done           (rx_flush_done),
    .sq_flush_req_valid      (sq_flush_req_valid),
    .sq_flush_req_ready      (sq_flush_req_ready),
    .sq_flush_req_qpn        (sq_flush_req_qpn),
    .sq_flush_done           (sq_flush_done),
    .issue_pending           (issue_pending),
    .issue_taken             (issue_taken),
    .flush_step_req_valid    (flush_step_req_valid),
    .flush_step_req_ready    (flush_step_req_ready),
    .flush_step_req_qpn      (flush_step_req_qpn),
    .flush_step_valid        (flush_step_valid),
    .flush_step_qpn          (flush_step_qpn),
    .flush_step_empty        (flush_step_empty)
  );

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  logic command_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_event <= 1'b0;
    end else begin
      command_event <= plc_cmd_valid & plc_cmd_ready;
    end
  end

  always_comb begin
    events                     = '0;
    events[EVT_DESCRIPTOR]     = descriptor_taken;
    events[EVT_PLC_COMMAND]    = command_event;
    events[EVT_PROTOCOL_ERROR] = protocol_error;
    events[EVT_QP_ERROR]       = qp_error_event;
  end

  // The lanes hold the descriptor input during the sweep themselves
  logic unused_inputs;
  assign unused_inputs = ^{sweep_done, rq_read_kind};

endmodule
