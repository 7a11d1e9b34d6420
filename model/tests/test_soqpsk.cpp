// SOQPSK-TG demodulator model tests: context, acquisition, decisions, time stamps, gap flush
#include "tlmrx/modulators.hpp"
#include "tlmrx/soqpsk.hpp"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <cstdio>
#include <random>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;

// Proposed acquisition allowance in bits, below and from 0.75 Mb/s
constexpr long kAllowanceLow = 7000;
constexpr long kAllowance = 5500;

int passed = 0;
int failed = 0;

void check(bool condition, const char* name, double value = 0.0, double limit = 0.0) {
  if (condition) {
    passed++;
    std::printf("pass  %-52s %12.6g %12.6g\n", name, value, limit);
  } else {
    failed++;
    std::printf("FAIL  %-52s %12.6g %12.6g\n", name, value, limit);
  }
}

struct Run {
  std::vector<uint8_t> sent;
  std::vector<uint8_t> got;
  std::vector<std::uint64_t> first_time;   // per record
  std::vector<long> first_index;           // index in got of each record's first bit
  std::vector<bool> locked;
  std::vector<SoqpskContext> contexts;
  std::vector<std::vector<std::uint64_t>> records;
};

// Loop words of the rate bands on the engines page
std::uint32_t loop_for(double bit_rate) {
  if (bit_rate >= 1.25e6) return 0xA54D72;
  if (bit_rate >= 0.75e6) return 0x954D52;
  return 0x844D32;
}

// Noisy burst through the model in blocks of 256 samples
// Burst placement and flush block of a run
struct Shape {
  double start = 0.0;        // pulse centre of bit 0, s (0.37 bit when zero)
  std::size_t bits = 0;      // burst length, 0 for the whole run
  double phase = 1.0;        // carrier phase, rad
  int flush_block = -1;
  double amplitude = 5000.0; // channel LSB
};

Run run(double bit_rate, double offset, double ebn0_db, int blocks, unsigned seed, int gap_block = -1,
        double doppler = 0.0, const std::vector<FadePoint>& fade = {}, const Shape& shape = {}) {
  Run r;
  std::mt19937_64 generator(seed);
  r.sent.resize(shape.bits ? shape.bits : static_cast<std::size_t>(bit_rate / kSampleRate * 256 * blocks) + 64);
  for (auto& b : r.sent) b = generator() & 1;
  Impairments imp;
  imp.amplitude = shape.amplitude;
  imp.carrier_offset = offset;
  imp.carrier_phase = shape.phase;
  imp.timing_offset = shape.start > 0.0 ? shape.start : 0.37 / bit_rate;
  imp.doppler_rate = doppler;
  imp.fade = fade;
  Modulator modulator(Waveform::SoqpskTg, bit_rate, r.sent, imp, kSampleRate);
  const double sigma = ebn0_db > 90 ? 0.0
                       : std::sqrt(imp.amplitude * imp.amplitude * kSampleRate / bit_rate /
                                   std::pow(10.0, ebn0_db / 10.0) / 2.0);
  std::normal_distribution<double> noise(0.0, 1.0);

  SoqpskDemodulator demodulator;
  SoqpskContext context{};
  SoqpskDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(bit_rate / kSampleRate * 4294967296.0));
  d.loop = loop_for(bit_rate);
  for (int block = 0; block < blocks; block++) {
    std::vector<std::uint64_t> words;
    for (int k = 0; k < 256; k++) {
      const auto x = modulator.step();
      const long i = std::lround(x.real() + sigma * noise(generator));
      const long q = std::lround(x.imag() + sigma * noise(generator));
      words.push_back((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
    }
    d.ctx_valid = block > 0;
    d.gap = block == gap_block;
    d.flush = block == shape.flush_block;
    d.time = 1000000ull + static_cast<std::uint64_t>(block) * 256 * 16 / 5;
    SoqpskContext next;
    std::vector<std::uint64_t> record;
    demodulator.run_block(d, words, context, next, record);
    context = next;
    const unsigned count = (record[0] >> 17) & 1023;
    r.first_time.push_back((record[1] & 0xFFFFFFFFull) | ((record[2] >> 16) & 0xFFFF) << 32);
    r.first_index.push_back(static_cast<long>(r.got.size()));
    r.locked.push_back((record[0] >> 14) & 1);
    for (unsigned b = 0; b < count; b++) r.got.push_back((record[3 + b / 32] >> (31 - b % 32)) & 1);
    r.contexts.push_back(context);
    r.records.push_back(record);
  }
  return r;
}

// Offset and rail polarities that best explain the decisions after `skip`
struct Alignment {
  long offset = 0;
  int flip = 0;
  long errors = 0;
  long bits = 0;
};

// With the differential code the decoded bits must equal the sent bits, so
// only the offset is searched unless `flips` asks for the rail polarities
Alignment align(const Run& r, long skip, int flips = 1, long end = -1, long centre = 0) {
  Alignment best;
  best.errors = -1;
  const long last = end >= 0 ? std::min(end, static_cast<long>(r.got.size())) : static_cast<long>(r.got.size());
  for (long offset = centre - 80; offset <= centre + 80; offset++) {
    for (int flip = 0; flip < flips; flip++) {
      long errors = 0, bits = 0;
      for (long k = skip; k < last; k++) {
        const long j = k + offset;
        if (j < 0 || j + 40 >= static_cast<long>(r.sent.size())) continue;
        const int invert = (j % 2 == 0) ? (flip & 1) : (flip >> 1);
        errors += (r.got[static_cast<std::size_t>(k)] ^ invert) != r.sent[static_cast<std::size_t>(j)];
        bits++;
      }
      if (best.errors < 0 || errors < best.errors) best = {offset, flip, errors, bits};
    }
  }
  return best;
}

// Acquisition point for the bit checks: the first record that starts a run
// of four records with the lock flag set, searched from block `from`
int settled_lock(const Run& r, int from, int to) {
  for (int b = from; b + 3 < to; b++) {
    bool run = true;
    for (int k = 0; k < 4; k++) run = run && r.locked[static_cast<std::size_t>(b + k)];
    if (run) return b;
  }
  return -1;
}

}  // namespace

int main() {
  // Context words round trip
  {
    SoqpskState s = SoqpskState::acquisition();
    s.phase = 0x12345678u;
    s.frequency = 0xFEDCBA98u;
    s.accumulator = {-5, 7, -8388608, 8388607, 1, -1};
    s.previous_i = -65536;
    s.previous_q = 65535;
    s.lock_level = -12345;
    s.middle = -2048;
    s.pending = 32;
    s.metric = {1, 65535, 32768, 7};
    s.survivor = {0xDEADBEEFu, 1, 2, 0x80000000u};
    s.decision2 = true;
    s.lock_flag = true;
    s.lock_mean = -777;
    const SoqpskContext c = s.pack();
    const SoqpskContext again = SoqpskState::unpack(c).pack();
    bool same = true;
    for (int k = 0; k < kSoqpskContextWords; k++) same = same && c[k] == again[k] && (c[k] >> 36) == 0;
    check(same, "context pack and unpack round trip");
  }

  // Noise-free acquisition with a carrier offset and error-free decisions after lock
  for (double rate : {1.5e6, 0.5e6}) {
    const Run r = run(rate, 20e3, 99.0, 120, 3);
    int first_lock = -1;
    for (std::size_t b = 0; b < r.locked.size(); b++) {
      if (r.locked[b] && first_lock < 0) first_lock = static_cast<int>(b);
    }
    bool stays = first_lock >= 0;
    for (std::size_t b = static_cast<std::size_t>(std::max(first_lock, 0)); b < r.locked.size(); b++) stays = stays && r.locked[b];
    check(first_lock >= 0 && first_lock <= 60, rate > 1e6 ? "1.5 Mb/s locks within 60 blocks at 20 kHz" : "0.5 Mb/s locks within 60 blocks at 20 kHz", first_lock, 60);
    check(stays, "lock holds once reached", first_lock);
    const long skip = r.first_index[static_cast<std::size_t>(std::max(first_lock, 0) + 10)];
    const Alignment a = align(r, skip);
    check(a.errors == 0 && a.bits > 1000, "no decision errors after lock, noise free", static_cast<double>(a.errors), 0);

    // First-bit stamps against the transmitted pin time of that bit
    double worst = 0.0;
    for (std::size_t b = static_cast<std::size_t>(first_lock + 10); b + 1 < r.first_time.size(); b++) {
      const long j = r.first_index[b] + a.offset;
      Impairments imp;
      imp.timing_offset = 0.37 / rate;
      Modulator reference(Waveform::SoqpskTg, rate, r.sent, imp, kSampleRate);
      const double expected = 1000000.0 + reference.bit_time(static_cast<std::size_t>(j)) * 1e7;
      worst = std::max(worst, std::fabs(static_cast<double>(r.first_time[b]) - expected));
    }
    check(worst <= 6.0, "first-bit time within 6 ticks of the pin time", worst, 6.0);
  }

  // 100 kHz offset with a 20 kHz/s ramp, then a 30 dB fade of 2 ms
  for (double rate : {1.5e6, 0.5e6}) {
    const double fade_start = 256.0 * 150 / kSampleRate;
    const std::vector<FadePoint> fade = {{fade_start, 0.0}, {fade_start + 1e-4, -30.0},
                                         {fade_start + 2e-3, -30.0}, {fade_start + 2.1e-3, 0.0}};
    const Run r = run(rate, 100e3, 99.0, 260, 7, -1, 20e3, fade);
    int first_lock = -1;
    for (std::size_t b = 0; b < 150; b++) {
      if (r.locked[b] && first_lock < 0) first_lock = static_cast<int>(b);
    }
    check(first_lock >= 0 && first_lock <= 100, rate > 1e6 ? "1.5 Mb/s locks within 100 blocks at 100 kHz, 20 kHz/s"
                                                           : "0.5 Mb/s locks within 100 blocks at 100 kHz, 20 kHz/s",
          first_lock, 100);
    Run before = r;
    before.got.resize(static_cast<std::size_t>(r.first_index[150]));
    const Alignment a = align(before, r.first_index[static_cast<std::size_t>(std::max(first_lock, 0) + 10)]);
    check(a.errors == 0 && a.bits > 1000, "no errors from lock to the fade", static_cast<double>(a.errors), 0);
    check(r.locked[259], "locked again 80 blocks after the fade ends");
    // The differential code makes the stream exact after a reacquisition too
    const Alignment b = align(r, r.first_index[240]);
    check(b.errors == 0 && b.bits > 200, "no errors 50 blocks after the fade", static_cast<double>(b.errors), 0);
  }

  // Error rate with noise at 1.5 Mb/s against the full-state reference figures
  {
    long errors = 0, bits = 0;
    for (unsigned seed = 10; seed < 16; seed++) {
      const Run r = run(1.5e6, 5e3, 9.0, 150, seed);
      const Alignment a = align(r, r.first_index[30]);
      errors += a.errors;
      bits += a.bits;
    }
    const double ber = static_cast<double>(errors) / static_cast<double>(bits);
    check(bits > 50000 && ber < 1.0e-3, "BER at 9 dB below 1e-3 at 1.5 Mb/s", ber, 1.0e-3);
  }

  // Gap block: every pending decision leaves, and the stored context keeps only loop state
  {
    const Run plain = run(1.5e6, 0.0, 99.0, 12, 5);
    const Run gapped = run(1.5e6, 0.0, 99.0, 12, 5, 6);
    const unsigned plain_count = (plain.records[6][0] >> 17) & 1023;
    const unsigned gap_count = (gapped.records[6][0] >> 17) & 1023;
    check(gap_count == plain_count + kSoqpskDecisionDelay, "gap block flushes the 32 pending decisions", gap_count,
          plain_count + kSoqpskDecisionDelay);
    check(((gapped.records[6][0] >> 16) & 1) == 1, "gap flag in the record");
    const SoqpskState s = SoqpskState::unpack(gapped.contexts[6]);
    const SoqpskState before = SoqpskState::unpack(plain.contexts[6]);
    check(s.pending == 0 && s.survivor[0] == 0 && s.metric[0] == 0 && s.accumulator[0] == 0,
          "gap context has no pending decisions, metrics or filter history");
    check(s.phase == before.phase && s.frequency == before.frequency && s.timing == before.timing,
          "gap context keeps the loop state");
    // No bit is sent twice: the flushed bits continue the stream exactly
    bool continuous = true;
    for (std::size_t k = 0; k < std::min(plain.got.size(), gapped.got.size()) && static_cast<long>(k) < gapped.first_index[7]; k++) {
      continuous = continuous && plain.got[k] == gapped.got[k];
    }
    check(continuous, "flushed decisions continue the decided stream");
    const unsigned after = (gapped.records[7][0] >> 17) & 1023;
    const unsigned plain_after = (plain.records[7][0] >> 17) & 1023;
    check(after + kSoqpskDecisionDelay == plain_after, "the next block waits 32 bits before releasing again", after,
          plain_after);
  }

  // Differential code: the decoded bits equal the sent bits at every carrier
  // phase, although each quarter turn inverts a different rail
  {
    long worst = 0;
    for (int quarter = 0; quarter < 4; quarter++) {
      Shape shape;
      shape.phase = 0.4 + quarter * 1.5707963268;
      const Run r = run(1.5e6, 5e3, 99.0, 60, 20 + quarter, -1, 0.0, {}, shape);
      const Alignment a = align(r, r.first_index[30]);
      worst = std::max(worst, a.bits > 1000 ? a.errors : 1000000);
    }
    check(worst == 0, "decoded bits equal the sent bits at four carrier phases", static_cast<double>(worst), 0);
  }

  // Noise-free carriers at 420 to 444 LSB, where the amplitude estimate sits
  // across 1,024: exact bits from 256 bits after acquisition, 100 blocks at
  // each of eight seeds
  {
    long errors = 0, bits = 0;
    std::uint32_t lowest = 0xFFFFFF, highest = 0;
    for (double amplitude : {420.0, 428.0, 436.0, 444.0}) {
      for (unsigned seed = 20; seed < 28; seed++) {
        Shape shape;
        shape.amplitude = amplitude;
        const Run r = run(1.5e6, 0.0, 99.0, 100, seed, -1, 0.0, {}, shape);
        const int lock = settled_lock(r, 0, 100);
        if (lock < 0) {
          errors += 1000000;
          continue;
        }
        const Alignment a = align(r, r.first_index[static_cast<std::size_t>(lock)] + 256);
        errors += a.errors;
        bits += a.bits;
        for (std::size_t b = static_cast<std::size_t>(lock); b < r.contexts.size(); b++) {
          const std::uint32_t estimate = SoqpskState::unpack(r.contexts[b]).amplitude;
          lowest = std::min(lowest, estimate);
          highest = std::max(highest, estimate);
        }
      }
    }
    check(lowest < 1024 && highest >= 1024, "amplitude estimate after lock spans 1,024", lowest, highest);
    check(errors == 0 && bits > 300000, "exact bits with the estimate at 1,024, noise free", static_cast<double>(errors), 0);
  }

  // Burst out of noise at 15 dB: no lock on noise, lock within the stated
  // 100 blocks, exact bits from 256 bits after acquisition, and loss of lock
  // within 1,000 bits when the carrier disappears
  for (double rate : {1.5e6, 0.5e6}) {
    const double block_time = 256.0 / kSampleRate;
    const int start_block = 20;
    const int end_block = 130;
    const int blocks = 170;
    Shape shape;
    shape.start = start_block * block_time;
    shape.bits = static_cast<std::size_t>((end_block - start_block) * block_time * rate) - 8;
    const Run r = run(rate, 20e3, 15.0, blocks, 31, -1, 0.0, {}, shape);
    bool noise_locked = false;
    for (int b = 0; b < start_block; b++) noise_locked = noise_locked || r.locked[static_cast<std::size_t>(b)];
    check(!noise_locked, rate > 1e6 ? "1.5 Mb/s: no lock on noise before the burst" : "0.5 Mb/s: no lock on noise before the burst");
    const int lock = settled_lock(r, start_block, end_block);
    check(lock >= 0 && lock - start_block <= 100, "locks within 100 blocks of the burst start at 20 kHz", lock - start_block, 100);
    // Bits decided on the noise come first, so the search starts from the
    // sent bit whose pulse lies 34.5 bits before the locked block's start
    const long from = r.first_index[static_cast<std::size_t>(std::max(lock, 0))] + 256;
    const long centre = std::lround((std::max(lock, 0) * block_time - shape.start) * rate - 34.5) -
                        r.first_index[static_cast<std::size_t>(std::max(lock, 0))];
    const Alignment a = align(r, from, 1, r.first_index[end_block - 2], centre);
    check(a.errors == 0 && a.bits > 1000, "exact bits from 256 bits after acquisition", static_cast<double>(a.errors), 0);
    bool held = lock >= 0;
    for (int b = std::max(lock, 0); b < end_block; b++) held = held && r.locked[static_cast<std::size_t>(b)];
    check(held, "lock holds to the end of the burst");
    std::int64_t widest = 0;
    for (const auto& context : r.contexts) {
      widest = std::max<std::int64_t>(widest, std::llabs(static_cast<std::int32_t>(SoqpskState::unpack(context).timing_integral)));
    }
    const std::int64_t limit = std::llround(rate / kSampleRate * 4294967296.0) >> 9;
    check(widest <= limit, "timing integrator within rate / 512", static_cast<double>(widest), static_cast<double>(limit));
    // 1,000 bits of lock level decay, plus the block in progress
    const int loss_blocks = static_cast<int>(std::ceil(1000.0 / (rate * block_time))) + 1;
    int lost = -1;
    for (int b = end_block; b < blocks && lost < 0; b++) if (!r.locked[static_cast<std::size_t>(b)]) lost = b;
    check(lost >= 0 && lost - end_block <= loss_blocks, "lock is lost within 1,000 bits of the burst end", lost - end_block,
          loss_blocks);
    bool stays_lost = lost >= 0;
    for (int b = std::max(lost, 0); b < blocks; b++) stays_lost = stays_lost && !r.locked[static_cast<std::size_t>(b)];
    check(stays_lost, "no lock on the noise after the burst");
  }

  // Acquisition at the cases' level (518 LSB, 45 dB) after 12 blocks of
  // noise, at 30 kHz and at the specification's 100 kHz with a 20 kHz/s ramp,
  // counted from the burst's first bit to the first of four locked records
  for (double rate : {1.5e6, 1.0e6, 0.5e6}) {
    const double block_time = 256.0 / kSampleRate;
    const long allowance = rate < 0.75e6 ? kAllowanceLow : kAllowance;
    const int lead = 12;
    const int blocks = lead + static_cast<int>(std::ceil((allowance + 1000) / (rate * block_time)));
    long longest = 0;
    for (double offset : {30e3, -100e3, 100e3}) {
      for (unsigned seed = 80; seed < 84; seed++) {
        Shape shape;
        shape.start = (lead + 0.3 * (seed - 80)) * block_time;
        shape.bits = static_cast<std::size_t>((blocks - lead - 1) * block_time * rate);
        shape.amplitude = 518.0;
        shape.phase = 0.7 * seed;
        const Run r = run(rate, offset, 45.0, blocks, seed, -1, offset > 0 ? -20e3 : 20e3, {}, shape);
        const int lock = settled_lock(r, lead, blocks);
        const long bits = lock < 0 ? 1000000L
                                   : std::lround(((static_cast<double>(r.first_time[static_cast<std::size_t>(lock)]) - 1e6) * 1e-7 -
                                                  shape.start) * rate);
        longest = std::max(longest, bits);
      }
    }
    check(longest <= allowance,
          rate > 1.2e6 ? "1.5 Mb/s acquires within the allowance up to 100 kHz"
                       : (rate > 0.7e6 ? "1.0 Mb/s acquires within the allowance up to 100 kHz"
                                       : "0.5 Mb/s acquires within the allowance up to 100 kHz"),
          static_cast<double>(longest), static_cast<double>(allowance));
  }

  // Noise alone for 400 blocks at ten seeds: the flag never sets
  for (double rate : {1.5e6, 0.5e6}) {
    int locked = 0;
    for (unsigned seed = 60; seed < 70; seed++) {
      Shape shape;
      shape.start = 1.0;   // the burst would begin after the run
      shape.bits = 16;
      const Run r = run(rate, 0.0, 0.0, 400, seed, -1, 0.0, {}, shape);
      for (bool flag : r.locked) locked += flag ? 1 : 0;
    }
    check(locked == 0, rate > 1e6 ? "1.5 Mb/s: no lock on 4,000 blocks of noise" : "0.5 Mb/s: no lock on 4,000 blocks of noise",
          locked, 0);
  }

  // Fade of 30 dB for 2 ms at 15 dB, below the noise: lock is lost during the
  // fade, found again after it, and the bits are exact again
  for (double rate : {1.5e6, 0.5e6}) {
    const double block_time = 256.0 / kSampleRate;
    const int fade_block = 60;
    const double fade_start = fade_block * block_time;
    const std::vector<FadePoint> fade = {{fade_start, 0.0}, {fade_start + 1e-4, -30.0},
                                         {fade_start + 2.1e-3, -30.0}, {fade_start + 2.2e-3, 0.0}};
    const int back_block = fade_block + static_cast<int>(std::ceil(2.2e-3 / block_time));
    const Run r = run(rate, 20e3, 15.0, 240, 41, -1, 0.0, fade);
    bool dropped = false;
    for (int b = fade_block; b < back_block; b++) dropped = dropped || !r.locked[static_cast<std::size_t>(b)];
    check(dropped, rate > 1e6 ? "1.5 Mb/s: lock is lost in the fade" : "0.5 Mb/s: lock is lost in the fade");
    const int again = settled_lock(r, back_block, 240);
    check(again >= 0 && again - back_block <= 100, "locked again within 100 blocks of the fade end", again - back_block, 100);
    const long from = r.first_index[static_cast<std::size_t>(std::max(again, 0))] + 256;
    const Alignment a = align(r, from);
    check(a.errors == 0 && a.bits > 1000, "exact bits from 256 bits after reacquisition", static_cast<double>(a.errors), 0);
  }

  // A carrier that disappears without noise leaves the input at zero
  {
    const double block_time = 256.0 / kSampleRate;
    Shape shape;
    shape.bits = static_cast<std::size_t>(60 * block_time * 1.5e6);
    const Run r = run(1.5e6, 5e3, 99.0, 90, 51, -1, 0.0, {}, shape);
    check(r.locked[58], "locked before the input stops");
    bool lost = false;
    for (int b = 60; b < 70; b++) lost = lost || !r.locked[static_cast<std::size_t>(b)];
    bool stays = true;
    for (int b = 70; b < 90; b++) stays = stays && !r.locked[static_cast<std::size_t>(b)];
    check(lost && stays, "zero input is never locked");
  }

  // Flush block: every pending decision leaves as in a gap block, but the
  // record has no gap flag
  {
    Shape shape;
    shape.flush_block = 6;
    const Run plain = run(1.5e6, 0.0, 99.0, 7, 5);
    const Run flushed = run(1.5e6, 0.0, 99.0, 7, 5, -1, 0.0, {}, shape);
    const Run gapped = run(1.5e6, 0.0, 99.0, 7, 5, 6);
    const unsigned plain_count = (plain.records[6][0] >> 17) & 1023;
    const unsigned flush_count = (flushed.records[6][0] >> 17) & 1023;
    check(flush_count == plain_count + kSoqpskDecisionDelay, "flush block releases the 32 pending decisions", flush_count,
          plain_count + kSoqpskDecisionDelay);
    check(((flushed.records[6][0] >> 16) & 1) == 0, "no gap flag in a flush record");
    bool same = flushed.records[6].size() == gapped.records[6].size();
    for (std::size_t k = 1; same && k < gapped.records[6].size(); k++) same = flushed.records[6][k] == gapped.records[6][k];
    check(same, "flush record carries the gap block's bits and time");
  }

  // Acquisition restart ignores the context words
  {
    SoqpskDemodulator a, b;
    SoqpskDescriptor d;
    d.rate = 1u << 30;
    d.loop = loop_for(1.5e6);
    SoqpskContext junk{};
    for (auto& w : junk) w = 0xFFFFFFFFFull;
    SoqpskContext zero{}, out_a, out_b;
    std::vector<std::uint64_t> words(256, 0x123450ABCull), rec_a, rec_b;
    d.ctx_valid = false;
    a.run_block(d, words, junk, out_a, rec_a);
    b.run_block(d, words, zero, out_b, rec_b);
    check(out_a == out_b && rec_a == rec_b, "ctx_valid = 0 starts from the acquisition state");
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
