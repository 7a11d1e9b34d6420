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
Start trace_start(double bit_rate, double offset, double amplitude, const std::string& set, int index, double shift) {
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
  std::vector<bool> flags;
  Window open;
  double timing_sum = 0.0;
  double frequency_sum = 0.0;
  int measured = 0;
  long shift_from = -1;
  bool was_locked = false;
  long sample = 0;
  for (int block = 0; block < blocks; block++) {
    d.ctx_valid = block > 0;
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
    const bool in_time = r.acquisition >= 0 && r.acquisition <= 13;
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
  std::printf("# %d of %zu acquire after block 13 or not at all\n", late, starts.size());
  return 0;
}
