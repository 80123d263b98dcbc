// ============================================================================
// qpe_rx_pkg.sv : receive-path context and lane formats
// ============================================================================

package qpe_rx_pkg;

  // --------------------------------------------------------------------------
  // Receive-queue context, one 64-bit entry a QP in u_rq_ctx
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] tail;          // 63:48  posted RQ producer index, from doorbells
    logic [15:0] head;          // 47:32  RQ index of the next WQE to match
    logic [7:0]  inbound;       // 31:24  inbound number of the next message
    logic        in_message;    // 23     a non-last segment has arrived
    logic [22:0] reserved_0;    // 22:0
  } rq_context_t;

  // Send-queue context: its fields belong to sq_order
  typedef logic [63:0] sq_context_t;

  // --------------------------------------------------------------------------
  // Operation of the receive lane, seen by rx_match
  // --------------------------------------------------------------------------
  localparam logic [1:0] RQ_LANE_SEGMENT   = 2'd0;  // rx_segment_t in payload
  localparam logic [1:0] RQ_LANE_TERMINATE = 2'd1;  // terminate_t in payload
  localparam logic [1:0] RQ_LANE_DOORBELL  = 2'd2;  // doorbell_t in payload[63:0]
  localparam logic [1:0] RQ_LANE_FLUSH     = 2'd3;  // flush walker step, QP in payload[125:118]

  typedef struct packed {
    logic [1:0]   kind;         // RQ_LANE_*
    logic [127:0] payload;
  } rq_lane_op_t;

  // --------------------------------------------------------------------------
  // WQE cache words
  // --------------------------------------------------------------------------

  // Bytes 16 to 31 of the WQE
  typedef struct packed {
    logic [31:0] stag;          // 127:96
    logic [31:0] length;        // 95:64
    logic [63:0] address;       // 63:0
  } wqe_hi_t;

  // Bytes 0 to 15: the reserved bytes 8 to 15 are replaced in the cache
  typedef struct packed {
    logic [15:0] reserved_112;  // 127:112
    logic [15:0] rq_index;      // 111:96  RQ index of the WQE, written at fill
    logic [31:0] byte_count;    // 95:64   multi-segment byte count, written at the last segment
    logic [63:0] wr_id;         // 63:0
  } wqe_lo_t;

endpackage
