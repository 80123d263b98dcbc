// ============================================================================
// case_compiler.h : turns a case file into bench vector records
// ============================================================================

#pragma once

#include <cstdint>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "qpe_model.h"
#include "word.h"

class CaseCompiler {
public:
  CaseCompiler();

  // Reads case text; throws std::runtime_error with the line on a fault
  void compile(const std::string &text);
  void write(const std::string &path, const std::string &header) const;

  const std::vector<Word> &records() const { return records_; }
  qpe::QpeModel &model() { return model_; }

private:
  using Arguments = std::vector<std::string>;

  void run_lines(const std::vector<std::string> &lines, size_t begin, size_t end);
  void command(const Arguments &words);
  void finish_epoch();
  void emit_descriptor(const qpe::Bits128 &data, bool force = false);
  void emit_register_write(uint16_t address, uint32_t data);
  void emit_register_read(uint16_t address, uint32_t value, uint32_t mask, uint8_t code);
  void emit_doorbell(uint8_t kind, uint8_t number, uint16_t index);
  void emit_simple(uint8_t code, uint64_t payload_low = 0, uint64_t payload_high = 0);
  void emit_check();
  void post(uint8_t qpn, int count);
  void host_write(uint64_t address, const Word &content);
  void post_send_wqe(const Arguments &words);
  void check_sq_context(const Arguments &words);
  void message(uint8_t qpn, uint8_t op, uint32_t length, int segments, int sent, uint16_t msn,
               uint32_t first_offset);
  void random_traffic(uint32_t seed, int qps, int messages);

  qpe::QpeModel model_;
  std::vector<Word> records_;
  size_t commands_emitted_ = 0;
  size_t cqes_emitted_ = 0;
  std::map<uint64_t, Word> host_image_;
  std::map<int, uint16_t> msn_next_;
  std::map<int, uint16_t> sq_next_;
  std::map<int, uint16_t> sq_posted_;   // next send WQE index of each QP
  std::vector<Word> measure_pending_;
  uint32_t measure_descriptor_ = 0;
  uint32_t measure_cqe_ = 0;
  uint32_t cqes_written_ = 0;
  int line_number_ = 0;
};

// Descriptor and doorbell encoders, formats of rtl/qpe_pkg.sv
qpe::Bits128 rx_segment(uint8_t qpn, uint8_t op, bool last, uint16_t length, uint32_t msn_stag, uint64_t offset);
qpe::Bits128 sq_request(uint8_t qpn, uint8_t op, bool signalled, uint16_t index, uint32_t read_length, uint64_t wr_id);
qpe::Bits128 tcp_ack(uint8_t qpn, uint16_t ack_index);
qpe::Bits128 terminate(uint8_t qpn);
uint64_t doorbell_word(uint8_t kind, uint8_t number, uint16_t index);
Word wqe_word(const qpe::Wqe &wqe);
Word send_wqe_word(const qpe::SendWqe &wqe, uint8_t qpn, uint16_t index);
uint64_t send_wqe_wr_id(uint8_t qpn, uint16_t index, uint8_t opcode);
Word cqe_word(const qpe::Cqe &cqe, bool phase);
