// ============================================================================
// qpe_wqe_fetch.sv : receive-WQE prefetch, demand fetch and eviction
// ============================================================================

module qpe_wqe_fetch
  import qpe_pkg::*;
  import qpe_rx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Configuration
  input  logic [63:0]                   rq_ring_base,
  input  logic [3:0]                    rq_ring_log2,
  input  logic [7:0]                    prefetch_depth,
  input  logic [QP_COUNT-1:0]           qp_in_error,

  // Pool state
  input  logic [QP_COUNT-1:0][7:0]      qp_oldest,
  input  logic [QP_COUNT-1:0][7:0]      qp_newest,
  input  logic [QP_COUNT-1:0][7:0]      qp_unmatched,
  input  logic [WQE_ENTRIES-1:0][7:0]   entry_next,
  input  logic [WQE_ENTRIES-1:0]        entry_written,
  input  logic [7:0]                    free_head,
  input  logic                          free_valid,
  input  logic [1:0]                    entry_in_use_valid,
  input  logic [1:0][7:0]               entry_in_use,

  // Pool operations
  output logic                          take_valid,
  input  logic                          take_ready,
  output logic [7:0]                    take_qpn,
  output logic                          take_evicted,
  output logic [7:0]                    take_entry,
  output logic                          evict_valid,
  input  logic                          evict_ready,
  output logic [7:0]                    evict_qpn,
  output logic [7:0]                    evict_predecessor,
  output logic                          evict_predecessor_valid,
  output logic                          evict_pending,

  // Requests from rx_match
  input  logic                          demand_valid,
  output logic                          demand_ready,
  input  logic [7:0]                    demand_qpn,
  input  logic [15:0]                   demand_index,
  input  logic                          prefetch_valid,
  input  logic [7:0]                    prefetch_qpn,
  input  logic [15:0]                   prefetch_index,
  input  logic [7:0]                    prefetch_count,
  input  logic [7:0]                    prefetch_unmatched,

  // WQE reads
  output logic                          wqe_rd_req_valid,
  input  logic                          wqe_rd_req_ready,
  output logic [63:0]                   wqe_rd_req_addr,
  output logic [7:0]                    wqe_rd_req_entry,
  input  logic                          wqe_rd_rsp_valid,
  output logic                          wqe_rd_rsp_ready,
  input  logic [7:0]                    wqe_rd_rsp_entry,
  input  logic [255:0]                  wqe_rd_rsp_data,
  input  logic                          wqe_rd_rsp_error,

  // Fill of the cache
  output logic                          fill_valid,
  input  logic                          fill_ready,
  output logic [7:0]                    fill_entry,
  output logic [255:0]                  fill_data,
  output logic [15:0]                   fill_rq_index,

  // AXI error on a WQE read
  output logic                          axi_error_valid,
  output logic [7:0]                    axi_error_qpn
);

  localparam int READ_SLOTS = 16;
  localparam int JOB_DEPTH  = 4;

  // --------------------------------------------------------------------------
  // Reads in flight: the pool entry names the slot on return
  // --------------------------------------------------------------------------
  logic [READ_SLOTS-1:0]        slot_valid;
  logic [READ_SLOTS-1:0][7:0]   slot_entry;
  logic [READ_SLOTS-1:0][7:0]   slot_qpn;
  logic [READ_SLOTS-1:0][15:0]  slot_index;
  logic                         slot_available;
  logic [3:0]                   slot_free;
  logic [3:0]                   slot_return;

  always_comb begin
    slot_available = 1'b0;
    slot_free      = '0;
    for (int slot = READ_SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        slot_available = 1'b1;
        slot_free      = 4'(slot);
      end
    end
  end

  always_comb begin
    slot_return = '0;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      if (slot_valid[slot] && slot_entry[slot] == wqe_rd_rsp_entry) begin
        slot_return = 4'(slot);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------
  logic fill_fire;

  assign fill_valid       = wqe_rd_rsp_valid;
  assign fill_entry       = wqe_rd_rsp_entry;
  assign fill_data        = wqe_rd_rsp_data;
  assign fill_rq_index    = slot_index[slot_return];
  assign wqe_rd_rsp_ready = fill_ready;
  assign fill_fire        = fill_valid & fill_ready;

  // An errored beat still fills its entry, so eviction and the flush walker
  // never wait on it; its QP goes to error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error_valid <= 1'b0;
    end else begin
      axi_error_valid <= fill_fire & wqe_rd_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_fire) begin
      axi_error_qpn <= slot_qpn[slot_return];
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch jobs
  // --------------------------------------------------------------------------

  // One job a QP at most; eviction and demand cancel it by flipping the
  // QP's generation bit, which a queued job must still match
  logic [QP_COUNT-1:0] job_pending;
  logic [QP_COUNT-1:0] job_generation;

  typedef struct packed {
    logic [7:0]  qpn;
    logic [15:0] index;
    logic [7:0]  count;
    logic        generation;
  } job_t;

  job_t                 job_queue [JOB_DEPTH];
  logic [1:0]           job_read_pointer;
  logic [1:0]           job_write_pointer;
  logic [2:0]           job_count;
  logic                 job_push;
  logic                 job_pop;
  logic                 job_active;
  job_t                 job;
  logic                 job_finish;
  logic                 cancel_valid;
  logic [7:0]           cancel_qpn;

  // --------------------------------------------------------------------------
  // Demand and eviction
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    DEMAND_IDLE,
    DEMAND_CHECK,
    DEMAND_SCAN,
    DEMAND_WALK,
    DEMAND_EVICT,
    DEMAND_TAKE
  } demand_state_t;

  demand_state_t demand_state;
  logic [7:0]    demand_held_qpn;
  logic [15:0]   demand_held_index;
  logic [8:0]    scan_count;
  logic [7:0]    scan_qpn;
  logic [7:0]    victim_qpn;
  logic [7:0]    victim_count;
  logic [7:0]    victim_entry;
  logic [7:0]    victim_entry_held;
  logic [7:0]    walk_entry;
  logic          walk_has_predecessor;
  logic          victim_in_use;
  logic          evict_check;

  assign demand_ready = (demand_state == DEMAND_IDLE);
  assign scan_qpn     = scan_count[7:0];

  assign victim_entry = qp_newest[victim_qpn];

  always_comb begin
    victim_in_use = 1'b0;
    for (int user = 0; user < 2; user++) begin
      if (entry_in_use_valid[user] && entry_in_use[user] == victim_entry) begin
        victim_in_use = 1'b1;
      end
    end
  end

  // The chain may have moved since the walk: evict only if the entry is
  // still the newest, written, unused, and linked to the predecessor found
  assign evict_check = (qp_unmatched[victim_qpn] != 8'd0) & entry_written[victim_entry] & ~victim_in_use &
                       (walk_has_predecessor ? ((entry_next[walk_entry] == victim_entry) &
                                                (qp_oldest[victim_qpn] != victim_entry))
                                             : (qp_oldest[victim_qpn] == victim_entry));

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  logic        request_valid;
  logic        issue_demand;
  logic        issue_job;
  logic        issue;
  logic [7:0]  issue_qpn;
  logic [15:0] issue_index;
  logic        job_usable;
  logic        job_drop;

  assign job_usable = job_active & ~qp_in_error[job.qpn] &
                      (qp_unmatched[job.qpn] < prefetch_depth) & (job.count != 8'd0);
  assign job_drop   = job_active & (~job_usable | ~free_valid) & (demand_state == DEMAND_IDLE);

  always_comb begin
    issue_demand = 1'b0;
    issue_job    = 1'b0;
    if (!request_valid && slot_available && take_ready) begin
      if (demand_state == DEMAND_TAKE) begin
        issue_demand = 1'b1;
      end else if (demand_state == DEMAND_CHECK && free_valid &&
                   qp_unmatched[demand_held_qpn] == 8'd0) begin
        issue_demand = 1'b1;
      end else if (demand_state == DEMAND_IDLE && job_usable && free_valid) begin
        issue_job = 1'b1;
      end
    end
  end

  assign issue       = issue_demand | issue_job;
  assign issue_qpn   = issue_demand ? demand_held_qpn : job.qpn;
  assign issue_index = issue_demand ? demand_held_index : job.index;

  assign take_valid   = issue;
  assign take_qpn     = issue_qpn;
  assign take_evicted = (demand_state == DEMAND_TAKE);
  assign take_entry   = take_evicted ? victim_entry_held : free_head;

  // --------------------------------------------------------------------------
  // Demand sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_state <= DEMAND_IDLE;
    end else begin
      case (demand_state)
        DEMAND_IDLE: begin
          if (demand_valid) begin
            demand_state <= DEMAND_CHECK;
          end
        end

        // Nothing to do once the QP has an entry, cached or in flight
        DEMAND_CHECK: begin
          if (qp_unmatched[demand_held_qpn] != 8'd0 || issue_demand) begin
            demand_state <= DEMAND_IDLE;
          end else if (!free_valid) begin
            demand_state <= DEMAND_SCAN;
          end
        end

        // One QP a cycle; the QP with the most unmatched entries wins, and
        // with none to evict the demand waits for a retire to free an entry
        DEMAND_SCAN: begin
          if (scan_count[8]) begin
            if (victim_count == 8'd0) begin
              demand_state <= DEMAND_CHECK;
            end else begin
              demand_state <= DEMAND_WALK;
            end
          end
        end

        // A walk that runs past every entry met a chain that changed under
        // it, and the demand starts again
        DEMAND_WALK: begin
          if (scan_count[8]) begin
            demand_state <= DEMAND_CHECK;
          end else if (!walk_has_predecessor && qp_oldest[victim_qpn] != victim_entry) begin
            demand_state <= DEMAND_WALK;
          end else if (walk_has_predecessor && entry_next[walk_entry] != victim_entry) begin
            demand_state <= DEMAND_WALK;
          end else begin
            demand_state <= DEMAND_EVICT;
          end
        end

        DEMAND_EVICT: begin
          if (evict_valid && evict_ready) begin
            demand_state <= DEMAND_TAKE;
          end else if (!evict_check && entry_written[victim_entry] && !victim_in_use) begin
            demand_state <= DEMAND_CHECK;
          end
        end

        default: begin
          if (issue_demand) begin
            demand_state <= DEMAND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (demand_valid && demand_ready) begin
      demand_held_qpn   <= demand_qpn;
      demand_held_index <= demand_index;
    end

    if (demand_state == DEMAND_CHECK) begin
      scan_count   <= 9'd0;
      victim_count <= 8'd0;
      victim_qpn   <= 8'd0;
    end else if (demand_state == DEMAND_SCAN) begin
      if (scan_count[8]) begin
        scan_count <= 9'd0;
      end else begin
        scan_count <= scan_count + 9'd1;
        if (scan_qpn != demand_held_qpn && qp_unmatched[scan_qpn] > victim_count) begin
          victim_count <= qp_unmatched[scan_qpn];
          victim_qpn   <= scan_qpn;
        end
      end
    end else if (demand_state == DEMAND_WALK) begin
      scan_count <= scan_count + 9'd1;
    end

    // The walk starts at the oldest entry and stops before the newest
    if (demand_state == DEMAND_SCAN) begin
      walk_has_predecessor <= 1'b0;
    end else if (demand_state == DEMAND_WALK) begin
      if (!walk_has_predecessor) begin
        if (qp_oldest[victim_qpn] != victim_entry) begin
          walk_entry           <= qp_oldest[victim_qpn];
          walk_has_predecessor <= 1'b1;
        end
      end else if (entry_next[walk_entry] != victim_entry) begin
        walk_entry <= entry_next[walk_entry];
      end
    end

    if (evict_valid && evict_ready) begin
      victim_entry_held <= victim_entry;
    end
  end

  assign evict_valid             = (demand_state == DEMAND_EVICT) & evict_check;
  assign evict_pending           = (demand_state == DEMAND_EVICT);
  assign evict_qpn               = victim_qpn;
  assign evict_predecessor       = walk_entry;
  assign evict_predecessor_valid = walk_has_predecessor;

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------

  // A demand or eviction of a QP cancels its job, because either moves the
  // QP's fetch index away from the job's
  assign cancel_valid = (demand_valid & demand_ready) | (evict_valid & evict_ready);
  assign cancel_qpn   = (demand_valid & demand_ready) ? demand_qpn : victim_qpn;

  // A take or eviction since the visit read the unmatched count makes the
  // request's fetch index stale, and it is dropped
  assign job_push = prefetch_valid & ~job_pending[prefetch_qpn] & (job_count != 3'(JOB_DEPTH)) &
                    (qp_unmatched[prefetch_qpn] == prefetch_unmatched) &
                    ~(cancel_valid & (cancel_qpn == prefetch_qpn)) &
                    ~((demand_state != DEMAND_IDLE) & (demand_held_qpn == prefetch_qpn));
  assign job_pop  = ~job_active & (job_count != 3'd0);

  assign job_finish = job_active & (job_drop | (issue_job & (job.count == 8'd1)) |
                                    ~job_pending[job.qpn] | (job_generation[job.qpn] != job.generation));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_read_pointer  <= '0;
      job_write_pointer <= '0;
      job_count         <= '0;
      job_active        <= 1'b0;
    end else begin
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
      if (job_push) begin
        job_write_pointer <= job_write_pointer + 2'd1;
      end
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + 2'd1;
        job_active       <= 1'b1;
      end else if (job_finish) begin
        job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_queue[job_write_pointer].qpn        <= prefetch_qpn;
      job_queue[job_write_pointer].index      <= prefetch_index;
      job_queue[job_write_pointer].count      <= prefetch_count;
      job_queue[job_write_pointer].generation <= ~job_generation[prefetch_qpn];
    end

    if (job_pop) begin
      job <= job_queue[job_read_pointer];
    end else if (issue_job) begin
      job.index <= job.index + 16'd1;
      job.count <= job.count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_pending    <= '0;
      job_generation <= '0;
    end else begin
      if (job_finish && job_generation[job.qpn] == job.generation) begin
        job_pending[job.qpn] <= 1'b0;
      end

      if (job_push) begin
        job_pending[prefetch_qpn]    <= 1'b1;
        job_generation[prefetch_qpn] <= ~job_generation[prefetch_qpn];
      end

      if (cancel_valid) begin
        job_pending[cancel_qpn]    <= 1'b0;
        job_generation[cancel_qpn] <= ~job_generation[cancel_qpn];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read request register and slots
  // --------------------------------------------------------------------------
  logic [23:0] ring_slot;
  logic [15:0] index_mask;

  assign index_mask = 16'((17'd1 << rq_ring_log2) - 17'd1);
  assign ring_slot  = (24'(issue_qpn) << rq_ring_log2) | 24'(issue_index & index_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
    end else if (wqe_rd_req_ready) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      wqe_rd_req_addr  <= rq_ring_base + {35'd0, ring_slot, 5'd0};
      wqe_rd_req_entry <= take_entry;
    end
  end

  assign wqe_rd_req_valid = request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      if (fill_fire) begin
        slot_valid[slot_return] <= 1'b0;
      end
      if (issue) begin
        slot_valid[slot_free] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_entry[slot_free] <= take_entry;
      slot_qpn[slot_free]   <= issue_qpn;
      slot_index[slot_free] <= issue_index;
    end
  end

endmodule
