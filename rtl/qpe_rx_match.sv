// ============================================================================
// qpe_rx_match.sv : receive matcher and placement command build
// ============================================================================

module qpe_rx_match
  import qpe_pkg::*;
  import qpe_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Receive lane
  input  logic                  accept_valid,
  input  logic [7:0]            accept_qpn,
  input  rq_lane_op_t           accept_op,
  input  logic                  read_valid,
  input  logic [7:0]            read_qpn,
  input  logic                  read_advance,
  input  logic                  mod_valid,
  output logic                  mod_ready,
  input  logic                  mod_present,
  input  logic [7:0]            mod_qpn,
  input  rq_lane_op_t           mod_op,
  input  logic [63:0]           mod_old,
  output logic [63:0]           mod_new,
  output logic                  mod_write,

  // WQE pool lookups
  output logic [7:0]            accept_lookup_qpn,
  input  logic [7:0]            accept_head,
  input  logic                  accept_chain_valid,
  output logic [7:0]            read_entry,
  input  logic                  read_entry_written,
  output logic                  lookahead_use,
  output logic [7:0]            lookahead_entry,
  input  logic [7:0]            lookahead_next,
  output logic [7:0]            status_entry,
  input  logic                  status_entry_written,
  output logic                  hi_read_valid,
  output logic [7:0]            hi_read_entry,
  input  wqe_hi_t               hi_read_data,
  input  logic                  free_valid,
  input  logic [7:0]            free_entry,
  input  logic                  fill_done,
  input  logic [7:0]            fill_entry,

  // WQE pool operation, one a cycle, and the one registered in the pool
  output logic                  request_valid,
  output pool_op_t              request,
  input  logic                  op_valid,
  input  pool_op_t              op,
  input  logic                  op_links,
  input  logic                  match_busy,
  input  logic                  request_space,
  output logic                  evict_request,
  output logic [3:0]            lane_busy_valid,
  output logic [3:0][7:0]       lane_busy_qpn,

  // Send parked for its WQE
  output logic                  desc_hold,
  output logic                  replay_valid,
  input  logic                  replay_ready,
  output logic [7:0]            replay_qpn,
  output rq_lane_op_t           replay_op,

  // Prefetch visits to the receive lane
  output logic                  prefetch_req_valid,
  input  logic                  prefetch_req_ready,
  output logic [7:0]            prefetch_req_qpn,
  input  logic [7:0]            prefetch_depth,

  // Errors and flush
  input  logic [QP_COUNT-1:0]   qp_in_error,
  input  logic                  sq_error_valid,
  input  logic [7:0]            sq_error_qpn,
  output logic                  error_valid,
  output logic [7:0]            error_qpn,
  output logic                  protocol_error,
  output logic                  flush_step_valid,
  output logic [7:0]            flush_step_qpn,
  output logic                  flush_step_empty,
  output logic [1:0]            issue_pending,
  output logic                  issue_taken,

  // Placement commands and segment issue
  output logic                  plc_cmd_valid,
  input  logic                  plc_cmd_ready,
  output logic [127:0]          plc_cmd_data,
  output logic                  seg_issue_valid,
  input  logic                  seg_issue_ready,
  output segment_issue_t        seg_issue,

  // Send completions to retire
  input  logic                  recv_cpl_valid,
  output logic                  recv_cpl_ready,
  input  rx_completion_t        recv_cpl,
  output logic                  retire_valid,
  input  logic                  retire_ready,
  output logic [7:0]            retire_qpn,
  output logic [7:0]            retire_status
);

  // Segments of up to this many bytes keep their byte count in flops
  localparam int SHORT_BYTES = 64;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic is_send(input rq_lane_op_t lane_op);
    return (lane_op.kind == RQ_LANE_SEGMENT) && (lane_op.payload[117:116] == RX_OP_SEND);
  endfunction

  rx_segment_t mod_segment;
  logic        mod_is_send;

  assign mod_segment = rx_segment_t'(mod_op.payload);
  assign mod_is_send = is_send(mod_op);

  // --------------------------------------------------------------------------
  // Stage state beside the lane
  // --------------------------------------------------------------------------

  // Read stage: the entry read from u_wqe_hi at the accept
  logic        s1_has_data;
  logic [7:0]  s1_entry;
  logic        s1_fresh;

  // Modify stage: the entry whose u_wqe_hi word is held, and its next
  logic        m_has_data;
  logic [7:0]  m_entry;
  wqe_hi_t     m_wqe;
  logic [7:0]  m_next;
  logic [7:0]  m_next_of;
  logic        m_in_error;

  // Pool state of the modify stage's QP, kept current every cycle
  logic [7:0]  pool_head;
  logic        pool_chain_valid;
  logic        pool_written;

  // Slow read of u_wqe_hi for the modify stage
  logic        slow_read;
  logic        next_lookup;
  logic        slow_fresh;
  logic [7:0]  slow_entry;

  // Issue register: one segment on its way to cpl_order
  logic           issue_valid;
  segment_issue_t issue_held;
  plc_command_t   command_held;

  // Placement output, main and skid registers
  logic         plc_main_valid;
  plc_command_t plc_main;
  logic         plc_skid_valid;
  plc_command_t plc_skid;

  // Send parked for its WQE
  logic        park_valid;
  logic [7:0]  park_qpn;
  logic        park_last;
  logic [13:0] park_length;
  logic [15:0] park_msn;
  logic [31:0] park_offset;
  logic       park_has_entry;
  logic [7:0] park_entry;
  logic       park_ready;
  logic [5:0] park_timer;
  logic       park_fire;
  logic       park_filled;

  // Flush retire request
  logic         flush_retire_valid;
  logic [7:0]   flush_retire_qpn;

  // --------------------------------------------------------------------------
  // Entry guess at the lane's accept
  // --------------------------------------------------------------------------
  // A Send behind a Send of the same QP in the modify stage takes that
  // stage's entry, or the next one after a last segment; the modify stage
  // checks the guess against the pool's head before it uses the data
  logic       accept_send;
  logic       accept_follows;
  logic [7:0] accept_entry;

  assign accept_lookup_qpn = accept_qpn;
  assign accept_send       = accept_valid & is_send(accept_op);
  assign accept_follows    = mod_present & (mod_qpn == accept_qpn);

  always_comb begin
    if (accept_follows && mod_is_send && mod_segment.last) begin
      accept_entry = m_next;
    end else if (accept_follows && mod_is_send) begin
      accept_entry = m_entry;
    end else begin
      accept_entry = accept_head;
    end
  end

  // The modify stage's slow read goes first
  always_comb begin
    hi_read_valid = slow_read | accept_send;
    hi_read_entry = slow_read ? pool_head : accept_entry;
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_fresh <= 1'b0;
    end else begin
      s1_fresh <= accept_valid;
    end
  end

  // The data read at the accept is good if its entry is written in the read
  // stage and no fill came between; a fill of an entry after its read makes
  // the data held stale
  logic s1_refilled;
  logic m_refilled;

  assign s1_refilled = fill_done & (fill_entry == s1_entry);
  assign m_refilled  = fill_done & (fill_entry == m_entry);

  // The read data is held only by the modify stage, so a read stage that
  // waits drops it and the modify stage reads the entry again
  always_ff @(posedge clk) begin
    if (accept_valid) begin
      s1_entry    <= accept_entry;
      s1_has_data <= accept_send & ~slow_read;
    end else if (s1_refilled || s1_fresh) begin
      s1_has_data <= 1'b0;
    end
  end

  // A take applied now may link the entry looked up. A take that starts a
  // chain links nothing: its take_after is a stale newest field, which may
  // name an entry of another QP's chain
  logic [7:0] next_found;

  assign read_entry         = s1_entry;
  assign lookahead_use      = read_advance | slow_read | next_lookup;
  assign lookahead_entry    = (slow_read | next_lookup) ? pool_head : s1_entry;
  assign next_found         = (op_links & (op.take_after == lookahead_entry)) ? op.take_entry
                                                                                : lookahead_next;

  // --------------------------------------------------------------------------
  // Modify stage data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_fresh <= 1'b0;
    end else begin
      slow_fresh <= slow_read;
    end
  end

  always_ff @(posedge clk) begin
    if (slow_read) begin
      slow_entry <= pool_head;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      m_next_of <= s1_entry;
    end else if (slow_read || next_lookup) begin
      m_next_of <= pool_head;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      m_entry    <= s1_entry;
      m_has_data <= s1_has_data & s1_fresh & ~s1_refilled & read_entry_written;
      m_next     <= next_found;
      m_wqe      <= hi_read_data;
    end else if (slow_read || next_lookup) begin
      m_has_data <= m_has_data & ~slow_read;
      m_next     <= next_found;
    end else if (slow_fresh) begin
      m_entry    <= slow_entry;
      m_has_data <= 1'b1;
      m_wqe      <= hi_read_data;
    end else if (m_refilled) begin
      m_has_data <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pool state of the QP, from the accept on
  // --------------------------------------------------------------------------
  // Read at the accept, then kept current by the pool operations of the
  // same QP; the operation register is applied at the end of its cycle
  typedef struct packed {
    logic [7:0] head;
    logic       chain_valid;
  } qp_pool_t;

  function automatic qp_pool_t pool_forward(input qp_pool_t state, input logic [7:0] qpn,
                                            input logic valid, input pool_op_t operation);
    qp_pool_t result;
    result = state;
    if (valid && operation.qpn == qpn) begin
      if (operation.head_write) begin
        result.head = operation.head_value;
      end
      if (operation.take) begin
        result.chain_valid = 1'b1;
      end
    end
    return result;
  endfunction

  qp_pool_t accept_pool;
  qp_pool_t s1_pool;
  qp_pool_t m_pool;

  assign accept_pool = '{head: accept_head, chain_valid: accept_chain_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_pool <= '0;
      m_pool  <= '0;
    end else begin
      if (accept_valid) begin
        s1_pool <= pool_forward(accept_pool, accept_qpn, op_valid, op);
      end else begin
        s1_pool <= pool_forward(s1_pool, read_qpn, op_valid, op);
      end

      if (read_advance) begin
        m_pool <= pool_forward(s1_pool, read_qpn, op_valid, op);
      end else begin
        m_pool <= pool_forward(m_pool, mod_qpn, op_valid, op);
      end
    end
  end

  // A retire that empties the chain may leave chain_valid set here, which
  // is harmless: the context then counts no unmatched entry
  assign pool_head        = m_pool.head;
  assign pool_chain_valid = m_pool.chain_valid;
  assign status_entry     = pool_head;
  assign pool_written     = status_entry_written;

  // The error map is set a cycle after an event, so this lane's error event
  // and the send lane's are also seen. ctx_pipe decides a descriptor at
  // least 2 cycles after an earlier SQ_REQUEST of its QP, so m_in_error,
  // registered from these terms, then holds the request's error.
  logic read_in_error;
  logic mod_in_error;

  assign read_in_error = qp_in_error[read_qpn] | (error_valid & (error_qpn == read_qpn)) |
                         (sq_error_valid & (sq_error_qpn == read_qpn));
  assign mod_in_error  = qp_in_error[mod_qpn] | (error_valid & (error_qpn == mod_qpn)) |
                         (sq_error_valid & (sq_error_qpn == mod_qpn));

  always_ff @(posedge clk) begin
    if (read_advance) begin
      m_in_error <= read_in_error;
    end else begin
      m_in_error <= mod_in_error;
    end
  end

  // --------------------------------------------------------------------------
  // Owner logic
  // --------------------------------------------------------------------------
  rq_context_t  old_context;
  rq_context_t  new_context;
  logic         output_space;
  logic         is_prefetch_visit;
  logic         send_posted;
  logic         send_msn_ok;
  logic         send_overlength;
  logic         count_in_lo;
  logic [32:0]  send_end;
  logic [7:0]   unmatched;
  logic [7:0]   newest;
  logic         head_ready;
  logic         data_ready;
  logic         can_take;

  assign old_context       = rq_context_t'(mod_old);
  assign output_space      = ~issue_valid;
  assign is_prefetch_visit = (mod_op.kind == RQ_LANE_VISIT) & mod_op.payload[VISIT_PREFETCH_BIT];

  assign send_posted     = (old_context.head != old_context.tail);
  assign send_msn_ok     = (mod_segment.msn_stag[15:0] == old_context.head + 16'd1);
  assign send_end        = {1'b0, mod_segment.offset[31:0]} + {19'd0, mod_segment.length};
  assign send_overlength = (send_end > {1'b0, m_wqe.length});
  assign count_in_lo     = (mod_segment.offset[31:0] != 32'd0) | (mod_segment.length > 14'(SHORT_BYTES));

  // An eviction empties the chain and leaves the context's count stale
  // until the next write of the context
  assign unmatched  = pool_chain_valid ? old_context.unmatched : 8'd0;
  assign newest     = old_context.newest;
  assign head_ready = (unmatched != 8'd0) & pool_written;
  assign data_ready    = head_ready & m_has_data & (m_entry == pool_head);
  assign can_take      = free_valid & request_space & ~(op_valid & op.take);

  logic         fire;
  logic         fire_error;
  logic         protocol_now;
  logic         issue_now;
  logic         match_now;
  logic         take_allowed;
  logic         need_entry;
  logic         park_now;
  logic         flush_now;
  logic         flush_retire_now;
  logic         flush_empty_now;
  logic [1:0]   kind_now;

  always_comb begin
    new_context      = old_context;
    mod_write        = 1'b0;
    mod_ready        = 1'b1;
    issue_now        = 1'b0;
    fire_error       = 1'b0;
    protocol_now     = 1'b0;
    match_now        = 1'b0;
    take_allowed     = 1'b0;
    need_entry       = 1'b0;
    flush_now        = 1'b0;
    flush_retire_now = 1'b0;
    flush_empty_now  = 1'b0;
    slow_read        = 1'b0;
    next_lookup      = 1'b0;
    park_now         = 1'b0;
    kind_now         = MSG_SEND;

    case (mod_op.kind)
      RQ_LANE_SEGMENT: begin
        if (!m_in_error) begin
          case (mod_segment.op)
            RX_OP_SEND: begin
              kind_now = MSG_SEND;
              if (!send_posted) begin
                fire_error = 1'b1;
              end else if (!send_msn_ok) begin
                fire_error   = 1'b1;
                protocol_now = 1'b1;
              end else if (head_ready && !data_ready) begin
                // The entry is cached: read it again
                mod_ready = 1'b0;
                slow_read = mod_valid & ~slow_fresh;
              end else if (!head_ready) begin
                // The entry is missing or in flight: the Send parks and
                // leaves the lane to doorbells and visits, taking an entry
                // for its WQE at any depth
                park_now     = 1'b1;
                mod_write    = 1'b1;
                take_allowed = 1'b1;
                need_entry   = (unmatched == 8'd0);
              end else if (send_overlength) begin
                fire_error   = 1'b1;
                protocol_now = 1'b1;
              end else if (!output_space || (mod_segment.last && count_in_lo && match_busy)) begin
                mod_ready = 1'b0;
              end else begin
                issue_now              = 1'b1;
                mod_write              = 1'b1;
                take_allowed           = 1'b1;
                new_context.in_message = ~mod_segment.last;
                if (mod_segment.last) begin
                  new_context.inbound = old_context.inbound + 8'd1;
                  new_context.head    = old_context.head + 16'd1;
                  match_now           = 1'b1;
                end
              end
            end

            RX_OP_WRITE, RX_OP_READ_RESP: begin
              kind_now = (mod_segment.op == RX_OP_WRITE) ? MSG_WRITE : MSG_READ_RESP;
              if (!output_space) begin
                mod_ready = 1'b0;
              end else begin
                issue_now              = 1'b1;
                mod_write              = 1'b1;
                take_allowed           = 1'b1;
                new_context.in_message = ~mod_segment.last;
                if (mod_segment.last) begin
                  new_context.inbound = old_context.inbound + 8'd1;
                end
              end
            end

            default: begin
              fire_error   = 1'b1;
              protocol_now = 1'b1;
            end
          endcase
        end
      end

      RQ_LANE_TERMINATE: begin
        fire_error = ~m_in_error;
      end

      RQ_LANE_DOORBELL: begin
        new_context.tail = mod_op.payload[15:0];
        mod_write        = 1'b1;
        take_allowed     = ~m_in_error;
      end

      default: begin
        if (is_prefetch_visit) begin
          mod_write    = ~m_in_error;
          take_allowed = ~m_in_error;
        end else if (m_in_error) begin
          // Flush step: one posted WQE a visit, fetched first if uncached
          flush_now              = 1'b1;
          mod_write              = 1'b1;
          new_context.in_message = 1'b0;
          if (!send_posted) begin
            flush_empty_now = ~flush_retire_valid;
          end else if (head_ready && !flush_retire_valid && unmatched > 8'd1 && m_next_of != pool_head) begin
            // The new head is the next entry: look it up first
            mod_ready   = 1'b0;
            next_lookup = mod_valid;
          end else if (head_ready && !flush_retire_valid) begin
            new_context.head = old_context.head + 16'd1;
            match_now        = 1'b1;
            flush_retire_now = 1'b1;
          end else begin
            take_allowed = 1'b1;
            need_entry   = (unmatched == 8'd0);
          end
        end else begin
          flush_now       = 1'b1;
          flush_empty_now = 1'b1;
        end
      end
    endcase
  end

  assign fire = mod_valid & mod_ready;

  // --------------------------------------------------------------------------
  // Takes: one entry at a visit for prefetch, or one for a waiting Send
  // --------------------------------------------------------------------------
  logic [7:0]   after_match;
  logic [15:0]  fetch_index;
  logic [15:0]  fetch_posted;
  logic         depth_room;
  logic         take_wanted;
  logic         take_now;
  logic         take_blocked;
  logic         more_wanted;

  assign after_match   = unmatched - {7'd0, match_now};
  assign fetch_index   = new_context.head + {8'd0, after_match};
  assign fetch_posted  = new_context.tail - fetch_index;
  assign depth_room    = (after_match < prefetch_depth) | need_entry;
  assign take_wanted   = fire & take_allowed & (fetch_posted != 16'd0) & depth_room;
  assign take_now      = take_wanted & can_take;
  // A take held off with a free entry, by a full fetch queue or a take in
  // the operation register, is tried again at a prefetch visit; with no
  // free entry, a Send that waits makes the pool evict
  assign take_blocked  = take_wanted & free_valid & ~can_take;
  assign more_wanted    = (fetch_posted > 16'd1) & ({1'b0, after_match} + 9'd1 < {1'b0, prefetch_depth});

  assign evict_request = ((mod_valid & need_entry) | (park_valid & ~park_has_entry)) &
                         ~free_valid & ~(op_valid & op.take);

  // The lane writes the context only with mod_write, so the pool fields
  // are always set
  rq_context_t written_context;

  always_comb begin
    written_context           = new_context;
    written_context.unmatched = after_match + {7'd0, take_now};
    written_context.newest    = take_now ? free_entry : newest;
  end

  assign mod_new = written_context;

  // Lane stages and the parked Send, which eviction leaves alone
  assign lane_busy_valid = {park_valid, mod_present, read_valid, accept_valid};
  assign lane_busy_qpn   = {park_qpn, mod_qpn, read_qpn, accept_qpn};

  // --------------------------------------------------------------------------
  // Parked Send
  // --------------------------------------------------------------------------
  // It comes back when its entry is filled, when a free entry appears for
  // one to take, or after 64 cycles in any case; only the fields of a Send
  // are held
  localparam int PARK_RETRY = 63;


  assign park_fire   = fire & park_now;
  assign park_filled = fill_done & (fill_entry == park_entry);

  // The Send holds the descriptor input from the cycle it waits in the
  // modify stage, also while it waits there for the send lane, so nothing
  // passes it
  assign desc_hold    = park_valid | (mod_present & mod_is_send & ~data_ready);
  assign replay_valid = park_valid & (park_ready | (park_timer == 6'(PARK_RETRY)) |
                                      (~park_has_entry & free_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (park_fire) begin
      park_valid <= 1'b1;
    end else if (replay_ready) begin
      park_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park_fire) begin
      replay_qpn     <= mod_qpn;
      park_last      <= mod_segment.last;
      park_length    <= mod_segment.length;
      park_msn       <= mod_segment.msn_stag[15:0];
      park_offset    <= mod_segment.offset[31:0];
      park_has_entry <= ~need_entry | take_now;
      park_entry     <= need_entry ? free_entry : pool_head;
      park_ready     <= ~need_entry & fill_done & (fill_entry == pool_head);
      park_timer     <= 6'd0;
    end else begin
      if (park_filled && park_has_entry) begin
        park_ready <= 1'b1;
      end
      if (park_timer != 6'(PARK_RETRY)) begin
        park_timer <= park_timer + 6'd1;
      end
    end
  end

  assign park_qpn = replay_qpn;

  always_comb begin
    rx_segment_t segment;

    segment                 = '0;
    segment.kind            = DESC_RX_SEGMENT;
    segment.qpn             = replay_qpn;
    segment.op              = RX_OP_SEND;
    segment.last            = park_last;
    segment.length          = park_length;
    segment.msn_stag[15:0]  = park_msn;
    segment.offset[31:0]    = park_offset;
    replay_op               = '0;
    replay_op.kind          = RQ_LANE_SEGMENT;
    replay_op.payload       = segment;
  end

  // --------------------------------------------------------------------------
  // Pool operation, registered in the pool
  // --------------------------------------------------------------------------
  // New head: the next entry after a match, or the entry taken now
  always_comb begin
    request_valid         = fire & (mod_write | match_now);
    request               = '0;
    request.qpn           = mod_qpn;
    request.match         = fire & match_now;
    request.match_entry   = pool_head;
    request.match_in_lo   = ~flush_now & count_in_lo;
    request.match_short   = flush_now ? 6'd0 : 6'(mod_segment.length - 14'd1);
    request.match_count   = send_end[31:0];
    request.head_write    = (fire & match_now & (after_match != 8'd0)) | (take_now & (after_match == 8'd0));
    request.head_value    = (after_match != 8'd0) ? m_next : free_entry;
    request.take          = take_now;
    request.take_entry    = free_entry;
    request.take_after    = newest;
    request.take_index    = fetch_index;
  end

  // --------------------------------------------------------------------------
  // Prefetch visits: a QP that still has posted WQEs to fetch asks again
  // --------------------------------------------------------------------------
  // Each QP has a wanted bit, so no request is dropped however many QPs ask
  // at once. A QP that already waits needs no second visit: its visit comes
  // after the request and sees the context as the request left it. The
  // request is registered before it sets its bit, and the pick goes from
  // registers to registers, so neither the owner's decision nor the lane's
  // ready reaches the 256-bit map.
  logic                visit_ask;
  logic [7:0]          visit_ask_qpn;
  logic [QP_COUNT-1:0] visit_wanted;
  logic                visit_load;
  logic                visit_loaded;
  logic [7:0]          visit_pick;
  logic                visit_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_ask <= 1'b0;
    end else begin
      visit_ask <= ((take_now & more_wanted) | take_blocked) & ~flush_now;
    end
  end

  always_ff @(posedge clk) begin
    visit_ask_qpn <= mod_qpn;
  end

  // Round robin in QP order: the lowest QP above the one served last, else
  // the lowest QP, so a QP that asks is served within 256 visits.
  // prefetch_req_qpn keeps the QP served last after its visit is taken. The
  // pick is made by groups of 16 QPs: the last group's QPs above the last,
  // else the lowest QP of the next group with a bit set, which may be the
  // last group again. This needs no 256-bit mask or shift.
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 4'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] above_of_16(input logic [3:0] index);
    logic [15:0] above;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      above[bit_index] = (4'(bit_index) > index);
    end
    return above;
  endfunction

  logic [15:0] visit_group_any;
  logic [15:0] visit_groups_after;
  logic [15:0] visit_last_group;
  logic [15:0] visit_last_after;
  logic [3:0]  visit_next_group;
  logic [15:0] visit_next_members;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      visit_group_any[group] = |visit_wanted[16 * group +: 16];
    end
  end

  assign visit_last_group   = visit_wanted[16 * prefetch_req_qpn[7:4] +: 16];
  assign visit_last_after   = visit_last_group & above_of_16(prefetch_req_qpn[3:0]);
  assign visit_groups_after = visit_group_any & above_of_16(prefetch_req_qpn[7:4]);
  assign visit_next_group   = lowest_of_16((|visit_groups_after) ? visit_groups_after : visit_group_any);
  assign visit_next_members = visit_wanted[16 * visit_next_group +: 16];
  assign visit_pick         = (|visit_last_after) ? {prefetch_req_qpn[7:4], lowest_of_16(visit_last_after)}
                                                  : {visit_next_group, lowest_of_16(visit_next_members)};

  // The picked bit clears a cycle after the pick, from the output register,
  // which holds the visit in that cycle, so no QP is picked twice
  assign visit_load         = ~prefetch_req_valid & (|visit_group_any);
  assign visit_pop          = prefetch_req_valid & prefetch_req_ready;

  // A request in the cycle of the clear keeps its bit, which costs at most
  // one visit that takes nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_wanted <= '0;
    end else begin
      for (int qpn = 0; qpn < QP_COUNT; qpn++) begin
        if (visit_ask && visit_ask_qpn == 8'(qpn)) begin
          visit_wanted[qpn] <= 1'b1;
        end else if (visit_loaded && prefetch_req_qpn == 8'(qpn)) begin
          visit_wanted[qpn] <= 1'b0;
        end
      end
    end
  end

  // The output register loads only when empty, so at most one visit every 2
  // cycles is offered, far above the rate at which wqe_fetch reads WQEs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_loaded       <= 1'b0;
      prefetch_req_valid <= 1'b0;
      prefetch_req_qpn   <= '0;
    end else begin
      visit_loaded <= visit_load;
      if (visit_load) begin
        prefetch_req_valid <= 1'b1;
        prefetch_req_qpn   <= visit_pick;
      end else if (visit_pop) begin
        prefetch_req_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command build
  // --------------------------------------------------------------------------
  plc_command_t command_now;

  always_comb begin
    command_now             = '0;
    command_now.length      = mod_segment.length;
    command_now.first       = ~old_context.in_message;
    command_now.last        = mod_segment.last;
    command_now.tag.qpn     = mod_qpn;
    command_now.tag.inbound = old_context.inbound[5:0];
    command_now.tag.kind    = kind_now;
    if (kind_now == MSG_SEND) begin
      command_now.stag    = m_wqe.stag;
      command_now.address = m_wqe.address + {32'd0, mod_segment.offset[31:0]};
    end else begin
      command_now.stag    = mod_segment.msn_stag;
      command_now.address = mod_segment.offset;
    end
  end

  // --------------------------------------------------------------------------
  // Issue queue and placement output
  // --------------------------------------------------------------------------
  logic issue_push;
  logic issue_pop;
  logic plc_space;
  logic plc_push;
  logic plc_pop;

  assign issue_push = fire & issue_now;

  // Space is taken from registers only, so the DMA engine's ready reaches
  // no further than the output registers
  assign plc_space       = ~plc_skid_valid;
  assign seg_issue_valid = issue_valid & plc_space;
  assign seg_issue       = issue_held;
  assign issue_pop       = seg_issue_valid & seg_issue_ready;
  assign plc_push        = issue_pop;
  assign plc_pop         = plc_main_valid & plc_cmd_ready;
  assign issue_pending   = {1'b0, issue_valid};
  assign issue_taken     = issue_pop;

  // One register is enough at one segment every 2 cycles, since it passes
  // on in the cycle after it is loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_push) begin
      issue_valid <= 1'b1;
    end else if (issue_pop) begin
      issue_valid <= 1'b0;
    end
  end

  // The empty register loads every cycle, so the owner's decision drives
  // only the valid bit
  logic held_clk;

  qpe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (!issue_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    command_held       <= command_now;
    issue_held.qpn     <= mod_qpn;
    issue_held.inbound <= old_context.inbound;
    issue_held.kind    <= kind_now;
    issue_held.last    <= mod_segment.last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plc_main_valid <= 1'b0;
      plc_skid_valid <= 1'b0;
    end else begin
      if (!plc_main_valid || plc_pop) begin
        plc_main_valid <= plc_skid_valid | plc_push;
        plc_skid_valid <= 1'b0;
      end else if (plc_push) begin
        plc_skid_valid <= 1'b1;
      end
    end
  end

  logic plc_main_clk;
  logic plc_skid_clk;

  qpe_clock_gate u_plc_main_gate (
    .clk         (clk),
    .enable      (!plc_main_valid || plc_pop),
    .test_enable (scan_en),
    .gated_clk   (plc_main_clk)
  );

  always_ff @(posedge plc_main_clk) begin
    plc_main <= plc_skid_valid ? plc_skid : command_held;
  end

  qpe_clock_gate u_plc_skid_gate (
    .clk         (clk),
    .enable      (plc_main_valid && !plc_pop && plc_push),
    .test_enable (scan_en),
    .gated_clk   (plc_skid_clk)
  );

  always_ff @(posedge plc_skid_clk) begin
    plc_skid <= command_held;
  end

  assign plc_cmd_valid = plc_main_valid;
  assign plc_cmd_data  = plc_main;

  // --------------------------------------------------------------------------
  // Errors and flush steps
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid      <= 1'b0;
      protocol_error   <= 1'b0;
      flush_step_valid <= 1'b0;
    end else begin
      error_valid      <= fire & fire_error;
      protocol_error   <= fire & protocol_now;
      flush_step_valid <= fire & flush_now;
    end
  end

  always_ff @(posedge clk) begin
    error_qpn        <= mod_qpn;
    flush_step_qpn   <= mod_qpn;
    flush_step_empty <= flush_empty_now;
  end

  // --------------------------------------------------------------------------
  // Retire requests
  // --------------------------------------------------------------------------
  logic recv_send;

  assign recv_send = recv_cpl_valid & (recv_cpl.kind == MSG_SEND);

  // Other kinds complete elsewhere and are only taken here
  assign retire_valid   = recv_send | flush_retire_valid;
  assign retire_qpn     = recv_send ? recv_cpl.qpn : flush_retire_qpn;
  assign retire_status  = recv_send ? recv_cpl.status : CQE_FLUSHED;
  assign recv_cpl_ready = ~recv_send | retire_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_retire_valid <= 1'b0;
    end else if (fire && flush_retire_now) begin
      flush_retire_valid <= 1'b1;
    end else if (!recv_send && retire_ready) begin
      flush_retire_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && flush_retire_now) begin
      flush_retire_qpn <= mod_qpn;
    end
  end

  // The lane index already names the QP
  logic unused_segment_bits;
  assign unused_segment_bits = ^{mod_segment.kind, mod_segment.qpn, mod_segment.reserved_114,
                                 mod_segment.reserved_99, mod_op.payload[127:116], old_context.reserved_0};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_take_has_free_entry : assert property (@(posedge clk) disable iff (!rst_n)
    take_now |-> free_valid);

endmodule
