// ============================================================================
// case_compiler.cpp : turns a case file into bench vector records
// ============================================================================

#include "case_compiler.h"

#include <fstream>
#include <sstream>
#include <stdexcept>

#include "records.h"

using namespace qpe;

namespace {

std::vector<std::string> split(const std::string &line) {
  std::vector<std::string> words;
  std::istringstream stream(line.substr(0, line.find('#')));
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

uint64_t number(const std::string &text) { return std::stoull(text, nullptr, 0); }

// Value of key=value among the words, or the fallback
uint64_t option(const std::vector<std::string> &words, const std::string &key, uint64_t fallback) {
  for (const auto &word : words)
    if (word.rfind(key + "=", 0) == 0) return number(word.substr(key.size() + 1));
  return fallback;
}

// Whether key=value is among the words
bool given(const std::vector<std::string> &words, const std::string &key) {
  for (const auto &word : words)
    if (word.rfind(key + "=", 0) == 0) return true;
  return false;
}

bool flag(const std::vector<std::string> &words, const std::string &key) {
  for (const auto &word : words)
    if (word == key) return true;
  return false;
}

// Positional argument that is not key=value
uint64_t positional(const std::vector<std::string> &words, size_t position) {
  size_t seen = 0;
  for (size_t index = 1; index < words.size(); ++index) {
    if (words[index].find('=') != std::string::npos) continue;
    if (!isdigit(static_cast<unsigned char>(words[index][0]))) continue;
    if (seen++ == position) return number(words[index]);
  }
  throw std::runtime_error("missing argument " + std::to_string(position + 1));
}

void set_ascii(Word &word, int low, const std::string &text, size_t length) {
  for (size_t index = 0; index < length && index < text.size(); ++index)
    word.set(low + 8 * int(length - 1 - index), 8, static_cast<unsigned char>(text[index]));
}

}  // namespace

// ----------------------------------------------------------------------------
// Encoders
// ----------------------------------------------------------------------------
Bits128 rx_segment(uint8_t qpn, uint8_t op, bool last, uint16_t length, uint32_t msn_stag, uint64_t offset) {
  Bits128 bits;
  bits.high = (uint64_t(DESC_RX_SEGMENT) << 62) | (uint64_t(qpn) << 54) | (uint64_t(op & 3) << 52) |
              (uint64_t(last) << 51) | (uint64_t(length & 0x3FFF) << 36) | msn_stag;
  bits.low = offset;
  return bits;
}

Bits128 sq_request(uint8_t qpn, uint8_t op, bool signalled, uint16_t index, uint32_t read_length, uint64_t wr_id) {
  Bits128 bits;
  bits.high = (uint64_t(DESC_SQ_REQUEST) << 62) | (uint64_t(qpn) << 54) | (uint64_t(op & 3) << 52) |
              (uint64_t(signalled) << 51) | (uint64_t(index) << 32) | read_length;
  bits.low = wr_id;
  return bits;
}

Bits128 tcp_ack(uint8_t qpn, uint16_t ack_index) {
  Bits128 bits;
  bits.high = (uint64_t(DESC_TCP_ACK) << 62) | (uint64_t(qpn) << 54) | (uint64_t(ack_index) << 32);
  return bits;
}

Bits128 terminate(uint8_t qpn) {
  Bits128 bits;
  bits.high = (uint64_t(DESC_TERMINATE) << 62) | (uint64_t(qpn) << 54);
  return bits;
}

uint64_t doorbell_word(uint8_t kind, uint8_t number, uint16_t index) {
  return (uint64_t(kind & 3) << 62) | (uint64_t(number) << 54) | index;
}

Word wqe_word(const Wqe &wqe) {
  Word word;
  word.set(0, 64, wqe.wr_id);
  word.set(128, 64, wqe.address);
  word.set(192, 32, wqe.length);
  word.set(224, 32, wqe.stag);
  return word;
}

// WR-ID of a posted send WQE. It differs from the SQ_REQUEST's in bits
// 55:48, so a CQE shows which of the two the block took it from.
uint64_t send_wqe_wr_id(uint8_t qpn, uint16_t index, uint8_t opcode) {
  return 0x5357000000000000ULL | (uint64_t(qpn) << 32) | (uint64_t(index) << 8) | opcode;
}

// The operation bytes 10 to 31 carry a pattern the block must ignore
Word send_wqe_word(const SendWqe &wqe, uint8_t qpn, uint16_t index) {
  Word word;
  word.set(0, 64, wqe.wr_id);
  word.set(64, 2, wqe.opcode);
  word.set(66, 6, wqe.reserved);
  word.set(72, 1, wqe.signalled);
  word.set(80, 48, 0x0A0B0C0D0E0FULL);
  word.set(128, 64, 0x0000400000000000ULL | (uint64_t(qpn) << 32) | (uint64_t(index) << 12));
  word.set(192, 32, 0x1000);
  word.set(224, 32, 0x6A000000u | (uint32_t(qpn) << 16) | index);
  return word;
}

Word cqe_word(const Cqe &cqe, bool phase) {
  Word word;
  word.set(0, 64, cqe.wr_id);
  word.set(64, 32, cqe.byte_count);
  word.set(96, 8, cqe.qpn);
  word.set(104, 8, cqe.opcode);
  word.set(112, 8, cqe.status);
  word.set(144, 16, cqe.wqe_index);
  word.set(255, 1, phase);
  return word;
}

// ----------------------------------------------------------------------------
// Records
// ----------------------------------------------------------------------------
void CaseCompiler::emit_simple(uint8_t code, uint64_t payload_low, uint64_t payload_high) {
  Word word = make_record(code);
  word.set(0, 64, payload_low);
  word.set(64, 64, payload_high);
  records_.push_back(word);
}

void CaseCompiler::emit_descriptor(const Bits128 &data, bool force) {
  Word word = make_record(record::DESCRIPTOR, force ? 1 : 0);
  word.set(0, 64, data.low);
  word.set(64, 64, data.high);
  records_.push_back(word);
  model_.descriptor(data);
}

void CaseCompiler::emit_register_write(uint16_t address, uint32_t data) {
  Word word = make_record(record::REG_WRITE, address);
  word.set(0, 32, data);
  records_.push_back(word);
  model_.register_write(address, data);
}

void CaseCompiler::emit_register_read(uint16_t address, uint32_t value, uint32_t mask, uint8_t code) {
  Word word = make_record(code, address);
  word.set(0, 32, value);
  word.set(32, 32, mask);
  records_.push_back(word);
}

void CaseCompiler::emit_doorbell(uint8_t kind, uint8_t number, uint16_t index) {
  emit_simple(record::DOORBELL, doorbell_word(kind, number, index));
  model_.doorbell(doorbell_word(kind, number, index));
}

// Expected streams of the epoch go out before the reset that ends it
void CaseCompiler::finish_epoch() {
  for (; commands_emitted_ < model_.commands.size(); ++commands_emitted_) {
    const PlcCommand &command = model_.commands[commands_emitted_];
    Word word = make_record(record::EXPECT_PLC, command.ordinal);
    Bits128 bits = command.encode();
    word.set(0, 64, bits.low);
    word.set(64, 64, bits.high);
    records_.push_back(word);
  }
  for (; cqes_emitted_ < model_.cqes.size(); ++cqes_emitted_) {
    const CqeWrite &write = model_.cqes[cqes_emitted_];
    if (write.dropped) continue;
    Word content = cqe_word(write.cqe, false);
    Word expect = make_record(record::EXPECT_CQE, write.cq | (uint64_t(write.send_queue) << 8));
    for (int limb = 0; limb < 4; ++limb) expect.limb[limb] = content.limb[limb];
    records_.push_back(expect);
    Word slot = make_record(record::EXPECT_CQ_SLOT, write.cq);
    slot.set(0, 64, write.address);
    slot.set(64, 1, write.phase);
    records_.push_back(slot);
  }
  model_.commands.clear();
  model_.cqes.clear();
  commands_emitted_ = 0;
  cqes_emitted_ = 0;
}

void CaseCompiler::emit_check() {
  emit_simple(record::WAIT_IDLE);
  model_.settle();
  for (int word = 0; word < 8; ++word) {
    uint16_t error_map = REG_QP_ERROR_MAP_0 + 4 * word;
    uint16_t flush_map = REG_FLUSH_DONE_0 + 4 * word;
    emit_register_read(error_map, model_.register_read(error_map), 0xFFFFFFFF, record::REG_READ);
    emit_register_read(flush_map, model_.register_read(flush_map), 0xFFFFFFFF, record::REG_READ);
  }
  for (int event = 0; event < EVT_COUNT; ++event) {
    uint16_t address = REG_COUNTER_0 + 4 * event;
    emit_register_read(address, model_.register_read(address), 0xFFFFFFFF, record::REG_READ);
  }
  emit_simple(record::CHECK_CREDITS,
              uint64_t(uint32_t(model_.ort_credits())) | (uint64_t(uint32_t(model_.wrid_credits())) << 32));
}

// ----------------------------------------------------------------------------
// Traffic helpers
// ----------------------------------------------------------------------------
void CaseCompiler::post(uint8_t qpn, int count) {
  uint16_t tail = model_.rq_tail(qpn);
  for (int step = 0; step < count; ++step) {
    uint16_t index = static_cast<uint16_t>(tail + step);
    host_write(model_.rq_wqe_address(qpn, index), wqe_word(model_.host.wqe(qpn, model_.rq_slot(index))));
  }
  emit_doorbell(DB_RQ, qpn, static_cast<uint16_t>(tail + count));
}

// One host-memory WQE for the bench's host image, written once
void CaseCompiler::host_write(uint64_t address, const Word &content) {
  auto found = host_image_.find(address);
  if (found != host_image_.end() && !(found->second == content))
    throw std::runtime_error("two WQEs at one host address");
  if (found != host_image_.end()) return;
  host_image_[address] = content;
  Word word = make_record(record::HOST_WQE, address & ((1ULL << 56) - 1));
  for (int limb = 0; limb < 4; ++limb) word.limb[limb] = content.limb[limb];
  records_.push_back(word);
}

// sq_wqe QPN [send|write|read|op=N] [unsig] [index=N] [wr_id=N] [reserved=N]:
// one send WQE in the host's SQ ring, without a doorbell
void CaseCompiler::post_send_wqe(const Arguments &words) {
  uint8_t qpn = positional(words, 0);
  SendWqe wqe;
  wqe.opcode = flag(words, "read") ? SQ_OP_READ : flag(words, "write") ? SQ_OP_WRITE : SQ_OP_SEND;
  wqe.opcode = option(words, "op", wqe.opcode) & 3;
  wqe.signalled = !flag(words, "unsig");
  wqe.reserved = option(words, "reserved", 0) & 0x3F;
  uint16_t index = option(words, "index", sq_posted_[qpn]);
  wqe.wr_id = option(words, "wr_id", send_wqe_wr_id(qpn, index, wqe.opcode));
  sq_posted_[qpn] = static_cast<uint16_t>(index + 1);
  host_write(model_.sq_wqe_address(qpn, index), send_wqe_word(wqe, qpn, index));
  model_.post_send_wqe(qpn, index, wqe);
}

// sq_context_check QPN [ack=N] [producer=N]: reads the SQ context and
// checks ack_index and producer against the model; the stated values must
// agree with the model
void CaseCompiler::check_sq_context(const Arguments &words) {
  uint8_t qpn = positional(words, 0);
  uint16_t ack_index = model_.sq_ack_index(qpn);
  uint16_t producer = model_.sq_producer(qpn);
  if (option(words, "ack", ack_index) != ack_index)
    throw std::runtime_error("the model gives ack_index " + std::to_string(ack_index));
  if (option(words, "producer", producer) != producer)
    throw std::runtime_error("the model gives producer " + std::to_string(producer));
  command({"ctx_read", "1", std::to_string(qpn)});
  emit_register_read(REG_CTX_DATA_LO, model_.register_read(REG_CTX_DATA_LO), 0x0000FFFF, record::REG_READ);
  emit_register_read(REG_CTX_DATA_HI, model_.register_read(REG_CTX_DATA_HI), 0xFFFE0000, record::REG_READ);
}

// One message, split into equal segments; only the first 'sent' go out
void CaseCompiler::message(uint8_t qpn, uint8_t op, uint32_t length, int segments, int sent, uint16_t msn,
                           uint32_t first_offset) {
  uint32_t base = length / segments;
  uint32_t offset = 0;
  uint64_t tagged = 0x0000200000000000ULL | (uint64_t(qpn) << 32) | (uint64_t(op) << 28);
  uint32_t stag = (op == RX_OP_WRITE ? 0x7A000000u : 0x7B000000u) | (uint32_t(qpn) << 8);
  for (int segment = 0; segment < sent; ++segment) {
    uint32_t piece = (segment == segments - 1) ? length - offset : base;
    if (piece == 0 || piece > 0x3FFF) throw std::runtime_error("segment length out of range");
    bool last = segment == segments - 1;
    if (op == RX_OP_SEND)
      emit_descriptor(rx_segment(qpn, op, last, piece, msn, first_offset + offset));
    else
      emit_descriptor(rx_segment(qpn, op, last, piece, stag, tagged + offset));
    offset += piece;
  }
}

// ----------------------------------------------------------------------------
// Case commands
// ----------------------------------------------------------------------------
CaseCompiler::CaseCompiler() {
  for (int qpn = 0; qpn < QP_COUNT; ++qpn) {
    msn_next_[qpn] = 1;
    sq_next_[qpn] = 0;
    sq_posted_[qpn] = 0;
  }
}

void CaseCompiler::compile(const std::string &text) {
  std::vector<std::string> lines;
  std::istringstream stream(text);
  std::string line;
  while (std::getline(stream, line)) lines.push_back(line);
  run_lines(lines, 0, lines.size());
  emit_simple(record::WAIT_IDLE);
  model_.settle();
  finish_epoch();
  emit_simple(record::END);
}

void CaseCompiler::run_lines(const std::vector<std::string> &lines, size_t begin, size_t end) {
  for (size_t index = begin; index < end; ++index) {
    Arguments words = split(lines[index]);
    if (words.empty()) continue;
    line_number_ = int(index) + 1;

    // repeat N ... end_repeat, nested
    if (words[0] == "repeat") {
      int depth = 1;
      size_t close = index + 1;
      for (; close < end; ++close) {
        Arguments inner = split(lines[close]);
        if (inner.empty()) continue;
        if (inner[0] == "repeat") depth++;
        if (inner[0] == "end_repeat" && --depth == 0) break;
      }
      if (close == end) throw std::runtime_error("line " + std::to_string(line_number_) + ": repeat without end_repeat");
      uint64_t count = positional(words, 0);
      for (uint64_t pass = 0; pass < count; ++pass) run_lines(lines, index + 1, close);
      index = close;
      continue;
    }

    // for NAME FIRST LAST ... end_for, with $NAME replaced in the body
    if (words[0] == "for") {
      int depth = 1;
      size_t close = index + 1;
      for (; close < end; ++close) {
        Arguments inner = split(lines[close]);
        if (inner.empty()) continue;
        if (inner[0] == "for") depth++;
        if (inner[0] == "end_for" && --depth == 0) break;
      }
      if (close == end) throw std::runtime_error("line " + std::to_string(line_number_) + ": for without end_for");
      std::string variable = "$" + words.at(1);
      uint64_t first = number(words.at(2));
      uint64_t last = number(words.at(3));
      for (uint64_t value = first; value <= last; ++value) {
        std::vector<std::string> body(lines.begin() + index + 1, lines.begin() + close);
        for (auto &text : body)
          for (size_t at = text.find(variable); at != std::string::npos; at = text.find(variable))
            text.replace(at, variable.size(), std::to_string(value));
        run_lines(body, 0, body.size());
      }
      index = close;
      continue;
    }

    try {
      command(words);
    } catch (const std::exception &fault) {
      throw std::runtime_error("line " + std::to_string(line_number_) + ": " + fault.what());
    }
  }
}

void CaseCompiler::command(const Arguments &words) {
  const std::string &name = words[0];

  if (name == "case") {
    Word word = make_record(record::CASE_NAME);
    set_ascii(word, 0, words.at(1), 32);
    records_.push_back(word);
  } else if (name == "config") {
    uint64_t rq_base = option(words, "rq_base", 0x0000008000000000ULL);
    uint64_t cq_base = option(words, "cq_base", 0x000000C000000000ULL);
    uint32_t rq_log2 = option(words, "rq_log2", 8);
    uint32_t cq_log2 = option(words, "cq_log2", 8);
    emit_register_write(REG_RQ_BASE_LO, uint32_t(rq_base));
    emit_register_write(REG_RQ_BASE_HI, uint32_t(rq_base >> 32));
    emit_register_write(REG_CQ_BASE_LO, uint32_t(cq_base));
    emit_register_write(REG_CQ_BASE_HI, uint32_t(cq_base >> 32));
    emit_register_write(REG_RING_LOG2, rq_log2 | (option(words, "sq_log2", 8) << 4) | (cq_log2 << 8));
    if (option(words, "sq_base", 0) != 0) {
      emit_register_write(REG_SQ_BASE_LO, uint32_t(option(words, "sq_base", 0)));
      emit_register_write(REG_SQ_BASE_HI, uint32_t(option(words, "sq_base", 0) >> 32));
    }
    emit_register_write(REG_PREFETCH_DEPTH, option(words, "prefetch", 16));
  } else if (name == "reg") {
    emit_register_write(positional(words, 0), positional(words, 1));
  } else if (name == "read") {
    uint16_t address = positional(words, 0);
    emit_register_read(address, option(words, "value", model_.register_read(address)),
                       option(words, "mask", 0xFFFFFFFF), record::REG_READ);
    if (flag(words, "slverr")) records_.back().set(256 + 17, 1, 1);
  } else if (name == "write_strobe" || name == "write_w_first") {
    // a write with byte strobes, or with W ahead of AW
    uint16_t address = positional(words, 0);
    uint32_t data = positional(words, 1);
    uint32_t strobe = name == "write_strobe" ? positional(words, 2) : 0xF;
    Word word = make_record(record::REG_WRITE, address | (uint64_t(strobe) << 18) | (name == "write_w_first" ? 1ULL << 22 : 0));
    word.set(0, 32, data);
    records_.push_back(word);
    uint32_t merged = model_.register_read(address);
    for (int byte = 0; byte < 4; ++byte)
      if ((strobe >> byte) & 1) merged = (merged & ~(0xFFu << (8 * byte))) | (data & (0xFFu << (8 * byte)));
    model_.register_write(address, merged);
  } else if (name == "write_refused") {
    // a write the slave must refuse with SLVERR and no effect
    Word word = make_record(record::REG_WRITE, positional(words, 0) | (1ULL << 17));
    word.set(0, 32, positional(words, 1));
    records_.push_back(word);
  } else if (name == "read_async") {
    emit_register_read(positional(words, 0), option(words, "value", 0), option(words, "mask", 0),
                       record::REG_READ_ASYNC);
  } else if (name == "write_async") {
    // a write issued without waiting; the model applies it
    Word word = make_record(record::REG_WRITE, positional(words, 0) | (1ULL << 16));
    word.set(0, 32, positional(words, 1));
    records_.push_back(word);
    model_.register_write(positional(words, 0), positional(words, 1));
  } else if (name == "poll") {
    emit_register_read(positional(words, 0), positional(words, 1), positional(words, 2), record::REG_POLL);
  } else if (name == "cq_map") {
    uint8_t qpn = positional(words, 0);
    emit_register_write(REG_CTX_INDEX, (3u << 8) | qpn);
    emit_register_write(REG_CTX_DATA_LO, positional(words, 1));
    emit_register_write(REG_CTX_DATA_HI, 0);
    emit_register_write(REG_CTX_COMMAND, 1);
    emit_register_read(REG_CTX_STATUS, 0, 1, record::REG_POLL);
  } else if (name == "wqe_length") {
    model_.host.set_length(positional(words, 0), positional(words, 1), positional(words, 2));
  } else if (name == "wqe_read_error") {
    // the first read of RQ index of the QP gets SLVERR; give it before the post
    uint8_t qpn = positional(words, 0);
    uint16_t index = positional(words, 1);
    model_.mark_read_error(qpn, index);
    Word word = make_record(record::HOST_READ_ERROR, model_.rq_wqe_address(qpn, index) & ((1ULL << 56) - 1));
    records_.push_back(word);
  } else if (name == "post") {
    post(positional(words, 0), positional(words, 1));
  } else if (name == "cq_consume") {
    uint8_t cq = positional(words, 0);
    emit_doorbell(DB_CQ, cq, positional(words, 1));
  } else if (name == "send") {
    uint8_t qpn = positional(words, 0);
    int segments = option(words, "segs", 1);
    uint16_t msn = option(words, "msn", msn_next_[qpn]);
    message(qpn, RX_OP_SEND, positional(words, 1), segments, option(words, "partial", segments), msn,
            option(words, "offset", 0));
    msn_next_[qpn] = msn + 1;
  } else if (name == "write" || name == "read_resp") {
    uint8_t op = name == "write" ? RX_OP_WRITE : RX_OP_READ_RESP;
    int segments = option(words, "segs", 1);
    message(positional(words, 0), op, positional(words, 1), segments, option(words, "partial", segments), 0, 0);
  } else if (name == "sq") {
    // sq QPN [send|write|read|op=N] [unsig] [force] [len=N]: one SQ_REQUEST
    uint8_t qpn = positional(words, 0);
    uint8_t op = flag(words, "read") ? SQ_OP_READ : flag(words, "write") ? SQ_OP_WRITE : SQ_OP_SEND;
    op = option(words, "op", op) & 3;
    uint16_t index = sq_next_[qpn]++;
    uint64_t wr_id = 0x5351000000000000ULL | (uint64_t(qpn) << 32) | (uint64_t(index) << 8) | op;
    auto posted = model_.send_wqes().find(model_.sq_wqe_address(qpn, index));
    if (posted != model_.send_wqes().end() &&
        (posted->second.opcode != op || posted->second.signalled == flag(words, "unsig")))
      throw std::runtime_error("SQ_REQUEST differs from its posted send WQE");
    emit_descriptor(sq_request(qpn, op, !flag(words, "unsig"), index, option(words, "len", 4096), wr_id),
                    flag(words, "force"));
  } else if (name == "ack") {
    uint8_t qpn = positional(words, 0);
    emit_descriptor(tcp_ack(qpn, option(words, "index", sq_next_[qpn])));
  } else if (name == "sq_index") {
    sq_next_[positional(words, 0)] = positional(words, 1);
    sq_posted_[positional(words, 0)] = positional(words, 1);
  } else if (name == "sq_doorbell") {
    // the new producer, by default past the last posted send WQE
    uint8_t qpn = positional(words, 0);
    bool given = words.size() > 2 && isdigit(static_cast<unsigned char>(words[2][0]));
    emit_doorbell(DB_SQ, qpn, given ? positional(words, 1) : sq_posted_[qpn]);
  } else if (name == "sq_wqe") {
    post_send_wqe(words);
  } else if (name == "sq_read_error") {
    // reads of send WQE INDEX of the QP that get SLVERR: 1, or 2 with 'twice'
    uint8_t qpn = positional(words, 0);
    uint16_t index = positional(words, 1);
    int failures = flag(words, "twice") ? 2 : 1;
    model_.mark_send_read_errors(qpn, index, failures);
    Word word = make_record(record::HOST_READ_ERROR,
                            (model_.sq_wqe_address(qpn, index) & ((1ULL << 48) - 1)) | (uint64_t(failures) << 48));
    records_.push_back(word);
  } else if (name == "sq_context") {
    // software starts the QP's send queue at INDEX (Interface, Section 2.2)
    uint8_t qpn = positional(words, 0);
    uint16_t index = positional(words, 1);
    emit_register_write(REG_CTX_INDEX, (1u << 8) | qpn);
    emit_register_write(REG_CTX_DATA_LO, index);
    emit_register_write(REG_CTX_DATA_HI, uint32_t(index & 0x7FFF) << 17);
    emit_register_write(REG_CTX_COMMAND, 1);
    emit_register_read(REG_CTX_STATUS, 0, 1, record::REG_POLL);
    sq_next_[qpn] = index;
    sq_posted_[qpn] = index;
  } else if (name == "rq_context") {
    // rq_context QPN head=N tail=N inbound=N: software rewrites a restored
    // QP's RQ context, in_message and pool fields 0 (Interface, Section 7.2)
    uint8_t qpn = positional(words, 0);
    uint16_t head = option(words, "head", 0);
    uint16_t tail = option(words, "tail", 0);
    uint32_t inbound = option(words, "inbound", 0) & 0xFF;
    emit_register_write(REG_CTX_INDEX, qpn);
    emit_register_write(REG_CTX_DATA_LO, inbound << 24);
    emit_register_write(REG_CTX_DATA_HI, (uint32_t(tail) << 16) | head);
    emit_register_write(REG_CTX_COMMAND, 1);
    emit_register_read(REG_CTX_STATUS, 0, 1, record::REG_POLL);
    msn_next_[qpn] = static_cast<uint16_t>(head + 1);
  } else if (name == "cq_context") {
    // cq_context CQ producer=N consumer=N: software sets a CQ's indices
    uint8_t cq = positional(words, 0);
    uint16_t producer = option(words, "producer", 0);
    uint16_t consumer = option(words, "consumer", 0);
    emit_register_write(REG_CTX_INDEX, (2u << 8) | cq);
    emit_register_write(REG_CTX_DATA_LO, producer | (uint32_t(consumer) << 16));
    uint32_t cq_log2 = (model_.register_read(REG_RING_LOG2) >> 8) & 0xF;
    uint32_t pass_odd = (producer >> cq_log2) & 1;
    emit_register_write(REG_CTX_DATA_HI, pass_odd);
    emit_register_write(REG_CTX_COMMAND, 1);
    emit_register_read(REG_CTX_STATUS, 0, 1, record::REG_POLL);
  } else if (name == "sq_context_check") {
    check_sq_context(words);
  } else if (name == "desc") {
    Bits128 bits;
    bits.high = number(words.at(1));
    bits.low = number(words.at(2));
    emit_descriptor(bits);
  } else if (name == "ctx_read" || name == "ctx_read_async") {
    // indirect read of one context entry; the data is not checked
    uint32_t select = positional(words, 0);
    uint32_t entry = positional(words, 1);
    bool async = name == "ctx_read_async";
    for (auto [address, data] : {std::pair<uint16_t, uint32_t>{REG_CTX_INDEX, (select << 8) | entry},
                                 std::pair<uint16_t, uint32_t>{REG_CTX_COMMAND, 0}}) {
      Word word = make_record(record::REG_WRITE, address | (async ? 1ULL << 16 : 0));
      word.set(0, 32, data);
      records_.push_back(word);
      model_.register_write(address, data);
    }
    if (!async) emit_register_read(REG_CTX_STATUS, 0, 1, record::REG_POLL);
  } else if (name == "terminate") {
    emit_descriptor(terminate(positional(words, 0)));
  } else if (name == "qp_error") {
    emit_register_write(REG_QP_ERROR, positional(words, 0));
  } else if (name == "qp_resume") {
    uint8_t qpn = positional(words, 0);
    emit_register_write(REG_QP_ERROR, 0x100 | qpn);
    msn_next_[qpn] = model_.rq_head(qpn) + 1;
  } else if (name == "done_mode") {
    uint64_t mode = flag(words, "random") ? 1 : flag(words, "reverse") ? 2 : 0;
    uint64_t minimum = option(words, "min", 4);
    uint64_t maximum = option(words, "max", minimum);
    emit_simple(record::DONE_MODE, mode | (minimum << 16) | (maximum << 48), maximum >> 16);
  } else if (name == "hold_next" || name == "error_next") {
    // The QP's next message, or one 'skip' messages later, by inbound number
    uint8_t qpn = positional(words, 0);
    uint8_t inbound = static_cast<uint8_t>(model_.inbound(qpn) + option(words, "skip", 0));
    bool hold = name == "hold_next";
    uint64_t cycles = option(words, "cycles", 300);
    // first_segment: the error comes on the first done, for a message that
    // stops there; the drain counts it (Interface, Section 7)
    uint64_t first_segment = !hold && flag(words, "first_segment") ? 1ULL << 16 : 0;
    emit_simple(hold ? record::DONE_HOLD : record::DONE_ERROR,
                inbound | (uint64_t(qpn) << 8) | first_segment | (hold ? cycles << 32 : 0));
    if (!hold) model_.mark_done_error(qpn, inbound);
  } else if (name == "host_latency") {
    emit_simple(record::HOST_LATENCY, positional(words, 0) | (flag(words, "reorder") ? 1ULL << 32 : 0));
  } else if (name == "write_response") {
    // write_response N [max=M]: each AXI4 write response N (to M) cycles
    // after the write's AW and W transfers; 0 gives the host's own 2 to 5
    uint64_t minimum = positional(words, 0);
    uint64_t maximum = option(words, "max", minimum);
    if (minimum != 0 && (minimum < 2 || maximum < minimum))
      throw std::runtime_error("write response latency from 2 cycles, max at least the minimum");
    emit_simple(record::WRITE_RESPONSE, minimum | (maximum << 32));
  } else if (name == "cmd_ready") {
    emit_simple(record::CMD_READY_MODE, positional(words, 0));
  } else if (name == "desc_gap") {
    emit_simple(record::DESC_GAP, positional(words, 0));
  } else if (name == "desc_hold") {
    emit_simple(record::DESC_HOLD, flag(words, "on") ? 1 : 0);
  } else if (name == "wait_idle") {
    emit_simple(record::WAIT_IDLE);
    model_.settle();
  } else if (name == "wait") {
    emit_simple(record::WAIT_CYCLES, positional(words, 0));
  } else if (name == "sync") {
    emit_simple(record::SYNC);
  } else if (name == "axil_quiet") {
    emit_simple(record::AXIL_QUIET);
  } else if (name == "cut_next_access") {
    emit_simple(record::CUT_ARM, flag(words, "cfg") ? 1 : 0);
  } else if (name == "evict_watch") {
    emit_simple(record::EVICT_WATCH, positional(words, 0));
  } else if (name == "evict_check") {
    emit_simple(record::EVICT_CHECK, option(words, "min", 1));
  } else if (name == "stray_read") {
    // a read beat with no read in flight; give it while the block is idle
    emit_simple(record::STRAY_READ);
    model_.stray_read();
  } else if (name == "stray_write") {
    // stray_write [id=N]: a write response whose BID has no write in
    // flight; give it while no CQE write is in flight
    emit_simple(record::STRAY_WRITE, option(words, "id", 7) & 0xF);
    model_.stray_write();
  } else if (name == "cqe_turns") {
    emit_simple(record::CQE_TURNS, option(words, "max", 0));
  } else if (name == "check") {
    emit_check();
  } else if (name == "core_reset") {
    finish_epoch();
    // read_qp=N read_index=N: send WQE whose read must be in flight
    bool read_check = option(words, "read_qp", 256) < 256;
    uint64_t flags = (flag(words, "access_after") ? 2 : 0) | (flag(words, "after_ar") ? 4 : 0) | (read_check ? 8 : 0);
    Word word = make_record(record::CORE_RESET, flags);
    word.set(0, 32, option(words, "cycles", 8));
    if (read_check) word.set(64, 64, model_.sq_wqe_address(option(words, "read_qp", 0), option(words, "read_index", 0)));
    records_.push_back(word);
    model_.core_reset();
    cqes_written_ = 0;
    for (int qpn = 0; qpn < QP_COUNT; ++qpn) {
      msn_next_[qpn] = 1;
      sq_next_[qpn] = 0;
      sq_posted_[qpn] = 0;
    }
  } else if (name == "cfg_reset") {
    Word word = make_record(record::CFG_RESET, (flag(words, "access_after") ? 2 : 0) | (flag(words, "after_ar") ? 4 : 0));
    word.set(0, 32, option(words, "cycles", 6));
    records_.push_back(word);
  } else if (name == "pt_reset") {
    emit_simple(record::PT_RESET, option(words, "cycles", 6));
  } else if (name == "measure_begin") {
    measure_descriptor_ = model_.descriptor_ordinal();
    measure_cqe_ = model_.counter(EVT_CQE_WRITTEN);
    emit_simple(record::MEASURE_BEGIN);
  } else if (name == "measure_end") {
    // desc_first=N: the descriptor window starts at the N-th descriptor
    // after measure_begin. cqe_first=N cqe_last=M: the CQE window is the
    // N-th to the M-th CQE written after measure_begin, so that a burst's
    // rate leaves out its start and end. Each counts from 1.
    Word word = make_record(record::MEASURE);
    std::string prefix = words.size() > 1 && words[1].find('=') == std::string::npos ? words[1] : "";
    set_ascii(word, 256, prefix, 7);
    uint32_t descriptors = model_.descriptor_ordinal() - measure_descriptor_;
    uint32_t cqes = model_.counter(EVT_CQE_WRITTEN) - measure_cqe_;
    uint64_t desc_first = option(words, "desc_first", 1);
    uint64_t cqe_first = option(words, "cqe_first", 1);
    uint64_t cqe_last = option(words, "cqe_last", cqes);
    if (given(words, "desc_first") && (desc_first < 1 || desc_first >= descriptors))
      throw std::runtime_error("desc_first leaves fewer than 2 of the " + std::to_string(descriptors) +
                               " descriptors of the window");
    if ((given(words, "cqe_first") || given(words, "cqe_last")) &&
        (cqe_first < 1 || cqe_first >= cqe_last || cqe_last > cqes))
      throw std::runtime_error("CQE window " + std::to_string(cqe_first) + " to " + std::to_string(cqe_last) +
                               " outside the " + std::to_string(cqes) + " CQEs written");
    word.set(0, 32, measure_descriptor_ + desc_first - 1);
    word.set(32, 32, model_.descriptor_ordinal() - 1);
    word.set(64, 32, measure_cqe_ + cqe_first - 1);
    word.set(96, 32, measure_cqe_ + cqe_last - 1);
    word.set(128, 16, option(words, "min_desc", 0));
    word.set(144, 16, option(words, "min_cqe", 0));
    word.set(160, 16, option(words, "max_latency", 0xFFFF));
    word.set(176, 16, option(words, "max_doorbell_wait", 0));
    word.set(192, 16, option(words, "max_poll", 0));
    measure_pending_.push_back(word);
  } else if (name == "measure_report") {
    for (const Word &word : measure_pending_) records_.push_back(word);
    measure_pending_.clear();
  } else if (name == "random") {
    random_traffic(option(words, "seed", 1), option(words, "qps", 8), option(words, "messages", 100));
  } else {
    throw std::runtime_error("unknown command " + name);
  }
}

void CaseCompiler::write(const std::string &path, const std::string &header) const {
  std::ofstream file(path);
  if (!file) throw std::runtime_error("cannot write " + path);
  file << "// " << header << "\n";
  for (const auto &word : records_) file << word.hex() << "\n";
}

// ----------------------------------------------------------------------------
// Random traffic
// ----------------------------------------------------------------------------
// Phases of mixed traffic on several QPs, segments interleaved across QPs.
// Within a QP, messages keep wire order, each Read Response follows its Read,
// and Sends and Writes are acknowledged before a later Read's response.
void CaseCompiler::random_traffic(uint32_t seed, int qps, int messages) {
  std::mt19937 generator(seed);
  auto chance = [&](int percent) { return int(generator() % 100) < percent; };
  auto pick = [&](int low, int high) { return low + int(generator() % uint32_t(high - low + 1)); };

  std::vector<uint8_t> qp_numbers;
  std::set<uint8_t> cqs;
  for (int index = 0; index < qps; ++index) {
    uint8_t qpn = static_cast<uint8_t>(index * 41 + 3);
    qp_numbers.push_back(qpn);
    uint8_t cq = (index % 2) ? static_cast<uint8_t>(200 + index % 3) : qpn;
    if (cq != model_.cq_of(qpn)) command({"cq_map", std::to_string(qpn), std::to_string(cq)});
    cqs.insert(cq);
  }

  int per_phase = 16;
  int phases = (messages + qps * per_phase - 1) / (qps * per_phase);
  for (int phase = 0; phase < phases; ++phase) {
    std::map<uint8_t, std::vector<std::pair<Bits128, bool>>> lists;
    for (uint8_t qpn : qp_numbers) {
      auto &list = lists[qpn];
      int sends = 0;
      int reads_outstanding = 0;
      auto add_segments = [&](uint8_t op, uint32_t length, int segments) {
        while (length / segments > 0x3FFF) segments++;
        uint32_t base = length / segments;
        uint32_t offset = 0;
        uint64_t tagged = 0x0000300000000000ULL | (uint64_t(qpn) << 32) | (uint64_t(phase) << 24);
        uint32_t stag = 0x7C000000u | (uint32_t(qpn) << 8) | op;
        for (int segment = 0; segment < segments; ++segment) {
          uint32_t piece = (segment == segments - 1) ? length - offset : base;
          bool last = segment == segments - 1;
          if (op == RX_OP_SEND)
            list.push_back({rx_segment(qpn, op, last, piece, msn_next_[qpn], offset), false});
          else
            list.push_back({rx_segment(qpn, op, last, piece, stag, tagged + offset), false});
          offset += piece;
        }
      };
      auto ack_all = [&]() { list.push_back({tcp_ack(qpn, sq_next_[qpn]), false}); };
      auto read_response = [&]() {
        ack_all();
        add_segments(RX_OP_READ_RESP, pick(1, 20000), pick(1, 2));
        reads_outstanding--;
      };

      for (int action = 0; action < per_phase; ++action) {
        int roll = pick(0, 99);
        if (roll < 40) {
          add_segments(RX_OP_SEND, pick(1, 30000), pick(1, 3));
          msn_next_[qpn]++;
          sends++;
        } else if (roll < 55) {
          add_segments(RX_OP_WRITE, pick(1, 30000), pick(1, 3));
        } else if (roll < 75) {
          uint8_t op = chance(50) ? SQ_OP_SEND : SQ_OP_WRITE;
          uint16_t index = sq_next_[qpn]++;
          uint64_t wr_id = 0x5351000000000000ULL | (uint64_t(qpn) << 32) | (uint64_t(index) << 8) | op;
          list.push_back({sq_request(qpn, op, chance(75), index, 0, wr_id), false});
        } else if (roll < 87 && reads_outstanding < 4) {
          uint16_t index = sq_next_[qpn]++;
          uint64_t wr_id = 0x5351000000000000ULL | (uint64_t(qpn) << 32) | (uint64_t(index) << 8) | SQ_OP_READ;
          list.push_back({sq_request(qpn, SQ_OP_READ, chance(75), index, pick(1, 60000), wr_id), false});
          reads_outstanding++;
        } else if (reads_outstanding > 0 && chance(70)) {
          read_response();
        } else {
          ack_all();
        }
      }
      while (reads_outstanding > 0) read_response();
      ack_all();

      // posted before the phase's traffic, a few spare
      post(qpn, sends + pick(0, 2));
    }
    command({"wait", "64"});

    // interleave the QPs' descriptors
    std::map<uint8_t, size_t> next;
    size_t remaining = 0;
    for (auto &entry : lists) remaining += entry.second.size();
    while (remaining > 0) {
      uint8_t qpn = qp_numbers[generator() % qp_numbers.size()];
      auto &list = lists[qpn];
      if (next[qpn] >= list.size()) continue;
      emit_descriptor(list[next[qpn]++].first);
      remaining--;
    }

    emit_simple(record::WAIT_IDLE);
    model_.settle();
    emit_check();
    for (uint8_t cq : cqs) emit_doorbell(DB_CQ, cq, model_.cq_producer(cq));
  }
}
