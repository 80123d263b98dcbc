// ============================================================================
// qpe_rx_match.sv : receive matcher and placement command build
// ============================================================================

module qpe_rx_match
  import qpe_pkg::*;
  import qpe_rx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Receive lane
  input  logic                          accept_valid,
  input  logic [7:0]                    accept_qpn,
  input  rq_lane_op_t                   accept_op,
  input  logic                          read_valid,
  input  logic [7:0]                    read_qpn,
  input  logic [1:0]                    read_kind,
  input  logic                          read_advance,
  input  logic                          mod_valid,
  output logic                          mod_ready,
  input  logic [7:0]                    mod_qpn,
  input  rq_lane_op_t                   mod_op,
  input  logic [63:0]                   mod_old,
  output logic [63:0]                   mod_new,
  output logic                          mod_write,

  // WQE pool
  input  logic [QP_COUNT-1:0][7:0]      qp_head,
  input  logic [QP_COUNT-1:0][7:0]      qp_unmatched,
  input  logic [WQE_ENTRIES-1:0][7:0]   entry_next,
  input  logic [WQE_ENTRIES-1:0]        entry_written,
  output logic                          hi_read_valid,
  output logic [7:0]                    hi_read_entry,
  input  wqe_hi_t                       hi_read_data,
  output logic                          match_valid,
  output logic [7:0]                    match_qpn,
  output logic                          match_single,
  output logic [31:0]                   match_byte_count,
  input  logic                          match_busy,
  input  logic                          evicted_valid,
  input  logic [7:0]                    evicted_entry,
  output logic [1:0]                    entry_in_use_valid,
  output logic [1:0][7:0]               entry_in_use,

  // WQE fetch
  output logic                          demand_valid,
  input  logic                          demand_ready,
  output logic [7:0]                    demand_qpn,
  output logic [15:0]                   demand_index,
  output logic                          prefetch_valid,
  output logic [7:0]                    prefetch_qpn,
  output logic [15:0]                   prefetch_index,
  output logic [7:0]                    prefetch_count,
  output logic [7:0]                    prefetch_unmatched,
  input  logic [7:0]                    prefetch_depth,

  // Errors and flush
  input  logic [QP_COUNT-1:0]           qp_in_error,
  output logic                          error_valid,
  output logic [7:0]                    error_qpn,
  output logic                          protocol_error,
  output logic                          flush_step_valid,
  output logic [7:0]                    flush_step_qpn,
  output logic                          flush_step_empty,

  // Placement commands and segment issue
  output logic                          plc_cmd_valid,
  input  logic                          plc_cmd_ready,
  output logic [127:0]                  plc_cmd_data,
  output logic                          seg_issue_valid,
  input  logic                          seg_issue_ready,
  output segment_issue_t                seg_issue,

  // Send completions to retire
  input  logic                          recv_cpl_valid,
  output logic                          recv_cpl_ready,
  input  rx_completion_t                recv_cpl,
  output logic                          retire_valid,
  input  logic                          retire_ready,
  output logic [7:0]                    retire_qpn,
  output logic [7:0]                    retire_status
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Bits 117:116 of a segment hold its DDP operation
  function automatic logic is_send(input rq_lane_op_t op);
    return (op.kind == RQ_LANE_SEGMENT) && (op.payload[117:116] == RX_OP_SEND);
  endfunction

  // --------------------------------------------------------------------------
  // Stage state beside the lane
  // --------------------------------------------------------------------------

  // Read stage
  logic        s1_entry_ok;
  logic [7:0]  s1_entry;
  logic        s1_fresh;
  wqe_hi_t     s1_wqe;

  // Modify stage
  logic        m_entry_ok;
  logic [7:0]  m_entry;
  wqe_hi_t     m_wqe;
  logic        m_next_ok;
  logic [7:0]  m_next_entry;
  logic [7:0]  m_unmatched;
  logic        m_in_error;

  // Slow WQE lookup of a waiting Send or flush step
  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_SEARCH,
    LOOKUP_CAPTURE
  } lookup_state_t;

  lookup_state_t lookup_state;

  // Issue queue, two entries
  typedef struct packed {
    segment_issue_t issue;
    plc_command_t   command;
  } issue_entry_t;

  issue_entry_t issue_queue [2];
  logic [1:0]   issue_count;
  logic         issue_read_pointer;
  logic         issue_write_pointer;

  // Placement output, main and skid registers
  logic         plc_main_valid;
  plc_command_t plc_main;
  logic         plc_skid_valid;
  plc_command_t plc_skid;

  // Flush retire request
  logic         flush_retire_valid;
  logic [7:0]   flush_retire_qpn;

  // --------------------------------------------------------------------------
  // WQE lookup at the lane's accept
  // --------------------------------------------------------------------------

  // A Send behind a Send of the same QP in the modify stage takes that
  // Send's entry, or the next one after its last segment, because the
  // pool's head pointer moves only after the modify stage fires
  logic         accept_send;
  logic         accept_follows;
  logic [7:0]   accept_entry;
  logic         accept_entry_ok;
  logic         lookup_read;
  rx_segment_t  mod_segment;

  assign mod_segment = rx_segment_t'(mod_op.payload);

  always_comb begin
    accept_send    = accept_valid & is_send(accept_op);
    accept_follows = mod_valid & is_send(mod_op) & (mod_qpn == accept_qpn);

    if (accept_follows) begin
      accept_entry    = mod_segment.last ? m_next_entry : m_entry;
      accept_entry_ok = m_entry_ok & (mod_segment.last ? m_next_ok : 1'b1);
    end else begin
      accept_entry    = qp_head[accept_qpn];
      accept_entry_ok = (qp_unmatched[accept_qpn] != 8'd0) & entry_written[accept_entry];
    end
  end

  // The slow lookup owns the read port when it needs it
  assign lookup_read = (lookup_state == LOOKUP_SEARCH) &
                       (qp_unmatched[mod_qpn] != 8'd0) &
                       entry_written[qp_head[mod_qpn]];

  always_comb begin
    hi_read_valid = 1'b0;
    hi_read_entry = accept_entry;
    if (lookup_read) begin
      hi_read_valid = 1'b1;
      hi_read_entry = qp_head[mod_qpn];
    end else if (accept_send && accept_entry_ok) begin
      hi_read_valid = 1'b1;
    end
  end

  // Entries that eviction must leave alone; an entry read at the accept
  // and evicted in the same cycle is caught by the read stage's check
  assign entry_in_use_valid[0] = read_valid & s1_entry_ok;
  assign entry_in_use[0]       = s1_entry;
  assign entry_in_use_valid[1] = mod_valid & (m_entry_ok | (lookup_state == LOOKUP_CAPTURE));
  assign entry_in_use[1]       = m_entry;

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

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      s1_entry    <= accept_entry;
      s1_entry_ok <= accept_send & accept_entry_ok & ~lookup_read;
    end else if (evicted_valid && evicted_entry == s1_entry) begin
      s1_entry_ok <= 1'b0;
    end

    if (s1_fresh) begin
      s1_wqe <= hi_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Modify stage state
  // --------------------------------------------------------------------------
  logic       fire;
  logic       match_now;
  logic       fire_error;
  logic       read_match_pending;
  logic [7:0] read_unmatched;
  logic [7:0] read_head;
  logic [7:0] read_next;

  // The lane moves an update into an empty modify stage only, so the match
  // of the update before it may still wait to be applied to the pool
  assign read_match_pending = match_valid & (match_qpn == read_qpn);
  assign read_unmatched     = qp_unmatched[read_qpn] - {7'd0, read_match_pending};
  assign read_head          = qp_head[read_qpn];
  assign read_next          = entry_next[s1_entry];

  always_ff @(posedge clk) begin
    if (read_advance) begin
      m_unmatched  <= read_unmatched;
      m_next_entry <= read_next;
      m_next_ok    <= s1_entry_ok & (read_unmatched >= 8'd2) & entry_written[read_next] &
                      ~(evicted_valid && evicted_entry == read_next);

      // A flush step uses the head entry as it is now
      if (read_kind == RQ_LANE_FLUSH) begin
        m_entry    <= read_head;
        m_entry_ok <= (read_unmatched != 8'd0) & entry_written[read_head] & ~read_match_pending &
                      ~(evicted_valid && evicted_entry == read_head);
      end else begin
        m_entry    <= s1_entry;
        m_entry_ok <= s1_entry_ok & ~(evicted_valid && evicted_entry == s1_entry);
      end

      if (s1_fresh) begin
        m_wqe <= hi_read_data;
      end else begin
        m_wqe <= s1_wqe;
      end
    end else begin
      if (evicted_valid && evicted_entry == m_entry) begin
        m_entry_ok <= 1'b0;
      end
      if (evicted_valid && evicted_entry == m_next_entry) begin
        m_next_ok <= 1'b0;
      end

      if (lookup_read) begin
        m_entry <= qp_head[mod_qpn];
      end

      if (lookup_state == LOOKUP_CAPTURE) begin
        m_wqe      <= hi_read_data;
        m_entry_ok <= ~(evicted_valid && evicted_entry == m_entry);
        m_next_ok  <= 1'b0;
      end
    end
  end

  // The error map is set a cycle after the event, so the event itself is
  // also seen
  logic read_in_error;
  logic mod_in_error;

  assign read_in_error = qp_in_error[read_qpn] | (error_valid & (error_qpn == read_qpn));
  assign mod_in_error  = qp_in_error[mod_qpn] | (error_valid & (error_qpn == mod_qpn));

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
  logic [15:0]  doorbell_index;
  logic         output_space;
  logic         send_posted;
  logic         send_msn_ok;
  logic         send_overlength;
  logic         send_single;
  logic [32:0]  send_end;
  logic [15:0]  fetch_index;
  logic [15:0]  fetch_posted;
  logic [7:0]   fetch_room;
  logic         fetch_now;
  logic         issue_now;
  logic         protocol_now;
  logic         demand_now;
  logic         flush_now;
  logic         flush_retire_now;
  logic         flush_empty_now;
  logic         wait_wqe;
  plc_command_t command_now;
  logic [1:0]   kind_now;

  assign old_context  = rq_context_t'(mod_old);
  assign doorbell_index = mod_op.payload[15:0];
  assign output_space = (issue_count != 2'd2);

  assign send_posted     = (old_context.head != old_context.tail);
  assign send_msn_ok     = (mod_segment.msn_stag[15:0] == old_context.head + 16'd1);
  assign send_end        = {1'b0, mod_segment.offset[31:0]} + {19'd0, mod_segment.length};
  assign send_overlength = (send_end > {1'b0, m_wqe.length});
  assign send_single     = (mod_segment.offset[31:0] == 32'd0);

  // Prefetch after the visit: fetch index is head plus unmatched entries
  assign fetch_index  = old_context.head + {8'd0, m_unmatched};
  assign fetch_posted = new_context.tail - fetch_index;
  assign fetch_room   = prefetch_depth - m_unmatched + {7'd0, match_now};

  always_comb begin
    new_context      = old_context;
    mod_write        = 1'b0;
    mod_ready        = 1'b1;
    wait_wqe         = 1'b0;
    issue_now        = 1'b0;
    fire_error       = 1'b0;
    protocol_now     = 1'b0;
    match_now        = 1'b0;
    fetch_now        = 1'b0;
    demand_now       = 1'b0;
    flush_now        = 1'b0;
    flush_retire_now = 1'b0;
    flush_empty_now  = 1'b0;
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
              end else if (!m_entry_ok) begin
                mod_ready  = 1'b0;
                wait_wqe   = 1'b1;
                demand_now = (qp_unmatched[mod_qpn] == 8'd0);
              end else if (send_overlength) begin
                fire_error   = 1'b1;
                protocol_now = 1'b1;
              end else if (!output_space || (mod_segment.last && !send_single && match_busy)) begin
                mod_ready = 1'b0;
              end else begin
                issue_now              = 1'b1;
                mod_write              = 1'b1;
                new_context.in_message = ~mod_segment.last;
                if (mod_segment.last) begin
                  new_context.inbound = old_context.inbound + 8'd1;
                  new_context.head    = old_context.head + 16'd1;
                  match_now           = 1'b1;
                  fetch_now           = 1'b1;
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
        new_context.tail = doorbell_index;
        mod_write        = 1'b1;
        fetch_now        = ~m_in_error;
      end

      default: begin
        // Flush step: one posted WQE a visit, fetched first if uncached
        flush_now = 1'b1;
        if (m_in_error) begin
          new_context.in_message = 1'b0;
          mod_write              = 1'b1;
          if (!send_posted) begin
            flush_empty_now = ~flush_retire_valid;
          end else if (m_entry_ok && !flush_retire_valid) begin
            new_context.head = old_context.head + 16'd1;
            match_now        = 1'b1;
            flush_retire_now = 1'b1;
          end else if (m_unmatched == 8'd0) begin
            demand_now = 1'b1;
          end
        end else begin
          flush_empty_now = 1'b1;
        end
      end
    endcase
  end

  assign fire = mod_valid & mod_ready;

  // --------------------------------------------------------------------------
  // Slow WQE lookup
  // --------------------------------------------------------------------------

  // The first waiting cycle only lets a pending pool update land
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
    end else begin
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (mod_valid && wait_wqe) begin
            lookup_state <= LOOKUP_SEARCH;
          end
        end
        LOOKUP_SEARCH: begin
          if (!mod_valid || !wait_wqe) begin
            lookup_state <= LOOKUP_IDLE;
          end else if (lookup_read) begin
            lookup_state <= LOOKUP_CAPTURE;
          end
        end
        default: begin
          lookup_state <= LOOKUP_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Command build
  // --------------------------------------------------------------------------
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
  assign seg_issue_valid = (issue_count != 2'd0) & plc_space;
  assign seg_issue       = issue_queue[issue_read_pointer].issue;
  assign issue_pop       = seg_issue_valid & seg_issue_ready;
  assign plc_push        = issue_pop;
  assign plc_pop         = plc_main_valid & plc_cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count         <= 2'd0;
      issue_read_pointer  <= 1'b0;
      issue_write_pointer <= 1'b0;
    end else begin
      issue_count <= issue_count + {1'b0, issue_push} - {1'b0, issue_pop};
      if (issue_push) begin
        issue_write_pointer <= ~issue_write_pointer;
      end
      if (issue_pop) begin
        issue_read_pointer <= ~issue_read_pointer;
      end
    end
  end

  // The free entry at the write pointer loads every cycle, so the owner's
  // decision drives only the pointer and the count
  always_ff @(posedge clk) begin
    if (issue_count != 2'd2) begin
      issue_queue[issue_write_pointer].command      <= command_now;
      issue_queue[issue_write_pointer].issue.qpn     <= mod_qpn;
      issue_queue[issue_write_pointer].issue.inbound <= old_context.inbound;
      issue_queue[issue_write_pointer].issue.kind    <= kind_now;
      issue_queue[issue_write_pointer].issue.last    <= mod_segment.last;
    end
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

  always_ff @(posedge clk) begin
    if (!plc_main_valid || plc_pop) begin
      plc_main <= plc_skid_valid ? plc_skid : issue_queue[issue_read_pointer].command;
    end else if (plc_push) begin
      plc_skid <= issue_queue[issue_read_pointer].command;
    end
  end

  assign plc_cmd_valid = plc_main_valid;
  assign plc_cmd_data  = plc_main;

  // --------------------------------------------------------------------------
  // Pool match, prefetch, demand
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid    <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      match_valid    <= fire & match_now;
      prefetch_valid <= fire & fetch_now & (fetch_posted != 16'd0) & (fetch_room != 8'd0) &
                        (prefetch_depth > m_unmatched - {7'd0, match_now});
    end
  end

  // Data beside a valid pulse loads every cycle
  always_ff @(posedge clk) begin
    match_qpn          <= mod_qpn;
    match_single       <= flush_now | send_single;
    match_byte_count   <= flush_now ? 32'd0 : send_end[31:0];
    prefetch_qpn       <= mod_qpn;
    prefetch_index     <= fetch_index;
    prefetch_unmatched <= m_unmatched;
    if (fetch_posted < {8'd0, fetch_room}) begin
      prefetch_count <= fetch_posted[7:0];
    end else begin
      prefetch_count <= fetch_room;
    end
  end

  // A demand stays up until the fetch unit takes it; a waiting Send raises
  // it again on later cycles if the entry has still not appeared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_valid <= 1'b0;
    end else if (demand_valid) begin
      if (demand_ready) begin
        demand_valid <= 1'b0;
      end
    end else if (mod_valid && demand_now && (lookup_state == LOOKUP_SEARCH || flush_now)) begin
      demand_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!demand_valid) begin
      demand_qpn   <= mod_qpn;
      demand_index <= old_context.head;
    end
  end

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

  assign mod_new = new_context;

  // The lane index already names the QP
  logic unused_segment_bits;
  assign unused_segment_bits = ^{mod_segment.kind, mod_segment.qpn, mod_segment.reserved_114,
                                 mod_segment.reserved_99, mod_op.payload[127:116]};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_issue_queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    issue_count <= 2'd2);

endmodule
