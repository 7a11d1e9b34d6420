// Multi-h CPM demodulator model tests: context, acquisition, decisions, time stamps, gap and flush, skip closes, lock flag, sent bits
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <random>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;

int passed = 0;
int failed = 0;

void check(bool condition, const char* name, double value = 0.0, double limit = 0.0) {
  if (condition) {
    passed++;
    std::printf("pass  %-56s %12.6g %12.6g\n", name, value, limit);
  } else {
    failed++;
    std::printf("FAIL  %-56s %12.6g %12.6g\n", name, value, limit);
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
  std::vector<unsigned> shift;             // normalization shift after each block
  Modulator* modulator = nullptr;
};

std::uint32_t metric_spread(const MultihState& s) {
  std::uint32_t largest = 0;
  for (int a = 0; a < kMultihStates; a++) {
    for (int b = 0; b < kMultihStates; b++) {
      const std::uint32_t d = (s.metric[a] - s.metric[b]) & ((1u << 18) - 1);
      if (d < (1u << 17)) largest = std::max(largest, d);
    }
  }
  return largest;
}

// Noisy burst through the model in blocks of 256 samples
Run run(double bit_rate, double offset, double ebn0_db, int blocks, unsigned seed, int gap_block = -1,
        double doppler = 0.0, const std::vector<FadePoint>& fade = {}, double timing = 0.37, double amplitude = 5000.0) {
  Run r;
  std::mt19937_64 generator(seed);
  r.sent.resize(static_cast<std::size_t>(bit_rate / kSampleRate * 256 * blocks) + 64);
  for (auto& b : r.sent) b = generator() & 1;
  Impairments imp;
  imp.amplitude = amplitude;
  imp.carrier_offset = offset;
  imp.carrier_phase = 1.0;
  imp.timing_offset = timing / bit_rate;
  imp.doppler_rate = doppler;
  imp.fade = fade;
  r.modulator = new Modulator(Waveform::ArtmCpm, bit_rate, r.sent, imp, kSampleRate);
  const double sigma = ebn0_db > 90 ? 0.0
                                    : std::sqrt(imp.amplitude * imp.amplitude * kSampleRate / bit_rate /
                                                std::pow(10.0, ebn0_db / 10.0) / 2.0);
  std::normal_distribution<double> noise(0.0, sigma > 0 ? sigma : 1.0);

  MultihDemodulator demodulator;
  MultihContext context{};
  MultihDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
  d.loop = multih_default_loop(bit_rate);
  d.time = 1000000;
  bool valid = false;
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
    d.gap = block == gap_block;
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
    r.spread.push_back(metric_spread(MultihState::unpack(next)));
    r.shift.push_back(demodulator.state().shift);
  }
  return r;
}

// Best even offset between decided and sent bits over a window
long align(const Run& r, long from, long length, long& offset) {
  long best = -1;
  for (long o = -300; o <= 300; o += 2) {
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

void test_context() {
  std::mt19937_64 generator(7);
  int mismatches = 0;
  for (int t = 0; t < 200; t++) {
    MultihContext c{};
    MultihState s = MultihState::acquisition();
    s.phase = static_cast<std::uint32_t>(generator());
    s.frequency = static_cast<std::uint32_t>(generator());
    s.timing = static_cast<std::uint32_t>(generator());
    s.timing_integral = static_cast<std::uint32_t>(generator());
    for (auto& a : s.accumulator) a = static_cast<std::int32_t>(generator() % (1 << 24)) - (1 << 23);
    s.previous_i = static_cast<std::int32_t>(generator() % (1 << 17)) - (1 << 16);
    s.previous_q = static_cast<std::int32_t>(generator() % (1 << 17)) - (1 << 16);
    s.previous2_i = static_cast<std::int32_t>(generator() % (1 << 17)) - (1 << 16);
    s.previous2_q = static_cast<std::int32_t>(generator() % (1 << 17)) - (1 << 16);
    s.amplitude = static_cast<std::uint32_t>(generator() % (1 << 24));
    s.shift = static_cast<unsigned>(generator() % 16);
    s.power = static_cast<std::uint32_t>(generator() % (1 << 20));
    s.lock_level = static_cast<std::int32_t>(generator() % (1 << 24)) - (1 << 23);
    s.event = generator() & 1;
    s.parity = generator() & 1;
    s.locked = generator() & 1;
    s.presence = static_cast<unsigned>(generator() % 257);
    s.present = generator() & 1;
    s.pending = static_cast<unsigned>(generator() % (kMultihDecisionDelay + 1));
    s.spacing = static_cast<unsigned>(generator() % 4);
    s.best = static_cast<unsigned>(generator() % 16);
    s.traced = static_cast<unsigned>(generator() % 4);
    s.used_best = static_cast<unsigned>(generator() % 16);
    s.used_class = generator() & 1;
    s.best_metric = static_cast<std::uint32_t>(generator() % (1 << 18));
    s.test_best_metric = static_cast<std::uint32_t>(generator() % (1 << 18));
    s.phase_class = generator() & 1;
    s.test_class = generator() & 1;
    s.hunt = static_cast<unsigned>(generator() % kMultihHuntWindow);
    for (auto& m : s.test_metric) m = static_cast<std::uint32_t>(generator() % (1 << 18));
    for (auto& m : s.metric) m = static_cast<std::uint32_t>(generator() % (1 << 18));
    for (auto& v : s.history) v = generator() & ((1ull << 34) - 1);
    c = s.pack();
    if (MultihState::unpack(c).pack() != c) mismatches++;
    for (int k = kMultihContextUsed; k < kMultihContextWords; k++) {
      if (c[static_cast<std::size_t>(k)] != 0) mismatches++;
    }
    for (const auto w : c) {
      if (w >> 36) mismatches++;
    }
  }
  check(mismatches == 0, "context pack and unpack round trip (200 states)", mismatches, 0);
}

// Every state of the phase class can be reached from the best one in exactly
// k symbols, which bounds the metric spread by k times the branch range
// (2 x 1,448)
void test_reach() {
  int worst = 0;
  for (int parity = 0; parity < 2; parity++) {
    std::vector<bool> reach(32, false);
    reach[0] = true;
    int steps = 0;
    while (std::count(reach.begin(), reach.end(), true) < kMultihStates && steps < 64) {
      std::vector<bool> next(32, false);
      const bool p = ((parity + steps) & 1) != 0;
      for (int s = 0; s < 32; s++) {
        if (!reach[static_cast<std::size_t>(s)]) continue;
        for (int c = 0; c < 4; c++) next[static_cast<std::size_t>((s + MultihDemodulator::increment(p, c)) & 31)] = true;
      }
      reach = next;
      steps++;
    }
    worst = std::max(worst, steps);
  }
  check(worst * 2 * 1448 < (1 << 17), "symbols until every state is reachable", worst, (1 << 17) / (2 * 1448));
}

void test_acquisition(double bit_rate, unsigned seed) {
  // 100 kHz with a 20 kHz/s ramp, no noise
  char name[96];
  const Run r = run(bit_rate, 100e3, 100.0, 100, seed, -1, 20e3);
  long lock_block = -1;
  for (std::size_t b = 0; b < r.locked.size(); b++) {
    bool stays = true;
    for (std::size_t c = b; c < r.locked.size(); c++) stays = stays && r.locked[c];
    if (stays) {
      lock_block = static_cast<long>(b);
      break;
    }
  }
  std::snprintf(name, sizeof name, "%.1f Mb/s 100 kHz + 20 kHz/s: locked for good by block", bit_rate / 1e6);
  check(lock_block >= 0 && lock_block <= 100, name, static_cast<double>(lock_block), 100);

  const long from = r.first_index[static_cast<std::size_t>(std::max(0L, lock_block))] + 600;
  long offset = 0;
  const long window = align(r, from, 400, offset);
  long counted = 0;
  const long errors = window < 1 << 29 ? errors_from(r, from, offset, counted) : -1;
  std::snprintf(name, sizeof name, "%.1f Mb/s 100 kHz + 20 kHz/s: errors after lock (bits)", bit_rate / 1e6);
  check(errors == 0 && counted > 2000, name, static_cast<double>(errors), static_cast<double>(counted));
  delete r.modulator;
}

void test_noise(double bit_rate, double ebn0, double limit, unsigned seed) {
  char name[96];
  const Run r = run(bit_rate, 10e3, ebn0, 150, seed);
  long offset = 0;
  const long from = r.first_index[40];
  const long window = align(r, from, 400, offset);
  long counted = 0;
  const long errors = window < 1 << 29 ? errors_from(r, from, offset, counted) : counted;
  const double ber = counted ? static_cast<double>(errors) / counted : 1.0;
  std::snprintf(name, sizeof name, "%.1f Mb/s %.0f dB Eb/N0, 10 kHz: BER after 40 blocks", bit_rate / 1e6, ebn0);
  check(counted > 5000 && ber < limit, name, ber, limit);
  std::uint32_t spread = 0;
  for (auto v : r.spread) spread = std::max(spread, v);
  std::snprintf(name, sizeof name, "%.1f Mb/s %.0f dB: largest metric spread", bit_rate / 1e6, ebn0);
  check(spread < (1u << 16), name, spread, 1 << 16);
  delete r.modulator;
}

// Record time against the pin time of the first bit of each block
void test_time_stamps(double bit_rate) {
  char name[96];
  const Run r = run(bit_rate, 0.0, 100.0, 100, 11);
  long offset = 0;
  const long window = align(r, r.first_index[70], 400, offset);
  double worst = 0.0;
  int measured = 0;
  for (std::size_t b = 70; b < r.first_time.size(); b++) {
    const long k = r.first_index[b] + offset;
    if (window > 0 || k < 0 || k >= static_cast<long>(r.sent.size())) continue;
    const double pin = r.modulator->bit_time(static_cast<std::size_t>(k));
    const double stamp = (static_cast<double>(r.first_time[b]) - 1000000.0) * 1e-7;
    const double error = std::fabs(stamp - pin) / 1e-7;
    worst = std::max(worst, error);
    measured++;
  }
  std::snprintf(name, sizeof name, "%.1f Mb/s first-bit stamps within 4 ticks (worst, ticks)", bit_rate / 1e6);
  check(measured > 20 && worst <= 4.0, name, worst, 4.0);
  delete r.modulator;
}

void test_gap() {
  const Run r = run(1.5e6, 0.0, 100.0, 60, 5, 40);
  const MultihState s = MultihState::unpack(r.contexts[40]);
  bool cleared = s.pending == 0;
  for (int k = 0; k < kMultihStates; k++) {
    cleared = cleared && s.metric[k] == 0 && s.test_metric[k] == 0;
  }
  for (auto h : s.history) cleared = cleared && h == 0;
  for (auto a : s.accumulator) cleared = cleared && a == 0;
  check(cleared, "gap block leaves no pending decision, metric or decision word", s.pending, 0);

  // The flushed bits continue the stream without a repeat or a hole
  long offset_before = 0;
  long offset_after = 0;
  align(r, r.first_index[38], 200, offset_before);
  const long errors_after = align(r, r.first_index[41], 200, offset_after);
  const long flushed = static_cast<long>((r.records[40][0] >> 17) & 1023);
  const long normal = static_cast<long>((r.records[39][0] >> 17) & 1023);
  check(flushed >= normal + 2 * (kMultihDecisionDelay - 1), "gap block releases the pending symbols", flushed, normal);
  long errors = 0;
  for (long k = r.first_index[39]; k < r.first_index[41]; k++) {
    errors += r.got[static_cast<std::size_t>(k)] != r.sent[static_cast<std::size_t>(k + offset_before)];
  }
  check(errors == 0, "flushed bits match the sent bits", errors, 0);
  // The samples of the gap block are all there in this run, so the stream
  // goes on without a repeat or a hole
  check(errors_after == 0 && offset_after == offset_before, "after the gap the stream goes on in step",
        offset_after - offset_before, 0);
  delete r.modulator;
}

void test_restart() {
  MultihDemodulator demodulator;
  MultihDescriptor d;
  d.rate = 1u << 30;
  d.loop = multih_default_loop(1.5e6);
  MultihContext garbage{};
  for (auto& w : garbage) w = 0xFFFFFFFFFull;
  MultihContext out, expected;
  std::vector<std::uint64_t> record, expected_record;
  std::vector<std::uint64_t> words(40, 0x12345678Full);
  d.length = 40;
  d.ctx_valid = false;
  demodulator.run_block(d, words, garbage, out, record);
  d.ctx_valid = true;
  demodulator.run_block(d, words, MultihState::acquisition().pack(), expected, expected_record);
  check(out == expected && record == expected_record, "ctx_valid clear starts from acquisition", 0, 0);
}

// A flush block releases like a gap block, but its record has the gap flag clear
void test_flush() {
  const Run r = run(1.5e6, 0.0, 100.0, 30, 6);
  MultihDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(1.5e6 / 2.0 / kSampleRate * 4294967296.0));
  d.loop = multih_default_loop(1.5e6);
  d.ctx_valid = true;
  std::vector<std::uint64_t> words;
  for (int n = 0; n < 256; n++) {
    const auto x = r.modulator->step();
    words.push_back((static_cast<std::uint64_t>(std::lround(x.real())) & 0xFFFF) << 20 |
                    (static_cast<std::uint64_t>(std::lround(x.imag())) & 0xFFFF) << 4);
  }
  MultihDemodulator demodulator;
  MultihContext normal_out, flush_out, gap_out;
  std::vector<std::uint64_t> normal, flushed, gapped;
  demodulator.run_block(d, words, r.contexts.back(), normal_out, normal);
  d.flush = true;
  demodulator.run_block(d, words, r.contexts.back(), flush_out, flushed);
  d.flush = false;
  d.gap = true;
  demodulator.run_block(d, words, r.contexts.back(), gap_out, gapped);
  const long extra = static_cast<long>((flushed[0] >> 17) & 1023) - static_cast<long>((normal[0] >> 17) & 1023);
  bool same = flushed.size() == gapped.size() && ((flushed[0] >> 16) & 1) == 0 && ((gapped[0] >> 16) & 1) == 1;
  for (std::size_t k = 1; same && k < flushed.size(); k++) same = flushed[k] == gapped[k];
  check(extra == 2 * kMultihDecisionDelay && same, "flush block releases the pending symbols, gap flag clear",
        static_cast<double>(extra), 2 * kMultihDecisionDelay);
  check(flush_out == gap_out, "flush block stores the context of a gap block", 0, 0);
  delete r.modulator;
}

// Symbols closing on consecutive samples are skip closes: no trellis step and
// no release. The default gains never make one at 1.5 Mb/s.
void test_skips() {
  long skips = 0;
  {
    MultihDemodulator demodulator;
    MultihContext context = MultihState::acquisition().pack();
    MultihDescriptor d;
    d.rate = static_cast<std::uint32_t>(std::llround(1.5e6 / 2.0 / kSampleRate * 4294967296.0));
    d.loop = multih_default_loop(1.5e6);
    Modulator modulator(Waveform::ArtmCpm, 1.5e6, std::vector<uint8_t>(40000, 1), Impairments{}, kSampleRate);
    std::mt19937_64 generator(8);
    std::normal_distribution<double> noise(0.0, 2000.0);
    for (int block = 0; block < 60; block++) {
      std::vector<std::uint64_t> words;
      for (int n = 0; n < 256; n++) {
        const auto x = modulator.step();
        words.push_back((static_cast<std::uint64_t>(std::lround(x.real() * 5000.0 + noise(generator))) & 0xFFFF) << 20 |
                        (static_cast<std::uint64_t>(std::lround(x.imag() * 5000.0 + noise(generator))) & 0xFFFF) << 4);
      }
      MultihContext next;
      std::vector<std::uint64_t> record;
      demodulator.run_block(d, words, context, next, record);
      skips += demodulator.skip_closes();
      context = next;
      d.ctx_valid = true;
    }
  }
  check(skips == 0, "1.5 Mb/s, 8 dB, default gains: no skip closes", static_cast<double>(skips), 0);

  // A rate word above 2^31 closes a symbol on every sample: one step close
  // in three, and one release per step close once the delay is full
  MultihDemodulator demodulator;
  MultihDescriptor d;
  d.rate = 0xC0000000u;
  d.loop = multih_default_loop(1.5e6);
  std::vector<std::uint64_t> words(256, 0x100ull << 20);
  MultihContext out;
  std::vector<std::uint64_t> record;
  demodulator.run_block(d, words, MultihState::acquisition().pack(), out, record);
  const long events = demodulator.event_count();
  const long fast_skips = demodulator.skip_closes();
  const long bits = static_cast<long>((record[0] >> 17) & 1023);
  const long steps = events - fast_skips;
  check(fast_skips > 0 && steps * 3 >= events - 2 && bits == 2 * (steps - kMultihDecisionDelay),
        "rate above 2^31: skip closes, one step and release per three samples", static_cast<double>(fast_skips),
        static_cast<double>(steps));
}


// Noise-free carrier: from 256 bits after acquisition (the first of four
// records in a row with the lock flag) every bit must equal the sent bit
// while the flag stays set
void test_transmitted(double bit_rate, double offset, double amplitude, unsigned seed) {
  char name[96];
  const Run r = run(bit_rate, offset, 100.0, 44, seed, -1, 0.0, {}, 0.37 + 0.29 * seed, amplitude);
  long acquisition = -1;
  for (std::size_t b = 0; b + 3 < r.locked.size() && acquisition < 0; b++) {
    if (r.locked[b] && r.locked[b + 1] && r.locked[b + 2] && r.locked[b + 3]) acquisition = static_cast<long>(b);
  }
  long wrong = -1;
  long checked = 0;
  if (acquisition >= 0) {
    const long from = r.first_index[static_cast<std::size_t>(acquisition)] + 256;
    long offset_bits = 0;
    align(r, from, 600, offset_bits);
    wrong = 0;
    for (std::size_t b = static_cast<std::size_t>(acquisition); b < r.locked.size() && r.locked[b]; b++) {
      const long end = b + 1 < r.locked.size() ? r.first_index[b + 1] : static_cast<long>(r.got.size());
      for (long k = std::max(from, r.first_index[b]); k < end; k++) {
        const long j = k + offset_bits;
        wrong += (j < 0 || j >= static_cast<long>(r.sent.size())) ? 1
                                                                  : r.got[static_cast<std::size_t>(k)] != r.sent[static_cast<std::size_t>(j)];
        checked++;
      }
    }
  }
  std::snprintf(name, sizeof name, "%.1f Mb/s %+.1f kHz no noise: wrong bits while flagged (of %ld)", bit_rate / 1e6,
                offset / 1e3, checked);
  check(acquisition >= 0 && checked >= 1000 && wrong == 0, name, static_cast<double>(wrong), 0);
  delete r.modulator;
}

// An amplitude estimate across a power of two (1,024 at 200 LSB and
// 1.5 Mb/s) keeps its normalization shift
void test_shift_kept() {
  const Run r = run(1.5e6, 0.0, 100.0, 44, 41, -1, 0.0, {}, 0.37, 200.0);
  long changes = 0;
  for (std::size_t b = 11; b < r.shift.size(); b++) changes += r.shift[b] != r.shift[b - 1];
  const MultihState s = MultihState::unpack(r.contexts.back());
  check(changes == 0 && s.amplitude > 900 && s.amplitude < 1200,
        "estimate near 1,024: block ends with a changed shift, blocks 10 to 43", static_cast<double>(changes), 0);
  delete r.modulator;
}

// Record lock flag: set only with a carrier, lost in a fade and regained
// after it. A block lasts 81.92 us.
void test_lock_flag() {
  char name[96];
  const double rates[4] = {1.5e6, 1.0e6, 0.78e6, 0.5e6};
  for (int k = 0; k < 4; k++) {
    const std::vector<FadePoint> silent = {{0.0, -300.0}};
    const Run r = run(rates[k], 10e3, 10.0, 1000, 60 + static_cast<unsigned>(k), -1, 0.0, silent);
    const long set = std::count(r.locked.begin(), r.locked.end(), true);
    std::snprintf(name, sizeof name, "%.2f Mb/s noise alone: blocks with the lock flag (of 1,000)", rates[k] / 1e6);
    check(set == 0, name, static_cast<double>(set), 0);
    delete r.modulator;
  }

  for (const double rate : {1.5e6, 0.5e6}) {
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

  // 70 dB fade from 5 ms for 300 us at 12 dB. Blocks 61 to 63 end inside it,
  // and the flag must be clear in every block ending 24 symbols or more after
  // the carrier went.
  for (const double rate : {1.5e6, 0.5e6}) {
    const std::vector<FadePoint> fade = {{5.0e-3, 0.0}, {5.001e-3, -70.0}, {5.3e-3, -70.0}, {5.301e-3, 0.0}};
    const Run r = run(rate, 10e3, 12.0, 90, 71, -1, 0.0, fade);
    const double symbol = 2.0 / rate;
    const bool before = std::all_of(r.locked.begin() + 40, r.locked.begin() + 61, [](bool v) { return v; });
    bool cleared = true;
    for (int b = 61; b <= 63; b++) {
      if ((b + 1) * 81.92e-6 - 5.0e-3 >= 24 * symbol) cleared = cleared && !r.locked[static_cast<std::size_t>(b)];
    }
    long back = -1;
    for (std::size_t b = 65; b < r.locked.size() && back < 0; b++) {
      if (r.locked[b]) back = static_cast<long>(b) - 64;
    }
    const bool stays = back >= 0 && std::all_of(r.locked.begin() + 64 + back, r.locked.end(), [](bool v) { return v; });
    std::snprintf(name, sizeof name, "%.1f Mb/s fade: flag set before, clear 24 symbols into it", rate / 1e6);
    check(before && cleared, name, r.locked[61], 0);
    std::snprintf(name, sizeof name, "%.1f Mb/s fade: blocks after the fade until the flag is back", rate / 1e6);
    check(back >= 1 && back <= 3 && stays, name, static_cast<double>(back), 3);
    delete r.modulator;
  }

  // Input stops at 5 ms: every sample is zero from then on
  {
    const std::vector<FadePoint> stop = {{5.0e-3, 0.0}, {5.001e-3, -300.0}};
    const Run r = run(1.5e6, 10e3, 100.0, 70, 72, -1, 0.0, stop);
    check(r.locked[60] && !r.locked[61], "1.5 Mb/s input stops in block 61: flag clear in that block", r.locked[61], 0);
  }
}

}  // namespace

int main() {
  test_context();
  test_reach();
  test_restart();
  test_gap();
  test_flush();
  test_skips();
  test_time_stamps(1.5e6);
  test_time_stamps(0.5e6);
  test_noise(1.5e6, 14.0, 1e-3, 21);
  test_noise(0.5e6, 14.0, 1e-3, 22);
  test_acquisition(1.5e6, 31);
  test_acquisition(0.5e6, 32);
  test_lock_flag();
  test_shift_kept();
  test_transmitted(1.5e6, -4.4e3, 482.0, 1);
  test_transmitted(1.5e6, 10e3, 482.0, 2);
  test_transmitted(1.0e6, 2.3e3, 482.0, 3);
  test_transmitted(1.0e6, -8.9e3, 482.0, 4);
  test_transmitted(0.5e6, 8.9e3, 482.0, 5);
  test_transmitted(0.5e6, -2.3e3, 482.0, 6);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
