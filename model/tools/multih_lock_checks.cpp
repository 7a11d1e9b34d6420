// Lock-flag and acquisition limits of the correlative multi-h detector over many seeds
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih.hpp"
#include "tlmrx/multih_correlative.hpp"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <mutex>
#include <random>
#include <string>
#include <thread>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;
constexpr double kPi = 3.14159265358979323846;
constexpr double kBlock = 256 / kSampleRate;

MultihCorrelativeOptions variant;

struct Burst {
  double bit_rate = 1.5e6;
  double offset = 0.0;
  double doppler = 0.0;
  double ebn0 = 100.0;
  double amplitude = 482.0;
  double phase = 1.0;
  double timing = 0.37;   // bits
  int blocks = 44;
  unsigned seed = 1;
  std::vector<FadePoint> fade;
  int start_count = -1;   // start unlocked this many symbols into acquisition
};

struct Run {
  std::vector<std::uint8_t> sent;
  std::vector<std::uint8_t> got;
  std::vector<std::uint64_t> first_time;
  std::vector<long> first_index;
  std::vector<bool> locked;
  std::vector<MultihCorrelativeState> states;
  std::vector<double> pin;   // pin time of every sent bit
};

Run run(const Burst& b) {
  Run r;
  std::mt19937_64 generator(b.seed);
  r.sent.resize(static_cast<std::size_t>(b.bit_rate / kSampleRate * 256 * b.blocks) + 64);
  for (auto& bit : r.sent) bit = generator() & 1;
  Impairments imp;
  imp.amplitude = b.amplitude;
  imp.carrier_offset = b.offset;
  imp.carrier_phase = b.phase;
  imp.timing_offset = b.timing / b.bit_rate;
  imp.doppler_rate = b.doppler;
  imp.fade = b.fade;
  Modulator modulator(Waveform::ArtmCpm, b.bit_rate, r.sent, imp, kSampleRate);
  const double sigma = b.ebn0 > 90 ? 0.0
                                   : std::sqrt(b.amplitude * b.amplitude * kSampleRate / b.bit_rate /
                                               std::pow(10.0, b.ebn0 / 10.0) / 2.0);
  std::normal_distribution<double> noise(0.0, sigma > 0 ? sigma : 1.0);

  MultihCorrelativeDemodulator demodulator(variant);
  MultihContext context{};
  MultihDescriptor d;
  d.rate = static_cast<std::uint32_t>(std::llround(b.bit_rate / 2.0 / kSampleRate * 4294967296.0));
  d.loop = multih_correlative_loop(b.bit_rate);
  d.time = 1000000;
  bool valid = false;
  if (b.start_count >= 0) {
    MultihCorrelativeState start = MultihCorrelativeState::acquisition();
    start.lock_count = static_cast<std::uint32_t>(b.start_count);
    start.amplitude = static_cast<std::uint32_t>(b.amplitude * 2.0 * kSampleRate / b.bit_rate * 1.2);
    context = start.pack(variant.main_states);
    valid = true;
  }
  for (int block = 0; block < b.blocks; block++) {
    std::vector<std::uint64_t> words;
    for (int k = 0; k < 256; k++) {
      const auto x = modulator.step();
      const double ni = sigma > 0 ? noise(generator) : 0.0;
      const double nq = sigma > 0 ? noise(generator) : 0.0;
      const long i = std::max(-32768L, std::min(32767L, std::lround(x.real() + ni)));
      const long q = std::max(-32768L, std::min(32767L, std::lround(x.imag() + nq)));
      words.push_back((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4);
    }
    d.ctx_valid = valid;
    d.first = block == 0;
    MultihContext next;
    std::vector<std::uint64_t> record;
    demodulator.run_block(d, words, context, next, record);
    context = next;
    valid = true;
    d.time = 1000000 + static_cast<std::uint64_t>(std::llround((block + 1) * 819.2));

    const unsigned count = (record[0] >> 17) & 1023;
    r.first_index.push_back(static_cast<long>(r.got.size()));
    r.first_time.push_back((record[1] & 0xFFFFFFFFull) | (record[2] >> 16 & 0xFFFF) << 32);
    for (unsigned k = 0; k < count; k++) r.got.push_back((record[3 + k / 32] >> (31 - k % 32)) & 1);
    r.locked.push_back((record[0] >> 14) & 1);
    r.states.push_back(demodulator.state());
  }
  for (std::size_t k = 0; k < r.sent.size(); k++) r.pin.push_back(modulator.bit_time(k));
  return r;
}

// Even offset between decided and sent bits with the fewest errors over a window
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

long first_of_four(const Run& r) {
  for (std::size_t b = 0; b + 3 < r.locked.size(); b++) {
    if (r.locked[b] && r.locked[b + 1] && r.locked[b + 2] && r.locked[b + 3]) return static_cast<long>(b);
  }
  return -1;
}

struct Outcome {
  bool pass = false;
  std::string line;
};

Outcome outcome(bool pass, const char* format, ...) __attribute__((format(printf, 2, 3)));

Outcome outcome(bool pass, const char* format, ...) {
  char text[512];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  Outcome o;
  o.pass = pass;
  o.line = text;
  return o;
}

// Loud burst 10 kHz off the carrier
Burst loud(double rate, unsigned seed, int blocks) {
  Burst b;
  b.bit_rate = rate;
  b.offset = 10e3;
  b.amplitude = 5000.0;
  b.blocks = blocks;
  b.seed = seed;
  return b;
}

// First bit of the record after record k
long record_end(const Run& r, std::size_t k) {
  return k + 1 < r.locked.size() ? r.first_index[k + 1] : static_cast<long>(r.got.size());
}

// Decided bit j against sent bit j + offset, wrong where that bit was not sent
bool wrong_bit(const Run& r, long j, long offset) {
  const long s = j + offset;
  return s < 0 || s >= static_cast<long>(r.sent.size()) ||
         r.got[static_cast<std::size_t>(j)] != r.sent[static_cast<std::size_t>(s)];
}

bool all_set(std::vector<bool>::const_iterator from, std::vector<bool>::const_iterator to) {
  return std::all_of(from, to, [](bool v) { return v; });
}

// Decided bits from `from` to the end against the sent ones, short of the
// last 40 sent bits
void count_errors(const Run& r, long from, long offset, long& errors, long& counted) {
  for (long k = from; k < static_cast<long>(r.got.size()); k++) {
    const long j = k + offset;
    if (j < 0 || j >= static_cast<long>(r.sent.size()) - 40) continue;
    errors += r.got[static_cast<std::size_t>(k)] != r.sent[static_cast<std::size_t>(j)];
    counted++;
  }
}

// Flagged records with more than a third of their bits wrong (a false lock),
// aligned on the end of the burst, records skip_from to skip_to - 1 left out
long false_records(const Run& r, std::size_t skip_from = 0, std::size_t skip_to = 0) {
  long offset = 0;
  align(r, static_cast<long>(r.got.size()) - 300, 200, offset);
  long count = 0;
  for (std::size_t k = 0; k < r.locked.size(); k++) {
    if (!r.locked[k] || (k >= skip_from && k < skip_to)) continue;
    const long end = record_end(r, k);
    long wrong = 0;
    for (long j = r.first_index[k]; j < end; j++) wrong += wrong_bit(r, j, offset);
    count += 3 * wrong > end - r.first_index[k];
  }
  return count;
}

// Noise-free carrier: acquisition at the first of four flagged records, and
// from 256 bits after it every bit equal to the sent one while the flag stays set
Outcome transmitted(double rate, double offset, double amplitude, unsigned seed, int blocks) {
  std::mt19937_64 generator(900 + seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  Burst b;
  b.bit_rate = rate;
  b.offset = offset;
  b.amplitude = amplitude;
  b.phase = 2 * kPi * unit(generator);
  b.timing = 4.0 * unit(generator);
  b.blocks = blocks;
  b.seed = seed;
  const Run r = run(b);
  const long acquisition = first_of_four(r);
  long wrong = -1;
  long checked = 0;
  long first_wrong = -1;
  if (acquisition >= 0) {
    const long from = r.first_index[static_cast<std::size_t>(acquisition)] + 256;
    long offset_bits = 0;
    align(r, std::min(from, static_cast<long>(r.got.size()) - 200), 200, offset_bits);
    wrong = 0;
    for (std::size_t k = static_cast<std::size_t>(acquisition); k < r.locked.size() && r.locked[k]; k++) {
      const long end = record_end(r, k);
      for (long j = std::max(from, r.first_index[k]); j < end; j++) {
        const bool bad = wrong_bit(r, j, offset_bits);
        if (bad && first_wrong < 0) first_wrong = static_cast<long>(k);
        wrong += bad;
        checked++;
      }
    }
  }
  // Flagged records anywhere in the burst that hold a wrong bit, aligned
  // on the end of the burst
  long flagged_wrong = 0;
  long end_offset = 0;
  if (align(r, static_cast<long>(r.got.size()) - 300, 200, end_offset) == 0) {
    for (std::size_t k = 0; k < r.locked.size(); k++) {
      if (!r.locked[k]) continue;
      const long end = record_end(r, k);
      bool bad = false;
      for (long j = r.first_index[k]; j < end; j++) bad = bad || wrong_bit(r, j, end_offset);
      flagged_wrong += bad;
    }
  }
  return outcome(acquisition >= 0 && wrong == 0 && checked >= 1000 && flagged_wrong == 0,
                 "transmitted %.1f %+5.1f kHz %3.0f LSB seed %2u: acquisition block %3ld checked %5ld wrong %5ld (block %ld), flagged records with a wrong bit %ld",
                 rate / 1e6, offset / 1e3, amplitude, seed, acquisition, checked, wrong, first_wrong, flagged_wrong);
}

Outcome six_db(double rate, unsigned seed) {
  Burst b = loud(rate, seed, 100);
  b.ebn0 = 6.0;
  const Run r = run(b);
  long first = -1;
  long clear_after = 0;
  for (std::size_t k = 0; k < r.locked.size(); k++) {
    if (r.locked[k] && first < 0) first = static_cast<long>(k);
    if (k >= 40 && !r.locked[k]) clear_after++;
  }
  const long false_locks = false_records(r);
  return outcome(first >= 0 && first <= 30 && clear_after == 0 && false_locks == 0,
                 "6 dB %.1f seed %2u: first flag block %3ld, clear blocks after 40: %ld, flagged records over a third wrong %ld",
                 rate / 1e6, seed, first, clear_after, false_locks);
}

// Noise alone from the channel's start and the carrier after `lead` seconds,
// clean (30 dB, which the class judges clean) or at 6 dB. The flag limits
// count from the block in which the carrier arrives, and no record before it
// may be flagged. Carriers between (14 and 20 dB), for which no time is
// set, must only show no false lock under the flag.
Outcome arrival(double rate, double lead, double ebn0, double offset, unsigned seed) {
  std::mt19937_64 generator(800 + seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  Burst b;
  b.bit_rate = rate;
  b.offset = offset;
  b.ebn0 = ebn0;
  b.phase = 2 * kPi * unit(generator);
  b.timing = 4.0 * unit(generator);
  b.seed = seed;
  b.fade = {{lead, -300.0}, {lead + 1e-6, 0.0}};
  const long start = static_cast<long>(std::floor(lead / kBlock));
  b.blocks = static_cast<int>(start) + 56;
  const Run r = run(b);

  long before = 0;
  long first = -1;
  long clear_after = 0;
  for (long k = 0; k < static_cast<long>(r.locked.size()); k++) {
    const bool set = r.locked[static_cast<std::size_t>(k)];
    if (k < start) before += set;
    if (k >= start && set && first < 0) first = k - start;
    if (k >= start + 40 && !set) clear_after++;
  }

  // A clean carrier must have no flagged record with a wrong bit, and a noisy
  // one none with more than a third of its bits wrong (a false lock)
  long flagged_wrong = 0;
  long end_offset = 0;
  align(r, static_cast<long>(r.got.size()) - 300, 200, end_offset);
  for (std::size_t k = 0; k < r.locked.size(); k++) {
    if (!r.locked[k]) continue;
    const long end = record_end(r, k);
    long wrong = 0;
    for (long j = r.first_index[k]; j < end; j++) wrong += wrong_bit(r, j, end_offset);
    flagged_wrong += ebn0 >= 30.0 ? wrong > 0 : 3 * wrong > end - r.first_index[k];
  }
  const bool clean = ebn0 >= 30.0;
  const bool between = ebn0 > 6.0 && !clean;
  const bool timely = first >= 0 && first <= 30 && clear_after == 0;
  return outcome(before == 0 && flagged_wrong == 0 && (between || timely),
                 "%s %.1f lead %.1f ms %2.0f dB %+5.1f kHz seed %2u: first flag block %3ld after the carrier, "
                 "clear blocks after 40: %ld, flagged before it %ld, flagged records wrong %ld",
                 between ? "arrival between" : "arrival", rate / 1e6, lead * 1e3, ebn0, offset / 1e3, seed, first,
                 clear_after, before, flagged_wrong);
}

// Carrier from the channel's start at 8 to 12 dB within 10 kHz, random phase
// and timing, 70 blocks. No time is set for the flag there, but no flagged
// record may have more than a third of its bits wrong (a false lock).
Outcome noisy(double rate, double ebn0, double offset, unsigned seed) {
  std::mt19937_64 generator(700 + seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  Burst b = loud(rate, seed, 70);
  b.offset = offset;
  b.ebn0 = ebn0;
  b.phase = 2 * kPi * unit(generator);
  b.timing = 4.0 * unit(generator);
  const Run r = run(b);
  const long first = static_cast<long>(std::find(r.locked.begin(), r.locked.end(), true) - r.locked.begin());
  const long false_locks = false_records(r);

  // Share of wrong bits from block 45, flag or not, and the slow miss at the end
  long offset_bits = 0;
  align(r, static_cast<long>(r.got.size()) - 300, 200, offset_bits);
  long wrong = 0;
  for (long j = r.first_index[45]; j < static_cast<long>(r.got.size()); j++) wrong += wrong_bit(r, j, offset_bits);
  const double share = static_cast<double>(wrong) / std::max(1L, static_cast<long>(r.got.size()) - r.first_index[45]);
  return outcome(false_locks == 0,
                 "noisy %.1f %2.0f dB %+5.1f kHz seed %2u: first flag block %3ld, flagged records over a third wrong %ld, "
                 "wrong bits from block 45 %.3f, slow miss %u",
                 rate / 1e6, ebn0, offset / 1e3, seed, first < static_cast<long>(r.locked.size()) ? first : -1L, false_locks,
                 share, r.states.back().slow_miss >> 8);
}

// Noise alone at the level of a loud carrier at 10 dB and at that of a
// 482 LSB carrier at 30 dB (16 to 27 LSB rms a rail), where the flag must
// never set
Outcome noise_alone(double rate, unsigned seed, bool quiet) {
  Burst b = loud(rate, seed, 1000);
  b.ebn0 = quiet ? 30.0 : 10.0;
  if (quiet) b.amplitude = 482.0;
  b.fade = {{0.0, -300.0}};
  const Run r = run(b);
  const long set = std::count(r.locked.begin(), r.locked.end(), true);
  const double sigma = std::sqrt(b.amplitude * b.amplitude * kSampleRate / rate / std::pow(10.0, b.ebn0 / 10.0) / 2.0);
  return outcome(set == 0, "noise %.2f %3.0f LSB rms seed %2u: flagged blocks %ld of 1000", rate / 1e6, sigma, seed, set);
}

// 70 dB fade of 300 us at 12 dB: flag in blocks 40 to 60, cleared in the
// fade, back within 3 blocks and kept, and no false lock under it outside
// blocks 61 to 64, which end in the fade or hold its end
Outcome fade(double rate, unsigned seed) {
  Burst b = loud(rate, seed, 90);
  b.ebn0 = 12.0;
  b.fade = {{5.0e-3, 0.0}, {5.001e-3, -70.0}, {5.3e-3, -70.0}, {5.301e-3, 0.0}};
  const Run r = run(b);
  const double symbol = 2.0 / rate;
  const bool before = all_set(r.locked.begin() + 40, r.locked.begin() + 61);
  bool cleared = true;
  for (int k = 61; k <= 63; k++) {
    if ((k + 1) * kBlock - 5.0e-3 >= 24 * symbol) cleared = cleared && !r.locked[static_cast<std::size_t>(k)];
  }
  long back = -1;
  for (std::size_t k = 65; k < r.locked.size() && back < 0; k++) {
    if (r.locked[k]) back = static_cast<long>(k) - 64;
  }
  const bool stays = back >= 0 && all_set(r.locked.begin() + 64 + back, r.locked.end());
  // The records that hold the fade lose their bits there
  const long false_locks = false_records(r, 61, 65);
  return outcome(before && cleared && back >= 1 && back <= 3 && stays && false_locks == 0,
                 "fade %.1f seed %2u: set 40-60 %d, cleared %d, back after %ld blocks, stays %d, flagged records over a third wrong %ld",
                 rate / 1e6, seed, before, cleared, back, stays, false_locks);
}

Outcome stop(double rate, unsigned seed) {
  Burst b = loud(rate, seed, 70);
  b.fade = {{5.0e-3, 0.0}, {5.001e-3, -300.0}};
  const Run r = run(b);
  return outcome(r.locked[60] && !r.locked[61], "stop %.1f seed %2u: flag block 60 %d, block 61 %d", rate / 1e6, seed,
                 static_cast<int>(r.locked[60]), static_cast<int>(r.locked[61]));
}

Outcome ramp(double rate, unsigned seed) {
  Burst b = loud(rate, seed, 150);
  b.offset = 100e3;
  b.doppler = 20e3;
  const Run r = run(b);
  long lock_block = -1;
  for (std::size_t k = 0; k < r.locked.size() && lock_block < 0; k++) {
    if (all_set(r.locked.begin() + static_cast<long>(k), r.locked.end())) lock_block = static_cast<long>(k);
  }
  long errors = -1;
  long counted = 0;
  if (lock_block >= 0) {
    const long from = r.first_index[static_cast<std::size_t>(lock_block)] + 600;
    long offset_bits = 0;
    if (align(r, from, 400, offset_bits) < (1 << 29)) {
      errors = 0;
      count_errors(r, from, offset_bits, errors, counted);
    }
  }
  return outcome(lock_block >= 0 && lock_block <= 100 && errors == 0 && counted > 2000,
                 "ramp %.1f seed %2u: locked for good at block %ld, errors %ld of %ld", rate / 1e6, seed, lock_block,
                 errors, counted);
}

Outcome ber(double rate, unsigned seed) {
  Burst b = loud(rate, seed, 200);
  b.ebn0 = 14.0;
  const Run r = run(b);
  long offset_bits = 0;
  const long from = r.first_index[40];
  const long window = align(r, from, 400, offset_bits);
  long errors = 0;
  long counted = 0;
  count_errors(r, from, offset_bits, errors, counted);
  const double rate_of_errors = window < (1 << 29) && counted ? static_cast<double>(errors) / counted : 1.0;
  return outcome(counted > 5000 && rate_of_errors < 1e-3, "ber14 %.1f seed %2u: %.3g (%ld of %ld)", rate / 1e6, seed,
                 rate_of_errors, errors, counted);
}

// Stamps of every flagged record from four records after acquisition
Outcome stamps(double rate, unsigned seed) {
  std::mt19937_64 generator(700 + seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  Burst b;
  b.bit_rate = rate;
  b.offset = 20e3 * unit(generator) - 10e3;
  b.phase = 2 * kPi * unit(generator);
  b.timing = 4.0 * unit(generator);
  b.blocks = 60;
  b.seed = seed;
  const Run r = run(b);
  const long acquisition = first_of_four(r);
  double worst = 0.0;
  int measured = 0;
  if (acquisition >= 0) {
    long offset_bits = 0;
    const long from = r.first_index[static_cast<std::size_t>(acquisition)] + 256;
    align(r, std::min(from, static_cast<long>(r.got.size()) - 200), 200, offset_bits);
    for (std::size_t k = static_cast<std::size_t>(acquisition); k < r.locked.size(); k++) {
      const long j = r.first_index[k] + offset_bits;
      if (!r.locked[k] || r.first_index[k] < from || j < 0 || j >= static_cast<long>(r.sent.size())) continue;
      const double stamp = (static_cast<double>(r.first_time[k]) - 1000000.0) * 1e-7;
      worst = std::max(worst, std::fabs(stamp - r.pin[static_cast<std::size_t>(j)]));
      measured++;
    }
  }
  return outcome(measured > 10 && worst <= 167e-9, "stamps %.1f seed %2u: acquisition %ld, worst %.0f ns over %d records",
                 rate / 1e6, seed, acquisition, worst * 1e9, measured);
}

void trace(const Burst& b) {
  const Run r = run(b);
  long offset_bits = 0;
  align(r, static_cast<long>(r.got.size()) - 300, 200, offset_bits);
  std::printf("block flag locked count frequency residual slip amplitude power level best walk presence miss noise envelope spread floor errors\n");
  for (std::size_t k = 0; k < r.locked.size(); k++) {
    const auto& s = r.states[k];
    long errors = 0;
    const long end = record_end(r, k);
    for (long j = r.first_index[k]; j < end; j++) errors += wrong_bit(r, j, offset_bits);
    const double hertz = static_cast<std::int32_t>(s.frequency) / 4294967296.0 * kSampleRate;
    const double now = (k + 1) * kBlock;
    const double symbols = (now - b.timing / b.bit_rate) * b.bit_rate / 2.0;
    double slip = symbols - s.timing / 4294967296.0 + (s.parity ? 1.0 : 0.0);
    slip -= 2.0 * std::floor(slip / 2.0);
    const double residual = hertz - (b.offset + b.doppler * now);
    std::printf("%3zu %d %d %5u %7.0f %7.0f %5.2f %7u %6u %5d %2u %2u %3u %3u %u %6u %6u %6u %3ld/%3ld\n", k,
                static_cast<int>(r.locked[k]), s.locked, s.lock_count, hertz, residual, slip, s.amplitude, s.power,
                s.offset_level >> 8, s.search_best, s.walk, s.presence, s.miss, s.noise, s.envelope, s.spread, s.floor, errors,
                end - r.first_index[k]);
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string only = "all";
  int seeds = 4;
  int threads = 3;
  int blocks = 44;
  Burst traced;
  bool tracing = false;
  std::vector<double> leads = {0.3e-3, 1.2e-3};
  for (int k = 1; k < argc; k++) {
    const std::string a = argv[k];
    auto value = [&]() { return k + 1 < argc ? std::string(argv[++k]) : std::string(); };
    if (a == "--check") only = value();
    else if (a == "--seeds") seeds = std::atoi(value().c_str());
    else if (a == "--threads") threads = std::atoi(value().c_str());
    else if (a == "--blocks") blocks = std::atoi(value().c_str());
    else if (a == "--trace") tracing = true;
    else if (a == "--leads") {
      // noise leads of the arrival check in ms, comma-separated
      leads.clear();
      const std::string list = value();
      for (std::size_t at = 0; at < list.size();) {
        const std::size_t comma = std::min(list.find(',', at), list.size());
        leads.push_back(std::atof(list.substr(at, comma - at).c_str()) * 1e-3);
        at = comma + 1;
      }
    }
    else if (a == "--rate") traced.bit_rate = std::atof(value().c_str()) * 1e6;
    else if (a == "--offset") traced.offset = std::atof(value().c_str()) * 1e3;
    else if (a == "--doppler") traced.doppler = std::atof(value().c_str()) * 1e3;
    else if (a == "--ebn0") traced.ebn0 = std::atof(value().c_str());
    else if (a == "--amplitude") traced.amplitude = std::atof(value().c_str());
    else if (a == "--phase") traced.phase = std::atof(value().c_str());
    else if (a == "--timing") traced.timing = std::atof(value().c_str());
    else if (a == "--seed") traced.seed = static_cast<unsigned>(std::atoi(value().c_str()));
    else if (a == "--start") {
      // phase and timing of the transmitted check with this seed
      traced.seed = static_cast<unsigned>(std::atoi(value().c_str()));
      std::mt19937_64 generator(900 + traced.seed);
      std::uniform_real_distribution<double> unit(0.0, 1.0);
      traced.phase = 2 * kPi * unit(generator);
      traced.timing = 4.0 * unit(generator);
    }
    else if (a == "--arrival") {
      // phase and timing of the arrival check with this seed
      traced.seed = static_cast<unsigned>(std::atoi(value().c_str()));
      std::mt19937_64 generator(800 + traced.seed);
      std::uniform_real_distribution<double> unit(0.0, 1.0);
      traced.phase = 2 * kPi * unit(generator);
      traced.timing = 4.0 * unit(generator);
    }
    else if (a == "--fade") traced.fade = {{5.0e-3, 0.0}, {5.001e-3, -70.0}, {5.3e-3, -70.0}, {5.301e-3, 0.0}};
    else if (a == "--count") traced.start_count = std::atoi(value().c_str());
    else if (a == "--stop") traced.fade = {{5.0e-3, 0.0}, {5.001e-3, -300.0}};
    else if (a == "--silent") traced.fade = {{0.0, -300.0}};
    else if (a == "--lead") {
      const double lead = std::atof(value().c_str()) * 1e-3;
      traced.fade = {{lead, -300.0}, {lead + 1e-6, 0.0}};
    }
    else if (a == "--main-states") variant.main_states = std::atoi(value().c_str());
    else if (a == "--power-of-two") variant.power_of_two_scaling = true;
    else if (a == "--correlation-bits") variant.correlation_bits = std::atoi(value().c_str());
    else {
      std::fprintf(stderr, "multih_lock_checks: unknown option %s\n", a.c_str());
      return 2;
    }
  }
  if (!variant.valid()) {
    std::fprintf(stderr, "multih_lock_checks: 64 or 16 states, 11 or 8 correlation bits\n");
    return 2;
  }
  const MultihCorrelativeOptions standard;
  if (variant.main_states != standard.main_states || variant.power_of_two_scaling ||
      variant.correlation_bits != standard.correlation_bits) {
    std::printf("# correlative detector: %d states, %s scaling, %d-bit correlations\n", variant.main_states,
                variant.power_of_two_scaling ? "power-of-two" : "reciprocal", variant.correlation_bits);
  }
  if (tracing) {
    traced.blocks = blocks;
    trace(traced);
    return 0;
  }

  std::vector<std::function<Outcome()>> jobs;
  auto wanted = [&](const char* name) { return only == "all" || only == name; };
  for (int s = 1; s <= seeds; s++) {
    const unsigned seed = static_cast<unsigned>(s);
    if (wanted("transmitted")) {
      for (double rate : {0.5e6, 1.0e6, 1.5e6}) {
        for (double offset : {-10e3, -4.4e3, 2.3e3, 8.9e3, 10e3}) {
          for (double amplitude : {200.0, 482.0}) jobs.push_back([=] { return transmitted(rate, offset, amplitude, seed, blocks); });
        }
      }
    }
    if (wanted("six")) {
      for (double rate : {1.5e6, 0.5e6}) jobs.push_back([=] { return six_db(rate, 70 + seed); });
    }
    if (wanted("noise")) {
      for (double rate : {1.5e6, 1.0e6, 0.78e6, 0.5e6}) {
        for (bool quiet : {false, true}) jobs.push_back([=] { return noise_alone(rate, 60 + seed, quiet); });
      }
    }
    if (wanted("arrival")) {
      for (double rate : {0.5e6, 1.0e6, 1.5e6}) {
        for (double lead : leads) {
          for (double ebn0 : {30.0, 6.0}) {
            for (double offset : {-10e3, -4.4e3, 2.3e3, 8.9e3, 10e3}) {
              jobs.push_back([=] { return arrival(rate, lead, ebn0, offset, 50 + seed); });
            }
          }
        }
      }
    }
    if (wanted("between")) {
      for (double rate : {0.5e6, 1.0e6, 1.5e6}) {
        for (double lead : leads) {
          for (double ebn0 : {20.0, 14.0}) {
            for (double offset : {-10e3, -4.4e3, 2.3e3, 8.9e3, 10e3}) {
              jobs.push_back([=] { return arrival(rate, lead, ebn0, offset, 50 + seed); });
            }
          }
        }
      }
    }
    if (wanted("noisy")) {
      for (double rate : {0.5e6, 1.0e6, 1.5e6}) {
        for (double ebn0 : {8.0, 10.0, 12.0}) {
          for (double offset : {-10e3, -4.4e3, 2.3e3, 8.9e3, 10e3}) {
            jobs.push_back([=] { return noisy(rate, ebn0, offset, 40 + seed); });
          }
        }
      }
    }
    if (wanted("fade")) {
      for (double rate : {1.5e6, 0.5e6}) jobs.push_back([=] { return fade(rate, 70 + seed); });
    }
    if (wanted("stop")) {
      for (double rate : {1.5e6, 0.5e6}) jobs.push_back([=] { return stop(rate, 71 + seed); });
    }
    if (wanted("ramp")) {
      for (double rate : {1.5e6, 1.0e6, 0.5e6}) jobs.push_back([=] { return ramp(rate, 30 + seed); });
    }
    if (wanted("ber")) {
      for (double rate : {1.5e6, 0.5e6}) jobs.push_back([=] { return ber(rate, 20 + seed); });
    }
    if (wanted("stamps")) {
      for (double rate : {1.5e6, 1.0e6, 0.5e6}) jobs.push_back([=] { return stamps(rate, 10 + seed); });
    }
  }
  if (jobs.empty()) {
    std::fprintf(stderr, "multih_lock_checks: no check named %s\n", only.c_str());
    return 2;
  }

  std::vector<Outcome> outcomes(jobs.size());
  std::atomic<std::size_t> next{0};
  std::vector<std::thread> workers;
  for (int t = 0; t < std::max(1, threads); t++) {
    workers.emplace_back([&] {
      for (std::size_t k = next++; k < jobs.size(); k = next++) outcomes[k] = jobs[k]();
    });
  }
  for (auto& w : workers) w.join();

  int failures = 0;
  for (const auto& o : outcomes) {
    std::printf("%s  %s\n", o.pass ? "pass" : "FAIL", o.line.c_str());
    failures += !o.pass;
  }
  std::printf("%zu runs, %d failed\n", outcomes.size(), failures);
  return failures == 0 ? 0 : 1;
}
