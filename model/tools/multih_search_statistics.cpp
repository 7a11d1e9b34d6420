// Candidate timing statistics of the correlative multi-h search, compared window by window
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih.hpp"
#include "tlmrx/multih_correlative.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;
constexpr double kPi = 3.14159265358979323846;
constexpr int kWindows = 12;

// Timing error in symbols, -1 to 1, where +-1 is the right sampling with the
// other index sequence
double slip(const MultihCorrelativeState& s, double now, double bit_rate, double timing_bits) {
  const double value = (now - timing_bits / bit_rate) * bit_rate / 2.0 - s.timing / 4294967296.0 + (s.parity ? 1.0 : 0.0) - 1.0;
  return value - 2.0 * std::floor((value + 1.0) / 2.0);
}

std::int32_t signed16(std::uint32_t value) { return static_cast<std::int32_t>(value << 16) >> 16; }

int best_state(const std::array<std::uint32_t, kDifferentialStates>& metric) {
  int best = 0;
  for (int k = 1; k < kDifferentialStates; k++) {
    if (MultihCorrelativeDemodulator::metric_greater(metric[k], metric[best])) best = k;
  }
  return best;
}

// Statistics of one window, summed over the closes that the residual counts.
// A larger value means a better timing for every statistic but the residual
// and the misses.
enum Statistic {
  kResidual,      // the class's least residual
  kMisses,        // unconfirmed closes
  kGrowth,        // growth of the best differential metric
  kMargin,        // best differential metric less the second best
  kAgreement,     // survivors agreeing with the best one's oldest symbol
  kCoherence,     // cosine of the decided pair product
  kProduct,       // largest pair product, not normalized
  kEnergy,        // summed squared pair correlations
  kTimingError,   // confirmed quadrature times its slope
  kLargest,       // largest pair correlation, |I| + |Q|
  kCoherentGrowth,   // growth of the best metric of a coherent 128-state trellis
  kCoherentConfirm,  // coherent best state continuing the last one
  kPlainGrowth,      // growth of a differential trellis on correlations not normalized
  kStatistics
};

const char* const kNames[kStatistics] = {"residual", "misses",       "growth",  "margin",      "agreement",
                                         "coherence", "product",     "energy",  "timing error", "largest",
                                         "coh. growth", "coh. confirm", "plain growth"};

struct Moments {
  double count = 0, sum = 0, squares = 0;
  void add(double v) { count++; sum += v; squares += v * v; }
  double mean() const { return count ? sum / count : 0.0; }
  double deviation() const { return count ? std::sqrt(std::max(0.0, squares / count - mean() * mean())) : 0.0; }
};

// Coherent trellis on the pair correlations in floating point: state
// (phase in pi/16, previous symbol), restarted at each window
struct Coherent {
  std::array<double, 128> metric{};
  std::array<int, 128> from{};
  int best = -1;
  void restart() { metric.fill(0.0); best = -1; }
  // Returns whether the new best state came from the last best one, and the best metric's growth
  std::pair<bool, double> close(const std::array<std::complex<double>, kCorrelativePatterns>& z, bool parity) {
    std::array<double, 128> next;
    next.fill(-1e300);
    for (int state = 0; state < 128; state++) {
      const int phase = state & 31;
      const int previous = state >> 5;
      const int to_phase = (phase + MultihDemodulator::increment(!parity, previous)) & 31;
      const std::complex<double> turn = std::polar(1.0, -phase * kPi / 16.0);
      for (int code = 0; code < 4; code++) {
        const double value = metric[state] + std::real(z[4 * previous + code] * turn);
        const int to = to_phase + 32 * code;
        if (value > next[to]) {
          next[to] = value;
          from[to] = state;
        }
      }
    }
    int top = 0;
    for (int k = 1; k < 128; k++) if (next[k] > next[top]) top = k;
    const double old = best >= 0 ? metric[best] : 0.0;
    const bool confirmed = best >= 0 && from[top] == best;
    const double growth = next[top] - old;
    metric = next;
    const double offset = metric[top];
    for (auto& m : metric) m -= offset;
    best = top;
    return {confirmed, growth};
  }
};

// Differential trellis in floating point: state (previous, current symbol),
// branch the pair product turned by the phase of a(n-2)
struct Differential {
  std::array<double, 16> metric{};
  std::array<std::complex<double>, 16> before{};
  bool primed = false;
  double close(const std::array<std::complex<double>, kCorrelativePatterns>& z, bool parity) {
    double growth = 0.0;
    if (primed) {
      std::array<double, 16> next;
      for (int p = 0; p < 16; p++) {
        next[p] = -1e300;
        for (int c = 0; c < 4; c++) {
          const int q = 4 * c + (p >> 2);
          const double turn = MultihDemodulator::increment(parity, c) * kPi / 16.0;
          next[p] = std::max(next[p], metric[q] + std::real(z[p] * std::conj(before[q] * std::polar(1.0, turn))));
        }
      }
      const double top = *std::max_element(next.begin(), next.end());
      const double old = *std::max_element(metric.begin(), metric.end());
      growth = top - old;
      for (int p = 0; p < 16; p++) metric[p] = next[p] - top;
    }
    before = z;
    primed = true;
    return growth;
  }
};

struct Window {
  std::array<double, kStatistics> value{};
  double slip = 0.0;
};

// Every timing hypothesis on the same samples: floating-point pair
// correlators with the class's bins and references, each feeding its own
// coherent and differential trellises. The carrier has a random phase and
// timing and a fixed frequency error. Prints how often the hypothesis nearest
// the carrier ranks best after a number of closes, the same for a tournament
// of two correlator sets, and the timing error of the winner in noise-free
// runs, which fixes the alignment.
void parallel(double rate, double ebn0, double offset, int hypotheses, unsigned first_seed, int seeds, double alignment) {
  const std::vector<int> lengths = {21, 42, 63, 128, 256, 512, 1024};
  const int longest = lengths.back();
  std::vector<int> right(lengths.size(), 0), right_growth(lengths.size(), 0), right_differential(lengths.size(), 0);
  std::vector<double> winner_error;
  // Tournament of two correlator sets: the best timing so far against the
  // next hypothesis on the same samples, a round of `round` closes each
  const std::vector<int> rounds = {16, 32, 64};
  std::vector<int> tournament(rounds.size(), 0), tournament_differential(rounds.size(), 0);
  const double amplitude = 5000.0;
  const double symbol_rate = rate / 2.0;
  // References [h][pattern][bin]
  std::vector<std::complex<double>> reference(2 * 16 * kMultihBins);
  for (int h = 0; h < 2; h++) {
    const double index_now = (h ? 5.0 : 4.0) / 16.0;
    const double index_before = (h ? 4.0 : 5.0) / 16.0;
    for (int p = 0; p < 16; p++) {
      const int before = 2 * (p >> 2) - 3;
      const int now = 2 * (p & 3) - 3;
      for (int b = 0; b < kMultihBins; b++) {
        const double time = 0.5 + (b + 0.5) / kMultihBins;
        const double phase = 2.0 * kPi * (index_before * before * rc3_phase_pulse(time - 0.5) + index_now * now * rc3_phase_pulse(time - 1.5));
        reference[(h * 16 + p) * kMultihBins + b] = std::polar(1.0, phase);
      }
    }
  }
  for (unsigned seed = first_seed; seed < first_seed + static_cast<unsigned>(seeds); seed++) {
    std::mt19937_64 generator(seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    const double timing = 4.0 * unit(generator);
    const long samples = static_cast<long>((longest + 16) / symbol_rate * kSampleRate);
    std::vector<std::uint8_t> sent(static_cast<std::size_t>(samples * rate / kSampleRate) + 64);
    for (auto& bit : sent) bit = generator() & 1;
    Impairments impairments;
    impairments.amplitude = amplitude;
    impairments.carrier_phase = 2.0 * kPi * unit(generator);
    impairments.carrier_offset = offset;
    impairments.timing_offset = timing / rate;
    Modulator modulator(Waveform::ArtmCpm, rate, sent, impairments, kSampleRate);
    const double sigma = ebn0 > 90 ? 0.0 : std::sqrt(amplitude * amplitude * kSampleRate / rate / std::pow(10.0, ebn0 / 10.0) / 2.0);
    std::normal_distribution<double> noise(0.0, sigma > 0 ? sigma : 1.0);

    std::vector<Differential> differential(static_cast<std::size_t>(hypotheses));
    std::vector<double> differential_growth(static_cast<std::size_t>(hypotheses), 0.0);
    std::vector<std::vector<double>> differential_at(lengths.size(), std::vector<double>(static_cast<std::size_t>(hypotheses)));
    std::vector<std::array<std::complex<double>, 16>> z(static_cast<std::size_t>(hypotheses));
    std::vector<Coherent> trellis(static_cast<std::size_t>(hypotheses));
    std::vector<int> closes(static_cast<std::size_t>(hypotheses), 0), confirms(static_cast<std::size_t>(hypotheses), 0);
    std::vector<double> growth(static_cast<std::size_t>(hypotheses), 0.0);
    std::vector<long> last_symbol(static_cast<std::size_t>(hypotheses), -1);
    std::vector<std::vector<int>> confirms_at(lengths.size(), std::vector<int>(static_cast<std::size_t>(hypotheses)));
    std::vector<std::vector<double>> growth_at(lengths.size(), std::vector<double>(static_cast<std::size_t>(hypotheses)));
    for (auto& t : trellis) t.restart();
    const int warm = 8;
    std::vector<std::vector<double>> stream(static_cast<std::size_t>(hypotheses)), stream_differential(static_cast<std::size_t>(hypotheses));
    for (long n = 0; n < samples; n++) {
      auto x = modulator.step();
      if (sigma > 0) x += std::complex<double>(noise(generator), noise(generator));
      for (int h = 0; h < hypotheses; h++) {
        const double psi = n * symbol_rate / kSampleRate + 2.0 * h / hypotheses;
        const long symbol = static_cast<long>(std::floor(psi));
        const int bin = std::min(kMultihBins - 1, static_cast<int>((psi - symbol) * kMultihBins));
        auto& acc = z[static_cast<std::size_t>(h)];
        if (symbol != last_symbol[static_cast<std::size_t>(h)]) {
          if (last_symbol[static_cast<std::size_t>(h)] >= 0) {
            const bool parity = last_symbol[static_cast<std::size_t>(h)] & 1;
            const auto result = trellis[static_cast<std::size_t>(h)].close(acc, parity);
            const double step = differential[static_cast<std::size_t>(h)].close(acc, parity);
            int& count = closes[static_cast<std::size_t>(h)];
            if (count >= warm) {
              differential_growth[static_cast<std::size_t>(h)] += step;
              stream[static_cast<std::size_t>(h)].push_back(result.second);
              stream_differential[static_cast<std::size_t>(h)].push_back(step);
              confirms[static_cast<std::size_t>(h)] += result.first;
              growth[static_cast<std::size_t>(h)] += result.second;
            }
            count++;
            for (std::size_t l = 0; l < lengths.size(); l++) {
              if (count == warm + lengths[l]) {
                confirms_at[l][static_cast<std::size_t>(h)] = confirms[static_cast<std::size_t>(h)];
                growth_at[l][static_cast<std::size_t>(h)] = growth[static_cast<std::size_t>(h)];
                differential_at[l][static_cast<std::size_t>(h)] = differential_growth[static_cast<std::size_t>(h)];
              }
            }
          }
          acc.fill(0.0);
          last_symbol[static_cast<std::size_t>(h)] = symbol;
        }
        const int parity = static_cast<int>(symbol & 1);
        for (int p = 0; p < 16; p++) acc[static_cast<std::size_t>(p)] += x * std::conj(reference[static_cast<std::size_t>((parity * 16 + p) * kMultihBins + bin)]);
      }
    }
    // Timing error of each hypothesis in symbols, -1 to 1
    auto error_of = [&](int h) {
      double v = -timing / 2.0 - 2.0 * h / hypotheses - alignment;
      return v - 2.0 * std::floor((v + 1.0) / 2.0);
    };
    int nearest = 0;
    for (int h = 1; h < hypotheses; h++) if (std::fabs(error_of(h)) < std::fabs(error_of(nearest))) nearest = h;
    for (std::size_t r = 0; r < rounds.size(); r++) {
      for (int kind = 0; kind < 2; kind++) {
        const auto& values = kind == 0 ? stream : stream_differential;
        int champion = 0;
        for (int h = 1; h < hypotheses; h++) {
          double a = 0.0, b = 0.0;
          for (int k = (h - 1) * rounds[r]; k < h * rounds[r]; k++) {
            a += values[static_cast<std::size_t>(champion)][static_cast<std::size_t>(k)];
            b += values[static_cast<std::size_t>(h)][static_cast<std::size_t>(k)];
          }
          if (b > a) champion = h;
        }
        (kind == 0 ? tournament : tournament_differential)[r] += champion == nearest;
      }
    }
    for (std::size_t l = 0; l < lengths.size(); l++) {
      int best = 0, best_growth = 0, best_differential = 0;
      for (int h = 1; h < hypotheses; h++) {
        if (differential_at[l][static_cast<std::size_t>(h)] > differential_at[l][static_cast<std::size_t>(best_differential)]) best_differential = h;
        if (confirms_at[l][static_cast<std::size_t>(h)] > confirms_at[l][static_cast<std::size_t>(best)]) best = h;
        if (growth_at[l][static_cast<std::size_t>(h)] > growth_at[l][static_cast<std::size_t>(best_growth)]) best_growth = h;
      }
      right[l] += best == nearest;
      right_growth[l] += best_growth == nearest;
      right_differential[l] += best_differential == nearest;
      if (l + 1 == lengths.size()) winner_error.push_back(error_of(best_growth));

    }
  }
  std::printf("%.1f Mb/s %s, %+.0f Hz, %d parallel hypotheses, %d searches: nearest picked by coherent confirmations, coherent growth, differential growth after\n",
              rate / 1e6, ebn0 > 90 ? "no noise" : (std::to_string(ebn0).substr(0, 4) + " dB").c_str(), offset, hypotheses, seeds);
  for (std::size_t l = 0; l < lengths.size(); l++) std::printf("  %5d closes  %4d %4d %4d\n", lengths[l], right[l], right_growth[l], right_differential[l]);
  std::printf("  two sets, rounds of %d, %d and %d closes: coherent growth %d, %d, %d, differential growth %d, %d, %d\n", rounds[0],
              rounds[1], rounds[2], tournament[0], tournament[1], tournament[2], tournament_differential[0],
              tournament_differential[1], tournament_differential[2]);
  if (ebn0 > 90) {
    std::printf("  winner's timing error:");
    for (double e : winner_error) std::printf(" %+.3f", e);
    std::printf("\n");
  }
}

// Frequency from the discriminator product averaged over the first symbols
// of a burst, arg of the summed u(n) u*(n-1), against a carrier offset drawn
// within 10 kHz. Without noise what is left is the data's phase walk.
void discriminator(double rate, double ebn0, unsigned first_seed, int seeds) {
  const std::vector<int> lengths = {48, 96, 192, 384, 768};
  std::vector<double> squares(lengths.size(), 0.0);
  const double amplitude = 5000.0;
  for (unsigned seed = first_seed; seed < first_seed + static_cast<unsigned>(seeds); seed++) {
    std::mt19937_64 generator(seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    const double offset = 20e3 * (unit(generator) - 0.5);
    const long samples = static_cast<long>((lengths.back() + 4) / (rate / 2.0) * kSampleRate);
    std::vector<std::uint8_t> sent(static_cast<std::size_t>(samples * rate / kSampleRate) + 64);
    for (auto& bit : sent) bit = generator() & 1;
    Impairments impairments;
    impairments.amplitude = amplitude;
    impairments.carrier_offset = offset;
    impairments.carrier_phase = 2.0 * kPi * unit(generator);
    impairments.timing_offset = 4.0 * unit(generator) / rate;
    Modulator modulator(Waveform::ArtmCpm, rate, sent, impairments, kSampleRate);
    const double sigma = ebn0 > 90 ? 0.0 : std::sqrt(amplitude * amplitude * kSampleRate / rate / std::pow(10.0, ebn0 / 10.0) / 2.0);
    std::normal_distribution<double> noise(0.0, sigma > 0 ? sigma : 1.0);
    std::complex<double> last = 0.0, sum = 0.0;
    std::size_t next = 0;
    for (long n = 0; n < samples && next < lengths.size(); n++) {
      auto x = modulator.step();
      if (sigma > 0) x += std::complex<double>(noise(generator), noise(generator));
      if (n > 0) sum += x * std::conj(last);
      last = x;
      if ((n + 1) * rate / 2.0 / kSampleRate >= lengths[next]) {
        const double error = std::arg(sum) * kSampleRate / (2.0 * kPi) - offset;
        squares[next++] += error * error;
      }
    }
  }
  std::printf("%.1f Mb/s %s, %d bursts within 10 kHz: discriminator average off by (rms Hz) after\n", rate / 1e6,
              ebn0 > 90 ? "no noise" : (std::to_string(ebn0).substr(0, 4) + " dB").c_str(), seeds);
  for (std::size_t k = 0; k < lengths.size(); k++) std::printf("  %5d symbols  %6.0f\n", lengths[k], std::sqrt(squares[k] / seeds));
}

}  // namespace

// Search with both frequency loops open and the carrier on the nominal
// frequency plus an error, from a random timing and phase. Each window is
// filed by its timing error in sixths of a symbol, and a burst picks right
// when the window that a statistic ranks best is the one nearest the carrier.
// Two fits use every window: the timing error's and the residual's first
// harmonic over one symbol, with the index taken from the lesser residual.
int main(int argc, char** argv) {
  double rate = 1.5e6;
  double ebn0 = 6.0;
  double error = 0.0;
  unsigned first_seed = 1;
  int seeds = 200;
  double amplitude = 5000.0;
  int hypotheses = 0;
  FILE* dump = nullptr;
  bool frequency = false;
  // The bins' origin lies one symbol from the modulator's, as the
  // noise-free winners show (within 0.08 symbol of it with 12 hypotheses)
  double alignment = 1.0;
  for (int k = 1; k < argc; k++) {
    const std::string a = argv[k];
    auto value = [&]() { return k + 1 < argc ? std::string(argv[++k]) : std::string("0"); };
    if (a == "--rate") rate = std::atof(value().c_str()) * 1e6;
    else if (a == "--ebn0") ebn0 = std::atof(value().c_str());
    else if (a == "--offset") error = std::atof(value().c_str());
    else if (a == "--seed") first_seed = static_cast<unsigned>(std::atoi(value().c_str()));
    else if (a == "--seeds") seeds = std::atoi(value().c_str());
    else if (a == "--discriminator") frequency = true;
    else if (a == "--dump") {
      const std::string name = value();
      dump = std::fopen(name.c_str(), "w");
      if (!dump) {
        std::fprintf(stderr, "%s: can't write %s\n", argv[0], name.c_str());
        return 1;
      }
    }
    else if (a == "--parallel") hypotheses = std::atoi(value().c_str());
    else if (a == "--alignment") alignment = std::atof(value().c_str());
    else {
      std::fprintf(stderr, "usage: %s [--rate Mb/s] [--ebn0 dB, above 90 no noise] [--offset Hz] [--seed n] [--seeds n] [--parallel hypotheses] [--alignment symbols] [--dump file] [--discriminator]\n", argv[0]);
      return 2;
    }
  }

  if (frequency) {
    discriminator(rate, ebn0, first_seed, seeds);
    return 0;
  }
  if (hypotheses > 0) {
    parallel(rate, ebn0, error, hypotheses, first_seed, seeds, alignment);
    return 0;
  }

  std::array<std::array<Moments, 13>, kStatistics> by_bin{};
  std::array<int, kStatistics + 2> picked{};
  std::array<std::array<int, kWindows>, kStatistics> distance{};
  int searched = 0;
  for (unsigned seed = first_seed; seed < first_seed + static_cast<unsigned>(seeds); seed++) {
    std::mt19937_64 generator(seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    const double timing = 4.0 * unit(generator);
    const int count = 40;
    std::vector<std::uint8_t> sent(static_cast<std::size_t>(rate / kSampleRate * 256 * count) + 64);
    for (auto& bit : sent) bit = generator() & 1;
    Impairments impairments;
    impairments.amplitude = amplitude;
    impairments.carrier_offset = error;
    impairments.carrier_phase = 2.0 * kPi * unit(generator);
    impairments.timing_offset = timing / rate;
    Modulator modulator(Waveform::ArtmCpm, rate, sent, impairments, kSampleRate);
    const double sigma = ebn0 > 90 ? 0.0 : std::sqrt(amplitude * amplitude * kSampleRate / rate / std::pow(10.0, ebn0 / 10.0) / 2.0);
    std::normal_distribution<double> noise(0.0, sigma > 0 ? sigma : 1.0);

    MultihCorrelativeDemodulator demodulator;
    MultihContext context{};
    MultihDescriptor d;
    d.rate = static_cast<std::uint32_t>(std::llround(rate / 2.0 / kSampleRate * 4294967296.0));
    d.loop = multih_correlative_loop(rate) & ~(1023u << 20);
    d.time = 1000000;
    const unsigned scale = 1 + ((d.loop >> 30) & 3);
    std::vector<Window> windows;
    Window open;
    std::array<std::complex<double>, kCorrelativePatterns> before{};
    unsigned place = 0;
    Coherent coherent;
    Differential plain;
    double last_slip = 0.0;
    long sample = 0;
    for (int block = 0; block < count && static_cast<int>(windows.size()) < kWindows; block++) {
      d.ctx_valid = block > 0;
      d.first = block == 0;
      demodulator.begin(d, context);
      for (int k = 0; k < 256; k++, sample++) {
        const MultihCorrelativeState prior = demodulator.state();
        const auto x = modulator.step();
        const double ni = sigma > 0 ? noise(generator) : 0.0;
        const double nq = sigma > 0 ? noise(generator) : 0.0;
        const long i = std::max(-32768L, std::min(32767L, std::lround(x.real() + ni)));
        const long q = std::max(-32768L, std::min(32767L, std::lround(x.imag() + nq)));
        demodulator.step((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
        const MultihCorrelativeState& s = demodulator.state();
        const MultihCorrelativeTrace& t = demodulator.trace();
        if (!t.close) continue;

        // Pair correlations that this close reads
        std::array<std::complex<double>, kCorrelativePatterns> z{};
        for (int p = 0; p < kCorrelativePatterns; p++) z[p] = {double(prior.accumulator[2 * p]), double(prior.accumulator[2 * p + 1])};
        const bool counted = !s.locked && s.lock_count > 48 * scale;
        if (counted) {
          const unsigned settle = (s.noise == 0 ? 4 : s.noise == 1 ? 16 : 11) * scale;
          if (place == 0) coherent.restart();
          const auto coherent_close = coherent.close(z, prior.parity);
          const double plain_growth = plain.close(z, prior.parity);
          if (place >= settle) {
            open.value[kPlainGrowth] += plain_growth;
            open.value[kCoherentGrowth] += coherent_close.second;
            open.value[kCoherentConfirm] += coherent_close.first;
            const bool verified = t.close_held && prior.deferred_valid;
            auto& v = open.value;
            v[kMisses] += !t.close_held;
            v[kTimingError] += verified ? double(prior.deferred_quadrature) * prior.deferred_slope : 0.0;

            const int old_best = best_state(prior.difference_metric);
            const int new_best = best_state(s.difference_metric);
            v[kGrowth] += signed16(s.difference_metric[new_best] - prior.difference_metric[old_best]);
            std::int32_t second = -65536;
            for (int p = 0; p < kDifferentialStates; p++) {
              if (p != new_best) second = std::max(second, signed16(s.difference_metric[p] - s.difference_metric[new_best]));
            }
            v[kMargin] += -second;
            const unsigned oldest = (s.difference_survivor[new_best] >> 18) & 3;
            for (int p = 0; p < kDifferentialStates; p++) v[kAgreement] += ((s.difference_survivor[p] >> 18) & 3) == oldest;

            // Pair products: pattern p = 4 a(n-1) + a(n) against q = 4 a(n-2) + a(n-1), turned by a(n-2)'s step
            const bool parity = prior.parity;
            double largest_product = -1e300, energy = 0.0, largest = 0.0;
            for (int p = 0; p < kCorrelativePatterns; p++) {
              energy += std::norm(z[p]);
              largest = std::max(largest, std::fabs(z[p].real()) + std::fabs(z[p].imag()));
              for (int c = 0; c < 4; c++) {
                const int from = 4 * c + (p >> 2);
                const double turn = MultihDemodulator::increment(parity, c) * kPi / 16.0;
                const double real = std::real(z[p] * std::conj(before[from] * std::polar(1.0, turn)));
                largest_product = std::max(largest_product, real);
              }
            }
            const int take = static_cast<int>(s.difference_survivor[new_best] & 3);
            const int from = 4 * take + (new_best >> 2);
            const double turn = MultihDemodulator::increment(parity, take) * kPi / 16.0;
            const std::complex<double> product = z[new_best] * std::conj(before[from] * std::polar(1.0, turn));
            v[kCoherence] += std::abs(product) > 0 ? product.real() / std::abs(product) : 0.0;
            v[kProduct] += largest_product;
            v[kEnergy] += energy;
            v[kLargest] += largest;
          }
          place++;
          if (t.window >= 0) {
            open.value[kResidual] = t.window_residual;
            open.slip = last_slip;
            windows.push_back(open);
            open = Window{};
            place = 0;
          } else {
            last_slip = slip(s, (sample + 1) / kSampleRate, rate, timing);
          }
        }
        before = z;
      }
      std::vector<std::uint64_t> record;
      demodulator.end(context, record);
      d.time += 819;
    }
    if (static_cast<int>(windows.size()) < kWindows) continue;
    searched++;
    if (dump) {
      for (int w = 0; w < kWindows; w++) {
        std::fprintf(dump, "%u %d %.4f", seed, w, windows[w].slip);
        for (int k = 0; k < kStatistics; k++) std::fprintf(dump, " %.6g", windows[w].value[k]);
        std::fprintf(dump, "\n");
      }
    }

    int nearest = 0;
    for (int w = 0; w < kWindows; w++) {
      if (std::fabs(windows[w].slip) < std::fabs(windows[nearest].slip)) nearest = w;
      const int bin = std::max(0, std::min(12, static_cast<int>(std::lround(windows[w].slip * 6.0)) + 6));
      for (int k = 0; k < kStatistics; k++) by_bin[k][bin].add(windows[w].value[k]);
    }
    for (int k = 0; k < kStatistics; k++) {
      const bool least = k == kResidual || k == kMisses;
      int pick = 0;
      for (int w = 1; w < kWindows; w++) {
        const double a = windows[w].value[k];
        const double b = windows[pick].value[k];
        if (least ? a < b : a > b) pick = w;
      }
      picked[k] += pick == nearest;
      distance[k][(pick - nearest + kWindows) % kWindows]++;
    }

    // Fits over one symbol: the first harmonic of the timing error across
    // the six fractions, both indices summed, and of the residual
    for (int f = 0; f < 2; f++) {
      std::complex<double> harmonic = 0.0;
      for (int w = 0; w < kWindows; w++) {
        const double v = f == 0 ? windows[w].value[kTimingError] : -windows[w].value[kResidual];
        harmonic += v * std::polar(1.0, -2.0 * kPi * w / 6.0);
      }
      // The residual peaks (negated) at the right fraction; the timing
      // error's zero crossing lies a quarter period from its harmonic's peak
      const double phase = std::arg(harmonic) / (2.0 * kPi) * 6.0 + (f == 0 ? 1.5 : 0.0);
      const int fraction = ((static_cast<int>(std::lround(phase)) % 6) + 6) % 6;
      const int pick = windows[fraction].value[kResidual] <= windows[fraction + 6].value[kResidual] ? fraction : fraction + 6;
      picked[kStatistics + f] += pick == nearest;
    }
  }

  std::printf("%.1f Mb/s %s, %+.0f Hz, loops open, %d searches: nearest window picked by\n", rate / 1e6,
              ebn0 > 90 ? "no noise" : (std::to_string(ebn0).substr(0, 4) + " dB").c_str(), error, searched);
  // Separation: the nearest bin's mean less the other bins' mean, over the
  // other bins' deviation, signed so that a positive value favours the nearest
  for (int k = 0; k < kStatistics; k++) {
    Moments others;
    for (int b = 0; b < 13; b++) {
      if (b == 6) continue;
      others.count += by_bin[k][b].count;
      others.sum += by_bin[k][b].sum;
      others.squares += by_bin[k][b].squares;
    }
    const double sign = k == kResidual || k == kMisses ? -1.0 : 1.0;
    const double separation = others.deviation() > 0 ? sign * (by_bin[k][6].mean() - others.mean()) / others.deviation() : 0.0;
    std::printf("  %-13s %4d  separation %+5.2f  by windows from the nearest:", kNames[k], picked[k], separation);
    for (int w = 0; w < kWindows; w++) std::printf(" %3d", distance[k][(w + 6) % kWindows]);
    std::printf("\n");
  }
  std::printf("  %-13s %4d\n  %-13s %4d\n", "error fit", picked[kStatistics], "residual fit", picked[kStatistics + 1]);
  std::printf("  sixths");
  for (int k = 0; k < kStatistics; k++) std::printf(" %19s", kNames[k]);
  std::printf("\n");
  for (int b = 0; b < 13; b++) {
    if (by_bin[0][b].count == 0) continue;
    std::printf("  %+4d  ", b - 6);
    for (int k = 0; k < kStatistics; k++) std::printf(" %10.4g (%6.3g)", by_bin[k][b].mean(), by_bin[k][b].deviation());
    std::printf("\n");
  }
  if (dump && std::fclose(dump) != 0) {
    std::fprintf(stderr, "%s: the dump was not written in full\n", argv[0]);
    return 1;
  }
  return 0;
}
