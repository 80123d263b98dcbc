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
    logic [7:0]  unmatched;     // 22:15  cached or requested WQEs not yet matched
    logic [7:0]  newest;        // 14:7   pool entry taken last for the QP
    logic [6:0]  reserved_0;    // 6:0
  } rq_context_t;

  // Send-queue context: its fields belong to sq_order
  typedef logic [63:0] sq_context_t;

  // --------------------------------------------------------------------------
  // Operation of the receive lane, seen by rx_match
  // --------------------------------------------------------------------------
  localparam logic [1:0] RQ_LANE_SEGMENT   = 2'd0;  // rx_segment_t in payload
  localparam logic [1:0] RQ_LANE_TERMINATE = 2'd1;  // terminate_t in payload
  localparam logic [1:0] RQ_LANE_DOORBELL  = 2'd2;  // doorbell_t in payload[63:0]
  localparam logic [1:0] RQ_LANE_VISIT     = 2'd3;  // flush step or prefetch visit, QP in payload[125:118]

  // Bit 0 of a visit's payload marks a prefetch visit
  localparam int         VISIT_PREFETCH_BIT = 0;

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

  // --------------------------------------------------------------------------
  // Operation on the WQE pool, from the receive lane's owner
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]  qpn;
    logic        match;           // the head entry is matched
    logic [7:0]  match_entry;
    logic        match_in_lo;     // byte count written into u_wqe_lo
    logic [5:0]  match_short;     // byte count - 1, kept in flops
    logic [31:0] match_count;     // byte count for u_wqe_lo
    logic        head_write;
    logic [7:0]  head_value;
    logic        take;            // a free entry joins the chain
    logic [7:0]  take_entry;
    logic [7:0]  take_after;      // newest entry of the chain before the take
    logic [15:0] take_index;      // RQ index of the WQE to read
  } pool_op_t;

  // --------------------------------------------------------------------------
  // Lowest set bit of 256, as a tree of 8 levels: {found, index}
  // --------------------------------------------------------------------------
  function automatic logic [8:0] first_set_256(input logic [255:0] bits);
    logic [8:0][255:0]      level_found;
    logic [8:0][255:0][7:0] level_index;

    for (int level = 0; level < 9; level++) begin
      level_found[level] = '0;
      for (int node = 0; node < 256; node++) begin
        level_index[level][node] = 8'd0;
      end
    end
    level_found[0] = bits;
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < (256 >> (level + 1)); node++) begin
        level_found[level + 1][node] = level_found[level][2 * node] | level_found[level][2 * node + 1];
        if (level_found[level][2 * node]) begin
          level_index[level + 1][node] = level_index[level][2 * node];
        end else begin
          level_index[level + 1][node]        = level_index[level][2 * node + 1];
          level_index[level + 1][node][level] = 1'b1;
        end
      end
    end
    return {level_found[8][0], level_index[8][0]};
  endfunction

endpackage
