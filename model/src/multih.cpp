// ARTM multi-h CPM demodulator model: symbol-interval matched filters on the
// centre third of the 3RC pulse, a 16-state phase trellis stepped once per
// symbol, carrier, timing and frequency loops. All arithmetic is integer and
// follows rtl/multih step for step.
#include "tlmrx/multih.hpp"

#include <algorithm>
#include <cmath>

#include "tlmrx/fixed_point.hpp"
#include "tlmrx/modulators.hpp"

namespace tlmrx {


namespace {

constexpr double kPi = 3.14159265358979323846;

constexpr std::uint32_t kAmplitudeStart = 1u << 12;
constexpr std::uint32_t kPowerStart = 1u << 10;
constexpr std::int32_t kLockStart = 1 << 16;   // unlocked until the discriminator mean has settled
constexpr std::uint32_t kMetricMask = (1u << 18) - 1;

// Correlation normalization: amplitude >> shift in [256, 511]
unsigned amplitude_shift(std::uint32_t amplitude) { return static_cast<unsigned>(std::max(0, msb(amplitude) - 8)); }

}  // namespace

MultihLoopGains MultihLoopGains::decode(std::uint32_t loop) {
  MultihLoopGains g;
  g.phase_proportional = loop & 31;
  g.phase_integral = (loop >> 5) & 31;
  g.timing_proportional = (loop >> 10) & 31;
  g.timing_integral = (loop >> 15) & 31;
  g.frequency = (loop >> 20) & 31;
  return g;
}

std::uint32_t MultihLoopGains::encode() const {
  return (phase_proportional & 31) | (phase_integral & 31) << 5 | (timing_proportional & 31) << 10 |
         (timing_integral & 31) << 15 | (frequency & 31) << 20;
}

MultihState MultihState::acquisition() {
  MultihState s;
  s.amplitude = kAmplitudeStart;
  s.shift = amplitude_shift(kAmplitudeStart);
  s.power = kPowerStart;
  s.lock_level = kLockStart;
  return s;
}

MultihContext MultihState::pack() const {
  MultihContext c{};
  const std::uint64_t m24 = (1ull << 24) - 1;
  const std::uint64_t m17 = (1ull << 17) - 1;
  c[0] = phase;
  c[1] = frequency;
  c[2] = timing;
  c[3] = timing_integral;
  for (int k = 0; k < 8; k++) c[4 + k] = static_cast<std::uint64_t>(accumulator[k]) & m24;
  c[12] = ((static_cast<std::uint64_t>(previous_i) & m17) << 17) | (static_cast<std::uint64_t>(previous_q) & m17);
  c[13] = ((static_cast<std::uint64_t>(previous2_i) & m17) << 17) | (static_cast<std::uint64_t>(previous2_q) & m17);
  c[14] = (amplitude & m24) | static_cast<std::uint64_t>(shift & 15u) << 24;
  c[15] = power & ((1u << 20) - 1);
  c[16] = static_cast<std::uint64_t>(lock_level) & m24;
  c[17] = (event ? 1u : 0u) | (parity ? 2u : 0u) | (locked ? 4u : 0u) | ((pending & 31u) << 3) |
          (phase_class ? 256u : 0u) | (test_class ? 512u : 0u) | ((hunt & 127u) << 10) |
          static_cast<std::uint64_t>(spacing & 3u) << 17 | static_cast<std::uint64_t>(present ? 1u : 0u) << 19 |
          static_cast<std::uint64_t>(presence & 511u) << 20;
  for (int k = 0; k < kMultihStates / 2; k++) {
    c[18 + k] = (metric[2 * k] & kMetricMask) | static_cast<std::uint64_t>(metric[2 * k + 1] & kMetricMask) << 18;
  }
  for (int k = 0; k < kMultihHistory; k++) c[26 + k] = history[k] & ((1ull << 34) - 1);
  for (int k = 0; k < kMultihStates / 2; k++) {
    c[43 + k] = (test_metric[2 * k] & kMetricMask) | static_cast<std::uint64_t>(test_metric[2 * k + 1] & kMetricMask) << 18;
  }
  c[51] = (best_metric & kMetricMask) | static_cast<std::uint64_t>(test_best_metric & kMetricMask) << 18;
  c[52] = (best & 15u) | (traced & 3u) << 4 | (used_best & 15u) << 6 | (used_class ? 1u : 0u) << 10;
  return c;
}

MultihState MultihState::unpack(const MultihContext& c) {
  MultihState s;
  s.phase = static_cast<std::uint32_t>(c[0]);
  s.frequency = static_cast<std::uint32_t>(c[1]);
  s.timing = static_cast<std::uint32_t>(c[2]);
  s.timing_integral = static_cast<std::uint32_t>(c[3]);
  for (int k = 0; k < 8; k++) s.accumulator[k] = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[4 + k]), 24));
  s.previous_i = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[12] >> 17), 17));
  s.previous_q = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[12]), 17));
  s.previous2_i = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[13] >> 17), 17));
  s.previous2_q = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[13]), 17));
  s.amplitude = static_cast<std::uint32_t>(c[14] & ((1u << 24) - 1));
  s.shift = static_cast<unsigned>((c[14] >> 24) & 15);
  s.power = static_cast<std::uint32_t>(c[15] & ((1u << 20) - 1));
  s.lock_level = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[16]), 24));
  s.event = c[17] & 1;
  s.parity = (c[17] >> 1) & 1;
  s.locked = (c[17] >> 2) & 1;
  s.pending = (c[17] >> 3) & 31;
  s.phase_class = (c[17] >> 8) & 1;
  s.test_class = (c[17] >> 9) & 1;
  s.hunt = (c[17] >> 10) & 127;
  s.spacing = (c[17] >> 17) & 3;
  s.present = (c[17] >> 19) & 1;
  s.presence = (c[17] >> 20) & 511;
  for (int k = 0; k < kMultihStates / 2; k++) {
    s.metric[2 * k] = static_cast<std::uint32_t>(c[18 + k] & kMetricMask);
    s.metric[2 * k + 1] = static_cast<std::uint32_t>((c[18 + k] >> 18) & kMetricMask);
  }
  for (int k = 0; k < kMultihHistory; k++) s.history[k] = c[26 + k] & ((1ull << 34) - 1);
  for (int k = 0; k < kMultihStates / 2; k++) {
    s.test_metric[2 * k] = static_cast<std::uint32_t>(c[43 + k] & kMetricMask);
    s.test_metric[2 * k + 1] = static_cast<std::uint32_t>((c[43 + k] >> 18) & kMetricMask);
  }
  s.best_metric = static_cast<std::uint32_t>(c[51] & kMetricMask);
  s.test_best_metric = static_cast<std::uint32_t>((c[51] >> 18) & kMetricMask);
  s.best = c[52] & 15;
  s.traced = (c[52] >> 4) & 3;
  s.used_best = (c[52] >> 6) & 15;
  s.used_class = (c[52] >> 10) & 1;
  return s;
}

const std::array<std::int32_t, kMultihCosEntries>& MultihDemodulator::cos_table() {
  static const std::array<std::int32_t, kMultihCosEntries> table = [] {
    std::array<std::int32_t, kMultihCosEntries> t{};
    for (int n = 0; n < kMultihCosEntries; n++) {
      t[n] = static_cast<std::int32_t>(std::lround(65535.0 * std::cos(2.0 * kPi * n / kMultihCosEntries)));
    }
    return t;
  }();
  return table;
}

// The reference follows the phase that symbol k adds while its own interval
// lasts, q(t) from q(-1/2) to q(1/2) of the centred 3RC pulse. The tails of
// the neighbouring symbols are left to the noise.
const std::array<std::int32_t, 2 * 2 * kMultihBins * 2>& MultihDemodulator::reference_table() {
  static const std::array<std::int32_t, 2 * 2 * kMultihBins * 2> table = [] {
    std::array<std::int32_t, 2 * 2 * kMultihBins * 2> t{};
    for (int h = 0; h < 2; h++) {
      for (int m = 0; m < 2; m++) {
        for (int b = 0; b < kMultihBins; b++) {
          const double tau = (b + 0.5) / kMultihBins - 0.5;
          const double index = (h ? 5.0 : 4.0) / 16.0;
          const double phase = 2.0 * kPi * index * (m ? 3.0 : 1.0) * rc3_phase_pulse(tau);
          const int at = ((h * 2 + m) * kMultihBins + b) * 2;
          t[at] = static_cast<std::int32_t>(std::lround(65535.0 * std::cos(phase)));
          t[at + 1] = static_cast<std::int32_t>(std::lround(65535.0 * std::sin(phase)));
        }
      }
    }
    return t;
  }();
  return table;
}

std::int32_t MultihDemodulator::direction(int j) {
  static const std::int32_t quarter[9] = {64, 63, 59, 53, 45, 36, 24, 12, 0};
  j &= 31;
  if (j <= 8) return quarter[j];
  if (j <= 16) return -quarter[16 - j];
  if (j <= 24) return -quarter[j - 16];
  return quarter[32 - j];
}

int MultihDemodulator::increment(bool parity, int code) { return (parity ? 5 : 4) * (2 * code - 3); }

// a is ahead of b when b - a is negative modulo 2^18
bool MultihDemodulator::metric_greater(std::uint32_t a, std::uint32_t b) {
  return (((b - a) & kMetricMask) >> 17) & 1;
}

MultihDemodulator::MultihDemodulator() : state_(MultihState::acquisition()) {}

void MultihDemodulator::begin(const MultihDescriptor& descriptor, const MultihContext& context) {
  descriptor_ = descriptor;
  gains_ = MultihLoopGains::decode(descriptor.loop);
  state_ = descriptor.ctx_valid ? MultihState::unpack(context) : MultihState::acquisition();
  sample_ = 0;
  finalizer_.begin();
}

// The first bit of a symbol lies a quarter symbol before its pulse centre,
// which is age + 1/2 symbols before the interval boundary just passed
void MultihDemodulator::emit_symbol(unsigned code, unsigned age) {
  finalizer_.emit((code >> 1) & 1, age, sample_, state_.timing);
  finalizer_.emit(code & 1, age, sample_, state_.timing);
}

namespace {

// Index of the best of 16 metrics by a fixed binary tree; the right input
// wins only when strictly ahead
int best_state(const std::array<std::uint32_t, kMultihStates>& metric) {
  std::array<int, kMultihStates> index{};
  for (int k = 0; k < kMultihStates; k++) index[k] = k;
  for (int width = kMultihStates; width > 1; width /= 2) {
    for (int k = 0; k < width / 2; k++) {
      const int left = index[2 * k];
      const int right = index[2 * k + 1];
      index[k] = MultihDemodulator::metric_greater(metric[right], metric[left]) ? right : left;
    }
  }
  return index[0];
}

}  // namespace

namespace {

using Projection = std::array<std::array<std::int32_t, 16>, 4>;

// Normalized correlations and their projections on the 16 phase directions
Projection project(const std::array<std::int32_t, 8>& z, int shift, std::array<std::int32_t, 8>& normalized) {
  Projection projection{};
  for (int c = 0; c < 4; c++) {
    normalized[2 * c] = saturate(z[2 * c] >> shift, 11);
    normalized[2 * c + 1] = saturate(z[2 * c + 1] >> shift, 11);
    for (int j = 0; j < 16; j++) {
      projection[c][j] = (normalized[2 * c] * MultihDemodulator::direction(j) +
                          normalized[2 * c + 1] * MultihDemodulator::direction(j - 8)) >> 6;
    }
  }
  return projection;
}

// Branch value of symbol code c from carrier phase m (in pi / 16)
std::int32_t branch(const Projection& projection, int m, int code) {
  const std::int32_t p = projection[code][m & 15];
  return (m & 16) ? -p : p;
}

// One add-compare-select step; the decision word only when asked for
void add_compare_select(std::array<std::uint32_t, kMultihStates>& metric, bool& phase_class, bool parity,
                        const Projection& projection, std::uint64_t* decisions) {
  std::array<std::uint32_t, kMultihStates> next_metric{};
  std::uint64_t word = static_cast<std::uint64_t>(parity ? 1 : 0) << 32 | static_cast<std::uint64_t>(phase_class ? 1 : 0) << 33;
  const bool next_class = phase_class != parity;
  for (int next = 0; next < kMultihStates; next++) {
    std::array<std::uint32_t, 4> candidate{};
    std::array<int, 4> from{};
    for (int c = 0; c < 4; c++) {
      const int from_phase = (2 * next + (next_class ? 1 : 0) - MultihDemodulator::increment(parity, c)) & 31;
      from[c] = from_phase >> 1;
      candidate[c] = (metric[from[c]] + static_cast<std::uint32_t>(branch(projection, from_phase, c))) & kMetricMask;
    }
    // Codes in turn, a later one only when strictly ahead, as the RTL's
    // trellis unit takes them one per clock
    int take = 0;
    for (int c = 1; c < 4; c++) {
      if (MultihDemodulator::metric_greater(candidate[c], candidate[take])) take = c;
    }
    next_metric[next] = candidate[take];
    word |= static_cast<std::uint64_t>(take) << (2 * next);
  }
  metric = next_metric;
  if (decisions) *decisions = word;
  phase_class = next_class;
}

}  // namespace

// The decision word of a step holds the code taken by each next state; the
// from-state follows from the code, the step's index and the class of its
// from-states, as in the add-compare-select
std::vector<unsigned> MultihDemodulator::traceback(unsigned state, unsigned depth) const {
  std::vector<unsigned> codes;
  for (unsigned k = 0; k < depth && k < static_cast<unsigned>(kMultihHistory); k++) {
    const std::uint64_t word = state_.history[k];
    const unsigned code = (word >> (2 * state)) & 3;
    const bool parity = (word >> 32) & 1;
    const bool from_class = (word >> 33) & 1;
    const int next_class = from_class != parity ? 1 : 0;
    const int from_phase = (2 * static_cast<int>(state) + next_class - increment(parity, static_cast<int>(code))) & 31;
    codes.push_back(code);
    state = static_cast<unsigned>(from_phase >> 1);
  }
  return codes;
}

// One trellis step of both trellises, as the RTL's trellis unit runs it
// after the close. The model applies it at once: nothing reads its results
// before the slot's next step close.
void MultihDemodulator::trellis_step(const std::array<std::int32_t, 8>& normalized, bool parity, bool hop,
                                     bool window_end) {
  MultihState& s = state_;
  Projection projection{};
  for (int c = 0; c < 4; c++) {
    for (int j = 0; j < 16; j++) {
      projection[c][j] = (normalized[2 * c] * direction(j) + normalized[2 * c + 1] * direction(j - 8)) >> 6;
    }
  }
  std::uint64_t decisions = 0;
  add_compare_select(s.metric, s.phase_class, parity, projection, &decisions);
  for (int k = kMultihHistory - 1; k > 0; k--) s.history[k] = s.history[k - 1];
  s.history[0] = decisions;
  add_compare_select(s.test_metric, s.test_class, !parity, projection, nullptr);
  // The test trellis takes over on an index step, and restarts from the main
  // one at every window end. It keeps no decisions, so the releases of one
  // delay after a step are unreliable.
  if (hop) {
    s.metric = s.test_metric;
    s.phase_class = s.test_class;
  }
  if (window_end) {
    s.test_metric = s.metric;
    s.test_class = s.phase_class;
  }
  s.best = static_cast<unsigned>(best_state(s.metric));
  s.best_metric = s.metric[s.best];
  s.test_best_metric = s.test_metric[static_cast<std::size_t>(best_state(s.test_metric))];
}

void MultihDemodulator::event(std::int32_t& phase_step, std::int32_t& timing_step) {
  MultihState& s = state_;
  events_++;

  const int shift = static_cast<int>(s.shift);
  const bool parity = s.parity;
  std::array<std::int32_t, 8> normalized{};
  const Projection main = project(s.accumulator, shift, normalized);

  // A step close takes the best state of the last completed step; a skip
  // close, too soon after the last step close for that step to be done,
  // keeps the one taken then
  const bool step_close = s.spacing == kMultihStepSpacing;
  if (step_close) {
    s.used_best = s.best;
    s.used_class = s.phase_class;
  } else {
    skips_++;
  }
  const int best = static_cast<int>(s.used_best);
  const int best_phase = 2 * best + (s.used_class ? 1 : 0);
  const int low = branch(main, best_phase, 1) > branch(main, best_phase, 0) ? 1 : 0;
  const int high = branch(main, best_phase, 3) > branch(main, best_phase, 2) ? 3 : 2;
  const int decided = branch(main, best_phase, high) > branch(main, best_phase, low) ? high : low;
  const std::int32_t quadrature = branch(main, best_phase + 8, decided);
  const std::int32_t phase_error = quadrature;
  const std::int32_t timing_error = s.locked ? (2 * decided - 3) * quadrature : 0;

  const auto& z = s.accumulator;
  const std::int64_t raw = static_cast<std::int64_t>(magnitude(z[2 * decided])) + magnitude(z[2 * decided + 1]);
  s.amplitude = static_cast<std::uint32_t>(
      (static_cast<std::int64_t>(s.amplitude) + ((raw - static_cast<std::int64_t>(s.amplitude)) >> 5)) & ((1 << 24) - 1));

  // The shift is kept while the level stays in [200, 600], because an
  // estimate near a power of two would otherwise flip it from symbol to
  // symbol and scale the loop errors and branch metrics by two each time
  const std::uint32_t kept_level = s.amplitude >> s.shift;
  if (kept_level < 200 || kept_level > 600) s.shift = amplitude_shift(s.amplitude);

  // Carrier presence. A symbol votes for a carrier when its decided
  // normalized correlation stands above the sample power by more than
  // 3/8 + 25/16 x rate / 2^32 per sample (1/2 at 0.5 Mb/s, 3/4 at 1.5 Mb/s).
  // Noise alone gives a ratio falling with the square root of the samples per
  // symbol, so the bar rises with the rate. The power is scaled by the same
  // shift as the correlations, and one 17 x 17 multiplier takes the rate.
  const std::int64_t votes = magnitude(normalized[2 * decided]) + magnitude(normalized[2 * decided + 1]);
  const std::int64_t level = static_cast<std::int64_t>(s.power >> shift);
  const std::int64_t excess = 16 * votes - 25 * level;
  const std::uint64_t product = static_cast<std::uint64_t>(std::max<std::int64_t>(excess, 0)) * (descriptor_.rate >> 15);
  const bool above = product > static_cast<std::uint64_t>(6 * level) << 17;
  s.presence = static_cast<unsigned>(static_cast<int>(s.presence) +
                                     (((above ? 256 : 0) - static_cast<int>(s.presence)) >> 4)) & 511;
  s.present = s.present ? s.presence >= 96 : s.presence >= 160;

  if (step_close) {
    // Release the code traced at the last step close, then trace back from
    // the last step's best state for the next one, then post this symbol's step
    if (s.pending == kMultihDecisionDelay) {
      emit_symbol(s.traced, kMultihDecisionDelay);
    } else {
      s.pending++;
    }
    s.traced = traceback(s.best, kMultihTraceback).back();
    // Index test on the best metrics of the last step
    const bool window_end = s.hunt == kMultihHuntWindow - 1;
    const bool hop = window_end && metric_greater(s.test_best_metric, s.best_metric);
    if (hop) index_steps_++;
    trellis_step(normalized, parity, hop, window_end);
    s.hunt = (s.hunt + 1) & (kMultihHuntWindow - 1);
    s.parity = hop ? parity : !parity;
  } else {
    s.parity = !parity;
  }

  // Loop filters
  s.frequency += static_cast<std::uint32_t>(gain_term(phase_error, gains_.phase_integral));
  phase_step = gain_term(phase_error, gains_.phase_proportional);
  // The integrator is held within rate / 4,096 (244 ppm): a few ppm are
  // expected, and a wider range lets a false lock slip for ever
  const std::int64_t limit = static_cast<std::int64_t>(descriptor_.rate >> 12);
  std::int64_t integral = static_cast<std::int64_t>(static_cast<std::int32_t>(s.timing_integral)) +
                          gain_term(timing_error, gains_.timing_integral);
  if (integral > limit || integral < -limit) timing_limits_++;
  integral = std::max(-limit, std::min(limit, integral));
  s.timing_integral = static_cast<std::uint32_t>(integral);
  timing_step = gain_term(timing_error, gains_.timing_proportional);
}

void MultihDemodulator::step(std::uint64_t word) {
  MultihState& s = state_;
  const std::int64_t in_i = wrap(static_cast<std::int64_t>(word >> 20), 16);
  const std::int64_t in_q = wrap(static_cast<std::int64_t>(word >> 4), 16);

  // Derotation
  const auto& cos = cos_table();
  const unsigned index = s.phase >> 22;
  const std::int64_t c = cos[index];
  const std::int64_t sn = cos[(index + 768) & 1023];
  const std::int32_t u_i = static_cast<std::int32_t>((in_i * c + in_q * sn) >> 16);
  const std::int32_t u_q = static_cast<std::int32_t>((in_q * c - in_i * sn) >> 16);

  // Symbol event on the correlations of the symbol just closed
  std::int32_t phase_step = 0;
  std::int32_t timing_step = 0;
  const std::uint32_t frequency = s.frequency;
  const std::uint32_t timing_integral = s.timing_integral;
  const bool symbol = s.event;
  // The sample that opens a symbol takes the next index as it stood before
  // the event, also when the index test steps it (the RTL reads the
  // reference before the test is decided)
  const bool sample_index = symbol ? !s.parity : s.parity;
  const bool step_close = symbol && s.spacing == kMultihStepSpacing;
  if (symbol) event(phase_step, timing_step);
  s.spacing = step_close ? 1 : std::min(s.spacing + 1, kMultihStepSpacing);

  // Matched filters: this sample opens the next symbol when the event was due
  const auto& reference = reference_table();
  const unsigned bin = s.timing >> 26;
  const int h = sample_index ? 1 : 0;
  {
    for (int m = 0; m < 2; m++) {
      const int at = ((h * 2 + m) * kMultihBins + static_cast<int>(bin)) * 2;
      const std::int64_t rc = reference[static_cast<std::size_t>(at)];
      const std::int64_t rs = reference[static_cast<std::size_t>(at + 1)];
      const std::int64_t xc = u_i * rc;
      const std::int64_t yd = u_q * rs;
      const std::int64_t yc = u_q * rc;
      const std::int64_t xd = u_i * rs;
      const int plus = m ? 3 : 2;
      const int minus = m ? 0 : 1;
      const std::int64_t product[4] = {(xc + yd) >> 16, (yc - xd) >> 16, (xc - yd) >> 16, (yc + xd) >> 16};
      auto& acc = s.accumulator;
      for (int r = 0; r < 2; r++) {
        const int p = 2 * plus + r;
        const int q = 2 * minus + r;
        acc[p] = static_cast<std::int32_t>(wrap((symbol ? 0 : acc[p]) + product[r], 24));
        acc[q] = static_cast<std::int32_t>(wrap((symbol ? 0 : acc[q]) + product[2 + r], 24));
      }
    }
  }

  // Frequency discriminator
  const std::int64_t cross = static_cast<std::int64_t>(s.previous_q) * s.previous2_i -
                             static_cast<std::int64_t>(s.previous_i) * s.previous2_q;
  const int power_shift = std::max(0, msb(s.power) - 6);
  const std::int32_t frequency_error = saturate(cross >> (2 * power_shift + 2), 12);
  const std::int64_t sum = static_cast<std::int64_t>(magnitude(u_i)) + magnitude(u_q);
  s.power = static_cast<std::uint32_t>(
      (static_cast<std::int64_t>(s.power) + ((sum - static_cast<std::int64_t>(s.power)) >> 5)) & ((1 << 20) - 1));
  s.previous2_i = s.previous_i;
  s.previous2_q = s.previous_q;
  s.previous_i = static_cast<std::int32_t>(wrap(u_i, 17));
  s.previous_q = static_cast<std::int32_t>(wrap(u_q, 17));

  // Lock detector on the mean discriminator output, which the modulation
  // leaves at zero. The phase projections can't serve, since the best of the
  // states always looks nearly in phase.
  const std::int32_t drift = magnitude(s.lock_level);
  s.locked = s.locked ? drift < (96 << 8) : drift < (16 << 8);
  s.lock_level = static_cast<std::int32_t>(
      wrap(s.lock_level + (((static_cast<std::int64_t>(frequency_error) << 8) - s.lock_level) >> 10), 24));
  if (!s.locked) s.frequency += static_cast<std::uint32_t>(gain_term(frequency_error, gains_.frequency));

  // NCO updates
  s.phase += frequency + static_cast<std::uint32_t>(phase_step);
  std::int64_t nco_step = static_cast<std::int64_t>(descriptor_.rate) +
                          static_cast<std::int32_t>(timing_integral) + timing_step;
  if (nco_step < 0) nco_step = 0;
  if (nco_step > 0xFFFFFFFFll) nco_step = 0xFFFFFFFFll;
  const std::uint64_t next = static_cast<std::uint64_t>(s.timing) + static_cast<std::uint64_t>(nco_step);
  s.event = (next >> 32) & 1;
  s.timing = static_cast<std::uint32_t>(next);
  sample_++;
}

void MultihDemodulator::end(MultihContext& context, std::vector<std::uint64_t>& record) {
  MultihState& s = state_;

  // Flush from the last step's best state; a due event has not reached the survivors
  if (descriptor_.gap || descriptor_.flush) {
    const unsigned extra = s.event ? 1 : 0;
    const std::vector<unsigned> codes = traceback(s.best, s.pending);
    for (int k = static_cast<int>(codes.size()) - 1; k >= 0; k--) {
      emit_symbol(codes[static_cast<std::size_t>(k)], static_cast<unsigned>(k) + extra);
    }
    s.pending = 0;
    s.metric = {};
    s.history = {};
    s.accumulator = {};
    s.phase_class = false;
    s.test_metric = {};
    s.test_class = false;
    s.hunt = 0;
    s.previous_i = 0;
    s.previous_q = 0;
    s.previous2_i = 0;
    s.previous2_q = 0;
    s.spacing = kMultihStepSpacing;
    s.best = 0;
    s.traced = 0;
    s.best_metric = 0;
    s.test_best_metric = 0;
    s.used_best = 0;
    s.used_class = false;
  }
  context = s.pack();

  finalizer_.finish(record_fields(descriptor_, s.locked && s.present), record);
}

void MultihDemodulator::run_block(const MultihDescriptor& descriptor, const std::vector<std::uint64_t>& words,
                                  const MultihContext& context_in, MultihContext& context_out,
                                  std::vector<std::uint64_t>& record) {
  begin(descriptor, context_in);
  for (std::uint32_t k = 0; k < descriptor.length && k < words.size(); k++) step(words[k]);
  end(context_out, record);
}

}  // namespace tlmrx

// Reference detector

namespace tlmrx {

namespace {

double rc3_from_start(double t) { return rc3_phase_pulse(t - 1.5); }

}  // namespace

MultihReference::MultihReference(int oversampling) : oversampling_(oversampling) {
  for (int parity = 0; parity < 2; parity++) {
    waveform_[parity].assign(64, std::vector<std::complex<double>>(static_cast<std::size_t>(oversampling)));
    const double h_now = (parity ? 5.0 : 4.0) / 16.0;
    const double h_other = (parity ? 4.0 : 5.0) / 16.0;
    for (int pattern = 0; pattern < 64; pattern++) {
      const int a2 = 2 * (pattern & 3) - 3;
      const int a1 = 2 * ((pattern >> 2) & 3) - 3;
      const int a0 = 2 * ((pattern >> 4) & 3) - 3;
      for (int j = 0; j < oversampling; j++) {
        const double t = (j + 0.5) / oversampling;
        const double phase = 2.0 * kPi *
                             (h_now * a2 * rc3_from_start(t + 2.0) + h_other * a1 * rc3_from_start(t + 1.0) +
                              h_now * a0 * rc3_from_start(t));
        waveform_[parity][static_cast<std::size_t>(pattern)][static_cast<std::size_t>(j)] = std::polar(1.0, phase);
      }
    }
  }
}

void MultihReference::start(long first, int symbol2, int symbol1, int phase_state, int parity) {
  n_ = first;
  decided_ = 0;
  parity_ = parity & 1;
  metric_.assign(kStates, -1e300);
  path_.assign(kStates, 0);
  metric_[static_cast<std::size_t>((phase_state & 31) << 4 | (symbol1 & 3) << 2 | (symbol2 & 3))] = 0.0;
}

int MultihReference::step(const std::vector<std::complex<double>>& samples) {
  std::vector<std::complex<double>> correlation(64);
  for (int pattern = 0; pattern < 64; pattern++) {
    std::complex<double> sum = 0.0;
    const auto& w = waveform_[parity_][static_cast<std::size_t>(pattern)];
    for (int j = 0; j < oversampling_; j++) {
      sum += samples[static_cast<std::size_t>(j)] * std::conj(w[static_cast<std::size_t>(j)]);
    }
    correlation[static_cast<std::size_t>(pattern)] = sum;
  }

  std::vector<double> metric(kStates, -1e300);
  std::vector<std::uint64_t> path(kStates, 0);
  for (int state = 0; state < kStates; state++) {
    const double base = metric_[static_cast<std::size_t>(state)];
    if (base < -1e299) continue;
    const int phase = state >> 4;
    const int symbol2 = state & 3;
    const int symbol1 = (state >> 2) & 3;
    const std::complex<double> rotation = std::polar(1.0, -kPi * phase / 16.0);
    for (int code = 0; code < 4; code++) {
      const int pattern = symbol2 | symbol1 << 2 | code << 4;
      const double value = (correlation[static_cast<std::size_t>(pattern)] * rotation).real();
      const int next_phase = (phase + MultihDemodulator::increment(parity_ != 0, symbol2)) & 31;
      const int next = next_phase << 4 | code << 2 | symbol1;
      const double candidate = base + value;
      if (candidate > metric[static_cast<std::size_t>(next)]) {
        metric[static_cast<std::size_t>(next)] = candidate;
        path[static_cast<std::size_t>(next)] = (path_[static_cast<std::size_t>(state)] << 2) | static_cast<std::uint64_t>(code);
      }
    }
  }
  metric_.swap(metric);
  path_.swap(path);
  n_++;
  parity_ ^= 1;
  decided_++;
  if (decided_ <= kDelay) return -1;
  const auto best = std::max_element(metric_.begin(), metric_.end()) - metric_.begin();
  return static_cast<int>((path_[static_cast<std::size_t>(best)] >> (2 * kDelay)) & 3);
}

}  // namespace tlmrx

namespace tlmrx {

std::uint32_t multih_default_loop(double bit_rate) {
  MultihLoopGains g{};
  const bool fast = bit_rate >= 1.0e6;
  g.phase_proportional = 16;
  g.phase_integral = fast ? 10 : 8;
  g.timing_proportional = fast ? 18 : 16;
  g.timing_integral = fast ? 9 : 5;
  g.frequency = fast ? 7 : 6;
  return g.encode();
}

}  // namespace tlmrx
