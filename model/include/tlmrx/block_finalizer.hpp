// Output record of one trellis-engine block, as rtl/trellis/block_finalizer builds it
#pragma once

#include <cstdint>
#include <vector>

namespace tlmrx {

// Header fields of a record, taken from the descriptor and the final state
struct RecordFields {
  std::uint32_t chan = 0;
  std::uint64_t time = 0;
  std::uint32_t rate = 0;
  bool gap = false;
  bool late = false;
  bool locked = false;
  bool first = false;
};

// Record fields of a block from its descriptor and the engine's lock flag
template <typename Descriptor>
RecordFields record_fields(const Descriptor& descriptor, bool locked) {
  RecordFields fields;
  fields.chan = descriptor.chan;
  fields.time = descriptor.time;
  fields.rate = descriptor.rate;
  fields.gap = descriptor.gap;
  fields.late = descriptor.late;
  fields.locked = locked;
  fields.first = descriptor.first;
  return fields;
}

class BlockFinalizer {
 public:
  // The first bit's pulse lies (4 age + time_constant) x 2^30 timing-NCO
  // units before the NCO phase of the sample that released it
  explicit BlockFinalizer(unsigned time_constant) : time_constant_(time_constant) {}

  void begin();

  // One released bit: its age in symbol events, the block sample index and
  // the timing NCO phase at its release
  void emit(bool bit, unsigned age, unsigned sample, std::uint32_t timing);

  std::size_t count() const { return bits_.size(); }

  void finish(const RecordFields& fields, std::vector<std::uint64_t>& record) const;

 private:
  unsigned time_constant_;
  std::vector<bool> bits_;
  bool have_first_ = false;
  std::uint64_t first_position_ = 0;
  unsigned first_sample_ = 0;
};

// First-bit time to the nearest 100 ns tick, and the sixteenths of a tick
// that the rounding dropped, plus 8 (0 to 15): the unrounded time is
// 16 time + fraction - 8 sixteenths
struct FirstBitTime {
  std::uint64_t time = 0;
  unsigned fraction = 8;
};

// x = floor((16 s32 - 3) / 10) + 8 with s32 = 32 sample - min(floor(32 position / rate), 32767),
// time + floor(x / 16) and fraction x mod 16
FirstBitTime first_bit_stamp(std::uint64_t time, unsigned sample, std::uint64_t position, std::uint32_t rate);
std::uint64_t first_bit_time(std::uint64_t time, unsigned sample, std::uint64_t position, std::uint32_t rate);

}  // namespace tlmrx
