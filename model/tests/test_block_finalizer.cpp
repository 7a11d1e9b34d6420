// First-bit time of the shared block finalizer: the rule alone and through the engine models
#include "tlmrx/block_finalizer.hpp"
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih.hpp"
#include "tlmrx/multih_correlative.hpp"
#include "tlmrx/soqpsk.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <random>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;
constexpr double kTicksPerSample = 3.2;

int passed = 0;
int failed = 0;

void check(bool condition, const char* name, double value = 0.0, double limit = 0.0) {
  if (condition) {
    passed++;
    std::printf("pass  %-60s %10.4g %10.4g\n", name, value, limit);
  } else {
    failed++;
    std::printf("FAIL  %-60s %10.4g %10.4g\n", name, value, limit);
  }
}

std::int64_t offset_of(std::uint64_t time, std::uint64_t stamp) {
  return static_cast<std::int64_t>((stamp - time) << 16) >> 16;
}

// The rule against exact arithmetic, over the rates of both waveforms
// Offset of the decided bits against the sent ones from bit start, with its
// error count (best stays -1 without 500 compared bits)
void align(const std::vector<std::uint8_t>& got, const std::vector<std::uint8_t>& sent, long start, long& best, long& offset) {
  for (long o = -400; o <= 400; o++) {
    long errors = 0, bits = 0;
    for (long k = start; k < static_cast<long>(got.size()); k++) {
      const long j = k + o;
      if (j < 0 || j + 40 >= static_cast<long>(sent.size())) continue;
      errors += got[static_cast<std::size_t>(k)] != sent[static_cast<std::size_t>(j)];
      bits++;
    }
    if (bits > 500 && (best < 0 || errors < best)) {
      best = errors;
      offset = o;
    }
  }
}

void test_rule() {
  std::mt19937_64 generator(17);
  double worst = 0.0, worst_fine = 0.0;
  for (int trial = 0; trial < 200000; trial++) {
    const double bit_rate = 0.5e6 + 1.0e6 * std::uniform_real_distribution<double>(0, 1)(generator);
    const double symbols = (trial & 1) ? bit_rate / 2 : bit_rate;
    const auto rate = static_cast<std::uint32_t>(std::llround(symbols / kSampleRate * 4294967296.0));
    const unsigned age = static_cast<unsigned>(generator() % 33);
    const unsigned constant = (trial & 1) ? 3 : kSoqpskTimeConstant;
    const std::uint64_t position = (static_cast<std::uint64_t>(4 * age + constant) << 30) + (generator() & 0xFFFFFFFFu);
    const unsigned sample = static_cast<unsigned>(generator() % 257);
    const std::uint64_t time = 5000000 + (generator() % 1000);
    const double exact = kTicksPerSample * (sample - static_cast<double>(position) / rate);
    const FirstBitTime stamp = first_bit_stamp(time, sample, position, rate);
    const double error = static_cast<double>(offset_of(time, stamp.time)) - exact;
    const double fine = 16.0 * static_cast<double>(offset_of(time, stamp.time)) + stamp.fraction - 8.0 - 16.0 * exact;
    worst = std::max(worst, std::fabs(error));
    worst_fine = std::max(worst_fine, stamp.fraction > 15 ? 99.0 : std::fabs(fine));
  }
  check(worst <= 0.5 + 1e-9, "rule: offset within half a tick of 3.2 (m - P / rate)", worst, 0.5);
  check(worst_fine <= 1.3 + 1e-9, "rule: with the fraction, within 1.3 sixteenths", worst_fine, 1.3);

  // Clamp at 32,767 / 32 samples back, and a zero rate
  const std::uint64_t far = std::uint64_t{1} << 40;
  const std::int64_t clamped = offset_of(1000000, first_bit_time(1000000, 100, far, 1000));
  check(clamped == (32 * 100 - 32767 + 4 - 9) / 10, "rule: clamped distance", static_cast<double>(clamped),
        (32 * 100 - 32767 + 4 - 9) / 10);
  const std::int64_t zero = offset_of(1000000, first_bit_time(1000000, 0, 0, 0));
  check(zero == (-32767 + 4 - 9) / 10, "rule: zero rate takes the clamp", static_cast<double>(zero),
        (-32767 + 4 - 9) / 10);

  // Rounding at both signs. With rate 2^27 a position of k x 2^22 lies k/32
  // samples back, so s32 = 32 m - k exactly.
  const struct {
    unsigned sample;
    std::uint64_t back;
    std::int64_t expected;
    const char* name;
  } rounding[] = {{1, 26, 1, "rule: 0.6 tick rounds up"},
                  {1, 27, 0, "rule: 0.5 tick rounds down"},
                  {0, 6, -1, "rule: -0.6 tick rounds down"},
                  {0, 4, 0, "rule: -0.4 tick rounds up"}};
  for (const auto& c : rounding) {
    const std::int64_t got = offset_of(0, first_bit_time(0, c.sample, c.back << 22, 1u << 27));
    check(got == c.expected, c.name, static_cast<double>(got), static_cast<double>(c.expected));
  }
}

// Stamps of a noise-free burst against the pin times of the first bits. The
// descriptor's own time is exact here, so only the engine's timing estimate
// and the rounding of the rule remain.
struct Stamps {
  double mean = 0.0;
  double worst = 0.0;
  int count = 0;
};

template <class Demodulator, class Descriptor, class Context>
Stamps measure(Waveform waveform, double bit_rate, std::uint32_t loop, int blocks, int from, double ppm = 0.0) {
  std::mt19937_64 generator(29);
  std::vector<std::uint8_t> sent(static_cast<std::size_t>(bit_rate / kSampleRate * 256 * blocks) + 64);
  for (auto& bit : sent) bit = generator() & 1;
  Impairments impairments;
  impairments.amplitude = 5000.0;
  impairments.carrier_offset = 3e3;
  impairments.carrier_phase = 1.0;
  impairments.timing_offset = 0.37 / bit_rate;
  impairments.timing_ppm = ppm;
  Modulator modulator(waveform, bit_rate, sent, impairments, kSampleRate);

  const double symbol_rate = waveform == Waveform::ArtmCpm ? bit_rate / 2 : bit_rate;
  Demodulator demodulator;
  Context context{};
  Descriptor descriptor;
  descriptor.rate = static_cast<std::uint32_t>(std::llround(symbol_rate / kSampleRate * 4294967296.0));
  descriptor.loop = loop;
  std::vector<std::uint8_t> got;
  std::vector<long> first_index;
  std::vector<double> stamp_ticks;   // record time from sample 0, with the exact block start
  for (int block = 0; block < blocks; block++) {
    std::vector<std::uint64_t> words;
    for (int k = 0; k < 256; k++) {
      const auto x = modulator.step();
      const long i = std::lround(x.real());
      const long q = std::lround(x.imag());
      words.push_back((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
    }
    descriptor.ctx_valid = block > 0;
    descriptor.first = block == 0;
    descriptor.time = 1000000 + static_cast<std::uint64_t>(block) * 1000;
    Context next;
    std::vector<std::uint64_t> record;
    demodulator.run_block(descriptor, words, context, next, record);
    context = next;
    const unsigned count = (record[0] >> 17) & 1023;
    const std::uint64_t stamp = (record[1] & 0xFFFFFFFFull) | ((record[2] >> 16) & 0xFFFF) << 32;
    first_index.push_back(static_cast<long>(got.size()));
    stamp_ticks.push_back(static_cast<double>(stamp) - static_cast<double>(descriptor.time) +
                          block * 256 * kTicksPerSample);
    for (unsigned b = 0; b < count; b++) got.push_back((record[3 + b / 32] >> (31 - b % 32)) & 1);
  }

  // Offset between decided and sent bits after acquisition
  long best = -1, offset = 0;
  align(got, sent, first_index[static_cast<std::size_t>(from)], best, offset);

  Stamps result;
  for (int block = from; block + 1 < blocks; block++) {
    const long j = first_index[static_cast<std::size_t>(block)] + offset;
    if (first_index[static_cast<std::size_t>(block + 1)] == first_index[static_cast<std::size_t>(block)]) continue;
    const double error = (stamp_ticks[static_cast<std::size_t>(block)] -
                          modulator.bit_time(static_cast<std::size_t>(j)) * 1e7) * 100.0;
    result.mean += error;
    result.worst = std::max(result.worst, std::fabs(error));
    result.count++;
  }
  if (result.count) result.mean /= result.count;
  return result;
}

std::uint32_t soqpsk_loop(double bit_rate) { return bit_rate >= 1.0e6 ? 0x954d52u : 0x844d12u; }

// The engine's share of the 167 ns: the descriptor takes up to 65 ns
void test_engines() {
  char name[96];
  for (double bit_rate : {1.5e6, 0.5e6}) {
    const Stamps s = measure<SoqpskDemodulator, SoqpskDescriptor, SoqpskContext>(Waveform::SoqpskTg, bit_rate,
                                                                                 soqpsk_loop(bit_rate), 120, 60);
    std::snprintf(name, sizeof name, "SOQPSK-TG %.1f Mb/s stamps: worst error (ns)", bit_rate / 1e6);
    check(s.count > 50 && s.worst <= 60.0, name, s.worst, 60.0);
    std::snprintf(name, sizeof name, "SOQPSK-TG %.1f Mb/s stamps: mean error (ns)", bit_rate / 1e6);
    check(std::fabs(s.mean) <= 15.0, name, s.mean, 15.0);
  }

  // A bit clock 200 ppm fast. Measured with the descriptor's rate alone, the
  // 34.5 bits back to the pulse centre come out 14 ns short at 0.5 Mb/s.
  const Stamps fast = measure<SoqpskDemodulator, SoqpskDescriptor, SoqpskContext>(Waveform::SoqpskTg, 0.5e6,
                                                                                    soqpsk_loop(0.5e6), 120, 60, 200.0);
  check(fast.count > 50 && fast.worst <= 60.0, "SOQPSK-TG 0.5 Mb/s at +200 ppm stamps: worst error (ns)", fast.worst,
        60.0);
  check(std::fabs(fast.mean) <= 8.0, "SOQPSK-TG 0.5 Mb/s at +200 ppm stamps: mean error (ns)", fast.mean, 8.0);
  const Stamps s = measure<MultihDemodulator, MultihDescriptor, MultihContext>(Waveform::ArtmCpm, 1.5e6,
                                                                               multih_default_loop(1.5e6), 160, 100);
  check(s.count > 50 && s.worst <= 100.0, "ARTM CPM 1.5 Mb/s stamps: worst error (ns)", s.worst, 100.0);
  check(std::fabs(s.mean) <= 15.0, "ARTM CPM 1.5 Mb/s stamps: mean error (ns)", s.mean, 15.0);
}

// Gap blocks of one sample, cut after each block of a noise-free burst and
// run from that block's context. In some of them the timing NCO wraps in the
// sample without a symbol event, so the flush releases the record's first
// bit, and its stamp must be as good as a released one's. The event flag is
// bit 0 of the given context word.
template <class Demodulator, class Descriptor, class Context>
void test_gap_stamps(Waveform waveform, double bit_rate, std::uint32_t loop, std::size_t event_word, int wraps,
                     double limit) {
  const int blocks = 120;
  const int from = 60;
  std::mt19937_64 generator(31);
  std::vector<std::uint8_t> sent(static_cast<std::size_t>(bit_rate / kSampleRate * 256 * blocks) + 64);
  for (auto& bit : sent) bit = generator() & 1;
  Impairments impairments;
  impairments.amplitude = 5000.0;
  impairments.carrier_offset = 3e3;
  impairments.carrier_phase = 1.0;
  impairments.timing_offset = 0.37 / bit_rate;
  Modulator modulator(waveform, bit_rate, sent, impairments, kSampleRate);

  const double symbol_rate = waveform == Waveform::ArtmCpm ? bit_rate / 2 : bit_rate;
  Demodulator demodulator;
  Descriptor descriptor;
  descriptor.rate = static_cast<std::uint32_t>(std::llround(symbol_rate / kSampleRate * 4294967296.0));
  descriptor.loop = loop;
  std::vector<Context> contexts(1);
  std::vector<std::uint64_t> first_words;
  std::vector<std::uint8_t> got;
  std::vector<long> first_index;
  for (int block = 0; block < blocks; block++) {
    std::vector<std::uint64_t> words;
    for (int k = 0; k < 256; k++) {
      const auto x = modulator.step();
      const long i = std::lround(x.real());
      const long q = std::lround(x.imag());
      words.push_back((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
    }
    first_words.push_back(words[0]);
    descriptor.ctx_valid = block > 0;
    descriptor.first = block == 0;
    descriptor.time = 1000000 + static_cast<std::uint64_t>(block) * 1000;
    Context next;
    std::vector<std::uint64_t> record;
    demodulator.run_block(descriptor, words, contexts.back(), next, record);
    contexts.push_back(next);
    first_index.push_back(static_cast<long>(got.size()));
    const unsigned count = (record[0] >> 17) & 1023;
    for (unsigned b = 0; b < count; b++) got.push_back((record[3 + b / 32] >> (31 - b % 32)) & 1);
  }

  long best = -1, offset = 0;
  align(got, sent, first_index[static_cast<std::size_t>(from)], best, offset);
  const char* name = waveform == Waveform::ArtmCpm ? "ARTM CPM" : "SOQPSK-TG";
  char what[96];
  std::snprintf(what, sizeof what, "%s %.1f Mb/s gap stamps: burst decoded without error", name, bit_rate / 1e6);
  check(best == 0, what, static_cast<double>(best), 0.0);

  int wrapped = 0, released = 0;
  double worst_wrapped = 0.0, worst_released = 0.0;
  for (int block = from; block + 1 < blocks; block++) {
    Descriptor gap = descriptor;
    gap.ctx_valid = true;
    gap.first = false;
    gap.gap = true;
    gap.length = 1;
    gap.time = 1000000 + static_cast<std::uint64_t>(block + 1) * 1000;
    const Context& before = contexts[static_cast<std::size_t>(block + 1)];
    Demodulator cut;
    Context after;
    std::vector<std::uint64_t> record;
    cut.run_block(gap, {first_words[static_cast<std::size_t>(block + 1)]}, before, after, record);
    if (((record[0] >> 17) & 1023) == 0) continue;
    const std::uint64_t stamp = (record[1] & 0xFFFFFFFFull) | ((record[2] >> 16) & 0xFFFF) << 32;
    const long j = first_index[static_cast<std::size_t>(block + 1)] + offset;
    const double error = (static_cast<double>(stamp) - static_cast<double>(gap.time) + (block + 1) * 256 * kTicksPerSample -
                          modulator.bit_time(static_cast<std::size_t>(j)) * 1e7) * 100.0;
    if (!(before[event_word] & 1) && (after[event_word] & 1)) {
      wrapped++;
      worst_wrapped = std::max(worst_wrapped, std::fabs(error));
    } else {
      released++;
      worst_released = std::max(worst_released, std::fabs(error));
    }
  }
  std::snprintf(what, sizeof what, "%s %.1f Mb/s gap of one sample that wraps the NCO: worst stamp (ns)", name,
                bit_rate / 1e6);
  check(wrapped >= wraps && worst_wrapped <= limit, what, worst_wrapped, limit);
  std::snprintf(what, sizeof what, "%s %.1f Mb/s gap of one sample, other: worst stamp (ns)", name, bit_rate / 1e6);
  check(released >= wraps && worst_released <= limit, what, worst_released, limit);
  std::printf("info  %s %.1f Mb/s gap blocks of one sample: %d wrap the NCO without an event, %d others\n", name,
              bit_rate / 1e6, wrapped, released);
}

}  // namespace

int main() {
  test_rule();
  test_engines();
  test_gap_stamps<SoqpskDemodulator, SoqpskDescriptor, SoqpskContext>(Waveform::SoqpskTg, 1.5e6, soqpsk_loop(1.5e6),
                                                                      14, 10, 60.0);
  test_gap_stamps<MultihCorrelativeDemodulator, MultihDescriptor, MultihContext>(
      Waveform::ArtmCpm, 1.5e6, multih_correlative_loop(1.5e6), 41, 5, 100.0);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
