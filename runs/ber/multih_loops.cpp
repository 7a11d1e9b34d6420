// Noise-free runs of the multi-h engine model: decision errors, loop errors and lock flag per block
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;
constexpr double kPi = 3.14159265358979323846;

struct Options {
  double bit_rate = 1.5e6;
  double offset = 0.0;
  double doppler = 0.0;
  double amplitude = 482.0;
  std::string mode = "acquire";   // ideal, tracking, timed or acquire
  unsigned seed = 1;
  int blocks = 60;
  bool trace = false;
  std::uint32_t loop = 0xFFFFFFFFu;
  double ebn0 = 200.0;             // dB, above 90 without noise
  double frequency_start = 0.0;    // Hz, carrier NCO error at a tracking start
  double timing_start = 0.0;       // symbols, timing NCO error at a tracking start
  bool settle = false;
};

struct Result {
  long acquisition = -1;       // first block of four with the flag
  long checked = 0;            // bits from 256 after acquisition while the flag is set
  long errors = 0;
  long flagged_wrong = 0;      // flagged blocks with any wrong bit
  double frequency_error = 0;  // largest carrier NCO error over the checked blocks, Hz
  double timing_error = 0;     // largest timing NCO error, symbols
  long settled = 0;            // first block from which every block decodes without an error
};

std::uint32_t rate_word(double bit_rate) {
  return static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
}

double wrap_unit(double x) { return x - std::floor(x + 0.5); }

Result run(const Options& o, bool print) {
  std::mt19937_64 generator(o.seed);
  const long bit_count = static_cast<long>(o.bit_rate / kSampleRate * 256 * o.blocks) + 64;
  std::vector<uint8_t> sent(static_cast<std::size_t>(bit_count));
  for (auto& b : sent) b = generator() & 1;

  Impairments impairments;
  impairments.amplitude = o.amplitude;
  impairments.carrier_offset = o.offset;
  impairments.doppler_rate = o.doppler;
  const bool ideal = o.mode != "acquire";
  impairments.carrier_phase = ideal ? 0.0 : std::uniform_real_distribution<double>(0, 2 * kPi)(generator);
  impairments.timing_offset = ideal ? 9.0 / o.bit_rate
                                    : std::uniform_real_distribution<double>(0, 2.0 / o.bit_rate)(generator) +
                                          4.0 / o.bit_rate;
  Modulator modulator(Waveform::ArtmCpm, o.bit_rate, sent, impairments, kSampleRate);

  const double sigma = o.ebn0 > 90 ? 0.0
                                  : std::sqrt(o.amplitude * o.amplitude * kSampleRate / o.bit_rate /
                                              std::pow(10.0, o.ebn0 / 10.0) / 2.0);
  std::normal_distribution<double> noise(0.0, sigma > 0 ? sigma : 1.0);

  MultihDescriptor descriptor;
  descriptor.rate = rate_word(o.bit_rate);
  descriptor.loop = o.mode == "ideal" ? 0 : o.loop != 0xFFFFFFFFu ? o.loop : multih_default_loop(o.bit_rate);
  MultihContext context{};
  bool valid = false;
  if (ideal) {
    MultihState start = MultihState::acquisition();
    // A timed start has the carrier NCO at the channel centre and its
    // frequency loop still to run
    if (o.mode != "timed") {
      start.frequency = static_cast<std::uint32_t>(std::llround(o.offset / kSampleRate * 4294967296.0));
      start.locked = true;
      start.lock_level = 0;
      start.frequency += static_cast<std::uint32_t>(std::llround(o.frequency_start / kSampleRate * 4294967296.0));
      start.timing += static_cast<std::uint32_t>(std::llround(o.timing_start * 4294967296.0));
    }
    context = start.pack();
    valid = true;
  }

  MultihDemodulator demodulator;
  std::vector<uint8_t> got;
  std::vector<long> first_bit;
  std::vector<bool> flag;
  std::vector<double> frequency_error, timing_error, phase_error;
  const double symbol = 2.0 / o.bit_rate;
  for (int block = 0; block < o.blocks; block++) {
    std::vector<std::uint64_t> words;
    for (int k = 0; k < 256; k++) {
      const auto x = modulator.step();
      const double ni = sigma > 0 ? noise(generator) : 0.0;
      const double nq = sigma > 0 ? noise(generator) : 0.0;
      const long i = std::max(-32768L, std::min(32767L, std::lround(x.real() + ni)));
      const long q = std::max(-32768L, std::min(32767L, std::lround(x.imag() + nq)));
      words.push_back((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
    }
    descriptor.ctx_valid = valid;
    MultihContext next;
    std::vector<std::uint64_t> record;
    demodulator.run_block(descriptor, words, context, next, record);
    context = next;
    valid = true;

    first_bit.push_back(static_cast<long>(got.size()));
    const unsigned count = (record[0] >> 17) & 1023;
    for (unsigned b = 0; b < count; b++) got.push_back((record[3 + b / 32] >> (31 - b % 32)) & 1);
    flag.push_back((record[0] >> 14) & 1);

    // Loop errors at the end of the block. The timing NCO wraps at the
    // interval boundary, half a symbol after a pulse centre.
    const MultihState& s = demodulator.state();
    const double t = (block + 1) * 256 / kSampleRate;
    const double carrier = o.offset + o.doppler * t;
    frequency_error.push_back(static_cast<std::int32_t>(s.frequency) / 4294967296.0 * kSampleRate - carrier);
    const double position = (t - impairments.timing_offset) / symbol + 0.5;
    timing_error.push_back(wrap_unit(s.timing / 4294967296.0 - position));
    const double true_phase = impairments.carrier_phase + 2 * kPi * (o.offset * t + o.doppler * t * t / 2);
    phase_error.push_back(wrap_unit((true_phase / (2 * kPi) - s.phase / 4294967296.0) * 32.0) / 32.0 * 360.0);
  }

  // Acquisition and the bits that must be right
  Result r;
  for (int b = 0; b + 3 < o.blocks && r.acquisition < 0; b++) {
    if (flag[b] && flag[b + 1] && flag[b + 2] && flag[b + 3]) r.acquisition = b;
  }
  std::vector<long> block_errors(static_cast<std::size_t>(o.blocks), -1);
  long offset = 0;
  if (r.acquisition >= 0) {
    const long from = first_bit[static_cast<std::size_t>(r.acquisition)] + 256;
    long best = -1;
    for (long d = -400; d <= 400; d += 2) {
      long e = 0;
      for (long k = from; k < std::min<long>(from + 600, static_cast<long>(got.size())); k++) {
        const long j = k + d;
        e += (j < 0 || j >= bit_count) ? 1 : got[static_cast<std::size_t>(k)] != sent[static_cast<std::size_t>(j)];
      }
      if (best < 0 || e < best) {
        best = e;
        offset = d;
      }
    }
    for (int b = static_cast<int>(r.acquisition); b < o.blocks; b++) {
      if (!flag[static_cast<std::size_t>(b)]) break;
      const long end = b + 1 < o.blocks ? first_bit[static_cast<std::size_t>(b) + 1] : static_cast<long>(got.size());
      long e = 0;
      for (long k = std::max(from, first_bit[static_cast<std::size_t>(b)]); k < end; k++) {
        const long j = k + offset;
        if (j < 0 || j >= bit_count - 40) continue;
        e += got[static_cast<std::size_t>(k)] != sent[static_cast<std::size_t>(j)];
        r.checked++;
      }
      block_errors[static_cast<std::size_t>(b)] = e;
      r.errors += e;
      if (e) r.flagged_wrong++;
      if (first_bit[static_cast<std::size_t>(b)] >= from) {
        r.frequency_error = std::max(r.frequency_error, std::fabs(frequency_error[static_cast<std::size_t>(b)]));
        r.timing_error = std::max(r.timing_error, std::fabs(timing_error[static_cast<std::size_t>(b)]));
      }
    }
  }
  // Settling block, every block counted whether flagged or not
  {
    const long end = static_cast<long>(got.size());
    long best = -1;
    long shift = 0;
    for (long d = -400; d <= 400; d += 2) {
      long e = 0;
      for (long k = std::max(0L, end - 640); k < end - 40; k++) {
        const long j = k + d;
        e += (j < 0 || j >= bit_count) ? 1 : got[static_cast<std::size_t>(k)] != sent[static_cast<std::size_t>(j)];
      }
      if (best < 0 || e < best) {
        best = e;
        shift = d;
      }
    }
    r.settled = o.blocks;
    if (best == 0) {
      r.settled = 0;
      for (int b = 0; b < o.blocks; b++) {
        const long stop = b + 1 < o.blocks ? first_bit[static_cast<std::size_t>(b) + 1] : end - 40;
        for (long k = first_bit[static_cast<std::size_t>(b)]; k < stop; k++) {
          const long j = k + shift;
          if (j >= 0 && j < bit_count && got[static_cast<std::size_t>(k)] != sent[static_cast<std::size_t>(j)]) {
            r.settled = b + 1;
            break;
          }
        }
      }
    }
  }

  if (print) {
    std::printf("# block flag errors frequency_error_hz timing_error_symbols phase_error_deg (alignment %ld)\n", offset);
    for (int b = 0; b < o.blocks; b++) {
      std::printf("%d %d %ld %.1f %.3f %.1f\n", b, flag[static_cast<std::size_t>(b)] ? 1 : 0,
                  block_errors[static_cast<std::size_t>(b)], frequency_error[static_cast<std::size_t>(b)],
                  timing_error[static_cast<std::size_t>(b)], phase_error[static_cast<std::size_t>(b)]);
    }
  }
  return r;
}

}  // namespace

int main(int argc, char** argv) {
  Options o;
  int seeds = 1;
  for (int k = 1; k < argc; k++) {
    const std::string a = argv[k];
    auto next = [&]() -> const char* {
      if (k + 1 >= argc) {
        std::fprintf(stderr, "missing value for %s\n", a.c_str());
        std::exit(2);
      }
      return argv[++k];
    };
    if (a == "--rate") o.bit_rate = std::atof(next()) * 1e6;
    else if (a == "--offset") o.offset = std::atof(next());
    else if (a == "--doppler") o.doppler = std::atof(next());
    else if (a == "--amplitude") o.amplitude = std::atof(next());
    else if (a == "--mode") o.mode = next();
    else if (a == "--seed") o.seed = static_cast<unsigned>(std::atoi(next()));
    else if (a == "--seeds") seeds = std::atoi(next());
    else if (a == "--blocks") o.blocks = std::atoi(next());
    else if (a == "--trace") o.trace = true;
    else if (a == "--ebn0") o.ebn0 = std::atof(next());
    else if (a == "--loop") o.loop = static_cast<std::uint32_t>(std::strtoul(next(), nullptr, 0));
    else if (a == "--frequency-start") o.frequency_start = std::atof(next());
    else if (a == "--timing-start") o.timing_start = std::atof(next());
    else if (a == "--settle") o.settle = true;
    else {
      std::fprintf(stderr, "unknown option %s\n", a.c_str());
      return 2;
    }
  }
  if (o.mode != "ideal" && o.mode != "tracking" && o.mode != "timed" && o.mode != "acquire") {
    std::fprintf(stderr, "mode must be ideal, tracking, timed or acquire\n");
    return 2;
  }

  if (o.settle) {
    std::printf("%s %.1f %.0f %.0f %.2f 0x%06X", o.mode.c_str(), o.bit_rate / 1e6, o.offset, o.frequency_start,
                o.timing_start, o.loop != 0xFFFFFFFFu ? o.loop : multih_default_loop(o.bit_rate));
    for (int n = 0; n < seeds; n++) {
      Options one = o;
      one.seed = o.seed + static_cast<unsigned>(n);
      std::printf(" %ld", run(one, false).settled);
    }
    std::printf("\n");
    return 0;
  }

  long runs = 0, acquired = 0, wrong = 0, checked = 0, errors = 0, flagged_wrong = 0;
  double frequency_error = 0, timing_error = 0;
  for (int n = 0; n < seeds; n++) {
    Options one = o;
    one.seed = o.seed + static_cast<unsigned>(n);
    const Result r = run(one, o.trace);
    runs++;
    if (r.acquisition >= 0) acquired++;
    if (r.errors) wrong++;
    checked += r.checked;
    errors += r.errors;
    flagged_wrong += r.flagged_wrong;
    frequency_error = std::max(frequency_error, r.frequency_error);
    timing_error = std::max(timing_error, r.timing_error);
  }
  std::printf("%s %.1f %.0f %.0f %.0f %ld %ld %ld %ld %ld %ld %.0f %.3f\n", o.mode.c_str(), o.bit_rate / 1e6, o.offset,
              o.doppler, o.amplitude, runs, acquired, wrong, checked, errors, flagged_wrong, frequency_error,
              timing_error);
  return 0;
}
