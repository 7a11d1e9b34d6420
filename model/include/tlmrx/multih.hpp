// ARTM multi-h CPM demodulator, one channel, bit-exact with rtl/multih
#pragma once

#include <array>
#include <complex>
#include <cstdint>
#include <vector>

#include "tlmrx/block_finalizer.hpp"

namespace tlmrx {

constexpr int kMultihContextWords = 128;
constexpr int kMultihContextUsed = 53;
constexpr int kMultihStates = 16;          // trellis states, pi/8 apart
constexpr int kMultihDecisionDelay = 17;   // symbols from a step close to its release
constexpr int kMultihTraceback = 16;       // steps traced back from a best state
constexpr int kMultihHistory = 17;         // decision words kept in the context
constexpr int kMultihHuntWindow = 128;     // symbols per index test
constexpr int kMultihBins = 64;            // matched-filter bins per symbol
constexpr int kMultihCosEntries = 1024;
constexpr unsigned kMultihStepSpacing = 3;  // samples between step closes

using MultihContext = std::array<std::uint64_t, kMultihContextWords>;

struct MultihDescriptor {
  bool flush = false;       // last block before a waveform change
  std::uint32_t chan = 0;
  std::uint32_t start = 0;
  std::uint32_t length = 256;
  std::uint64_t time = 0;
  bool ctx_valid = false;
  bool gap = false;
  bool late = false;
  bool first = false;
  std::uint32_t rate = 0;   // 2^32 = one symbol
  std::uint32_t loop = 0;
};

// Loop word, same field layout as the SOQPSK engine's
struct MultihLoopGains {
  unsigned phase_proportional;   // [4:0]
  unsigned phase_integral;       // [9:5]
  unsigned timing_proportional;  // [14:10]
  unsigned timing_integral;      // [19:15]
  unsigned frequency;            // [24:20]
  static MultihLoopGains decode(std::uint32_t loop);
  std::uint32_t encode() const;
};

struct MultihState {
  std::uint32_t phase = 0;
  std::uint32_t frequency = 0;
  std::uint32_t timing = 0;
  std::uint32_t timing_integral = 0;
  std::array<std::int32_t, 8> accumulator{};   // I, Q per symbol code 0..3 (a = -3, -1, +1, +3), 24 bits
  std::int32_t previous_i = 0;                 // 17 bits
  std::int32_t previous_q = 0;
  std::int32_t previous2_i = 0;
  std::int32_t previous2_q = 0;
  std::uint32_t amplitude = 0;                 // 24 bits
  unsigned shift = 0;                          // normalization (0 to 15), kept while amplitude >> shift is in [200, 600]
  std::uint32_t power = 0;                     // 20 bits
  std::int32_t lock_level = 0;                 // mean frequency error, 24 bits, 8 fraction bits
  bool event = false;
  bool parity = false;                         // index of the open symbol: 0 is 4/16, 1 is 5/16
  bool locked = false;                         // frequency lock, which hands over to the timing loop
  // Carrier presence: share of recent symbols whose decided correlation
  // stands out of the noise (256 = all), and the flag with its hysteresis
  unsigned presence = 0;
  bool present = false;
  unsigned pending = 0;                        // 0 to 16 symbols
  bool phase_class = false;                    // state j is the carrier phase (2 j + class) pi / 16
  std::array<std::uint32_t, kMultihStates> metric{};     // 18 bits, modulo
  // Test trellis under the index sequence one symbol off, metrics only
  bool test_class = false;
  std::array<std::uint32_t, kMultihStates> test_metric{};
  unsigned hunt = 0;                           // symbols into the index test, 7 bits
  // Decision words of the last steps, newest first: code taken by next state
  // n in bits 2n+1:2n, the step's index in bit 32 and the class of its
  // from-states in bit 33
  std::array<std::uint64_t, kMultihHistory> history{};
  // Samples since the last step close, 0 to 3; a close with fewer than three
  // is a skip close and runs no trellis step
  unsigned spacing = kMultihStepSpacing;
  // Results of the last trellis step
  unsigned best = 0;                           // best main state
  // Oldest code of the traceback run at the last step close, released at the next one
  unsigned traced = 0;
  std::uint32_t best_metric = 0;               // its metric
  std::uint32_t test_best_metric = 0;          // best metric of the test trellis
  // Best state and class taken at the last step close, used by skip closes
  unsigned used_best = 0;
  bool used_class = false;

  static MultihState acquisition();
  MultihContext pack() const;
  static MultihState unpack(const MultihContext& context);
};

class MultihDemodulator {
 public:
  MultihDemodulator();

  void begin(const MultihDescriptor& descriptor, const MultihContext& context);
  void step(std::uint64_t word);
  void end(MultihContext& context, std::vector<std::uint64_t>& record);

  void run_block(const MultihDescriptor& descriptor, const std::vector<std::uint64_t>& words,
                 const MultihContext& context_in, MultihContext& context_out, std::vector<std::uint64_t>& record);

  const MultihState& state() const { return state_; }
  std::uint32_t event_count() const { return events_; }
  std::uint32_t index_steps() const { return index_steps_; }
  std::uint32_t timing_limits() const { return timing_limits_; }
  std::uint32_t skip_closes() const { return skips_; }

  // Tables shared with the RTL
  static const std::array<std::int32_t, kMultihCosEntries>& cos_table();
  // Reference of exp(j 2 pi h a q(t)) for a = +1 and +3: [h][|a| == 3][bin] as (cos, sin)
  static const std::array<std::int32_t, 2 * 2 * kMultihBins * 2>& reference_table();
  static std::int32_t direction(int j);   // round(64 cos(j pi / 16)), j mod 32

  // Symbol code and metric helpers, also used by the tests
  static int increment(bool parity, int code);   // phase-state step in pi/16
  static bool metric_greater(std::uint32_t a, std::uint32_t b);

 private:
  void event(std::int32_t& phase_step, std::int32_t& timing_step);
  void trellis_step(const std::array<std::int32_t, 8>& normalized, bool parity, bool hop, bool window_end);
  // Codes along the path into `state`, newest first, over `depth` steps
  std::vector<unsigned> traceback(unsigned state, unsigned depth) const;
  void emit_symbol(unsigned code, unsigned age);

  MultihDescriptor descriptor_;
  MultihLoopGains gains_{};
  MultihState state_;
  unsigned sample_ = 0;
  BlockFinalizer finalizer_{3};
  std::uint32_t events_ = 0;
  std::uint32_t skips_ = 0;
  std::uint32_t index_steps_ = 0;
  std::uint32_t timing_limits_ = 0;
};

// Loop word used by the tests and the BER runs; the integrators act per
// sample, so the slower rate takes smaller integral and frequency codes
std::uint32_t multih_default_loop(double bit_rate);

// Full-state maximum-likelihood sequence detector for the ARTM CPM in double
// precision: 32 phase states times the two previous symbols (512 states), the
// exact 3RC phase pulse, perfect carrier and symbol synchronization.
class MultihReference {
 public:
  explicit MultihReference(int oversampling = 4);

  // Interval n covers [n, n+1) symbols after the pulse start of symbol 0, in
  // which symbols n-2, n-1 and n are active. Start at interval `first` with
  // the two symbols before it, the phase (in pi/16) of all earlier ones and
  // the modulation index parity of symbol `first`.
  void start(long first, int symbol2, int symbol1, int phase_state, int parity);

  // Samples at (n + (j + 0.5) / oversampling) symbols; returns a decided
  // symbol code once the path memory is full, else -1.
  int step(const std::vector<std::complex<double>>& samples);

  static constexpr int kStates = 512;
  static constexpr int kDelay = 24;

 private:
  int oversampling_;
  long n_ = 0;
  long decided_ = 0;
  int parity_ = 0;
  // waveform per parity of symbol n and pattern (a(n-2), a(n-1), a(n)) codes
  std::vector<std::vector<std::complex<double>>> waveform_[2];
  std::vector<double> metric_;
  std::vector<std::uint64_t> path_;
};

}  // namespace tlmrx
