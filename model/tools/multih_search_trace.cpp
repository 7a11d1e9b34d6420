// Timing search of the correlative multi-h acquisition, traced close by close
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih.hpp"
#include "tlmrx/multih_correlative.hpp"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <mutex>
#include <random>
#include <string>
#include <thread>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;
constexpr double kPi = 3.14159265358979323846;
constexpr unsigned kSearchStart = 48;   // clean schedule at scale 1
constexpr unsigned kHandOver = 240;

std::uint64_t word(std::complex<double> x) {
  const long i = std::max(-32768L, std::min(32767L, std::lround(x.real())));
  const long q = std::max(-32768L, std::min(32767L, std::lround(x.imag())));
  return (static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4;
}

double hertz(std::uint32_t frequency) { return static_cast<std::int32_t>(frequency) / 4294967296.0 * kSampleRate; }

// Timing error in symbols, -1 to 1, where +-1 is the right sampling with the
// other index sequence
double slip(const MultihCorrelativeState& s, double now, double bit_rate, double timing_bits) {
  double value = (now - timing_bits / bit_rate) * bit_rate / 2.0 - s.timing / 4294967296.0 + (s.parity ? 1.0 : 0.0) - 1.0;
  return value - 2.0 * std::floor((value + 1.0) / 2.0);
}

struct Window {
  double timing_error = 0.0;
  double frequency_error = 0.0;
  std::int32_t residual = 0;
  int unconfirmed = 0;
};

struct Start {
  double offset = 0.0;
  double amplitude = 0.0;
  unsigned seed = 0;
  double start_error = 0.0;
  std::vector<Window> windows;
  int winner = -1;
  int nearest = -1;
  std::int32_t least = -1;
  long acquisition = -1;
  int restarts = 0;
};

// A noise-free burst of the model test's random starts (set "test") or of the
// lock checks (set "checks"), 44 blocks. From the search start on, the input
// can be turned by shift Hz, which is what a search at that frequency offset sees.
// With a set error (Hz) the burst starts 40 symbols times the scale into the
// acquisition with the frequency that far from the carrier, so the search
// begins from a known error.
Start trace_start(double bit_rate, double offset, double amplitude, const std::string& set, int index, double shift,
                  double set_error = std::nan("")) {
  Start r;
  r.offset = offset;
  r.amplitude = amplitude;
  std::mt19937_64 draw(set == "test" ? 9000 + index : 900 + index + 1);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  const double phase = 2 * kPi * unit(draw);
  const double timing_bits = 4.0 * unit(draw);
  r.seed = set == "test" ? 9100 + index : index + 1;

  const int blocks = 44;
  std::mt19937_64 generator(r.seed);
  std::vector<std::uint8_t> sent(static_cast<std::size_t>(bit_rate / kSampleRate * 256 * blocks) + 64);
  for (auto& bit : sent) bit = generator() & 1;
  Impairments imp;
  imp.amplitude = amplitude;
  imp.carrier_offset = offset;
  imp.carrier_phase = phase;
  imp.timing_offset = timing_bits / bit_rate;
  Modulator modulator(Waveform::ArtmCpm, bit_rate, sent, imp, kSampleRate);

  MultihCorrelativeDemodulator demodulator;
  MultihContext context{};
  MultihDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
  d.loop = multih_correlative_loop(bit_rate);
  d.time = 1000000;
  const bool preset = !std::isnan(set_error);
  if (preset) {
    MultihCorrelativeState start = MultihCorrelativeState::acquisition();
    start.lock_count = 40 * (1 + ((d.loop >> 30) & 3));
    start.amplitude = static_cast<std::uint32_t>(amplitude * 2.0 * kSampleRate / bit_rate * 1.2);
    start.power = static_cast<std::uint32_t>(amplitude * 4.0 / kPi);
    start.envelope = static_cast<std::uint32_t>(amplitude);
    start.frequency = static_cast<std::uint32_t>(std::llround((offset + set_error) / kSampleRate * 4294967296.0));
    context = start.pack();
  }
  std::vector<bool> flags;
  Window open;
  double timing_sum = 0.0;
  double frequency_sum = 0.0;
  int measured = 0;
  long shift_from = -1;
  bool was_locked = false;
  long sample = 0;
  for (int block = 0; block < blocks; block++) {
    d.ctx_valid = preset || block > 0;
    d.first = block == 0;
    demodulator.begin(d, context);
    for (int k = 0; k < 256; k++, sample++) {
      std::complex<double> x = modulator.step();
      if (shift_from >= 0) x *= std::polar(1.0, 2 * kPi * shift * static_cast<double>(sample - shift_from) / kSampleRate);
      demodulator.step(word(x));
      const MultihCorrelativeTrace& t = demodulator.trace();
      const MultihCorrelativeState& s = demodulator.state();
      if (!t.close) continue;

      if (was_locked && !s.locked) r.restarts++;
      was_locked = s.locked;
      if (r.restarts > 0) continue;
      const double now = static_cast<double>(sample + 1) / kSampleRate;
      if (!s.locked && s.lock_count == kSearchStart && shift_from < 0) {
        r.start_error = hertz(s.frequency) - offset;
        shift_from = sample + 1;
      }
      if (!s.locked && s.lock_count > kSearchStart && s.lock_count <= kSearchStart + 144) {
        const unsigned place = (s.lock_count - kSearchStart - 1) % 12;
        if (place >= 4) {
          timing_sum += slip(s, now, bit_rate, timing_bits);
          frequency_sum += hertz(s.frequency) - offset - (shift_from >= 0 ? shift : 0.0);
          open.unconfirmed += !t.close_held;
          measured++;
        }
      }
      if (t.window >= 0) {
        open.timing_error = measured ? timing_sum / measured : 0.0;
        open.frequency_error = measured ? frequency_sum / measured : 0.0;
        open.residual = t.window_residual;
        r.windows.push_back(open);
        open = Window{};
        timing_sum = frequency_sum = 0.0;
        measured = 0;
      }
      if (s.locked && s.lock_count == kHandOver && r.winner < 0) {
        r.winner = static_cast<int>(s.search_best);
        r.least = s.residual_least;
      }
    }
    MultihContext next;
    std::vector<std::uint64_t> record;
    demodulator.end(next, record);
    context = next;
    d.time = 1000000 + static_cast<std::uint64_t>(std::llround((block + 1) * 819.2));
    flags.push_back((record[0] >> 14) & 1);
  }

  double nearest = 2.0;
  for (std::size_t k = 0; k < r.windows.size(); k++) {
    if (std::fabs(r.windows[k].timing_error) < nearest) {
      nearest = std::fabs(r.windows[k].timing_error);
      r.nearest = static_cast<int>(k);
    }
  }
  for (std::size_t b = 0; b + 3 < flags.size(); b++) {
    if (flags[b] && flags[b + 1] && flags[b + 2] && flags[b + 3]) {
      r.acquisition = static_cast<long>(b);
      break;
    }
  }
  return r;
}

// Differential trellis with every loop open at a fixed frequency error and a
// random timing: window statistics of the search by frequency and timing error
struct Cell {
  double windows = 0, residual = 0, unconfirmed = 0, quadrature = 0;
};

void open_loop(double bit_rate, double error, unsigned seed, std::map<std::pair<int, int>, Cell>& table, std::mutex& guard) {
  std::mt19937_64 generator(seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  const int blocks = 9;   // the differential trellis runs throughout
  std::vector<std::uint8_t> sent(static_cast<std::size_t>(bit_rate / kSampleRate * 256 * blocks) + 64);
  for (auto& bit : sent) bit = generator() & 1;
  Impairments imp;
  imp.amplitude = 482;
  imp.carrier_phase = 2 * kPi * unit(generator);
  const double timing_bits = 4.0 * unit(generator);
  imp.timing_offset = timing_bits / bit_rate;
  Modulator modulator(Waveform::ArtmCpm, bit_rate, sent, imp, kSampleRate);

  // Scale 4 moves the hand-over past the burst, and a loop word of zero
  // gains keeps every loop open
  MultihCorrelativeDemodulator demodulator;
  MultihDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
  d.loop = 3u << 30;
  d.ctx_valid = true;
  MultihCorrelativeState start = MultihCorrelativeState::acquisition();
  start.lock_count = 768;
  start.amplitude = static_cast<std::uint32_t>(482 * 2.0 * kSampleRate / bit_rate * 1.2);
  start.frequency = static_cast<std::uint32_t>(std::llround(-error / kSampleRate * 4294967296.0));
  MultihContext context = start.pack();

  long sample = 0;
  int closes = 0;
  double squares = 0, sum = 0, timing_sum = 0;
  int unconfirmed = 0, measured = 0;
  for (int block = 0; block < blocks; block++) {
    demodulator.begin(d, context);
    for (int k = 0; k < 256; k++, sample++) {
      demodulator.step(word(modulator.step()));
      const MultihCorrelativeTrace& t = demodulator.trace();
      const MultihCorrelativeState& s = demodulator.state();
      if (!t.close || s.locked || ++closes < 24) continue;

      // Windows of 12 closes, the first 4 left out, as in the clean search
      const int place = (closes - 24) % 12;
      if (place >= 4) {
        const double q = t.close_held ? t.close_quadrature : 128.0;
        squares += q * q / 16.0;
        sum += t.close_quadrature;
        unconfirmed += !t.close_held;
        timing_sum += slip(s, static_cast<double>(sample + 1) / kSampleRate, bit_rate, timing_bits);
        measured++;
      }
      if (place == 11) {
        const int sixths = static_cast<int>(std::lround(timing_sum / measured * 6.0));
        const std::lock_guard<std::mutex> lock(guard);
        Cell& cell = table[{static_cast<int>(std::lround(error / 1000.0)), (sixths + 18) % 12 - 6}];
        cell.windows++;
        cell.residual += std::max(0.0, squares - sum * sum / (16.0 * measured));
        cell.unconfirmed += unconfirmed;
        cell.quadrature += sum / measured;
        squares = sum = timing_sum = 0;
        unconfirmed = measured = 0;
      }
    }
    MultihContext next;
    std::vector<std::uint64_t> record;
    demodulator.end(next, record);
    context = next;
  }
}

// Discriminator loop alone. Open: every loop held, the mean of the scaled
// discriminator by frequency error, and the rms of its mean over n symbols
// in kHz. Closed: the frequency error by symbol of the acquisition, as the
// class runs it, up to the first hand-over.
struct Track {
  double windows = 0, sum = 0, squares = 0;
  void add(double v) {
    windows++;
    sum += v;
    squares += v * v;
  }
  double mean() const { return windows ? sum / windows : 0.0; }
  double rms() const { return windows ? std::sqrt(std::max(0.0, squares / windows - mean() * mean())) : 0.0; }
};

const std::vector<int> kAverages = {12, 24, 48, 96, 192};

void discriminator_open(double bit_rate, double error, unsigned seed, Track& gain, std::vector<Track>& spread,
                        std::mutex& guard) {
  std::mt19937_64 generator(seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  const int blocks = 60;
  std::vector<std::uint8_t> sent(static_cast<std::size_t>(bit_rate / kSampleRate * 256 * blocks) + 64);
  for (auto& bit : sent) bit = generator() & 1;
  Impairments imp;
  imp.amplitude = seed & 1 ? 482 : 200;
  imp.carrier_phase = 2 * kPi * unit(generator);
  imp.timing_offset = 4.0 * unit(generator) / bit_rate;
  Modulator modulator(Waveform::ArtmCpm, bit_rate, sent, imp, kSampleRate);

  // Scale 4 stretches the discriminator's part of the schedule to 768
  // symbols, and a loop word of zero gains holds every loop
  MultihCorrelativeDemodulator demodulator;
  MultihDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
  d.loop = 3u << 30;
  d.ctx_valid = true;
  MultihCorrelativeState start = MultihCorrelativeState::acquisition();
  start.frequency = static_cast<std::uint32_t>(std::llround(-error / kSampleRate * 4294967296.0));
  MultihContext context = start.pack();
  std::vector<double> output;
  for (int block = 0; block < blocks; block++) {
    demodulator.begin(d, context);
    for (int k = 0; k < 256; k++) {
      demodulator.step(word(modulator.step()));
      if (demodulator.trace().frequency_loop) output.push_back(demodulator.trace().scaled_error);
    }
    MultihContext next;
    std::vector<std::uint64_t> record;
    demodulator.end(next, record);
    context = next;
  }

  // The first 256 samples let the power estimate settle
  const double per_symbol = 2.0 * kSampleRate / bit_rate;
  const std::lock_guard<std::mutex> lock(guard);
  for (std::size_t k = 256; k < output.size(); k++) gain.add(output[k]);
  for (std::size_t a = 0; a < kAverages.size(); a++) {
    const std::size_t length = static_cast<std::size_t>(kAverages[a] * per_symbol);
    for (std::size_t from = 256; from + length <= output.size(); from += length) {
      double sum = 0.0;
      for (std::size_t k = from; k < from + length; k++) sum += output[k];
      spread[a].add(sum / static_cast<double>(length));
    }
  }
}

void discriminator_closed(double bit_rate, double offset, unsigned seed, std::vector<Track>& by_symbol, std::mutex& guard) {
  std::mt19937_64 generator(seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  const int blocks = 16;
  std::vector<std::uint8_t> sent(static_cast<std::size_t>(bit_rate / kSampleRate * 256 * blocks) + 64);
  for (auto& bit : sent) bit = generator() & 1;
  Impairments imp;
  imp.amplitude = seed & 1 ? 482 : 200;
  imp.carrier_offset = offset;
  imp.carrier_phase = 2 * kPi * unit(generator);
  imp.timing_offset = 4.0 * unit(generator) / bit_rate;
  Modulator modulator(Waveform::ArtmCpm, bit_rate, sent, imp, kSampleRate);

  MultihCorrelativeDemodulator demodulator;
  MultihContext context{};
  MultihDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
  d.loop = multih_correlative_loop(bit_rate);
  d.time = 1000000;
  std::vector<double> error(by_symbol.size(), std::nan(""));
  bool handed_over = false;
  for (int block = 0; block < blocks && !handed_over; block++) {
    d.ctx_valid = block > 0;
    d.first = block == 0;
    demodulator.begin(d, context);
    for (int k = 0; k < 256; k++) {
      demodulator.step(word(modulator.step()));
      const MultihCorrelativeState& s = demodulator.state();
      handed_over = handed_over || s.locked;
      if (demodulator.trace().close && !handed_over && s.lock_count < error.size()) {
        error[s.lock_count] = hertz(s.frequency) - offset;
      }
    }
    MultihContext next;
    std::vector<std::uint64_t> record;
    demodulator.end(next, record);
    context = next;
  }
  const std::lock_guard<std::mutex> lock(guard);
  for (std::size_t k = 0; k < error.size(); k++) {
    if (!std::isnan(error[k])) by_symbol[k].add(error[k]);
  }
}

// Last block at which four flagged records may begin and still leave the
// 1,000 bits that follow the first 256 in a burst of 44 blocks (13 at 0.5 Mb/s)
long last_in_time(double bit_rate) {
  const double bits = bit_rate / kSampleRate * 256.0;
  return static_cast<long>(std::floor(44.0 - 1256.0 / bits));
}

void run_jobs(std::vector<std::function<void()>>& jobs, int threads) {
  std::atomic<std::size_t> next{0};
  std::vector<std::thread> workers;
  for (int t = 0; t < std::max(1, threads); t++) {
    workers.emplace_back([&] {
      for (std::size_t k = next++; k < jobs.size(); k = next++) jobs[k]();
    });
  }
  for (auto& w : workers) w.join();
}

}  // namespace

int main(int argc, char** argv) {
  double bit_rate = 0.5e6;
  std::string set = "test";
  int seeds = 8;
  int threads = 3;
  bool windows = false;
  bool open = false;
  bool discriminator = false;
  std::vector<double> set_errors;
  std::vector<double> shifts = {0.0};
  for (int k = 1; k < argc; k++) {
    const std::string a = argv[k];
    auto value = [&]() { return k + 1 < argc ? std::string(argv[++k]) : std::string(); };
    if (a == "--rate") bit_rate = std::atof(value().c_str()) * 1e6;
    else if (a == "--set") set = value();
    else if (a == "--seeds") seeds = std::atoi(value().c_str());
    else if (a == "--threads") threads = std::atoi(value().c_str());
    else if (a == "--windows") windows = true;
    else if (a == "--open") open = true;
    else if (a == "--discriminator") discriminator = true;
    else if (a == "--set-error") {
      const std::string list = value();
      for (std::size_t at = 0; at < list.size();) {
        const std::size_t comma = std::min(list.find(',', at), list.size());
        set_errors.push_back(std::atof(list.substr(at, comma - at).c_str()) * 1e3);
        at = comma + 1;
      }
    }
    else if (a == "--parallel") shifts = {0.0, std::atof(value().c_str()) * 1e3, -std::atof(value().c_str()) * 1e3};
    else {
      std::fprintf(stderr, "multih_search_trace: unknown option %s\n", a.c_str());
      return 2;
    }
  }
  if (set != "test" && set != "checks") {
    std::fprintf(stderr, "multih_search_trace: no set named %s\n", set.c_str());
    return 2;
  }

  if (discriminator) {
    const std::vector<double> errors = {-50e3, -20e3, -10e3, -5e3, 0.0, 5e3, 10e3, 20e3, 50e3};
    std::vector<Track> gain(errors.size());
    std::vector<std::vector<Track>> spread(errors.size(), std::vector<Track>(kAverages.size()));
    std::mutex guard;
    std::vector<std::function<void()>> jobs;
    for (std::size_t e = 0; e < errors.size(); e++) {
      for (int k = 0; k < seeds; k++) {
        jobs.push_back([&, e, k] { discriminator_open(bit_rate, errors[e], 2000u + static_cast<unsigned>(k), gain[e], spread[e], guard); });
      }
    }
    run_jobs(jobs, threads);
    const double per_khz = (gain.back().mean() - gain.front().mean()) / (errors.back() - errors.front()) * 1e3;
    std::printf("# loops held: mean scaled discriminator, and rms of its mean over n symbols in kHz (%.3f a kHz)\n", per_khz);
    std::printf("#   kHz     mean");
    for (int n : kAverages) std::printf("  n=%-4d", n);
    for (std::size_t e = 0; e < errors.size(); e++) {
      std::printf("\n%7.1f %8.2f", errors[e] / 1e3, gain[e].mean());
      for (const Track& t : spread[e]) std::printf(" %7.2f", t.rms() / per_khz);
    }

    const std::vector<double> offsets = {-10e3, -4.4e3, 0.0, 4.4e3, 10e3};
    const unsigned scale = 1 + ((multih_correlative_loop(bit_rate) >> 30) & 3);
    const std::vector<unsigned> symbols = {1, 4, 8, 16, 24, 32, 40, 48, 64, 96, 144, 192};
    std::vector<std::vector<Track>> by_symbol(offsets.size(), std::vector<Track>(193 * scale));
    jobs.clear();
    for (std::size_t o = 0; o < offsets.size(); o++) {
      for (int k = 0; k < 2 * seeds; k++) {
        jobs.push_back([&, o, k] { discriminator_closed(bit_rate, offsets[o], 3000u + static_cast<unsigned>(k), by_symbol[o], guard); });
      }
    }
    run_jobs(jobs, threads);
    std::printf("\n\n# loops as in the class: frequency error in kHz by symbol (times the scale), mean and rms about it\n# symbol");
    for (double offset : offsets) std::printf("   %+5.1f kHz   ", offset / 1e3);
    for (unsigned n : symbols) {
      std::printf("\n%8u", n);
      for (std::size_t o = 0; o < offsets.size(); o++) {
        const Track& t = by_symbol[o][n * scale];
        std::printf("  %+6.2f %6.2f", t.mean() / 1e3, t.rms() / 1e3);
      }
    }
    std::printf("\n");
    return 0;
  }

  if (!set_errors.empty()) {
    std::printf("# search from a set frequency error at symbol 40 times the scale: starts of both signs that acquire after block %ld\n",
                last_in_time(bit_rate));
    for (double error : set_errors) {
      std::vector<std::function<void()>> jobs;
      std::atomic<int> late{0};
      std::atomic<int> total{0};
      for (int k = 0; k < seeds; k++) {
        for (double offset : {-10e3, -4.4e3, 2.3e3, 8.9e3, 10e3}) {
          for (double amplitude : {200.0, 482.0}) {
            for (double sign : {1.0, -1.0}) {
              jobs.push_back([&, k, offset, amplitude, sign] {
                const Start r = trace_start(bit_rate, offset, amplitude, set, k, 0.0, sign * error);
                total++;
                late += r.acquisition < 0 || r.acquisition > last_in_time(bit_rate);
              });
            }
          }
        }
      }
      run_jobs(jobs, threads);
      std::printf("%+6.1f kHz: %d of %d late\n", error / 1e3, late.load(), total.load());
    }
    return 0;
  }

  if (open) {
    std::map<std::pair<int, int>, Cell> table;
    std::mutex guard;
    std::vector<std::function<void()>> jobs;
    for (int error : {-18, -15, -12, -10, -8, -6, -4, -2, 0, 2, 4, 6, 8, 10, 12, 15, 18}) {
      for (int s = 0; s < seeds; s++) {
        jobs.push_back([&, error, s] { open_loop(bit_rate, error * 1000.0, 1000u + static_cast<unsigned>(s), table, guard); });
      }
    }
    run_jobs(jobs, threads);
    const char* names[] = {"search residual of a window", "unconfirmed closes of 8", "mean held quadrature"};
    for (int what = 0; what < 3; what++) {
      std::printf("# %s; rows frequency error in kHz, columns timing error in sixths of a symbol\n  kHz", names[what]);
      for (int t = -6; t < 6; t++) std::printf(" %6d", t);
      for (int error : {-18, -15, -12, -10, -8, -6, -4, -2, 0, 2, 4, 6, 8, 10, 12, 15, 18}) {
        std::printf("\n%5d", error);
        for (int t = -6; t < 6; t++) {
          const auto it = table.find({error, t});
          if (it == table.end() || it->second.windows == 0) {
            std::printf("      -");
            continue;
          }
          const Cell& c = it->second;
          const double v = what == 0 ? c.residual : what == 1 ? c.unconfirmed : c.quadrature;
          std::printf(" %6.*f", what == 1 ? 2 : 0, v / c.windows);
        }
      }
      std::printf("\n\n");
    }
    return 0;
  }

  // Every start once per frequency shift; with --parallel the search whose
  // least residual is smallest stands for three searches run side by side
  struct Job {
    double offset, amplitude;
    int index;
  };
  std::vector<Job> starts;
  for (int k = 0; k < seeds; k++) {
    for (double offset : {-10e3, -4.4e3, 2.3e3, 8.9e3, 10e3}) {
      for (double amplitude : {200.0, 482.0}) starts.push_back({offset, amplitude, k});
    }
  }
  std::vector<std::vector<Start>> results(shifts.size(), std::vector<Start>(starts.size()));
  std::vector<std::function<void()>> jobs;
  for (std::size_t h = 0; h < shifts.size(); h++) {
    for (std::size_t k = 0; k < starts.size(); k++) {
      jobs.push_back([&, h, k] {
        results[h][k] = trace_start(bit_rate, starts[k].offset, starts[k].amplitude, set, starts[k].index, shifts[h]);
      });
    }
  }
  run_jobs(jobs, threads);

  std::printf("# offset_khz amplitude seed start_error_hz winner nearest least acquisition restarts\n");
  int late = 0;
  std::map<int, std::pair<int, int>> by_error;   // |start error| in kHz: bursts, late
  for (std::size_t k = 0; k < starts.size(); k++) {
    std::size_t pick = 0;
    for (std::size_t h = 1; h < shifts.size(); h++) {
      if (results[h][k].least < results[pick][k].least) pick = h;
    }
    const Start& r = results[pick][k];
    const Start& plain = results[0][k];
    const bool in_time = r.acquisition >= 0 && r.acquisition <= last_in_time(bit_rate);
    late += !in_time;
    auto& bin = by_error[std::min(12, static_cast<int>(std::fabs(plain.start_error) / 1000.0))];
    bin.first++;
    bin.second += !in_time;
    std::printf("%+6.1f %3.0f %5u %+7.0f %2d %2d %6d %3ld %d\n", r.offset / 1e3, r.amplitude, r.seed, plain.start_error,
                r.winner, r.nearest, r.least, r.acquisition, r.restarts);
    if (windows) {
      for (std::size_t w = 0; w < r.windows.size(); w++) {
        const Window& v = r.windows[w];
        std::printf("    window %2zu timing %+5.2f frequency %+7.0f residual %6d unconfirmed %d of 8\n", w, v.timing_error,
                    v.frequency_error, v.residual, v.unconfirmed);
      }
    }
  }
  std::printf("# |start error| kHz: bursts, late\n");
  for (const auto& [error, count] : by_error) {
    std::printf("#   %s%2d: %3d %3d\n", error == 12 ? ">=" : "  ", error, count.first, count.second);
  }
  std::printf("# %d of %zu acquire after block %ld or not at all\n", late, starts.size(), last_in_time(bit_rate));
  return 0;
}
