// ARTM multi-h CPM demodulator on a 64-state correlative trellis. A symbol's
// interval runs from the pulse centre of the symbol before to its own, where
// only that pair of symbols moves the phase, so 16 correlations (one per pair)
// and a state of carrier phase and previous symbol describe it almost exactly.
// Acquisition runs a 16-state differential trellis on the same correlations,
// which needs no carrier phase, to pick the timing and index and to steer
// frequency and timing before the main trellis and its phase loop take over.
// All arithmetic is integer.
#include "tlmrx/multih_correlative.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

#include "tlmrx/fixed_point.hpp"
#include "tlmrx/modulators.hpp"

namespace tlmrx {

namespace {

constexpr double kPi = 3.14159265358979323846;

constexpr std::uint32_t kAmplitudeStart = 1u << 12;
constexpr std::uint32_t kPowerStart = 1u << 10;
constexpr std::int32_t kLockStart = 1 << 16;
constexpr std::uint32_t kMetricMask = 0xFFFF;
constexpr std::uint32_t kSurvivorMask = 0xFFFFF;
constexpr std::uint32_t kReducedSurvivorMask = 0x3FFFFF;

// Acquisition schedule in symbols since the start or the last loss of lock,
// every acquisition length times the loop word's scale so that acquisition
// takes about the same time at every bit rate. The frequency loop runs at
// four times its gain until fast and at its own gain until search_end. From
// search_start the differential trellis tries twelve timings a sixth of a
// symbol apart, which spans two symbols and so both index sequences. From
// search_end it steers frequency and timing alone, and at lock_end the main
// trellis takes over with the phase loop four times wider until wide_end and
// twice until medium_end. Its timing loop starts at timing_start, or sooner
// with a clean carrier once the lock passes the quality test, and with a
// clean carrier runs wider over the same two stretches. A noisy carrier gets
// longer windows and a last stretch at a lower differential gain (gear_down
// to lock_end).
//
// At scale 3 and above the search spans 432 symbols or more without a timing
// loop, so a bit-clock error of 1,000 ppm moves the carrier's timing by up to
// 0.43 symbol from the winner's, and the differential loop pulls in only
// about 0.2. A clean carrier there counts the unconfirmed closes from
// check_start to check_end, the rest of the window after the search's last,
// and with six or more it walks two sixths back,
// tries the five timings from two sixths before to two sixths after the one
// the loop left, in windows of half the search's, and walks to the best of
// them. The refinement runs in its own range of the lock count from
// kRefineBase, one such window for the walk and then the five, and comes
// back to check_end + 1, so a carrier that passes the check keeps its
// schedule. The frequency loop runs at half the search's gain over the
// refinement, because at the search's gain the windows at wrong timings
// pushed the frequency 10 to 15 kHz away, and the later windows were then
// judged at a worse frequency than the earlier ones. Held still, it kept a
// frequency that the check's loops had already taken far off.
constexpr unsigned kHypotheses = 12;
constexpr unsigned kRefineBase = 0x3F00;
constexpr unsigned kRefineWalk = 10;                      // two sixths back
constexpr std::int32_t kCheckFail = 6 * 1024;             // six unconfirmed closes at the unheld charge

struct Schedule {
  unsigned fast, search_start, window, settle, search_end, check_start, check_end, gear_down, lock_end, timing_start,
      wide_end, medium_end, restart, refine_end;
  bool refines;
  std::int64_t mean_share;   // 2^20 / (16 (window - settle))

  // noise 0 is a clean carrier, 1 a noisy and 2 a very noisy one
  Schedule(unsigned scale, unsigned noise)
      : fast(32 * scale),
        search_start(48 * scale),
        window((noise == 0 ? 12 : noise == 1 ? 48 : 32) * scale),
        settle((noise == 0 ? 4 : noise == 1 ? 16 : 11) * scale),
        search_end(search_start + kHypotheses * window),
        check_start(search_end + 12),
        check_end(search_end + window),
        gear_down(search_end + 48 * scale),
        lock_end(gear_down + (noise == 0 ? 0 : 48) * scale),
        timing_start(lock_end + 64),
        wide_end(lock_end + 768),
        medium_end(lock_end + 1536),
        restart(64 * scale),
        refine_end(kRefineBase + 3 * window),
        refines(noise == 0 && scale >= 3),
        mean_share((1 << 20) / (16 * (window - settle))) {}
};

constexpr unsigned kLockCountMax = kCorrelativeLockCountMax;
constexpr std::int32_t kSixth = 715827883;   // 2^32 / 6
constexpr std::int32_t kUnheldResidual = 128;
constexpr std::int32_t kOffsetWait = 64 << 8;
constexpr unsigned kSettled = kCorrelativeDelay + 8;   // symbols after the hand-over
constexpr std::int32_t kOffsetWaitNoisy = 16 << 8;
constexpr std::int64_t kPowerBias = 16;
constexpr std::int32_t kSlowMissStart = 116 << 8;
constexpr std::uint32_t kSlowMissPass = 100 << 8;
constexpr std::uint32_t kSlowMissHold = 108 << 8;
constexpr std::int64_t kRootScale[4] = {64, 91, 111, 128};   // 64 sqrt(scale)
// The search waits while the mean normalized discriminator output is above
// 64, about 60 kHz at 0.5 Mb/s, or above 16 with noise
bool waits(const MultihCorrelativeState& s) {
  const bool noisy = 16 * s.spread > s.envelope;
  return magnitude(s.offset_level) >= (noisy ? kOffsetWaitNoisy : kOffsetWait);
}

// Envelope risen above four times a settled floor
bool arrived(std::uint32_t envelope, std::uint32_t floor) { return floor != 0 && envelope > 4 * floor; }

int increment(bool parity, int code) { return MultihDemodulator::increment(parity, code); }

double pulse_from_start(double t) { return rc3_phase_pulse(t - 1.5); }


}  // namespace

MultihCorrelativeState MultihCorrelativeState::acquisition() {
  MultihCorrelativeState s;
  s.amplitude = kAmplitudeStart;
  s.power = kPowerStart;
  s.lock_level = kLockStart;
  return s;
}

bool MultihCorrelativeOptions::valid() const {
  return (main_states == kCorrelativeStates || main_states == kReducedStates) &&
         (correlation_bits == 11 || correlation_bits == 8);
}

// With 16 states, words 44 to 59 hold survivor bits 19:0 and the metrics,
// and words 60 to 75 survivor bits 21:20
MultihContext MultihCorrelativeState::pack(int main_states) const {
  MultihContext c{};
  const std::uint64_t m24 = (1ull << 24) - 1;
  const std::uint64_t m17 = (1ull << 17) - 1;
  c[0] = phase;
  c[1] = frequency;
  c[2] = timing;
  c[3] = timing_integral;
  for (int k = 0; k < 2 * kCorrelativePatterns; k++) c[4 + k] = static_cast<std::uint64_t>(accumulator[k]) & m24;
  c[36] = ((static_cast<std::uint64_t>(previous_i) & m17) << 17) | (static_cast<std::uint64_t>(previous_q) & m17);
  c[37] = ((static_cast<std::uint64_t>(previous2_i) & m17) << 17) | (static_cast<std::uint64_t>(previous2_q) & m17);
  c[38] = amplitude & m24;
  c[39] = (power & ((1u << 20) - 1)) | static_cast<std::uint64_t>(floor & 0xFFFF) << 20;
  c[40] = static_cast<std::uint64_t>(lock_level) & m24;
  c[41] = (event ? 1u : 0u) | (parity ? 2u : 0u) | (locked ? 4u : 0u) | ((pending & 15u) << 3) |
          (phase_class ? 128u : 0u) | ((walk & 15u) << 8) | ((search_best & 15u) << 12) |
          (static_cast<std::uint64_t>(lock_count & 16383u) << 17);
  c[42] = (static_cast<std::uint64_t>(residual) & 0xFFFFFF) | (static_cast<std::uint64_t>(residual_sum) & 0x3FFFF) >> 6 << 24;
  c[43] = (static_cast<std::uint64_t>(residual_least) & 0xFFFFFF) | (static_cast<std::uint64_t>(residual_sum) & 0x3F) << 24;
  if (acquiring()) {
    for (int k = 0; k < kDifferentialStates; k++) {
      c[44 + k] = (difference_survivor[k] & kSurvivorMask) |
                  static_cast<std::uint64_t>(difference_metric[k] & kMetricMask) << 20;
    }
  } else {
    for (int k = 0; k < main_states; k++) {
      c[44 + k] = (survivor[k] & kSurvivorMask) | static_cast<std::uint64_t>(metric[k] & kMetricMask) << 20;
    }
    if (main_states == kReducedStates) {
      for (int k = 0; k < kReducedStates; k++) c[60 + k] = (survivor[k] & kReducedSurvivorMask) >> 20;
    }
  }
  const std::uint64_t m12 = (1u << 12) - 1;
  c[108] = (static_cast<std::uint64_t>(held_quadrature[0]) & m12) | (static_cast<std::uint64_t>(held_quadrature[1]) & m12) << 12 |
           static_cast<std::uint64_t>(held_phase & 31) << 24 | static_cast<std::uint64_t>(held_symbol & 3) << 29 |
           static_cast<std::uint64_t>(held_valid ? 1 : 0) << 31;
  c[109] = (static_cast<std::uint64_t>(held_quadrature[2]) & m12) | (static_cast<std::uint64_t>(held_quadrature[3]) & m12) << 12;
  const std::uint64_t m9 = (1u << 9) - 1;
  c[126] = (presence & m9) | (present ? 1ull : 0) << 9 | static_cast<std::uint64_t>(miss & m9) << 10 |
           (good ? 1ull : 0) << 19 | static_cast<std::uint64_t>(poor & 1023u) << 20 |
           static_cast<std::uint64_t>(noise & 3u) << 30;
  c[127] = (envelope & 0x3FFFF) | static_cast<std::uint64_t>(spread & 0x3FFFF) << 18;
  for (int k = 0; k < kCorrelativePatterns; k++) {
    c[110 + k] = (static_cast<std::uint64_t>(previous_correlation[2 * k]) & m9) |
                 (static_cast<std::uint64_t>(previous_correlation[2 * k + 1]) & m9) << 9;
  }
  c[110] |= (static_cast<std::uint64_t>(offset_level) & 0xFFFFFF) >> 12 << 18;
  c[112] |= (static_cast<std::uint64_t>(deferred_quadrature) & m12) << 18 |
            (static_cast<std::uint64_t>(deferred_slope) & 7) << 30 | (deferred_valid ? 1ull : 0) << 33;
  c[113] |= static_cast<std::uint64_t>(slow_miss & 0xFFFF) << 18;
  c[111] |= (static_cast<std::uint64_t>(offset_level) & 0xFFF) << 18;
  return c;
}

MultihCorrelativeState MultihCorrelativeState::unpack(const MultihContext& c, int main_states) {
  MultihCorrelativeState s;
  s.phase = static_cast<std::uint32_t>(c[0]);
  s.frequency = static_cast<std::uint32_t>(c[1]);
  s.timing = static_cast<std::uint32_t>(c[2]);
  s.timing_integral = static_cast<std::uint32_t>(c[3]);
  for (int k = 0; k < 2 * kCorrelativePatterns; k++) {
    s.accumulator[k] = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[4 + k]), 24));
  }
  s.previous_i = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[36] >> 17), 17));
  s.previous_q = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[36]), 17));
  s.previous2_i = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[37] >> 17), 17));
  s.previous2_q = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[37]), 17));
  s.amplitude = static_cast<std::uint32_t>(c[38] & ((1u << 24) - 1));
  s.power = static_cast<std::uint32_t>(c[39] & ((1u << 20) - 1));
  s.floor = static_cast<std::uint32_t>((c[39] >> 20) & 0xFFFF);
  s.lock_level = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[40]), 24));
  s.event = c[41] & 1;
  s.parity = (c[41] >> 1) & 1;
  s.locked = (c[41] >> 2) & 1;
  s.pending = (c[41] >> 3) & 15;
  s.phase_class = (c[41] >> 7) & 1;
  s.walk = (c[41] >> 8) & 15;
  s.search_best = (c[41] >> 12) & 15;
  s.lock_count = (c[41] >> 17) & 16383;
  s.presence = c[126] & 511;
  s.present = (c[126] >> 9) & 1;
  s.miss = (c[126] >> 10) & 511;
  s.good = (c[126] >> 19) & 1;
  s.poor = (c[126] >> 20) & 1023;
  s.noise = (c[126] >> 30) & 3;
  s.envelope = c[127] & 0x3FFFF;
  s.spread = (c[127] >> 18) & 0x3FFFF;
  s.residual = static_cast<std::int32_t>(c[42] & 0xFFFFFF);
  s.residual_least = static_cast<std::int32_t>(c[43] & 0xFFFFFF);
  s.residual_sum = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>((c[42] >> 24 << 6) | ((c[43] >> 24) & 0x3F)), 18));
  if (s.acquiring()) {
    for (int k = 0; k < kDifferentialStates; k++) {
      s.difference_survivor[k] = static_cast<std::uint32_t>(c[44 + k] & kSurvivorMask);
      s.difference_metric[k] = static_cast<std::uint32_t>((c[44 + k] >> 20) & kMetricMask);
    }
  } else {
    for (int k = 0; k < main_states; k++) {
      s.survivor[k] = static_cast<std::uint32_t>(c[44 + k] & kSurvivorMask);
      s.metric[k] = static_cast<std::uint32_t>((c[44 + k] >> 20) & kMetricMask);
    }
    if (main_states == kReducedStates) {
      for (int k = 0; k < kReducedStates; k++) s.survivor[k] |= static_cast<std::uint32_t>(c[60 + k] & 3) << 20;
    }
  }
  s.held_quadrature[0] = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[108]), 12));
  s.held_quadrature[1] = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[108] >> 12), 12));
  s.held_quadrature[2] = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[109]), 12));
  s.held_quadrature[3] = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[109] >> 12), 12));
  s.held_phase = (c[108] >> 24) & 31;
  s.held_symbol = (c[108] >> 29) & 3;
  s.held_valid = (c[108] >> 31) & 1;
  for (int k = 0; k < kCorrelativePatterns; k++) {
    s.previous_correlation[2 * k] = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[110 + k]), 9));
    s.previous_correlation[2 * k + 1] = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[110 + k] >> 9), 9));
  }
  s.offset_level = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(((c[110] >> 18) & 0xFFF) << 12 | ((c[111] >> 18) & 0xFFF)), 24));
  s.deferred_quadrature = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[112] >> 18), 12));
  s.deferred_slope = static_cast<int>(wrap(static_cast<std::int64_t>(c[112] >> 30), 3));
  s.deferred_valid = (c[112] >> 33) & 1;
  s.slow_miss = (c[113] >> 18) & 0xFFFF;
  return s;
}

bool MultihCorrelativeState::acquiring() const { return !locked; }

// Bin b of symbol n lies (b + 1/2) / 64 symbols after the pulse centre of
// symbol n - 1, which is 1/2 + (b + 1/2) / 64 symbols after the pulse start of
// symbol n. Symbol n - 2 has then added all but 0.014 of its half turn and
// symbol n + 1 less than 0.014, which the reference leaves out.
const std::array<std::int32_t, 2 * 8 * kMultihBins * 2>& MultihCorrelativeDemodulator::reference_table() {
  static const std::array<std::int32_t, 2 * 8 * kMultihBins * 2> table = [] {
    std::array<std::int32_t, 2 * 8 * kMultihBins * 2> t{};
    for (int h = 0; h < 2; h++) {
      const double index_now = (h ? 5.0 : 4.0) / 16.0;
      const double index_before = (h ? 4.0 : 5.0) / 16.0;
      for (int k = 0; k < 8; k++) {
        const int now = 2 * (2 + (k >> 2)) - 3;
        const int before = 2 * (k & 3) - 3;
        for (int b = 0; b < kMultihBins; b++) {
          const double time = 0.5 + (b + 0.5) / kMultihBins;
          const double phase = 2.0 * kPi *
                               (index_before * before * pulse_from_start(time + 1.0) +
                                index_now * now * pulse_from_start(time));
          const int at = ((h * 8 + k) * kMultihBins + b) * 2;
          t[at] = static_cast<std::int32_t>(std::lround(65535.0 * std::cos(phase)));
          t[at + 1] = static_cast<std::int32_t>(std::lround(65535.0 * std::sin(phase)));
        }
      }
    }
    return t;
  }();
  return table;
}

bool MultihCorrelativeDemodulator::metric_greater(std::uint32_t a, std::uint32_t b) {
  const std::uint32_t d = (a - b) & kMetricMask;
  return d != 0 && !((d >> 15) & 1);
}

MultihCorrelativeDemodulator::MultihCorrelativeDemodulator(const MultihCorrelativeOptions& options)
    : options_(options), state_(MultihCorrelativeState::acquisition()) {
  if (!options_.valid()) throw std::invalid_argument("MultihCorrelativeOptions: 64 or 16 states, 11 or 8 bits");
}

void MultihCorrelativeDemodulator::begin(const MultihDescriptor& descriptor, const MultihContext& context) {
  descriptor_ = descriptor;
  gains_ = MultihLoopGains::decode(descriptor.loop);
  acquisition_frequency_ = (descriptor.loop >> 25) & 31;
  scale_ = 1 + ((descriptor.loop >> 30) & 3);
  state_ = descriptor.ctx_valid ? MultihCorrelativeState::unpack(context, options_.main_states)
                                : MultihCorrelativeState::acquisition();
  sample_ = 0;
  finalizer_.begin();

  // The record flag waits until the main trellis released its first
  // decisions before the block began, so a flagged record never holds the
  // hand-over's zeros and unsettled decisions
  const Schedule plan(scale_, state_.noise);
  settled_ = state_.locked && state_.lock_count >= plan.lock_end + kSettled;
}

// The first bit of a symbol lies a quarter symbol before its pulse centre,
// which is the boundary that closed it, age boundaries before the last one,
// so the finalizer's constant is 1
void MultihCorrelativeDemodulator::emit_symbol(unsigned code, unsigned age) {
  finalizer_.emit((code >> 1) & 1, age, sample_, state_.timing);
  finalizer_.emit(code & 1, age, sample_, state_.timing);
}

namespace {

// Four-way choice of the engine: the right input of each pair wins only when
// strictly ahead
template <typename Greater>
int four_way(const std::array<std::uint32_t, 4>& value, Greater greater) {
  const int left = greater(value[1], value[0]) ? 1 : 0;
  const int right = greater(value[3], value[2]) ? 3 : 2;
  return greater(value[right], value[left]) ? right : left;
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

using Projection = std::array<std::array<std::int32_t, 16>, kCorrelativePatterns>;

// Normalized to 11 bits the projections have 12, to 8 bits they have 9.
// The 8-bit correlations sit at a quarter of the 11-bit level (64 to 128 for
// the decided pattern) and saturate sooner, and both roundings go to nearest,
// because a truncated projection and its negation differ by a whole step
// there, which left an error floor near 1e-5.
Projection project(const std::array<std::int32_t, 2 * kCorrelativePatterns>& z, int shift, int bits) {
  Projection projection{};
  const bool narrow = bits == 8;
  const int drop = narrow ? shift + 2 : shift;
  const std::int64_t half = narrow ? 1ll << (drop - 1) : 0;
  const std::int32_t round = narrow ? 32 : 0;
  for (int p = 0; p < kCorrelativePatterns; p++) {
    const std::int32_t zi = saturate((z[2 * p] + half) >> drop, bits);
    const std::int32_t zq = saturate((z[2 * p + 1] + half) >> drop, bits);
    for (int j = 0; j < 16; j++) {
      projection[p][j] = (zi * MultihDemodulator::direction(j) + zq * MultihDemodulator::direction(j - 8) + round) >> 6;
    }
  }
  return projection;
}

// Re(z exp(-j m pi / 16)) of pattern 4 code(n-1) + code(n)
std::int32_t branch(const Projection& projection, int pattern, int m) {
  const std::int32_t p = projection[pattern][m & 15];
  return (m & 16) ? -p : p;
}

bool signed_greater(std::uint32_t a, std::uint32_t b) {
  return static_cast<std::int32_t>(a) > static_cast<std::int32_t>(b);
}

}  // namespace

int MultihCorrelativeDemodulator::best_main() const {
  if (!options_.reduced()) return best_of(state_.metric);
  std::array<std::uint32_t, kReducedStates> metric{};
  std::copy_n(state_.metric.begin(), kReducedStates, metric.begin());
  return best_of(metric);
}

void MultihCorrelativeDemodulator::event(std::int32_t& phase_step, std::int32_t& timing_step) {
  MultihCorrelativeState& s = state_;
  events_++;

  // A lock whose closes with the carrier present failed the quality test
  // restart times more often than they passed it, counted from the last
  // close without the carrier, starts the acquisition again in this close.
  // The failing close can't restart itself, because its test needs its own
  // envelope and its pattern's size. The restart keeps the frequency word
  // and runs this close as the one before the timing search. Another pass of
  // the discriminator loop would only trade the word for the data's phase
  // walk over 48 symbols, which is what sent most of these locks wrong.
  if (s.locked && s.poor >= Schedule(scale_, s.noise).restart) {
    drop_lock();
    s.lock_count = Schedule(scale_, 0).search_start - 1;
  }

  const int shift = std::max(0, msb(s.amplitude) - 8);
  const bool parity = s.parity;
  // Noise is judged once, at the search start, from the envelope spread.
  // Above 1/16 of its mean is noisy, and above 0.31 of it once multiplied by
  // the square root of the scale is very noisy (below about 11 dB). Short
  // windows pick wrong timings at 14 dB, but a clean carrier must lock within
  // 13 blocks at 0.5 Mb/s and one at 6 dB within 30.
  if (!s.locked && s.lock_count == Schedule(scale_, 0).search_start) {
    const std::int64_t scaled = (static_cast<std::int64_t>(s.spread) * kRootScale[(scale_ - 1) & 3]) >> 6;
    s.noise = 16 * s.spread <= s.envelope ? 0 : 256 * scaled > 80 * static_cast<std::int64_t>(s.envelope) ? 2 : 1;
  }
  if (!s.locked && s.lock_count == Schedule(scale_, 0).fast) s.floor = std::clamp<std::uint32_t>(s.envelope, 1, 0xFFFF);
  const Schedule plan(scale_, s.noise);
  const bool tracking = s.locked;
  const bool differential = !tracking && s.lock_count >= plan.search_start;
  const bool refining = differential && s.lock_count >= kRefineBase;
  const bool searching = (differential && s.lock_count < plan.search_end) || refining;
  const bool checking = differential && plan.refines && s.lock_count >= plan.check_start && s.lock_count < plan.check_end;
  bool check_failed = false;
  // First main step after the hand-over or a gap, before any held value
  const bool fresh = tracking && !s.held_valid;
  const Projection projection = project(s.accumulator, shift, options_.correlation_bits);
  const bool reduced = options_.reduced();
  const auto& z = s.accumulator;

  // Loop errors. The newest symbol of the best state has seen only the start
  // of its pulse, and a decision that weak takes up a phase offset instead of
  // reporting it. So the error is that of the last interval, read from the
  // branches held at the last close, once the best state confirms which of
  // them it came through.
  // With 16 states the state is the phase that a(n-1) reached, and a(n-1)
  // comes from the survivor.
  const int best = best_main();
  const bool state_class = s.phase_class != !parity;
  const int previous = reduced ? static_cast<int>(s.survivor[best] & 3) : best >> 4;
  const int best_phase = reduced ? (2 * best + (state_class ? 1 : 0) - increment(!parity, previous)) & 31
                                 : 2 * (best & 15) + (s.phase_class ? 1 : 0);
  const int older = static_cast<int>((reduced ? s.survivor[best] >> 2 : s.survivor[best]) & 3);
  const int entry_phase = (best_phase - increment(parity, older)) & 31;
  const bool confirmed = s.held_valid && s.pending > 1 && static_cast<unsigned>(entry_phase) == s.held_phase &&
                         static_cast<unsigned>(older) == s.held_symbol;
  // Quadratures of 8-bit correlations are shifted back to the 11-bit level,
  // so the loop codes stay those of the 64-state detector
  const int error_shift = options_.correlation_bits == 8 ? 2 : 0;
  const std::int32_t quadrature = confirmed ? s.held_quadrature[previous] * (1 << error_shift) : 0;
  // Without a carrier the loops coast, so a fade leaves the lock in place
  const bool steer = tracking && s.present;
  std::int32_t phase_error = steer ? quadrature : 0;
  // A clean carrier's timing loop starts as soon as its lock passes the
  // quality test, mostly 24 to 40 closes after the hand-over, because a
  // bit-clock error of 1,000 ppm moved the timing by 0.064 symbol over the
  // 64-symbol hold. A lock that has not passed is held still, as a wrong one
  // steered from there ran its timing and integrator away and kept the flag
  // with wrong bits. The start also waits, as the flag does, for the first
  // decisions that a flagged record may hold.
  const bool timing_on =
      s.lock_count >= plan.timing_start || (s.noise == 0 && s.good && s.lock_count >= plan.lock_end + kSettled);
  std::int32_t timing_error = steer && timing_on ? (older + previous - 3) * quadrature : 0;
  std::int32_t frequency_error = 0;

  // Branches leaving the best state
  int pattern = 0;
  if (tracking) {
    std::array<std::uint32_t, 4> value{};
    for (int c = 0; c < 4; c++) value[c] = static_cast<std::uint32_t>(branch(projection, 4 * previous + c, best_phase));
    const int decided = four_way(value, signed_greater);
    pattern = 4 * previous + decided;
    for (int c = 0; c < 4; c++) s.held_quadrature[c] = branch(projection, 4 * previous + c, best_phase + 8);
    s.held_phase = static_cast<unsigned>(best_phase);
    s.held_symbol = static_cast<unsigned>(previous);
    s.held_valid = true;
  }

  // Differential trellis. The correlation of a pair against that of the pair
  // before, turned by the phase that a(n-2) added in between, needs no
  // carrier phase, so its branches decide the symbols while the phase loop
  // is still open. The correlations are scaled to a level of 256 by a
  // reciprocal of the amplitude, because a power-of-two scale would step the
  // loop gain by four. The reciprocal multiplies the main trellis's 11-bit
  // normalization, which already holds the amplitude's power of two, so the
  // engine needs neither a 30-bit product nor a second variable shift.
  const int top = std::max(4, msb(s.amplitude));
  const std::int32_t reciprocal = (1024 / std::max<std::int32_t>(16, static_cast<std::int32_t>(s.amplitude >> (top - 4))) + 1) >> 1;
  // The power-of-two option takes the main normalization's shift instead,
  // for a level of 128 to 256, so the differential loop gain steps by up to
  // four with the amplitude.
  std::array<std::int32_t, 2 * kCorrelativePatterns> scaled{};
  for (int k = 0; k < 2 * kCorrelativePatterns; k++) {
    scaled[k] = options_.power_of_two_scaling ? saturate(z[k] >> (shift + 1), 10)
                                              : saturate((saturate(z[k] >> shift, 11) * reciprocal) >> 5, 10);
  }
  const int difference_best = best_of(s.difference_metric);
  // The release reads the survivor of the last completed step, as the main
  // trellis does, so the engine has it when the close begins
  const std::uint32_t release_survivor = s.difference_survivor[difference_best];
  if (differential) {
    std::array<std::int32_t, 2 * kCorrelativePatterns> turned{};
    for (int q = 0; q < kCorrelativePatterns; q++) {
      const int m = increment(parity, q >> 2);
      const std::int32_t yi = s.previous_correlation[2 * q];
      const std::int32_t yq = s.previous_correlation[2 * q + 1];
      turned[2 * q] = (yi * MultihDemodulator::direction(m) - yq * MultihDemodulator::direction(m - 8)) >> 6;
      turned[2 * q + 1] = (yi * MultihDemodulator::direction(m - 8) + yq * MultihDemodulator::direction(m)) >> 6;
    }
    std::array<std::uint32_t, kDifferentialStates> next_metric{};
    std::array<std::uint32_t, kDifferentialStates> next_survivor{};
    for (int p = 0; p < kDifferentialStates; p++) {
      std::array<std::uint32_t, 4> candidate{};
      for (int c = 0; c < 4; c++) {
        const int q = 4 * c + (p >> 2);
        const std::int32_t real = (scaled[2 * p] * turned[2 * q] + scaled[2 * p + 1] * turned[2 * q + 1]) >> 6;
        candidate[c] = (s.difference_metric[q] + static_cast<std::uint32_t>(real)) & kMetricMask;
      }
      const int take = four_way(candidate, metric_greater);
      next_metric[p] = candidate[take];
      next_survivor[p] = ((s.difference_survivor[4 * take + (p >> 2)] << 2) | static_cast<std::uint32_t>(take)) & kSurvivorMask;
    }

    // Loop errors, as in the main trellis: the quadratures of the four pairs
    // that continue the best state are held, and the one that the next best
    // state confirms is the phase turned in one symbol. Its product with
    // a(n) - a(n-2) is the timing error. The best state and its survivor are
    // those of the last completed step, not of this close's own, so that the
    // engine knows every loop error when the close begins.
    const int decided = best_of(next_metric);
    const int before = difference_best;
    const int oldest = static_cast<int>(s.difference_survivor[before] & 3);
    const bool held = s.held_valid && (before >> 2) == static_cast<int>(s.held_phase & 3) &&
                      oldest == static_cast<int>(s.held_phase >> 2);
    const std::int32_t imaginary = held ? s.held_quadrature[before & 3] : 0;
    close_trace_.close_held = held;
    close_trace_.close_quadrature = imaginary;

    // The newest symbol of that best state has seen only half of its pulse,
    // and from about 0.17 rad a symbol it picks a quadrature of the wrong
    // sign. So we defer each error by one close and apply it only when the
    // next best state confirms both symbols that picked it.
    const bool verified = held && s.deferred_valid;
    const std::int32_t error = verified ? s.deferred_quadrature : 0;
    if (searching || s.walk == 0) frequency_error = error;
    if (!searching && s.walk == 0) timing_error = error * 64 * s.deferred_slope;
    s.deferred_quadrature = imaginary;
    s.deferred_slope = (before & 3) - oldest;
    s.deferred_valid = held;

    // Search residual: the spread of the confirmed error over the window, so
    // a steady frequency offset does not count, and a fixed charge for a
    // close without one. The refinement's windows count every close. Its
    // first window, hypothesis 6, holds the walk and counts none.
    const unsigned window = refining ? plan.window / 2 : plan.window;
    const unsigned offset = refining ? s.lock_count - kRefineBase : s.lock_count - plan.search_start;
    const unsigned place = offset % window;
    const unsigned hypothesis = (refining ? 6 : 0) + offset / window;
    const bool counted = refining ? hypothesis > 6 : place >= plan.settle;
    if (searching && counted) {
      const std::int32_t square = verified ? (error * error) >> 4 : (kUnheldResidual * kUnheldResidual) >> 4;
      s.residual = std::min<std::int32_t>(s.residual + square, (1 << 24) - 1);
      s.residual_sum = saturate(static_cast<std::int64_t>(s.residual_sum) + error, 18);
    }

    // Check of the landing: the unheld charge for every unconfirmed close.
    // With six or more the walk to the refinement's first timing starts at
    // the next close.
    if (checking) {
      if (!verified) s.residual = std::min<std::int32_t>(s.residual + (kUnheldResidual * kUnheldResidual >> 4), (1 << 24) - 1);
      if (s.lock_count + 1 == plan.check_end) {
        check_failed = s.residual >= kCheckFail;
        s.residual = 0;
      }
    }

    for (int c = 0; c < 4; c++) {
      const int next = 4 * (before & 3) + c;
      s.held_quadrature[c] =
          saturate((scaled[2 * next + 1] * turned[2 * before] - scaled[2 * next] * turned[2 * before + 1]) >> 6, 12);
    }
    s.held_phase = static_cast<unsigned>(before);
    s.held_valid = true;
    pattern = decided;
    s.difference_metric = next_metric;
    s.difference_survivor = next_survivor;

    // Window end: keep the least residual, then step the timing a sixth on.
    // After the last window the timing is back where the search began and
    // walks on to the best timing. The refinement's windows are numbered 7
    // to 11, so the walk after them is found the same way.
    if (searching && counted && place == window - 1) {
      const std::int64_t sum = s.residual_sum;
      s.residual = std::max<std::int32_t>(0, s.residual - static_cast<std::int32_t>((sum * sum * plan.mean_share) >> 20));
      close_trace_.window = static_cast<int>(hypothesis);
      close_trace_.window_residual = s.residual;
      close_trace_.window_sum = s.residual_sum;
      if (hypothesis == (refining ? 7u : 0u) || s.residual < s.residual_least) {
        s.residual_least = s.residual;
        s.search_best = hypothesis;
      }
      s.residual = 0;
      s.residual_sum = 0;
      s.walk = hypothesis + 1 == kHypotheses ? s.search_best + 1 : 1;
    }
  } else if (!tracking) {
    std::int32_t largest = -1;
    for (int p = 0; p < kCorrelativePatterns; p++) {
      const std::int32_t size = magnitude(z[2 * p]) + magnitude(z[2 * p + 1]);
      if (size > largest) {
        largest = size;
        pattern = p;
      }
    }
  }
  for (int k = 0; k < 2 * kCorrelativePatterns; k++) s.previous_correlation[k] = saturate(scaled[k] >> 1, 9);

  const std::int64_t raw = static_cast<std::int64_t>(magnitude(z[2 * pattern])) + magnitude(z[2 * pattern + 1]);
  const int amplitude_shift = s.lock_count < plan.fast ? 2 : 5;
  s.amplitude = static_cast<std::uint32_t>(
      (static_cast<std::int64_t>(s.amplitude) + ((raw - static_cast<std::int64_t>(s.amplitude)) >> amplitude_shift)) &
      ((1 << 24) - 1));

  // Carrier presence. A symbol votes for a carrier when its decided
  // correlation per sample stands above the sample power by more than
  // 3/8 + 3/2 rate / 2^32 (1/2 at 0.5 Mb/s, 3/4 at 1.5 Mb/s), because noise
  // alone gives a ratio that falls with the square root of the samples per
  // symbol. The power runs about 15.5 below the mean sample magnitude,
  // because its steps of 1/32 truncate, so the vote adds 16 back. Without it
  // noise of 16 LSB rms a rail passed the bar in most symbols.
  const std::int64_t carrier = 16 * raw * static_cast<std::int64_t>(descriptor_.rate >> 15);
  const std::int64_t level = static_cast<std::int64_t>(s.power) + kPowerBias;
  const bool vote = carrier > level * (6 * (1ll << 17) + 24 * static_cast<std::int64_t>(descriptor_.rate >> 15));
  s.presence = static_cast<unsigned>(static_cast<int>(s.presence) + (((vote ? 256 : 0) - static_cast<int>(s.presence)) >> 4)) & 511;
  s.present = s.present ? s.presence >= 96 : s.presence >= 160;

  // Decision quality. The share of closes that the best path does not
  // confirm (miss, 0 to 256) must stay below 12/256 plus three times the
  // spread of the envelope above 1/32 of its mean. A clean carrier keeps
  // the spread near 1/100 whether its lock is right or wrong, so there a
  // wrong timing, index or phase path (a fifth or more unconfirmed) never
  // shows the flag, while noise raises both the misses and the spread.
  // That bar passes nearly everything at 6 dB, where a right lock leaves
  // about 40% of its closes unconfirmed and a false one 45 to 52%. So a very
  // noisy carrier also needs the miss over about 512 closes (slow_miss, 116
  // at the hand-over) at 100 or below to set the flag and 108 to keep it.
  // A right lock meets that from about 7 dB. The slow test also applies
  // whenever the spread reads very noisy now, because a class judged on the
  // noise ahead of a late 6 dB carrier stays noisy and let its false lock
  // through. The restart still follows the fast test alone, and the slow
  // miss coasts without a carrier, so a fade does not raise it.
  if (tracking) {
    s.miss = static_cast<unsigned>(static_cast<int>(s.miss) + (((confirmed ? 0 : 256) - static_cast<int>(s.miss)) >> 5)) & 511;
    const std::int64_t mean = s.envelope;
    const std::int64_t allowed = 768 * std::max<std::int64_t>(0, static_cast<std::int64_t>(s.spread) - (mean >> 5));
    const std::int64_t missed = static_cast<std::int64_t>(s.miss) * mean;
    const bool pass = missed <= 12 * mean + allowed;
    const bool hold = missed <= 32 * mean + allowed;
    const std::int32_t target = confirmed ? 0 : 0xFFFF;
    if (steer) {
      s.slow_miss = static_cast<std::uint32_t>(static_cast<std::int32_t>(s.slow_miss) +
                                               ((target - static_cast<std::int32_t>(s.slow_miss)) >> 9));
    }
    const std::int64_t spread_now = (static_cast<std::int64_t>(s.spread) * kRootScale[(scale_ - 1) & 3]) >> 6;
    const bool very_noisy = s.noise == 2 || 256 * spread_now > 80 * mean;
    const bool slow_pass = !very_noisy || s.slow_miss <= kSlowMissPass;
    const bool slow_hold = !very_noisy || s.slow_miss <= kSlowMissHold;
    s.good = s.good ? hold && slow_hold : pass && slow_pass;
    // A close that passes takes one off the count of failed closes rather
    // than clearing it. A wrong lock 1.2 kHz off at 0.5 Mb/s kept its miss
    // between 28 and 70 and dipped below the bar for two to four closes
    // twice, and each dip cleared a run of about 60, which put its restart
    // 100 symbols later. The count never passes restart in lock, because
    // the close after the one that reaches it restarts.
    s.poor = !s.present ? 0 : !hold ? std::min(s.poor + 1, 1023u) : s.poor - (s.poor > 0 ? 1 : 0);
  } else {
    s.miss = 32;
    s.slow_miss = kSlowMissStart;
    s.good = false;
    s.poor = 0;
  }

  // Release. Before the differential trellis runs, zeros hold the bit count.
  if (s.pending == kCorrelativeDelay) {
    const unsigned code = tracking       ? (s.survivor[best] >> (2 * kCorrelativeDelay - (reduced ? 2 : 4))) & 3
                          : differential ? (release_survivor >> (2 * kCorrelativeDelay - 6)) & 3
                                         : 0;
    emit_symbol(code, kCorrelativeDelay);
  } else {
    s.pending++;
  }

  // Main add-compare-select: symbol n - 1 adds its phase, symbol n enters the state
  const bool next_class = s.phase_class != !parity;
  if (tracking && reduced) {
    // Reduced-state step: next phase j takes symbol a(n) = c from phase
    // j - step(c), whose survivor gives a(n-1) and so the pair's branch. The
    // first step after a restart has no a(n-1) in its survivors, so each
    // candidate takes the best of the four, as the 64-state trellis would.
    const bool class_after = next_class != parity;
    std::array<std::uint32_t, kCorrelativeStates> next_metric{};
    std::array<std::uint32_t, kCorrelativeStates> next_survivor{};
    for (int next = 0; next < kReducedStates; next++) {
      std::array<std::uint32_t, 4> candidate{};
      std::array<int, 4> from{};
      std::array<std::uint32_t, 4> history{};
      for (int c = 0; c < 4; c++) {
        const int phase = (2 * next + (class_after ? 1 : 0) - increment(parity, c)) & 31;
        from[c] = phase >> 1;
        history[c] = s.survivor[from[c]];
        int before = static_cast<int>(history[c] & 3);
        std::int32_t value = branch(projection, 4 * before + c, (phase - increment(!parity, before)) & 31);
        for (int b = 1; fresh && b < 4; b++) {
          const std::int32_t other = branch(projection, 4 * b + c, (phase - increment(!parity, b)) & 31);
          if (other > value) {
            value = other;
            before = b;
          }
        }
        if (fresh) history[c] = static_cast<std::uint32_t>(before);
        candidate[c] = (s.metric[from[c]] + static_cast<std::uint32_t>(value)) & kMetricMask;
      }
      const int take = four_way(candidate, metric_greater);
      next_metric[next] = candidate[take];
      next_survivor[next] = ((history[take] << 2) | static_cast<std::uint32_t>(take)) & kReducedSurvivorMask;
    }
    s.metric = next_metric;
    s.survivor = next_survivor;
  } else if (tracking) {
    std::array<std::uint32_t, kCorrelativeStates> next_metric{};
    std::array<std::uint32_t, kCorrelativeStates> next_survivor{};
    for (int next = 0; next < kCorrelativeStates; next++) {
      const int code = next >> 4;
      std::array<std::uint32_t, 4> candidate{};
      std::array<int, 4> from{};
      for (int c = 0; c < 4; c++) {
        const int from_phase = (2 * (next & 15) + (next_class ? 1 : 0) - increment(!parity, c)) & 31;
        from[c] = (from_phase >> 1) + 16 * c;
        candidate[c] = (s.metric[from[c]] + static_cast<std::uint32_t>(branch(projection, 4 * c + code, from_phase))) &
                       kMetricMask;
      }
      const int take = four_way(candidate, metric_greater);
      next_metric[next] = candidate[take];
      next_survivor[next] = ((s.survivor[from[take]] << 2) | static_cast<std::uint32_t>(take)) & kSurvivorMask;
    }
    s.metric = next_metric;
    s.survivor = next_survivor;
  }
  s.phase_class = next_class;
  s.parity = !parity;

  // The search waits while a large offset is left, so the fast frequency
  // loop pulls it in instead of a failed lock and a restart
  const bool waiting = !s.locked && s.lock_count + 1 == plan.search_start && waits(s);
  if (s.lock_count < kLockCountMax && !waiting) s.lock_count++;

  // Into the refinement after a failed check, whose walk is still running,
  // and back after it
  if (plan.refines && !s.locked && s.lock_count == plan.check_end + 1 && s.walk != 0) s.lock_count = kRefineBase;
  if (plan.refines && !s.locked && s.lock_count == plan.refine_end) s.lock_count = plan.check_end + 1;

  // Hand-over to the main trellis, which starts from equal metrics
  if (!s.locked && s.lock_count == plan.lock_end) {
    s.locked = true;
    s.difference_metric = {};
    s.difference_survivor = {};
    s.held_valid = false;
  }

  // Loop filters. Right after the hand-over the phase loop runs wider to
  // pull in what the frequency loops left.
  const unsigned wide = !tracking ? 0 : s.lock_count < plan.wide_end ? 2 : s.lock_count < plan.medium_end ? 1 : 0;
  // A clean carrier's timing codes both rise by 3 a stretch, so the loop
  // that starts from a zero integrator at the hand-over reaches a bit-rate
  // error of 1,000 ppm within the wide stretch, damped at about 0.5 instead
  // of 0.06. A noisy carrier keeps its codes, because at 6 dB the wider loop
  // left one more of the model test's 1.5 Mb/s bursts on a false lock.
  const unsigned timing_wide = s.noise == 0 ? 3 * wide : 0;
  // The differential frequency loop runs at its own gain during the search,
  // at half of it in the refinement and at twice it after them. The
  // hand-over residual matters more than the jitter of the higher gain,
  // because the main trellis locks falsely a few hundred hertz off. With
  // noise the last stretch runs at half the gain.
  const unsigned differential_code = acquisition_frequency_ == 0 ? 0
                                   : refining                      ? acquisition_frequency_ - 1
                                   : searching                     ? acquisition_frequency_
                                   : s.lock_count < plan.gear_down ? acquisition_frequency_ + 1
                                                                   : acquisition_frequency_ - 1;
  s.frequency += static_cast<std::uint32_t>(gain_term(frequency_error, differential_code));
  s.frequency += static_cast<std::uint32_t>(gain_term(phase_error, gains_.phase_integral ? gains_.phase_integral + 2 * wide : 0));
  phase_step = gain_term(phase_error, gains_.phase_proportional ? gains_.phase_proportional + 2 * wide : 0);
  // A very noisy carrier holds the timing integrator. Below about 11 dB the
  // decisions that pick the timing error's slope are wrong often enough to
  // bias it (at 6 dB and 1.5 Mb/s the integrator winds up into a slip within
  // 100 blocks), and the proportional path alone stays on the symbol.
  const bool integrate = tracking && s.noise != 2;
  // Timing integrator held within rate / 512 (about 2,000 ppm) with a clean
  // carrier and rate / 4,096 (244 ppm) with a noisy one. A noisy carrier's
  // narrow loop cannot hold a large rate error anyway, and with the wider
  // limit noise walked its integrator far enough that the 0.5 Mb/s
  // acquisition runs at 14 dB made 21,758 bit errors instead of none.
  const std::int64_t limit = static_cast<std::int64_t>(descriptor_.rate >> (s.noise == 0 ? 9 : 12));
  const unsigned integral_code = gains_.timing_integral ? gains_.timing_integral + timing_wide : 0;
  std::int64_t integral = static_cast<std::int64_t>(static_cast<std::int32_t>(s.timing_integral)) +
                          (integrate ? gain_term(timing_error, integral_code) : 0);
  if (integral > limit || integral < -limit) timing_limits_++;
  integral = std::max(-limit, std::min(limit, integral));
  s.timing_integral = static_cast<std::uint32_t>(integral);
  // A clean carrier steers its timing at four times the gain after the
  // search. The main trellis holds the hand-over timing until its own loop
  // starts, so the first flagged stamps carry it.
  const bool clean_tail = !tracking && s.noise == 0 && gains_.timing_proportional != 0;
  const unsigned proportional_code = gains_.timing_proportional ? gains_.timing_proportional + timing_wide : 0;
  timing_step = gain_term(timing_error, proportional_code + (clean_tail ? 2 : 0));
  if (s.walk > 0) {
    timing_step += kSixth;
    s.walk--;
  }
  if (check_failed) s.walk = kRefineWalk;
}

void MultihCorrelativeDemodulator::drop_lock() {
  MultihCorrelativeState& s = state_;
  s.locked = false;
  s.lock_count = 0;
  s.metric = {};
  s.survivor = {};
  s.difference_metric = {};
  s.difference_survivor = {};
  s.held_valid = false;
  s.residual = 0;
  s.residual_sum = 0;
  s.walk = 0;
  s.good = false;
  s.poor = 0;
}

void MultihCorrelativeDemodulator::step(std::uint64_t word) {
  MultihCorrelativeState& s = state_;
  const std::int64_t in_i = wrap(static_cast<std::int64_t>(word >> 20), 16);
  const std::int64_t in_q = wrap(static_cast<std::int64_t>(word >> 4), 16);

  // Derotation
  const auto& cos = MultihDemodulator::cos_table();
  const unsigned index = s.phase >> 22;
  const std::int64_t c = cos[index];
  const std::int64_t sn = cos[(index + 768) & 1023];
  const std::int32_t u_i = static_cast<std::int32_t>((in_i * c + in_q * sn) >> 16);
  const std::int32_t u_q = static_cast<std::int32_t>((in_q * c - in_i * sn) >> 16);

  // Symbol event
  std::int32_t phase_step = 0;
  std::int32_t timing_step = 0;
  const std::uint32_t frequency = s.frequency;
  const std::uint32_t timing_integral = s.timing_integral;
  const bool symbol = s.event;
  const std::uint32_t envelope_before = s.envelope;
  const std::uint32_t floor_before = s.floor;
  const std::uint32_t spread_before = s.spread;
  // The sample that opens a symbol takes the next index as it stood before
  // the event, also when the index test steps it
  const bool sample_index = symbol ? !s.parity : s.parity;
  // Envelope and its spread, one sample per symbol. The octagon magnitude
  // is within 4% of the true one, so a clean carrier shows almost no spread.
  close_trace_ = MultihCorrelativeTrace{};
  if (symbol) {
    close_trace_.close = true;
    const std::int32_t larger = std::max(magnitude(u_i), magnitude(u_q));
    const std::int32_t smaller = std::min(magnitude(u_i), magnitude(u_q));
    const std::int32_t envelope = std::max(larger, ((larger + smaller) * 181) >> 8);
    const std::int32_t deviation = magnitude(envelope - static_cast<std::int32_t>(s.envelope));
    const int settle = !s.locked && s.lock_count < 32 * scale_ ? 2 : 4;
    s.envelope = static_cast<std::uint32_t>(static_cast<std::int32_t>(s.envelope) + ((envelope - static_cast<std::int32_t>(s.envelope)) >> settle)) & 0x3FFFF;
    s.spread = static_cast<std::uint32_t>(static_cast<std::int32_t>(s.spread) + ((deviation - static_cast<std::int32_t>(s.spread)) >> settle)) & 0x3FFFF;
    // Floor: the envelope at the end of the fast settle, then followed by
    // 1/1024 a symbol, so a 300 us fade or a slow change of level keeps the
    // lock. It has no fraction bits, so it rises by at least one a symbol,
    // and it stays at one or more. Zero marks a context that never settled
    // (a start in lock), which is not tested.
    if (s.floor != 0 && (s.locked || s.lock_count > 32 * scale_)) {
      const std::int32_t rise = static_cast<std::int32_t>(s.envelope) - static_cast<std::int32_t>(s.floor);
      const std::int32_t change = rise > 0 ? std::max(1, rise >> 10) : rise >> 10;
      s.floor = static_cast<std::uint32_t>(std::max(1, static_cast<std::int32_t>(s.floor) + change));
    }
    event(phase_step, timing_step);
  }
  trace_ = close_trace_;
  trace_.derotated_i = u_i;
  trace_.derotated_q = u_q;
  trace_.phase_step = phase_step;
  trace_.timing_step = timing_step;
  trace_.frequency_step = s.frequency - frequency;
  trace_.close_locked = s.locked;
  trace_.close_lock_count = s.lock_count;

  // Correlators: each reference and its conjugate share four products
  const auto& reference = reference_table();
  const unsigned bin = s.timing >> 26;
  const int h = sample_index ? 1 : 0;
  auto& acc = s.accumulator;
  for (int k = 0; k < 8; k++) {
    const int at = ((h * 8 + k) * kMultihBins + static_cast<int>(bin)) * 2;
    const std::int64_t rc = reference[static_cast<std::size_t>(at)];
    const std::int64_t rs = reference[static_cast<std::size_t>(at + 1)];
    const std::int64_t xc = u_i * rc;
    const std::int64_t yd = u_q * rs;
    const std::int64_t yc = u_q * rc;
    const std::int64_t xd = u_i * rs;
    const int plus = 4 * (k & 3) + 2 + (k >> 2);
    const int minus = 4 * (3 - (k & 3)) + 1 - (k >> 2);
    const std::int64_t product[4] = {(xc + yd) >> 16, (yc - xd) >> 16, (xc - yd) >> 16, (yc + xd) >> 16};
    for (int r = 0; r < 2; r++) {
      const int p = 2 * plus + r;
      const int q = 2 * minus + r;
      acc[p] = static_cast<std::int32_t>(wrap((symbol ? 0 : acc[p]) + product[r], 24));
      acc[q] = static_cast<std::int32_t>(wrap((symbol ? 0 : acc[q]) + product[2 + r], 24));
    }
  }

  // Frequency discriminator
  const std::int64_t cross = static_cast<std::int64_t>(s.previous_q) * s.previous2_i -
                             static_cast<std::int64_t>(s.previous_i) * s.previous2_q;
  const int power_shift = std::max(0, msb(s.power) - 6);
  const std::int32_t frequency_error = saturate(cross >> (2 * power_shift + 2), 12);
  trace_.frequency_error = frequency_error;
  const std::int64_t sum = static_cast<std::int64_t>(magnitude(u_i)) + magnitude(u_q);
  s.power = static_cast<std::uint32_t>(
      (static_cast<std::int64_t>(s.power) + ((sum - static_cast<std::int64_t>(s.power)) >> 5)) & ((1 << 20) - 1));
  s.previous2_i = s.previous_i;
  s.previous2_q = s.previous_q;
  s.previous_i = static_cast<std::int32_t>(wrap(u_i, 17));
  s.previous_q = static_cast<std::int32_t>(wrap(u_q, 17));

  // Loss of lock on the mean discriminator output. The data's own phase walk
  // moves this mean by about 48 (15 kHz) rms at 1.5 Mb/s, so lock is dropped
  // only above 240, and a loss starts the acquisition again.
  const std::int32_t drift = magnitude(s.lock_level);
  if (s.locked && drift >= (240 << 8)) {
    trace_.lost = true;
    drop_lock();
  }
  s.lock_level = static_cast<std::int32_t>(
      wrap(s.lock_level + (((static_cast<std::int64_t>(frequency_error) << 8) - s.lock_level) >> 10), 24));

  // Carrier arrival. A channel is often enabled before its carrier comes up,
  // and an acquisition that started on noise spends its search there or
  // hands over to a lock on noise, after which a carrier of 14 to 20 dB
  // mostly locks falsely and keeps its flag. So the acquisition starts over
  // from the nominal frequency when the envelope rises above four times the
  // floor, or, once the noise was judged very noisy, above 1.5 times the
  // floor with its spread below three quarters of the very noisy bar. A 6 dB
  // carrier meets neither, which it needs, because its schedule leaves no
  // time for a second start. The tests take the envelope, spread and floor as
  // they stood before this sample, since the engine settles a close's
  // envelope and spread in the slot's next turn.
  const std::int64_t spread_scaled = (static_cast<std::int64_t>(spread_before) * kRootScale[(scale_ - 1) & 3]) >> 6;
  const bool cleaner = !s.locked && s.noise == 2 && s.lock_count > 48 * scale_ + 1 &&
                       2 * envelope_before > 3 * floor_before &&
                       256 * spread_scaled <= 60 * static_cast<std::int64_t>(envelope_before);
  if (((s.locked || s.lock_count > 32 * scale_ + 1) && arrived(envelope_before, floor_before)) || cleaner) {
    trace_.lost = true;
    drop_lock();
    s.frequency = 0;
  }

  // The timing integrator holds zero outside the lock. A lock that was
  // dropped had steered it from wrong decisions, and kept, it drifts the
  // next search by up to its limit, 2,000 ppm.
  if (!s.locked) s.timing_integral = 0;

  // The loop takes the discriminator scaled by a reciprocal of the power, so
  // its time constant does not step with the amplitude
  const Schedule plan(scale_, s.noise);
  const int top = std::max(4, msb(s.power));
  const std::int64_t reciprocal = (1024 / std::max<std::int64_t>(16, static_cast<std::int64_t>(s.power >> (top - 4))) + 1) >> 1;
  const std::int32_t scaled_error = saturate((cross * reciprocal * reciprocal) >> (2 * top - 1), 12);
  if (!s.locked && s.lock_count < plan.search_end) {
    const bool waiting = s.lock_count + 1 == plan.search_start && waits(s);
    const unsigned code = gains_.frequency == 0 ? 0 : s.lock_count < plan.fast || waiting ? gains_.frequency + 2 : gains_.frequency;
    s.frequency += static_cast<std::uint32_t>(gain_term(scaled_error, code));
    trace_.frequency_loop = true;
    trace_.scaled_error = scaled_error;
  }
  s.offset_level = static_cast<std::int32_t>(
      wrap(s.offset_level + (((static_cast<std::int64_t>(scaled_error) << 8) - s.offset_level) >> 10), 24));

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

void MultihCorrelativeDemodulator::end(MultihContext& context, std::vector<std::uint64_t>& record) {
  MultihCorrelativeState& s = state_;

  // Gap or flush from the best state, whose own index holds the newest
  // symbol (the newest two in the differential trellis)
  if (descriptor_.gap || descriptor_.flush) {
    const bool differential = s.acquiring();
    const bool reduced = options_.reduced();
    const int best = best_main();
    const int difference_best = best_of(s.difference_metric);
    const unsigned extra = s.event ? 1 : 0;
    for (int k = static_cast<int>(s.pending) - 1; k >= 0; k--) {
      unsigned code = reduced  ? (s.survivor[best] >> (2 * k)) & 3
                      : k == 0 ? static_cast<unsigned>(best >> 4)
                               : (s.survivor[best] >> (2 * (k - 1))) & 3;
      if (differential) {
        code = k == 0   ? static_cast<unsigned>(difference_best & 3)
               : k == 1 ? static_cast<unsigned>(difference_best >> 2)
                        : (s.difference_survivor[difference_best] >> (2 * (k - 2))) & 3;
      } else if (!s.locked) {
        code = 0;
      }
      emit_symbol(code, static_cast<unsigned>(k) + extra);
    }
    const MultihCorrelativeState kept = s;
    s = MultihCorrelativeState{};
    s.phase = kept.phase;
    s.frequency = kept.frequency;
    s.timing = kept.timing;
    s.timing_integral = kept.timing_integral;
    s.amplitude = kept.amplitude;
    s.power = kept.power;
    s.lock_level = kept.lock_level;
    s.lock_count = kept.lock_count;
    s.event = kept.event;
    s.parity = kept.parity;
    s.locked = kept.locked;
    s.residual = kept.residual;
    s.residual_sum = kept.residual_sum;
    s.residual_least = kept.residual_least;
    s.search_best = kept.search_best;
    s.walk = kept.walk;
    s.offset_level = kept.offset_level;
    s.presence = kept.presence;
    s.present = kept.present;
    s.miss = kept.miss;
    s.slow_miss = kept.slow_miss;
    s.good = kept.good;
    s.poor = kept.poor;
    s.noise = kept.noise;
    s.envelope = kept.envelope;
    s.spread = kept.spread;
    s.floor = kept.floor;
  }
  context = s.pack(options_.main_states);

  finalizer_.finish(record_fields(descriptor_, s.locked && s.present && s.good && settled_), record);
}

void MultihCorrelativeDemodulator::run_block(const MultihDescriptor& descriptor,
                                             const std::vector<std::uint64_t>& words,
                                             const MultihContext& context_in, MultihContext& context_out,
                                             std::vector<std::uint64_t>& record) {
  begin(descriptor, context_in);
  for (std::uint32_t k = 0; k < descriptor.length && k < words.size(); k++) step(words[k]);
  end(context_out, record);
}

std::uint32_t multih_correlative_loop(double bit_rate) {
  MultihLoopGains g{};
  const bool fast = bit_rate >= 1.0e6;
  const unsigned step = bit_rate >= 1.25e6 ? 2 : bit_rate >= 0.75e6 ? 1 : 0;
  g.phase_proportional = 16;
  g.phase_integral = fast ? 6 : 4;
  g.timing_proportional = 12;
  g.timing_integral = fast ? 3 : 2;
  g.frequency = 8 + step;
  return g.encode() | (14 + step) << 25 | step << 30;
}

}  // namespace tlmrx
