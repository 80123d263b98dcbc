// ============================================================================
// model_tests.cpp : unit tests of the reference model
// ============================================================================

#include <functional>
#include <stdexcept>
#include <iostream>
#include <string>
#include <vector>

#include "case_compiler.h"
#include "records.h"

using namespace qpe;

namespace {

int passed = 0;
int failed = 0;
std::string current;

void expect(bool condition, const std::string &what) {
  if (!condition) {
    std::cout << "FAIL " << current << ": " << what << "\n";
    throw 0;
  }
}

void run(const std::string &name, const std::function<void()> &body) {
  current = name;
  try {
    body();
    passed++;
  } catch (const std::exception &fault) {
    std::cout << "FAIL " << name << ": " << fault.what() << "\n";
    failed++;
  } catch (...) {
    failed++;
  }
}

// Model with rings of 2^8 and the case compiler's default bases
QpeModel configured(uint32_t cq_log2 = 8) {
  QpeModel model;
  model.register_write(REG_RQ_BASE_LO, 0);
  model.register_write(REG_RQ_BASE_HI, 0x80);
  model.register_write(REG_CQ_BASE_LO, 0);
  model.register_write(REG_CQ_BASE_HI, 0xC0);
  model.register_write(REG_RING_LOG2, 8 | (8 << 4) | (cq_log2 << 8));
  model.register_write(REG_PREFETCH_DEPTH, 16);
  return model;
}

void post(QpeModel &model, uint8_t qpn, uint16_t tail) { model.doorbell(doorbell_word(DB_RQ, qpn, tail)); }

void send(QpeModel &model, uint8_t qpn, uint16_t msn, uint16_t length, bool last = true, uint32_t offset = 0) {
  model.descriptor(rx_segment(qpn, RX_OP_SEND, last, length, msn, offset));
}

void sq(QpeModel &model, uint8_t qpn, uint8_t op, bool signalled, uint16_t index) {
  model.descriptor(sq_request(qpn, op, signalled, index, 0, 0x1000 + index));
}

uint64_t request_wr_id(uint16_t index) { return 0x1000 + index; }

void post_send(QpeModel &model, uint8_t qpn, uint16_t index, uint8_t opcode, bool signalled) {
  SendWqe wqe;
  wqe.opcode = opcode;
  wqe.signalled = signalled;
  wqe.wr_id = send_wqe_wr_id(qpn, index, opcode);
  model.post_send_wqe(qpn, index, wqe);
}

// SQ ring of 2^4 entries, and the QP's send queue started at an index
QpeModel send_flush_model(uint8_t qpn, uint16_t start) {
  QpeModel model = configured();
  model.register_write(REG_SQ_BASE_HI, 0x90);
  model.register_write(REG_RING_LOG2, 8 | (4 << 4) | (8 << 8));
  model.register_write(REG_CTX_INDEX, (1 << 8) | qpn);
  model.register_write(REG_CTX_DATA_LO, start);
  model.register_write(REG_CTX_DATA_HI, uint32_t(start) << 17);
  model.register_write(REG_CTX_COMMAND, 1);
  return model;
}

}  // namespace

int main() {
  run("send matches the head WQE", [] {
    QpeModel model = configured();
    post(model, 5, 2);
    send(model, 5, 1, 100);
    expect(model.commands.size() == 1, "one command");
    const PlcCommand &command = model.commands[0];
    Wqe wqe = model.host.wqe(5, 0);
    expect(command.address == wqe.address && command.stag == wqe.stag, "WQE address and STag");
    expect(command.first && command.last && command.inbound == 0 && command.kind == RX_OP_SEND, "flags");
    expect(model.cqes.size() == 1, "one CQE");
    const CqeWrite &write = model.cqes[0];
    expect(write.cqe.opcode == CQE_OP_RECV && write.cqe.byte_count == 100 && write.cqe.wqe_index == 0, "CQE fields");
    expect(write.cqe.wr_id == wqe.wr_id, "WR-ID");
    expect(write.address == 0x000000C000000000ULL + (5ULL << 8) * 32, "ring address");
    expect(write.phase == FIRST_PASS_PHASE, "first-pass phase");
  });

  run("MSN mismatch is a protocol error and flushes the posted WQEs", [] {
    QpeModel model = configured();
    post(model, 7, 3);
    send(model, 7, 2, 64);
    expect(model.commands.empty(), "no command");
    expect(model.qp_in_error(7), "QP in error");
    expect(model.counter(EVT_PROTOCOL_ERROR) == 1, "protocol error counted");
    model.settle();
    expect(model.cqes.size() == 3, "three flushed CQEs");
    for (int index = 0; index < 3; ++index) {
      expect(model.cqes[index].cqe.status == CQE_FLUSHED, "flushed status");
      expect(model.cqes[index].cqe.wqe_index == index, "RQ order");
    }
    expect(model.qp_flush_done(7), "flush done");
  });

  run("Send with no posted WQE sends the QP to error only", [] {
    QpeModel model = configured();
    send(model, 3, 1, 64);
    expect(model.commands.empty() && model.qp_in_error(3), "QP in error");
    expect(model.counter(EVT_PROTOCOL_ERROR) == 0, "no protocol error");
  });

  run("overlength Send is a protocol error", [] {
    QpeModel model = configured();
    model.host.set_length(2, 0, 1000);
    post(model, 2, 1);
    send(model, 2, 1, 600, true, 500);
    expect(model.commands.empty() && model.qp_in_error(2), "QP in error");
    expect(model.counter(EVT_PROTOCOL_ERROR) == 1, "counted");
  });

  run("multi-segment Send gives one CQE with the whole byte count", [] {
    QpeModel model = configured();
    post(model, 1, 2);
    send(model, 1, 1, 16000, false, 0);
    send(model, 1, 1, 16000, false, 16000);
    send(model, 1, 1, 1000, true, 32000);
    send(model, 1, 2, 10);
    expect(model.commands.size() == 4, "four commands");
    expect(model.commands[0].first && !model.commands[1].first && !model.commands[2].first, "first flag");
    expect(model.commands[2].inbound == 0 && model.commands[3].inbound == 1, "inbound numbers");
    expect(model.commands[1].address == model.host.wqe(1, 0).address + 16000, "offset into the WQE");
    expect(model.cqes.size() == 2 && model.cqes[0].cqe.byte_count == 33000, "byte count");
  });

  run("Writes take inbound numbers and make no CQE", [] {
    QpeModel model = configured();
    post(model, 4, 1);
    model.descriptor(rx_segment(4, RX_OP_WRITE, true, 512, 0x7A000400, 0x123456789A));
    send(model, 4, 1, 64);
    expect(model.commands[0].address == 0x123456789AULL && model.commands[0].stag == 0x7A000400, "tagged");
    expect(model.commands[1].inbound == 1, "Send is the second message");
    expect(model.cqes.size() == 1, "only the Send completes with a CQE");
  });

  run("send-queue CQEs leave in SQ order behind a Read", [] {
    QpeModel model = configured();
    sq(model, 9, SQ_OP_SEND, true, 0);
    sq(model, 9, SQ_OP_READ, true, 1);
    sq(model, 9, SQ_OP_WRITE, true, 2);
    model.descriptor(tcp_ack(9, 3));
    expect(model.cqes.size() == 1 && model.cqes[0].cqe.opcode == CQE_OP_SEND, "Send completes");
    expect(model.ort_credits() == ORT_ENTRIES - 1 && model.wrid_credits() == WRID_ENTRIES - 2, "credits held");
    model.descriptor(rx_segment(9, RX_OP_READ_RESP, true, 100, 0x7B000900, 0x1000));
    expect(model.cqes.size() == 3, "Read then Write");
    expect(model.cqes[1].cqe.opcode == CQE_OP_READ && model.cqes[2].cqe.opcode == CQE_OP_WRITE, "order");
    expect(model.cqes[1].send_queue && model.cqes[2].cqe.wqe_index == 2, "SQ index");
    expect(model.ort_credits() == ORT_ENTRIES && model.wrid_credits() == WRID_ENTRIES, "credits back");
  });

  run("acknowledgement index wraps modulo 2^16", [] {
    QpeModel model = configured();
    sq(model, 6, SQ_OP_SEND, true, 0xFFFE);
    sq(model, 6, SQ_OP_SEND, true, 0xFFFF);
    sq(model, 6, SQ_OP_SEND, true, 0x0000);
    model.descriptor(tcp_ack(6, 0x0000));
    expect(model.cqes.size() == 2, "two acknowledged across the wrap");
    model.descriptor(tcp_ack(6, 0x0001));
    expect(model.cqes.size() == 3, "third acknowledged");
  });

  run("a Read past a full table is a protocol error", [] {
    QpeModel model = configured();
    for (int qpn = 0; qpn < 128; ++qpn) sq(model, qpn, SQ_OP_READ, false, 0);
    expect(model.ort_credits() == 0, "credits spent");
    sq(model, 200, SQ_OP_READ, false, 0);
    expect(model.qp_in_error(200) && model.counter(EVT_PROTOCOL_ERROR) == 1, "protocol error");
    expect(model.ort_credits() == -1, "the offload engine overspent");
    for (int qpn = 0; qpn < 128; ++qpn)
      model.descriptor(rx_segment(qpn, RX_OP_READ_RESP, true, 8, 1, 0));
    expect(model.ort_credits() == ORT_ENTRIES - 1, "dropped request returns no credit");
  });

  run("a refused request returns the credit of each table that is not full", [] {
    QpeModel model = configured();
    // op 3, signalled: its WR-ID credit returns
    model.descriptor(sq_request(250, 3, true, 0, 0, 0x1000));
    expect(model.qp_in_error(250) && model.counter(EVT_PROTOCOL_ERROR) == 1, "protocol error");
    expect(model.wrid_credits() == WRID_ENTRIES, "op 3 returns its WR-ID credit");
    // a signalled Read past a full ORT returns its WR-ID credit only
    for (int qpn = 0; qpn < 128; ++qpn) sq(model, qpn, SQ_OP_READ, false, 0);
    sq(model, 200, SQ_OP_READ, true, 0);
    expect(model.ort_credits() == -1 && model.wrid_credits() == WRID_ENTRIES, "WR-ID credit back, ORT overspent");
    for (int qpn = 0; qpn < 128; ++qpn)
      model.descriptor(rx_segment(qpn, RX_OP_READ_RESP, true, 8, 1, 0));
    // a signalled Read past a full WR-ID table returns its ORT credit only
    for (int index = 0; index < 256; ++index) sq(model, 201, SQ_OP_WRITE, true, index);
    sq(model, 202, SQ_OP_READ, true, 0);
    expect(model.ort_credits() == ORT_ENTRIES - 1 && model.wrid_credits() == -1, "ORT credit back, WR-ID overspent");
    expect(model.counter(EVT_PROTOCOL_ERROR) == 3, "three protocol errors");
  });

  run("CQ overflow drops the CQE and the rest", [] {
    QpeModel model = configured(1);
    post(model, 0, 4);
    send(model, 0, 1, 1);
    send(model, 0, 2, 1);
    send(model, 0, 3, 1);
    expect(model.cqes.size() == 3 && model.cqes[2].dropped, "third dropped");
    expect(model.qp_in_error(0) && model.counter(EVT_CQ_OVERFLOW) == 1, "QP error, counted");
    model.settle();
    expect(model.cqes.size() == 4 && model.cqes[3].dropped, "flush CQE dropped too");
    expect(model.counter(EVT_CQE_WRITTEN) == 2, "two written");
  });

  run("phase inverts on every pass around the ring", [] {
    QpeModel model = configured(1);
    post(model, 0, 4);
    send(model, 0, 1, 1);
    send(model, 0, 2, 1);
    model.doorbell(doorbell_word(DB_CQ, 0, 2));
    send(model, 0, 3, 1);
    expect(!model.cqes[2].dropped, "room after the consumer moved");
    expect(model.cqes[2].address == model.cqes[0].address, "slot 0 again");
    expect(model.cqes[2].phase != model.cqes[0].phase, "phase inverted");
  });

  run("terminate flushes the outstanding Read and the part-received Send", [] {
    QpeModel model = configured();
    post(model, 12, 3);
    sq(model, 12, SQ_OP_READ, true, 0);
    send(model, 12, 1, 100, false);
    model.descriptor(terminate(12));
    send(model, 12, 1, 100, true, 100);
    expect(model.commands.size() == 1, "segment after the terminate dropped");
    model.settle();
    expect(model.cqes.size() == 4, "Read and three WQEs");
    expect(model.cqes[0].cqe.opcode == CQE_OP_READ && model.cqes[0].cqe.status == CQE_FLUSHED, "Read flushed");
    expect(model.cqes[1].cqe.wqe_index == 0 && model.cqes[1].cqe.status == CQE_FLUSHED, "part-received WQE flushed");
    expect(model.ort_credits() == ORT_ENTRIES && model.wrid_credits() == WRID_ENTRIES, "credits back");
  });

  run("placement error completes the message with its status", [] {
    QpeModel model = configured();
    post(model, 8, 2);
    model.mark_done_error(8, 0);
    send(model, 8, 1, 10);
    expect(model.cqes[0].cqe.status == CQE_PLACEMENT_ERROR && model.qp_in_error(8), "error status");
    model.settle();
    expect(model.cqes.size() == 2 && model.cqes[1].cqe.status == CQE_FLUSHED, "rest flushed");
  });

  run("resume clears error and flush done", [] {
    QpeModel model = configured();
    model.register_write(REG_QP_ERROR, 33);
    expect(model.register_read(REG_QP_ERROR_MAP_0 + 4) == 2, "error map bit 33");
    model.register_write(REG_QP_ERROR, 0x100 | 33);
    expect(model.qp_in_error(33), "no resume before the flush");
    model.settle();
    expect(model.register_read(REG_FLUSH_DONE_0 + 4) == 2, "flush map bit 33");
    model.register_write(REG_QP_ERROR, 0x100 | 33);
    expect(!model.qp_in_error(33) && !model.qp_flush_done(33), "both clear");
  });

  run("QP-to-CQ map moves the ring address", [] {
    QpeModel model = configured();
    model.register_write(REG_CTX_INDEX, (3 << 8) | 10);
    model.register_write(REG_CTX_DATA_LO, 77);
    model.register_write(REG_CTX_COMMAND, 1);
    post(model, 10, 1);
    send(model, 10, 1, 1);
    expect(model.cqes[0].cq == 77 && model.cqes[0].address == 0x000000C000000000ULL + (77ULL << 8) * 32, "CQ 77");
  });

  run("core reset restores credits and contexts", [] {
    QpeModel model = configured();
    sq(model, 1, SQ_OP_READ, true, 0);
    post(model, 1, 5);
    model.core_reset();
    expect(model.ort_credits() == ORT_ENTRIES && model.wrid_credits() == WRID_ENTRIES, "credits");
    expect(model.rq_tail(1) == 0 && model.register_read(REG_RING_LOG2) == 0, "zeroed");
  });

  run("placement command encoding", [] {
    PlcCommand command;
    command.stag = 0x11223344;
    command.address = 0x0102030405060708ULL;
    command.length = 0x3FFF;
    command.first = true;
    command.last = false;
    command.qpn = 0xAB;
    command.inbound = 0x45;
    command.kind = 2;
    Bits128 bits = command.encode();
    expect(bits.high == 0x1122334401020304ULL, "high word");
    expect(bits.low == ((0x05060708ULL << 32) | (0x3FFFULL << 18) | (1ULL << 17) | (0xABULL << 8) | (0x05 << 2) | 2),
           "low word");
  });

  run("case compiler expands repeat and keeps epochs", [] {
    CaseCompiler compiler;
    compiler.compile("config\npost 0 4\nrepeat 3\nsend 0 64\nend_repeat\ncore_reset\nconfig\n");
    int plc = 0;
    int cqe = 0;
    int resets = 0;
    int after_reset = 0;
    for (const Word &word : compiler.records()) {
      uint64_t code = word.get(312, 8);
      if (code == record::CORE_RESET) resets++;
      if (code == record::EXPECT_PLC) plc++;
      if (code == record::EXPECT_CQE) cqe++;
      if (resets && (code == record::EXPECT_PLC || code == record::EXPECT_CQE)) after_reset++;
    }
    expect(plc == 3 && cqe == 3 && resets == 1, "three Sends, one reset");
    expect(after_reset == 0, "expectations precede the reset");
  });

  run("random traffic is self-consistent", [] {
    CaseCompiler compiler;
    compiler.compile("config\nrandom seed=3 qps=6 messages=200\nwait_idle\nconfig prefetch=2\nrandom seed=4 qps=40 messages=400\n");
    for (int qpn = 0; qpn < QP_COUNT; ++qpn) expect(!compiler.model().qp_in_error(qpn), "no QP in error");
    expect(compiler.model().ort_credits() == ORT_ENTRIES, "ORT credits back");
    expect(compiler.model().wrid_credits() == WRID_ENTRIES, "WR-ID credits back");
  });

  // Plan of DR-16: the discarded request moves the producer, and the
  // send-queue flush completes it from its send WQE
  run("requests on a QP in error use no credit", [] {
    QpeModel model = configured();
    model.descriptor(terminate(14));
    post_send(model, 14, 0, SQ_OP_READ, true);
    sq(model, 14, SQ_OP_READ, true, 0);
    expect(model.ort_credits() == ORT_ENTRIES && model.wrid_credits() == WRID_ENTRIES, "credits unchanged");
    model.settle();
    expect(model.cqes.size() == 1 && model.cqes[0].cqe.status == CQE_FLUSHED, "one CQE from the send WQE");
    expect(model.cqes[0].cqe.wr_id == send_wqe_wr_id(14, 0, SQ_OP_READ), "WR-ID from the WQE");
  });

  run("an unsignalled unacknowledged Send does not hold back a later Read", [] {
    QpeModel model = configured();
    sq(model, 15, SQ_OP_SEND, false, 0);
    sq(model, 15, SQ_OP_READ, true, 1);
    model.descriptor(rx_segment(15, RX_OP_READ_RESP, true, 10, 1, 0));
    expect(model.cqes.size() == 1 && model.cqes[0].cqe.opcode == CQE_OP_READ, "Read completes");
  });

  // Plan of DR-16: a completed Read also completes the earlier Sends
  run("a completed Read completes an earlier signalled Send", [] {
    QpeModel model = configured();
    sq(model, 16, SQ_OP_SEND, true, 0);
    sq(model, 16, SQ_OP_READ, true, 1);
    model.descriptor(rx_segment(16, RX_OP_READ_RESP, true, 10, 1, 0));
    expect(model.cqes.size() == 2 && model.cqes[0].cqe.opcode == CQE_OP_SEND, "Send, then Read");
    expect(model.sq_ack_index(16) == 2, "ack_index past the Read");
  });

  run("a signalled unacknowledged Send holds back a later complete Write", [] {
    QpeModel model = configured();
    sq(model, 16, SQ_OP_SEND, true, 0);
    sq(model, 16, SQ_OP_WRITE, true, 1);
    expect(model.cqes.empty(), "both wait");
    model.descriptor(tcp_ack(16, 2));
    expect(model.cqes.size() == 2 && model.cqes[0].cqe.opcode == CQE_OP_SEND, "Send, then Write");
  });

  // ---- Send-queue flush (Specification, Section 5.11) ----

  run("send flush: acceptance case of DR-16", [] {
    QpeModel model = send_flush_model(3, 10);
    // 10 Send, 11 Read, 12 Write unsignalled, 13 Send, 14 to 19 untransmitted
    const uint8_t ops[12] = {SQ_OP_SEND, SQ_OP_READ, SQ_OP_WRITE, SQ_OP_SEND, 0, 1, 2, 3, SQ_OP_READ, SQ_OP_WRITE,
                             SQ_OP_SEND, SQ_OP_READ};
    for (int step = 0; step < 10; ++step) post_send(model, 3, 10 + step, ops[step], step != 2);
    model.doorbell(doorbell_word(DB_SQ, 3, 20));
    for (int step = 0; step < 4; ++step) sq(model, 3, ops[step], step != 2, 10 + step);
    model.register_write(REG_QP_ERROR, 3);

    // the doorbell of 20 and 21 taken before the walk's last step
    post_send(model, 3, 20, ops[10], true);
    post_send(model, 3, 21, ops[11], true);
    model.doorbell(doorbell_word(DB_SQ, 3, 22));
    model.settle();
    const uint8_t opcodes[12] = {CQE_OP_SEND, CQE_OP_READ, CQE_OP_WRITE, CQE_OP_SEND, CQE_OP_SEND, CQE_OP_WRITE,
                                 CQE_OP_READ, CQE_OP_SEND, CQE_OP_READ, CQE_OP_WRITE, CQE_OP_SEND, CQE_OP_READ};
    expect(model.cqes.size() == 12, "one CQE for each of 10 to 21");
    for (int step = 0; step < 12; ++step) {
      const Cqe &cqe = model.cqes[step].cqe;
      uint16_t index = 10 + step;
      bool from_table = index == 10 || index == 11 || index == 13;
      uint64_t wr_id = from_table ? request_wr_id(index) : send_wqe_wr_id(3, index, ops[step]);
      expect(cqe.wqe_index == index && cqe.status == CQE_FLUSHED && cqe.byte_count == 0, "SQ order, FLUSHED");
      expect(cqe.opcode == opcodes[step], "opcode of " + std::to_string(index));
      expect(cqe.wr_id == wr_id, "WR-ID of " + std::to_string(index));
      expect(model.cqes[step].send_queue, "send-queue class");
    }
    expect(model.sq_ack_index(3) == 22, "ack_index gives the walk's end");
    expect(model.ort_credits() == ORT_ENTRIES && model.wrid_credits() == WRID_ENTRIES, "credits back");
    expect(model.qp_flush_done(3), "flush done");
  });

  run("send flush: a doorbell after the flush moves the producer only", [] {
    QpeModel model = send_flush_model(3, 10);
    post_send(model, 3, 10, SQ_OP_SEND, true);
    model.doorbell(doorbell_word(DB_SQ, 3, 11));
    model.register_write(REG_QP_ERROR, 3);
    model.settle();
    expect(model.cqes.size() == 1, "10 flushed");
    post_send(model, 3, 11, SQ_OP_SEND, true);
    model.doorbell(doorbell_word(DB_SQ, 3, 12));
    model.settle();
    expect(model.cqes.size() == 1 && model.sq_ack_index(3) == 11 && model.sq_producer(3) == 12, "no CQE for 11");
  });

  run("send flush: a TCP_ACK after the error moves nothing", [] {
    QpeModel model = send_flush_model(4, 10);
    for (int index = 10; index < 15; ++index) post_send(model, 4, index, SQ_OP_SEND, true);
    model.doorbell(doorbell_word(DB_SQ, 4, 13));
    sq(model, 4, SQ_OP_SEND, true, 10);
    sq(model, 4, SQ_OP_SEND, true, 11);
    model.register_write(REG_QP_ERROR, 4);
    for (int index = 12; index < 15; ++index) sq(model, 4, SQ_OP_SEND, true, index);
    model.descriptor(tcp_ack(4, 15));
    expect(model.cqes.empty() && model.sq_ack_index(4) == 10, "no CQE, ack_index kept");
    expect(model.sq_producer(4) == 15, "discarded requests move the producer");
    model.settle();
    expect(model.cqes.size() == 5, "one CQE for each of 10 to 14");
    for (int step = 0; step < 5; ++step) expect(model.cqes[step].cqe.wqe_index == 10 + step, "SQ order");
    expect(model.cqes[1].cqe.wr_id == request_wr_id(11) && model.cqes[2].cqe.wr_id == send_wqe_wr_id(4, 12, 0),
           "table, then WQE");
  });

  run("send flush: an acknowledged unsignalled request finished", [] {
    QpeModel model = send_flush_model(10, 10);
    const uint8_t ops[5] = {SQ_OP_READ, SQ_OP_SEND, SQ_OP_WRITE, SQ_OP_SEND, SQ_OP_SEND};
    for (int step = 0; step < 5; ++step) post_send(model, 10, 10 + step, ops[step], step != 2);
    model.doorbell(doorbell_word(DB_SQ, 10, 15));
    for (int step = 0; step < 4; ++step) sq(model, 10, ops[step], step != 2, 10 + step);
    model.descriptor(tcp_ack(10, 13));
    expect(model.cqes.empty(), "Send 11 waits for Read 10");
    model.register_write(REG_QP_ERROR, 10);
    model.settle();
    expect(model.cqes.size() == 4, "CQEs for 10, 11, 13 and 14");
    const uint16_t indices[4] = {10, 11, 13, 14};
    for (int step = 0; step < 4; ++step) {
      expect(model.cqes[step].cqe.wqe_index == indices[step], "index " + std::to_string(indices[step]));
      expect(model.cqes[step].cqe.status == CQE_FLUSHED, "FLUSHED");
    }
    expect(model.sq_ack_index(10) == 15, "end");
  });

  run("send flush: a completed Read before its TCP_ACK moves ack_index", [] {
    QpeModel model = send_flush_model(5, 10);
    post_send(model, 5, 10, SQ_OP_READ, true);
    post_send(model, 5, 11, SQ_OP_READ, true);
    post_send(model, 5, 12, SQ_OP_SEND, true);
    model.doorbell(doorbell_word(DB_SQ, 5, 13));
    sq(model, 5, SQ_OP_READ, true, 10);
    sq(model, 5, SQ_OP_READ, true, 11);
    model.descriptor(rx_segment(5, RX_OP_READ_RESP, true, 10, 1, 0));
    model.descriptor(rx_segment(5, RX_OP_READ_RESP, true, 10, 1, 0));
    expect(model.cqes.size() == 2 && model.cqes[1].cqe.status == CQE_OK, "Reads complete with OK");
    expect(model.sq_ack_index(5) == 12, "ack_index past the Reads");
    model.register_write(REG_QP_ERROR, 5);
    model.settle();
    expect(model.cqes.size() == 3 && model.cqes[2].cqe.wqe_index == 12, "the walk starts at 12");
  });

  run("send flush: a request ahead of its doorbell moves the producer", [] {
    QpeModel model = send_flush_model(6, 10);
    post_send(model, 6, 10, SQ_OP_SEND, true);
    model.register_write(REG_QP_ERROR, 6);
    sq(model, 6, SQ_OP_SEND, true, 10);
    model.settle();
    expect(model.cqes.size() == 1 && model.cqes[0].cqe.wqe_index == 10, "exactly one CQE for 10");
  });

  run("a candidate before ack_index leaves the producer", [] {
    QpeModel model = configured();
    sq(model, 11, SQ_OP_WRITE, false, 0);
    sq(model, 11, SQ_OP_WRITE, false, 1);
    model.descriptor(tcp_ack(11, 2));
    model.doorbell(doorbell_word(DB_SQ, 11, 1));
    expect(model.sq_ack_index(11) == 2 && model.sq_producer(11) == 2, "late doorbell after TCP_ACK 2");
    sq(model, 11, SQ_OP_WRITE, false, 2);
    expect(model.sq_producer(11) == 3, "request 2 moves the producer");
    model.doorbell(doorbell_word(DB_SQ, 11, 2));
    expect(model.sq_producer(11) == 3, "late doorbell 2");
  });

  run("send flush: late candidates after the flush leave the producer", [] {
    QpeModel model = send_flush_model(12, 0);
    for (int index = 0; index < 8; ++index) post_send(model, 12, index, SQ_OP_WRITE, true);
    model.doorbell(doorbell_word(DB_SQ, 12, 8));
    model.register_write(REG_QP_ERROR, 12);
    model.settle();
    expect(model.cqes.size() == 8 && model.sq_ack_index(12) == 8, "Writes 0 to 7 flushed");
    sq(model, 12, SQ_OP_WRITE, true, 3);
    model.doorbell(doorbell_word(DB_SQ, 12, 4));
    expect(model.sq_producer(12) == 8, "request 3 and doorbell 4 before ack_index");
    model.doorbell(doorbell_word(DB_SQ, 12, 10));
    expect(model.sq_producer(12) == 10, "doorbell 10 moves it");
  });

  run("send flush: a second AXI error gives NO_WRID", [] {
    QpeModel model = send_flush_model(9, 0);
    for (int index = 0; index < 3; ++index) post_send(model, 9, index, SQ_OP_WRITE, true);
    model.mark_send_read_errors(9, 1, 2);
    model.mark_send_read_errors(9, 2, 1);
    model.doorbell(doorbell_word(DB_SQ, 9, 3));
    model.register_write(REG_QP_ERROR, 9);
    model.settle();
    expect(model.cqes.size() == 3, "three CQEs");
    const Cqe &lost = model.cqes[1].cqe;
    expect(lost.status == CQE_NO_WRID && lost.wr_id == 0 && lost.opcode == CQE_OP_SEND, "NO_WRID, 0, SEND");
    expect(model.cqes[2].cqe.status == CQE_FLUSHED && model.cqes[2].cqe.opcode == CQE_OP_WRITE, "read once more");
    expect(model.counter(EVT_AXI_ERROR) == 3, "three AXI errors");
  });

  run("send flush: the first flush CQE takes a CQ's last entry", [] {
    QpeModel model = send_flush_model(52, 0);
    for (int index = 0; index < 3; ++index) post_send(model, 52, index, SQ_OP_SEND, true);
    model.doorbell(doorbell_word(DB_SQ, 52, 3));
    post(model, 52, 1);
    model.register_write(REG_CTX_INDEX, (2 << 8) | 52);
    model.register_write(REG_CTX_DATA_LO, 255);
    model.register_write(REG_CTX_DATA_HI, 0);
    model.register_write(REG_CTX_COMMAND, 1);
    model.register_write(REG_QP_ERROR, 52);
    model.settle();
    expect(model.cqes.size() == 4 && !model.cqes[0].dropped, "first written");
    expect(model.cqes[1].dropped && model.cqes[3].dropped && !model.cqes[3].send_queue, "the rest dropped, RQ last");
    expect(model.counter(EVT_CQ_OVERFLOW) == 3, "drops counted");
  });

  run("receive op 3 is a protocol error", [] {
    QpeModel model = configured();
    post(model, 17, 1);
    model.descriptor(rx_segment(17, 3, true, 10, 1, 0));
    expect(model.commands.empty() && model.qp_in_error(17) && model.counter(EVT_PROTOCOL_ERROR) == 1, "error");
  });

  run("doorbell after the flush moves the tail only", [] {
    QpeModel model = configured();
    post(model, 18, 2);
    model.register_write(REG_QP_ERROR, 18);
    model.settle();
    size_t flushed = model.cqes.size();
    post(model, 18, 5);
    model.settle();
    expect(flushed == 2 && model.cqes.size() == 2, "no new flush");
  });

  run("a failed WQE read in the prefetch window sends the QP to error", [] {
    QpeModel model = configured();
    model.mark_read_error(19, 0);
    post(model, 19, 3);
    expect(model.qp_in_error(19) && model.counter(EVT_AXI_ERROR) == 1, "AXI error");
    model.settle();
    expect(model.cqes.size() == 3 && model.cqes[0].cqe.wr_id == model.host.wqe(19, 0).wr_id, "flushed with WR-IDs");
  });

  run("byte strobes merge into a register", [] {
    CaseCompiler compiler;
    compiler.compile("config prefetch=8\nwrite_strobe 0x018 0x12345678 0x6\nwrite_strobe 0x02c 0xaabbcc11 0x1\n");
    expect(compiler.model().register_read(REG_SQ_BASE_LO) == 0x00345600, "base bits 4:0 read 0");
    expect(compiler.model().register_read(REG_PREFETCH_DEPTH) == 0x11, "byte 0 only");
  });

  run("a context read of the QP-to-CQ map fills the data registers", [] {
    QpeModel model = configured();
    model.register_write(REG_CTX_INDEX, (3 << 8) | 77);
    model.register_write(REG_CTX_DATA_LO, 0x1234);
    model.register_write(REG_CTX_COMMAND, 1);
    model.register_write(REG_CTX_DATA_LO, 0);
    model.register_write(REG_CTX_COMMAND, 0);
    expect(model.register_read(REG_CTX_DATA_LO) == 0x34 && model.register_read(REG_CTX_DATA_HI) == 0, "map entry");
  });

  run("a stray write response is counted as an AXI error and has no other effect", [] {
    CaseCompiler compiler;
    compiler.compile("config prefetch=4\nstray_write id=9\n");
    int strays = 0;
    for (const Word &word : compiler.records())
      if (word.get(312, 8) == record::STRAY_WRITE) strays += word.get(0, 4) == 9 ? 1 : 100;
    expect(strays == 1, "one stray write record with BID 9");
    expect(compiler.model().counter(EVT_AXI_ERROR) == 1, "one AXI error");
    expect(compiler.model().counter(EVT_CQE_WRITTEN) == 0 && compiler.model().cqes.empty(), "no CQE");
  });

  // The windows of measure_end, and the refusal of one outside the stretch
  run("measure_end takes a descriptor and a CQE window inside its stretch", [] {
    const std::string writes = "config cq_log2=12\nrepeat 20\nsq 9 write\nend_repeat\nsq 8 write\n";
    CaseCompiler compiler;
    compiler.compile(writes + "measure_begin\nack 9\nrepeat 5\nsq 8 write\nend_repeat\n"
                              "measure_end burst_ desc_first=3 cqe_first=4 cqe_last=18 min_cqe=500\nmeasure_report\n");
    int measures = 0;
    for (const Word &word : compiler.records()) {
      if (word.get(312, 8) != record::MEASURE) continue;
      measures++;
      // 21 descriptors before measure_begin: the TCP_ACK is ordinal 21
      expect(word.get(0, 32) == 23 && word.get(32, 32) == 26, "descriptors 23 to 26");
      expect(word.get(64, 32) == 3 && word.get(96, 32) == 17, "CQEs 3 to 17 of the 20");
      expect(word.get(144, 16) == 500, "CQE limit");
    }
    expect(measures == 1, "one measure record");
    CaseCompiler plain;
    plain.compile(writes + "measure_begin\nack 9\nrepeat 5\nsq 8 write\nend_repeat\nmeasure_end\nmeasure_report\n");
    int plain_measures = 0;
    for (const Word &word : plain.records())
      if (word.get(312, 8) == record::MEASURE) {
        plain_measures++;
        expect(word.get(0, 32) == 21 && word.get(32, 32) == 26 && word.get(64, 32) == 0 && word.get(96, 32) == 19,
               "without options, the whole stretch");
      }
    expect(plain_measures == 1, "one plain measure record");
    for (const char *window : {"cqe_first=4 cqe_last=21", "cqe_first=10 cqe_last=10", "desc_first=6"}) {
      bool refused = false;
      try {
        CaseCompiler bad;
        bad.compile(writes + "measure_begin\nack 9\nrepeat 5\nsq 8 write\nend_repeat\nmeasure_end " + window + "\n");
      } catch (const std::runtime_error &) {
        refused = true;
      }
      expect(refused, std::string("window ") + window + " refused");
    }
  });

  run("write_response sets the host's write response latency", [] {
    CaseCompiler compiler;
    compiler.compile("write_response 20\nwrite_response 2 max=20\nwrite_response 0\n");
    std::vector<uint64_t> payloads;
    for (const Word &word : compiler.records())
      if (word.get(312, 8) == record::WRITE_RESPONSE) payloads.push_back(word.get(0, 64));
    expect(payloads.size() == 3, "three records");
    expect(payloads[0] == (20 | (20ULL << 32)) && payloads[1] == (2 | (20ULL << 32)) && payloads[2] == 0, "payloads");
    bool refused = false;
    try {
      CaseCompiler bad;
      bad.compile("write_response 1\n");
    } catch (const std::runtime_error &) {
      refused = true;
    }
    expect(refused, "a 1-cycle response refused");
  });

  std::cout << passed << " passed, " << failed << " failed\n";
  return failed == 0 ? 0 : 1;
}
