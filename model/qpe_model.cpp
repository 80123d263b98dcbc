// ============================================================================
// qpe_model.cpp : transaction-level reference model of qpe
// ============================================================================

#include "qpe_model.h"

#include <cstdlib>
#include <iostream>
#include <stdexcept>
#include <string>

namespace qpe {

namespace {

uint64_t field(uint64_t word, int low, int width) {
  return (word >> low) & ((width == 64) ? ~0ULL : ((1ULL << width) - 1));
}

// SQ index a lies before b in 16-bit serial order
bool serial_before(uint16_t a, uint16_t b) {
  uint16_t distance = static_cast<uint16_t>(b - a);
  return distance != 0 && distance < 0x8000;
}

uint8_t cqe_opcode_of(uint8_t sq_op) {
  if (sq_op == SQ_OP_SEND) return CQE_OP_SEND;
  if (sq_op == SQ_OP_WRITE) return CQE_OP_WRITE;
  return CQE_OP_READ;
}

// Send WQE opcode 3 is reported as SEND (Interface, Section 7.1)
uint8_t cqe_opcode_of_wqe(uint8_t wqe_opcode) {
  if (wqe_opcode == SQ_OP_WRITE) return CQE_OP_WRITE;
  if (wqe_opcode == SQ_OP_READ) return CQE_OP_READ;
  return CQE_OP_SEND;
}

// Producer compare: distances from ack_index modulo 2^15, a candidate
// before ack_index never newer
constexpr uint16_t PRODUCER_MASK = 0x7FFF;

}  // namespace

// ----------------------------------------------------------------------------
// Formats
// ----------------------------------------------------------------------------
Bits128 PlcCommand::encode() const {
  Bits128 bits;
  bits.high = (uint64_t(stag) << 32) | (address >> 32);
  bits.low = ((address & 0xFFFFFFFFULL) << 32) | (uint64_t(length & 0x3FFF) << 18) |
             (uint64_t(first) << 17) | (uint64_t(last) << 16) | (uint64_t(qpn) << 8) |
             (uint64_t(inbound & 0x3F) << 2) | uint64_t(kind & 3);
  return bits;
}

// ----------------------------------------------------------------------------
// Host RQ rings
// ----------------------------------------------------------------------------
// Every WQE field is derived from its QP and slot, so the bench's host image
// and the expected CQEs agree without a second table.
Wqe HostRings::wqe(uint8_t qpn, uint32_t slot) const {
  Wqe entry;
  entry.wr_id = 0x5752000000000000ULL | (uint64_t(qpn) << 32) | (uint64_t(slot) << 8) | 0xA5;
  entry.address = 0x0000100000000000ULL | (uint64_t(qpn) << 32) | (uint64_t(slot) << 17);
  entry.length = 0x10000;
  entry.stag = 0x50000000u | (uint32_t(qpn) << 16) | (slot & 0xFFFF);
  auto found = length_override_.find((uint32_t(qpn) << 16) | slot);
  if (found != length_override_.end()) entry.length = found->second;
  return entry;
}

void HostRings::set_length(uint8_t qpn, uint32_t slot, uint32_t length) {
  length_override_[(uint32_t(qpn) << 16) | slot] = length;
}

// ----------------------------------------------------------------------------
// Reset and registers
// ----------------------------------------------------------------------------
QpeModel::QpeModel() { core_reset(); }

void QpeModel::core_reset() {
  for (auto &state : qp_) state = QpState{};
  for (auto &state : cq_) state = CqState{};
  for (int qpn = 0; qpn < QP_COUNT; ++qpn) cq_map_[qpn] = static_cast<uint8_t>(qpn);
  done_error_.clear();
  read_error_.clear();
  counters_.fill(0);
  rq_base_ = sq_base_ = cq_base_ = 0;
  rq_log2_ = sq_log2_ = cq_log2_ = 0;
  ring_log2_register_ = 0;
  prefetch_depth_ = 0;
  ctx_index_ = ctx_data_low_ = ctx_data_high_ = 0;
  ort_used_ = wrid_used_ = 0;
  ort_credits_ = ORT_ENTRIES;
  wrid_credits_ = WRID_ENTRIES;
  descriptor_ordinal_ = 0;
}

void QpeModel::register_write(uint16_t address, uint32_t data) {
  switch (address) {
    case REG_RQ_BASE_LO: rq_base_ = (rq_base_ & ~0xFFFFFFFFULL) | (data & ~0x1Fu); break;
    case REG_RQ_BASE_HI: rq_base_ = (rq_base_ & 0xFFFFFFFFULL) | (uint64_t(data) << 32); break;
    case REG_SQ_BASE_LO: sq_base_ = (sq_base_ & ~0xFFFFFFFFULL) | (data & ~0x1Fu); break;
    case REG_SQ_BASE_HI: sq_base_ = (sq_base_ & 0xFFFFFFFFULL) | (uint64_t(data) << 32); break;
    case REG_CQ_BASE_LO: cq_base_ = (cq_base_ & ~0xFFFFFFFFULL) | (data & ~0x1Fu); break;
    case REG_CQ_BASE_HI: cq_base_ = (cq_base_ & 0xFFFFFFFFULL) | (uint64_t(data) << 32); break;
    case REG_RING_LOG2:
      ring_log2_register_ = data & 0xFFF;
      rq_log2_ = data & 0xF;
      sq_log2_ = (data >> 4) & 0xF;
      cq_log2_ = (data >> 8) & 0xF;
      break;
    case REG_PREFETCH_DEPTH: prefetch_depth_ = data & 0xFF; break;
    case REG_QP_ERROR: {
      uint8_t qpn = data & 0xFF;
      if ((data >> 8) & 1) {
        if (qp_[qpn].flush_done) {
          qp_[qpn].error = false;
          qp_[qpn].flush_done = false;
          qp_[qpn].in_message = false;
        }
      } else {
        enter_error(qpn, "REG_QP_ERROR write");
      }
      break;
    }
    case REG_CTX_INDEX: ctx_index_ = data & 0x3FF; break;
    case REG_CTX_DATA_LO: ctx_data_low_ = data; break;
    case REG_CTX_DATA_HI: ctx_data_high_ = data; break;
    case REG_CTX_COMMAND:
      if ((data & 1) && ((ctx_index_ >> 8) & 3) == 3) cq_map_[ctx_index_ & 0xFF] = ctx_data_low_ & 0xFF;
      if (!(data & 1) && ((ctx_index_ >> 8) & 3) == 3) {
        ctx_data_low_ = cq_map_[ctx_index_ & 0xFF];
        ctx_data_high_ = 0;
      }
      if (((ctx_index_ >> 8) & 3) == 0 && (data & 1)) rq_context_access(true);
      if (((ctx_index_ >> 8) & 3) == 1) sq_context_access(data & 1);
      if (((ctx_index_ >> 8) & 3) == 2) cq_context_access(data & 1);
      break;
    default: break;
  }
}

// RQ context write of Specification, Section 4.4, as software makes it
// before a restore. The pool fields are written as 0 and not modelled.
void QpeModel::rq_context_access(bool write) {
  if (!write) return;
  QpState &state = qp_[ctx_index_ & 0xFF];
  state.rq_tail = ctx_data_high_ >> 16;
  state.rq_head = ctx_data_high_ & 0xFFFF;
  state.inbound = (ctx_data_low_ >> 24) & 0xFF;
  state.in_message = (ctx_data_low_ >> 23) & 1;
}

// SQ context of Specification, Section 4.4. The chain entry numbers are
// the block's own choice and read here as 0; only the valid bits are known.
void QpeModel::sq_context_access(bool write) {
  QpState &state = qp_[ctx_index_ & 0xFF];
  if (write) {
    state.ack_index = ctx_data_low_ & 0xFFFF;
    state.ack_seen = (ctx_data_low_ >> 16) & 1;
    state.sq_producer = (ctx_data_high_ >> 17) & PRODUCER_MASK;
    state.send_queue.clear();
    return;
  }
  bool wrid_valid = false;
  bool ort_valid = false;
  for (const auto &request : state.send_queue) {
    wrid_valid = wrid_valid || request.signalled;
    ort_valid = ort_valid || (request.op == SQ_OP_READ && !request.read_done);
  }
  ctx_data_low_ = state.ack_index | (uint32_t(state.ack_seen) << 16) | (uint32_t(ort_valid) << 31);
  ctx_data_high_ = (uint32_t(state.sq_producer) << 17) | (uint32_t(wrid_valid) << 16);
}

// CQ context of Specification, Section 4.4. The model derives pass_odd
// from the producer and the ring size.
void QpeModel::cq_context_access(bool write) {
  CqState &cq = cq_[ctx_index_ & 0xFF];
  if (write) {
    cq.producer = ctx_data_low_ & 0xFFFF;
    cq.consumer = ctx_data_low_ >> 16;
    cq.error = (ctx_data_high_ >> 1) & 1;
    return;
  }
  ctx_data_low_ = cq.producer | (uint32_t(cq.consumer) << 16);
  ctx_data_high_ = uint32_t((cq.producer >> cq_log2_) & 1) | (uint32_t(cq.error) << 1);
}

uint32_t QpeModel::register_read(uint16_t address) const {
  if (address >= REG_QP_ERROR_MAP_0 && address < REG_QP_ERROR_MAP_0 + 32) {
    uint32_t word = 0;
    int base = (address - REG_QP_ERROR_MAP_0) / 4 * 32;
    for (int bit = 0; bit < 32; ++bit) word |= uint32_t(qp_[base + bit].error) << bit;
    return word;
  }
  if (address >= REG_FLUSH_DONE_0 && address < REG_FLUSH_DONE_0 + 32) {
    uint32_t word = 0;
    int base = (address - REG_FLUSH_DONE_0) / 4 * 32;
    for (int bit = 0; bit < 32; ++bit) word |= uint32_t(qp_[base + bit].flush_done) << bit;
    return word;
  }
  if (address >= REG_COUNTER_0 && address < REG_COUNTER_0 + 4 * EVT_COUNT)
    return counters_[(address - REG_COUNTER_0) / 4];
  switch (address) {
    case REG_ID: return QPE_ID;
    case REG_RQ_BASE_LO: return uint32_t(rq_base_);
    case REG_RQ_BASE_HI: return uint32_t(rq_base_ >> 32);
    case REG_SQ_BASE_LO: return uint32_t(sq_base_);
    case REG_SQ_BASE_HI: return uint32_t(sq_base_ >> 32);
    case REG_CQ_BASE_LO: return uint32_t(cq_base_);
    case REG_CQ_BASE_HI: return uint32_t(cq_base_ >> 32);
    case REG_RING_LOG2: return ring_log2_register_;
    case REG_PREFETCH_DEPTH: return prefetch_depth_;
    case REG_CTX_INDEX: return ctx_index_;
    case REG_CTX_DATA_LO: return ctx_data_low_;
    case REG_CTX_DATA_HI: return ctx_data_high_;
    default: return 0;
  }
}

// ----------------------------------------------------------------------------
// Doorbells
// ----------------------------------------------------------------------------
void QpeModel::doorbell(uint64_t data) {
  uint8_t kind = field(data, 62, 2);
  uint8_t number = field(data, 54, 8);
  uint16_t index = field(data, 0, 16);
  if (kind == DB_RQ) {
    QpState &state = qp_[number];
    state.rq_tail = index;

    // A failed WQE read in the prefetch window sends the QP to error; the
    // flush reads the WQE again for its WR-ID
    uint16_t window = static_cast<uint16_t>(state.rq_tail - state.rq_head);
    if (window > prefetch_depth_) window = prefetch_depth_;
    for (uint16_t step = 0; step < window && !state.error; ++step) {
      uint32_t key = (uint32_t(number) << 16) | static_cast<uint16_t>(state.rq_head + step);
      if (read_error_.count(key)) {
        read_error_.erase(key);
        counters_[EVT_AXI_ERROR]++;
        enter_error(number, "WQE read error");
      }
    }
  }
  if (kind == DB_CQ) cq_[number].consumer = index;

  // An SQ doorbell moves the producer when newer and nothing else, in
  // error or not
  if (kind == DB_SQ) move_producer(number, index);
}

uint64_t QpeModel::rq_wqe_address(uint8_t qpn, uint16_t index) const {
  return rq_base_ + (((uint64_t(qpn) << rq_log2_) + rq_slot(index)) * 32);
}

uint64_t QpeModel::sq_wqe_address(uint8_t qpn, uint16_t index) const {
  uint32_t slot = index & ((1u << sq_log2_) - 1);
  return sq_base_ + (((uint64_t(qpn) << sq_log2_) + slot) * 32);
}

void QpeModel::post_send_wqe(uint8_t qpn, uint16_t index, const SendWqe &wqe) {
  send_wqes_[sq_wqe_address(qpn, index)] = wqe;
}

void QpeModel::mark_send_read_errors(uint8_t qpn, uint16_t index, int failures) {
  send_read_failures_[sq_wqe_address(qpn, index)] = failures;
}

// ----------------------------------------------------------------------------
// Descriptors
// ----------------------------------------------------------------------------
void QpeModel::descriptor(const Bits128 &data) {
  counters_[EVT_DESCRIPTOR]++;
  uint8_t kind = field(data.high, 62, 2);
  uint8_t qpn = field(data.high, 54, 8);
  if (kind == DESC_RX_SEGMENT) receive_segment(data);
  if (kind == DESC_SQ_REQUEST) send_queue_request(data);
  if (kind == DESC_TCP_ACK) acknowledge(qpn, field(data.high, 32, 16));
  if (kind == DESC_TERMINATE) enter_error(qpn, "Terminate");
  descriptor_ordinal_++;
}

void QpeModel::mark_done_error(uint8_t qpn, uint8_t inbound) {
  done_error_[(uint16_t(qpn) << 8) | inbound] = true;
}

void QpeModel::receive_segment(const Bits128 &data) {
  uint8_t qpn = field(data.high, 54, 8);
  uint8_t op = field(data.high, 52, 2);
  bool last = field(data.high, 51, 1);
  uint16_t length = field(data.high, 36, 14);
  uint32_t msn_stag = field(data.high, 0, 32);
  QpState &state = qp_[qpn];
  if (state.error) return;
  if (op == 3) {
    counters_[EVT_PROTOCOL_ERROR]++;
    enter_error(qpn, "receive op 3");
    return;
  }

  PlcCommand command;
  command.qpn = qpn;
  command.kind = op;
  command.length = length;
  command.first = !state.in_message;
  command.last = last;
  command.inbound = state.inbound;
  command.ordinal = descriptor_ordinal_;

  // Send matching
  uint32_t message_offset = field(data.low, 0, 32);
  Wqe wqe;
  if (op == RX_OP_SEND) {
    if (state.rq_head == state.rq_tail) {
      enter_error(qpn, "Send with no posted WQE");
      return;
    }
    wqe = host.wqe(qpn, rq_slot(state.rq_head));
    bool msn_match = (msn_stag & 0xFFFF) == static_cast<uint16_t>(state.rq_head + 1);
    bool fits = uint64_t(message_offset) + length <= wqe.length;
    if (!msn_match || !fits) {
      counters_[EVT_PROTOCOL_ERROR]++;
      enter_error(qpn, msn_match ? "overlength Send" : "MSN mismatch");
      return;
    }
    command.address = wqe.address + message_offset;
    command.stag = wqe.stag;
  } else {
    command.address = data.low;
    command.stag = msn_stag;
  }
  commands.push_back(command);
  counters_[EVT_PLC_COMMAND]++;

  if (!last) {
    state.in_message = true;
    return;
  }

  // Message complete; dones are taken as returned before the next barrier
  uint16_t key = (uint16_t(qpn) << 8) | state.inbound;
  uint8_t status = done_error_.count(key) ? CQE_PLACEMENT_ERROR : CQE_OK;
  done_error_.erase(key);
  state.in_message = false;
  state.inbound++;

  if (op == RX_OP_SEND) {
    Cqe cqe;
    cqe.qpn = qpn;
    cqe.opcode = CQE_OP_RECV;
    cqe.status = status;
    cqe.wqe_index = state.rq_head;
    cqe.byte_count = message_offset + length;
    cqe.wr_id = wqe.wr_id;
    state.rq_head++;
    emit_cqe(cqe, false);
  }
  if (op == RX_OP_READ_RESP) {
    for (auto &request : state.send_queue) {
      if (request.op == SQ_OP_READ && !request.read_done) {
        request.read_done = true;
        request.read_status = status;
        ort_used_--;
        ort_credits_++;

        // The peer took every earlier request in TCP order
        uint16_t next = static_cast<uint16_t>(request.index + 1);
        if (serial_before(state.ack_index, next)) state.ack_index = next;
        acknowledge_before(qpn, next);
        break;
      }
    }
    complete_in_order(qpn);
  }
  if (status != CQE_OK) {
    counters_[EVT_PLACEMENT_ERROR]++;
    enter_error(qpn, "placement error");
  }
}

void QpeModel::send_queue_request(const Bits128 &data) {
  uint8_t qpn = field(data.high, 54, 8);
  SqRequest request;
  request.op = field(data.high, 52, 2);
  request.signalled = field(data.high, 51, 1);
  request.index = field(data.high, 32, 16);
  request.wr_id = data.low;

  // The offload engine spends its credits whatever the block does
  bool is_read = request.op == SQ_OP_READ;
  if (is_read) ort_credits_--;
  if (request.signalled) wrid_credits_--;

  // Taken, refused or discarded, the request moves the producer
  QpState &state = qp_[qpn];
  move_producer(qpn, static_cast<uint16_t>(request.index + 1));

  // A QP in error discards the request, which uses no credit
  if (state.error) {
    if (is_read) ort_credits_++;
    if (request.signalled) wrid_credits_++;
    return;
  }
  // A refused request returns the credit of each of its tables that is
  // not full; the credit of a full table was spent past its count
  bool ort_full = ort_used_ >= ORT_ENTRIES;
  bool wrid_full = wrid_used_ >= WRID_ENTRIES;
  bool table_full = (is_read && ort_full) || (request.signalled && wrid_full);
  if (request.op == 3 || table_full) {
    if (is_read && !ort_full) ort_credits_++;
    if (request.signalled && !wrid_full) wrid_credits_++;
    counters_[EVT_PROTOCOL_ERROR]++;
    enter_error(qpn, request.op == 3 ? "request op 3" : "request with its table full");
    return;
  }
  if (is_read) ort_used_++;
  if (request.signalled) wrid_used_++;
  state.send_queue.push_back(request);
}

void QpeModel::move_producer(uint8_t qpn, uint16_t next_index) {
  QpState &state = qp_[qpn];
  uint16_t distance = static_cast<uint16_t>(next_index - state.ack_index);
  uint16_t producer_distance = (state.sq_producer - state.ack_index) & PRODUCER_MASK;
  bool before_ack = distance & 0x8000;
  if (!before_ack && (distance & PRODUCER_MASK) > producer_distance) state.sq_producer = next_index & PRODUCER_MASK;
}

// A TCP_ACK of a QP in error has no effect, so the flush starts from a
// fixed ack_index
void QpeModel::acknowledge(uint8_t qpn, uint16_t ack_index) {
  QpState &state = qp_[qpn];
  if (state.error) return;
  state.ack_index = ack_index;
  state.ack_seen = true;
  acknowledge_before(qpn, ack_index);
  complete_in_order(qpn);
}

void QpeModel::acknowledge_before(uint8_t qpn, uint16_t index) {
  for (auto &request : qp_[qpn].send_queue)
    if (request.op != SQ_OP_READ && serial_before(request.index, index)) request.acknowledged = true;
}

// A complete request waits for every earlier signalled request and every
// earlier Read; an unsignalled Send or Write blocks nothing behind it
void QpeModel::complete_in_order(uint8_t qpn) {
  auto &queue = qp_[qpn].send_queue;
  for (auto request = queue.begin(); request != queue.end();) {
    bool is_read = request->op == SQ_OP_READ;
    bool done = is_read ? request->read_done : request->acknowledged;
    if (!request->signalled && !is_read) {
      request = done ? queue.erase(request) : request + 1;
      continue;
    }
    if (!done) break;
    if (request->signalled) {
      Cqe cqe;
      cqe.qpn = qpn;
      cqe.opcode = cqe_opcode_of(request->op);
      cqe.status = is_read ? request->read_status : uint8_t(CQE_OK);
      cqe.wqe_index = request->index;
      cqe.wr_id = request->wr_id;
      wrid_used_--;
      wrid_credits_++;
      emit_cqe(cqe, true);
    }
    request = queue.erase(request);
  }
}

// ----------------------------------------------------------------------------
// Errors and flush
// ----------------------------------------------------------------------------
void QpeModel::enter_error(uint8_t qpn, const char *cause) {
  if (qp_[qpn].error) return;
  if (std::getenv("QPE_MODEL_TRACE"))
    std::cerr << "QP " << int(qpn) << " to error at descriptor " << descriptor_ordinal_ << ": " << cause << "\n";
  qp_[qpn].error = true;
  qp_[qpn].flush_pending = true;
  counters_[EVT_QP_ERROR]++;
}

// Flushes run at a barrier, after every issued message has completed
void QpeModel::settle() {
  bool pending = true;
  while (pending) {
    pending = false;
    for (int qpn = 0; qpn < QP_COUNT; ++qpn) {
      if (qp_[qpn].flush_pending) {
        flush(static_cast<uint8_t>(qpn));
        pending = true;
      }
    }
  }
}

void QpeModel::flush(uint8_t qpn) {
  QpState &state = qp_[qpn];
  state.flush_pending = false;

  // Send queue first, in SQ order
  flush_send_queue(qpn);

  // Posted receives from head to tail
  while (state.rq_head != state.rq_tail) {
    Cqe cqe;
    cqe.qpn = qpn;
    cqe.opcode = CQE_OP_RECV;
    cqe.status = CQE_FLUSHED;
    cqe.wqe_index = state.rq_head;
    cqe.wr_id = host.wqe(qpn, rq_slot(state.rq_head)).wr_id;
    emit_cqe(cqe, false);
    state.rq_head++;
  }
  state.in_message = false;
  state.flush_done = true;
}

// Send-queue walk of Specification, Section 5.11: from the oldest
// unfinished request up to the producer, one CQE for each request, from
// its WR-ID entry or from its send WQE in host memory
void QpeModel::flush_send_queue(uint8_t qpn) {
  QpState &state = qp_[qpn];
  auto &queue = state.send_queue;

  auto wrid_head = [&]() -> SqRequest * {
    for (auto &request : queue)
      if (request.signalled) return &request;
    return nullptr;
  };
  auto ort_head = [&]() -> SqRequest * {
    for (auto &request : queue)
      if (request.op == SQ_OP_READ && !request.read_done) return &request;
    return nullptr;
  };
  auto oldest_unfinished = [&]() {
    uint16_t start = state.ack_index;
    SqRequest *wrid = wrid_head();
    SqRequest *ort = ort_head();
    if (wrid && serial_before(wrid->index, start)) start = wrid->index;
    if (ort && serial_before(ort->index, start)) start = ort->index;
    return start;
  };
  auto table_cqe = [&](const SqRequest &request) {
    Cqe cqe;
    cqe.qpn = qpn;
    cqe.opcode = cqe_opcode_of(request.op);
    cqe.status = CQE_FLUSHED;
    cqe.wqe_index = request.index;
    cqe.wr_id = request.wr_id;
    wrid_used_--;
    wrid_credits_++;
    emit_cqe(cqe, true);
  };

  uint16_t walk = oldest_unfinished();
  for (uint32_t step = 0;; ++step) {
    if (step > 0x20000) throw std::runtime_error("send-queue walk does not end");

    // Rule 1: the end
    if ((walk & PRODUCER_MASK) == state.sq_producer) break;
    SqRequest *wrid = wrid_head();
    SqRequest *ort = ort_head();
    bool at_wrid_head = wrid && wrid->index == walk;
    bool at_ort_head = ort && ort->index == walk;

    // Rule 2: a finished request
    if (serial_before(walk, state.ack_index) && !at_wrid_head && !at_ort_head) {
      walk = oldest_unfinished();
      continue;
    }

    // Rule 3: the ORT entry frees without a CQE
    if (at_ort_head) {
      ort->read_done = true;
      ort_used_--;
      ort_credits_++;
    }

    // Rule 4: CQE from the WR-ID entry
    if (at_wrid_head) {
      table_cqe(*wrid);
      for (auto request = queue.begin(); request != queue.end(); ++request)
        if (&*request == wrid) {
          queue.erase(request);
          break;
        }
      walk++;
      continue;
    }

    // Rule 5: CQE from the send WQE
    for (auto request = queue.begin(); request != queue.end(); ++request)
      if (request->index == walk) {
        queue.erase(request);
        break;
      }
    emit_cqe(read_send_wqe(qpn, walk), true);
    walk++;
  }

  // Entries left only when the offload engine broke its rules
  for (auto &request : queue)
    if (request.op == SQ_OP_READ && !request.read_done) {
      ort_used_--;
      ort_credits_++;
    }
  for (auto &request : queue)
    if (request.signalled) table_cqe(request);
  queue.clear();
  state.ack_index = walk;
}

// One send-WQE read, issued once more after an AXI error
Cqe QpeModel::read_send_wqe(uint8_t qpn, uint16_t index) {
  uint64_t address = sq_wqe_address(qpn, index);
  Cqe cqe;
  cqe.qpn = qpn;
  cqe.wqe_index = index;
  cqe.status = CQE_FLUSHED;
  int failures = 0;
  auto failing = send_read_failures_.find(address);
  if (failing != send_read_failures_.end()) {
    failures = failing->second > 2 ? 2 : failing->second;
    failing->second -= failures;
    if (failing->second <= 0) send_read_failures_.erase(failing);
  }
  counters_[EVT_AXI_ERROR] += failures;
  if (failures == 2) {
    cqe.status = CQE_NO_WRID;
    cqe.opcode = CQE_OP_SEND;
    cqe.wr_id = 0;
    return cqe;
  }
  auto found = send_wqes_.find(address);
  if (found == send_wqes_.end())
    throw std::runtime_error("send-queue flush of QP " + std::to_string(qpn) + " reads send WQE " +
                             std::to_string(index) + ", which the case never posted");
  cqe.opcode = cqe_opcode_of_wqe(found->second.opcode);
  cqe.wr_id = found->second.wr_id;
  return cqe;
}

// ----------------------------------------------------------------------------
// CQE placement in the CQ ring
// ----------------------------------------------------------------------------
void QpeModel::emit_cqe(const Cqe &cqe, bool send_queue) {
  CqeWrite write;
  write.cqe = cqe;
  write.cq = cq_map_[cqe.qpn];
  write.send_queue = send_queue;
  CqState &cq = cq_[write.cq];
  uint32_t size = 1u << cq_log2_;
  bool full = static_cast<uint16_t>(cq.producer - cq.consumer) == size;
  if (cq.error || full) {
    write.dropped = true;
    cq.error = true;
    counters_[EVT_CQ_OVERFLOW]++;
    cqes.push_back(write);
    enter_error(cqe.qpn, "CQE dropped");
    return;
  }
  uint32_t slot = cq.producer & (size - 1);
  write.address = cq_base_ + (((uint64_t(write.cq) << cq_log2_) + slot) * 32);
  write.phase = FIRST_PASS_PHASE ^ bool((cq.producer >> cq_log2_) & 1);
  cq.producer++;
  counters_[EVT_CQE_WRITTEN]++;
  cqes.push_back(write);
}

}  // namespace qpe
