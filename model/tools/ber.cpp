// Bit error rate of the SOQPSK-TG engine model against Eb/N0
#include "tlmrx/modulators.hpp"
#include "tlmrx/soqpsk.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <thread>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;

struct Options {
  double bit_rate = 1.5e6;
  std::vector<double> ebn0{4, 5, 6, 7, 8, 9, 10};
  long bits = 200000;
  double offset = 0.0;
  double doppler = 0.0;
  double amplitude = 4096.0;
  double timing_ppm = 0.0;
  std::uint32_t loop = 0xFFFFFFFFu;
  unsigned seed = 1;
  int threads = 8;
  long skip = 2000;
  bool trace = false;
  bool ideal = false;
  bool reference = false;
  double phase = -1.0;
  bool acquire = false;
  int runs = 20;
  long burst = 5000;
  int lead = 12;
  long allowance = 1500;
  bool octave = false;
  bool each = false;
};

// Acquisition gains (100 kHz within a few milliseconds). The integrators act
// per sample, so the slower rate takes smaller integral and frequency gains.
std::uint32_t default_loop(double bit_rate) {
  SoqpskLoopGains g{};
  g.phase_proportional = 18;
  g.timing_proportional = 19;
  if (bit_rate >= 1.0e6) {
    g.phase_integral = 10;
    g.timing_integral = 10;
    g.frequency = 9;
  } else {
    g.phase_integral = 8;
    g.timing_integral = 8;
    g.frequency = 8;
  }
  return g.encode();
}

std::uint32_t rate_word(double bit_rate) {
  return static_cast<std::uint32_t>(std::llround(bit_rate / kSampleRate * 4294967296.0));
}

struct Count {
  long bits = 0;
  long errors = 0;
  long slips = 0;
  bool aligned = false;
};

// Align the decided stream with the sent bits at the first 300-bit window
// after `skip` that fits, then count from there. The offset is always
// searched, the rail polarities only for `flips` > 1.
Count compare(const std::vector<uint8_t>& sent, const std::vector<uint8_t>& got, long skip, int flips) {
  Count best;
  long best_errors = -1;
  long best_offset = 0;
  int best_flip = 0;
  for (; skip + 300 <= static_cast<long>(got.size()); skip += 300) {
    best_errors = -1;
    for (long offset = -80; offset <= 80; offset++) {
      for (int flip = 0; flip < flips; flip++) {
        long errors = 0;
        for (long k = skip; k < skip + 300; k++) {
          const long j = k + offset;
          if (j < 0 || j >= static_cast<long>(sent.size())) { errors = 1 << 30; break; }
          const int invert = (j % 2 == 0) ? (flip & 1) : (flip >> 1);
          errors += (got[static_cast<std::size_t>(k)] ^ invert) != sent[static_cast<std::size_t>(j)];
        }
        if (best_errors < 0 || errors < best_errors) {
          best_errors = errors;
          best_offset = offset;
          best_flip = flip;
        }
      }
    }
    if (best_errors <= 60) break;
  }
  if (best_errors < 0 || best_errors > 60) return best;
  best.aligned = true;

  // Count in windows of 500 bits. A window with more than 50 errors under the
  // current alignment is searched again within 8 bits; a better alignment is
  // counted as a slip, as a frame synchronizer downstream would re-lock.
  constexpr long kWindow = 500;
  const auto window_errors = [&](long from, long to, long offset, int flip, long& bits) {
    long errors = 0;
    bits = 0;
    for (long k = from; k < to; k++) {
      const long j = k + offset;
      if (j < 0 || j >= static_cast<long>(sent.size()) - 50) continue;
      const int invert = (j % 2 == 0) ? (flip & 1) : (flip >> 1);
      errors += (got[static_cast<std::size_t>(k)] ^ invert) != sent[static_cast<std::size_t>(j)];
      bits++;
    }
    return errors;
  };
  for (long from = skip; from < static_cast<long>(got.size()); from += kWindow) {
    const long to = std::min(from + kWindow, static_cast<long>(got.size()));
    long bits = 0;
    long errors = window_errors(from, to, best_offset, best_flip, bits);
    if (errors * 10 > kWindow) {
      bool slipped = false;
      for (long offset = best_offset - 8; offset <= best_offset + 8; offset++) {
        for (int flip = 0; flip < flips; flip++) {
          long trial_bits = 0;
          const long trial = window_errors(from, to, offset, flip, trial_bits);
          if (trial * 10 <= kWindow && trial < errors) {
            errors = trial;
            bits = trial_bits;
            best_offset = offset;
            best_flip = flip;
            slipped = true;
          }
        }
      }
      if (slipped) best.slips++;
    }
    best.errors += errors;
    best.bits += bits;
  }
  return best;
}

// Decoded bits against the data bits, and the detector's own decisions
// (the decoded bits coded again, which restores them up to the rail
// polarities) against the coded bits
struct EngineCount {
  Count decoded;
  Count raw;
};

EngineCount run_engine(const Options& o, double ebn0_db, unsigned seed, long bit_count) {
  std::mt19937_64 generator(seed);
  std::vector<uint8_t> sent(static_cast<std::size_t>(bit_count));
  for (auto& b : sent) b = generator() & 1;

  Impairments impairments;
  impairments.amplitude = o.amplitude;
  impairments.carrier_offset = o.offset;
  impairments.doppler_rate = o.doppler;
  impairments.carrier_phase = std::uniform_real_distribution<double>(0, 6.283185307)(generator);
  impairments.timing_offset = std::uniform_real_distribution<double>(0, 1.0 / o.bit_rate)(generator) + 4.0 / o.bit_rate;
  impairments.timing_ppm = o.timing_ppm;
  if (o.ideal) impairments.timing_offset = 0.5 / o.bit_rate + 4.0 / o.bit_rate;
  if (o.phase >= 0.0) impairments.carrier_phase = o.phase;
  Modulator modulator(Waveform::SoqpskTg, o.bit_rate, sent, impairments, kSampleRate);

  const double ebn0 = std::pow(10.0, ebn0_db / 10.0);
  const double sigma = std::sqrt(o.amplitude * o.amplitude * kSampleRate / o.bit_rate / ebn0 / 2.0);
  std::normal_distribution<double> noise(0.0, sigma);

  const long samples = static_cast<long>(std::ceil(modulator.burst_end() * kSampleRate)) + 256;
  SoqpskDemodulator demodulator;
  SoqpskContext context{};
  SoqpskDescriptor descriptor;
  descriptor.rate = rate_word(o.bit_rate);
  descriptor.loop = o.loop != 0xFFFFFFFFu ? o.loop : default_loop(o.bit_rate);
  std::vector<uint8_t> got;
  std::vector<std::uint64_t> words, record;
  bool valid = false;
  for (long start = 0; start < samples; start += 256) {
    words.clear();
    for (int k = 0; k < 256; k++) {
      const auto x = modulator.step();
      const long i = std::lround(x.real() + noise(generator));
      const long q = std::lround(x.imag() + noise(generator));
      const auto clamp = [](long v) { return std::max(-32768L, std::min(32767L, v)); };
      words.push_back((static_cast<std::uint64_t>(clamp(i)) & 0xFFFF) << 20 |
                      (static_cast<std::uint64_t>(clamp(q)) & 0xFFFF) << 4);
    }
    descriptor.ctx_valid = valid;
    descriptor.length = 256;
    SoqpskContext next;
    demodulator.run_block(descriptor, words, context, next, record);
    context = next;
    valid = true;
    const unsigned count = (record[0] >> 17) & 1023;
    for (unsigned b = 0; b < count; b++) got.push_back((record[3 + b / 32] >> (31 - b % 32)) & 1);
    if (o.trace) {
      const auto& s = demodulator.state();
      std::printf("block %ld locked %d freq %.1f Hz step %.6f amp %u lock %d y %d flag %d mean %d\n", start / 256, s.locked ? 1 : 0,
                  static_cast<int32_t>(s.frequency) / 4294967296.0 * kSampleRate,
                  (descriptor.rate + static_cast<int32_t>(s.timing_integral)) / 4294967296.0, s.amplitude,
                  s.lock_level, demodulator.last_decision_value(), s.lock_flag ? 1 : 0, s.lock_mean);
    }
  }
  EngineCount result;
  result.decoded = compare(sent, got, o.skip, 1);
  result.raw = compare(soqpsk_differential_encode(sent), soqpsk_differential_encode(got), o.skip, 4);
  return result;
}

// Acquisition of a burst that starts out of noise, as the top-level checker
// sees it: the first record that begins four records in a row with the lock
// flag, counted in bits from the burst's first bit by the record's stamp
struct Acquisition {
  long bits = -1;       // -1 when the burst never acquired
  long errors = 0;      // decoded bits from 256 bits after acquisition to the burst end
  long compared = 0;
  long last_error = -1;   // burst bit index of the last of those errors
  int drops = 0;        // unlocked records after acquisition, within the burst
  double amplitude = 0.0;
};

Acquisition run_acquisition(const Options& o, double ebn0_db, unsigned seed) {
  constexpr std::uint64_t kTimeBase = 1000000;   // keeps the stamps of bits before block 0 positive
  constexpr double kBlockTime = 256.0 / kSampleRate;
  std::mt19937_64 generator(seed);
  std::vector<uint8_t> sent(static_cast<std::size_t>(o.burst));
  for (auto& b : sent) b = generator() & 1;

  // Random carrier phase, and a burst start anywhere in a block. The loops
  // normalize by a power of two near the amplitude, so within an octave their
  // gains range over a factor of up to 3 (phase, timing) and 4 (frequency),
  // which --octave covers with a random amplitude from o.amplitude to twice that.
  Impairments impairments;
  const double amplitude = o.amplitude * (o.octave ? std::pow(2.0, std::uniform_real_distribution<double>(0, 1)(generator)) : 1.0);
  impairments.amplitude = amplitude;
  impairments.carrier_offset = o.offset;
  impairments.doppler_rate = o.doppler;
  impairments.timing_ppm = o.timing_ppm;
  impairments.carrier_phase = std::uniform_real_distribution<double>(0, 6.283185307)(generator);
  impairments.timing_offset = (o.lead + std::uniform_real_distribution<double>(0, 1)(generator)) * kBlockTime;
  if (o.phase >= 0.0) impairments.carrier_phase = o.phase;
  Modulator modulator(Waveform::SoqpskTg, o.bit_rate, sent, impairments, kSampleRate);

  const double ebn0 = std::pow(10.0, ebn0_db / 10.0);
  const double sigma = std::sqrt(amplitude * amplitude * kSampleRate / o.bit_rate / ebn0 / 2.0);
  std::normal_distribution<double> noise(0.0, sigma);

  const long blocks = static_cast<long>(std::ceil(modulator.burst_end() / kBlockTime));
  SoqpskDemodulator demodulator;
  SoqpskContext context{};
  SoqpskDescriptor descriptor;
  descriptor.rate = rate_word(o.bit_rate);
  descriptor.loop = o.loop != 0xFFFFFFFFu ? o.loop : default_loop(o.bit_rate);
  descriptor.length = 256;
  std::vector<uint8_t> got;
  std::vector<long> first_index, first_bit;
  std::vector<bool> locked;
  std::vector<std::uint64_t> words, record;
  for (long block = 0; block < blocks; block++) {
    words.clear();
    for (int k = 0; k < 256; k++) {
      const auto x = modulator.step();
      const auto clamp = [](long v) { return std::max(-32768L, std::min(32767L, v)); };
      const long i = clamp(std::lround(x.real() + noise(generator)));
      const long q = clamp(std::lround(x.imag() + noise(generator)));
      words.push_back((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
    }
    descriptor.ctx_valid = block > 0;
    descriptor.time = kTimeBase + static_cast<std::uint64_t>(block) * 256 * 16 / 5;
    SoqpskContext next;
    demodulator.run_block(descriptor, words, context, next, record);
    context = next;

    // Stamp in 100 ns ticks of the record's first bit
    const std::uint64_t stamp = (record[1] & 0xFFFFFFFFull) | ((record[2] >> 16) & 0xFFFF) << 32;
    first_bit.push_back(std::lround(((static_cast<double>(stamp) - kTimeBase) * 1e-7 - impairments.timing_offset) * o.bit_rate));
    first_index.push_back(static_cast<long>(got.size()));
    locked.push_back((record[0] >> 14) & 1);
    const unsigned count = (record[0] >> 17) & 1023;
    for (unsigned b = 0; b < count; b++) got.push_back((record[3 + b / 32] >> (31 - b % 32)) & 1);
    if (o.trace) {
      const auto& s = demodulator.state();
      std::printf("block %ld bit %ld locked %d flag %d freq %.1f Hz mean %d level %d\n", block, first_bit.back(),
                  s.locked ? 1 : 0, s.lock_flag ? 1 : 0,
                  static_cast<int32_t>(s.frequency) / 4294967296.0 * kSampleRate, s.lock_mean, s.lock_level);
    }
  }

  Acquisition result;
  result.amplitude = amplitude;
  long found = -1;
  for (long b = 0; b + 3 < blocks && found < 0; b++) {
    if (first_bit[static_cast<std::size_t>(b)] < -40) continue;
    bool run = true;
    for (long k = 0; k < 4; k++) run = run && locked[static_cast<std::size_t>(b + k)];
    if (run) found = b;
  }
  if (found < 0) return result;
  result.bits = std::max(0L, first_bit[static_cast<std::size_t>(found)]);

  // Records that end before the burst's last bit must keep the flag
  for (long b = found; b < blocks; b++) {
    const std::size_t n = static_cast<std::size_t>(b);
    const long end = n + 1 < first_bit.size() ? first_bit[n + 1] : o.burst;
    if (end < o.burst - 40 && !locked[n]) result.drops++;
  }

  // Decoded bits against the data bits, offset searched near the stamp's
  const long from = first_index[static_cast<std::size_t>(found)] + 256;
  const long centre = first_bit[static_cast<std::size_t>(found)] - first_index[static_cast<std::size_t>(found)];
  long best = -1;
  for (long offset = centre - 4; offset <= centre + 4; offset++) {
    long errors = 0, bits = 0, last = -1;
    for (long k = from; k < static_cast<long>(got.size()); k++) {
      const long j = k + offset;
      if (j < 0 || j + 40 >= o.burst) continue;
      if (got[static_cast<std::size_t>(k)] != sent[static_cast<std::size_t>(j)]) {
        errors++;
        last = j;
      }
      bits++;
    }
    if (best < 0 || errors < best) {
      best = errors;
      result.errors = errors;
      result.compared = bits;
      result.last_error = last;
    }
  }
  return result;
}

// Full-state reference with exact synchronization, four samples per bit
Count run_reference(double ebn0_db, unsigned seed, long bit_count) {
  constexpr int kOversampling = 4;
  constexpr long kFirst = 10;
  std::mt19937_64 generator(seed);
  std::vector<uint8_t> sent(static_cast<std::size_t>(bit_count));
  for (auto& b : sent) b = generator() & 1;

  Impairments impairments;
  impairments.timing_offset = 4.0 - 0.5 / kOversampling;
  Modulator modulator(Waveform::SoqpskTg, 1.0, sent, impairments, kOversampling);
  const double ebn0 = std::pow(10.0, ebn0_db / 10.0);
  std::normal_distribution<double> noise(0.0, std::sqrt(kOversampling / ebn0 / 2.0));

  // The modulator codes the data bits, and the detector decides the coded ones
  const auto coded = soqpsk_differential_encode(sent);
  const auto alpha = soqpsk_precode(coded);
  int turns = 0;
  for (long i = 0; i <= kFirst - 8; i++) turns += alpha[static_cast<std::size_t>(i)];
  std::vector<uint8_t> history(coded.begin() + (kFirst - 9), coded.begin() + kFirst);

  static const SoqpskReference prototype(kOversampling);
  SoqpskReference detector = prototype;
  detector.start(kFirst, history, ((turns % 4) + 4) % 4);

  Count count;
  count.aligned = true;
  long decided = kFirst;
  std::vector<std::complex<double>> samples(kOversampling);
  for (long n = kFirst - 4; n + 4 < bit_count; n++) {
    for (int j = 0; j < kOversampling; j++) {
      const double t = static_cast<double>(kOversampling * (4 + n) + j) / kOversampling;
      samples[static_cast<std::size_t>(j)] = modulator.at(t) + std::complex<double>(noise(generator), noise(generator));
    }
    const int bit = detector.step(samples);
    if (bit < 0) continue;
    if (decided >= kFirst + 20) {
      count.bits++;
      count.errors += (bit != coded[static_cast<std::size_t>(decided)]);
    }
    decided++;
  }
  return count;
}

}  // namespace

int main(int argc, char** argv) {
  Options o;
  for (int k = 1; k < argc; k++) {
    const std::string a = argv[k];
    auto next = [&]() -> const char* {
      if (k + 1 >= argc) { std::fprintf(stderr, "missing value for %s\n", a.c_str()); std::exit(2); }
      return argv[++k];
    };
    if (a == "--rate") o.bit_rate = std::atof(next()) * 1e6;
    else if (a == "--bits") o.bits = std::atol(next());
    else if (a == "--offset") o.offset = std::atof(next());
    else if (a == "--doppler") o.doppler = std::atof(next());
    else if (a == "--amplitude") o.amplitude = std::atof(next());
    else if (a == "--ppm") o.timing_ppm = std::atof(next());
    else if (a == "--loop") o.loop = static_cast<std::uint32_t>(std::strtoul(next(), nullptr, 0));
    else if (a == "--seed") o.seed = static_cast<unsigned>(std::atoi(next()));
    else if (a == "--threads") o.threads = std::atoi(next());
    else if (a == "--trace") o.trace = true;
    else if (a == "--ideal") o.ideal = true;
    else if (a == "--skip") o.skip = std::atol(next());
    else if (a == "--reference") o.reference = true;
    else if (a == "--phase") o.phase = std::atof(next());
    else if (a == "--acquire") o.acquire = true;
    else if (a == "--runs") o.runs = std::atoi(next());
    else if (a == "--burst") o.burst = std::atol(next());
    else if (a == "--each") o.each = true;
    else if (a == "--lead") o.lead = std::atoi(next());
    else if (a == "--octave") o.octave = true;
    else if (a == "--allowance") o.allowance = std::atol(next());
    else if (a == "--ebn0") {
      o.ebn0.clear();
      std::string list = next();
      std::size_t p = 0;
      while (p < list.size()) {
        std::size_t q = list.find(',', p);
        if (q == std::string::npos) q = list.size();
        o.ebn0.push_back(std::atof(list.substr(p, q - p).c_str()));
        p = q + 1;
      }
    } else {
      std::fprintf(stderr, "unknown option %s\n", a.c_str());
      return 2;
    }
  }

  // Acquisition runs give one line per point, and one per run with --each.
  // A burst that never acquires counts as the longest.
  if (o.acquire) {
    std::printf("# rate_mbps ebn0_db offset_hz doppler_hz_s amplitude_low amplitude_high loop runs acquired median_bits "
                "max_bits runs_over_allowance runs_with_errors runs_with_drops\n");
    const std::uint32_t loop = o.loop != 0xFFFFFFFFu ? o.loop : default_loop(o.bit_rate);
    for (double ebn0 : o.ebn0) {
      std::vector<Acquisition> results(static_cast<std::size_t>(o.runs));
      for (int first = 0; first < o.runs; first += o.threads) {
        std::vector<std::thread> workers;
        for (int r = first; r < std::min(o.runs, first + o.threads); r++) {
          const unsigned seed = o.seed * 1000003u + static_cast<unsigned>(ebn0 * 100) * 7919u + static_cast<unsigned>(r);
          workers.emplace_back([&, r, seed] { results[static_cast<std::size_t>(r)] = run_acquisition(o, ebn0, seed); });
        }
        for (auto& w : workers) w.join();
      }

      int acquired = 0, over = 0, with_errors = 0, with_drops = 0;
      std::vector<long> bits;
      for (int r = 0; r < o.runs; r++) {
        const auto& a = results[static_cast<std::size_t>(r)];
        if (o.each) {
          std::printf("run %d amplitude %.0f bits %ld errors %ld of %ld last %ld drops %d\n", r, a.amplitude, a.bits,
                      a.errors, a.compared, a.last_error, a.drops);
        }
        acquired += a.bits >= 0;
        over += a.bits < 0 || a.bits > o.allowance;
        with_errors += a.errors > 0;
        with_drops += a.drops > 0;
        bits.push_back(a.bits >= 0 ? a.bits : o.burst);
      }
      std::sort(bits.begin(), bits.end());
      std::printf("%.3f %.2f %.0f %.0f %.0f %.0f 0x%06x %d %d %ld %ld %d %d %d\n", o.bit_rate / 1e6, ebn0, o.offset,
                  o.doppler, o.amplitude, o.octave ? 2 * o.amplitude : o.amplitude, loop, o.runs, acquired,
                  bits[bits.size() / 2], bits.back(), over, with_errors, with_drops);
      std::fflush(stdout);
    }
    return 0;
  }

  // Engine runs give two lines per point: the decoded bits, and the
  // detector's decisions before the differential decoder (prefix raw-)
  std::printf("# rate_mbps ebn0_db bits errors ber slips unaligned_runs\n");
  for (double ebn0 : o.ebn0) {
    const long per_run = 20000;
    Count total[2];
    long unaligned[2] = {0, 0};
    unsigned run = 0;
    while (total[0].bits < o.bits) {
      std::vector<EngineCount> results(static_cast<std::size_t>(o.threads));
      std::vector<std::thread> workers;
      for (int t = 0; t < o.threads; t++) {
        const unsigned seed = o.seed * 1000003u + static_cast<unsigned>(ebn0 * 100) * 7919u + run++;
        workers.emplace_back([&, t, seed] {
          auto& r = results[static_cast<std::size_t>(t)];
          if (o.reference) r.decoded = run_reference(ebn0, seed, per_run);
          else r = run_engine(o, ebn0, seed, per_run);
        });
      }
      for (auto& w : workers) w.join();
      for (const auto& r : results) {
        const Count* pair[2] = {&r.decoded, &r.raw};
        for (int k = 0; k < 2; k++) {
          if (!pair[k]->aligned) unaligned[k]++;
          total[k].bits += pair[k]->bits;
          total[k].errors += pair[k]->errors;
          total[k].slips += pair[k]->slips;
        }
      }
      if (o.trace) break;
    }
    const std::string name = o.reference ? "reference" : std::to_string(o.bit_rate / 1e6).substr(0, 5);
    for (int k = 0; k < (o.reference ? 1 : 2); k++) {
      std::printf("%s%s %.2f %ld %ld %.3e %ld %ld\n", k ? "raw-" : "", name.c_str(), ebn0, total[k].bits, total[k].errors,
                  total[k].bits ? static_cast<double>(total[k].errors) / total[k].bits : 1.0, total[k].slips, unaligned[k]);
    }
    std::fflush(stdout);
  }
  return 0;
}
