-- ============================================================================
-- cpl_pipeline.m : cycle model of lane, slot match and tracker
-- ============================================================================
--
-- One rule is one core clock cycle. Every register takes its next value
-- from the values at the start of the cycle. The environment picks, each
-- cycle, whether a descriptor arrives and which placement done, if any,
-- the DMA engine presents.
--
-- Left out here and covered by the message model: multi-segment
-- messages, errors, drain and flush. Left out in both: the WQE pool, the
-- send queue and the CQE writer.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  QPS    : 2;
  SLOTS  : 1;
  WIN    : 4;      -- window entries; entry e lies in bank e % 2, record e / 2
  NUM    : 8;      -- inbound number modulus
  MSGS0  : 4;      -- messages sent on QP 0
  MSGS1  : 2;      -- messages sent on QP 1
  MSGS   : 4;      -- the larger of the two
  DEPTH  : 2;      -- tracker bank queue entries
  CMDS   : 4;      -- commands a QP can have outstanding

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  qp_t    : 0 .. QPS - 1;
  slot_t  : 0 .. SLOTS - 1;
  entry_t : 0 .. WIN - 1;
  bank_t  : 0 .. 1;
  lane_t  : 0 .. WIN / 2 - 1;
  num_t   : 0 .. NUM - 1;
  msg_t   : 0 .. MSGS - 1;
  msgs_t  : 0 .. MSGS;
  count_t : 0 .. CMDS;
  depth_t : 0 .. DEPTH;
  phase_t : enum { SEQ_READY, SEQ_CAPTURE, SEQ_WRITE };

  -- a tracker record holds the inbound number of its message, so a read
  -- back of the wrong record shows
  record_t : record
    valid   : boolean;
    inbound : num_t;
  end;

  word_t : array [lane_t] of record_t;

  bank_op_t : record
    read  : boolean;
    slot  : slot_t;
    lane  : lane_t;
    data  : record_t;
  end;

  bank_state_t : record
    queue   : array [0 .. DEPTH - 1] of bank_op_t;
    count   : depth_t;
    phase   : phase_t;
    rd_last : boolean;    -- a read was issued in the previous cycle
    rd_op   : bank_op_t;  -- op of that read
    rd_data : word_t;     -- read register
    ram     : array [slot_t] of word_t;
  end;

  -- ctx_lane, RQ context holds the next inbound number
  lane_state_t : record
    ram       : array [qp_t] of num_t;
    s1_valid  : boolean;  -- read stage
    s1_qp     : qp_t;
    out_valid : boolean;  -- SRAM output holds a read of the previous cycle
    out_data  : num_t;
    m_valid   : boolean;  -- modify stage
    m_qp      : qp_t;
    m_data    : num_t;    -- read register
    m_forward : boolean;  -- registered forward select
    w_valid   : boolean;  -- write register holds a write for this cycle
    w_qp      : qp_t;
    w_data    : num_t;
  end;

  order_t : record
    frontier : num_t;
    count    : count_t;
    has_slot : boolean;
    slot     : slot_t;
    reading  : boolean;   -- read back of the frontier record in flight
  end;

  slot_state_t : record
    busy  : boolean;
    owner : qp_t;
    bits  : array [entry_t] of boolean;
  end;

  done_reg_t : record
    valid   : boolean;
    qp      : qp_t;
    inbound : num_t;      -- model keeps the whole number, the tag its low bits
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  sent      : array [qp_t] of msgs_t;          -- messages sent by the offload engine
  desc_in   : record valid : boolean; qp : qp_t; end;
  lane      : lane_state_t;
  order     : array [qp_t] of order_t;
  slots     : array [slot_t] of slot_state_t;
  bank      : array [bank_t] of bank_state_t;
  done_in   : done_reg_t;                      -- plc_done input register
  d1        : done_reg_t;                      -- registered done, the slot tag
  at_dma    : array [qp_t] of array [num_t] of boolean;

  -- reference state, model only
  next_done : array [qp_t] of num_t;
  completed : array [qp_t] of msgs_t;
  context   : array [qp_t] of num_t;           -- latest RQ context value
  placed    : array [qp_t] of array [num_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function msgs_of(q : qp_t) : msgs_t;
begin
  return (q = 0 ? MSGS0 : MSGS1);
end;

function distance(origin : num_t; target : num_t) : num_t;
begin
  return (target + NUM - origin) % NUM;
end;

function free_slot_exists() : boolean;
begin
  for s : slot_t do
    if !slots[s].busy then
      return true;
    endif;
  endfor;
  return false;
end;

function bitmap_empty(s : slot_t) : boolean;
begin
  for e : entry_t do
    if slots[s].bits[e] then
      return false;
    endif;
  endfor;
  return true;
end;

-- seg_issue_ready for the modify stage, from registered state only
function issue_ready(q : qp_t; inbound : num_t) : boolean;
begin
  if order[q].count = CMDS then
    return false;
  endif;
  if inbound != order[q].frontier & !order[q].has_slot & !free_slot_exists() then
    return false;
  endif;
  return distance(order[q].frontier, inbound) < WIN;
end;

-- plc_done_ready: room in both bank queues for the done in d1 and one more
function done_ready() : boolean;
begin
  return bank[0].count = 0 & bank[1].count = 0;
end;

-- Completion leaving cpl_order, checked against the reference
procedure complete(q : qp_t; inbound : num_t);
begin
  if inbound != next_done[q] then
    error "completion out of inbound order";
  endif;
  if !placed[q][inbound] then
    error "completion before the message was placed";
  endif;
  if inbound != order[q].frontier then
    error "completion away from the frontier";
  endif;
  placed[q][inbound] := false;
  next_done[q] := (next_done[q] + 1) % NUM;
  completed[q] := completed[q] + 1;
end;

function legal_end() : boolean;
begin
  if desc_in.valid | lane.s1_valid | lane.m_valid | done_in.valid | d1.valid then
    return false;
  endif;
  for q : qp_t do
    if sent[q] != msgs_of(q) | completed[q] != msgs_of(q) | order[q].has_slot then
      return false;
    endif;
  endfor;
  for b : bank_t do
    if bank[b].count != 0 | bank[b].phase != SEQ_READY then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_op(var op : bank_op_t);
begin
  undefine op;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  undefine lane;
  undefine order;
  undefine slots;
  undefine bank;
  undefine at_dma;
  undefine placed;
  for q : qp_t do
    sent[q] := 0;
    lane.ram[q] := 0;
    order[q].frontier := 0;
    order[q].count := 0;
    order[q].has_slot := false;
    order[q].reading := false;
    next_done[q] := 0;
    completed[q] := 0;
    context[q] := 0;
    for n : num_t do
      at_dma[q][n] := false;
      placed[q][n] := false;
    endfor;
  endfor;
  desc_in.valid := false;
  undefine desc_in.qp;
  lane.s1_valid := false;
  lane.m_valid := false;
  lane.w_valid := false;
  lane.out_valid := false;
  for s : slot_t do
    slots[s].busy := false;
    for e : entry_t do
      slots[s].bits[e] := false;
    endfor;
  endfor;
  for b : bank_t do
    bank[b].count := 0;
    bank[b].phase := SEQ_READY;
    bank[b].rd_last := false;
    for s : slot_t do
      for l : lane_t do
        bank[b].ram[s][l].valid := false;
      endfor;
    endfor;
  endfor;
  done_in.valid := false;
  undefine done_in.qp;
  undefine done_in.inbound;
  d1.valid := false;
  undefine d1.qp;
  undefine d1.inbound;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- arrive = QPS: no descriptor; done_qp = QPS: no done presented
ruleset arrive : 0 .. QPS; done_qp : 0 .. QPS; done_num : num_t do
  rule "clock"
    (arrive = QPS | sent[arrive] < msgs_of(arrive))
    & (done_qp = QPS -> done_num = 0)
    & (done_qp != QPS -> at_dma[done_qp][done_num])
  ==>
  var
    next_lane    : lane_state_t;
    next_order   : array [qp_t] of order_t;
    next_slots   : array [slot_t] of slot_state_t;
    next_bank    : array [bank_t] of bank_state_t;
    next_desc    : boolean;
    old_context  : num_t;
    fire         : boolean;
    accept       : boolean;
    write_now    : boolean;
    q            : qp_t;
    s            : slot_t;
    e            : entry_t;
    b            : bank_t;
    op           : bank_op_t;
    word         : word_t;
    merged       : word_t;
    push         : array [bank_t] of boolean;
    push_op      : array [bank_t] of bank_op_t;
    pop          : array [bank_t] of boolean;
    delivered    : boolean;
    take_ready   : boolean;
  begin
    next_lane  := lane;
    next_order := order;
    next_slots := slots;
    next_bank  := bank;
    next_desc  := desc_in.valid;
    for i : bank_t do
      push[i] := false;
      pop[i] := false;
      undefine push_op[i];
    endfor;

    -- ------------------------------------------------------------------
    -- RQ lane: modify stage and seg_issue
    -- ------------------------------------------------------------------
    fire := false;
    write_now := false;
    if lane.m_valid then
      q := lane.m_qp;
      old_context := (lane.m_forward ? lane.w_data : lane.m_data);
      if old_context != context[q] then
        error "lane modify stage sees a stale context";
      endif;
      if issue_ready(q, old_context) then
        fire := true;
        write_now := true;
        context[q] := (old_context + 1) % NUM;

        -- cpl_order takes the issue; a slot freed in this cycle is not seen
        next_order[q].count := next_order[q].count + 1;
        if old_context != order[q].frontier & !order[q].has_slot then
          for t : slot_t do
            if !next_order[q].has_slot & !slots[t].busy then
              next_slots[t].busy := true;
              next_slots[t].owner := q;
              for x : entry_t do
                next_slots[t].bits[x] := false;
              endfor;
              next_order[q].has_slot := true;
              next_order[q].slot := t;
            endif;
          endfor;
        endif;
        at_dma[q][old_context] := true;
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- RQ lane: SRAM port, read stage and accept
    -- ------------------------------------------------------------------
    -- The port writes, or rereads a waiting read stage, or reads for a
    -- new request; the macro output lasts one cycle
    accept := !lane.w_valid & !lane.s1_valid & desc_in.valid;
    next_lane.out_valid := false;
    undefine next_lane.out_data;
    if lane.w_valid then
      next_lane.ram[lane.w_qp] := lane.w_data;
    elsif lane.s1_valid & lane.m_valid then
      next_lane.out_valid := true;
      next_lane.out_data := lane.ram[lane.s1_qp];
    elsif accept then
      next_lane.out_valid := true;
      next_lane.out_data := lane.ram[desc_in.qp];
    endif;

    next_lane.w_valid := write_now;
    -- the write register keeps its value, the forward select may use it later
    if write_now then
      next_lane.w_qp := lane.m_qp;
      next_lane.w_data := context[lane.m_qp];
    endif;

    if lane.s1_valid & (!lane.m_valid | fire) then
      -- read stage moves on with the registered SRAM output
      if !lane.out_valid then
        error "lane read stage moves on without read data";
      endif;
      next_lane.m_valid := true;
      next_lane.m_qp := lane.s1_qp;
      next_lane.m_data := lane.out_data;
      if write_now then
        next_lane.m_forward := (lane.m_qp = lane.s1_qp);
      else
        next_lane.m_forward := lane.w_valid & lane.w_qp = lane.s1_qp;
      endif;
      next_lane.s1_valid := false;
      undefine next_lane.s1_qp;
    elsif fire then
      next_lane.m_valid := false;
      undefine next_lane.m_qp;
      undefine next_lane.m_data;
      undefine next_lane.m_forward;
    endif;

    if accept then
      next_lane.s1_valid := true;
      next_lane.s1_qp := desc_in.qp;
      next_desc := false;
    endif;

    -- ------------------------------------------------------------------
    -- cpl_order: registered done, slot match, bitmap set
    -- ------------------------------------------------------------------
    if d1.valid then
      q := d1.qp;
      if order[q].count = 0 then
        error "done for a QP with no command outstanding";
      endif;
      next_order[q].count := next_order[q].count - 1;
      if d1.inbound % WIN = order[q].frontier % WIN then
        if d1.inbound != order[q].frontier then
          error "done taken for the frontier message of another number";
        endif;
        complete(q, d1.inbound);
        next_order[q].frontier := (order[q].frontier + 1) % NUM;
      else
        if !order[q].has_slot then
          error "done ahead of the frontier on a QP with no slot";
        endif;
        s := order[q].slot;
        if !slots[s].busy | slots[s].owner != q then
          error "done matched a slot of another QP";
        endif;
        e := d1.inbound % WIN;
        if slots[s].bits[e] then
          error "done sets a bitmap bit twice";
        endif;
        next_slots[s].bits[e] := true;
        b := e % 2;
        push[b] := true;
        push_op[b].read := false;
        push_op[b].slot := s;
        push_op[b].lane := e / 2;
        push_op[b].data.valid := true;
        push_op[b].data.inbound := d1.inbound;
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- cpl_order: read back of the frontier record
    -- ------------------------------------------------------------------
    for r : qp_t do
      if order[r].has_slot & !order[r].reading then
        s := order[r].slot;
        e := order[r].frontier % WIN;
        b := e % 2;
        if slots[s].bits[e] & !push[b] then
          push[b] := true;
          push_op[b].read := true;
          push_op[b].slot := s;
          push_op[b].lane := e / 2;
          undefine push_op[b].data;
          next_order[r].reading := true;
        endif;
      endif;
    endfor;

    -- ------------------------------------------------------------------
    -- Tracker banks: read-modify-write sequencer
    -- ------------------------------------------------------------------
    delivered := false;
    for i : bank_t do
      op := bank[i].queue[0];
      if bank[i].phase = SEQ_WRITE then
        -- merge the captured word with the record and write it
        merged := bank[i].rd_data;
        merged[op.lane] := op.data;
        next_bank[i].ram[op.slot] := merged;
        pop[i] := true;
        next_bank[i].phase := SEQ_READY;
      elsif bank[i].phase = SEQ_CAPTURE then
        next_bank[i].phase := SEQ_WRITE;
      elsif bank[i].count != 0 then
        -- read the head op's word
        next_bank[i].rd_last := true;
        next_bank[i].rd_op := op;
        if op.read then
          pop[i] := true;
        else
          next_bank[i].phase := SEQ_CAPTURE;
        endif;
      endif;
      if !(bank[i].phase = SEQ_READY & bank[i].count != 0) then
        next_bank[i].rd_last := false;
        undefine next_bank[i].rd_op;
      endif;

      -- read register, loaded in the cycle after the read
      if bank[i].rd_last then
        word := bank[i].ram[bank[i].rd_op.slot];
        next_bank[i].rd_data := word;
        if bank[i].rd_op.read then
          -- record back to the frontier of the slot's owner
          for r : qp_t do
            if order[r].has_slot & order[r].slot = bank[i].rd_op.slot & order[r].reading then
              if !word[bank[i].rd_op.lane].valid then
                error "read back of a record never written";
              endif;
              complete(r, word[bank[i].rd_op.lane].inbound);
              e := order[r].frontier % WIN;
              next_slots[bank[i].rd_op.slot].bits[e] := false;
              next_order[r].frontier := (order[r].frontier + 1) % NUM;
              next_order[r].reading := false;
              delivered := true;
            endif;
          endfor;
          if !delivered then
            error "read back delivered to no QP";
          endif;
        endif;
      endif;
    endfor;

    -- bank queues: pop the head, then push at the tail
    for i : bank_t do
      if pop[i] then
        for k : 0 .. DEPTH - 2 do
          next_bank[i].queue[k] := bank[i].queue[k + 1];
        endfor;
        undefine next_bank[i].queue[DEPTH - 1];
        next_bank[i].count := next_bank[i].count - 1;
      endif;
      if push[i] then
        if next_bank[i].count = DEPTH then
          error "tracker bank queue overflows";
        endif;
        next_bank[i].queue[next_bank[i].count] := push_op[i];
        next_bank[i].count := next_bank[i].count + 1;
      endif;
    endfor;

    -- ------------------------------------------------------------------
    -- Slot free: no command outstanding, nothing held, no read back
    -- ------------------------------------------------------------------
    for r : qp_t do
      if next_order[r].has_slot then
        s := next_order[r].slot;
        if next_order[r].count = 0 & !next_order[r].reading then
          if !bitmap_empty(s) then
            -- held messages still to read back
          else
            next_slots[s].busy := false;
            undefine next_slots[s].owner;
            next_order[r].has_slot := false;
            undefine next_order[r].slot;
          endif;
        endif;
      endif;
    endfor;

    -- ------------------------------------------------------------------
    -- Done input register and DMA engine
    -- ------------------------------------------------------------------
    d1 := done_in;
    if done_in.valid & !done_ready() then
      d1.valid := false;
      undefine d1.qp;
      undefine d1.inbound;
    elsif done_in.valid then
      done_in.valid := false;
      undefine done_in.qp;
      undefine done_in.inbound;
    endif;
    if !done_in.valid & done_qp != QPS then
      done_in.valid := true;
      done_in.qp := done_qp;
      done_in.inbound := done_num;
      at_dma[done_qp][done_num] := false;
      placed[done_qp][done_num] := true;
    endif;
    if !d1.valid then
      undefine d1.qp;
      undefine d1.inbound;
    endif;

    -- ------------------------------------------------------------------
    -- Offload engine
    -- ------------------------------------------------------------------
    desc_in.valid := next_desc;
    if !next_desc then
      undefine desc_in.qp;
    endif;
    if arrive != QPS & !next_desc then
      desc_in.valid := true;
      desc_in.qp := arrive;
      sent[arrive] := sent[arrive] + 1;
    endif;

    lane  := next_lane;
    order := next_order;
    slots := next_slots;
    bank  := next_bank;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one slot a QP, owned both ways"
  forall q : qp_t do
    order[q].has_slot -> (slots[order[q].slot].busy & slots[order[q].slot].owner = q)
  end
  & forall s : slot_t do
    slots[s].busy -> (order[slots[s].owner].has_slot & order[slots[s].owner].slot = s)
  end;

invariant "no done lost"
  forall q : qp_t do
    forall n : num_t do
      placed[q][n] -> distance(order[q].frontier, n) < WIN
    end
  end;

-- From every state the environment can finish all work: no deadlock
liveness "all work can complete"
  legal_end();

-- ----------------------------------------------------------------------------
-- Covers: each must be reached, or the model has lost a case
-- ----------------------------------------------------------------------------
cover "modify stage uses the forwarded context"
  lane.m_valid & lane.m_forward;

cover "modify stage waits for seg_issue_ready"
  lane.m_valid & lane.s1_valid & !issue_ready(lane.m_qp, (lane.m_forward ? lane.w_data : lane.m_data));

cover "two held records in one tracker word"
  slots[0].busy & slots[0].bits[1] & slots[0].bits[3];

cover "record write merges in a bank"
  bank[1].phase = SEQ_WRITE;

cover "read back in flight"
  exists q : qp_t do order[q].reading end;

cover "slot reused by QP 1"
  slots[0].busy & slots[0].owner = 1 & completed[0] > 0;

cover "placement done waits for bank room"
  done_in.valid & !done_ready();
