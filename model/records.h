// ============================================================================
// records.h : record codes of the bench vector files
// ============================================================================

#pragma once

#include <cstdint>

#include "word.h"

// Record layout: 319:312 code, 311:256 auxiliary field, 255:0 payload.
// The bench reads the same codes from tb/qpe_tb_pkg.sv.
namespace record {

// Stimulus
constexpr uint8_t DESCRIPTOR     = 0x01;  // payload 127:0 descriptor; aux 0 force past credit
constexpr uint8_t DOORBELL       = 0x02;  // payload 63:0 doorbell
constexpr uint8_t REG_WRITE      = 0x03;  // aux 11:0 address, 16 no wait, 17 SLVERR, 21:18 strobes, 22 W first
constexpr uint8_t REG_READ       = 0x04;  // aux 11:0 address, 17 SLVERR; payload 31:0 value, 63:32 mask
constexpr uint8_t REG_POLL       = 0x05;  // as REG_READ, repeated until equal
constexpr uint8_t WAIT_IDLE      = 0x06;  // every model and the block quiet
constexpr uint8_t WAIT_CYCLES    = 0x07;  // payload 31:0 core cycles
constexpr uint8_t SYNC           = 0x08;  // descriptor and doorbell queues drained
constexpr uint8_t DONE_MODE      = 0x09;  // payload 7:0 mode, 47:16 minimum, 79:48 maximum latency
constexpr uint8_t DONE_HOLD      = 0x0A;  // payload 15:8 QP, 7:0 inbound, 63:32 cycles
constexpr uint8_t DONE_ERROR     = 0x0B;  // payload 15:8 QP, 7:0 inbound, 16 on the first done
constexpr uint8_t HOST_LATENCY   = 0x0C;  // payload 31:0 read latency in core cycles, 32 reorder
constexpr uint8_t CORE_RESET     = 0x0D;  // payload 31:0 cycles, 127:64 read in flight; aux 1 REG_ID read after, 2 at the armed cut, 3 check the read
constexpr uint8_t CFG_RESET      = 0x0E;  // payload 31:0 cycles; aux 1 REG_ID read after, 2 at the armed cut
constexpr uint8_t PT_RESET       = 0x0F;  // payload 31:0 cycles
constexpr uint8_t CHECK_CREDITS  = 0x10;  // payload 31:0 ORT, 63:32 WR-ID credits
constexpr uint8_t CMD_READY_MODE = 0x11;  // payload 7:0 percent of cycles with plc_cmd_ready high
constexpr uint8_t CASE_NAME      = 0x12;  // payload ASCII, 32 characters
constexpr uint8_t MEASURE        = 0x13;  // payload: descriptor and CQE ordinal ranges, limits; aux name
constexpr uint8_t MEASURE_BEGIN  = 0x14;  // start of a measured stretch
constexpr uint8_t END            = 0x15;
constexpr uint8_t DESC_GAP       = 0x18;  // payload 7:0 percent of idle cycles on desc_valid
constexpr uint8_t REG_READ_ASYNC = 0x19;  // as REG_READ, issued without waiting
constexpr uint8_t AXIL_QUIET     = 0x1A;  // wait for every AXI4-Lite access to end
constexpr uint8_t DESC_HOLD      = 0x1C;  // payload 0 hold desc_valid low (1) or release (0)
constexpr uint8_t CUT_ARM        = 0x1D;  // payload 0: reset cfg (1) or core (0) at the next AXI4-Lite address transfer
constexpr uint8_t EVICT_WATCH    = 0x20;  // payload 7:0 QP whose next Send must wait for an evicted entry
constexpr uint8_t EVICT_CHECK    = 0x21;  // payload 31:0 watched evictions that must find reads in flight
constexpr uint8_t CQE_TURNS      = 0x22;  // payload 31:0 send-queue CQEs a waiting receive CQE may pass, 0 off
constexpr uint8_t STRAY_READ     = 0x23;  // one read beat whose ID has no read in flight
constexpr uint8_t STRAY_WRITE    = 0x24;  // payload 3:0 BID of one write response with no write in flight
constexpr uint8_t WRITE_RESPONSE = 0x25;  // payload 31:0 least, 63:32 most cycles from a write to its response; 0 the host's own

// Expected streams
constexpr uint8_t EXPECT_PLC     = 0x40;  // payload 127:0 command; aux 31:0 descriptor ordinal
constexpr uint8_t EXPECT_CQE     = 0x41;  // payload CQE with phase 0; aux 7:0 CQ, 8 send-queue class
constexpr uint8_t EXPECT_CQ_SLOT = 0x42;  // payload 63:0 address, 64 phase; aux 7:0 CQ
constexpr uint8_t HOST_WQE       = 0x43;  // payload receive or send WQE; aux 55:0 host address
constexpr uint8_t HOST_READ_ERROR = 0x44; // aux 47:0 host address whose first reads get SLVERR, 55:48 their count (0 for 1)

}  // namespace record

inline Word make_record(uint8_t code, uint64_t aux = 0) {
  Word word;
  word.set(312, 8, code);
  word.set(256, 56, aux);
  return word;
}
