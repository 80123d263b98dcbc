// ============================================================================
// qpe_model.h : transaction-level reference model of qpe
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <vector>

// Formats of rtl/qpe_pkg.sv
namespace qpe {

constexpr int QP_COUNT     = 256;
constexpr int CQ_COUNT     = 256;
constexpr int ORT_ENTRIES  = 128;
constexpr int WRID_ENTRIES = 256;

enum DescriptorKind { DESC_RX_SEGMENT = 0, DESC_SQ_REQUEST = 1, DESC_TCP_ACK = 2, DESC_TERMINATE = 3 };
enum RxOp { RX_OP_SEND = 0, RX_OP_WRITE = 1, RX_OP_READ_RESP = 2 };
enum SqOp { SQ_OP_SEND = 0, SQ_OP_WRITE = 1, SQ_OP_READ = 2 };
enum DoorbellKind { DB_RQ = 0, DB_SQ = 1, DB_CQ = 2 };
enum CqeOpcode { CQE_OP_RECV = 0, CQE_OP_SEND = 1, CQE_OP_WRITE = 2, CQE_OP_READ = 3 };
enum CqeStatus { CQE_OK = 0, CQE_FLUSHED = 1, CQE_PLACEMENT_ERROR = 2, CQE_NO_WRID = 3 };

enum Register : uint16_t {
  REG_ID             = 0x000,
  REG_RQ_BASE_LO     = 0x010,
  REG_RQ_BASE_HI     = 0x014,
  REG_SQ_BASE_LO     = 0x018,
  REG_SQ_BASE_HI     = 0x01C,
  REG_CQ_BASE_LO     = 0x020,
  REG_CQ_BASE_HI     = 0x024,
  REG_RING_LOG2      = 0x028,
  REG_PREFETCH_DEPTH = 0x02C,
  REG_QP_ERROR       = 0x030,
  REG_CTX_INDEX      = 0x040,
  REG_CTX_DATA_LO    = 0x044,
  REG_CTX_DATA_HI    = 0x048,
  REG_CTX_COMMAND    = 0x04C,
  REG_CTX_STATUS     = 0x050,
  REG_COUNTER_0      = 0x080,
  REG_QP_ERROR_MAP_0 = 0x100,
  REG_FLUSH_DONE_0   = 0x120,
};

enum Event {
  EVT_DESCRIPTOR = 0, EVT_PLC_COMMAND, EVT_CQE_WRITTEN, EVT_PROTOCOL_ERROR,
  EVT_CQ_OVERFLOW, EVT_AXI_ERROR, EVT_PLACEMENT_ERROR, EVT_QP_ERROR, EVT_COUNT
};

constexpr uint32_t QPE_ID = 0x51504501;

// 128-bit descriptor or command
struct Bits128 {
  uint64_t high = 0;
  uint64_t low = 0;
};

struct Wqe {
  uint64_t wr_id = 0;
  uint64_t address = 0;
  uint32_t length = 0;
  uint32_t stag = 0;
};

// Send WQE fields that the block reads (Interface, Section 2.7)
struct SendWqe {
  uint64_t wr_id = 0;
  uint8_t opcode = 0;      // 0 Send, 1 Write, 2 Read, 3 reported as SEND
  bool signalled = false;  // ignored by the block
  uint8_t reserved = 0;    // bits 71:66, ignored by the block
};

struct PlcCommand {
  uint32_t stag = 0;
  uint64_t address = 0;
  uint16_t length = 0;
  bool first = false;
  bool last = false;
  uint8_t qpn = 0;
  uint8_t inbound = 0;   // low 6 bits go into the tag
  uint8_t kind = 0;
  uint32_t ordinal = 0;  // descriptor ordinal since the last core reset

  Bits128 encode() const;
};

struct Cqe {
  uint8_t qpn = 0;
  uint8_t opcode = 0;
  uint8_t status = 0;
  uint16_t wqe_index = 0;
  uint32_t byte_count = 0;
  uint64_t wr_id = 0;
};

struct CqeWrite {
  Cqe cqe;
  uint8_t cq = 0;
  bool send_queue = false;  // SEND, WRITE and READ opcodes
  bool dropped = false;     // CQ full or in error
  uint64_t address = 0;
  bool phase = false;
};

// Phase of the first pass around a CQ ring
constexpr bool FIRST_PASS_PHASE = true;

// Host RQ rings: WQE contents by QP and ring slot
class HostRings {
public:
  Wqe wqe(uint8_t qpn, uint32_t slot) const;
  void set_length(uint8_t qpn, uint32_t slot, uint32_t length);

private:
  std::map<uint32_t, uint32_t> length_override_;
};

class QpeModel {
public:
  QpeModel();

  void core_reset();
  void register_write(uint16_t address, uint32_t data);
  uint32_t register_read(uint16_t address) const;
  void doorbell(uint64_t data);
  void descriptor(const Bits128 &data);
  void mark_done_error(uint8_t qpn, uint8_t inbound);
  void mark_read_error(uint8_t qpn, uint16_t index) { read_error_[(uint32_t(qpn) << 16) | index] = true; }
  void stray_read() { counters_[EVT_AXI_ERROR]++; }  // taken, counted and dropped
  void stray_write() { counters_[EVT_AXI_ERROR]++; } // counted, no other effect
  void settle();

  // Host SQ ring: send WQEs by host address, and reads that fail
  void post_send_wqe(uint8_t qpn, uint16_t index, const SendWqe &wqe);
  void mark_send_read_errors(uint8_t qpn, uint16_t index, int failures);
  uint64_t sq_wqe_address(uint8_t qpn, uint16_t index) const;
  const std::map<uint64_t, SendWqe> &send_wqes() const { return send_wqes_; }
  uint16_t sq_producer(uint8_t qpn) const { return qp_[qpn].sq_producer; }
  uint16_t sq_ack_index(uint8_t qpn) const { return qp_[qpn].ack_index; }

  // Host address of RQ WQE index of a QP
  uint64_t rq_wqe_address(uint8_t qpn, uint16_t index) const;
  uint32_t rq_slot(uint16_t index) const { return index & ((1u << rq_log2_) - 1); }

  // OE-side credits: start value less credits spent plus credits returned
  int ort_credits() const { return ort_credits_; }
  int wrid_credits() const { return wrid_credits_; }
  uint32_t counter(int event) const { return counters_[event]; }
  bool qp_in_error(uint8_t qpn) const { return qp_[qpn].error; }
  bool qp_flush_done(uint8_t qpn) const { return qp_[qpn].flush_done; }
  uint16_t rq_head(uint8_t qpn) const { return qp_[qpn].rq_head; }
  uint16_t rq_tail(uint8_t qpn) const { return qp_[qpn].rq_tail; }
  uint8_t inbound(uint8_t qpn) const { return qp_[qpn].inbound; }
  uint8_t cq_of(uint8_t qpn) const { return cq_map_[qpn]; }
  uint16_t cq_producer(uint8_t cq) const { return cq_[cq].producer; }
  uint32_t descriptor_ordinal() const { return descriptor_ordinal_; }

  HostRings host;
  std::vector<PlcCommand> commands;
  std::vector<CqeWrite> cqes;

private:
  struct SqRequest {
    uint8_t op = 0;
    bool signalled = false;
    uint16_t index = 0;
    uint64_t wr_id = 0;
    bool acknowledged = false;
    bool read_done = false;
    uint8_t read_status = CQE_OK;
  };

  struct QpState {
    uint16_t rq_head = 0;
    uint16_t rq_tail = 0;
    uint8_t inbound = 0;
    bool in_message = false;
    bool message_error = false;
    bool error = false;
    bool flush_pending = false;
    bool flush_done = false;
    std::deque<SqRequest> send_queue;  // transmitted requests not yet finished
    uint16_t ack_index = 0;            // SQ context, first index not acknowledged
    bool ack_seen = false;
    uint16_t sq_producer = 0;          // SQ context, producer bits 14:0
  };

  struct CqState {
    uint16_t producer = 0;
    uint16_t consumer = 0;
    bool error = false;
  };

  void receive_segment(const Bits128 &data);
  void send_queue_request(const Bits128 &data);
  void acknowledge(uint8_t qpn, uint16_t ack_index);
  void acknowledge_before(uint8_t qpn, uint16_t index);
  void move_producer(uint8_t qpn, uint16_t next_index);
  void flush_send_queue(uint8_t qpn);
  Cqe read_send_wqe(uint8_t qpn, uint16_t index);
  void rq_context_access(bool write);
  void sq_context_access(bool write);
  void cq_context_access(bool write);
  void complete_in_order(uint8_t qpn);
  void enter_error(uint8_t qpn, const char *cause);
  void flush(uint8_t qpn);
  void emit_cqe(const Cqe &cqe, bool send_queue);

  std::array<QpState, QP_COUNT> qp_;
  std::array<CqState, CQ_COUNT> cq_;
  std::array<uint8_t, QP_COUNT> cq_map_;
  std::map<uint16_t, bool> done_error_;  // qpn << 8 | inbound
  std::map<uint32_t, bool> read_error_;  // qpn << 16 | RQ index, first read fails
  std::map<uint64_t, SendWqe> send_wqes_;
  std::map<uint64_t, int> send_read_failures_;  // host address, reads that fail
  std::array<uint32_t, EVT_COUNT> counters_{};

  uint64_t rq_base_ = 0;
  uint64_t sq_base_ = 0;
  uint64_t cq_base_ = 0;
  uint32_t rq_log2_ = 0;
  uint32_t sq_log2_ = 0;
  uint32_t cq_log2_ = 0;
  uint32_t ring_log2_register_ = 0;
  uint32_t prefetch_depth_ = 0;
  uint32_t ctx_index_ = 0;
  uint32_t ctx_data_low_ = 0;
  uint32_t ctx_data_high_ = 0;

  int ort_used_ = 0;
  int wrid_used_ = 0;
  int ort_credits_ = ORT_ENTRIES;
  int wrid_credits_ = WRID_ENTRIES;
  uint32_t descriptor_ordinal_ = 0;
};

}  // namespace qpe
