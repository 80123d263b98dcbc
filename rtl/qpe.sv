// ============================================================================
// qpe.sv : queue-pair and completion engine, top level
// ============================================================================

module qpe
  import qpe_pkg::*;
#(
  parameter int QPE_SLOTS = 24
) (
  // Clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          pt_clk,
  input  logic          pt_rst_n,

  // Segment descriptors and credits
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,
  output logic          desc_ort_credit,
  output logic          desc_wrid_credit,

  // AXI4-Lite slave
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  // Doorbells
  input  logic          db_valid,
  output logic          db_ready,
  input  logic [63:0]   db_data,

  // Placement commands and placement done
  output logic          plc_cmd_valid,
  input  logic          plc_cmd_ready,
  output logic [127:0]  plc_cmd_data,
  input  logic          plc_done_valid,
  output logic          plc_done_ready,
  input  logic [31:0]   plc_done_data,

  // AXI4 master
  output logic [3:0]    m_axi_awid,
  output logic [63:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  output logic [3:0]    m_axi_arid,
  output logic [63:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  // Pass-through
  input  logic [511:0]  pt_in_data,
  input  logic [63:0]   pt_in_ctrl,
  output logic [511:0]  pt_out_data,
  output logic [63:0]   pt_out_ctrl,

  // Scan; the chains are stitched in the layout
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_core_in,
  output logic [15:0]   scan_core_out,
  input  logic [0:0]    scan_cfg_in,
  output logic [0:0]    scan_cfg_out,
  input  logic [1:0]    scan_pt_in,
  output logic [1:0]    scan_pt_out
);

  // The message tracker holds 32 slots of 64 entries
  if (QPE_SLOTS < 24 || QPE_SLOTS > 32) begin : g_slot_check
    $error("QPE_SLOTS must lie from 24 to 32");
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic cfg_reset_n;
  logic pt_reset_n;

  qpe_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_out_n   (core_reset_n)
  );

  qpe_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_in_n    (cfg_rst_n),
    .scan_mode   (scan_mode),
    .rst_out_n   (cfg_reset_n)
  );

  qpe_reset_sync u_pt_reset (
    .clk         (pt_clk),
    .rst_in_n    (pt_rst_n),
    .scan_mode   (scan_mode),
    .rst_out_n   (pt_reset_n)
  );

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------

  // Descriptor path
  logic                 ingress_valid;
  logic                 ingress_ready;
  logic [127:0]         ingress_data;

  // Send lane, owned by sq_order
  logic                 sq_mod_valid;
  logic                 sq_mod_ready;
  logic [7:0]           sq_mod_qpn;
  sq_lane_op_t          sq_mod_op;
  logic [63:0]          sq_mod_old;
  logic [63:0]          sq_mod_new;
  logic                 sq_mod_write;
  sq_lane_look_t        sq_look;
  logic [8:0]           sq_cfg_wrid;
  logic                 sq_visit_valid;
  logic                 sq_visit_ready;
  logic [7:0]           sq_visit_qpn;

  // Send-WQE reads of the send-queue flush
  logic                 send_read_valid;
  logic                 send_read_ready;
  logic [7:0]           send_read_qpn;
  logic [15:0]          send_read_index;
  logic                 send_wqe_valid;
  logic                 send_wqe_ready;
  logic [63:0]          send_wqe_wr_id;
  logic [1:0]           send_wqe_opcode;
  logic                 send_wqe_failed;

  // Segments issued and messages completed
  logic                 seg_issue_valid;
  logic                 seg_issue_ready;
  segment_issue_t       seg_issue;
  logic                 recv_cpl_valid;
  logic                 recv_cpl_ready;
  rx_completion_t       recv_cpl;

  // Completions to the CQE writer
  logic                 rq_cqe_valid;
  logic                 rq_cqe_ready;
  cqe_request_t         rq_cqe;

  // CQ doorbells
  logic                 cq_db_valid;
  logic                 cq_db_ready;
  doorbell_t            cq_db;

  // Error and flush
  logic [QP_COUNT-1:0]  qp_in_error;
  logic [QP_COUNT-1:0]  qp_flush_done;
  logic                 placement_error_valid;
  logic [7:0]           placement_error_qpn;
  logic                 cq_overflow_valid;
  logic [7:0]           cq_overflow_qpn;
  logic                 sq_protocol_error_valid;
  logic [7:0]           sq_protocol_error_qpn;
  logic                 rx_drain_query_valid;
  logic [7:0]           rx_drain_query_qpn;
  logic                 rx_drain_idle;
  logic                 rx_flush_req_valid;
  logic                 rx_flush_req_ready;
  logic [7:0]           rx_flush_req_qpn;
  logic                 rx_flush_done;
  logic                 sq_flush_req_valid;
  logic                 sq_flush_req_ready;
  logic [7:0]           sq_flush_req_qpn;
  logic                 sq_flush_done;

  // Host memory traffic
  logic                 wqe_rd_req_valid;
  logic                 wqe_rd_req_ready;
  logic [63:0]          wqe_rd_req_addr;
  logic [7:0]           wqe_rd_req_entry;
  logic                 wqe_rd_req_mark;
  logic                 wqe_rd_rsp_mark;
  logic                 wqe_rd_rsp_valid;
  logic                 wqe_rd_rsp_ready;
  logic [7:0]           wqe_rd_rsp_entry;
  logic [255:0]         wqe_rd_rsp_data;
  logic                 wqe_rd_rsp_error;
  logic                 cqe_wr_req_valid;
  logic                 cqe_wr_req_ready;
  logic [63:0]          cqe_wr_req_addr;
  logic [255:0]         cqe_wr_req_data;
  logic                 cqe_wr_rsp_valid;
  logic                 cqe_wr_rsp_error;

  // Register file
  logic [63:0]          rq_ring_base;
  logic [3:0]           rq_ring_log2;
  logic [63:0]          sq_ring_base;
  logic [3:0]           sq_ring_log2;
  logic [63:0]          cq_ring_base;
  logic [3:0]           cq_ring_log2;
  logic [7:0]           prefetch_depth;
  logic                 qp_error_cmd_valid;
  logic [7:0]           qp_error_cmd_qpn;
  logic                 qp_error_cmd_restore;
  logic                 ctx_access_valid;
  ctx_access_t          ctx_access;
  logic                 pipe_access_valid;
  logic                 pipe_access_ready;
  logic                 pipe_access_rsp_valid;
  logic [63:0]          pipe_access_rsp_data;
  logic                 cq_access_valid;
  logic                 cq_access_ready;
  logic                 cq_access_rsp_valid;
  logic [63:0]          cq_access_rsp_data;
  logic                 ctx_access_ready;
  logic                 ctx_access_rsp_valid;
  logic [63:0]          ctx_access_rsp_data;
  logic [EVT_COUNT-1:0] events;
  logic [EVT_COUNT-1:0] events_rx;
  logic [EVT_COUNT-1:0] events_cpl;
  logic [EVT_COUNT-1:0] events_host;
  logic                 axi_error_event;

  // --------------------------------------------------------------------------
  // Descriptor input
  // --------------------------------------------------------------------------
  qpe_desc_ingress u_desc_ingress (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .out_valid       (ingress_valid),
    .out_ready       (ingress_ready),
    .out_data        (ingress_data)
  );

  // --------------------------------------------------------------------------
  // Receive path: context lanes, matcher, WQE fetch and cache, flush
  // --------------------------------------------------------------------------
  qpe_rx_path u_rx_path (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .desc_valid              (ingress_valid),
    .desc_ready              (ingress_ready),
    .desc_data               (ingress_data),
    .db_valid                (db_valid),
    .db_ready                (db_ready),
    .db_data                 (db_data),
    .cq_db_valid             (cq_db_valid),
    .cq_db_ready             (cq_db_ready),
    .cq_db                   (cq_db),
    .plc_cmd_valid           (plc_cmd_valid),
    .plc_cmd_ready           (plc_cmd_ready),
    .plc_cmd_data            (plc_cmd_data),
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
    .send_read_valid         (send_read_valid),
    .send_read_ready         (send_read_ready),
    .send_read_qpn           (send_read_qpn),
    .send_read_index         (send_read_index),
    .send_wqe_valid          (send_wqe_valid),
    .send_wqe_ready          (send_wqe_ready),
    .send_wqe_wr_id          (send_wqe_wr_id),
    .send_wqe_opcode         (send_wqe_opcode),
    .send_wqe_failed         (send_wqe_failed),
    .seg_issue_valid         (seg_issue_valid),
    .seg_issue_ready         (seg_issue_ready),
    .seg_issue               (seg_issue),
    .recv_cpl_valid          (recv_cpl_valid),
    .recv_cpl_ready          (recv_cpl_ready),
    .recv_cpl                (recv_cpl),
    .rq_cqe_valid            (rq_cqe_valid),
    .rq_cqe_ready            (rq_cqe_ready),
    .rq_cqe                  (rq_cqe),
    .qp_in_error             (qp_in_error),
    .qp_flush_done           (qp_flush_done),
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
    .wqe_rd_req_valid        (wqe_rd_req_valid),
    .wqe_rd_req_ready        (wqe_rd_req_ready),
    .wqe_rd_req_addr         (wqe_rd_req_addr),
    .wqe_rd_req_entry        (wqe_rd_req_entry),
    .wqe_rd_req_mark         (wqe_rd_req_mark),
    .wqe_rd_rsp_valid        (wqe_rd_rsp_valid),
    .wqe_rd_rsp_ready        (wqe_rd_rsp_ready),
    .wqe_rd_rsp_entry        (wqe_rd_rsp_entry),
    .wqe_rd_rsp_data         (wqe_rd_rsp_data),
    .wqe_rd_rsp_error        (wqe_rd_rsp_error),
    .wqe_rd_rsp_mark         (wqe_rd_rsp_mark),
    .rq_ring_base            (rq_ring_base),
    .rq_ring_log2            (rq_ring_log2),
    .sq_ring_base            (sq_ring_base),
    .sq_ring_log2            (sq_ring_log2),
    .prefetch_depth          (prefetch_depth),
    .access_valid            (pipe_access_valid),
    .access_ready            (pipe_access_ready),
    .access                  (ctx_access),
    .access_rsp_valid        (pipe_access_rsp_valid),
    .access_rsp_data         (pipe_access_rsp_data),
    .events                  (events_rx)
  );

  // --------------------------------------------------------------------------
  // Completion path: reorder slots, send-queue order, CQE writer
  // --------------------------------------------------------------------------
  qpe_cpl_path #(
    .QPE_SLOTS (QPE_SLOTS)
  ) u_cpl_path (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .plc_done_valid          (plc_done_valid),
    .plc_done_ready          (plc_done_ready),
    .plc_done_data           (plc_done_data),
    .desc_ort_credit         (desc_ort_credit),
    .desc_wrid_credit        (desc_wrid_credit),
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
    .send_read_valid         (send_read_valid),
    .send_read_ready         (send_read_ready),
    .send_read_qpn           (send_read_qpn),
    .send_read_index         (send_read_index),
    .send_wqe_valid          (send_wqe_valid),
    .send_wqe_ready          (send_wqe_ready),
    .send_wqe_wr_id          (send_wqe_wr_id),
    .send_wqe_opcode         (send_wqe_opcode),
    .send_wqe_failed         (send_wqe_failed),
    .seg_issue_valid         (seg_issue_valid),
    .seg_issue_ready         (seg_issue_ready),
    .seg_issue               (seg_issue),
    .recv_cpl_valid          (recv_cpl_valid),
    .recv_cpl_ready          (recv_cpl_ready),
    .recv_cpl                (recv_cpl),
    .rq_cqe_valid            (rq_cqe_valid),
    .rq_cqe_ready            (rq_cqe_ready),
    .rq_cqe                  (rq_cqe),
    .cq_db_valid             (cq_db_valid),
    .cq_db_ready             (cq_db_ready),
    .cq_db                   (cq_db),
    .qp_in_error             (qp_in_error),
    .placement_error_valid   (placement_error_valid),
    .placement_error_qpn     (placement_error_qpn),
    .cq_overflow_valid       (cq_overflow_valid),
    .cq_overflow_qpn         (cq_overflow_qpn),
    .sq_protocol_error_valid (sq_protocol_error_valid),
    .sq_protocol_error_qpn   (sq_protocol_error_qpn),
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
    .cqe_wr_req_valid        (cqe_wr_req_valid),
    .cqe_wr_req_ready        (cqe_wr_req_ready),
    .cqe_wr_req_addr         (cqe_wr_req_addr),
    .cqe_wr_req_data         (cqe_wr_req_data),
    .cqe_wr_rsp_valid        (cqe_wr_rsp_valid),
    .cqe_wr_rsp_error        (cqe_wr_rsp_error),
    .cq_ring_base            (cq_ring_base),
    .cq_ring_log2            (cq_ring_log2),
    .access_valid            (cq_access_valid),
    .access_ready            (cq_access_ready),
    .access                  (ctx_access),
    .access_rsp_valid        (cq_access_rsp_valid),
    .access_rsp_data         (cq_access_rsp_data),
    .events                  (events_cpl)
  );

  // --------------------------------------------------------------------------
  // Host memory master
  // --------------------------------------------------------------------------
  qpe_axi_master u_axi_master (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .wqe_rd_req_valid  (wqe_rd_req_valid),
    .wqe_rd_req_ready  (wqe_rd_req_ready),
    .wqe_rd_req_addr   (wqe_rd_req_addr),
    .wqe_rd_req_entry  (wqe_rd_req_entry),
    .wqe_rd_req_mark   (wqe_rd_req_mark),
    .wqe_rd_rsp_valid  (wqe_rd_rsp_valid),
    .wqe_rd_rsp_ready  (wqe_rd_rsp_ready),
    .wqe_rd_rsp_entry  (wqe_rd_rsp_entry),
    .wqe_rd_rsp_data   (wqe_rd_rsp_data),
    .wqe_rd_rsp_error  (wqe_rd_rsp_error),
    .wqe_rd_rsp_mark   (wqe_rd_rsp_mark),
    .cqe_wr_req_valid  (cqe_wr_req_valid),
    .cqe_wr_req_ready  (cqe_wr_req_ready),
    .cqe_wr_req_addr   (cqe_wr_req_addr),
    .cqe_wr_req_data   (cqe_wr_req_data),
    .cqe_wr_rsp_valid  (cqe_wr_rsp_valid),
    .cqe_wr_rsp_error  (cqe_wr_rsp_error),
    .axi_error_event   (axi_error_event),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready)
  );

  always_comb begin
    events_host                = '0;
    events_host[EVT_AXI_ERROR] = axi_error_event;
  end

  assign events = events_rx | events_cpl | events_host;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  qpe_cfg_axil u_cfg_axil (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_reset_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .rq_ring_base        (rq_ring_base),
    .rq_ring_log2        (rq_ring_log2),
    .sq_ring_base        (sq_ring_base),
    .sq_ring_log2        (sq_ring_log2),
    .cq_ring_base        (cq_ring_base),
    .cq_ring_log2        (cq_ring_log2),
    .prefetch_depth      (prefetch_depth),
    .qp_error_cmd_valid  (qp_error_cmd_valid),
    .qp_error_cmd_qpn    (qp_error_cmd_qpn),
    .qp_error_cmd_restore (qp_error_cmd_restore),
    .access_valid        (ctx_access_valid),
    .access_ready        (ctx_access_ready),
    .access              (ctx_access),
    .access_rsp_valid    (ctx_access_rsp_valid),
    .access_rsp_data     (ctx_access_rsp_data),
    .qp_in_error         (qp_in_error),
    .qp_flush_done       (qp_flush_done),
    .events              (events)
  );

  // Contexts of the RQ and SQ lanes live in the receive path, the CQ
  // context and the QP-to-CQ map in the completion path
  assign pipe_access_valid    = ctx_access_valid & ~ctx_access.select[1];
  assign cq_access_valid      = ctx_access_valid &  ctx_access.select[1];
  assign ctx_access_ready     = ctx_access.select[1] ? cq_access_ready : pipe_access_ready;
  assign ctx_access_rsp_valid = pipe_access_rsp_valid | cq_access_rsp_valid;
  assign ctx_access_rsp_data  = pipe_access_rsp_valid ? pipe_access_rsp_data : cq_access_rsp_data;

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------
  qpe_passthru u_passthru (
    .clk          (pt_clk),
    .rst_n        (pt_reset_n),
    .in_data      (pt_in_data),
    .in_ctrl      (pt_in_ctrl),
    .out_data     (pt_out_data),
    .out_ctrl     (pt_out_ctrl)
  );

  // --------------------------------------------------------------------------
  // Scan outputs; the chains are stitched after placement
  // --------------------------------------------------------------------------
  assign scan_core_out = '0;
  assign scan_cfg_out  = '0;
  assign scan_pt_out   = '0;

endmodule
