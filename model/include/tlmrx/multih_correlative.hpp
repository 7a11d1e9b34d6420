// ARTM multi-h CPM demodulator with a correlative-state trellis, one channel
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "tlmrx/multih.hpp"

namespace tlmrx {

constexpr int kCorrelativeStates = 64;        // 16 phases times the previous symbol
constexpr int kCorrelativePatterns = 16;      // (previous, current) symbol pairs
constexpr int kCorrelativeDelay = 11;         // symbols, the newest held in the state index
constexpr int kCorrelativeContextUsed = 128;
constexpr int kDifferentialStates = 16;      // previous and current symbol
constexpr unsigned kCorrelativeLockCountMax = 16383;
constexpr int kReducedStates = 16;           // phase states, previous symbol per survivor

// Detector variants, chosen at construction. The default is the 64-state
// detector that the engine's plan and benches follow.
struct MultihCorrelativeOptions {
  int main_states = kCorrelativeStates;   // 64, or 16 phase states
  bool power_of_two_scaling = false;      // differential correlations shifted, not scaled by the reciprocal
  int correlation_bits = 11;              // normalized main-trellis correlations, 11 or 8

  bool reduced() const { return main_states == kReducedStates; }
  bool valid() const;
};

struct MultihCorrelativeState {
  std::uint32_t phase = 0;
  std::uint32_t frequency = 0;
  std::uint32_t timing = 0;
  std::uint32_t timing_integral = 0;
  // I, Q per pattern 4 a(n-1) + a(n) in symbol codes, 24 bits
  std::array<std::int32_t, 2 * kCorrelativePatterns> accumulator{};
  std::int32_t previous_i = 0;   // 17 bits
  std::int32_t previous_q = 0;
  std::int32_t previous2_i = 0;
  std::int32_t previous2_q = 0;
  std::uint32_t amplitude = 0;   // 24 bits
  std::uint32_t power = 0;       // 20 bits
  std::int32_t lock_level = 0;   // 24 bits, 8 fraction bits
  std::uint32_t lock_count = 0;  // symbols since acquisition started, 14 bits, saturating
  // Record flag: carrier presence (0 to 256, set at 160, cleared below 96),
  // the share of unconfirmed closes (0 to 256), decision quality, and the
  // symbols that failed it less those that passed while the carrier was
  // present
  unsigned presence = 0;
  bool present = false;
  unsigned miss = 0;
  bool good = false;
  unsigned poor = 0;             // 10 bits, saturating
  unsigned noise = 0;            // at the search start: 0 clean, 1 noisy, 2 very noisy
  std::uint32_t slow_miss = 0;   // 16 bits, miss over about 512 closes with 8 fraction bits
  std::uint32_t envelope = 0;    // 18 bits, mean magnitude of one sample a symbol
  std::uint32_t spread = 0;      // 18 bits, its mean deviation
  std::uint32_t floor = 0;       // 16 bits, slow mean of the envelope, for a carrier's arrival
  bool event = false;
  bool parity = false;           // index of the open symbol: 0 is 4/16, 1 is 5/16
  bool locked = false;
  unsigned pending = 0;          // 0 to 11 symbols
  bool phase_class = false;      // state j + 16 c: phase (2 (j mod 16) + class) pi / 16, previous symbol c
  // Main trellis: 16-bit modulo metrics, survivors of 10 symbols (newest in
  // 1:0). With 16 states only the first 16 entries are used, and each
  // survivor holds 11 symbols, the newest being the state's own previous symbol.
  std::array<std::uint32_t, kCorrelativeStates> metric{};
  std::array<std::uint32_t, kCorrelativeStates> survivor{};
  // Timing search during acquisition: the squared quadrature and the
  // quadrature summed over the present window, the least spread so far and
  // its window, and the sixths of a symbol that the timing must still advance
  std::int32_t residual = 0;       // 24 bits, saturating
  std::int32_t residual_sum = 0;   // 18 bits, saturating
  std::int32_t residual_least = 0; // 24 bits
  unsigned search_best = 0;        // 0 to 11
  unsigned walk = 0;               // 0 to 12
  std::int32_t offset_level = 0;   // 24 bits, 8 fraction bits, mean normalized discriminator output
  // Quadrature of the branches leaving the best state at the last close,
  // with that state's phase (0 to 31) and symbol; in the differential
  // trellis held_phase is the state the branches leave
  std::array<std::int32_t, 4> held_quadrature{};   // 12 bits
  unsigned held_phase = 0;
  unsigned held_symbol = 0;
  bool held_valid = false;
  // Differential trellis of the acquisition, which takes the words of the
  // main trellis while it runs: 16-bit modulo metrics, survivors of 10
  // symbols (newest a(n-2) in 1:0), and the last close's scaled pair
  // correlations, 9 bits
  std::array<std::uint32_t, kDifferentialStates> difference_metric{};
  std::array<std::uint32_t, kDifferentialStates> difference_survivor{};
  std::array<std::int32_t, 2 * kCorrelativePatterns> previous_correlation{};
  // Differential loop error that the last close selected, applied at this
  // close only if the new best state confirms the symbols that selected it:
  // the held quadrature (12 bits), a(n-1) - a(n-3) in codes for the timing
  // error, and whether the last close confirmed its own held state
  std::int32_t deferred_quadrature = 0;
  int deferred_slope = 0;
  bool deferred_valid = false;

  bool acquiring() const;   // the main trellis words hold the differential trellis

  static MultihCorrelativeState acquisition();
  MultihContext pack(int main_states = kCorrelativeStates) const;
  static MultihCorrelativeState unpack(const MultihContext& context, int main_states = kCorrelativeStates);
};

// Values of the last step() that the sample ring's bench compares and feeds.
// They are read only, so the demodulator's results do not depend on them.
struct MultihCorrelativeTrace {
  std::int32_t derotated_i = 0;
  std::int32_t derotated_q = 0;
  // What the close of this sample handed to the per-sample path: its NCO
  // steps, its change of the frequency word, and the lock flag and count
  // before a loss of lock in the same sample
  std::int32_t phase_step = 0;
  std::int32_t timing_step = 0;
  std::uint32_t frequency_step = 0;
  bool close_locked = false;
  std::uint32_t close_lock_count = 0;
  std::int32_t frequency_error = 0;   // discriminator, 12 bits
  bool lost = false;                  // loss of lock or a carrier's arrival in this sample
  bool frequency_loop = false;        // the power-scaled error was applied
  std::int32_t scaled_error = 0;      // 12 bits, when applied
  // Timing search of a differential close: whether the best path confirmed
  // the held branch and the quadrature it gave, and at a window end the
  // window's hypothesis and its residual after the mean was taken off
  bool close = false;
  bool close_held = false;
  std::int32_t close_quadrature = 0;
  int window = -1;
  std::int32_t window_residual = 0;
  std::int32_t window_sum = 0;
};

class MultihCorrelativeDemodulator {
 public:
  explicit MultihCorrelativeDemodulator(const MultihCorrelativeOptions& options = {});

  void begin(const MultihDescriptor& descriptor, const MultihContext& context);
  void step(std::uint64_t word);
  void end(MultihContext& context, std::vector<std::uint64_t>& record);

  void run_block(const MultihDescriptor& descriptor, const std::vector<std::uint64_t>& words,
                 const MultihContext& context_in, MultihContext& context_out, std::vector<std::uint64_t>& record);

  const MultihCorrelativeOptions& options() const { return options_; }
  const MultihCorrelativeState& state() const { return state_; }
  const MultihCorrelativeTrace& trace() const { return trace_; }
  std::uint32_t event_count() const { return events_; }
  std::uint32_t index_steps() const { return index_steps_; }
  std::uint32_t timing_limits() const { return timing_limits_; }

  // Correlator references for the 8 patterns with a(n) = +1 or +3:
  // [parity of symbol n][pattern 4 (code(n) - 2) + code(n-1)][bin] as (cos, sin)
  static const std::array<std::int32_t, 2 * 8 * kMultihBins * 2>& reference_table();

  static bool metric_greater(std::uint32_t a, std::uint32_t b);   // 16-bit modulo

 private:
  void event(std::int32_t& phase_step, std::int32_t& timing_step);
  void emit_symbol(unsigned code, unsigned age);
  void drop_lock();
  int best_main() const;

  MultihCorrelativeOptions options_;
  MultihDescriptor descriptor_;
  MultihLoopGains gains_{};
  unsigned acquisition_frequency_ = 0;   // loop word 29:25
  unsigned scale_ = 1;                   // loop word 31:30, plus one
  MultihCorrelativeState state_;
  MultihCorrelativeTrace trace_;
  MultihCorrelativeTrace close_trace_;
  unsigned sample_ = 0;
  BlockFinalizer finalizer_{1};
  bool settled_ = false;
  std::uint32_t events_ = 0;
  std::uint32_t index_steps_ = 0;
  std::uint32_t timing_limits_ = 0;
};

std::uint32_t multih_correlative_loop(double bit_rate);

}  // namespace tlmrx
