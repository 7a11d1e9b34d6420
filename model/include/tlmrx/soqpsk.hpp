// SOQPSK-TG demodulator, one channel, bit-exact with rtl/soqpsk
#pragma once

#include <array>
#include <complex>
#include <cstdint>
#include <vector>

#include "tlmrx/block_finalizer.hpp"

namespace tlmrx {

constexpr int kSoqpskContextWords = 40;
constexpr int kSoqpskDecisionDelay = 32;
constexpr int kSoqpskTapBins = 96;        // matched-filter taps, 1/64 bit apart
constexpr int kSoqpskCosEntries = 1024;
// Pulse centre of a bit with age a: 2.5 + a bits before its release sample
constexpr unsigned kSoqpskTimeConstant = 10;

using SoqpskContext = std::array<std::uint64_t, kSoqpskContextWords>;

struct SoqpskDescriptor {
  std::uint32_t chan = 0;
  std::uint32_t start = 0;
  std::uint32_t length = 256;
  std::uint64_t time = 0;
  bool ctx_valid = false;
  bool gap = false;
  bool late = false;
  bool first = false;
  bool flush = false;
  std::uint32_t rate = 0;
  std::uint32_t loop = 0;
};

// Fields of the loop word
struct SoqpskLoopGains {
  unsigned phase_proportional;   // [4:0]
  unsigned phase_integral;       // [9:5]
  unsigned timing_proportional;  // [14:10]
  unsigned timing_integral;      // [19:15]
  unsigned frequency;            // [24:20]
  static SoqpskLoopGains decode(std::uint32_t loop);
  std::uint32_t encode() const;
};

// Working state, packed into the context words by pack()
struct SoqpskState {
  std::uint32_t phase = 0;
  std::uint32_t frequency = 0;
  std::uint32_t timing = 0;
  std::uint32_t timing_integral = 0;
  std::array<std::int32_t, 6> accumulator{};   // I0 Q0 I1 Q1 I2 Q2, 24 bits
  std::int32_t previous_i = 0;                 // 17 bits
  std::int32_t previous_q = 0;
  std::int32_t previous2_i = 0;
  std::int32_t previous2_q = 0;
  std::uint32_t amplitude = 0;                 // 24 bits
  unsigned shift = 0;                          // normalization, 4 bits
  std::uint32_t power = 0;                     // 20 bits
  std::int32_t lock_level = 0;                 // 24 bits, 8 fraction bits, 256-bit mean
  std::int32_t lock_mean = 0;                  // the same over 512 bits, for the flag
  std::int32_t middle = 0;                     // 13 bits
  bool event = false;
  bool parity = false;
  bool sign1 = false;
  bool sign2 = false;
  bool locked = false;                         // frequency loop handed over
  bool lock_flag = false;                      // record header flag
  bool decision1 = false;                      // differential decoder, b(k-1)
  bool decision2 = false;                      // and b(k-2)
  unsigned pending = 0;
  std::array<std::uint16_t, 4> metric{};
  std::array<std::uint32_t, 4> survivor{};

  static SoqpskState acquisition();
  SoqpskContext pack() const;
  static SoqpskState unpack(const SoqpskContext& context);
};

class SoqpskDemodulator {
 public:
  SoqpskDemodulator();

  // One block: begin, one step per channel-buffer word, end
  void begin(const SoqpskDescriptor& descriptor, const SoqpskContext& context);
  void step(std::uint64_t word);
  void end(SoqpskContext& context, std::vector<std::uint64_t>& record);

  void run_block(const SoqpskDescriptor& descriptor, const std::vector<std::uint64_t>& words,
                 const SoqpskContext& context_in, SoqpskContext& context_out,
                 std::vector<std::uint64_t>& record);

  const SoqpskState& state() const { return state_; }

  // Tables the RTL uses too
  static const std::array<std::int32_t, kSoqpskCosEntries>& cos_table();
  static const std::array<std::int32_t, kSoqpskTapBins>& tap_table();

  // Last matched-filter output on the on-rail, normalized (diagnostics)
  std::int32_t last_decision_value() const { return last_y_; }

 private:
  void event(std::int32_t z_i, std::int32_t z_q, std::int32_t& phase_step, std::int32_t& timing_step);
  void emit(bool bit, unsigned age);

  SoqpskDescriptor descriptor_;
  SoqpskLoopGains gains_{};
  SoqpskState state_;
  unsigned sample_ = 0;
  BlockFinalizer record_{kSoqpskTimeConstant};
  std::int32_t last_y_ = 0;
};

// First-bit time of a record, as the RTL computes it
inline std::uint64_t soqpsk_first_bit_time(std::uint64_t time, unsigned sample, std::uint64_t position,
                                           std::uint32_t rate) {
  return first_bit_time(time, sample, position, rate);
}

}  // namespace tlmrx

namespace tlmrx {

// Full-state maximum-likelihood sequence detector for SOQPSK-TG in double
// precision, the reference for the engine's loss. It assumes exact carrier
// phase and bit timing and works on samples taken at (j + 0.5) / oversampling
// bits after each pulse centre.
class SoqpskReference {
 public:
  explicit SoqpskReference(int oversampling = 4);

  // Start at bit index `first`, given the 9 bits before it and the carrier
  // phase (in quarter turns) accumulated from the symbols that have left the
  // pulse window.
  void start(long first, const std::vector<std::uint8_t>& history, int quarter_turns);

  // Samples of the interval [n, n+1) bits after bit first-4's pulse centre;
  // returns a decided bit once the path memory is full, else -1.
  int step(const std::vector<std::complex<double>>& samples);

  static constexpr int kStates = 2048;   // phase x 9 bits
  static constexpr int kDelay = 48;

 private:
  int oversampling_;
  long n_ = 0;
  long decided_ = 0;
  // waveform per parity and 10-bit pattern a(n-5)..a(n+4)
  std::vector<std::vector<std::complex<double>>> waveform_[2];
  std::vector<double> metric_;
  std::vector<std::uint64_t> path_;
};

}  // namespace tlmrx
