// Correlative multi-h trellis unit against MultihCorrelativeDemodulator, step by step
#ifdef TRELLIS_REDUCED
#include "Vmultih_correlative_trellis_reduced.h"
using Unit = Vmultih_correlative_trellis_reduced;
constexpr bool kReducedUnit = true;
#else
#include "Vmultih_correlative_trellis.h"
using Unit = Vmultih_correlative_trellis;
constexpr bool kReducedUnit = false;
#endif
#include "verilated.h"

#include "tlmrx/fixed_point.hpp"
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih_correlative.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;
constexpr int kSlots = 4;
constexpr std::uint32_t kWordMask = (1u << 20) - 1;
// Acquisition schedule of the class in symbols per unit of the loop word's scale
constexpr unsigned kFast = 32;
constexpr unsigned kSearchStart = 48;

struct Options {
  unsigned seed = 1;
  int blocks = 12;
  int check_every = 40;    // steps of one slot between full region reads
  int flip_step = -1;      // planted fault: flip one bit of this step's first snapshot chunk
  bool acquire = false;    // start from acquisition instead of from lock
  bool flip_differential = false;   // planted fault: flip a bit of the first differential step's chunk
  int transfer_every = 13;  // steps of one slot between context transfers
  bool skip_load = false;   // planted fault: the bench drops the words of the reloading transfer
  bool reduced = false;     // the class's 16-state main trellis and the reduced-state unit
  bool tie_start = false;   // from lock, the first close has zero correlations, so every branch ties
};

Options options;
long passed = 0;
long cycle = 0;

[[noreturn]] void fail(const char* format, ...) {
  std::va_list args;
  va_start(args, format);
  std::printf("FAIL clock %ld: ", cycle);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  std::printf("trellis seed %u: %ld passed, 1 failed\n", options.seed, passed);
  std::exit(1);
}

// One symbol close as the model ran it. Before the differential trellis
// starts, the model runs no trellis but still keeps the scaled correlations;
// the unit then runs a main step from cleared metrics, whose words nobody reads.
enum class Kind { kMain, kDifferential, kScaleOnly };

struct Step {
  Kind kind = Kind::kMain;
  std::array<std::int32_t, 2 * kCorrelativePatterns> correlation{};
  unsigned shift = 0;
  std::uint32_t amplitude = 0;
  bool parity = false;
  bool phase_class = false;
  bool clear = false;
  bool fast = false;           // the amplitude moves a quarter of the way
  bool compare_words = true;   // false when the model clears the metrics after the step
  std::array<std::uint32_t, kCorrelativeStates> metric{};     // after the step
  std::array<std::uint32_t, kCorrelativeStates> survivor{};
  std::array<std::uint32_t, kDifferentialStates> difference_metric{};
  std::array<std::uint32_t, kDifferentialStates> difference_survivor{};
  std::array<std::int32_t, 2 * kCorrelativePatterns> previous{};
  std::uint32_t amplitude_after = 0;
  std::uint32_t size = 0;              // |z_i| + |z_q| of the decided pattern
  bool compare_size = true;
  bool held_valid = false;                        // the held quadratures for the next close
  std::array<std::int32_t, 4> held_quadrature{};
  unsigned held_phase = 0;
  unsigned held_symbol = 0;
  unsigned next_phase = 0;     // 16 states: the best state's phase at the next close
};

template <std::size_t N>
bool all_zero(const std::array<std::uint32_t, N>& values) {
  return std::all_of(values.begin(), values.end(), [](std::uint32_t v) { return v == 0; });
}

template <std::size_t N>
int best_of(const std::array<std::uint32_t, N>& metric) {
  std::array<int, N> index{};
  for (std::size_t k = 0; k < N; k++) index[k] = static_cast<int>(k);
  for (std::size_t width = N; width > 1; width /= 2) {
    for (std::size_t k = 0; k < width / 2; k++) {
      const int left = index[2 * k];
      const int right = index[2 * k + 1];
      index[k] = MultihCorrelativeDemodulator::metric_greater(metric[right], metric[left]) ? right : left;
    }
  }
  return index[0];
}

int main_states() { return options.reduced ? kReducedStates : kCorrelativeStates; }

MultihCorrelativeOptions model_options() {
  MultihCorrelativeOptions o;
  o.main_states = main_states();
  return o;
}

int best_main(const std::array<std::uint32_t, kCorrelativeStates>& metric) {
  if (!options.reduced) return best_of(metric);
  std::array<std::uint32_t, kReducedStates> part{};
  std::copy_n(metric.begin(), kReducedStates, part.begin());
  return best_of(part);
}

// Result fields of a main step's best state. With 16 states the best port
// carries a(n-1) in 5:4 and the survivor port bits 21:20 and 3:2.
unsigned main_best_port(const std::array<std::uint32_t, kCorrelativeStates>& metric,
                        const std::array<std::uint32_t, kCorrelativeStates>& survivor) {
  const int best = best_main(metric);
  return options.reduced ? (survivor[best] & 3) << 4 | static_cast<unsigned>(best) : static_cast<unsigned>(best);
}

unsigned main_survivor_port(const std::array<std::uint32_t, kCorrelativeStates>& metric,
                            const std::array<std::uint32_t, kCorrelativeStates>& survivor) {
  const std::uint32_t word = survivor[best_main(metric)];
  return options.reduced ? ((word >> 20) & 3) << 2 | ((word >> 2) & 3) : ((word >> 18) & 3) << 2 | (word & 3);
}

// The pattern whose size moves the amplitude, as the model's close decides it:
// the four-way choice of the branches leaving the best state, the decided
// differential state, or the first largest pattern
std::uint32_t decided_size(const MultihCorrelativeState& before, Kind kind, int difference_decided) {
  const auto& z = before.accumulator;
  int pattern = 0;
  if (kind == Kind::kMain) {
    const int shift = std::max(0, msb(before.amplitude) - 8);
    const int best = best_main(before.metric);
    const int previous = options.reduced ? static_cast<int>(before.survivor[best] & 3) : best >> 4;
    const bool state_class = before.phase_class != !before.parity;
    const int phase = options.reduced
                          ? (2 * best + (state_class ? 1 : 0) - MultihDemodulator::increment(!before.parity, previous)) & 31
                          : 2 * (best & 15) + (before.phase_class ? 1 : 0);
    std::array<std::int32_t, 4> value{};
    for (int c = 0; c < 4; c++) {
      const int p = 4 * previous + c;
      const std::int32_t zi = saturate(z[2 * p] >> shift, 11);
      const std::int32_t zq = saturate(z[2 * p + 1] >> shift, 11);
      const std::int32_t projection =
          (zi * MultihDemodulator::direction(phase & 15) + zq * MultihDemodulator::direction((phase & 15) - 8)) >> 6;
      value[c] = (phase & 16) ? -projection : projection;
    }
    const int left = value[1] > value[0] ? 1 : 0;
    const int right = value[3] > value[2] ? 3 : 2;
    pattern = 4 * previous + (value[right] > value[left] ? right : left);
  } else if (kind == Kind::kDifferential) {
    pattern = difference_decided;
  } else {
    std::int32_t largest = -1;
    for (int p = 0; p < kCorrelativePatterns; p++) {
      const std::int32_t size = magnitude(z[2 * p]) + magnitude(z[2 * p + 1]);
      if (size > largest) {
        largest = size;
        pattern = p;
      }
    }
  }
  return static_cast<std::uint32_t>(magnitude(z[2 * pattern]) + magnitude(z[2 * pattern + 1]));
}

// Closes of one channel: bursts at random offset, phase, timing and noise
std::vector<Step> channel_steps(unsigned seed, double bit_rate) {
  std::mt19937_64 generator(seed);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  std::vector<uint8_t> bits(static_cast<std::size_t>(bit_rate / kSampleRate * 256 * options.blocks) + 64);
  for (auto& b : bits) b = generator() & 1;
  Impairments impairments;
  impairments.amplitude = 2000.0 + 6000.0 * uniform(generator);
  impairments.carrier_offset = options.acquire ? 20000.0 * (uniform(generator) - 0.5) : 200.0 * (uniform(generator) - 0.5);
  impairments.carrier_phase = options.acquire ? 6.283 * uniform(generator) : 0.0;
  impairments.timing_offset = (options.acquire ? 3.0 * uniform(generator) : 14.0) / bit_rate;
  Modulator modulator(Waveform::ArtmCpm, bit_rate, bits, impairments, kSampleRate);
  const double ebn0 = 8.0 + 8.0 * uniform(generator);
  const double sigma = std::sqrt(impairments.amplitude * impairments.amplitude * kSampleRate / bit_rate /
                                 std::pow(10.0, ebn0 / 10.0) / 2.0);
  std::normal_distribution<double> noise(0.0, sigma);

  MultihCorrelativeDemodulator model(model_options());
  MultihDescriptor descriptor;
  descriptor.rate = static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
  descriptor.loop = multih_correlative_loop(bit_rate);
  MultihContext context{};
  bool valid = false;
  if (!options.acquire) {
    MultihCorrelativeState start = MultihCorrelativeState::acquisition();
    start.locked = true;
    start.lock_level = 0;
    start.lock_count = kCorrelativeLockCountMax;
    start.event = options.tie_start;
    context = start.pack(main_states());
    valid = true;
  }

  std::vector<Step> steps;
  for (int block = 0; block < options.blocks; block++) {
    descriptor.ctx_valid = valid;
    model.begin(descriptor, context);
    for (int k = 0; k < 256; k++) {
      const auto x = modulator.step();
      const long i = std::max(-32768L, std::min(32767L, std::lround(x.real() + noise(generator))));
      const long q = std::max(-32768L, std::min(32767L, std::lround(x.imag() + noise(generator))));
      const std::uint64_t word = (static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4;
      const MultihCorrelativeState before = model.state();
      model.step(word);
      const MultihCorrelativeState& after = model.state();
      if (!before.event) continue;
      const unsigned scale = 1 + ((descriptor.loop >> 30) & 3);
      // A lock that failed its last 64 scale quality tests restarts in this
      // close, which then runs as the acquisition's first
      const bool restart = before.locked && before.poor >= 64 * scale;
      const unsigned lock_count = restart ? 0 : before.lock_count;
      Step step;
      step.kind = before.locked && !restart ? Kind::kMain
                  : lock_count >= kSearchStart * scale ? Kind::kDifferential
                                                       : Kind::kScaleOnly;
      step.fast = lock_count < kFast * scale;
      step.correlation = before.accumulator;
      step.shift = static_cast<unsigned>(std::max(0, msb(before.amplitude) - 8));
      step.amplitude = before.amplitude;
      step.parity = before.parity;
      step.phase_class = before.phase_class;
      if (step.kind == Kind::kDifferential) {
        step.clear = all_zero(before.difference_metric) && all_zero(before.difference_survivor);
        // The hand-over clears the differential words after the close's step
        step.compare_words = !after.locked;
      } else {
        // The class zeroes the main words only where it also clears the held
        // values, and words that a step leaves at zero are not cleared
        step.clear = step.kind == Kind::kScaleOnly ||
                     (all_zero(before.metric) && all_zero(before.survivor) && !before.held_valid);
        // A loss of lock in the close sample clears the step's result
        step.compare_words = step.kind == Kind::kMain && after.locked;
      }
      step.metric = after.metric;
      step.survivor = after.survivor;
      step.difference_metric = after.difference_metric;
      step.difference_survivor = after.difference_survivor;
      step.previous = after.previous_correlation;
      step.amplitude_after = after.amplitude;
      // The hand-over clears the differential metrics that decided the pattern
      step.compare_size = step.kind != Kind::kDifferential || step.compare_words;
      step.size = decided_size(before, step.kind, best_of(after.difference_metric));
      // A differential close holds the pairs that continue the last completed
      // step's best state
      step.held_valid = step.kind != Kind::kScaleOnly && after.held_valid;
      step.held_quadrature = after.held_quadrature;
      step.held_phase = after.held_phase;
      if (options.reduced) {
        const int best = best_main(after.metric);
        const int previous = static_cast<int>(after.survivor[best] & 3);
        const bool state_class = after.phase_class != !after.parity;
        step.next_phase = static_cast<unsigned>(
            (2 * best + (state_class ? 1 : 0) - MultihDemodulator::increment(!after.parity, previous)) & 31);
      }
      step.held_symbol = after.held_symbol;
      steps.push_back(step);
    }
    std::vector<std::uint64_t> record;
    model.end(context, record);
    valid = true;
  }
  return steps;
}

struct Bench {
  std::unique_ptr<Unit> dut = std::make_unique<Unit>();
  std::mt19937 random{1};

  void tick() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
    cycle++;
  }

  void set_chunk(const Step& step, unsigned index, bool flip) {
    for (int v = 0; v < 4; v++) {
      const std::uint32_t value = static_cast<std::uint32_t>(step.correlation[4 * index + v]) & 0xFFFFFF;
      const int bit = 24 * v;
      for (int b = 0; b < 24; b++) {
        const int at = bit + b;
        const std::uint32_t mask = 1u << (at % 32);
        const bool one = (value >> b) & 1;
        if (one) dut->chunk_data[at / 32] |= mask;
        else     dut->chunk_data[at / 32] &= ~mask;
      }
    }
    if (flip) dut->chunk_data[0] ^= 1u << 21;
  }
};

std::uint64_t word_of(std::uint32_t metric, std::uint32_t survivor) {
  return (static_cast<std::uint64_t>(metric & 0xFFFF) << 20) | (survivor & kWordMask);
}

// A transfer's words: sub-bank b at local address t holds main state 8 b + t,
// or differential state 4 (b / 2) + 2 t + b mod 2 at t = 0 and 1. With 16
// main states sub-banks 0 and 1 hold states t and t + 8, 2 and 3 their
// survivor bits 21:20, and 4 to 7 copies of 0 and 1 (a store shows them).
struct Context {
  bool differential = false;
  bool reduced = false;
  std::array<std::array<std::uint64_t, 8>, 8> words{};   // [t][b]
  std::array<std::uint64_t, 8> pairs{};                  // patterns 2 t + 1, 2 t
};

void copy_reduced(Context& c) {
  for (int t = 0; t < 8; t++) {
    c.words[t][2] &= 3;
    c.words[t][3] &= 3;
    for (int b = 4; b < 8; b++) c.words[t][b] = c.words[t][b & 1];
  }
}

Context context_of(const Step& step) {
  Context c;
  c.differential = step.kind == Kind::kDifferential;
  c.reduced = options.reduced && !c.differential;
  for (int t = 0; t < (c.differential ? 2 : 8); t++) {
    for (int b = 0; b < 8; b++) {
      if (c.reduced) {
        const int state = t + 8 * (b & 1);
        c.words[t][b] = b == 2 || b == 3 ? (step.survivor[state] >> 20) & 3 : word_of(step.metric[state], step.survivor[state]);
      } else if (c.differential) {
        const int q = 4 * (b / 2) + 2 * t + b % 2;
        c.words[t][b] = word_of(step.difference_metric[q], step.difference_survivor[q]);
      } else {
        c.words[t][b] = word_of(step.metric[8 * b + t], step.survivor[8 * b + t]);
      }
    }
  }
  for (int t = 0; t < 8; t++) {
    std::uint64_t pair = 0;
    for (int u = 0; u < 2; u++) {
      const int pattern = 2 * t + u;
      const std::uint64_t value = (static_cast<std::uint64_t>(step.previous[2 * pattern]) & 511) << 9 |
                                  (static_cast<std::uint64_t>(step.previous[2 * pattern + 1]) & 511);
      pair |= value << (18 * u);
    }
    c.pairs[t] = pair;
  }
  return c;
}

Context scrambled(const Context& c) {
  Context s = c;
  for (int t = 0; t < 8; t++) {
    for (int b = 0; b < 8; b++) s.words[t][b] ^= 0x5A5A5A5A5ull ^ (static_cast<std::uint64_t>(t * 8 + b) << 7);
    s.pairs[t] ^= 0x2A5A5A5A5ull >> t;
  }
  if (s.reduced) copy_reduced(s);
  return s;
}

int run() {
  Bench bench;
  bench.random.seed(options.seed);
  const double rates[kSlots] = {1.5e6, 0.5e6, 1.0e6, 1.5e6};
  std::array<std::vector<Step>, kSlots> steps;
  for (int s = 0; s < kSlots; s++) steps[s] = channel_steps(options.seed * 16 + s, rates[s]);

  auto* dut = bench.dut.get();
  dut->rst = 1;
  for (int k = 0; k < 4; k++) bench.tick();
  dut->rst = 0;
  dut->request_write = 0;
  dut->word_write = 0;
  dut->word_space = 0;
  dut->amplitude_write = 0;
  dut->state_write = 0;
  dut->previous_write = 0;
  for (int s = 0; s < kSlots; s++) {
    if (steps[s].empty()) continue;
    dut->amplitude_write = 1;
    dut->amplitude_slot = s;
    dut->amplitude_data = steps[s][0].amplitude;
    bench.tick();
  }
  dut->amplitude_write = 0;

  std::array<std::size_t, kSlots> next{};          // next step to post
  std::array<long, kSlots> posted_at{};
  std::array<bool, kSlots> waiting{};
  std::array<long, kSlots> hold{};                 // clocks before the slot's next post
  std::array<int, kSlots> since_check{};
  int chunk_slot = -1;
  unsigned chunk_index = 0;
  int read_slot_held = -1;
  unsigned read_index_held = 0;
  long results = 0;
  long longest = 0;
  long step_count = 0;
  long main_steps = 0;
  bool flip_done = false;
  long differential_steps = 0;
  std::array<long, kSlots> flipped_step{};
  flipped_step.fill(-1);

  // Context transfers of a slot between two of its steps: store and compare
  // with the model, load scrambled words, store them back, load the model's
  // words, and the slot's next steps must agree with the model again
  enum Phase { kNone, kStoreModel, kLoadScrambled, kStoreScrambled, kLoadModel };
  std::array<int, kSlots> phase{};
  std::array<int, kSlots> since_transfer{};
  std::array<Context, kSlots> transfer_context{};
  std::array<long, kSlots> transfer_posted{};
  std::array<int, kSlots> words_seen{};
  std::array<int, kSlots> pairs_seen{};
  long transfers = 0;
  int read_slot_words = -1, read_slot_pairs = -1;
  unsigned read_index_words = 0, read_index_pairs = 0;
  auto expected = [&](int s) { return phase[s] == kStoreScrambled ? scrambled(transfer_context[s]) : transfer_context[s]; };
  auto next_phase = [&](int s) {
    const int limit = transfer_context[s].differential ? 2 : 8;
    if ((phase[s] == kStoreModel || phase[s] == kStoreScrambled) && (words_seen[s] != limit || pairs_seen[s] != 8)) {
      fail("slot %d transfer store: %d word reads and %d pairs, want %d and 8", s, words_seen[s], pairs_seen[s], limit);
    }
    passed++;
    transfers++;
    phase[s] = phase[s] == kLoadModel ? kNone : phase[s] + 1;
  };

  // Full region reads while the unit is idle: the words of the last step's
  // trellis and the kept scaled correlations of every slot
  auto check_regions = [&](const char* when) {
    for (int s = 0; s < kSlots; s++) {
      if (next[s] == 0) continue;
      const Step& last = steps[s][next[s] - 1];
      const bool differential = last.kind == Kind::kDifferential;
      const int states = differential ? kDifferentialStates : options.reduced ? 2 * kReducedStates : kCorrelativeStates;
      for (int state = 0; last.compare_words && state < states; state++) {
        dut->word_space = differential;
        dut->word_slot = s;
        dut->word_state = state;
        bench.tick();
        bench.tick();
        bench.tick();
        const std::uint64_t got = dut->word_q;
        const std::uint64_t want = differential ? word_of(last.difference_metric[state], last.difference_survivor[state])
                                   : options.reduced && state >= kReducedStates ? (last.survivor[state - kReducedStates] >> 20) & 3
                                                                                : word_of(last.metric[state], last.survivor[state]);
        if (got != want) {
          fail("%s: slot %d step %zu %s state %d word 0x%09llx, model 0x%09llx", when, s, next[s] - 1,
               differential ? "differential" : "main", state, static_cast<unsigned long long>(got),
               static_cast<unsigned long long>(want));
        }
        passed++;
      }
      // Load ports: scramble the slot's close state and last-close
      // correlations, see the change, then load the model's values back
      for (int pass = 0; pass < 2; pass++) {
        const bool scramble = pass == 0;
        const std::uint32_t flip = scramble ? 0x2A5u : 0;
        const bool differential_last = last.kind == Kind::kDifferential;
        const int best = differential_last ? best_of(last.difference_metric)
                                           : static_cast<int>(main_best_port(last.metric, last.survivor));
        const std::uint32_t word = differential_last ? last.difference_survivor[best] : 0;
        const unsigned survivor = differential_last ? ((word >> 16) & 3) << 2 | (word & 3)
                                                    : main_survivor_port(last.metric, last.survivor);
        const bool compare_state = last.compare_words && last.kind != Kind::kScaleOnly;
        std::uint64_t held = 0;
        for (int code = 0; code < 4; code++) held |= (static_cast<std::uint64_t>(last.held_quadrature[code]) & 0xFFF) << (12 * code);
        dut->state_write = compare_state;
        dut->state_write_slot = s;
        dut->state_write_best = (best ^ flip) & 63;
        dut->state_write_survivor = (survivor ^ flip) & 15;
        dut->state_write_held = (held ^ (scramble ? 0xABCDEF123456ull : 0)) & 0xFFFFFFFFFFFFull;
        dut->state_write_held_phase = (last.held_phase ^ flip) & 31;
        dut->state_write_held_symbol = (last.held_symbol ^ flip) & 3;
        dut->state_write_held_valid = last.held_valid;
        for (int pair = 0; pair < kCorrelativePatterns / 2; pair++) {
          std::uint64_t data = 0;
          for (int u = 0; u < 2; u++) {
            const int pattern = 2 * pair + u;
            const std::uint64_t value = (static_cast<std::uint64_t>(last.previous[2 * pattern]) & 511) << 9 |
                                        (static_cast<std::uint64_t>(last.previous[2 * pattern + 1]) & 511);
            data |= (value ^ flip) << (18 * u);
          }
          dut->previous_write = 1;
          dut->previous_write_slot = s;
          dut->previous_write_pair = pair;
          dut->previous_write_data = data;
          bench.tick();
          dut->state_write = 0;
        }
        dut->previous_write = 0;
        dut->state_slot = s;
        dut->previous_slot = s;
        dut->previous_pattern = 0;
        bench.tick();
        bench.tick();
        const bool best_right = !compare_state || (dut->state_best == static_cast<unsigned>(best) && dut->state_survivor == survivor);
        const bool previous_right = dut->previous_q == ((static_cast<std::uint32_t>(last.previous[0]) & 511) << 9 |
                                                        (static_cast<std::uint32_t>(last.previous[1]) & 511));
        const bool as_expected = scramble ? (!compare_state || !best_right) && !previous_right : best_right && previous_right;
        if (!as_expected) {
          fail("%s: slot %d load ports, %s: best %s, last-close correlation %s", when, s, scramble ? "scrambled" : "loaded",
               best_right ? "as the model" : "differs", previous_right ? "as the model" : "differs");
        }
        passed++;
      }
      for (int pattern = 0; pattern < kCorrelativePatterns; pattern++) {
        dut->previous_slot = s;
        dut->previous_pattern = pattern;
        bench.tick();
        bench.tick();
        const std::uint32_t got = dut->previous_q;
        const std::uint32_t want = (static_cast<std::uint32_t>(last.previous[2 * pattern]) & 511) << 9 |
                                   (static_cast<std::uint32_t>(last.previous[2 * pattern + 1]) & 511);
        if (got != want) {
          fail("%s: slot %d step %zu pattern %d last-close correlation 0x%05x, model 0x%05x", when, s, next[s] - 1,
               pattern, got, want);
        }
        passed++;
      }
    }
  };

  while (true) {
    bool all_done = true;
    for (int s = 0; s < kSlots; s++) all_done = all_done && next[s] >= steps[s].size() && !waiting[s];
    if (all_done) break;

    // Periodic full check: stop posting until every slot is idle
    bool draining = false;
    for (int s = 0; s < kSlots; s++) draining = draining || since_check[s] >= options.check_every;
    bool moving = false;
    for (int s = 0; s < kSlots; s++) moving = moving || phase[s] != kNone;
    if (draining && !moving && !waiting[0] && !waiting[1] && !waiting[2] && !waiting[3] && dut->busy == 0) {
      check_regions("region read");
      since_check.fill(0);
      continue;
    }

    // Posts: a slot posts its next close some clocks after the last result
    dut->request_write = 0;
    {
      std::vector<int> ready;
      for (int s = 0; s < kSlots; s++) {
        if (!waiting[s] && next[s] < steps[s].size() && hold[s] == 0) ready.push_back(s);
      }
      int transfer_slot = -1;
      for (int s = 0; s < kSlots; s++) if (!waiting[s] && hold[s] == 0 && phase[s] != kNone) transfer_slot = s;
      if (transfer_slot >= 0) {
        const int s = transfer_slot;
        const bool store = phase[s] == kStoreModel || phase[s] == kStoreScrambled;
        dut->request_write = 1;
        dut->request_slot = s;
        dut->request_kind = 3;
        dut->request_store = store;
        dut->request_space = transfer_context[s].differential;
        waiting[s] = true;
        transfer_posted[s] = cycle;
        words_seen[s] = 0;
        pairs_seen[s] = 0;
      } else if (!ready.empty() && !draining) {
        const int s = ready[bench.random() % ready.size()];
        const Step& step = steps[s][next[s]];
        dut->request_write = 1;
        dut->request_slot = s;
        dut->request_kind = step.kind == Kind::kMain ? 0 : step.kind == Kind::kDifferential ? 1 : 2;
        dut->request_parity = step.parity;
        dut->request_class = step.phase_class;
        dut->request_clear = step.clear;
        dut->request_fast = step.fast;
        waiting[s] = true;
        posted_at[s] = cycle;
        if (step_count == options.flip_step) flipped_step[s] = static_cast<long>(next[s]);
        if (options.flip_differential && !flip_done && step.kind == Kind::kDifferential && !step.clear) {
          flipped_step[s] = static_cast<long>(next[s]);
          flip_done = true;
        }
        step_count++;
      }
    }
    for (int s = 0; s < kSlots; s++) if (hold[s] > 0) hold[s]--;

    // Snapshot chunks two clocks after each read, as the engine's register
    // before its add gives them
    if (chunk_slot >= 0) {
      const Step& step = steps[chunk_slot][next[chunk_slot]];
      bench.set_chunk(step, chunk_index, flipped_step[chunk_slot] == static_cast<long>(next[chunk_slot]) && chunk_index == 0);
    }
    if (read_slot_words >= 0) {
      const Context c = phase[read_slot_words] == kLoadScrambled ? scrambled(transfer_context[read_slot_words])
                                                                  : transfer_context[read_slot_words];
      for (int b = 0; b < 8; b++) {
        const std::uint64_t word = options.skip_load && phase[read_slot_words] == kLoadModel ? 0 : c.words[read_index_words][b];
        for (int k = 0; k < 36; k++) {
          const int at = 36 * b + k;
          const std::uint32_t mask = 1u << (at % 32);
          if ((word >> k) & 1) dut->transfer_data[at / 32] |= mask;
          else                 dut->transfer_data[at / 32] &= ~mask;
        }
      }
    }
    if (read_slot_pairs >= 0) {
      const Context c = phase[read_slot_pairs] == kLoadScrambled ? scrambled(transfer_context[read_slot_pairs])
                                                                  : transfer_context[read_slot_pairs];
      dut->transfer_pair_data = options.skip_load && phase[read_slot_pairs] == kLoadModel ? 0 : c.pairs[read_index_pairs];
    }
    dut->eval();
    read_slot_words = dut->transfer_read ? dut->transfer_read_slot : -1;
    read_index_words = dut->transfer_read_index;
    read_slot_pairs = dut->transfer_pair_read ? dut->transfer_pair_read_slot : -1;
    read_index_pairs = dut->transfer_pair_read_index;
    if (dut->transfer_valid) {
      const int s = dut->transfer_slot;
      const unsigned t = dut->transfer_index;
      const Context want = expected(s);
      if (phase[s] != kStoreModel && phase[s] != kStoreScrambled) fail("slot %d: transfer words without a store", s);
      for (int b = 0; b < 8; b++) {
        std::uint64_t got = 0;
        for (int k = 0; k < 36; k++) got |= static_cast<std::uint64_t>((dut->transfer_q[(36 * b + k) / 32] >> ((36 * b + k) % 32)) & 1) << k;
        if (got != want.words[t][b]) {
          fail("slot %d transfer store %s, address %u sub-bank %d: word 0x%09llx, want 0x%09llx", s,
               phase[s] == kStoreModel ? "of the model's words" : "of scrambled words", t, b,
               static_cast<unsigned long long>(got), static_cast<unsigned long long>(want.words[t][b]));
        }
      }
      words_seen[s]++;
      passed++;
    }
    if (dut->transfer_pair_valid) {
      const int s = dut->transfer_pair_slot;
      const unsigned t = dut->transfer_pair_index;
      const Context want = expected(s);
      if (phase[s] != kStoreModel && phase[s] != kStoreScrambled) fail("slot %d: transfer pair without a store", s);
      if (dut->transfer_pair_q != want.pairs[t]) {
        fail("slot %d transfer store, pair %u: 0x%09llx, want 0x%09llx", s, t,
             static_cast<unsigned long long>(dut->transfer_pair_q), static_cast<unsigned long long>(want.pairs[t]));
      }
      pairs_seen[s]++;
      passed++;
    }
    const bool read = dut->chunk_read;
    const int read_slot = dut->chunk_slot;
    const unsigned read_index = dut->chunk_index;
    const bool result = dut->result_write;
    const int result_slot = dut->result_slot;
    const unsigned best = dut->result_best;
    const unsigned metric = dut->result_metric;
    const unsigned survivor = dut->result_survivor;
    const bool result_differential = dut->result_differential;
    bench.tick();
    chunk_slot = read_slot_held;
    chunk_index = read_index_held;
    read_slot_held = read ? read_slot : -1;
    read_index_held = read_index;

    for (int s = 0; s < kSlots; s++) {
      if (phase[s] != kNone && waiting[s] && cycle - transfer_posted[s] > 2 && !((dut->busy >> s) & 1)) {
        waiting[s] = false;
        hold[s] = bench.random() % 24;
        next_phase(s);
      }
    }

    if (result) {
      const int s = result_slot;
      if (!waiting[s] || phase[s] != kNone) fail("result for slot %d without a step", s);
      const Step& step = steps[s][next[s]];
      const bool differential = step.kind == Kind::kDifferential;
      if (result_differential != differential) fail("slot %d step %zu: result of the wrong kind", s, next[s]);
      if (step.compare_words && differential) {
        const int want = best_of(step.difference_metric);
        const std::uint32_t word = step.difference_survivor[want];
        const unsigned want_survivor = ((word >> 16) & 3) << 2 | (word & 3);
        if (static_cast<int>(best) != want || metric != (step.difference_metric[want] & 0xFFFF) ||
            survivor != want_survivor) {
          // The words show which next states went wrong
          for (int state = 0; state < kDifferentialStates; state++) {
            dut->word_space = 1;
            dut->word_slot = s;
            dut->word_state = state;
            for (int k = 0; k < 30; k++) bench.tick();
            std::printf("  state %2d unit 0x%09llx model 0x%09llx\n", state, static_cast<unsigned long long>(dut->word_q),
                        static_cast<unsigned long long>(word_of(step.difference_metric[state], step.difference_survivor[state])));
          }
          fail("slot %d step %zu differential: best %u metric 0x%04x survivor %x, model %d 0x%04x %x", s, next[s], best,
               metric, survivor, want, step.difference_metric[want] & 0xFFFF, want_survivor);
        }
        passed++;
        differential_steps++;
      } else if (step.compare_words) {
        const int want_state = best_main(step.metric);
        const int want = static_cast<int>(main_best_port(step.metric, step.survivor));
        const unsigned want_survivor = main_survivor_port(step.metric, step.survivor);
        if (static_cast<int>(best) != want || metric != (step.metric[want_state] & 0xFFFF) || survivor != want_survivor) {
          for (int state = 0; options.reduced && state < kReducedStates; state++) {
            dut->word_space = 0;
            dut->word_slot = s;
            dut->word_state = state;
            for (int k = 0; k < 30; k++) bench.tick();
            std::printf("  state %2d unit 0x%09llx model 0x%09llx\n", state, static_cast<unsigned long long>(dut->word_q),
                        static_cast<unsigned long long>(word_of(step.metric[state], step.survivor[state])));
          }
          fail("slot %d step %zu: best %u metric 0x%04x survivor %x, model %d 0x%04x %x", s, next[s], best, metric,
               survivor, want, step.metric[want_state] & 0xFFFF, want_survivor);
        }
#ifdef TRELLIS_REDUCED
        if (dut->result_phase != step.next_phase) {
          fail("slot %d step %zu: best state's phase %u, model %u", s, next[s], dut->result_phase, step.next_phase);
        }
#endif
        passed++;
        main_steps++;
      }
      passed++;

      // Per-slot state for the next close
      dut->state_slot = s;
      dut->eval();
      if (step.compare_size && dut->result_size != step.size) {
        fail("slot %d step %zu: pattern size %u, model %u", s, next[s], dut->result_size, step.size);
      }
      if (dut->state_amplitude != (step.amplitude_after & 0xFFFFFF)) {
        fail("slot %d step %zu: amplitude %u, model %u", s, next[s], dut->state_amplitude, step.amplitude_after);
      }
      passed++;
      if (step.held_valid) {
        const bool differential = step.kind == Kind::kDifferential;
        for (int code = 0; code < 4; code++) {
          const std::int32_t got = static_cast<std::int32_t>(dut->state_held >> (12 * code) & 0xFFF) << 20 >> 20;
          if (got != step.held_quadrature[code]) {
            fail("slot %d step %zu: %sheld quadrature %d is %d, model %d", s, next[s], differential ? "differential " : "",
                 code, got, step.held_quadrature[code]);
          }
        }
        // A differential close leaves the class's held symbol as it was
        if (!dut->state_held_valid || dut->state_held_phase != step.held_phase ||
            (!differential && dut->state_held_symbol != step.held_symbol)) {
          fail("slot %d step %zu: held phase %u symbol %u valid %u, model %u %u", s, next[s], dut->state_held_phase,
               dut->state_held_symbol, dut->state_held_valid, step.held_phase, step.held_symbol);
        }
        passed++;
      }
      longest = std::max(longest, cycle - posted_at[s]);
      waiting[s] = false;
      next[s]++;
      since_check[s]++;
      hold[s] = bench.random() % 24;
      if (++since_transfer[s] >= options.transfer_every && step.compare_words && step.kind != Kind::kScaleOnly) {
        since_transfer[s] = 0;
        phase[s] = kStoreModel;
        transfer_context[s] = context_of(step);
      }
      results++;
    }
    if (cycle > 200000000) fail("no progress");
  }
  check_regions("final region read");

  long total = 0;
  long cleared = 0;
  for (int s = 0; s < kSlots; s++) {
    total += static_cast<long>(steps[s].size());
    for (const Step& step : steps[s]) cleared += step.clear && step.kind != Kind::kScaleOnly ? 1 : 0;
  }
  std::printf("trellis seed %u: %ld closes, %ld main and %ld differential steps compared (%ld from cleared metrics), "
              "the rest scaling only, longest post to result %ld clocks, %ld clocks\n",
              options.seed, total, main_steps, differential_steps, cleared, longest, cycle);
  std::printf("trellis seed %u: %ld context transfers among the steps\n", options.seed, transfers);
  std::printf("trellis seed %u: %ld passed, 0 failed\n", options.seed, passed);
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  for (int k = 1; k < argc; k++) {
    const std::string arg = argv[k];
    const long number = k + 1 < argc ? std::strtol(argv[k + 1], nullptr, 0) : 0;
    if (arg == "--seed") options.seed = static_cast<unsigned>(number), k++;
    else if (arg == "--blocks") options.blocks = static_cast<int>(number), k++;
    else if (arg == "--check-every") options.check_every = static_cast<int>(number), k++;
    else if (arg == "--flip-step") options.flip_step = static_cast<int>(number), k++;
    else if (arg == "--acquire") options.acquire = true;
    else if (arg == "--flip-differential") options.flip_differential = true;
    else if (arg == "--transfer-every") options.transfer_every = static_cast<int>(number), k++;
    else if (arg == "--skip-load") options.skip_load = true;
    else if (arg == "--reduced") options.reduced = true;
    else if (arg == "--tie-start") options.tie_start = true;
    else {
      std::printf("usage: tb_trellis [--seed N] [--blocks N] [--check-every N] [--flip-step N] [--flip-differential] [--acquire]\n"
                  "                  [--transfer-every N] [--skip-load] [--reduced] [--tie-start]\n");
      return 2;
    }
  }
  if (options.reduced != kReducedUnit) {
    std::printf("tb_trellis: --reduced runs the class's 16-state option against the reduced-state unit, and this "
                "build has the %s unit\n", kReducedUnit ? "reduced-state" : "64-state");
    return 2;
  }
  return run();
}
