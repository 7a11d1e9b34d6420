// Sample ring of the correlative multi-h engine against MultihCorrelativeDemodulator, sample by sample
#include "Vmultih_correlative_ring.h"
#include "Vmultih_correlative_ring___024root.h"
#include "verilated.h"

#include "tlmrx/fixed_point.hpp"
#include "tlmrx/modulators.hpp"
#include "tlmrx/multih_correlative.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kSampleRate = 3.125e6;
constexpr int kSlots = 4;

struct Options {
  unsigned seed = 1;
  int samples = 40000;        // per slot
  int gaps = 20;              // percent of turns without a sample
  bool locked = false;        // start in lock instead of from acquisition
  bool arrival = false;       // noise alone before every carrier, which must restart the acquisition
  double arrival_ebn0 = 25.0;
  int flip_sample = -1;       // planted fault: flip the I LSB of this sample of slot 0
};

Options options;
long passed = 0;
long cycle = 0;

[[noreturn]] void fail(const char* format, ...) {
  std::va_list args;
  va_start(args, format);
  std::printf("FAIL clock %ld: ", cycle);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  std::printf("ring seed %u: %ld passed, 1 failed\n", options.seed, passed);
  std::exit(1);
}

void check(bool good, const char* format, ...) {
  if (good) {
    passed++;
    return;
  }
  std::va_list args;
  va_start(args, format);
  std::printf("FAIL clock %ld: ", cycle);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  std::printf("ring seed %u: %ld passed, 1 failed\n", options.seed, passed);
  std::exit(1);
}

// One sample as the model ran it
struct Expect {
  std::uint64_t word = 0;
  // before the sample, as the close is posted
  bool close = false;
  bool parity = false;
  bool phase_class = false;
  bool locked = false;
  unsigned lock_count = 0;
  std::array<std::int32_t, 2 * kCorrelativePatterns> correlation{};
  // what the close hands to the ring
  std::int32_t timing_step = 0;
  std::int32_t integral_step = 0;
  std::int32_t phase_step = 0;
  std::uint32_t frequency_step = 0;
  bool close_locked = false;
  unsigned close_lock_count = 0;
  // inside the sample
  std::int32_t frequency_error = 0;
  bool frequency_loop = false;
  std::int32_t scaled_error = 0;
  bool lost = false;
  // after the sample
  MultihCorrelativeState after_scalars;
};

struct Channel {
  MultihCorrelativeState start;
  std::uint32_t rate = 0;
  std::uint32_t loop = 0;
  std::vector<Expect> samples;
  long closes = 0;
  long losses = 0;
  long loop_samples = 0;
  long limited = 0;
  long waits = 0;
  unsigned end_noise = 0;
  bool ended_locked = false;
};

// Scalars only, so a sample record stays small
MultihCorrelativeState scalars(const MultihCorrelativeState& s) {
  MultihCorrelativeState c;
  c.phase = s.phase;
  c.frequency = s.frequency;
  c.timing = s.timing;
  c.timing_integral = s.timing_integral;
  c.previous_i = s.previous_i;
  c.previous_q = s.previous_q;
  c.previous2_i = s.previous2_i;
  c.previous2_q = s.previous2_q;
  c.power = s.power;
  c.lock_level = s.lock_level;
  c.lock_count = s.lock_count;
  c.locked = s.locked;
  c.parity = s.parity;
  c.phase_class = s.phase_class;
  c.event = s.event;
  c.envelope = s.envelope;
  c.spread = s.spread;
  c.offset_level = s.offset_level;
  c.noise = s.noise;
  c.floor = s.floor;
  return c;
}

// A burst per slot at its own rate, offset, phase, timing and noise. The
// fourth slot of a locked run starts in lock 100 kHz off, so it loses lock.
Channel make_channel(unsigned seed, double bit_rate, int slot) {
  std::mt19937_64 generator(seed);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  std::vector<uint8_t> bits(static_cast<std::size_t>(bit_rate / kSampleRate * options.samples) + 64);
  for (auto& b : bits) b = generator() & 1;
  Impairments impairments;
  impairments.amplitude = 1500.0 + 8000.0 * uniform(generator);
  impairments.carrier_offset = 20000.0 * (uniform(generator) - 0.5);
  impairments.doppler_rate = 20000.0 * (uniform(generator) - 0.5);
  impairments.carrier_phase = 6.283 * uniform(generator);
  impairments.timing_offset = 3.0 * uniform(generator) / bit_rate;
  if (options.locked && slot == 3) impairments.carrier_offset = 100000.0;
  // The carrier comes 0.3 to 1.3 ms after the start, by default 25 dB above
  // the noise, so its envelope rises well past four times the floor
  if (options.arrival) {
    const double lead = 0.3e-3 + 1.0e-3 * uniform(generator);
    impairments.fade = {{lead, -300.0}, {lead + 1e-6, 0.0}};
  }
  Modulator modulator(Waveform::ArtmCpm, bit_rate, bits, impairments, kSampleRate);
  double ebn0 = 6.0 + 14.0 * uniform(generator);
  if (options.arrival) ebn0 = options.arrival_ebn0;
  const double sigma = std::sqrt(impairments.amplitude * impairments.amplitude * kSampleRate / bit_rate /
                                 std::pow(10.0, ebn0 / 10.0) / 2.0);
  std::normal_distribution<double> noise(0.0, sigma);

  Channel channel;
  MultihDescriptor descriptor;
  descriptor.rate = static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
  descriptor.loop = multih_correlative_loop(bit_rate);
  descriptor.length = static_cast<std::uint32_t>(options.samples);
  MultihContext context{};
  descriptor.ctx_valid = false;
  if (options.locked) {
    MultihCorrelativeState start = MultihCorrelativeState::acquisition();
    start.locked = true;
    start.lock_level = 0;
    start.lock_count = kCorrelativeLockCountMax;
    context = start.pack();
    descriptor.ctx_valid = true;
  }
  channel.rate = descriptor.rate;
  channel.loop = descriptor.loop;

  MultihCorrelativeDemodulator model;
  model.begin(descriptor, context);
  channel.start = model.state();
  const std::int64_t limit = descriptor.rate >> 12;
  for (int k = 0; k < options.samples; k++) {
    const auto x = modulator.step();
    const long i = std::max(-32768L, std::min(32767L, std::lround(x.real() + noise(generator))));
    const long q = std::max(-32768L, std::min(32767L, std::lround(x.imag() + noise(generator))));
    const std::uint64_t word = (static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4;
    const MultihCorrelativeState& before = model.state();
    Expect e;
    e.word = word;
    e.close = before.event;
    e.parity = before.parity;
    e.phase_class = before.phase_class;
    e.locked = before.locked;
    e.lock_count = before.lock_count;
    if (e.close) e.correlation = before.accumulator;
    const std::uint32_t integral_before = before.timing_integral;
    model.step(word);
    const MultihCorrelativeState& after = model.state();
    const MultihCorrelativeTrace& trace = model.trace();
    e.timing_step = trace.timing_step;
    e.phase_step = trace.phase_step;
    e.frequency_step = trace.frequency_step;
    e.close_locked = trace.close_locked;
    e.close_lock_count = trace.close_lock_count;
    // The close hands the ring its lock count before the search wait, which
    // the ring applies itself in the next turn
    const unsigned search_start = 48 * (1 + ((descriptor.loop >> 30) & 3));
    if (e.close && !e.locked && !trace.close_locked && e.lock_count + 1 == search_start &&
        trace.close_lock_count == e.lock_count) {
      e.close_lock_count = search_start;
      channel.waits++;
    }
    e.integral_step = static_cast<std::int32_t>(after.timing_integral - integral_before);
    // At the integrator limit the term that was cut is unknown, so we hand the
    // ring a larger one and it must cut it to the same limit
    const std::int32_t integral_after = static_cast<std::int32_t>(after.timing_integral);
    if (e.close && (integral_after == limit || integral_after == -limit) && limit > 0) {
      e.integral_step += static_cast<std::int32_t>((integral_after > 0 ? 1 : -1) * (1 + generator() % 5000));
      channel.limited++;
    }
    e.frequency_error = trace.frequency_error;
    e.frequency_loop = trace.frequency_loop;
    e.scaled_error = trace.scaled_error;
    e.lost = trace.lost;
    e.after_scalars = scalars(after);
    channel.closes += e.close ? 1 : 0;
    channel.losses += e.lost ? 1 : 0;
    channel.loop_samples += e.frequency_loop ? 1 : 0;
    channel.samples.push_back(e);
  }
  channel.ended_locked = model.state().locked;
  channel.end_noise = model.state().noise;
  return channel;
}

// {i, q, i before, q before}, 17 bits each, as the three words of a 68-bit port
std::array<std::uint32_t, 3> previous_words(const MultihCorrelativeState& s) {
  const unsigned __int128 m17 = (1u << 17) - 1;
  const unsigned __int128 value = (static_cast<unsigned __int128>(s.previous_i) & m17) << 51 |
                                  (static_cast<unsigned __int128>(s.previous_q) & m17) << 34 |
                                  (static_cast<unsigned __int128>(s.previous2_i) & m17) << 17 |
                                  (static_cast<unsigned __int128>(s.previous2_q) & m17);
  return {static_cast<std::uint32_t>(value), static_cast<std::uint32_t>(value >> 32),
          static_cast<std::uint32_t>(value >> 64)};
}

bool same_previous(const VlWide<3>& port, const MultihCorrelativeState& s) {
  const auto want = previous_words(s);
  return port[0] == want[0] && port[1] == want[1] && port[2] == want[2];
}

struct Bench {
  std::unique_ptr<Vmultih_correlative_ring> dut = std::make_unique<Vmultih_correlative_ring>();

  void tick() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
    cycle++;
  }
};

// A snapshot check waiting for the store read port
struct StoreCheck {
  int slot;
  bool half;
  long sample;
  int chunk;
  long wait;
  const std::array<std::int32_t, 2 * kCorrelativePatterns>* correlation;
};

int run() {
  const double rates[kSlots] = {1.5e6, 0.5e6, 1.0e6, 1.5e6};
  std::array<Channel, kSlots> channels;
  for (int s = 0; s < kSlots; s++) channels[s] = make_channel(options.seed * 16 + static_cast<unsigned>(s), rates[s], s);

  Bench bench;
  auto* dut = bench.dut.get();
  auto* root = dut->rootp;
  std::mt19937 random(options.seed);

  dut->rst = 1;
  dut->sample_valid = 0;
  dut->load = 0;
  dut->chunk_read = 0;
  for (int k = 0; k < 11; k++) bench.tick();
  dut->rst = 0;

  // Load every slot with its model's start
  for (int s = 0; s < kSlots; s++) {
    const Channel& c = channels[s];
    const MultihCorrelativeState& st = c.start;
    dut->load = 1;
    dut->load_slot = s;
    dut->load_phase = st.phase;
    dut->load_frequency = st.frequency;
    dut->load_timing = st.timing;
    dut->load_integral = st.timing_integral;
    const auto previous = previous_words(st);
    for (int w = 0; w < 3; w++) dut->load_previous[w] = previous[w];
    dut->load_power = st.power;
    dut->load_lock_level = static_cast<std::uint32_t>(st.lock_level) & 0xFFFFFF;
    dut->load_lock_count = st.lock_count;
    dut->load_locked = st.locked;
    dut->load_parity = st.parity;
    dut->load_class = st.phase_class;
    dut->load_close = st.event;
    dut->load_rate = c.rate;
    dut->load_loop = c.loop;
    dut->load_envelope = st.envelope;
    dut->load_spread = st.spread;
    dut->load_offset_level = static_cast<std::uint32_t>(st.offset_level) & 0xFFFFFF;
    dut->load_noise = st.noise;
    dut->load_floor = st.floor;
    int waited = 0;
    while (true) {
      dut->eval();
      const bool done = dut->load_done;
      bench.tick();
      if (done) break;
      if (++waited > 16) fail("load of slot %d not taken", s);
    }
  }
  dut->load = 0;

  // Bench state per slot
  std::array<long, kSlots> next{};                 // next sample to present
  std::array<long, kSlots> last_done;              // last sample the ring has taken
  std::array<long, kSlots> turn_sample;            // sample of the current turn, -1 for none
  std::array<long, kSlots> scaled_pending;         // sample whose scaled error is due
  std::array<int, kSlots> last_half{};
  std::array<bool, kSlots> have_half{};
  last_done.fill(-1);
  turn_sample.fill(-1);
  scaled_pending.fill(-1);
  std::deque<StoreCheck> store_checks;
  bool read_issued = false;
  StoreCheck reading{};
  long turns = 0;
  long empty_turns = 0;
  long snapshots = 0;

  auto state_of = [&](int s) -> const MultihCorrelativeState& {
    return last_done[s] < 0 ? channels[s].start : channels[s].samples[static_cast<std::size_t>(last_done[s])].after_scalars;
  };

  // The bench follows the ring clock from the release of reset
  long clock_count = cycle - 11;
  bool finished = false;
  long tail = 0;
  while (!finished || tail < 40) {
    const int ring_clock = static_cast<int>(clock_count & 7);
    const bool odd = ring_clock & 1;
    const int slot_at[4] = {(ring_clock >> 1) & 3, ((ring_clock >> 1) - 1) & 3, ((ring_clock >> 1) - 2) & 3,
                            ((ring_clock >> 1) - 3) & 3};

    // Clock 0: state after the slot's last sample, and its next sample
    dut->sample_valid = 0;
    if (!odd) {
      const int s = slot_at[0];
      const Channel& c = channels[s];
      const MultihCorrelativeState& want = state_of(s);
      check(dut->state_phase == want.phase && dut->state_timing == want.timing &&
                dut->state_integral == want.timing_integral && same_previous(dut->state_previous, want) &&
                dut->state_power == want.power &&
                dut->state_lock_level == (static_cast<std::uint32_t>(want.lock_level) & 0xFFFFFF) &&
                dut->state_locked == want.locked &&
                dut->state_parity == want.parity && dut->state_class == want.phase_class &&
                dut->state_close == want.event,
            "slot %d after sample %ld: phase %08x timing %08x integral %08x power %u level %06x locked %d "
            "parity %d class %d close %d previous %x_%08x_%08x, model %08x %08x %08x %u %06x %d %d %d %d "
            "%x_%08x_%08x",
            s, last_done[s], dut->state_phase, dut->state_timing, dut->state_integral, dut->state_power,
            dut->state_lock_level, dut->state_locked, dut->state_parity, dut->state_class,
            dut->state_close, dut->state_previous[2], dut->state_previous[1], dut->state_previous[0], want.phase,
            want.timing, want.timing_integral, want.power, static_cast<std::uint32_t>(want.lock_level) & 0xFFFFFF,
            want.locked, want.parity, want.phase_class, want.event, previous_words(want)[2],
            previous_words(want)[1], previous_words(want)[0]);
      if (dut->turn_slot != s || !dut->turn_start) fail("turn of slot %d not at clock 0", s);

      turns++;
      turn_sample[s] = -1;
      if (next[s] < static_cast<long>(c.samples.size()) && static_cast<int>(random() % 100) >= options.gaps) {
        const Expect& e = c.samples[static_cast<std::size_t>(next[s])];
        std::uint64_t word = e.word;
        if (s == 0 && next[s] == options.flip_sample) word ^= 1ull << 20;
        dut->sample_valid = 1;
        dut->sample_word = word;
        turn_sample[s] = next[s];
        next[s]++;
      } else {
        empty_turns++;
        dut->sample_word = random();
      }
    }
    dut->eval();

    // Close post
    if (!odd) {
      const int s = slot_at[0];
      const bool want = turn_sample[s] >= 0 && channels[s].samples[static_cast<std::size_t>(turn_sample[s])].close;
      check(dut->close == want, "slot %d sample %ld: close %d, model %d", s, turn_sample[s], dut->close, want);
      if (want) {
        const Expect& e = channels[s].samples[static_cast<std::size_t>(turn_sample[s])];
        check(dut->close_slot == s && dut->close_parity == e.parity && dut->close_class == e.phase_class &&
                  dut->close_locked == e.locked && dut->close_lock_count == e.lock_count,
              "slot %d sample %ld: close post slot %d parity %d class %d locked %d count %u, model %d %d %d %u", s,
              turn_sample[s], dut->close_slot, dut->close_parity, dut->close_class, dut->close_locked,
              dut->close_lock_count, e.parity, e.phase_class, e.locked, e.lock_count);
        if (have_half[s] && dut->close_half == last_half[s]) fail("slot %d: two closes in one store half", s);
        have_half[s] = true;
        last_half[s] = dut->close_half;
        store_checks.push_back({s, dut->close_half != 0, turn_sample[s], 0, static_cast<long>(random() % 4), &e.correlation});
        snapshots++;
      }
    }

    // Close answers: clock 4 and clock 5 of the slot in stage 3. A sample that
    // is no close gets noise, which the ring must ignore.
    {
      const int s = slot_at[2];
      const long k = turn_sample[s];
      const Expect* e = k >= 0 ? &channels[s].samples[static_cast<std::size_t>(k)] : nullptr;
      const bool close = e && e->close;
      if (!odd) {
        dut->close_timing_step = close ? static_cast<std::uint32_t>(e->timing_step) : random();
        dut->close_integral_step = close ? static_cast<std::uint32_t>(e->integral_step) : random();
        dut->close_phase_step = random();
        dut->close_frequency_step = random();
        dut->close_locked_next = random() & 1;
        dut->close_lock_count_next = random() & 0x3FFF;
      } else {
        dut->close_timing_step = random();
        dut->close_integral_step = random();
        dut->close_phase_step = close ? static_cast<std::uint32_t>(e->phase_step) : random();
        dut->close_frequency_step = close ? e->frequency_step : random();
        dut->close_locked_next = close ? e->close_locked : random() & 1;
        dut->close_lock_count_next = close ? e->close_lock_count : random() & 0x3FFF;
        // discriminator error of clock 4, registered
        if (e) {
          const std::int32_t got = static_cast<std::int16_t>(root->multih_correlative_ring__DOT__frequency_error << 4) >> 4;
          check(got == e->frequency_error, "slot %d sample %ld: discriminator error %d, model %d", s, k, got,
                e->frequency_error);
        }
      }
    }

    // Frequency word, settled in stage 4
    if (!odd) {
      const int s = slot_at[3];
      const MultihCorrelativeState& want = state_of(s);
      check(dut->settled_frequency == want.frequency, "slot %d after sample %ld: frequency %08x, model %08x", s,
            last_done[s], dut->settled_frequency, want.frequency);
      check(dut->settled_lock_count == want.lock_count && dut->settled_envelope == want.envelope &&
                dut->settled_spread == want.spread &&
                dut->settled_offset_level == (static_cast<std::uint32_t>(want.offset_level) & 0xFFFFFF) &&
                dut->settled_noise == want.noise && dut->settled_floor == want.floor,
            "slot %d after sample %ld: count %u envelope %u spread %u offset level %06x noise %u floor %u, model %u %u "
            "%u %06x %u %u",
            s, last_done[s], dut->settled_lock_count, dut->settled_envelope, dut->settled_spread,
            dut->settled_offset_level, dut->settled_noise, dut->settled_floor, want.lock_count, want.envelope,
            want.spread, static_cast<std::uint32_t>(want.offset_level) & 0xFFFFFF, want.noise, want.floor);
    }

    // Power-scaled error of the slot's last sample, registered in clock 3 of the next turn
    if (!odd && scaled_pending[slot_at[2]] >= 0) {
      const int s = slot_at[2];
      const Expect& e = channels[s].samples[static_cast<std::size_t>(scaled_pending[s])];
      const std::int32_t got = static_cast<std::int16_t>(root->multih_correlative_ring__DOT__scaled_error << 4) >> 4;
      check(got == e.scaled_error, "slot %d sample %ld: scaled error %d, model %d", s, scaled_pending[s], got,
            e.scaled_error);
      scaled_pending[s] = -1;
    }

    // Loss of lock, clock 7
    if (odd) {
      const int s = slot_at[3];
      const long k = turn_sample[s];
      const bool want = k >= 0 && channels[s].samples[static_cast<std::size_t>(k)].lost;
      check(dut->loss == want && (!want || dut->loss_slot == s), "slot %d sample %ld: loss %d of slot %d, model %d", s,
            k, dut->loss, dut->loss_slot, want);
    }

    // Store read data of the last clock
    if (read_issued) {
      const int k = reading.chunk;
      const unsigned __int128 data = static_cast<unsigned __int128>(dut->chunk_data[0]) |
                                     static_cast<unsigned __int128>(dut->chunk_data[1]) << 32 |
                                     static_cast<unsigned __int128>(dut->chunk_data[2]) << 64;
      for (int v = 0; v < 4; v++) {
        const std::uint32_t got = static_cast<std::uint32_t>(data >> (24 * v)) & 0xFFFFFF;
        const std::uint32_t want = static_cast<std::uint32_t>((*reading.correlation)[4 * k + v]) & 0xFFFFFF;
        check(got == want, "slot %d sample %ld: correlator chunk %d value %d: %06x, model %06x", reading.slot,
              reading.sample, k, v, got, want);
      }
    }
    read_issued = false;
    dut->chunk_read = 0;
    if (!store_checks.empty()) {
      StoreCheck& head = store_checks.front();
      if (head.wait > 0) {
        head.wait--;
      } else {
        dut->chunk_read = 1;
        dut->chunk_slot = head.slot;
        dut->chunk_half = head.half;
        dut->chunk_index = head.chunk;
        reading = head;
        read_issued = true;
        if (++head.chunk == 8) store_checks.pop_front();
      }
    }
    dut->eval();

    // End of the turn of the slot in stage 4
    if (odd) {
      const int s = slot_at[3];
      if (turn_sample[s] >= 0) {
        last_done[s] = turn_sample[s];
        if (channels[s].samples[static_cast<std::size_t>(turn_sample[s])].frequency_loop) scaled_pending[s] = turn_sample[s];
        turn_sample[s] = -1;
      }
    }

    bench.tick();
    clock_count++;
    if (!finished) {
      finished = true;
      for (int s = 0; s < kSlots; s++) {
        finished = finished && next[s] >= static_cast<long>(channels[s].samples.size()) && turn_sample[s] < 0;
      }
      finished = finished && store_checks.empty();
    } else {
      tail++;
    }
  }

  for (int s = 0; s < kSlots; s++) {
    const Channel& c = channels[s];
    std::printf("ring seed %u slot %d: %zu samples, %ld closes, %ld with the frequency loop, %ld losses of lock, "
                "%ld at the integrator limit, %ld search waits, noise class %u, %s at the end\n",
                options.seed, s, c.samples.size(), c.closes, c.loop_samples, c.losses, c.limited, c.waits,
                c.end_noise, c.ended_locked ? "locked" : "acquiring");
  }
  std::printf("ring seed %u: %ld turns, %ld empty, %ld correlator snapshots read, %ld clocks\n", options.seed, turns,
              empty_turns, snapshots, cycle);
  // Every carrier of an arrival run must have restarted its acquisition
  for (int s = 0; s < kSlots && options.arrival; s++) {
    if (channels[s].losses == 0) fail("slot %d: the carrier's arrival restarted no acquisition in the model", s);
  }
  std::printf("ring seed %u: %ld passed, 0 failed\n", options.seed, passed);
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  for (int k = 1; k < argc; k++) {
    const std::string arg = argv[k];
    const long number = k + 1 < argc ? std::strtol(argv[k + 1], nullptr, 0) : 0;
    if (arg == "--seed") options.seed = static_cast<unsigned>(number), k++;
    else if (arg == "--samples") options.samples = static_cast<int>(number), k++;
    else if (arg == "--gaps") options.gaps = static_cast<int>(number), k++;
    else if (arg == "--flip-sample") options.flip_sample = static_cast<int>(number), k++;
    else if (arg == "--locked") options.locked = true;
    else if (arg == "--arrival") options.arrival = true;
    else if (arg == "--arrival-ebn0") options.arrival_ebn0 = static_cast<double>(number), k++;
    else {
      std::printf("usage: tb_ring [--seed N] [--samples N] [--gaps PERCENT] [--flip-sample N] [--locked] [--arrival]\n"
                  "               [--arrival-ebn0 DB]\n");
      return 2;
    }
  }
  return run();
}
