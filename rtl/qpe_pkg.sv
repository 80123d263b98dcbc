// ============================================================================
// qpe_pkg.sv : formats and sizes shared by the qpe units
// ============================================================================

package qpe_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int QP_COUNT        = 256;
  localparam int CQ_COUNT        = 256;
  localparam int WQE_ENTRIES     = 256;
  localparam int ORT_ENTRIES     = 128;
  localparam int WRID_ENTRIES    = 256;
  localparam int WINDOW          = 64;
  localparam int CQE_STAGE_DEPTH = 64;

  // --------------------------------------------------------------------------
  // Segment descriptor, desc_data[127:0]
  // --------------------------------------------------------------------------
  localparam logic [1:0] DESC_RX_SEGMENT = 2'd0;
  localparam logic [1:0] DESC_SQ_REQUEST = 2'd1;
  localparam logic [1:0] DESC_TCP_ACK    = 2'd2;
  localparam logic [1:0] DESC_TERMINATE  = 2'd3;

  // Received DDP segment
  localparam logic [1:0] RX_OP_SEND      = 2'd0;
  localparam logic [1:0] RX_OP_WRITE     = 2'd1;
  localparam logic [1:0] RX_OP_READ_RESP = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;          // 127:126
    logic [7:0]  qpn;           // 125:118
    logic [1:0]  op;            // 117:116  RX_OP_*; Send is untagged
    logic        last;          // 115      last segment of its message
    logic        reserved_114;  // 114
    logic [13:0] length;        // 113:100  bytes
    logic [3:0]  reserved_99;   // 99:96
    logic [31:0] msn_stag;      // 95:64    MSN (Send) or STag (tagged)
    logic [63:0] offset;        // 63:0     message offset (Send, 31:0) or tagged offset
  } rx_segment_t;

  // Transmitted send-queue work request
  localparam logic [1:0] SQ_OP_SEND  = 2'd0;
  localparam logic [1:0] SQ_OP_WRITE = 2'd1;
  localparam logic [1:0] SQ_OP_READ  = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;          // 127:126
    logic [7:0]  qpn;           // 125:118
    logic [1:0]  op;            // 117:116  SQ_OP_*
    logic        signalled;     // 115
    logic [2:0]  reserved_112;  // 114:112
    logic [15:0] sq_index;      // 111:96
    logic [31:0] read_length;   // 95:64    Read only
    logic [63:0] wr_id;         // 63:0
  } sq_request_t;

  // TCP acknowledgement: every Send and Write with an SQ index before
  // ack_index (modulo 2^16) is acknowledged
  typedef struct packed {
    logic [1:0]  kind;          // 127:126
    logic [7:0]  qpn;           // 125:118
    logic [5:0]  reserved_112;  // 117:112
    logic [15:0] ack_index;     // 111:96
    logic [95:0] reserved_0;    // 95:0
  } tcp_ack_t;

  // Terminate received on a QP
  typedef struct packed {
    logic [1:0]   kind;         // 127:126
    logic [7:0]   qpn;          // 125:118
    logic [117:0] reserved_0;   // 117:0
  } terminate_t;

  // --------------------------------------------------------------------------
  // Doorbell, db_data[63:0]
  // --------------------------------------------------------------------------
  localparam logic [1:0] DB_RQ = 2'd0;  // new receive-queue producer index
  localparam logic [1:0] DB_SQ = 2'd1;  // new send-queue producer index
  localparam logic [1:0] DB_CQ = 2'd2;  // new completion-queue consumer index

  // Send-lane visit of sq_order; the doorbell port drops this kind
  localparam logic [1:0] DB_VISIT = 2'd3;

  typedef struct packed {
    logic [1:0]  queue_kind;    // 63:62
    logic [7:0]  number;        // 61:54    QP or CQ number
    logic [37:0] reserved_16;   // 53:16
    logic [15:0] index;         // 15:0
  } doorbell_t;

  // --------------------------------------------------------------------------
  // Placement command and placement done
  // --------------------------------------------------------------------------
  localparam logic [1:0] MSG_SEND      = 2'd0;
  localparam logic [1:0] MSG_WRITE     = 2'd1;
  localparam logic [1:0] MSG_READ_RESP = 2'd2;

  typedef struct packed {
    logic [7:0] qpn;            // 15:8
    logic [5:0] inbound;        // 7:2      low bits of the message's inbound number
    logic [1:0] kind;           // 1:0      MSG_*
  } plc_tag_t;

  typedef struct packed {
    logic [31:0] stag;          // 127:96
    logic [63:0] address;       // 95:32
    logic [13:0] length;        // 31:18
    logic        first;         // 17
    logic        last;          // 16
    plc_tag_t    tag;           // 15:0
  } plc_command_t;

  typedef struct packed {
    logic [13:0] reserved_18;   // 31:18
    logic        last;          // 17       echo of the command's last flag
    logic        error;         // 16       placement failed
    plc_tag_t    tag;           // 15:0
  } plc_done_t;

  // --------------------------------------------------------------------------
  // Receive WQE, 32 bytes in host memory, one 256-bit beat
  // --------------------------------------------------------------------------
  // Bytes 0 to 15 are held in u_wqe_lo and bytes 16 to 31 in u_wqe_hi.
  // A match reads only hi and a CQE build reads only lo.
  typedef struct packed {
    logic [31:0] stag;          // 255:224  bytes 28 to 31
    logic [31:0] length;        // 223:192  bytes 24 to 27
    logic [63:0] address;       // 191:128  bytes 16 to 23
    logic [63:0] reserved_64;   // 127:64   bytes 8 to 15; byte count of a multi-segment message
    logic [63:0] wr_id;         // 63:0     bytes 0 to 7
  } rx_wqe_t;

  // --------------------------------------------------------------------------
  // Send WQE, 32 bytes in host memory, read only by the send-queue flush
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [175:0] operation;    // 255:80   defined by the offload engine
    logic [6:0]   reserved_73;  // 79:73
    logic         signalled;    // 72       ignored by the block
    logic [5:0]   reserved_66;  // 71:66
    logic [1:0]   opcode;       // 65:64    SQ_OP_*; 3 is reported as SEND
    logic [63:0]  wr_id;        // 63:0
  } send_wqe_t;

  // --------------------------------------------------------------------------
  // CQE, 32 bytes in host memory, one 256-bit beat
  // --------------------------------------------------------------------------
  localparam logic [7:0] CQE_OP_RECV  = 8'd0;
  localparam logic [7:0] CQE_OP_SEND  = 8'd1;
  localparam logic [7:0] CQE_OP_WRITE = 8'd2;
  localparam logic [7:0] CQE_OP_READ  = 8'd3;

  localparam logic [7:0] CQE_OK              = 8'd0;
  localparam logic [7:0] CQE_FLUSHED         = 8'd1;
  localparam logic [7:0] CQE_PLACEMENT_ERROR = 8'd2;
  localparam logic [7:0] CQE_NO_WRID         = 8'd3;  // send WQE unreadable

  typedef struct packed {
    logic         phase;        // 255      inverts on every pass around the ring
    logic [94:0]  reserved_160; // 254:160
    logic [15:0]  wqe_index;    // 159:144  RQ or SQ index of the completed work
    logic [15:0]  reserved_128; // 143:128
    logic [7:0]   reserved_120; // 127:120
    logic [7:0]   status;       // 119:112  CQE_OK, CQE_FLUSHED, CQE_PLACEMENT_ERROR, CQE_NO_WRID
    logic [7:0]   opcode;       // 111:104  CQE_OP_*
    logic [7:0]   qpn;          // 103:96
    logic [31:0]  byte_count;   // 95:64    receive CQEs only
    logic [63:0]  wr_id;        // 63:0
  } cqe_t;

  // --------------------------------------------------------------------------
  // Between units
  // --------------------------------------------------------------------------

  // Segment issued by rx_match, one for each placement command
  typedef struct packed {
    logic [7:0] qpn;
    logic [7:0] inbound;        // inbound number of the message
    logic [1:0] kind;           // MSG_*
    logic       last;           // last segment: the message is now complete on the wire
  } segment_issue_t;

  // Inbound message completed in order by cpl_order
  typedef struct packed {
    logic [7:0] qpn;
    logic [1:0] kind;           // MSG_*
    logic [7:0] status;         // CQE_OK, CQE_FLUSHED or CQE_PLACEMENT_ERROR
  } rx_completion_t;

  // Completion handed to cqe_writer
  typedef struct packed {
    logic [7:0]  qpn;
    logic [7:0]  opcode;        // CQE_OP_*
    logic [7:0]  status;
    logic [15:0] wqe_index;
    logic [31:0] byte_count;
    logic [63:0] wr_id;
  } cqe_request_t;

  // Operation of the send lane, seen by sq_order
  localparam logic [1:0] SQ_LANE_REQUEST  = 2'd0;  // sq_request_t in payload
  localparam logic [1:0] SQ_LANE_ACK      = 2'd1;  // tcp_ack_t in payload
  localparam logic [1:0] SQ_LANE_DOORBELL = 2'd2;  // doorbell_t in payload[63:0], DB_SQ or DB_VISIT

  typedef struct packed {
    logic [1:0]   kind;         // SQ_LANE_*
    logic [127:0] payload;
  } sq_lane_op_t;

  // Send lane's stages as sq_order sees them beside the modify stage:
  // sq_order keeps each QP's WR-ID chain head in flops and reads the ORT
  // head's word ahead of the op
  typedef struct packed {
    logic       stage_advance;  // the read stage moves into the modify stage
    logic       read_request;   // its op is an SQ_REQUEST
    logic       read_config;    // it is a configuration access
    logic [7:0] read_qpn;
    logic       read_ort_valid; // ORT chain fields of the entry it read
    logic [6:0] read_ort_head;
    logic       cfg_present;    // a configuration access is in the modify stage
    logic       cfg_write;      // it writes its entry in this cycle
    logic [8:0] cfg_wrid;       // bits 48:40 of the entry it writes
  } sq_lane_look_t;

  // Indirect access from the register file
  localparam logic [1:0] CTX_SELECT_RQ     = 2'd0;
  localparam logic [1:0] CTX_SELECT_SQ     = 2'd1;
  localparam logic [1:0] CTX_SELECT_CQ     = 2'd2;
  localparam logic [1:0] CTX_SELECT_CQ_MAP = 2'd3;   // QP number to CQ number

  typedef struct packed {
    logic        write;
    logic [1:0]  select;        // CTX_SELECT_*
    logic [7:0]  index;
    logic [63:0] data;
  } ctx_access_t;

  // Event counters of the register file, one pulse a count
  localparam int EVT_DESCRIPTOR       = 0;
  localparam int EVT_PLC_COMMAND      = 1;
  localparam int EVT_CQE_WRITTEN      = 2;
  localparam int EVT_PROTOCOL_ERROR   = 3;
  localparam int EVT_CQ_OVERFLOW      = 4;
  localparam int EVT_AXI_ERROR        = 5;
  localparam int EVT_PLACEMENT_ERROR  = 6;
  localparam int EVT_QP_ERROR         = 7;
  localparam int EVT_COUNT            = 8;

  // --------------------------------------------------------------------------
  // AXI4-Lite register map, byte addresses
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID             = 12'h000;  // RO  QPE_ID
  localparam logic [11:0] REG_RQ_BASE_LO     = 12'h010;  // RW  receive rings, 32-byte aligned
  localparam logic [11:0] REG_RQ_BASE_HI     = 12'h014;  // RW
  localparam logic [11:0] REG_SQ_BASE_LO     = 12'h018;  // RW  send rings
  localparam logic [11:0] REG_SQ_BASE_HI     = 12'h01C;  // RW
  localparam logic [11:0] REG_CQ_BASE_LO     = 12'h020;  // RW  completion rings
  localparam logic [11:0] REG_CQ_BASE_HI     = 12'h024;  // RW
  localparam logic [11:0] REG_RING_LOG2      = 12'h028;  // RW  3:0 RQ, 7:4 SQ, 11:8 CQ entries, log2
  localparam logic [11:0] REG_PREFETCH_DEPTH = 12'h02C;  // RW  7:0 cached WQEs a QP may hold
  localparam logic [11:0] REG_QP_ERROR       = 12'h030;  // WO  7:0 QP number sent to error
  localparam logic [11:0] REG_CTX_INDEX      = 12'h040;  // RW  7:0 index, 9:8 CTX_SELECT_*
  localparam logic [11:0] REG_CTX_DATA_LO    = 12'h044;  // RW
  localparam logic [11:0] REG_CTX_DATA_HI    = 12'h048;  // RW
  localparam logic [11:0] REG_CTX_COMMAND    = 12'h04C;  // WO  0 reads, 1 writes the selected entry
  localparam logic [11:0] REG_CTX_STATUS     = 12'h050;  // RO  0 busy
  localparam logic [11:0] REG_COUNTER_0      = 12'h080;  // RO  EVT_* counters, 4 bytes apart
  localparam logic [11:0] REG_QP_ERROR_MAP_0 = 12'h100;  // RO  QPs in error, 8 words
  localparam logic [11:0] REG_FLUSH_DONE_0   = 12'h120;  // RO  QPs whose flush is done, 8 words

  localparam logic [31:0] QPE_ID = 32'h5150_4501;

endpackage
