// ============================================================================
// qpe_cpl_pkg.sv : formats private to the completion path
// ============================================================================

package qpe_cpl_pkg;

  // --------------------------------------------------------------------------
  // Send-queue context, one 64-bit entry of u_sq_ctx
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [14:0] producer;      // 63:49    SQ producer index bits 14:0
    logic        wrid_valid;    // 48       WR-ID chain not empty
    logic [7:0]  wrid_head;     // 47:40    oldest signalled request
    logic [7:0]  wrid_tail;     // 39:32    newest signalled request
    logic        ort_valid;     // 31       outstanding-read chain not empty
    logic [6:0]  ort_head;      // 30:24    oldest Read without its response
    logic [6:0]  ort_tail;      // 23:17    newest Read without its response
    logic        ack_seen;      // 16       a TCP_ACK or a completed Read has set ack_index
    logic [15:0] ack_index;     // 15:0     first SQ index not yet acknowledged
  } sq_context_t;

  // --------------------------------------------------------------------------
  // Message tracker record, four a 64-bit word of u_msg_trk0 or u_msg_trk1
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [12:0] reserved_3;    // 15:3
    logic        failed;        // 2        a placement done of the message failed
    logic [1:0]  kind;          // 1:0      MSG_*
  } tracker_record_t;

  // --------------------------------------------------------------------------
  // Outstanding-read table entry, one 64-bit word of u_ort
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [38:0] reserved_25;   // 63:25
    logic [7:0]  wrid_entry;    // 24:17    its WR-ID entry when signalled
    logic        signalled;     // 16       the Read also holds a WR-ID entry
    logic [15:0] sq_index;      // 15:0
  } ort_entry_t;

  // --------------------------------------------------------------------------
  // CQ context, one 64-bit entry of u_cq_ctx
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [29:0] reserved_34;   // 63:34
    logic        error;         // 33       CQ overflowed; every later CQE is dropped
    logic        pass_odd;      // 32       odd pass around the ring; CQEs carry its inverse
    logic [15:0] consumer;      // 31:16    consumer index from CQ doorbells
    logic [15:0] producer;      // 15:0     next CQE's index
  } cq_context_t;

endpackage
