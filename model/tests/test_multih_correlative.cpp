// Correlative-state multi-h CPM demodulator: context, trellis reach, acquisition, decisions, time stamps, gap and flush, lock flag, sent bits
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih.hpp"
#include "tlmrx/multih_correlative.hpp"

#include <sys/wait.h>
#include <unistd.h>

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

// Detector under test, from the command line only
MultihCorrelativeOptions variant;

int passed = 0;
int failed = 0;
int result_pipe = -1;   // set in a child of isolated()

void check(bool condition, const char* name, double value = 0.0, double limit = 0.0) {
  if (condition) {
    passed++;
    std::printf("pass  %-56s %12.6g %12.6g\n", name, value, limit);
  } else {
    failed++;
    std::printf("FAIL  %-56s %12.6g %12.6g\n", name, value, limit);
  }
  std::fflush(stdout);
  if (result_pipe >= 0) {
    const char result = condition ? 'p' : 'f';
    if (write(result_pipe, &result, 1) != 1) _exit(2);
  }
}

// Checks run in a child process, so a crash of the detector fails its own
// group and the later groups still run. Each result comes back as one byte.
template <typename Body>
void isolated(const char* label, Body body) {
  std::fflush(stdout);
  int ends[2];
  if (pipe(ends) != 0) {
    check(false, label, -1, 0);
    return;
  }
  const pid_t child = fork();
  if (child == 0) {
    close(ends[0]);
    result_pipe = ends[1];
    body();
    std::fflush(stdout);
    _exit(0);
  }
  close(ends[1]);
  char result = 0;
  while (child > 0 && read(ends[0], &result, 1) == 1) {
    if (result == 'p') passed++;
    else failed++;
  }
  close(ends[0]);
  int status = 0;
  if (child < 0 || waitpid(child, &status, 0) != child || !WIFEXITED(status) || WEXITSTATUS(status) != 0) {
    char name[160];
    std::snprintf(name, sizeof name, "%s: detector ended early (signal)", label);
    check(false, name, WIFSIGNALED(status) ? WTERMSIG(status) : -1, 0);
  }
}

struct Run {
  std::vector<uint8_t> sent;
  std::vector<uint8_t> got;
  std::vector<std::uint64_t> first_time;   // per record
  std::vector<long> first_index;           // index in got of each record's first bit
  std::vector<bool> locked;
  std::vector<MultihContext> contexts;
  std::vector<std::vector<std::uint64_t>> records;
  std::vector<std::uint32_t> spread;       // largest modulo metric spread after each block
  Modulator* modulator = nullptr;
};

std::uint32_t metric_spread(const MultihCorrelativeState& s) {
  std::uint32_t largest = 0;
  for (int a = 0; a < variant.main_states; a++) {
    for (int b = 0; b < variant.main_states; b++) {
      const std::uint32_t d = (s.metric[a] - s.metric[b]) & 0xFFFF;
      if (d < (1u << 15)) largest = std::max(largest, d);
    }
  }
  for (int a = 0; a < kDifferentialStates; a++) {
    for (int b = 0; b < kDifferentialStates; b++) {
      const std::uint32_t d = (s.difference_metric[a] - s.difference_metric[b]) & 0xFFFF;
      if (d < (1u << 15)) largest = std::max(largest, d);
    }
  }
  return largest;
}

// Runs started from lock have the carrier phase on the trellis, the right
// index and timing, and a context past the hand-over, so they test the
// detector and records without the acquisition
bool from_lock = false;

// The block that run() marks with gap_block is a flush block instead
bool flush_instead = false;

// Bit-clock error of the transmitter in run(), ppm
double bit_clock_ppm = 0.0;

// Noisy burst through the model in blocks of 256 samples
Run run(double bit_rate, double offset, double ebn0_db, int blocks, unsigned seed, int gap_block = -1,
        double doppler = 0.0, const std::vector<FadePoint>& fade = {}, double timing = 0.37,
        double amplitude = 5000.0, double carrier_phase = 1.0) {
  Run r;
  std::mt19937_64 generator(seed);
  // A burst already running at sample 0 needs the bits sent before it too
  const double lead = std::max(0.0, -timing);
  r.sent.resize(static_cast<std::size_t>(bit_rate / kSampleRate * 256 * blocks + lead) + 64);
  for (auto& b : r.sent) b = generator() & 1;
  Impairments imp;
  imp.amplitude = amplitude;
  imp.carrier_offset = offset;
  imp.carrier_phase = from_lock ? 0.0 : carrier_phase;
  imp.timing_offset = (from_lock ? 14.0 : timing) / bit_rate;
  imp.timing_ppm = bit_clock_ppm;
  imp.doppler_rate = doppler;
  imp.fade = fade;
  r.modulator = new Modulator(Waveform::ArtmCpm, bit_rate, r.sent, imp, kSampleRate);
  const double sigma = ebn0_db > 90 ? 0.0
                                    : std::sqrt(imp.amplitude * imp.amplitude * kSampleRate / bit_rate /
                                                std::pow(10.0, ebn0_db / 10.0) / 2.0);
  std::normal_distribution<double> noise(0.0, sigma > 0 ? sigma : 1.0);

  MultihCorrelativeDemodulator demodulator(variant);
  MultihContext context{};
  MultihDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
  d.loop = multih_correlative_loop(bit_rate);
  d.time = 1000000;
  bool valid = false;
  if (from_lock) {
    MultihCorrelativeState start = MultihCorrelativeState::acquisition();
    start.locked = true;
    start.lock_level = 0;
    start.lock_count = kCorrelativeLockCountMax;
    context = start.pack(variant.main_states);
    valid = true;
  }
  for (int block = 0; block < blocks; block++) {
    std::vector<std::uint64_t> words;
    for (int k = 0; k < 256; k++) {
      const auto x = r.modulator->step();
      const double ni = sigma > 0 ? noise(generator) : 0.0;
      const double nq = sigma > 0 ? noise(generator) : 0.0;
      const long i = std::max(-32768L, std::min(32767L, std::lround(x.real() + ni)));
      const long q = std::max(-32768L, std::min(32767L, std::lround(x.imag() + nq)));
      words.push_back((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
    }
    d.ctx_valid = valid;
    d.gap = block == gap_block && !flush_instead;
    d.flush = block == gap_block && flush_instead;
    d.first = block == 0;
    MultihContext next;
    std::vector<std::uint64_t> record;
    demodulator.run_block(d, words, context, next, record);
    context = next;
    valid = true;
    d.time = 1000000 + static_cast<std::uint64_t>(std::llround((block + 1) * 819.2));   // 256 samples of 320 ns

    const unsigned count = (record[0] >> 17) & 1023;
    r.first_index.push_back(static_cast<long>(r.got.size()));
    r.first_time.push_back((record[1] & 0xFFFFFFFFull) | (record[2] >> 16 & 0xFFFF) << 32);
    for (unsigned b = 0; b < count; b++) r.got.push_back((record[3 + b / 32] >> (31 - b % 32)) & 1);
    r.locked.push_back((record[0] >> 14) & 1);
    r.contexts.push_back(next);
    r.records.push_back(record);
    r.spread.push_back(metric_spread(MultihCorrelativeState::unpack(next, variant.main_states)));
  }
  return r;
}

// Best even offset between decided and sent bits over a window
long align(const Run& r, long from, long length, long& offset, long range = 300) {
  long best = -1;
  for (long o = -range; o <= range; o += 2) {
    long errors = 0;
    for (long k = from; k < from + length; k++) {
      const long j = k + o;
      if (k >= static_cast<long>(r.got.size()) || j < 0 || j >= static_cast<long>(r.sent.size())) {
        errors = 1 << 30;
        break;
      }
      errors += r.got[static_cast<std::size_t>(k)] != r.sent[static_cast<std::size_t>(j)];
    }
    if (best < 0 || errors < best) {
      best = errors;
      offset = o;
    }
  }
  return best;
}

long errors_from(const Run& r, long from, long offset, long& counted) {
  long errors = 0;
  counted = 0;
  for (long k = from; k < static_cast<long>(r.got.size()); k++) {
    const long j = k + offset;
    if (j < 0 || j >= static_cast<long>(r.sent.size()) - 40) continue;
    errors += r.got[static_cast<std::size_t>(k)] != r.sent[static_cast<std::size_t>(j)];
    counted++;
  }
  return errors;
}

bool same(const MultihCorrelativeState& a, const MultihCorrelativeState& b) {
  return a.phase == b.phase && a.frequency == b.frequency && a.timing == b.timing &&
         a.timing_integral == b.timing_integral && a.accumulator == b.accumulator && a.previous_i == b.previous_i &&
         a.previous_q == b.previous_q && a.previous2_i == b.previous2_i && a.previous2_q == b.previous2_q &&
         a.amplitude == b.amplitude && a.power == b.power && a.lock_level == b.lock_level &&
         a.lock_count == b.lock_count && a.event == b.event && a.parity == b.parity && a.locked == b.locked &&
         a.pending == b.pending && a.phase_class == b.phase_class && a.metric == b.metric && a.survivor == b.survivor &&
         a.residual == b.residual && a.residual_sum == b.residual_sum && a.residual_least == b.residual_least &&
         a.search_best == b.search_best && a.walk == b.walk && a.held_quadrature == b.held_quadrature &&
         a.held_phase == b.held_phase && a.held_symbol == b.held_symbol && a.held_valid == b.held_valid &&
         a.difference_metric == b.difference_metric && a.difference_survivor == b.difference_survivor &&
         a.previous_correlation == b.previous_correlation && a.presence == b.presence && a.present == b.present &&
         a.miss == b.miss && a.good == b.good && a.poor == b.poor && a.noise == b.noise &&
         a.envelope == b.envelope && a.spread == b.spread && a.offset_level == b.offset_level &&
         a.deferred_quadrature == b.deferred_quadrature && a.deferred_slope == b.deferred_slope &&
         a.deferred_valid == b.deferred_valid && a.slow_miss == b.slow_miss;
}

void test_context() {
  std::mt19937_64 generator(7);
  auto any = [&](int bits) { return static_cast<std::uint32_t>(generator() % (1ull << bits)); };
  auto signed_any = [&](int bits) { return static_cast<std::int32_t>(any(bits)) - (1 << (bits - 1)); };
  int mismatches = 0;
  for (int t = 0; t < 200; t++) {
    MultihCorrelativeState s = MultihCorrelativeState::acquisition();
    s.phase = any(32);
    s.frequency = any(32);
    s.timing = any(32);
    s.timing_integral = any(32);
    for (auto& a : s.accumulator) a = signed_any(24);
    s.previous_i = signed_any(17);
    s.previous_q = signed_any(17);
    s.previous2_i = signed_any(17);
    s.previous2_q = signed_any(17);
    s.amplitude = any(24);
    s.power = any(20);
    s.lock_level = signed_any(24);
    s.lock_count = any(14);
    s.event = any(1);
    s.parity = any(1);
    s.locked = any(1);
    s.pending = any(32) % (kCorrelativeDelay + 1);
    s.phase_class = any(1);
    s.residual = static_cast<std::int32_t>(any(24));
    s.residual_sum = signed_any(18);
    s.residual_least = static_cast<std::int32_t>(any(24));
    s.search_best = any(32) % 12;
    s.walk = any(32) % 13;
    for (auto& q : s.held_quadrature) q = signed_any(12);
    s.held_phase = any(5);
    s.held_symbol = any(2);
    s.held_valid = any(1);
    for (auto& y : s.previous_correlation) y = signed_any(9);
    s.presence = any(9);
    s.present = any(1);
    s.miss = any(9);
    s.good = any(1);
    s.poor = any(10);
    s.noise = any(2);
    s.envelope = any(18);
    s.spread = any(18);
    s.offset_level = signed_any(24);
    s.deferred_quadrature = signed_any(12);
    s.deferred_slope = static_cast<int>(any(32) % 7) - 3;
    s.deferred_valid = any(1);
    s.slow_miss = any(16);

    // The differential trellis takes the words of the main one while it runs
    if (s.acquiring()) {
      for (auto& m : s.difference_metric) m = any(16);
      for (auto& v : s.difference_survivor) v = any(20);
    } else {
      for (int k = 0; k < variant.main_states; k++) {
        s.metric[static_cast<std::size_t>(k)] = any(16);
        s.survivor[static_cast<std::size_t>(k)] = any(variant.reduced() ? 22 : 20);
      }
    }
    const MultihContext c = s.pack(variant.main_states);
    if (!same(MultihCorrelativeState::unpack(c, variant.main_states), s)) mismatches++;
    for (int k = kCorrelativeContextUsed; k < kMultihContextWords; k++) {
      if (c[static_cast<std::size_t>(k)] != 0) mismatches++;
    }
    for (const auto w : c) {
      if (w >> 36) mismatches++;
    }
  }
  check(mismatches == 0, "context pack and unpack round trip (200 states)", mismatches, 0);
}

// From any state (phase, previous symbol) every state of the next class is
// reached in exactly k symbols, which bounds the metric spread by k times the
// branch range (2 x 1,448) within the 32,767 of 16-bit modulo metrics. The
// 16-state trellis has the phase alone as its state.
void test_reach() {
  int worst = 0;
  const int symbols = variant.reduced() ? 1 : 4;
  for (int parity = 0; parity < 2; parity++) {
    for (int start = 0; start < symbols; start++) {
      std::vector<bool> reach(128, false);
      reach[static_cast<std::size_t>(start)] = true;
      int steps = 0;
      while (std::count(reach.begin(), reach.end(), true) < variant.main_states && steps < 64) {
        std::vector<bool> next(128, false);
        const bool before = ((parity + steps) & 1) == 0;   // index of the previous symbol
        for (int s = 0; s < 128; s++) {
          if (!reach[static_cast<std::size_t>(s)]) continue;
          if (variant.reduced()) {
            for (int c = 0; c < 4; c++) next[static_cast<std::size_t>((s + MultihDemodulator::increment(before, c)) & 31)] = true;
            continue;
          }
          const int phase = (s >> 2) + MultihDemodulator::increment(before, s & 3);
          for (int c = 0; c < 4; c++) next[static_cast<std::size_t>(((phase & 31) << 2) | c)] = true;
        }
        reach = next;
        steps++;
      }
      worst = std::max(worst, steps);
    }
  }
  check(worst * 2 * 1448 < (1 << 15), "symbols until every state is reachable", worst, (1 << 15) / (2 * 1448));

  // Differential trellis: state 4 a(n-1) + a(n). A branch is the real part of
  // a product of vectors of at most 511 sqrt 2 and 255 sqrt 2, over 64, so at
  // most 4,072 either way.
  int difference_worst = 0;
  for (int start = 0; start < kDifferentialStates; start++) {
    std::vector<bool> reach(kDifferentialStates, false);
    reach[static_cast<std::size_t>(start)] = true;
    int steps = 0;
    while (std::count(reach.begin(), reach.end(), true) < kDifferentialStates && steps < 16) {
      std::vector<bool> next(kDifferentialStates, false);
      for (int s = 0; s < kDifferentialStates; s++) {
        if (!reach[static_cast<std::size_t>(s)]) continue;
        for (int c = 0; c < 4; c++) next[static_cast<std::size_t>(4 * (s & 3) + c)] = true;
      }
      reach = next;
      steps++;
    }
    difference_worst = std::max(difference_worst, steps);
  }
  check(difference_worst * 2 * 4072 < (1 << 15), "differential trellis: symbols until every state is reachable",
        difference_worst, (1 << 15) / (2 * 4072));
}

void test_acquisition(double bit_rate, unsigned seed, int blocks = 100) {
  // 100 kHz with a 20 kHz/s ramp, no noise
  char name[96];
  const Run r = run(bit_rate, 100e3, 100.0, blocks, seed, -1, 20e3);
  long lock_block = -1;
  for (std::size_t b = 0; b < r.locked.size(); b++) {
    bool stays = true;
    for (std::size_t c = b; c < r.locked.size(); c++) stays = stays && r.locked[c];
    if (stays) {
      lock_block = static_cast<long>(b);
      break;
    }
  }
  std::snprintf(name, sizeof name, "%.1f Mb/s 100 kHz + 20 kHz/s: locked for good by block%s", bit_rate / 1e6,
                blocks > 100 ? ", 150 blocks" : "");
  check(lock_block >= 0 && lock_block <= 100, name, static_cast<double>(lock_block), 100);

  const long from = r.first_index[static_cast<std::size_t>(std::max(0L, lock_block))] + 600;
  long offset = 0;
  const long window = align(r, from, 400, offset);
  long counted = 0;
  const long errors = window < 1 << 29 ? errors_from(r, from, offset, counted) : -1;
  std::snprintf(name, sizeof name, "%.1f Mb/s 100 kHz + 20 kHz/s: errors after lock (bits)%s", bit_rate / 1e6,
                blocks > 100 ? ", 150 blocks" : "");
  check(errors == 0 && counted > 2000, name, static_cast<double>(errors), static_cast<double>(counted));
  delete r.modulator;
}

void test_noise(double bit_rate, double ebn0, double limit, unsigned seed, int from_block = 40, int blocks = 150) {
  char name[96];
  const Run r = run(bit_rate, 10e3, ebn0, blocks, seed);
  long offset = 0;
  const long from = r.first_index[static_cast<std::size_t>(from_block)];
  const long window = align(r, from, 400, offset);
  long counted = 0;
  const long errors = window < 1 << 29 ? errors_from(r, from, offset, counted) : counted;
  const double ber = counted ? static_cast<double>(errors) / counted : 1.0;
  std::snprintf(name, sizeof name, "%.1f Mb/s %.0f dB Eb/N0, 10 kHz: BER after %d blocks", bit_rate / 1e6, ebn0,
                from_block);
  check(counted > 5000 && ber < limit, name, ber, limit);
  std::uint32_t spread = 0;
  for (auto v : r.spread) spread = std::max(spread, v);
  std::snprintf(name, sizeof name, "%.1f Mb/s %.0f dB: largest metric spread (%d)", bit_rate / 1e6, ebn0, from_block);
  check(spread < (1u << 15), name, spread, 1 << 15);
  delete r.modulator;
}

// Record time against the pin time of the first bit of each block
void test_time_stamps(double bit_rate, bool locked_start, int blocks = 100) {
  char name[96];
  from_lock = locked_start;
  const Run r = run(bit_rate, 0.0, 100.0, blocks, 11);
  from_lock = false;
  long offset = 0;
  const std::size_t from = static_cast<std::size_t>(blocks - 30);
  const long window = align(r, r.first_index[from], 400, offset);
  double worst = 0.0;
  int measured = 0;
  for (std::size_t b = from; b < r.first_time.size(); b++) {
    const long k = r.first_index[b] + offset;
    if (window > 0 || k < 0 || k >= static_cast<long>(r.sent.size())) continue;
    const double pin = r.modulator->bit_time(static_cast<std::size_t>(k));
    const double stamp = (static_cast<double>(r.first_time[b]) - 1000000.0) * 1e-7;
    const double error = std::fabs(stamp - pin) / 1e-7;
    worst = std::max(worst, error);
    measured++;
  }
  std::snprintf(name, sizeof name, "%.1f Mb/s first-bit stamps within 4 ticks (worst, ticks)%s%s", bit_rate / 1e6,
                locked_start ? ", from lock" : "", blocks > 100 ? ", blocks 120 to 149" : "");
  check(measured > 20 && worst <= 4.0, name, worst, 4.0);
  delete r.modulator;
}

void test_gap(bool locked_start, int gap = 40, bool flush = false) {
  from_lock = locked_start;
  flush_instead = flush;
  const Run r = run(1.5e6, 0.0, 100.0, gap + 20, 5, gap);
  from_lock = false;
  flush_instead = false;
  const std::size_t g = static_cast<std::size_t>(gap);
  const char* suffix = flush ? ", flush block" : locked_start ? ", from lock" : gap > 40 ? ", gap at block 100" : "";
  char name[96];
  const MultihCorrelativeState s = MultihCorrelativeState::unpack(r.contexts[g], variant.main_states);
  bool cleared = s.pending == 0;
  for (int k = 0; k < kCorrelativeStates; k++) cleared = cleared && s.metric[k] == 0 && s.survivor[k] == 0;
  for (auto a : s.accumulator) cleared = cleared && a == 0;
  std::snprintf(name, sizeof name, "gap block leaves no pending decision, metric or survivor%s", suffix);
  check(cleared, name, s.pending, 0);
  const bool gap_flag = (r.records[g][0] >> 16) & 1;
  std::snprintf(name, sizeof name, "record gap flag%s", suffix);
  check(gap_flag != flush, name, gap_flag, !flush);

  // The flushed bits continue the stream without a repeat or a hole
  long offset_before = 0;
  long offset_after = 0;
  align(r, r.first_index[g - 2], 200, offset_before);
  const long errors_after = align(r, r.first_index[g + 1], 200, offset_after);
  const long flushed = static_cast<long>((r.records[g][0] >> 17) & 1023);
  const long normal = static_cast<long>((r.records[g - 1][0] >> 17) & 1023);
  std::snprintf(name, sizeof name, "gap block releases the pending symbols%s", suffix);
  check(flushed >= normal + 2 * (kCorrelativeDelay - 1), name, flushed, normal);
  long errors = 0;
  for (long k = r.first_index[g - 1]; k < r.first_index[g + 1]; k++) {
    errors += r.got[static_cast<std::size_t>(k)] != r.sent[static_cast<std::size_t>(k + offset_before)];
  }
  std::snprintf(name, sizeof name, "flushed bits match the sent bits%s", suffix);
  check(errors == 0, name, errors, 0);
  // The samples of the gap block are all there in this run, so the stream
  // goes on without a repeat or a hole
  std::snprintf(name, sizeof name, "after the gap the stream goes on in step%s", suffix);
  check(errors_after == 0 && offset_after == offset_before, name, offset_after - offset_before, 0);
  delete r.modulator;
}

// Record words 1 and 2 against the shared finalizer with K = 1. The first
// released bit's pulse lies (4 x 11 + 1) x 2^30 + B timing units before the
// release sample, where B is the timing NCO phase there, or for a flush at
// the block end (4 a + 1) x 2^30 + B with a its place from the newest.
void test_record_time() {
  std::mt19937_64 generator(41);
  std::vector<uint8_t> sent(static_cast<std::size_t>(1.5e6 / kSampleRate * 256 * 40) + 64);
  for (auto& b : sent) b = generator() & 1;
  Impairments imp;
  imp.amplitude = 5000.0;
  imp.carrier_offset = 3e3;
  imp.timing_offset = 0.37 / 1.5e6;
  Modulator modulator(Waveform::ArtmCpm, 1.5e6, sent, imp, kSampleRate);
  MultihCorrelativeDemodulator demodulator(variant);
  MultihContext context{};
  MultihDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(1.5e6 / 2.0 / kSampleRate * 4294967296.0));
  d.loop = multih_correlative_loop(1.5e6);
  int mismatches = 0;
  int fractions = 0;
  for (int block = 0; block < 40; block++) {
    d.ctx_valid = block > 0;
    d.flush = block % 8 == 7;
    d.length = block % 5 == 3 ? 100 : 256;
    d.time = 2000000 + 1000 * static_cast<std::uint64_t>(block);
    demodulator.begin(d, context);
    bool have = false;
    unsigned sample = 0;
    std::uint64_t position = 0;
    for (unsigned n = 0; n < d.length; n++) {
      const MultihCorrelativeState& s = demodulator.state();
      if (!have && s.event && s.pending == kCorrelativeDelay) {
        have = true;
        sample = n;
        position = (static_cast<std::uint64_t>(4 * kCorrelativeDelay + 1) << 30) + s.timing;
      }
      const auto x = modulator.step();
      demodulator.step((static_cast<std::uint64_t>(std::lround(x.real())) & 0xFFFF) << 20 |
                       (static_cast<std::uint64_t>(std::lround(x.imag())) & 0xFFFF) << 4);
    }
    const MultihCorrelativeState& last = demodulator.state();
    if (!have && d.flush && last.pending > 0) {
      have = true;
      sample = d.length;
      position = (static_cast<std::uint64_t>(4 * (last.pending - 1 + (last.event ? 1 : 0)) + 1) << 30) + last.timing;
    }
    std::vector<std::uint64_t> record;
    demodulator.end(context, record);
    FirstBitTime stamp{d.time, 8};
    if (have) stamp = first_bit_stamp(d.time, sample, position, d.rate);
    mismatches += record[1] != (0xBull << 32 | (stamp.time & 0xFFFFFFFFull));
    mismatches += record[2] != (0xCull << 32 | ((stamp.time >> 32) & 0xFFFF) << 16 | static_cast<std::uint64_t>(stamp.fraction) << 12);
    fractions += stamp.fraction != 8;
  }
  check(mismatches == 0 && fractions >= 20, "record time and fraction of the shared finalizer, K = 1 (40 blocks)", mismatches,
        fractions);
}

void test_restart() {
  MultihCorrelativeDemodulator demodulator(variant);
  MultihDescriptor d;
  d.rate = 1u << 30;
  d.loop = multih_correlative_loop(1.5e6);
  MultihContext garbage{};
  for (auto& w : garbage) w = 0xFFFFFFFFFull;
  MultihContext out, expected;
  std::vector<std::uint64_t> record, expected_record;
  std::vector<std::uint64_t> words(40, 0x12345678Full);
  d.length = 40;
  d.ctx_valid = false;
  demodulator.run_block(d, words, garbage, out, record);
  d.ctx_valid = true;
  demodulator.run_block(d, words, MultihCorrelativeState::acquisition().pack(variant.main_states), expected,
                        expected_record);
  check(out == expected && record == expected_record, "ctx_valid clear starts from acquisition", 0, 0);
}

// Acquisition statistics: random offset within +/-100 kHz, ramp within
// +/-20 kHz/s, carrier phase, symbol timing and index, no noise. A start
// passes when the record reports lock for good by block 100 and the bits of
// blocks 100 to 149 have at most one error in a thousand.
void test_acquisition_statistics(double bit_rate, int starts) {
  int passes = 0;
  for (int k = 0; k < starts; k++) {
    std::mt19937_64 generator(5000 + static_cast<unsigned>(k) + static_cast<unsigned>(bit_rate / 1e3));
    std::uniform_real_distribution<double> spread(-1.0, 1.0);
    const double offset = 100e3 * spread(generator);
    const double ramp = 20e3 * spread(generator);
    const double timing = 2.0 + spread(generator);
    const Run r = run(bit_rate, offset, 100.0, 150, 7000 + static_cast<unsigned>(k), -1, ramp, {}, timing);
    long lock_block = -1;
    for (std::size_t b = 0; b < r.locked.size() && lock_block < 0; b++) {
      bool stays = true;
      for (std::size_t c = b; c < r.locked.size(); c++) stays = stays && r.locked[c];
      if (stays) lock_block = static_cast<long>(b);
    }
    long offset_bits = 0;
    const long from = r.first_index[100];
    const long window = align(r, static_cast<long>(r.got.size()) - 600, 400, offset_bits);
    long counted = 0;
    const long errors = window < 1 << 29 ? errors_from(r, from, offset_bits, counted) : counted;
    if (lock_block >= 0 && lock_block <= 100 && counted > 0 && errors * 1000 <= counted) passes++;
    delete r.modulator;
  }
  char name[96];
  std::snprintf(name, sizeof name, "%.1f Mb/s acquisition, random starts passing", bit_rate / 1e6);
  check(passes == starts, name, passes, starts);
}

// Lock flag limits of the engine page, each from an acquisition start. A
// block lasts 81.92 us.
// Quiet noise is that of a 482 LSB carrier at 30 dB, 16 to 27 LSB rms a rail
void test_noise_alone(double rate, unsigned seed, bool quiet) {
  char name[96];
  const std::vector<FadePoint> silent = {{0.0, -300.0}};
  const Run r = run(rate, 10e3, quiet ? 30.0 : 10.0, 1000, seed, -1, 0.0, silent, 0.37, quiet ? 482.0 : 5000.0);
  const long set = std::count(r.locked.begin(), r.locked.end(), true);
  std::snprintf(name, sizeof name, "%.2f Mb/s %s noise alone: blocks with the lock flag (of 1,000)", rate / 1e6,
                quiet ? "quiet" : "loud");
  check(set == 0, name, static_cast<double>(set), 0);
  delete r.modulator;
}

void test_low_snr_lock(double rate) {
  char name[96];
  const Run r = run(rate, 10e3, 6.0, 100, 70);
  long first = -1;
  long clear_after = 0;
  for (std::size_t b = 0; b < r.locked.size(); b++) {
    if (r.locked[b] && first < 0) first = static_cast<long>(b);
    if (b >= 40 && !r.locked[b]) clear_after++;
  }
  std::snprintf(name, sizeof name, "%.1f Mb/s 6 dB: first block with the lock flag", rate / 1e6);
  check(first >= 0 && first <= 30, name, static_cast<double>(first), 30);
  std::snprintf(name, sizeof name, "%.1f Mb/s 6 dB: blocks without the flag after block 40", rate / 1e6);
  check(clear_after == 0, name, static_cast<double>(clear_after), 0);
  delete r.modulator;
}

// 70 dB fade of 300 us from 5 ms at 12 dB. Blocks 61 to 63 end inside it,
// block 64 holds its end, and block 65 is the first one after it.
void test_fade(double rate) {
  char name[96];
  const std::vector<FadePoint> fade = {{5.0e-3, 0.0}, {5.001e-3, -70.0}, {5.3e-3, -70.0}, {5.301e-3, 0.0}};
  const Run r = run(rate, 10e3, 12.0, 90, 71, -1, 0.0, fade);
  const double symbol = 2.0 / rate;
  long misses = std::count(r.locked.begin() + 40, r.locked.begin() + 61, false);
  for (int b = 61; b <= 63; b++) {
    if ((b + 1) * 81.92e-6 - 5.0e-3 >= 24 * symbol) misses += r.locked[static_cast<std::size_t>(b)];
  }
  long back = -1;
  for (std::size_t b = 65; b < r.locked.size() && back < 0; b++) {
    if (r.locked[b]) back = static_cast<long>(b) - 64;
  }
  const bool stays = back >= 0 && std::all_of(r.locked.begin() + 64 + back, r.locked.end(), [](bool v) { return v; });
  std::snprintf(name, sizeof name, "%.1f Mb/s fade: flag set before, clear 24 symbols into it (misses)", rate / 1e6);
  check(misses == 0, name, static_cast<double>(misses), 0);
  std::snprintf(name, sizeof name, "%.1f Mb/s fade: blocks after the fade until the flag is back", rate / 1e6);
  check(back >= 1 && back <= 3 && stays, name, static_cast<double>(back), 3);
  delete r.modulator;
}

// Every sample zero from 5 ms on
void test_input_stop() {
  const std::vector<FadePoint> stop = {{5.0e-3, 0.0}, {5.001e-3, -300.0}};
  const Run r = run(1.5e6, 10e3, 100.0, 70, 72, -1, 0.0, stop);
  check(r.locked[60] && !r.locked[61], "1.5 Mb/s input stops in block 61: flag clear in that block", r.locked[61], 0);
  delete r.modulator;
}

// Noise-free burst of 44 blocks with a random carrier phase and a random
// start of its first symbol. A running burst has its first pulse up to 200
// bits before sample 0, the other kind starts inside block 0.
Run random_burst(double rate, double offset, double amplitude, bool running, unsigned seed) {
  std::mt19937_64 generator(seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  const double phase = 2.0 * M_PI * unit(generator);
  const double start = running ? -200.0 * unit(generator) : 256.0 * rate / kSampleRate * unit(generator);
  return run(rate, offset, 100.0, 44, seed, -1, 0.0, {}, start + 3.0, amplitude, phase);
}

// Acquisition is the first record that begins four flagged records in a
// row. The bits are aligned on up to 600 bits from 256 bits after it, and
// on no fewer than 200.
struct Placement {
  long acquisition = -1;
  long from = 0;
  long offset = 0;
  bool aligned = false;
};

Placement place(const Run& r) {
  Placement p;
  for (std::size_t b = 0; b + 3 < r.locked.size() && p.acquisition < 0; b++) {
    if (r.locked[b] && r.locked[b + 1] && r.locked[b + 2] && r.locked[b + 3]) p.acquisition = static_cast<long>(b);
  }
  if (p.acquisition < 0) return p;
  p.from = r.first_index[static_cast<std::size_t>(p.acquisition)] + 256;
  const long window = std::min(600L, static_cast<long>(r.got.size()) - p.from);
  p.aligned = window >= 200 && align(r, p.from, window, p.offset, 600) < 1 << 29;
  return p;
}

long record_end(const Run& r, std::size_t b) {
  return b + 1 < r.first_index.size() ? r.first_index[b + 1] : static_cast<long>(r.got.size());
}

bool wrong_bit(const Run& r, long k, long offset) {
  const long j = k + offset;
  if (j < 0 || j >= static_cast<long>(r.sent.size())) return true;
  return r.got[static_cast<std::size_t>(k)] != r.sent[static_cast<std::size_t>(j)];
}

struct Carrier {
  double rate;
  double offset;
  double amplitude;
};

std::vector<Carrier> clean_carriers() {
  std::vector<Carrier> carriers;
  for (const double rate : {0.5e6, 1.0e6, 1.5e6}) {
    for (const double offset : {-10e3, -4.4e3, 2.3e3, 8.9e3, 10e3}) carriers.push_back({rate, offset, 482.0});
  }
  carriers.push_back({1.5e6, 0.0, 200.0});
  return carriers;
}

constexpr int kSeeds = 4;

unsigned burst_seed(std::size_t carrier, bool running, int k) {
  return 9000 + 16 * static_cast<unsigned>(carrier) + (running ? 8 : 0) + static_cast<unsigned>(k);
}

// From 256 bits after acquisition every bit must equal the sent bit while
// the flag stays set, and no flagged record after acquisition may have more
// than a third of its bits wrong
void test_sent_bits(std::size_t index, bool running) {
  const Carrier c = clean_carriers()[index];
  long wrong = 0;
  long fewest = -1;
  long bad_records = 0;
  int placed = 0;
  for (int k = 0; k < kSeeds; k++) {
    const Run r = random_burst(c.rate, c.offset, c.amplitude, running, burst_seed(index, running, k));
    const Placement p = place(r);
    placed += p.aligned;
    long checked = 0;
    if (p.aligned) {
      for (std::size_t b = static_cast<std::size_t>(p.acquisition); b < r.locked.size() && r.locked[b]; b++) {
        for (long i = std::max(p.from, r.first_index[b]); i < record_end(r, b); i++) {
          wrong += wrong_bit(r, i, p.offset);
          checked++;
        }
      }
      for (std::size_t b = static_cast<std::size_t>(p.acquisition); b < r.locked.size(); b++) {
        if (!r.locked[b]) continue;
        long record_wrong = 0;
        for (long i = r.first_index[b]; i < record_end(r, b); i++) record_wrong += wrong_bit(r, i, p.offset);
        bad_records += 3 * record_wrong > record_end(r, b) - r.first_index[b];
      }
    }
    fewest = fewest < 0 ? checked : std::min(fewest, checked);
    delete r.modulator;
  }

  char name[160];
  std::snprintf(name, sizeof name, "%.1f Mb/s %+.1f kHz %.0f LSB no noise, %s: wrong bits while flagged (fewest checked %ld)",
                c.rate / 1e6, c.offset / 1e3, c.amplitude, running ? "running" : "mid-block", fewest);
  check(placed == kSeeds && fewest >= 1000 && wrong == 0, name, static_cast<double>(wrong), 0);
  std::snprintf(name, sizeof name,
                "%.1f Mb/s %+.1f kHz %.0f LSB no noise, %s: flagged records over a third wrong (%d of %d aligned)",
                c.rate / 1e6, c.offset / 1e3, c.amplitude, running ? "running" : "mid-block", placed, kSeeds);
  check(placed == kSeeds && bad_records == 0, name, static_cast<double>(bad_records), 0);
}

// First-bit stamp of every record from acquisition on against the pin time
// of its first bit, within the specification's 167 ns
void test_sent_stamps(double rate, bool running) {
  const std::vector<Carrier> carriers = clean_carriers();
  double worst = 0.0;
  long measured = 0;
  long misses = 0;
  int bursts = 0;
  for (std::size_t index = 0; index < carriers.size(); index++) {
    const Carrier c = carriers[index];
    if (c.rate != rate) continue;
    for (int k = 0; k < kSeeds; k++) {
      const Run r = random_burst(c.rate, c.offset, c.amplitude, running, burst_seed(index, running, k));
      const Placement p = place(r);
      misses += !p.aligned;
      bursts++;
      for (std::size_t b = static_cast<std::size_t>(std::max(0L, p.acquisition)); p.aligned && b < r.locked.size(); b++) {
        const long j = r.first_index[b] + p.offset;
        if (record_end(r, b) == r.first_index[b] || j < 0 || j >= static_cast<long>(r.sent.size())) {
          misses++;
          continue;
        }
        const double pin = r.modulator->bit_time(static_cast<std::size_t>(j));
        const double stamp = (static_cast<double>(r.first_time[b]) - 1000000.0) * 1e-7;
        worst = std::max(worst, std::fabs(stamp - pin) * 1e9);
        measured++;
      }
      delete r.modulator;
    }
  }
  char name[200];
  std::snprintf(name, sizeof name,
                "%.1f Mb/s within 10 kHz no noise, %s: worst first-bit stamp from acquisition, ns (%ld records, %ld misses in %d bursts)",
                rate / 1e6, running ? "running" : "mid-block", measured, misses, bursts);
  check(misses == 0 && measured > 0 && worst <= 167.0, name, worst, 167.0);
}

// Noise-free carriers within 10 kHz from random starts (phase, timing over
// two symbols, 200 and 482 LSB), 44 blocks: acquisition at the first of four
// flagged records, no wrong bit from 256 bits after it while the flag stays
// set, at least 1,000 bits checked, and no flagged record with a wrong bit
void test_transmitted_statistics(double bit_rate, int seeds) {
  int passes = 0;
  int runs = 0;
  long worst_wrong = 0;
  for (int k = 0; k < seeds; k++) {
    for (const double offset : {-10e3, -4.4e3, 2.3e3, 8.9e3, 10e3}) {
      for (const double amplitude : {200.0, 482.0}) {
        std::mt19937_64 generator(9000 + static_cast<unsigned>(k));
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        const double phase = 6.283185307179586 * unit(generator);
        const double timing = 4.0 * unit(generator);
        const unsigned seed = 9100 + static_cast<unsigned>(k);
        const Run r = run(bit_rate, offset, 100.0, 44, seed, -1, 0.0, {}, timing, amplitude, phase);
        long acquisition = -1;
        for (std::size_t b = 0; b + 3 < r.locked.size() && acquisition < 0; b++) {
          if (r.locked[b] && r.locked[b + 1] && r.locked[b + 2] && r.locked[b + 3]) acquisition = static_cast<long>(b);
        }
        long wrong = 0;
        long checked = 0;
        long offset_bits = 0;
        const bool aligned = align(r, static_cast<long>(r.got.size()) - 300, 200, offset_bits) == 0;
        if (acquisition >= 0 && aligned) {
          const long from = r.first_index[static_cast<std::size_t>(acquisition)] + 256;
          for (std::size_t b = static_cast<std::size_t>(acquisition); b < r.locked.size() && r.locked[b]; b++) {
            const long end = b + 1 < r.locked.size() ? r.first_index[b + 1] : static_cast<long>(r.got.size());
            for (long j = std::max(from, r.first_index[b]); j < end; j++) {
              const long t = j + offset_bits;
              wrong += t < 0 || t >= static_cast<long>(r.sent.size()) ||
                       r.got[static_cast<std::size_t>(j)] != r.sent[static_cast<std::size_t>(t)];
              checked++;
            }
          }
        }
        long flagged_wrong = 0;
        for (std::size_t b = 0; aligned && b < r.locked.size(); b++) {
          if (!r.locked[b]) continue;
          const long end = b + 1 < r.locked.size() ? r.first_index[b + 1] : static_cast<long>(r.got.size());
          for (long j = r.first_index[b]; j < end; j++) {
            const long t = j + offset_bits;
            if (t < 0 || t >= static_cast<long>(r.sent.size()) ||
                r.got[static_cast<std::size_t>(j)] != r.sent[static_cast<std::size_t>(t)]) {
              flagged_wrong++;
              break;
            }
          }
        }
        worst_wrong = std::max(worst_wrong, wrong + flagged_wrong);
        passes += acquisition >= 0 && aligned && wrong == 0 && flagged_wrong == 0 && checked >= 1000;
        runs++;
        delete r.modulator;
      }
    }
  }
  char name[96];
  std::snprintf(name, sizeof name, "%.1f Mb/s no noise, random starts within 10 kHz passing", bit_rate / 1e6);
  check(passes == runs, name, passes, runs);
  std::snprintf(name, sizeof name, "%.1f Mb/s no noise: wrong bits and records under the flag", bit_rate / 1e6);
  check(worst_wrong == 0, name, static_cast<double>(worst_wrong), 0);
}

// Carrier at 6 dB and 10 kHz: flag by block 30 and kept from block 40, and
// no flagged record with more than a third of its bits wrong (a false lock),
// over seeds
void test_six_db_statistics(double bit_rate, int seeds) {
  int passes = 0;
  int false_locks = 0;
  for (int k = 0; k < seeds; k++) {
    const Run r = run(bit_rate, 10e3, 6.0, 100, 9300 + static_cast<unsigned>(k));
    long first = -1;
    long clear_after = 0;
    for (std::size_t b = 0; b < r.locked.size(); b++) {
      if (r.locked[b] && first < 0) first = static_cast<long>(b);
      if (b >= 40 && !r.locked[b]) clear_after++;
    }
    passes += first >= 0 && first <= 30 && clear_after == 0;

    long offset = 0;
    align(r, static_cast<long>(r.got.size()) - 300, 200, offset);
    bool bad = false;
    for (std::size_t b = 0; b < r.locked.size(); b++) {
      if (!r.locked[b]) continue;
      long wrong = 0;
      for (long i = r.first_index[b]; i < record_end(r, b); i++) wrong += wrong_bit(r, i, offset);
      bad = bad || 3 * wrong > record_end(r, b) - r.first_index[b];
    }
    false_locks += bad;
    delete r.modulator;
  }
  char name[96];
  std::snprintf(name, sizeof name, "%.1f Mb/s 6 dB: flag by block 30 and kept from 40", bit_rate / 1e6);
  check(passes == seeds, name, passes, seeds);
  std::snprintf(name, sizeof name, "%.1f Mb/s 6 dB: bursts with a flagged record over a third wrong", bit_rate / 1e6);
  check(false_locks == 0, name, false_locks, 0);
}

// Noise-free carriers within 10 kHz whose bit clock is off by low to high
// ppm either way, from random starts (phase, timing over two symbols, 200
// and 482 LSB), 44 blocks. Every burst must set its flag by block 30 and keep
// it from block 40, have no wrong bit under the flag from 256 bits after
// acquisition, and stamp every record from acquisition within 167 ns.
void test_bit_clock_error(double bit_rate, double low, double high, int bursts) {
  int within = 0;
  int placed = 0;
  long wrong = 0;
  double worst = 0.0;
  long misses = 0;
  for (int k = 0; k < bursts; k++) {
    const unsigned seed = 9500 + 100 * static_cast<unsigned>(bit_rate / 0.5e6) + static_cast<unsigned>(low / 10) + static_cast<unsigned>(k);
    std::mt19937_64 generator(seed);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    const double sign = unit(generator) < 0.5 ? -1.0 : 1.0;
    bit_clock_ppm = sign * (low + (high - low) * unit(generator));
    const double offset = 20e3 * unit(generator) - 10e3;
    const double phase = 2.0 * M_PI * unit(generator);
    const double timing = 4.0 * unit(generator);
    const double amplitude = unit(generator) < 0.5 ? 200.0 : 482.0;
    const Run r = run(bit_rate, offset, 100.0, 44, seed, -1, 0.0, {}, timing, amplitude, phase);
    bit_clock_ppm = 0.0;

    long first = -1;
    long clear_after = 0;
    for (std::size_t b = 0; b < r.locked.size(); b++) {
      if (r.locked[b] && first < 0) first = static_cast<long>(b);
      if (b >= 40 && !r.locked[b]) clear_after++;
    }
    within += first >= 0 && first <= 30 && clear_after == 0;

    const Placement p = place(r);
    placed += p.aligned;
    misses += !p.aligned;
    for (std::size_t b = static_cast<std::size_t>(std::max(0L, p.acquisition)); p.aligned && b < r.locked.size(); b++) {
      if (r.locked[b]) {
        for (long i = std::max(p.from, r.first_index[b]); i < record_end(r, b); i++) wrong += wrong_bit(r, i, p.offset);
      }
      const long j = r.first_index[b] + p.offset;
      if (record_end(r, b) == r.first_index[b] || j < 0 || j >= static_cast<long>(r.sent.size())) {
        misses++;
        continue;
      }
      const double pin = r.modulator->bit_time(static_cast<std::size_t>(j));
      const double stamp = (static_cast<double>(r.first_time[b]) - 1000000.0) * 1e-7;
      worst = std::max(worst, std::fabs(stamp - pin) * 1e9);
    }
    delete r.modulator;
  }

  char name[160];
  std::snprintf(name, sizeof name, "%.1f Mb/s %.0f to %.0f ppm no noise: bursts within the flag limits", bit_rate / 1e6,
                low, high);
  check(within == bursts, name, within, bursts);
  std::snprintf(name, sizeof name, "%.1f Mb/s %.0f to %.0f ppm no noise: wrong bits under the flag (%d of %d placed)",
                bit_rate / 1e6, low, high, placed, bursts);
  check(placed == bursts && wrong == 0, name, static_cast<double>(wrong), 0);
  std::snprintf(name, sizeof name, "%.1f Mb/s %.0f to %.0f ppm no noise: worst first-bit stamp, ns (%ld misses)",
                bit_rate / 1e6, low, high, misses);
  check(misses == 0 && worst <= 167.0, name, worst, 167.0);
}

}  // namespace

int main(int argc, char** argv) {
  for (int k = 1; k < argc; k++) {
    const std::string a = argv[k];
    if (a == "--main-states" && k + 1 < argc) variant.main_states = std::atoi(argv[++k]);
    else if (a == "--power-of-two") variant.power_of_two_scaling = true;
    else if (a == "--correlation-bits" && k + 1 < argc) variant.correlation_bits = std::atoi(argv[++k]);
    else {
      std::fprintf(stderr, "usage: %s [--main-states 64|16] [--power-of-two] [--correlation-bits 11|8]\n", argv[0]);
      return 2;
    }
  }
  if (!variant.valid()) {
    std::fprintf(stderr, "%s: 64 or 16 states, 11 or 8 correlation bits\n", argv[0]);
    return 2;
  }
  std::printf("detector: %d states, %s scaling, %d-bit correlations\n", variant.main_states,
              variant.power_of_two_scaling ? "power-of-two" : "reciprocal", variant.correlation_bits);

  test_context();
  test_reach();
  test_restart();
  test_gap(false);
  test_gap(true);
  test_gap(false, 100);
  test_gap(false, 40, true);
  test_record_time();
  test_time_stamps(1.5e6, false);
  test_time_stamps(1.5e6, false, 150);
  test_time_stamps(0.5e6, false);
  test_time_stamps(0.5e6, false, 150);
  test_time_stamps(1.5e6, true);
  test_time_stamps(0.5e6, true);
  test_noise(1.5e6, 14.0, 1e-3, 21);
  test_noise(1.5e6, 14.0, 1e-3, 21, 100, 250);
  // 150 blocks leave 4,506 bits after block 40 at 0.5 Mb/s, short of the 5,000 counted
  test_noise(0.5e6, 14.0, 1e-3, 22, 40, 170);
  test_noise(0.5e6, 14.0, 1e-3, 22, 100, 250);
  test_acquisition(1.5e6, 31);
  test_acquisition(0.5e6, 32);
  test_acquisition(0.5e6, 32, 150);
  test_acquisition_statistics(0.5e6, 20);
  test_acquisition_statistics(1.0e6, 20);
  test_acquisition_statistics(1.5e6, 20);
  test_transmitted_statistics(0.5e6, 8);
  test_transmitted_statistics(1.0e6, 8);
  test_transmitted_statistics(1.5e6, 8);
  test_six_db_statistics(1.5e6, 16);
  test_six_db_statistics(0.5e6, 16);
  for (const double rate : {0.5e6, 1.0e6, 1.5e6}) {
    test_bit_clock_error(rate, 200.0, 500.0, 16);
    test_bit_clock_error(rate, 500.0, 1000.0, 16);
  }

  // Lock flag
  const double rates[4] = {1.5e6, 1.0e6, 0.78e6, 0.5e6};
  for (int k = 0; k < 4; k++) {
    for (const bool quiet : {false, true}) {
      char label[64];
      std::snprintf(label, sizeof label, "%.2f Mb/s %s noise alone", rates[k] / 1e6, quiet ? "quiet" : "loud");
      isolated(label, [&] { test_noise_alone(rates[k], 60 + static_cast<unsigned>(k), quiet); });
    }
  }
  isolated("1.5 Mb/s 6 dB", [] { test_low_snr_lock(1.5e6); });
  isolated("0.5 Mb/s 6 dB", [] { test_low_snr_lock(0.5e6); });
  isolated("1.5 Mb/s fade", [] { test_fade(1.5e6); });
  isolated("0.5 Mb/s fade", [] { test_fade(0.5e6); });
  isolated("1.5 Mb/s input stops in block 61", [] { test_input_stop(); });

  // Sent bits and stamps after acquisition
  const std::vector<Carrier> carriers = clean_carriers();
  for (std::size_t index = 0; index < carriers.size(); index++) {
    for (const bool running : {true, false}) {
      char label[96];
      std::snprintf(label, sizeof label, "%.1f Mb/s %+.1f kHz %.0f LSB no noise, %s", carriers[index].rate / 1e6,
                    carriers[index].offset / 1e3, carriers[index].amplitude, running ? "running" : "mid-block");
      isolated(label, [&] { test_sent_bits(index, running); });
    }
  }
  for (const double rate : {0.5e6, 1.5e6}) {
    for (const bool running : {true, false}) {
      char label[96];
      std::snprintf(label, sizeof label, "%.1f Mb/s within 10 kHz no noise, %s, stamps", rate / 1e6,
                    running ? "running" : "mid-block");
      isolated(label, [&] { test_sent_stamps(rate, running); });
    }
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
