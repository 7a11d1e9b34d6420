// Bit error rate of the ARTM multi-h CPM engine model against Eb/N0
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih.hpp"
#include "tlmrx/multih_correlative.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <thread>
#include <type_traits>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;

struct Options {
  double bit_rate = 1.5e6;
  std::vector<double> ebn0{6, 8, 10, 12};
  long bits = 200000;
  double offset = 0.0;
  double doppler = 0.0;
  double amplitude = 4096.0;
  double timing_ppm = 0.0;
  std::uint32_t loop = 0xFFFFFFFFu;
  unsigned seed = 1;
  int threads = 8;
  long skip = 4000;
  long per_run = 20000;
  bool trace = false;
  bool reference = false;
  bool ideal = false;
  bool correlative = false;
  bool from_lock = false;
  bool random_offset = false;
  int symbol_shift = 0;
  MultihCorrelativeOptions variant;
};

}  // namespace

namespace {

std::uint32_t rate_word(double bit_rate) {
  return static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
}

struct Count {
  long bits = 0;
  long errors = 0;
  bool aligned = false;
  bool failed() const { return !aligned || errors * 1000 > bits; }
};

// Align the decided stream with the sent bits by an even offset
Count compare(const std::vector<uint8_t>& sent, const std::vector<uint8_t>& got, long skip) {
  Count best;
  if (got.size() < static_cast<std::size_t>(skip) + 400) return best;
  long best_errors = -1;
  long best_offset = 0;
  for (long offset = -200; offset <= 200; offset += 2) {
    long errors = 0;
    for (long k = skip; k < skip + 300; k++) {
      const long j = k + offset;
      if (j < 0 || j >= static_cast<long>(sent.size())) { errors = 1 << 30; break; }
      errors += got[static_cast<std::size_t>(k)] != sent[static_cast<std::size_t>(j)];
    }
    if (best_errors < 0 || errors < best_errors) {
      best_errors = errors;
      best_offset = offset;
    }
  }
  if (best_errors > 60) return best;
  best.aligned = true;
  for (long k = skip; k < static_cast<long>(got.size()); k++) {
    const long j = k + best_offset;
    if (j < 0 || j >= static_cast<long>(sent.size()) - 50) continue;
    best.errors += got[static_cast<std::size_t>(k)] != sent[static_cast<std::size_t>(j)];
    best.bits++;
  }
  return best;
}

// The correlative detector closes a symbol at its pulse centre, half a symbol
// before the present engine does
template <typename Demodulator>
Count run_engine(const Options& o, double ebn0_db, unsigned seed, long bit_count) {
  std::mt19937_64 generator(seed);
  std::vector<uint8_t> sent(static_cast<std::size_t>(bit_count));
  for (auto& b : sent) b = generator() & 1;

  Impairments impairments;
  impairments.amplitude = o.amplitude;
  impairments.carrier_offset = o.offset;
  impairments.doppler_rate = o.doppler;
  if (o.random_offset) {
    std::uniform_real_distribution<double> spread(-1.0, 1.0);
    impairments.carrier_offset = o.offset * spread(generator);
    impairments.doppler_rate = o.doppler * spread(generator);
  }
  impairments.carrier_phase = std::uniform_real_distribution<double>(0, 6.283185307)(generator);
  impairments.timing_offset = std::uniform_real_distribution<double>(0, 2.0 / o.bit_rate)(generator) + 4.0 / o.bit_rate;
  impairments.timing_ppm = o.timing_ppm;
  if (o.ideal) {
    impairments.carrier_phase = 0.0;
    impairments.timing_offset = ((o.correlative ? 14.0 : 9.0) + 2.0 * o.symbol_shift) / o.bit_rate;
  }
  Modulator modulator(Waveform::ArtmCpm, o.bit_rate, sent, impairments, kSampleRate);

  const double ebn0 = std::pow(10.0, ebn0_db / 10.0);
  const double sigma = std::sqrt(o.amplitude * o.amplitude * kSampleRate / o.bit_rate / ebn0 / 2.0);
  std::normal_distribution<double> noise(0.0, sigma);

  const long samples = static_cast<long>(std::ceil(modulator.burst_end() * kSampleRate)) + 256;
  auto make = [&] {
    if constexpr (std::is_same<Demodulator, MultihCorrelativeDemodulator>::value) {
      return Demodulator(o.variant);
    } else {
      return Demodulator();
    }
  };
  Demodulator demodulator = make();
  MultihContext context{};
  MultihDescriptor descriptor;
  descriptor.rate = rate_word(o.bit_rate);
  const std::uint32_t default_loop =
      o.correlative ? multih_correlative_loop(o.bit_rate) : multih_default_loop(o.bit_rate);
  descriptor.loop = o.loop != 0xFFFFFFFFu ? o.loop : default_loop;
  std::vector<uint8_t> got;
  std::vector<std::uint64_t> words, record;
  bool valid = false;
  // Start as if the hand-over and the index trial were over, which measures
  // the loops in tracking alone
  if constexpr (std::is_same<Demodulator, MultihCorrelativeDemodulator>::value) {
    if (o.from_lock) {
      MultihCorrelativeState start = MultihCorrelativeState::acquisition();
      start.locked = true;
      start.lock_level = 0;
      start.lock_count = kCorrelativeLockCountMax;
      context = start.pack(o.variant.main_states);
      valid = true;
    }
  }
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
    MultihContext next;
    demodulator.run_block(descriptor, words, context, next, record);
    context = next;
    valid = true;
    const unsigned count = (record[0] >> 17) & 1023;
    for (unsigned b = 0; b < count; b++) got.push_back((record[3 + b / 32] >> (31 - b % 32)) & 1);
    if (o.trace) {
      const auto& s = demodulator.state();
      std::printf("block %ld locked %d freq %.1f Hz step %.6f amp %u lock %d parity %d ratio %.3f\n", start / 256,
                  s.locked ? 1 : 0, static_cast<int32_t>(s.frequency) / 4294967296.0 * kSampleRate,
                  (descriptor.rate + static_cast<int32_t>(s.timing_integral)) / 4294967296.0, s.amplitude,
                  s.lock_level, s.parity ? 1 : 0, s.lock_level / 256.0 / (s.amplitude >> std::max(0, 31 - __builtin_clz(s.amplitude) - 8)));
    }
  }
  return compare(sent, got, o.skip);
}

// Full-state reference with exact synchronization, four samples per symbol
Count run_reference(double ebn0_db, unsigned seed, long bit_count) {
  constexpr int kOversampling = 4;
  constexpr long kFirst = 4;
  std::mt19937_64 generator(seed);
  std::vector<uint8_t> sent(static_cast<std::size_t>(bit_count));
  for (auto& b : sent) b = generator() & 1;
  const auto symbols = artm_symbols(sent);

  // Symbol rate 1, pulse of symbol 0 starting at t = 0
  Impairments impairments;
  impairments.timing_offset = 1.5;
  Modulator modulator(Waveform::ArtmCpm, 2.0, sent, impairments, kOversampling);
  const double ebn0 = std::pow(10.0, ebn0_db / 10.0);
  // Es = 2 Eb per symbol of unit amplitude, spread over the oversampling
  std::normal_distribution<double> noise(0.0, std::sqrt(kOversampling / (2.0 * ebn0) / 2.0));

  int phase = 0;
  for (long i = 0; i <= kFirst - 3; i++) phase += MultihDemodulator::increment(i % 2 != 0, (symbols[static_cast<std::size_t>(i)] + 3) / 2);
  static const MultihReference prototype(kOversampling);
  MultihReference detector = prototype;
  detector.start(kFirst, (symbols[kFirst - 2] + 3) / 2, (symbols[kFirst - 1] + 3) / 2, phase & 31, kFirst % 2);

  Count count;
  count.aligned = true;
  long decided = kFirst;
  const long symbol_count = static_cast<long>(symbols.size());
  std::vector<std::complex<double>> samples(kOversampling);
  for (long n = kFirst; n + 2 < symbol_count; n++) {
    for (int j = 0; j < kOversampling; j++) {
      const double t = n + (j + 0.5) / kOversampling;
      samples[static_cast<std::size_t>(j)] = modulator.at(t) + std::complex<double>(noise(generator), noise(generator));
    }
    const int code = detector.step(samples);
    if (code < 0) continue;
    if (decided >= kFirst + 20) {
      const int sent_code = (symbols[static_cast<std::size_t>(decided)] + 3) / 2;
      count.bits += 2;
      count.errors += ((code ^ sent_code) >> 1 & 1) + ((code ^ sent_code) & 1);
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
    else if (a == "--per-run") o.per_run = std::atol(next());
    else if (a == "--skip") o.skip = std::atol(next());
    else if (a == "--trace") o.trace = true;
    else if (a == "--reference") o.reference = true;
    else if (a == "--ideal") o.ideal = true;
    else if (a == "--correlative") o.correlative = true;
    else if (a == "--from-lock") o.from_lock = true;
    else if (a == "--random-offset") o.random_offset = true;
    else if (a == "--symbol-shift") o.symbol_shift = std::atoi(next());
    else if (a == "--main-states") o.variant.main_states = std::atoi(next());
    else if (a == "--power-of-two") o.variant.power_of_two_scaling = true;
    else if (a == "--correlation-bits") o.variant.correlation_bits = std::atoi(next());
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

  if (!o.variant.valid()) {
    std::fprintf(stderr, "--main-states takes 64 or 16, --correlation-bits 11 or 8\n");
    return 2;
  }
  if (o.correlative) {
    std::printf("# correlative detector: %d states, %s scaling, %d-bit correlations\n", o.variant.main_states,
                o.variant.power_of_two_scaling ? "power-of-two" : "reciprocal", o.variant.correlation_bits);
  }
  std::printf("# detector ebn0_db bits errors ber unaligned_runs failed_runs runs\n");
  for (double ebn0 : o.ebn0) {
    long bits = 0, errors = 0, unaligned = 0, failed = 0, runs = 0;
    unsigned run = 0;
    while (bits < o.bits) {
      std::vector<Count> results(static_cast<std::size_t>(o.threads));
      std::vector<std::thread> workers;
      for (int t = 0; t < o.threads; t++) {
        const unsigned seed = o.seed * 1000003u + static_cast<unsigned>(ebn0 * 100) * 7919u + run++;
        workers.emplace_back([&, t, seed] {
          results[static_cast<std::size_t>(t)] =
              o.reference     ? run_reference(ebn0, seed, o.per_run)
              : o.correlative ? run_engine<MultihCorrelativeDemodulator>(o, ebn0, seed, o.per_run)
                              : run_engine<MultihDemodulator>(o, ebn0, seed, o.per_run);
        });
      }
      for (auto& w : workers) w.join();
      long added = 0;
      for (const auto& r : results) {
        if (!r.aligned) unaligned++;
        if (r.failed()) failed++;
        runs++;
        bits += r.bits;
        errors += r.errors;
        added += r.bits;
      }
      // A row where every run fails still ends, after four times the runs
      // its bit count needs
      if (o.trace || (added == 0 && runs >= 4 * (o.bits / o.per_run + 1))) break;
    }
    const std::string name = o.reference     ? "reference"
                             : o.correlative ? "correlative-" + std::to_string(o.bit_rate / 1e6).substr(0, 3)
                                             : "multih-" + std::to_string(o.bit_rate / 1e6).substr(0, 3);
    std::printf("%s %.2f %ld %ld %.3e %ld %ld %ld\n", name.c_str(), ebn0, bits, errors,
                bits ? static_cast<double>(errors) / bits : 1.0, unaligned, failed, runs);
    std::fflush(stdout);
  }
  return 0;
}
