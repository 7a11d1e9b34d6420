// SOQPSK-TG demodulator model: NCO-indexed matched filter, phase, timing and
// frequency loops, and a 4-state trellis on the principal PAM pulse. All
// arithmetic is integer and follows rtl/soqpsk step for step.
#include "tlmrx/soqpsk.hpp"

#include <algorithm>
#include <cmath>

#include "tlmrx/fixed_point.hpp"
#include "tlmrx/modulators.hpp"

namespace tlmrx {

namespace {

constexpr double kPi = 3.14159265358979323846;

// Principal PAM pulse of SOQPSK-TG, p(d) / p(0) x 2^16 at d = (i + 0.5) / 64
// bits. Taken as the cross-correlation of the Chapter 2 waveform with its
// rail symbols (the precoder input bits), 40,000 random bits.
constexpr std::int32_t kTaps[kSoqpskTapBins] = {
    65533, 65509, 65461, 65389, 65293, 65174, 65030, 64864, 64673, 64460, 64223, 63963,
    63681, 63376, 63049, 62700, 62329, 61937, 61524, 61090, 60635, 60161, 59667, 59154,
    58622, 58071, 57503, 56917, 56314, 55694, 55059, 54408, 53742, 53062, 52367, 51660,
    50939, 50207, 49463, 48708, 47942, 47167, 46382, 45589, 44788, 43980, 43166, 42345,
    41519, 40688, 39853, 39015, 38174, 37332, 36487, 35642, 34797, 33953, 33109, 32268,
    31429, 30592, 29760, 28932, 28109, 27291, 26479, 25674, 24876, 24086, 23304, 22531,
    21767, 21013, 20269, 19535, 18813, 18102, 17403, 16716, 16041, 15380, 14732, 14097,
    13476, 12869, 12277, 11699, 11135, 10586, 10053, 9534, 9030, 8542, 8068, 7610};

// Rail ISI at lag 2 and off-rail response at lag 1, as fractions of the rail
// amplitude x 32, from the pulse table
constexpr std::int32_t kIsi = 3;
constexpr std::int32_t kNeighbour = 20;

constexpr std::uint32_t kAmplitudeStart = 1u << 12;
constexpr std::uint32_t kPowerStart = 1u << 10;

// Normalized level band within which the shift is kept
constexpr std::uint32_t kLevelLow = 200;
constexpr std::uint32_t kLevelHigh = 600;

// Arithmetic shift right (floor)
std::int64_t shr(std::int64_t value, int amount) { return value >> amount; }

bool metric_greater(std::uint16_t a, std::uint16_t b) {
  return static_cast<std::int16_t>(static_cast<std::uint16_t>(a - b)) > 0;
}

// Shift that puts amplitude >> shift in [256, 511]
unsigned amplitude_shift(std::uint32_t amplitude) { return static_cast<unsigned>(std::max(0, msb(amplitude) - 8)); }

// Hysteresis on the shift: it is recomputed only when the level leaves
// [200, 600]. An estimate near a power of two would otherwise flip the shift
// from bit to bit and rescale the loop errors and branch metrics by 2.
unsigned next_shift(unsigned shift, std::uint32_t amplitude) {
  const std::uint32_t level = amplitude >> shift;
  return (level >= kLevelLow && level <= kLevelHigh) ? shift : amplitude_shift(amplitude);
}

}  // namespace

SoqpskLoopGains SoqpskLoopGains::decode(std::uint32_t loop) {
  SoqpskLoopGains g;
  g.phase_proportional = loop & 31;
  g.phase_integral = (loop >> 5) & 31;
  g.timing_proportional = (loop >> 10) & 31;
  g.timing_integral = (loop >> 15) & 31;
  g.frequency = (loop >> 20) & 31;
  return g;
}

std::uint32_t SoqpskLoopGains::encode() const {
  return (phase_proportional & 31) | (phase_integral & 31) << 5 | (timing_proportional & 31) << 10 |
         (timing_integral & 31) << 15 | (frequency & 31) << 20;
}

SoqpskState SoqpskState::acquisition() {
  SoqpskState s;
  s.amplitude = kAmplitudeStart;
  s.shift = amplitude_shift(kAmplitudeStart);
  s.power = kPowerStart;
  return s;
}

SoqpskContext SoqpskState::pack() const {
  SoqpskContext c{};
  const std::uint64_t m24 = (1ull << 24) - 1;
  const std::uint64_t m17 = (1ull << 17) - 1;
  c[0] = phase;
  c[1] = frequency;
  c[2] = timing;
  c[3] = timing_integral;
  for (int k = 0; k < 6; k++) c[4 + k] = static_cast<std::uint64_t>(accumulator[k]) & m24;
  c[10] = ((static_cast<std::uint64_t>(previous_i) & m17) << 17) | (static_cast<std::uint64_t>(previous_q) & m17);
  c[11] = (amplitude & m24) | static_cast<std::uint64_t>(shift & 15) << 24;
  c[12] = power & ((1u << 20) - 1);
  c[13] = static_cast<std::uint64_t>(lock_level) & 0xFFFFFF;
  c[14] = (event ? 1u : 0u) | (parity ? 2u : 0u) | (sign1 ? 4u : 0u) | (sign2 ? 8u : 0u) |
          (locked ? 16u : 0u) | ((pending & 63u) << 5) | ((static_cast<std::uint64_t>(middle) & 0x1FFF) << 11) |
          (decision1 ? 1ull << 24 : 0) | (decision2 ? 1ull << 25 : 0) | (lock_flag ? 1ull << 26 : 0);
  c[15] = metric[0] | static_cast<std::uint64_t>(metric[1]) << 16;
  c[16] = metric[2] | static_cast<std::uint64_t>(metric[3]) << 16;
  for (int k = 0; k < 4; k++) c[17 + k] = survivor[k];
  c[21] = ((static_cast<std::uint64_t>(previous2_i) & m17) << 17) | (static_cast<std::uint64_t>(previous2_q) & m17);
  // The RTL keeps the discriminator product of the two previous samples
  const std::int64_t cross = static_cast<std::int64_t>(previous_q) * previous2_i - static_cast<std::int64_t>(previous_i) * previous2_q;
  c[22] = static_cast<std::uint64_t>(cross) & ((1ull << 36) - 1);
  c[23] = static_cast<std::uint64_t>(lock_mean) & 0xFFFFFF;
  return c;
}

SoqpskState SoqpskState::unpack(const SoqpskContext& c) {
  SoqpskState s;
  s.phase = static_cast<std::uint32_t>(c[0]);
  s.frequency = static_cast<std::uint32_t>(c[1]);
  s.timing = static_cast<std::uint32_t>(c[2]);
  s.timing_integral = static_cast<std::uint32_t>(c[3]);
  for (int k = 0; k < 6; k++) s.accumulator[k] = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[4 + k]), 24));
  s.previous_i = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[10] >> 17), 17));
  s.previous_q = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[10]), 17));
  s.amplitude = static_cast<std::uint32_t>(c[11] & ((1u << 24) - 1));
  s.shift = static_cast<unsigned>((c[11] >> 24) & 15);
  s.power = static_cast<std::uint32_t>(c[12] & ((1u << 20) - 1));
  s.lock_level = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[13]), 24));
  s.middle = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[14] >> 11), 13));
  s.event = c[14] & 1;
  s.parity = (c[14] >> 1) & 1;
  s.sign1 = (c[14] >> 2) & 1;
  s.sign2 = (c[14] >> 3) & 1;
  s.locked = (c[14] >> 4) & 1;
  s.pending = (c[14] >> 5) & 63;
  s.decision1 = (c[14] >> 24) & 1;
  s.decision2 = (c[14] >> 25) & 1;
  s.lock_flag = (c[14] >> 26) & 1;
  s.lock_mean = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[23]), 24));
  s.metric[0] = c[15] & 0xFFFF;
  s.metric[1] = (c[15] >> 16) & 0xFFFF;
  s.metric[2] = c[16] & 0xFFFF;
  s.metric[3] = (c[16] >> 16) & 0xFFFF;
  for (int k = 0; k < 4; k++) s.survivor[k] = static_cast<std::uint32_t>(c[17 + k]);
  s.previous2_i = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[21] >> 17), 17));
  s.previous2_q = static_cast<std::int32_t>(wrap(static_cast<std::int64_t>(c[21]), 17));
  return s;
}

const std::array<std::int32_t, kSoqpskCosEntries>& SoqpskDemodulator::cos_table() {
  static const std::array<std::int32_t, kSoqpskCosEntries> table = [] {
    std::array<std::int32_t, kSoqpskCosEntries> t{};
    for (int n = 0; n < kSoqpskCosEntries; n++) {
      t[n] = static_cast<std::int32_t>(std::lround(65535.0 * std::cos(2.0 * kPi * n / kSoqpskCosEntries)));
    }
    return t;
  }();
  return table;
}

const std::array<std::int32_t, kSoqpskTapBins>& SoqpskDemodulator::tap_table() {
  static const std::array<std::int32_t, kSoqpskTapBins> table = [] {
    std::array<std::int32_t, kSoqpskTapBins> t{};
    for (int n = 0; n < kSoqpskTapBins; n++) t[n] = kTaps[n];
    return t;
  }();
  return table;
}

SoqpskDemodulator::SoqpskDemodulator() : state_(SoqpskState::acquisition()) {}

void SoqpskDemodulator::begin(const SoqpskDescriptor& descriptor, const SoqpskContext& context) {
  descriptor_ = descriptor;
  gains_ = SoqpskLoopGains::decode(descriptor.loop);
  state_ = descriptor.ctx_valid ? SoqpskState::unpack(context) : SoqpskState::acquisition();
  sample_ = 0;
  record_.begin();
}

// Differential decoder: u(k) = b(k) xor b(k-2) on each rail
void SoqpskDemodulator::emit(bool bit, unsigned age) {
  SoqpskState& s = state_;
  record_.emit(bit != s.decision2, age, sample_, s.timing);
  s.decision2 = s.decision1;
  s.decision1 = bit;
}

void SoqpskDemodulator::event(std::int32_t z_i, std::int32_t z_q, std::int32_t& phase_step,
                              std::int32_t& timing_step) {
  SoqpskState& s = state_;

  // Rail rotation by j^-parity, normalized by the amplitude estimate. On odd
  // bits the off-rail value is negated after saturation, so x has 13 bits.
  const std::int64_t w_i = s.parity ? z_q : z_i;
  const std::int64_t w_off = s.parity ? z_i : z_q;
  const unsigned shift = s.shift;
  const std::int32_t y = saturate(shr(w_i, shift), 12);
  const std::int32_t x_rail = saturate(shr(w_off, shift), 12);
  const std::int32_t x = s.parity ? -x_rail : x_rail;
  const std::int32_t level = static_cast<std::int32_t>(s.amplitude >> shift);
  const bool present = s.amplitude >= 256;
  last_y_ = y;

  const std::int64_t magnitude = w_i < 0 ? -w_i : w_i;
  s.amplitude = static_cast<std::uint32_t>(
      (static_cast<std::int64_t>(s.amplitude) + shr(magnitude - static_cast<std::int64_t>(s.amplitude), 5)) &
      ((1 << 24) - 1));
  s.shift = next_shift(s.shift, s.amplitude);

  // Phase and timing errors of the previous bit. Its off-rail value is
  // cleared of the expected contribution of the neighbouring bits first.
  const bool sign0 = y >= 0;
  const std::int32_t neighbour = (level * kNeighbour) >> 5;
  std::int32_t cleared = s.middle;
  if (s.sign2 == sign0) cleared += sign0 ? -2 * neighbour : 2 * neighbour;
  const std::int32_t phase_error = (s.sign1 == s.parity) ? cleared : -cleared;

  // Lock detectors, decided on their means before this event's update. The
  // fast one hands the frequency loop over, the slow one with the higher
  // threshold gives the record flag, which noise alone must not set. An
  // amplitude estimate below 256 is taken as no carrier.
  const std::int32_t handover = s.locked ? level << 4 : level << 5;
  s.locked = present && s.lock_level > handover;
  const std::int32_t flag_threshold = s.lock_flag ? level << 4 : (level << 5) + (level << 3);
  s.lock_flag = present && s.lock_mean > flag_threshold;
  const std::int32_t lock_error = (y < 0 ? -y : y) - (x < 0 ? -x : x);
  s.lock_level = static_cast<std::int32_t>(
      wrap(s.lock_level + shr((static_cast<std::int64_t>(lock_error) << 8) - s.lock_level, 8), 24));
  s.lock_mean = static_cast<std::int32_t>(
      wrap(s.lock_mean + shr((static_cast<std::int64_t>(lock_error) << 8) - s.lock_mean, 9), 24));
  std::int32_t timing_error = 0;
  if (s.sign2 != sign0) timing_error = s.sign2 ? -s.middle : s.middle;
  const std::int32_t middle = s.parity ? -x : x;

  // Trellis: release, then add-compare-select
  if (s.pending == kSoqpskDecisionDelay) {
    const int low = metric_greater(s.metric[1], s.metric[0]) ? 1 : 0;
    const int high = metric_greater(s.metric[3], s.metric[2]) ? 3 : 2;
    const int best = metric_greater(s.metric[high], s.metric[low]) ? high : low;
    emit((s.survivor[best] >> (kSoqpskDecisionDelay - 1)) & 1, kSoqpskDecisionDelay);
  } else {
    s.pending++;
  }

  const std::int32_t isi = (level * kIsi) >> 5;
  std::array<std::uint16_t, 4> metric{};
  std::array<std::uint32_t, 4> survivor{};
  for (int next = 0; next < 4; next++) {
    const int bit = next >> 1;
    const int older = next & 1;
    const std::int32_t sign = bit ? 1 : -1;
    const std::int32_t branch0 = sign * y + sign * isi;   // a_(k-2) = -1
    const std::int32_t branch1 = sign * y - sign * isi;   // a_(k-2) = +1
    const std::uint16_t m0 = static_cast<std::uint16_t>(s.metric[2 * older] + branch0);
    const std::uint16_t m1 = static_cast<std::uint16_t>(s.metric[2 * older + 1] + branch1);
    const bool take1 = metric_greater(m1, m0);
    metric[next] = take1 ? m1 : m0;
    survivor[next] = (s.survivor[2 * older + (take1 ? 1 : 0)] << 1) | static_cast<std::uint32_t>(bit);
  }
  s.metric = metric;
  s.survivor = survivor;

  s.sign2 = s.sign1;
  s.sign1 = sign0;
  s.middle = middle;
  s.parity = !s.parity;

  // Loop filters
  s.frequency += static_cast<std::uint32_t>(gain_term(phase_error, gains_.phase_integral));
  phase_step = gain_term(phase_error, gains_.phase_proportional);
  // Timing integrator held within rate / 512 (about 2,000 ppm)
  const std::int64_t limit = descriptor_.rate >> 9;
  std::int64_t integral = static_cast<std::int32_t>(s.timing_integral + static_cast<std::uint32_t>(gain_term(timing_error, gains_.timing_integral)));
  integral = std::max(-limit, std::min(limit, integral));
  s.timing_integral = static_cast<std::uint32_t>(integral);
  timing_step = gain_term(timing_error, gains_.timing_proportional);
}

void SoqpskDemodulator::step(std::uint64_t word) {
  SoqpskState& s = state_;
  const std::int64_t in_i = wrap(static_cast<std::int64_t>(word >> 20), 16);
  const std::int64_t in_q = wrap(static_cast<std::int64_t>(word >> 4), 16);

  // Derotation
  const auto& cos = cos_table();
  const unsigned index = s.phase >> 22;
  const std::int64_t c = cos[index];
  const std::int64_t sn = cos[(index + 768) & 1023];
  const std::int32_t u_i = static_cast<std::int32_t>(shr(in_i * c + in_q * sn, 16));
  const std::int32_t u_q = static_cast<std::int32_t>(shr(in_q * c - in_i * sn, 16));

  // Matched filter taps at the three nearest pulse centres
  const auto& taps = tap_table();
  const unsigned bin = s.timing >> 26;
  const std::int64_t tap[3] = {taps[32 + bin], taps[bin < 32 ? 31 - bin : bin - 32], taps[95 - bin]};
  std::int32_t z_i = 0;
  std::int32_t z_q = 0;
  std::array<std::int32_t, 6> product{};
  for (int k = 0; k < 3; k++) {
    product[2 * k] = static_cast<std::int32_t>(shr(u_i * tap[k], 16));
    product[2 * k + 1] = static_cast<std::int32_t>(shr(u_q * tap[k], 16));
  }
  if (s.event) {
    z_i = s.accumulator[0];
    z_q = s.accumulator[1];
    for (int k = 0; k < 4; k++) s.accumulator[k] = static_cast<std::int32_t>(wrap(s.accumulator[k + 2] + product[k], 24));
    s.accumulator[4] = product[4];
    s.accumulator[5] = product[5];
  } else {
    for (int k = 0; k < 6; k++) s.accumulator[k] = static_cast<std::int32_t>(wrap(s.accumulator[k] + product[k], 24));
  }

  // Frequency discriminator
  const std::int64_t cross = static_cast<std::int64_t>(s.previous_q) * s.previous2_i -
                             static_cast<std::int64_t>(s.previous_i) * s.previous2_q;
  const int power_shift = std::max(0, msb(s.power) - 6);
  const std::int32_t frequency_error = saturate(shr(cross, 2 * power_shift + 2), 12);
  const std::int64_t magnitude = (u_i < 0 ? -static_cast<std::int64_t>(u_i) : u_i) + (u_q < 0 ? -static_cast<std::int64_t>(u_q) : u_q);
  s.power = static_cast<std::uint32_t>(
      (static_cast<std::int64_t>(s.power) + shr(magnitude - static_cast<std::int64_t>(s.power), 5)) & ((1 << 20) - 1));
  s.previous2_i = s.previous_i;
  s.previous2_q = s.previous_q;
  s.previous_i = u_i;
  s.previous_q = u_q;

  // Symbol event
  const std::uint32_t frequency = s.frequency;
  const std::uint32_t timing_integral = s.timing_integral;
  std::int32_t phase_step = 0;
  std::int32_t timing_step = 0;
  if (s.event) event(z_i, z_q, phase_step, timing_step);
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

void SoqpskDemodulator::end(SoqpskContext& context, std::vector<std::uint64_t>& record) {
  SoqpskState& s = state_;

  // Gap or flush: every pending decision from the best state. The ages
  // count from the timing phase of the last sample, so a wrap in that sample,
  // whose decision would come only with the next sample, adds one.
  if (descriptor_.gap || descriptor_.flush) {
    const int low = metric_greater(s.metric[1], s.metric[0]) ? 1 : 0;
    const int high = metric_greater(s.metric[3], s.metric[2]) ? 3 : 2;
    const int best = metric_greater(s.metric[high], s.metric[low]) ? high : low;
    const unsigned wrapped = s.event ? 1 : 0;
    for (int k = static_cast<int>(s.pending) - 1; k >= 0; k--) {
      emit((s.survivor[best] >> k) & 1, static_cast<unsigned>(k) + wrapped);
    }
    s.pending = 0;
    s.metric = {};
    s.survivor = {};
    s.accumulator = {};
    s.previous_i = 0;
    s.previous_q = 0;
    s.previous2_i = 0;
    s.previous2_q = 0;
    s.middle = 0;
    s.sign1 = false;
    s.sign2 = false;
  }
  context = s.pack();

  RecordFields fields = record_fields(descriptor_, s.lock_flag);
  // Once locked, the first bit's distance back is measured in the loop's own
  // bit period (rate plus the timing integrator), so a bit-rate offset does
  // not bias it. Before that the integrator overshoots by hundreds of ppm, so
  // the descriptor's rate is the better guess.
  fields.rate += s.lock_flag ? s.timing_integral : 0u;
  record_.finish(fields, record);
}

void SoqpskDemodulator::run_block(const SoqpskDescriptor& descriptor, const std::vector<std::uint64_t>& words,
                                  const SoqpskContext& context_in, SoqpskContext& context_out,
                                  std::vector<std::uint64_t>& record) {
  begin(descriptor, context_in);
  for (std::uint32_t k = 0; k < descriptor.length && k < words.size(); k++) step(words[k]);
  end(context_out, record);
}

}  // namespace tlmrx

// Reference detector

namespace tlmrx {

namespace {

// Precoder of IRIG 106 Chapter 2 for bit k from a(k-2), a(k-1), a(k)
int precode(long k, int a2, int a1, int a0) {
  const int sign = (k % 2 != 0) ? 1 : -1;
  return sign * a1 * (a0 - a2) / 2;
}

int rail(std::uint32_t pattern, int position) { return ((pattern >> position) & 1) ? 1 : -1; }

}  // namespace

SoqpskReference::SoqpskReference(int oversampling) : oversampling_(oversampling) {
  // Pattern bit p holds a(n-5+p); interval n uses the pulses of n-3 .. n+4
  for (int parity = 0; parity < 2; parity++) {
    waveform_[parity].assign(1024, std::vector<std::complex<double>>(static_cast<std::size_t>(oversampling)));
    for (std::uint32_t pattern = 0; pattern < 1024; pattern++) {
      for (int j = 0; j < oversampling; j++) {
        const double t = (j + 0.5) / oversampling;
        double phase = 0.0;
        for (int i = -3; i <= 4; i++) {
          const long k = parity + i;   // parity of n + i
          const int alpha = precode(k, rail(pattern, i + 3), rail(pattern, i + 4), rail(pattern, i + 5));
          phase += kPi * alpha * soqpsk_tg_phase_pulse(t - i);
        }
        waveform_[parity][pattern][static_cast<std::size_t>(j)] = std::polar(1.0, phase);
      }
    }
  }
}

void SoqpskReference::start(long first, const std::vector<std::uint8_t>& history, int quarter_turns) {
  n_ = first - 4;
  decided_ = 0;
  metric_.assign(kStates, -1e300);
  path_.assign(kStates, 0);
  std::uint32_t bits = 0;
  for (int p = 0; p < 9; p++) bits |= static_cast<std::uint32_t>(history[static_cast<std::size_t>(p)] & 1) << p;
  metric_[static_cast<std::size_t>((quarter_turns & 3) << 9 | bits)] = 0.0;
}

int SoqpskReference::step(const std::vector<std::complex<double>>& samples) {
  // Correlation of the samples with every pattern at zero phase
  const int parity = static_cast<int>(n_ & 1);
  std::vector<std::complex<double>> correlation(1024);
  for (std::uint32_t pattern = 0; pattern < 1024; pattern++) {
    std::complex<double> sum = 0.0;
    const auto& w = waveform_[parity][pattern];
    for (int j = 0; j < oversampling_; j++) sum += samples[static_cast<std::size_t>(j)] * std::conj(w[static_cast<std::size_t>(j)]);
    correlation[pattern] = sum;
  }

  std::vector<double> metric(kStates, -1e300);
  std::vector<std::uint64_t> path(kStates, 0);
  for (int state = 0; state < kStates; state++) {
    const double base = metric_[static_cast<std::size_t>(state)];
    if (base < -1e299) continue;
    const int turns = state >> 9;
    const std::uint32_t bits = static_cast<std::uint32_t>(state & 511);   // a(n-5) .. a(n+3)
    for (int bit = 0; bit < 2; bit++) {
      const std::uint32_t pattern = bits | static_cast<std::uint32_t>(bit) << 9;
      const std::complex<double> c = correlation[pattern];
      double value;
      switch (turns) {
        case 0: value = c.real(); break;
        case 1: value = c.imag(); break;
        case 2: value = -c.real(); break;
        default: value = -c.imag(); break;
      }
      // Symbol n-3 leaves the window: a(n-5), a(n-4), a(n-3)
      const int alpha = precode(n_ - 3, rail(pattern, 0), rail(pattern, 1), rail(pattern, 2));
      const int next = (((turns + alpha) & 3) << 9) | static_cast<int>(pattern >> 1);
      const double candidate = base + value;
      if (candidate > metric[static_cast<std::size_t>(next)]) {
        metric[static_cast<std::size_t>(next)] = candidate;
        path[static_cast<std::size_t>(next)] = (path_[static_cast<std::size_t>(state)] << 1) | static_cast<std::uint64_t>(bit);
      }
    }
  }
  metric_.swap(metric);
  path_.swap(path);
  n_++;
  decided_++;
  if (decided_ <= kDelay) return -1;
  const auto best = std::max_element(metric_.begin(), metric_.end()) - metric_.begin();
  return static_cast<int>((path_[static_cast<std::size_t>(best)] >> kDelay) & 1);
}

}  // namespace tlmrx
