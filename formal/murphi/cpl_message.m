-- ============================================================================
-- cpl_message.m : message model of completion order and reorder slots
-- ============================================================================
--
-- Two QPs share one reorder slot, so a slot is both refused and reused by
-- the other QP. The window is 2 messages and each QP sends 3 messages of 1
-- or 2 segments, so the third message meets the window stall.
-- Steps are atomic transfers between units; cycle timing is in the
-- pipeline model.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  QPS        : 2;
  SLOTS      : 1;
  WIN        : 2;     -- window; the tag carries the inbound number mod WIN
  NUM        : 4;     -- inbound number modulus, at least 2 x WIN
  MSGS       : 3;     -- messages a QP sends
  SEGS       : 2;     -- segments a message has at most
  POSTED_MIN : 2;     -- receive WQEs posted at reset
  POSTED_MAX : 3;     -- receive WQEs posted after the doorbell
  CMD_MAX    : 6;     -- MSGS x SEGS

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  qp_t     : 0 .. QPS - 1;
  slot_t   : 0 .. SLOTS - 1;
  entry_t  : 0 .. WIN - 1;
  num_t    : 0 .. NUM - 1;
  msg_t    : 0 .. MSGS - 1;
  msgs_t   : 0 .. MSGS;
  segs_t   : 0 .. SEGS;
  wqe_t    : 0 .. POSTED_MAX;
  count_t  : 0 .. CMD_MAX;
  kind_t   : enum { SEND, WRITE };
  record_t : enum { REC_SEND, REC_WRITE, REC_STALE };
  life_t   : enum { M_NONE, M_OPEN, M_ISSUED, M_COMPLETE, M_DROPPED };

  source_t : record
    msg      : msgs_t;    -- next message to send
    seg      : segs_t;    -- segments of it already sent
    segments : segs_t;    -- segments of the current message
    kind     : kind_t;
  end;

  descriptor_t : record
    valid : boolean;
    qp    : qp_t;
    msg   : msg_t;        -- model only
    last  : boolean;
    kind  : kind_t;
  end;

  rq_context_t : record
    inbound : num_t;      -- next inbound number
    in_msg  : boolean;    -- a message is in progress
    head    : wqe_t;      -- RQ head index
    tail    : wqe_t;      -- RQ tail index
  end;

  order_t : record
    frontier : num_t;     -- next inbound number to complete
    count    : count_t;   -- commands issued and not yet done
    has_slot : boolean;
    slot     : slot_t;
    failed   : boolean;   -- a done of this QP reported an error
  end;

  slot_state_t : record
    busy  : boolean;
    owner : qp_t;
    bits  : array [entry_t] of boolean;
  end;

  message_t : record
    life    : life_t;
    kind    : kind_t;
    inbound : num_t;
    wqe     : wqe_t;
    failed  : boolean;    -- a done of it reported an error
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  source     : array [qp_t] of source_t;
  desc_in    : descriptor_t;
  rq         : array [qp_t] of rq_context_t;
  in_error   : array [qp_t] of boolean;
  error_req  : array [qp_t] of boolean;   -- error event on its way to error_flush
  flush_done : array [qp_t] of boolean;
  faults     : 0 .. 1;                    -- fault events left to inject
  order      : array [qp_t] of order_t;
  slots      : array [slot_t] of slot_state_t;
  tracker    : array [slot_t] of array [entry_t] of record_t;
  retired    : array [qp_t] of wqe_t;     -- next RQ index retired by a completion
  dma        : array [qp_t] of array [msg_t] of segs_t;  -- commands at the DMA engine

  -- reference state, model only
  message    : array [qp_t] of array [msg_t] of message_t;
  next_done  : array [qp_t] of msgs_t;    -- next message expected to complete
  next_cqe   : array [qp_t] of wqe_t;     -- next RQ index expected in a receive CQE

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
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

function needs_slot(q : qp_t) : boolean;
begin
  return rq[q].inbound != order[q].frontier & !order[q].has_slot;
end;

function issue_stalls(q : qp_t) : boolean;
begin
  if in_error[q] | !desc_in.last then
    return false;
  endif;
  if rq[q].in_msg = false & desc_in.kind = SEND & rq[q].head = rq[q].tail then
    return false;
  endif;
  if needs_slot(q) & !free_slot_exists() then
    return true;
  endif;
  return distance(order[q].frontier, rq[q].inbound) >= WIN;
end;

procedure take_slot(q : qp_t);
begin
  for s : slot_t do
    if !order[q].has_slot & !slots[s].busy then
      slots[s].busy := true;
      slots[s].owner := q;
      for e : entry_t do
        slots[s].bits[e] := false;
      endfor;
      order[q].has_slot := true;
      order[q].slot := s;
    endif;
  endfor;
end;

-- A QP keeps its slot until none of its messages is incomplete
procedure try_free(q : qp_t);
var s : slot_t;
begin
  if order[q].has_slot then
    s := order[q].slot;
    if order[q].count = 0 & bitmap_empty(s) then
      slots[s].busy := false;
      undefine slots[s].owner;
      for e : entry_t do
        tracker[s][e] := REC_STALE;
      endfor;
      order[q].has_slot := false;
      undefine order[q].slot;
    endif;
  endif;
end;

-- Completion of the frontier message, checked against the reference
procedure complete(q : qp_t; kind : kind_t);
var m : msg_t;
begin
  if next_done[q] = MSGS then
    error "completion with every message already complete";
  endif;
  m := next_done[q];
  if message[q][m].life != M_ISSUED | dma[q][m] != 0 then
    error "completion of a message whose dones are not all back";
  endif;
  if message[q][m].inbound != order[q].frontier then
    error "completion out of inbound order";
  endif;
  if message[q][m].kind != kind then
    error "completion carries the kind of another message";
  endif;
  if message[q][m].failed & !order[q].failed then
    error "placement error lost";
  endif;
  message[q][m].life := M_COMPLETE;
  next_done[q] := next_done[q] + 1;
  order[q].frontier := (order[q].frontier + 1) % NUM;

  -- receive CQE for a Send: retire the oldest matched WQE
  if kind = SEND then
    if retired[q] != message[q][m].wqe | retired[q] != next_cqe[q] then
      error "receive CQE for the wrong WQE";
    endif;
    retired[q] := retired[q] + 1;
    next_cqe[q] := next_cqe[q] + 1;
  endif;
end;

function legal_end() : boolean;
begin
  if desc_in.valid then
    return false;
  endif;
  for q : qp_t do
    if error_req[q] | source[q].msg != MSGS | order[q].count != 0 | order[q].has_slot then
      return false;
    endif;
    if in_error[q] then
      if !flush_done[q] | rq[q].head != rq[q].tail | next_cqe[q] != rq[q].tail then
        return false;
      endif;
    else
      if next_done[q] != MSGS | next_cqe[q] != rq[q].head then
        return false;
      endif;
    endif;
  endfor;
  for s : slot_t do
    if slots[s].busy then
      return false;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for q : qp_t do
    source[q].msg := 0;
    source[q].seg := 0;
    undefine source[q].segments;
    undefine source[q].kind;
    rq[q].inbound := 0;
    rq[q].in_msg := false;
    rq[q].head := 0;
    rq[q].tail := POSTED_MIN;
    in_error[q] := false;
    error_req[q] := false;
    flush_done[q] := false;
    order[q].frontier := 0;
    order[q].count := 0;
    order[q].has_slot := false;
    undefine order[q].slot;
    order[q].failed := false;
    retired[q] := 0;
    next_done[q] := 0;
    next_cqe[q] := 0;
    for m : msg_t do
      dma[q][m] := 0;
      message[q][m].life := M_NONE;
      undefine message[q][m].kind;
      undefine message[q][m].inbound;
      undefine message[q][m].wqe;
      message[q][m].failed := false;
    endfor;
  endfor;
  faults := 1;
  desc_in.valid := false;
  undefine desc_in.qp;
  undefine desc_in.msg;
  undefine desc_in.last;
  undefine desc_in.kind;
  for s : slot_t do
    slots[s].busy := false;
    undefine slots[s].owner;
    for e : entry_t do
      slots[s].bits[e] := false;
      tracker[s][e] := REC_STALE;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Offload engine: next descriptor into the input register
-- ----------------------------------------------------------------------------
ruleset q : qp_t; kind : kind_t; segments : 1 .. SEGS do
  rule "descriptor arrives"
    !desc_in.valid & source[q].msg < MSGS
    & (source[q].seg = 0 | (kind = source[q].kind & segments = source[q].segments))
  ==>
  begin
    if source[q].seg = 0 then
      source[q].kind := kind;
      source[q].segments := segments;
    endif;
    desc_in.valid := true;
    desc_in.qp := q;
    desc_in.msg := source[q].msg;
    desc_in.kind := kind;
    desc_in.last := source[q].seg + 1 = segments;
    source[q].seg := source[q].seg + 1;
    if desc_in.last then
      source[q].msg := source[q].msg + 1;
      source[q].seg := 0;
      undefine source[q].kind;
      undefine source[q].segments;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- rx_match: issue a segment, or drop it on a QP in error
-- ----------------------------------------------------------------------------
rule "segment issues"
  desc_in.valid & !issue_stalls(desc_in.qp)
==>
var q : qp_t; m : msg_t; first : boolean;
begin
  q := desc_in.qp;
  m := desc_in.msg;
  first := !rq[q].in_msg;
  if !in_error[q] & first != (message[q][m].life = M_NONE) then
    error "in-message bit disagrees with the segment stream";
  endif;

  if in_error[q] then
    -- discarded: no command, no context change
    if message[q][m].life = M_NONE then
      message[q][m].life := M_DROPPED;
    endif;

  elsif first & desc_in.kind = SEND & rq[q].head = rq[q].tail then
    -- Send with no posted WQE
    in_error[q] := true;
    message[q][m].life := M_DROPPED;

  else
    if first then
      message[q][m].life := M_OPEN;
      message[q][m].kind := desc_in.kind;
      message[q][m].inbound := rq[q].inbound;
      if desc_in.kind = SEND then
        message[q][m].wqe := rq[q].head;
      endif;
    endif;

    -- seg_issue to cpl_order, command to the DMA engine
    order[q].count := order[q].count + 1;
    dma[q][m] := dma[q][m] + 1;

    if desc_in.last then
      if needs_slot(q) then
        take_slot(q);
      endif;
      message[q][m].life := M_ISSUED;
      rq[q].inbound := (rq[q].inbound + 1) % NUM;
      rq[q].in_msg := false;
      if desc_in.kind = SEND then
        rq[q].head := rq[q].head + 1;
      endif;
    else
      rq[q].in_msg := true;
    endif;
  endif;

  desc_in.valid := false;
  undefine desc_in.qp;
  undefine desc_in.msg;
  undefine desc_in.last;
  undefine desc_in.kind;
end;

-- ----------------------------------------------------------------------------
-- DMA engine: done of the oldest outstanding segment of any message
-- ----------------------------------------------------------------------------
ruleset q : qp_t; m : msg_t; failed : boolean do
  rule "placement done"
    dma[q][m] > 0 & (!failed | faults > 0)
  ==>
  var last : boolean; tag : entry_t; s : slot_t; e : entry_t; named : num_t;
  begin
    last := message[q][m].life = M_ISSUED & dma[q][m] = 1;
    tag := message[q][m].inbound % WIN;
    dma[q][m] := dma[q][m] - 1;
    if failed then
      message[q][m].failed := true;
      faults := 0;
    endif;

    -- cpl_order sees qpn, tag, last and error only
    if order[q].count = 0 then
      error "done for a QP with no command outstanding";
    endif;
    order[q].count := order[q].count - 1;
    if failed then
      order[q].failed := true;
      error_req[q] := true;
    endif;

    if last then
      named := (order[q].frontier + (tag + WIN - order[q].frontier % WIN) % WIN) % NUM;
      if named != message[q][m].inbound then
        error "done matched to another message of its QP";
      endif;
      if tag = order[q].frontier % WIN then
        complete(q, message[q][m].kind);
      else
        if !order[q].has_slot then
          error "done ahead of the frontier on a QP with no slot";
        endif;
        s := order[q].slot;
        if !slots[s].busy | slots[s].owner != q then
          error "slot of the QP owned by another QP";
        endif;
        e := tag;
        if slots[s].bits[e] then
          error "done sets a bitmap bit twice";
        endif;
        slots[s].bits[e] := true;
        tracker[s][e] := (message[q][m].kind = SEND ? REC_SEND : REC_WRITE);
      endif;
    endif;

    try_free(q);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- cpl_order: frontier passes a held message, record read back
-- ----------------------------------------------------------------------------
ruleset q : qp_t do
  rule "held message read back"
    order[q].has_slot & slots[order[q].slot].bits[order[q].frontier % WIN]
  ==>
  var s : slot_t; e : entry_t; held : record_t;
  begin
    s := order[q].slot;
    e := order[q].frontier % WIN;
    held := tracker[s][e];
    if held = REC_STALE then
      error "read back a record that was never written";
    endif;
    slots[s].bits[e] := false;
    complete(q, (held = REC_SEND ? SEND : WRITE));
    try_free(q);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- error_flush: errors, drain and flush walk
-- ----------------------------------------------------------------------------
ruleset q : qp_t do
  rule "placement error reaches error_flush"
    error_req[q]
  ==>
  begin
    in_error[q] := true;
    error_req[q] := false;
  end;

  rule "terminate or register write sends QP to error"
    !in_error[q] & faults > 0
  ==>
  begin
    in_error[q] := true;
    faults := 0;
  end;

  -- doorbells only while in error, the case of a doorbell during the walk
  rule "receive doorbell"
    in_error[q] & rq[q].tail < POSTED_MAX
  ==>
  begin
    rq[q].tail := rq[q].tail + 1;
  end;

  -- rx_drain_idle and rx_flush_done: no command outstanding, no held message
  rule "flush walker completes a posted WQE"
    in_error[q] & order[q].count = 0 & !order[q].has_slot & rq[q].head != rq[q].tail
  ==>
  begin
    if next_cqe[q] != rq[q].head then
      error "flushed CQE out of RQ order";
    endif;
    for m : msg_t do
      if message[q][m].life = M_ISSUED then
        error "flush before an issued message completed";
      endif;
    endfor;
    next_cqe[q] := next_cqe[q] + 1;
    rq[q].head := rq[q].head + 1;
  end;

  rule "flush done"
    in_error[q] & !flush_done[q] & order[q].count = 0 & !order[q].has_slot
    & rq[q].head = rq[q].tail
  ==>
  begin
    flush_done[q] := true;
  end;
endruleset;

-- Stuck-state detection treats every state with no enabled rule as a
-- deadlock, so the legal end state gets a rule that changes nothing
rule "all work complete"
  legal_end()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
invariant "one slot a QP, owned both ways"
  forall q : qp_t do
    order[q].has_slot -> (slots[order[q].slot].busy & slots[order[q].slot].owner = q)
  end
  & forall s : slot_t do
    slots[s].busy -> (order[slots[s].owner].has_slot & order[slots[s].owner].slot = s)
  end;

invariant "count equals commands at the DMA engine"
  forall q : qp_t do
    order[q].count = (dma[q][0] + dma[q][1] + dma[q][2])
  end;

invariant "set bits only for complete messages in the window"
  forall q : qp_t do
    forall m : msg_t do
      (order[q].has_slot & message[q][m].life = M_ISSUED
       & slots[order[q].slot].bits[message[q][m].inbound % WIN])
      -> (dma[q][m] = 0 & distance(order[q].frontier, message[q][m].inbound) < WIN)
    end
  end;

invariant "no slot held without an incomplete message"
  forall q : qp_t do
    order[q].has_slot -> exists m : msg_t do message[q][m].life = M_ISSUED | dma[q][m] != 0 end
  end;

-- ----------------------------------------------------------------------------
-- Covers: each must be reached, or the model has lost a case
-- ----------------------------------------------------------------------------
cover "last segment stalls for a slot"
  desc_in.valid & issue_stalls(desc_in.qp) & needs_slot(desc_in.qp) & !free_slot_exists();

cover "last segment stalls at the window"
  desc_in.valid & issue_stalls(desc_in.qp)
  & distance(order[desc_in.qp].frontier, rq[desc_in.qp].inbound) >= WIN;

cover "two messages held in one slot"
  slots[0].busy & slots[0].bits[0] & slots[0].bits[1];

cover "slot reused by the other QP"
  slots[0].busy & slots[0].owner = 1 & next_done[0] > 0;

cover "flush walk with a partly received Send"
  exists q : qp_t do exists m : msg_t do
    in_error[q] & message[q][m].life = M_OPEN & message[q][m].kind = SEND
    & order[q].count = 0 & !order[q].has_slot
  end end;

cover "placement error reported"
  exists q : qp_t do order[q].failed end;
