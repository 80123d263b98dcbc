// ============================================================================
// word.h : wide bit vector for vector-file records
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <string>

// A 320-bit word, bit 0 in the low bit of limb 0
struct Word {
  std::array<uint64_t, 5> limb{};

  void set(int low, int width, uint64_t value) {
    for (int bit = 0; bit < width; ++bit) {
      int position = low + bit;
      uint64_t mask = 1ULL << (position % 64);
      if ((value >> bit) & 1)
        limb[position / 64] |= mask;
      else
        limb[position / 64] &= ~mask;
    }
  }

  uint64_t get(int low, int width) const {
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit) {
      int position = low + bit;
      value |= ((limb[position / 64] >> (position % 64)) & 1ULL) << bit;
    }
    return value;
  }

  bool operator==(const Word &other) const { return limb == other.limb; }

  // Hex digits, most significant first, 80 digits for 320 bits
  std::string hex() const {
    static const char digits[] = "0123456789abcdef";
    std::string text;
    for (int nibble = 79; nibble >= 0; --nibble)
      text += digits[get(nibble * 4, 4)];
    return text;
  }
};
