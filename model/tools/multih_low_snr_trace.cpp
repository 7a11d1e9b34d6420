// Low-SNR bursts of the correlative multi-h model test, traced block by block against the modulator
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih.hpp"
#include "tlmrx/multih_correlative.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;

double hertz(std::uint32_t frequency) { return static_cast<std::int32_t>(frequency) / 4294967296.0 * kSampleRate; }

// Timing error in symbols, modulo one symbol, so a wrong index is not told apart
double timing_error(const MultihCorrelativeState& s, double now, double bit_rate, double timing_bits) {
  const double value = (now - timing_bits / bit_rate) * bit_rate / 2.0 - s.timing / 4294967296.0 + (s.parity ? 1.0 : 0.0);
  return value - std::floor(value + 0.5);
}

// Fewest wrong bits of one record over every offset within reach of its start
long record_errors(const std::vector<std::uint8_t>& got, const std::vector<std::uint8_t>& sent, long first, long reach) {
  long best = -1;
  for (long offset = -reach; offset <= reach; offset++) {
    long wrong = 0;
    for (long k = first; k < static_cast<long>(got.size()); k++) {
      const long j = k + offset;
      wrong += j < 0 || j >= static_cast<long>(sent.size()) || got[static_cast<std::size_t>(k)] != sent[static_cast<std::size_t>(j)];
    }
    if (best < 0 || wrong < best) best = wrong;
  }
  return best;
}

// Timing error in symbols, -1 to 1, where +-1 is the right sampling with the
// other index sequence
double slip(const MultihCorrelativeState& s, double now, double bit_rate, double timing_bits) {
  const double value = (now - timing_bits / bit_rate) * bit_rate / 2.0 - s.timing / 4294967296.0 + (s.parity ? 1.0 : 0.0) - 1.0;
  return value - 2.0 * std::floor((value + 1.0) / 2.0);
}

struct Statistic {
  double count = 0, sum = 0, squares = 0;
  void add(double v) { count++; sum += v; squares += v * v; }
  double mean() const { return count ? sum / count : 0.0; }
  double deviation() const { return count ? std::sqrt(std::max(0.0, squares / count - mean() * mean())) : 0.0; }
};

// Search with both frequency loops open and the carrier exactly on the
// nominal frequency plus error Hz, from a random timing and phase. Each
// window is filed by its timing error in sixths of a symbol: the class's
// residual, the unconfirmed closes and the summed |I| + |Q| of the largest
// pair correlation, over the closes that the residual counts. A burst picks
// right when the least residual, fewest misses or largest sum is the window
// nearest the carrier's timing.
void open_search(double rate, double ebn0, double error, unsigned first_seed, int seeds) {
  std::array<Statistic, 13> residual, unconfirmed, energy;
  int picked[3] = {0, 0, 0};
  int searched = 0;
  for (unsigned seed = first_seed; seed < first_seed + static_cast<unsigned>(seeds); seed++) {
    std::mt19937_64 generator(seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    const double timing = 4.0 * unit(generator);
    const int count = 24;
    std::vector<std::uint8_t> sent(static_cast<std::size_t>(rate / kSampleRate * 256 * count) + 64);
    for (auto& bit : sent) bit = generator() & 1;
    Impairments impairments;
    impairments.amplitude = 5000.0;
    impairments.carrier_offset = error;
    impairments.carrier_phase = 2.0 * 3.14159265358979323846 * unit(generator);
    impairments.timing_offset = timing / rate;
    Modulator modulator(Waveform::ArtmCpm, rate, sent, impairments, kSampleRate);
    const double sigma = std::sqrt(5000.0 * 5000.0 * kSampleRate / rate / std::pow(10.0, ebn0 / 10.0) / 2.0);
    std::normal_distribution<double> noise(0.0, sigma);

    MultihCorrelativeDemodulator demodulator;
    MultihContext context{};
    MultihDescriptor d;
    d.rate = static_cast<std::uint32_t>(std::llround(rate / 2.0 / kSampleRate * 4294967296.0));
    d.loop = multih_correlative_loop(rate) & ~(1023u << 20);
    d.time = 1000000;
    const unsigned scale = 1 + ((d.loop >> 30) & 3);
    std::vector<double> window_residual, window_misses, window_energy, window_slip;
    double misses = 0, largest = 0, last_slip = 0;
    unsigned place = 0;
    long sample = 0;
    for (int block = 0; block < count && window_residual.size() < 12; block++) {
      d.ctx_valid = block > 0;
      d.first = block == 0;
      demodulator.begin(d, context);
      for (int k = 0; k < 256; k++, sample++) {
        // The close of the next sample reads the correlations that this state holds
        double size = 0;
        for (int p = 0; p < 16; p++) {
          const auto& a = demodulator.state().accumulator;
          size = std::max(size, std::fabs(static_cast<double>(a[2 * p])) + std::fabs(static_cast<double>(a[2 * p + 1])));
        }
        const auto x = modulator.step();
        const long i = std::max(-32768L, std::min(32767L, std::lround(x.real() + noise(generator))));
        const long q = std::max(-32768L, std::min(32767L, std::lround(x.imag() + noise(generator))));
        demodulator.step((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
        const MultihCorrelativeState& s = demodulator.state();
        const MultihCorrelativeTrace& t = demodulator.trace();
        if (!t.close || s.locked || s.lock_count <= 48 * scale) continue;

        // Settle of each window as in the class's schedule
        const unsigned settle = (s.noise == 0 ? 4 : s.noise == 1 ? 16 : 11) * scale;
        if (place >= settle) {
          misses += !t.close_held;
          largest += size;
        }
        place++;
        if (t.window < 0) {
          last_slip = slip(s, (sample + 1) / kSampleRate, rate, timing);
          continue;
        }
        window_residual.push_back(t.window_residual);
        window_misses.push_back(misses);
        window_energy.push_back(largest);
        window_slip.push_back(last_slip);
        misses = largest = 0;
        place = 0;
      }
      std::vector<std::uint64_t> record;
      demodulator.end(context, record);
      d.time += 819;
    }
    if (window_residual.size() < 12) continue;
    searched++;
    int nearest = 0;
    int least[3] = {0, 0, 0};
    for (int w = 0; w < 12; w++) {
      if (std::fabs(window_slip[w]) < std::fabs(window_slip[nearest])) nearest = w;
      if (window_residual[w] < window_residual[least[0]]) least[0] = w;
      if (window_misses[w] < window_misses[least[1]]) least[1] = w;
      if (window_energy[w] > window_energy[least[2]]) least[2] = w;
      const int bin = std::max(0, std::min(12, static_cast<int>(std::lround(window_slip[w] * 6.0)) + 6));
      residual[bin].add(window_residual[w]);
      unconfirmed[bin].add(window_misses[w]);
      energy[bin].add(window_energy[w]);
    }
    for (int k = 0; k < 3; k++) picked[k] += least[k] == nearest;
  }
  std::printf("%.1f Mb/s %.1f dB, %+.0f Hz, loops open: nearest window picked by residual %d, misses %d, correlation %d of %d\n",
              rate / 1e6, ebn0, error, picked[0], picked[1], picked[2], searched);
  std::printf("  sixths  windows  residual (sd)        unconfirmed (sd)   largest correlation (sd)\n");
  for (int b = 0; b < 13; b++) {
    if (residual[b].count == 0) continue;
    std::printf("  %+3d  %6.0f  %8.0f (%6.0f)  %8.1f (%5.1f)  %11.0f (%8.0f)\n", b - 6, residual[b].count, residual[b].mean(),
                residual[b].deviation(), unconfirmed[b].mean(), unconfirmed[b].deviation(), energy[b].mean(), energy[b].deviation());
  }
}

}  // namespace

// The burst of the model test's run(): 5,000 LSB, phase 1 rad, first bit
// 0.37 bits late, 100 blocks
int main(int argc, char** argv) {
  double rate = 1.5e6;
  double ebn0 = 6.0;
  double offset = 10e3;
  double ppm = 0.0;
  unsigned first_seed = 9300;
  int seeds = 16;
  bool blocks = false;
  bool windows = false;
  bool open = false;
  for (int k = 1; k < argc; k++) {
    const std::string a = argv[k];
    auto value = [&]() { return k + 1 < argc ? std::string(argv[++k]) : std::string("0"); };
    if (a == "--rate") rate = std::atof(value().c_str()) * 1e6;
    else if (a == "--ebn0") ebn0 = std::atof(value().c_str());
    else if (a == "--offset") offset = std::atof(value().c_str());
    else if (a == "--ppm") ppm = std::atof(value().c_str());
    else if (a == "--seed") first_seed = static_cast<unsigned>(std::atoi(value().c_str()));
    else if (a == "--seeds") seeds = std::atoi(value().c_str());
    else if (a == "--blocks") blocks = true;
    else if (a == "--windows") windows = true;
    else if (a == "--open") open = true;
    else {
      std::fprintf(stderr, "usage: %s [--rate Mb/s] [--ebn0 dB] [--offset Hz] [--ppm bit clock] [--seed n] [--seeds n] [--blocks] [--windows] [--open]\n", argv[0]);
      return 2;
    }
  }

  if (open) {
    open_search(rate, ebn0, offset, first_seed, seeds);
    return 0;
  }

  for (unsigned seed = first_seed; seed < first_seed + static_cast<unsigned>(seeds); seed++) {
    const int count = 100;
    const double amplitude = 5000.0;
    const double timing = 0.37;
    std::mt19937_64 generator(seed);
    std::vector<std::uint8_t> sent(static_cast<std::size_t>(rate / kSampleRate * 256 * count) + 64);
    for (auto& bit : sent) bit = generator() & 1;
    Impairments impairments;
    impairments.amplitude = amplitude;
    impairments.carrier_offset = offset;
    impairments.carrier_phase = 1.0;
    impairments.timing_offset = timing / rate;
    impairments.timing_ppm = ppm;
    Modulator modulator(Waveform::ArtmCpm, rate, sent, impairments, kSampleRate);
    const double sigma = std::sqrt(amplitude * amplitude * kSampleRate / rate / std::pow(10.0, ebn0 / 10.0) / 2.0);
    std::normal_distribution<double> noise(0.0, sigma);

    MultihCorrelativeDemodulator demodulator;
    MultihContext context{};
    MultihDescriptor d;
    d.rate = static_cast<std::uint32_t>(std::llround(rate / 2.0 / kSampleRate * 4294967296.0));
    d.loop = multih_correlative_loop(rate);
    d.time = 1000000;
    std::vector<std::uint8_t> got;
    long sample = 0;
    bool locked = false;
    double window_frequency = 0.0;
    long window_samples = 0;
    int flagged = 0;
    int first_flag = -1;
    int false_records = 0;
    long wrong_late = 0;
    long bits_late = 0;
    std::printf("seed %u\n", seed);
    for (int block = 0; block < count; block++) {
      d.ctx_valid = block > 0;
      d.first = block == 0;
      demodulator.begin(d, context);
      for (int k = 0; k < 256; k++, sample++) {
        const auto x = modulator.step();
        const long i = std::max(-32768L, std::min(32767L, std::lround(x.real() + noise(generator))));
        const long q = std::max(-32768L, std::min(32767L, std::lround(x.imag() + noise(generator))));
        demodulator.step((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
        const MultihCorrelativeState& s = demodulator.state();
        window_frequency += hertz(s.frequency) - offset;
        window_samples++;
        const MultihCorrelativeTrace& t = demodulator.trace();
        if (windows && t.window >= 0) {
          std::printf("  window %2d residual %7d sum %+6d timing %+.3f frequency %+6.0f (mean %+6.0f) block %d\n", t.window,
                      t.window_residual, t.window_sum, timing_error(s, (sample + 1) / kSampleRate, rate, timing),
                      hertz(s.frequency) - offset, window_frequency / window_samples, block);
        }
        if (t.window >= 0 || (!s.locked && s.lock_count == 0)) {
          window_frequency = 0.0;
          window_samples = 0;
        }
        if (s.locked != locked) {
          std::printf("  %s in block %d: timing %+.3f symbol, frequency %+.0f Hz, noise class %u\n",
                      s.locked ? "hand-over" : "lock lost", block, timing_error(s, (sample + 1) / kSampleRate, rate, timing),
                      hertz(s.frequency) - offset, s.noise);
        }
        locked = s.locked;
      }
      std::vector<std::uint64_t> record;
      demodulator.end(context, record);
      d.time = 1000000 + static_cast<std::uint64_t>(std::llround((block + 1) * 819.2));

      const long first = static_cast<long>(got.size());
      const unsigned bits = (record[0] >> 17) & 1023;
      for (unsigned b = 0; b < bits; b++) got.push_back((record[3 + b / 32] >> (31 - b % 32)) & 1);
      const bool flag = (record[0] >> 14) & 1;
      const long wrong = record_errors(got, sent, first, 400);
      if (flag) {
        flagged++;
        if (first_flag < 0) first_flag = block;
        false_records += 3 * wrong > static_cast<long>(bits);
      }
      if (block >= 45) {
        wrong_late += wrong;
        bits_late += bits;
      }
      const MultihCorrelativeState& s = demodulator.state();
      if (blocks) {
        std::printf("  block %3d flag %d wrong %3ld of %3u timing %+.3f frequency %+6.0f miss %3u slow %5.1f noise %u integrator %+d\n", block,
                    flag, wrong, bits, timing_error(s, sample / kSampleRate, rate, timing), hertz(s.frequency) - offset,
                    s.miss, s.slow_miss / 256.0, s.noise, static_cast<std::int32_t>(s.timing_integral));
      }
    }
    std::printf("  first flag %d, flagged blocks %d, flagged records over a third wrong %d, wrong bits from block 45 %.3f\n",
                first_flag, flagged, false_records, bits_late ? static_cast<double>(wrong_late) / bits_late : 0.0);
  }
  return 0;
}
