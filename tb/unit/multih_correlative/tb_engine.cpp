// Correlative multi-h engine bench: every record and context word against the model
#include "Vmultih_correlative_engine.h"
#include "Vmultih_correlative_engine___024root.h"
#include "verilated.h"

#include "tlmrx/modulators.hpp"
#include "tlmrx/block_finalizer.hpp"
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
constexpr int kMaxChannels = 32;
constexpr double kEngineClock = 75.0;          // MHz
constexpr double kRequiredRate = 8 * 3.125;    // Msps, eight channels

struct Options {
  std::string scenario = "directed";
  unsigned seed = 1;
  int ready = 70;                 // percent of clocks with st_ready and out_ready high
  double min_margin = 1.3;
  int throughput_blocks = 64;
  long block_timeout = 40000;     // clocks from dispatch to the last record and store word
  long flip_word = -1;            // planted fault: flip bit 7 of this record word
  long late_load = 0;             // planted fault: hold the third load back this many clocks
  long flip_load_word = -1;       // planted fault: flip bit 20 of this context word in one load that a block keeps
  bool flip_differential = false; // flip it only in a context that is not locked
  bool keep_going = false;        // report up to 40 differences instead of stopping at the first
  std::string trace;              // every record and store word to this file, and no limit on differences
};

Options options;
long passed = 0;
long failed = 0;
long cycle = 0;
std::FILE* trace_file = nullptr;

[[noreturn]] void fail(const char* format, ...) {
  std::va_list args;
  va_start(args, format);
  std::printf("FAIL clock %ld: ", cycle);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  std::printf("%s seed %u: %ld passed, %ld failed\n", options.scenario.c_str(), options.seed, passed, failed + 1);
  std::exit(1);
}

void expect(bool condition, const char* format, ...) {
  if (condition) {
    passed++;
    return;
  }
  char text[512];
  std::va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  if (trace_file) {
    failed++;
  } else if (!options.keep_going || ++failed >= 40) {
    fail("%s", text);
  }
  std::printf("FAIL clock %ld: %s\n", cycle, text);
}

struct Channel {
  double bit_rate = 1.5e6;
  double offset = 0.0;
  double doppler = 0.0;
  double ebn0 = 12.0;
  double amplitude = 4000.0;
  double symbol_phase = 0.0;      // symbols
  double bit_clock_ppm = 0.0;
  std::vector<FadePoint> fade;
  std::size_t silent_from = SIZE_MAX;   // samples from here on are zero
  std::uint32_t rate = 0;
  std::uint32_t loop = 0;
  std::vector<std::uint64_t> samples;
  std::size_t position = 0;
  int dispatched = 0;
  int planned = 0;
  bool busy = false;
  bool context_valid = false;
  bool restart = true;            // next block is the first after a start
  MultihContext context{};
  std::vector<std::uint8_t> sent;
};

struct Flight {
  bool active = false;
  int channel = 0;
  int slot = 0;
  int block = 0;
  long dispatched = 0;
  MultihDescriptor desc;
  MultihContext context_in{};
  std::vector<std::uint64_t> words;
  std::vector<std::uint64_t> record;
  MultihContext context_out{};
  bool waiting_load = false;
  bool load_cancelled = false;
  std::size_t record_words = 0;
  std::size_t record_length = 0;
  bool record_done = false;
  int store_words = 0;
  bool store_done = false;
  bool store_dropped = false;
  int reads = 0;
  std::vector<long> read_clock;
  std::vector<int> closes;
  int differential_closes = 0;
  bool tracking = false;          // the block started locked
  bool lost = false;              // the model lost lock in the block
  bool differs = false;           // trellis words or correlations differ from the slot's last stored context
  int restarts = 0;               // losses of lock and carrier arrivals in the model
  int poor_restarts = 0;          // locks dropped after closes of poor quality
  bool limited = false;           // the model's timing integrator reached its limit
};

struct Load {
  int channel;
  int slot;
  long not_before;
  int sent = 0;
  int gap_percent = 0;
};

std::uint32_t rate_word(double bit_rate) {
  return static_cast<std::uint32_t>(std::llround(bit_rate / 2.0 / kSampleRate * 4294967296.0));
}

std::uint64_t pack_sample(long i, long q, bool overrange) {
  return (static_cast<std::uint64_t>(i) & 0xFFFF) << 20 | (static_cast<std::uint64_t>(q) & 0xFFFF) << 4 |
         (overrange ? 4u : 0u);
}

void make_samples(Channel& channel, std::size_t count, std::uint64_t seed) {
  std::mt19937_64 generator(seed);
  std::vector<std::uint8_t> bits(static_cast<std::size_t>(channel.bit_rate * static_cast<double>(count) / kSampleRate) + 64);
  for (auto& b : bits) b = generator() & 1;
  Impairments impairments;
  impairments.amplitude = channel.amplitude;
  impairments.carrier_offset = channel.offset;
  impairments.doppler_rate = channel.doppler;
  impairments.carrier_phase = static_cast<double>(generator() % 1000) * 0.00628;
  impairments.timing_offset = (-2.0 - channel.symbol_phase) * 2.0 / channel.bit_rate;
  impairments.timing_ppm = channel.bit_clock_ppm;
  impairments.fade = channel.fade;
  Modulator modulator(Waveform::ArtmCpm, channel.bit_rate, bits, impairments, kSampleRate);
  channel.sent = bits;
  const double level = std::max(channel.amplitude, 1000.0);
  const bool quiet = channel.ebn0 > 90.0;
  const double sigma =
      quiet ? 1.0 : std::sqrt(level * level * kSampleRate / channel.bit_rate / std::pow(10.0, channel.ebn0 / 10.0) / 2.0);
  std::normal_distribution<double> noise(0.0, sigma);
  const auto clamp = [](double v) { return std::max(-32768L, std::min(32767L, std::lround(v))); };
  channel.samples.clear();
  for (std::size_t n = 0; n < count; n++) {
    const auto x = channel.amplitude > 0.0 ? modulator.step() : std::complex<double>(0.0, 0.0);
    if (n >= channel.silent_from) {
      channel.samples.push_back(0);
      continue;
    }
    const double noise_i = quiet ? 0.0 : noise(generator);
    const double noise_q = quiet ? 0.0 : noise(generator);
    channel.samples.push_back(pack_sample(clamp(x.real() + noise_i), clamp(x.imag() + noise_q), n % 97 == 5));
  }
}

// One carrier of a channel, with the nominal rate and the band's loop word
void set_carrier(Channel& ch, double bit_rate, double offset, double ebn0, double amplitude, double symbol_phase,
                 int blocks) {
  ch.bit_rate = bit_rate;
  ch.offset = offset;
  ch.ebn0 = ebn0;
  ch.amplitude = amplitude;
  ch.symbol_phase = symbol_phase;
  ch.rate = rate_word(bit_rate);
  ch.loop = multih_correlative_loop(bit_rate);
  ch.planned = blocks;
}

void set_desc(Vmultih_correlative_engine* top, const MultihDescriptor& d) {
  std::array<std::uint32_t, 5> w{};
  auto put = [&](int lsb, int width, std::uint64_t value) {
    for (int b = 0; b < width; b++) {
      if ((value >> b) & 1) w[(lsb + b) / 32] |= 1u << ((lsb + b) % 32);
    }
  };
  put(0, 32, d.loop);
  put(32, 32, d.rate);
  put(64, 1, d.first);
  put(65, 1, d.late);
  put(66, 1, d.gap);
  put(67, 1, d.ctx_valid);
  put(68, 48, d.time);
  put(116, 9, d.length);
  put(125, 9, d.start);
  put(134, 5, d.chan);
  put(139, 1, d.flush);
  for (int k = 0; k < 5; k++) top->disp_desc[k] = w[k];
}

// A context in lock or early in the acquisition, with a random loop state
MultihContext random_context(std::mt19937& random) {
  MultihCorrelativeState s = MultihCorrelativeState::acquisition();
  s.phase = static_cast<std::uint32_t>(random());
  s.timing = static_cast<std::uint32_t>(random());
  s.frequency = static_cast<std::uint32_t>(static_cast<std::int32_t>(random() % 40001) - 20000);
  s.parity = random() & 1;
  s.phase_class = random() & 1;
  if (random() % 2) {
    s.locked = true;
    s.lock_level = static_cast<std::int32_t>(random() % 8192) - 4096;
    s.lock_count = kCorrelativeLockCountMax;
    s.timing_integral = static_cast<std::uint32_t>(static_cast<std::int32_t>(random() % 2001) - 1000);
  } else {
    s.lock_count = random() % 400;
  }
  return s.pack();
}

// A context locked on its carrier, as after a finished acquisition
MultihContext locked_context(std::uint32_t timing) {
  MultihCorrelativeState s = MultihCorrelativeState::acquisition();
  s.locked = true;
  s.lock_level = 0;
  s.lock_count = kCorrelativeLockCountMax;
  s.timing = timing;
  return s.pack();
}

class Bench {
 public:
  Bench() : context_(new VerilatedContext), top_(new Vmultih_correlative_engine(context_.get())) {
    context_->fatalOnError(false);
    generator.seed(options.seed * 7919u + 17u);
  }

  ~Bench() {
    top_->final();
#if VM_COVERAGE
    static int instance = 0;
    const std::string name = "coverage_" + options.scenario + "_" + std::to_string(options.seed) + "_" +
                             std::to_string(instance++) + ".dat";
    context_->coveragep()->write(name.c_str());
#endif
  }

  std::mt19937 generator;
  std::vector<Channel> channels;
  std::vector<Flight> flights;     // by channel
  std::deque<Load> loads;

  // Counters
  int dispatches = 0;
  int loads_started = 0;
  int blocks_done = 0;
  int lost_to_reset = 0;
  int dropped_loads = 0;
  int dropped_partial = 0;         // some words of the load had arrived
  int dropped_behind = 0;          // the slot was still running an earlier block
  int dropped_stores = 0;
  int cancels = 0;
  int resets = 0;
  int acquisitions = 0;
  int gaps = 0;
  int flushes = 0;
  int lates = 0;
  int short_blocks = 0;
  long record_words_total = 0;
  long losses = 0;
  long restarts = 0;
  long poor_restarts = 0;
  long limited_blocks = 0;
  long refine_ends = 0;           // blocks that end in the refinement
  long refine_starts = 0;         // blocks loaded in it
  long differential_blocks = 0;   // blocks with differential closes
  long tracking_blocks = 0;
  long compared_blocks = 0;
  long samples_done = 0;
  long first_dispatch = -1;
  long last_record_word = -1;
  long last_store_word = -1;
  long busy_four = 0;
  long held_turns = 0;
  long held_restarts = 0;         // close samples held for a restart that hangs on a vote
  long owed_restarts = 0;         // restarts taken with the last close's vote owed
  long differing_starts = 0;      // starts whose context differs from the slot's last one in words 44 to 125
  long carried_main = 0;          // compared blocks without a close that store such a context's main words back
  long carried_differential = 0;  // the same with differential words
  bool load_flipped = false;
  std::array<MultihContext, kSlots> slot_context{};   // the model's context of each slot's last block
  std::array<bool, kSlots> slot_stored{};
  long drain_clocks = 0;          // a block end waiting while another is served
  long start_clocks = 0;
  long capture_clocks = 0;
  struct Close {
    long clock;
    int slot;
  };
  std::vector<Close> closes;
  std::array<std::vector<long>, kSlots> block_starts;   // first read clock of each block, by slot

  // Traffic shape
  bool random_ready = true;
  bool load_gaps = true;
  bool stalls = false;
  int load_latency_min = 0;
  int load_latency_max = 200;
  int dispatch_chance = 6;         // one in this many clocks when a dispatch is possible

  void setup(int count) {
    channels.assign(static_cast<std::size_t>(count), Channel());
    flights.assign(static_cast<std::size_t>(count), Flight());
  }

  void reset_engine(int clocks) {
    top_->rst = 1;
    top_->disp_valid = 0;
    top_->ld_valid = 0;
    top_->ld_last = 0;
    top_->ctx_cancel = 0;
    for (int k = 0; k < clocks; k++) {
      top_->st_ready = 1;
      top_->out_ready = 1;
      top_->eval();
      expect(top_->slot_free == 0, "slot_free %x during eng_rst", top_->slot_free);
      // The receivers on eng_clk are in reset with the engine, so an offer
      // still registered in the first clock is never taken
      expect(k == 0 || (!top_->st_valid && !top_->out_valid && !top_->rd_en),
             "st_valid %d, out_valid %d, rd_en %d in clock %d of eng_rst", top_->st_valid, top_->out_valid,
             top_->rd_en, k);
      clock_edge();
      cycle++;
    }
    top_->rst = 0;
    top_->eval();
  }

  // Reset in mid-traffic: blocks in flight and loads are forgotten, and the
  // scheduler clears every context valid bit
  void reset_in_traffic(int clocks) {
    reset_engine(clocks);
    resets++;
    for (auto& f : flights) {
      if (!f.active) continue;
      f.active = false;
      channels[static_cast<std::size_t>(f.channel)].busy = false;
      lost_to_reset++;
    }
    for (auto& c : channels) c.context_valid = false;
    loads.clear();
    record_channel_ = -1;
    store_channel_ = -1;
    read_valid_[0] = read_valid_[1] = false;
    reserved_.fill(0);
  }

  Vmultih_correlative_engine* top() { return top_.get(); }

  unsigned free_slots() const {
    unsigned free = top_->slot_free;
    for (int s = 0; s < kSlots; s++) {
      if (reserved_[static_cast<std::size_t>(s)] > cycle) free &= ~(1u << s);
    }
    return free;
  }

  bool may_dispatch() const { return cycle >= next_dispatch_ && cycle > cancel_clock_ + 1; }

  // Descriptor for channel c's next block into slot s, model run, load queued
  void dispatch(int c, int slot, MultihDescriptor d, bool junk_tail = false) {
    Channel& ch = channels[static_cast<std::size_t>(c)];
    Flight& f = flights[static_cast<std::size_t>(c)];
    expect(!f.active && !ch.busy, "bench dispatched a busy channel %d", c);
    expect(((top_->slot_free >> slot) & 1) != 0, "slot_free %x has no slot %d for a descriptor", top_->slot_free,
           slot);
    f = Flight();
    f.active = true;
    f.channel = c;
    f.slot = slot;
    f.block = ch.dispatched;
    f.dispatched = cycle;
    d.chan = static_cast<std::uint32_t>(c);
    d.start = static_cast<std::uint32_t>(ch.position % 512);
    for (std::uint32_t n = 0; n < d.length; n++) {
      const std::uint64_t w = ch.samples[ch.position + n];
      buffer_[static_cast<std::size_t>(c)][(d.start + n) % 512] = w;
      f.words.push_back(w);
    }
    ch.position += d.length;
    ch.dispatched++;
    ch.busy = true;
    ch.restart = false;
    f.desc = d;
    f.context_in = ch.context;
    if (junk_tail) {
      for (int k = kCorrelativeContextUsed; k < kMultihContextWords; k++) {
        f.context_in[static_cast<std::size_t>(k)] = (static_cast<std::uint64_t>(generator()) << 4 ^ generator()) & 0xFFFFFFFFFull;
      }
    }
    f.waiting_load = d.ctx_valid;
    f.read_clock.assign(d.length, -1);
    run_model(f);
    // The slot's blocks start in dispatch order, so the slot last stored the
    // model's context of the block dispatched to it before this one
    if (d.ctx_valid && slot_stored[static_cast<std::size_t>(slot)]) {
      const MultihContext& last = slot_context[static_cast<std::size_t>(slot)];
      for (int k = 44; k <= 125; k++) f.differs |= f.context_in[static_cast<std::size_t>(k)] != last[static_cast<std::size_t>(k)];
      differing_starts += f.differs;
    }
    slot_context[static_cast<std::size_t>(slot)] = f.context_out;
    slot_stored[static_cast<std::size_t>(slot)] = true;

    top_->disp_valid = 1;
    top_->disp_slot = static_cast<unsigned>(slot);
    set_desc(top_.get(), d);
    if (d.ctx_valid) {
      Load l{c, slot, cycle + 1 + load_latency_min +
                          static_cast<long>(generator() % static_cast<unsigned>(load_latency_max - load_latency_min + 1))};
      l.gap_percent = load_gaps ? static_cast<int>(generator() % 50) : 0;
      loads_started++;
      if (loads_started == 3) l.not_before += options.late_load;
      loads.push_back(l);
    } else {
      acquisitions++;
    }
    if (first_dispatch < 0) first_dispatch = cycle;
    dispatches++;
    gaps += d.gap;
    flushes += d.flush;
    lates += d.late;
    short_blocks += d.length < 256;
    reserved_[static_cast<std::size_t>(slot)] = cycle + 3;
    next_dispatch_ = cycle + 4;
  }

  // One clock: the caller has set the dispatch; loads, cancel and handshakes here
  void step_clock(bool cancel) {
    top_->ld_valid = 0;
    top_->ld_last = 0;
    top_->ctx_cancel = cancel;
    top_->st_ready = random_ready ? static_cast<int>(generator() % 100) < options.ready : 1;
    top_->out_ready = random_ready ? static_cast<int>(generator() % 100) < options.ready : 1;

    // Long stalls of either port now and then
    if (stalls && generator() % 3000 == 0) {
      (generator() % 2 ? store_stall_ : record_stall_) = cycle + 50 + generator() % 1500;
    }
    if (cycle < store_stall_) top_->st_ready = 0;
    if (cycle < record_stall_) top_->out_ready = 0;

    // Context load, words in order from the port
    if (!cancel && !loads.empty() && cycle >= loads.front().not_before &&
        static_cast<int>(generator() % 100) >= loads.front().gap_percent) {
      Load& l = loads.front();
      const Flight& f = flights[static_cast<std::size_t>(l.channel)];
      top_->ld_valid = 1;
      top_->ld_slot = static_cast<unsigned>(l.slot);
      top_->ld_addr = static_cast<unsigned>(l.sent);
      top_->ld_data = f.context_in[static_cast<std::size_t>(l.sent)];
      // A flipped word that the block stores unchanged must show in the store
      const bool unlocked = ((f.context_in[41] >> 2) & 1) == 0;
      if (l.sent == options.flip_load_word && !load_flipped && f.closes.empty() &&
          (!options.flip_differential || unlocked) &&
          f.context_out[static_cast<std::size_t>(l.sent)] == f.context_in[static_cast<std::size_t>(l.sent)] &&
          f.context_in[static_cast<std::size_t>(l.sent)] != 0) {
        top_->ld_data ^= 1ull << 20;
        load_flipped = true;
      }
      top_->ld_last = l.sent == kMultihContextWords - 1;
      l.sent++;
      if (top_->ld_last) {
        flights[static_cast<std::size_t>(l.channel)].waiting_load = false;
        loads.pop_front();
      }
    }

    top_->rd_data = read_valid_[1] ? read_data_[1] : 0;
    top_->eval();
    if (context_->gotError()) fail("engine assertion (message above)");

    // Context path reset: waiting slots turn to acquisition, a store in progress is dropped
    if (cancel) apply_cancel();

    // Outputs before the edge
    const bool take_out = top_->out_valid && top_->out_ready;
    const std::uint64_t out_data = top_->out_data;
    const bool out_last = top_->out_last;
    const bool take_store = top_->st_valid && top_->st_ready && !cancel;
    const int st_chan = top_->st_chan;
    const int st_slot = top_->st_slot;
    const int st_addr = top_->st_addr;
    const std::uint64_t st_data = top_->st_data;
    const bool st_last = top_->st_last;
    const bool rd_en = top_->rd_en;
    const int rd_chan = top_->rd_chan;
    const int rd_addr = top_->rd_addr;

    clock_edge();
    top_->disp_valid = 0;

    // Read port
    read_data_[1] = read_data_[0];
    read_valid_[1] = read_valid_[0];
    read_valid_[0] = rd_en;
    if (rd_en) take_read(rd_chan, rd_addr);
    if (take_out) take_record_word(out_data, out_last);
    if (take_store) take_store_word(st_chan, st_slot, st_addr, st_data, st_last);

    int running = 0;
    for (auto& f : flights) {
      if (f.active && f.reads > 0 && f.reads < static_cast<int>(f.desc.length)) running++;
      if (f.active && f.record_done && (f.store_done || f.store_dropped)) finish(f);
      if (f.active && cycle - f.dispatched > options.block_timeout) {
        fail("time-out: channel %d block %d in slot %d unfinished %ld clocks after dispatch (load %s, %zu record "
             "words, %d store words)",
             f.channel, f.block, f.slot, cycle - f.dispatched, f.waiting_load ? "awaited" : (f.load_cancelled ? "cancelled" : "done or none"), f.record_words,
             f.store_words);
      }
    }
    if (running == kSlots) busy_four++;
    held_turns += top_->rootp->multih_correlative_engine__DOT__held_turn;
    held_restarts += top_->rootp->multih_correlative_engine__DOT__held_restart;
    owed_restarts += top_->rootp->multih_correlative_engine__DOT__u_close__DOT__restart_owed;
    drain_clocks += top_->rootp->multih_correlative_engine__DOT__drain_clock;
    start_clocks += top_->rootp->multih_correlative_engine__DOT__start_clock;
    capture_clocks += top_->rootp->multih_correlative_engine__DOT__capture_clock;
  }

  int active() const {
    int n = 0;
    for (const auto& f : flights) n += f.active;
    return n;
  }

  bool store_in_progress() const { return store_channel_ >= 0; }

  void report() const {
    std::printf("clocks %ld, dispatches %d, blocks %d, lost to reset %d, samples %ld, record words %ld\n", cycle,
                dispatches, blocks_done, lost_to_reset, samples_done, record_words_total);
    std::printf("acquisition starts %d, gap %d, flush %d, late %d, short %d, cancels %d (loads dropped %d, stores "
                "dropped %d), resets %d\n",
                acquisitions, gaps, flushes, lates, short_blocks, cancels, dropped_loads, dropped_stores, resets);
    std::printf("dropped loads with words sent %d, behind a running block %d\n", dropped_partial, dropped_behind);
    std::printf("starts whose context differs from the slot's last one %ld, blocks without a close that store such "
                "main words %ld and differential words %ld\n",
                differing_starts, carried_main, carried_differential);
    std::printf("model: %ld blocks compared (%ld started in lock), %ld with differential closes, %ld losses of lock, "
                "%ld restarts, %ld after closes of poor quality; ring turns with four closes %ld\n",
                compared_blocks, tracking_blocks, differential_blocks, losses, restarts, poor_restarts,
                four_close_turns());
  }

  // Four slots closing symbols within one ring turn (8 clocks), from the read
  // clock of each step-close sample
  long four_close_turns() const {
    std::vector<Close> sorted = closes;

    std::sort(sorted.begin(), sorted.end(), [](const Close& a, const Close& b) { return a.clock < b.clock; });
    long turns = 0;
    std::size_t k = 0;
    while (k < sorted.size()) {
      unsigned seen = 0;
      std::size_t j = k;
      while (j < sorted.size() && sorted[j].clock < sorted[k].clock + 8) seen |= 1u << sorted[j++].slot;
      if (seen == 0xF) {
        turns++;
        k = j;
      } else {
        k++;
      }
    }
    return turns;
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vmultih_correlative_engine> top_;
  std::array<std::array<std::uint64_t, 512>, kMaxChannels> buffer_{};
  std::uint64_t read_data_[2] = {0, 0};
  bool read_valid_[2] = {false, false};
  std::array<long, kSlots> reserved_{};
  long next_dispatch_ = 0;
  long cancel_clock_ = -10;
  long store_stall_ = 0;
  long record_stall_ = 0;
  int record_channel_ = -1;
  int store_channel_ = -1;

  void clock_edge() {
    context_->timeInc(1);
    top_->clk = 1;
    top_->eval();
    context_->timeInc(1);
    top_->clk = 0;
    top_->eval();
    if (context_->gotError()) fail("engine assertion (message above)");
  }

  // The model's record with the two block rules that the class does not
  // follow yet: the fraction of the first-bit time in word 2 (K = 1), and the
  // release of the pending decisions in a flush block as in a gap
  void run_model(Flight& f) {
    MultihCorrelativeDemodulator model;
    MultihDescriptor d = f.desc;
    d.gap = f.desc.gap || f.desc.flush;
    model.begin(d, f.context_in);
    const unsigned scale = 1 + ((d.loop >> 30) & 3);
    f.closes.clear();
    f.differential_closes = 0;
    f.tracking = model.state().locked;
    f.lost = false;
    f.restarts = 0;
    f.poor_restarts = 0;
    bool have_first = false;
    unsigned first_sample = 0;
    std::uint64_t first_position = 0;
    for (std::uint32_t n = 0; n < f.desc.length; n++) {
      const MultihCorrelativeState& s = model.state();
      if (s.event) {
        f.closes.push_back(static_cast<int>(n));
        if (!s.locked && s.lock_count >= 48 * scale) f.differential_closes++;
        if (s.pending == kCorrelativeDelay && !have_first) {
          have_first = true;
          first_sample = n;
          first_position = (static_cast<std::uint64_t>(4 * kCorrelativeDelay + 1) << 30) + s.timing;
        }
      }
      const bool locked = s.locked;
      model.step(f.words[n]);
      if (locked && !model.state().locked) f.lost = true;
      if (model.trace().lost) f.restarts++;
      else if (locked && !model.state().locked && model.trace().close) f.poor_restarts++;
    }
    const MultihCorrelativeState& last = model.state();
    if (!have_first && d.gap && last.pending > 0) {
      have_first = true;
      first_sample = f.desc.length;
      first_position = (static_cast<std::uint64_t>(4 * (last.pending - 1 + (last.event ? 1 : 0)) + 1) << 30) + last.timing;
    }
    model.end(f.context_out, f.record);
    f.limited = model.timing_limits() > 0;
    FirstBitTime stamp{f.desc.time, 8};
    if (have_first) stamp = first_bit_stamp(f.desc.time, first_sample, first_position, f.desc.rate);
    expect(f.record[1] == (0xBull << 32 | (stamp.time & 0xFFFFFFFFull)),
           "bench: first-bit time %09llx of channel %d block %d differs from the model's %09llx",
           static_cast<unsigned long long>(stamp.time & 0xFFFFFFFFull), f.channel, f.block,
           static_cast<unsigned long long>(f.record[1]));
    f.record[2] = 0xCull << 32 | ((stamp.time >> 32) & 0xFFFF) << 16 | static_cast<std::uint64_t>(stamp.fraction) << 12;
    if (f.desc.flush && !f.desc.gap) f.record[0] &= ~(1ull << 16);
  }

  void apply_cancel() {
    cancels++;
    cancel_clock_ = cycle;
    for (const auto& l : loads) {
      Flight& f = flights[static_cast<std::size_t>(l.channel)];
      f.desc.ctx_valid = false;
      f.waiting_load = false;
      f.load_cancelled = true;
      run_model(f);
      dropped_loads++;
      dropped_partial += l.sent > 0;
      for (const auto& other : flights) dropped_behind += other.active && &other != &f && other.slot == f.slot;
      acquisitions++;
    }
    loads.clear();
    for (auto& c : channels) c.context_valid = false;
    if (store_channel_ >= 0 || top_->st_valid) {
      const int c = store_channel_ >= 0 ? store_channel_ : static_cast<int>(top_->st_chan);
      Flight& f = flights[static_cast<std::size_t>(c)];
      expect(f.active && !f.store_done, "store offered for channel %d with no block in flight", c);
      f.store_dropped = true;
      dropped_stores++;
      store_channel_ = -1;
    }
  }

  void take_read(int c, int addr) {
    expect(c < static_cast<int>(flights.size()) && flights[static_cast<std::size_t>(c)].active,
           "read of channel %d, which has no block in flight", c);
    Flight& f = flights[static_cast<std::size_t>(c)];
    expect(!f.waiting_load, "channel %d block %d read its samples before ld_last of its context", c, f.block);
    const int index = (addr - static_cast<int>(f.desc.start) + 512) % 512;
    expect(index < static_cast<int>(f.desc.length), "channel %d read address %d outside its block (start %u, length %u)",
           c, addr, f.desc.start, f.desc.length);
    if (f.read_clock[static_cast<std::size_t>(index)] < 0) f.read_clock[static_cast<std::size_t>(index)] = cycle;
    f.reads++;
    read_data_[0] = buffer_[static_cast<std::size_t>(c)][static_cast<std::size_t>(addr)];
  }

  void take_record_word(std::uint64_t word, bool last) {
    record_words_total++;
    if (record_words_total == options.flip_word) word ^= 1ull << 7;
    if (record_channel_ < 0) {
      const int c = static_cast<int>((word >> 27) & 31);
      expect((word >> 32) == 0xA, "record starts with %09llx, not a header word", static_cast<unsigned long long>(word));
      expect(c < static_cast<int>(flights.size()) && flights[static_cast<std::size_t>(c)].active &&
                 !flights[static_cast<std::size_t>(c)].record_done,
             "record for channel %d, which has no block in flight", c);
      record_channel_ = c;
    }
    Flight& f = flights[static_cast<std::size_t>(record_channel_)];
    const std::size_t k = f.record_words++;
    if (trace_file)
      std::fprintf(trace_file, "channel %d block %d record %zu %09llx\n", f.channel, f.block, k,
                   static_cast<unsigned long long>(word));

    if (k == 0) f.record_length = 3 + ((((word >> 17) & 1023) + 31) / 32);
    expect(k < f.record.size(), "channel %d block %d record longer than the model's %zu words", f.channel, f.block,
           f.record.size());
    expect(k < f.record.size() && word == f.record[k],
           "channel %d block %d (slot %d) record word %zu: engine %09llx, model %09llx", f.channel, f.block, f.slot,
           k, static_cast<unsigned long long>(word),
           static_cast<unsigned long long>(k < f.record.size() ? f.record[k] : 0));
    expect(last == (k + 1 == f.record_length), "channel %d block %d out_last %d on record word %zu of %zu", f.channel,
           f.block, last, k, f.record_length);
    last_record_word = cycle;
    if (last) {
      f.record_done = true;
      record_channel_ = -1;
    }
  }

  void take_store_word(int c, int slot, int addr, std::uint64_t data, bool last) {
    expect(c < static_cast<int>(flights.size()) && flights[static_cast<std::size_t>(c)].active,
           "store word for channel %d, which has no block in flight", c);
    Flight& f = flights[static_cast<std::size_t>(c)];
    expect(!f.store_dropped && !f.store_done, "channel %d block %d store word %d after its store ended", c, f.block, addr);
    expect(store_channel_ < 0 || store_channel_ == c, "store of channel %d interleaved with channel %d", c,
           store_channel_);
    expect(slot == f.slot, "channel %d store from slot %d, dispatched to slot %d", c, slot, f.slot);
    expect(addr == f.store_words, "channel %d store word %d where %d was due", c, addr, f.store_words);
    if (trace_file)
      std::fprintf(trace_file, "channel %d block %d store %d %09llx\n", c, f.block, addr,
                   static_cast<unsigned long long>(data));
    expect(data == f.context_out[static_cast<std::size_t>(addr)],
           "channel %d block %d (slot %d, length %u, %zu closes, context %s) context word %d: engine %09llx, "
           "model %09llx", c, f.block, f.slot, f.desc.length, f.closes.size(), f.desc.ctx_valid ? "loaded" : "new",
           addr, static_cast<unsigned long long>(data),
           static_cast<unsigned long long>(f.context_out[static_cast<std::size_t>(addr)]));
    expect(last == (addr == kMultihContextWords - 1), "channel %d st_last %d on context word %d", c, last, addr);
    store_channel_ = c;
    f.store_words++;
    last_store_word = cycle;
    if (last) {
      f.store_done = true;
      store_channel_ = -1;
      if (f.differs && f.closes.empty() && f.desc.ctx_valid) {
        bool kept = false;
        for (int k = 44; k <= 107; k++) kept |= f.context_out[static_cast<std::size_t>(k)] != 0;
        const bool locked = (f.context_in[41] >> 2) & 1;
        carried_main += kept && locked;
        carried_differential += kept && !locked;
      }
      Channel& ch = channels[static_cast<std::size_t>(c)];
      ch.context = f.context_out;
      ch.context_valid = !f.desc.flush;
    }
  }

  void finish(Flight& f) {
    Channel& ch = channels[static_cast<std::size_t>(f.channel)];
    f.active = false;
    ch.busy = false;
    if (f.desc.gap || f.desc.flush) ch.restart = true;
    blocks_done++;
    samples_done += f.desc.length;
    losses += f.lost;
    restarts += f.restarts;
    poor_restarts += f.poor_restarts;
    limited_blocks += f.limited;
    const MultihCorrelativeState in = MultihCorrelativeState::unpack(f.context_in);
    const MultihCorrelativeState out = MultihCorrelativeState::unpack(f.context_out);
    refine_starts += f.desc.ctx_valid && !in.locked && in.lock_count >= 0x3F00;
    refine_ends += !out.locked && out.lock_count >= 0x3F00;
    tracking_blocks += f.tracking;
    compared_blocks++;
    differential_blocks += f.differential_closes > 0;
    block_starts[static_cast<std::size_t>(f.slot)].push_back(f.read_clock[0]);
    for (int n : f.closes) {
      const long at = f.read_clock[static_cast<std::size_t>(n)];
      if (at >= 0) closes.push_back({at, f.slot});
    }
  }
};

// Six channels of ten blocks on the four slots: tracking channels at the
// three rates, a channel from acquisition, a locked context 100 kHz off that
// loses lock, a short first block, a gap, a flush, a late block, a restart
// from acquisition, a cancel while a slot waits for its load, a cancel in
// mid-store and an engine reset with blocks in flight
int directed() {
  Bench bench;
  constexpr int kChannels = 6;
  constexpr int kBlocks = 10;
  bench.setup(kChannels);
  struct Plan {
    double bit_rate, offset, ebn0;
    bool locked;
  };
  const Plan plans[kChannels] = {{1.5e6, 200.0, 14.0, true}, {0.5e6, -300.0, 12.0, true}, {1.0e6, 100.0, 10.0, true},
                                 {1.5e6, 8e3, 12.0, false},  {1.5e6, 300e3, 14.0, true},  {1.2e6, -150.0, 16.0, true}};
  for (int c = 0; c < kChannels; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    set_carrier(ch, plans[c].bit_rate, plans[c].offset, plans[c].ebn0, 3000.0 + 1000.0 * c, 0.17 * c, kBlocks);
    if (plans[c].locked) {
      ch.context = locked_context(static_cast<std::uint32_t>(0x30000000u * c));
      ch.context_valid = true;
    }
    make_samples(ch, 256 * kBlocks, 100 + static_cast<std::uint64_t>(c));
  }

  Vmultih_correlative_engine* top = bench.top();
  bench.reset_engine(8);
  bench.random_ready = true;
  bench.load_latency_min = 0;
  bench.load_latency_max = 40;
  bench.dispatch_chance = 4;
  bool cancel_waiting_done = false;
  bool cancel_store_done = false;
  bool reset_done = false;
  bool after_reset = false;
  int restarts = 0;
  const int total = kChannels * kBlocks;
  while (bench.blocks_done + bench.lost_to_reset < total) {
    cycle++;
    if (cycle > 4000000) fail("time-out: %d of %d blocks finished", bench.blocks_done, total);

    if (!reset_done && bench.dispatches >= 44 && bench.active() >= 3) {
      reset_done = true;
      bench.reset_in_traffic(5);
      after_reset = true;
    }

    bool cancel = false;
    if (!cancel_waiting_done && bench.dispatches >= 20 && !bench.loads.empty() && bench.loads.front().sent == 12) {
      cancel_waiting_done = true;
      cancel = true;
    }
    top->eval();
    if (!cancel && cancel_waiting_done && !cancel_store_done && bench.dispatches >= 30 && bench.store_in_progress() &&
        top->st_valid) {
      cancel_store_done = true;
      cancel = true;
    }

    if (!cancel && (after_reset || (bench.may_dispatch() && bench.generator() % bench.dispatch_chance == 0))) {
      const unsigned free = bench.free_slots();
      for (int k = 0; k < kChannels && free; k++) {
        const int c = static_cast<int>((cycle / 7 + static_cast<unsigned>(k)) % kChannels);
        Channel& ch = bench.channels[static_cast<std::size_t>(c)];
        if (ch.busy || ch.dispatched >= ch.planned) continue;
        int slot = 0;
        while (!((free >> slot) & 1)) slot++;
        if (after_reset) expect(top->slot_free == 0xF, "slot_free %x in the first clock after eng_rst", top->slot_free);
        after_reset = false;
        const int b = ch.dispatched;
        MultihDescriptor d;
        d.length = (c == 1 && b == 0) ? 100 : 256;
        d.time = 0x123456789ull + 800ull * ch.position + static_cast<std::uint64_t>(c);
        d.ctx_valid = ch.context_valid;
        d.gap = c == 2 && b == 4;
        if (d.gap) d.length = 170;
        d.late = c == 5 && b == 3;
        d.first = b == 0;
        d.flush = c == 0 && b == 7;
        d.rate = ch.rate;
        d.loop = ch.loop;
        if (c == 5 && b == 6) {
          d.ctx_valid = false;
          restarts++;
        }
        bench.dispatch(c, slot, d, c == 1);
        break;
      }
    }
    bench.step_clock(cancel);
  }

  bench.report();
  expect(restarts == 1 && bench.gaps == 1 && bench.lates == 1 && bench.flushes == 1, "restart, gap, late and flush ran");
  expect(bench.cancels == 2 && bench.dropped_loads >= 1 && bench.dropped_stores == 1,
         "cancels %d, loads dropped %d, stores dropped %d", bench.cancels, bench.dropped_loads, bench.dropped_stores);
  expect(reset_done && bench.lost_to_reset >= 3, "reset in mid-traffic with %d blocks in flight", bench.lost_to_reset);
  expect(bench.losses >= 1, "a channel lost lock in the model");
  expect(bench.busy_four > 1000, "four slots ran together for %ld clocks", bench.busy_four);
  return 0;
}

// Random traffic over the four slots: random rates, offsets, levels and
// contexts, every flag of the descriptor, loads with gaps, back-pressure with
// long stalls, cancels during loads and stores, and one engine reset
int stress() {
  Bench bench;
  std::mt19937& random = bench.generator;
  const int count = 6 + static_cast<int>(random() % 5);
  bench.setup(count);
  constexpr int kBlocksEach = 6;
  for (int c = 0; c < count; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    ch.bit_rate = 0.5e6 + 1.0e6 * (random() % 1001) / 1000.0;
    ch.offset = (static_cast<double>(random() % 2001) - 1000.0) * 5.0;
    ch.doppler = (static_cast<double>(random() % 201) - 100.0) * 100.0;
    ch.ebn0 = 6.0 + (random() % 15);
    ch.amplitude = random() % 10 == 0 ? 0.0 : 1000.0 + (random() % 11000);
    ch.symbol_phase = (random() % 1000) / 1000.0;
    ch.rate = rate_word(ch.bit_rate);
    ch.loop = multih_correlative_loop(ch.bit_rate);
    ch.planned = kBlocksEach;
    if (random() % 4 != 0) {
      ch.context = random_context(random);
      ch.context_valid = true;
    }
    make_samples(ch, 256 * (kBlocksEach + 1), options.seed * 1000u + static_cast<std::uint64_t>(c));
  }

  bench.reset_engine(4);
  bench.random_ready = true;
  bench.load_gaps = true;
  bench.stalls = true;
  bench.load_latency_min = 0;
  bench.load_latency_max = 300;
  bench.dispatch_chance = 2 + static_cast<int>(random() % 12);

  const int total = count * kBlocksEach;
  const int cancel_load_at = 4 + static_cast<int>(random() % (total / 2));
  const int cancel_store_at = 4 + static_cast<int>(random() % (total / 2));
  const int reset_at = total / 4 + static_cast<int>(random() % (total / 2));
  const int reset_clocks = 1 + static_cast<int>(random() % 6);
  const int cancel_load_words = static_cast<int>(random() % kMultihContextWords);
  const bool cancel_offered = random() % 2;
  bool cancel_load_done = false, cancel_store_done = false, reset_done = false, after_reset = false;

  Vmultih_correlative_engine* top = bench.top();
  long last_progress = 0;
  int last_done = 0;
  while (true) {
    cycle++;
    if (bench.blocks_done != last_done) {
      last_done = bench.blocks_done;
      last_progress = cycle;
    }
    bool pending = false;
    for (const auto& ch : bench.channels) pending |= ch.dispatched < ch.planned;
    if (!pending && bench.active() == 0) break;
    if (cycle - last_progress > 200000) fail("time-out: no block finished for 200,000 clocks");

    if (!reset_done && bench.dispatches >= reset_at && bench.active() >= 3) {
      reset_done = true;
      bench.reset_in_traffic(reset_clocks);
      after_reset = true;
    }

    bool cancel = false;
    if (!cancel_load_done && bench.dispatches >= cancel_load_at && !bench.loads.empty() &&
        (bench.loads.front().sent >= cancel_load_words || cycle < bench.loads.front().not_before)) {
      cancel_load_done = true;
      cancel = true;
    }
    top->eval();
    if (!cancel && !cancel_store_done && bench.dispatches >= cancel_store_at && top->st_valid &&
        bench.store_in_progress() != cancel_offered) {
      cancel_store_done = true;
      cancel = true;
    }

    const unsigned free = bench.free_slots();
    if (free && !cancel &&
        (after_reset || (bench.may_dispatch() && random() % static_cast<unsigned>(bench.dispatch_chance) == 0))) {
      std::vector<int> ready;
      for (int c = 0; c < count; c++) {
        const Channel& ch = bench.channels[static_cast<std::size_t>(c)];
        if (!ch.busy && ch.dispatched < ch.planned) ready.push_back(c);
      }
      if (!ready.empty()) {
        const int c = ready[random() % ready.size()];
        std::vector<int> slots;
        for (int s = 0; s < kSlots; s++) {
          if ((free >> s) & 1) slots.push_back(s);
        }
        const int slot = slots[random() % slots.size()];
        if (after_reset) expect(top->slot_free == 0xF, "slot_free %x in the first clock after eng_rst", top->slot_free);
        Channel& ch = bench.channels[static_cast<std::size_t>(c)];
        MultihDescriptor d;
        d.first = ch.restart;
        d.length = 256;
        if (ch.restart && random() % 2) d.length = 1 + random() % 256;
        d.gap = random() % 12 == 0;
        if (d.gap) d.length = 1 + random() % 256;
        if (random() % 40 == 0) d.length = 1 + random() % 8;
        d.flush = !d.gap && random() % 14 == 0;
        d.late = random() % 20 == 0;
        d.ctx_valid = ch.context_valid && random() % 20 != 0;
        if (after_reset && random() % 2) d.ctx_valid = true;
        d.time = (static_cast<std::uint64_t>(random()) << 16 ^ random()) & ((1ull << 48) - 1);
        d.rate = ch.rate;
        d.loop = ch.loop;
        after_reset = false;
        bench.dispatch(c, slot, d, random() % 8 == 0);
      }
    }
    bench.step_clock(cancel);
  }

  bench.report();
  expect(cancel_load_done && bench.dropped_loads >= 1, "a cancel met a slot waiting for its load");
  expect(cancel_store_done && bench.dropped_stores >= 1, "a cancel met a store in progress");
  expect(reset_done && !after_reset, "reset in mid-traffic followed by a descriptor");
  expect(bench.acquisitions >= 1 && bench.gaps + bench.flushes >= 1, "acquisition starts %d, gap and flush blocks %d",
         bench.acquisitions, bench.gaps + bench.flushes);
  return 0;
}

// Full block with its load for the next channel in turn that has one left,
// into the lowest free slot
void dispatch_in_turn(Bench& bench, int channels, int& next, std::uint64_t time_base, std::uint64_t time_step) {
  const unsigned free = bench.free_slots();
  if (!free || !bench.may_dispatch()) return;
  for (int k = 0; k < channels; k++) {
    const int c = (next + k) % channels;
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    if (ch.busy || ch.dispatched >= ch.planned) continue;
    int slot = 0;
    while (!((free >> slot) & 1)) slot++;
    MultihDescriptor d;
    d.ctx_valid = true;
    d.first = ch.dispatched == 0;
    d.time = time_base + time_step * ch.position;
    d.rate = ch.rate;
    d.loop = ch.loop;
    bench.dispatch(c, slot, d);
    next = c + 1;
    return;
  }
}

// Every channel's blocks dispatched in turn until all have finished
void run_in_turn(Bench& bench, int channels, long timeout, std::uint64_t time_base, std::uint64_t time_step) {
  int next = 0;
  int planned = 0;
  for (int c = 0; c < channels; c++) planned += bench.channels[static_cast<std::size_t>(c)].planned;
  while (bench.blocks_done < planned) {
    cycle++;
    if (cycle > timeout) fail("time-out: %d blocks finished", bench.blocks_done);
    dispatch_in_turn(bench, channels, next, time_base, time_step);
    bench.step_clock(false);
  }
  bench.report();
}

// Eight channels at 1.5 Mb/s in lock with random symbol phases on the four
// slots, every block with its load and store, loads at one word per clock
// after a random latency, stores and records never held
int throughput() {
  Bench bench;
  std::mt19937& random = bench.generator;
  constexpr int kChannels = 8;
  bench.setup(kChannels);
  const int blocks_each = (options.throughput_blocks + kChannels - 1) / kChannels;
  for (int c = 0; c < kChannels; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    const double offset = (static_cast<double>(random() % 2001) - 1000.0) * 0.2;
    const double amplitude = 4000.0 + (random() % 4000);
    set_carrier(ch, 1.5e6, offset, 14.0, amplitude, (random() % 1000) / 1000.0, blocks_each);
    ch.context = locked_context(static_cast<std::uint32_t>(random()));
    ch.context_valid = true;
    make_samples(ch, 256 * static_cast<std::size_t>(blocks_each), options.seed * 1000u + 500u + static_cast<std::uint64_t>(c));
  }

  bench.reset_engine(4);
  bench.random_ready = false;
  bench.load_gaps = false;
  bench.load_latency_min = 20;
  bench.load_latency_max = 300;

  long last_progress = 0;
  int last_done = 0;
  int next_channel = 0;
  while (true) {
    cycle++;
    if (bench.blocks_done != last_done) {
      last_done = bench.blocks_done;
      last_progress = cycle;
    }
    bool pending = false;
    for (const auto& ch : bench.channels) pending |= ch.dispatched < ch.planned;
    if (!pending && bench.active() == 0) break;
    if (cycle - last_progress > 200000) fail("time-out: no block finished for 200,000 clocks");

    dispatch_in_turn(bench, kChannels, next_channel, 0x5000000ull, 820ull);
    bench.step_clock(false);
  }

  bench.report();
  const long clocks = bench.last_record_word - bench.first_dispatch + 1;
  const double per_clock = static_cast<double>(bench.samples_done) / static_cast<double>(clocks);
  const double msps = per_clock * kEngineClock;
  const double margin = msps / kRequiredRate;
  double period = 0.0;
  for (auto starts : bench.block_starts) {
    std::sort(starts.begin(), starts.end());
    expect(starts.size() >= 2, "every slot ran two blocks");
    period += static_cast<double>(starts.back() - starts.front()) / static_cast<double>(starts.size() - 1) / kSlots;
  }
  std::printf("block ends waiting %ld clocks (%.1f a block), starts %.1f and block ends %.1f clocks a block\n",
              bench.drain_clocks, static_cast<double>(bench.drain_clocks) / bench.blocks_done,
              static_cast<double>(bench.start_clocks) / bench.blocks_done,
              static_cast<double>(bench.capture_clocks) / bench.blocks_done);
  std::printf("held close samples %ld; steady state: %.1f clocks per block and slot, margin %.3f\n", bench.held_turns,
              period, kSlots * 256.0 / period * kEngineClock / kRequiredRate);
  std::printf("THROUGHPUT blocks=%d samples=%ld clocks=%ld per_clock=%.4f msps=%.2f required=%.1f margin=%.3f "
              "min_margin=%.3f\n",
              bench.blocks_done, bench.samples_done, clocks, per_clock, msps, kRequiredRate, margin, options.min_margin);
  expect(bench.blocks_done >= 32, "at least 32 blocks counted, %d", bench.blocks_done);
  expect(margin >= options.min_margin, "throughput margin %.3f below %.3f", margin, options.min_margin);
  return 0;
}

// Four channels whose contexts stand 20 symbols before the timing search, so
// their blocks run differential closes, and their deferred loop errors cross
// two block boundaries
int search() {
  Bench bench;
  constexpr int kChannels = 4;
  constexpr int kBlocks = 3;
  bench.setup(kChannels);
  const double rates[kChannels] = {1.5e6, 0.5e6, 1.0e6, 1.5e6};
  for (int c = 0; c < kChannels; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    set_carrier(ch, rates[c], 500.0 * c, 14.0, 5000.0, 0.3 * c, kBlocks);
    MultihCorrelativeState st = MultihCorrelativeState::acquisition();
    st.lock_count = 512 * (1 + ((ch.loop >> 30) & 3)) - 20;
    st.amplitude = 5000;
    ch.context = st.pack();
    ch.context_valid = true;
    make_samples(ch, 256 * kBlocks, 300 + static_cast<std::uint64_t>(c));
  }
  bench.reset_engine(4);
  bench.random_ready = true;
  run_in_turn(bench, kChannels, 1000000, 0x2000000ull, 800ull);
  expect(bench.differential_blocks >= kChannels, "blocks with differential closes %ld", bench.differential_blocks);
  return 0;
}

// Clean carriers from the acquisition state through the hand-over into
// lock, so the deferred error and the rest of word 112 cross the change of
// trellis and go on through blocks in lock. The slow form runs 0.5 and
// 1.0 Mb/s carriers for 40 blocks on samples of their own, on which some
// lock wrongly first and restart after closes of poor quality.
int acquire(bool slow) {
  Bench bench;
  constexpr int kChannels = 4;
  const int kBlocks = slow ? 40 : 20;
  bench.setup(kChannels);
  const double fast_rates[kChannels] = {1.5e6, 1.0e6, 1.5e6, 1.0e6};
  const double slow_rates[kChannels] = {0.5e6, 1.0e6, 0.5e6, 1.0e6};
  const double* rates = slow ? slow_rates : fast_rates;
  const double fast_offsets[kChannels] = {-4.4e3, 2.3e3, 8.9e3, -10.0e3};
  const double slow_offsets[kChannels] = {8.9e3, 2.3e3, -4.4e3, -10.0e3};
  const double* offsets = slow ? slow_offsets : fast_offsets;
  for (int c = 0; c < kChannels; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    set_carrier(ch, rates[c], offsets[c], 100.0, 3000.0, 0.27 * c, kBlocks);
    make_samples(ch, 256 * kBlocks, (slow ? 516 : 500) + static_cast<std::uint64_t>(c));
  }
  bench.reset_engine(4);
  bench.random_ready = true;
  run_in_turn(bench, kChannels, 4000000, 0x2000000ull, 800ull);
  expect(bench.differential_blocks >= kChannels, "blocks with differential closes %ld", bench.differential_blocks);
  expect(bench.tracking_blocks >= kChannels, "blocks started in lock after the hand-over %ld", bench.tracking_blocks);
  if (slow) expect(bench.poor_restarts >= 1, "restarts after closes of poor quality %ld", bench.poor_restarts);
  return 0;
}

// Eight channels on the four slots in random order, so a start's context
// almost always differs from the one its slot last stored. Six channels
// track and two stand in the timing search. After a first full block each,
// half the blocks are one to three samples long and mostly close no symbol,
// so their store must give back the loaded trellis words and correlations
// of the other channel's context.
// Clean carriers at 1.5 Mb/s started in lock at random timings, most of
// which lock wrongly and restart after closes of poor quality, on eight
// channels back to back, so that some restarting closes enter as the last
// step of their slot ends
int restart() {
  Bench bench;
  std::mt19937& random = bench.generator;
  constexpr int kChannels = 8;
  constexpr int kBlocks = 8;
  bench.setup(kChannels);
  for (int c = 0; c < kChannels; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    const double offset = (static_cast<double>(random() % 2001) - 1000.0) * 2.0;
    const double amplitude = 4000.0 + (random() % 4000);
    set_carrier(ch, 1.5e6, offset, 100.0, amplitude, (random() % 1000) / 1000.0, kBlocks);
    ch.context = locked_context(static_cast<std::uint32_t>(random()));
    ch.context_valid = true;
    make_samples(ch, 256 * kBlocks, options.seed * 1000u + 700u + static_cast<std::uint64_t>(c));
  }
  bench.reset_engine(4);
  bench.random_ready = false;
  bench.load_gaps = false;
  bench.load_latency_min = 20;
  bench.load_latency_max = 300;
  run_in_turn(bench, kChannels, 4000000, 0x5000000ull, 820ull);
  std::printf("restarts with the last vote owed %ld, close samples held for an undecided restart %ld\n",
              bench.owed_restarts, bench.held_restarts);
  expect(bench.poor_restarts >= 1, "restarts after closes of poor quality %ld", bench.poor_restarts);
  expect(bench.owed_restarts >= 1, "restarts with the last vote owed %ld", bench.owed_restarts);
  return 0;
}

// Clean carriers whose bit clock is off, three from the acquisition state
// into lock, so the timing integrator charges in the main trellis on the
// codes of the wide stretch. The fourth starts in lock with its integrator at
// the clean limit (rate / 512, about 1,950 ppm) and its carrier 2,000 ppm
// off, so the integrator is held at the limit until the lock is dropped and
// clears it. The fifth starts in lock judged noisy with its integrator at the
// clean limit, which the noisy limit (rate / 4,096) cuts at its first close.
int ppm() {
  Bench bench;
  constexpr int kChannels = 5;
  constexpr int kBlocks = 30;
  bench.setup(kChannels);
  const double rates[kChannels] = {1.5e6, 0.5e6, 1.0e6, 1.5e6, 1.0e6};
  const double errors[kChannels] = {1000.0, -800.0, 600.0, 2000.0, 300.0};
  const double offsets[kChannels] = {-4.4e3, 8.9e3, 2.3e3, -10.0e3, 4.0e3};
  for (int c = 0; c < kChannels; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    set_carrier(ch, rates[c], offsets[c], 100.0, 3000.0, 0.31 * c, kBlocks);
    ch.bit_clock_ppm = errors[c];
    if (c >= 3) {
      MultihCorrelativeState start = MultihCorrelativeState::unpack(locked_context(0x40000000u));
      start.timing_integral = ch.rate >> 9;
      start.noise = c == 4 ? 1 : 0;
      ch.context = start.pack();
      ch.context_valid = true;
    }
    make_samples(ch, 256 * kBlocks, 800 + static_cast<std::uint64_t>(c));
  }
  bench.reset_engine(4);
  bench.random_ready = true;
  run_in_turn(bench, kChannels, 6000000, 0x2000000ull, 800ull);
  std::printf("blocks with the timing integrator at its limit %ld\n", bench.limited_blocks);
  expect(bench.tracking_blocks >= 30, "blocks started in lock %ld", bench.tracking_blocks);
  expect(bench.limited_blocks >= 2, "blocks with the timing integrator at its limit %ld", bench.limited_blocks);
  expect(bench.losses >= 1, "losses of lock %ld", bench.losses);
  return 0;
}

// Clean 1.5 Mb/s carriers from the acquisition state with bit-clock errors
// of 700 to 1,000 ppm, six channels on the four slots, so that some fail the
// check of the landing and run the refinement, and some of those are stored
// and loaded within it
int refine() {
  Bench bench;
  constexpr int kChannels = 6;
  constexpr int kBlocks = 20;
  bench.setup(kChannels);
  const double errors[kChannels] = {-840.0, 1000.0, -960.0, 748.0, -748.0, 900.0};
  const double offsets[kChannels] = {1089.0, 2.3e3, -4.4e3, 8.9e3, -1.0e3, 5.0e3};
  for (int c = 0; c < kChannels; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    set_carrier(ch, 1.5e6, offsets[c], 100.0, 3000.0, 0.17 * c, kBlocks);
    ch.bit_clock_ppm = errors[c];
    make_samples(ch, 256 * kBlocks, 900 + static_cast<std::uint64_t>(c));
  }
  bench.reset_engine(4);
  bench.random_ready = true;
  run_in_turn(bench, kChannels, 8000000, 0x2000000ull, 800ull);
  std::printf("blocks ending in the refinement %ld, loaded in it %ld\n", bench.refine_ends, bench.refine_starts);
  expect(bench.refine_ends >= 2, "blocks ending in the refinement %ld", bench.refine_ends);
  expect(bench.refine_starts >= 2, "blocks loaded in the refinement %ld", bench.refine_starts);
  expect(bench.tracking_blocks >= kChannels, "blocks started in lock after the hand-over %ld", bench.tracking_blocks);
  return 0;
}

int swap() {
  Bench bench;
  std::mt19937& random = bench.generator;
  constexpr int kChannels = 8;
  constexpr int kBlocks = 8;
  bench.setup(kChannels);
  const double rates[kChannels] = {1.5e6, 1.0e6, 0.5e6, 1.5e6, 1.2e6, 1.5e6, 1.5e6, 1.0e6};
  for (int c = 0; c < kChannels; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    const double offset = (static_cast<double>(random() % 2001) - 1000.0) * 0.3;
    const double amplitude = 3000.0 + (random() % 6000);
    set_carrier(ch, rates[c], offset, 14.0, amplitude, (random() % 1000) / 1000.0, kBlocks);
    if (c < 6) {
      ch.context = locked_context(static_cast<std::uint32_t>(random()));
    } else {
      MultihCorrelativeState st = MultihCorrelativeState::acquisition();
      st.lock_count = 512 * (1 + ((ch.loop >> 30) & 3)) - 20;
      st.amplitude = 5000;
      ch.context = st.pack();
    }
    ch.context_valid = true;
    make_samples(ch, 256 * kBlocks, 700 + static_cast<std::uint64_t>(c));
  }
  bench.reset_engine(4);
  bench.random_ready = true;
  bench.load_latency_min = 0;
  bench.load_latency_max = 100;

  Vmultih_correlative_engine* top = bench.top();
  while (bench.blocks_done < kChannels * kBlocks) {
    cycle++;
    if (cycle > 2000000) fail("time-out: %d blocks finished", bench.blocks_done);
    const unsigned free = bench.free_slots();
    if (free && bench.may_dispatch() && random() % 3 == 0) {
      std::vector<int> ready;
      for (int c = 0; c < kChannels; c++) {
        const Channel& ch = bench.channels[static_cast<std::size_t>(c)];
        if (!ch.busy && ch.dispatched < ch.planned) ready.push_back(c);
      }
      if (!ready.empty()) {
        const int c = ready[random() % ready.size()];
        std::vector<int> slots;
        for (int slot = 0; slot < kSlots; slot++) {
          if ((free >> slot) & 1) slots.push_back(slot);
        }
        Channel& ch = bench.channels[static_cast<std::size_t>(c)];
        MultihDescriptor d;
        d.ctx_valid = true;
        d.first = ch.dispatched == 0;
        d.length = ch.dispatched > 0 && random() % 2 ? 1 + random() % 3 : 256;
        d.time = 0x3000000ull + 800ull * ch.position + static_cast<std::uint64_t>(c);
        d.rate = ch.rate;
        d.loop = ch.loop;
        bench.dispatch(c, slots[random() % slots.size()], d);
      }
    }
    bench.step_clock(false);
  }
  (void)top;
  bench.report();
  expect(bench.differing_starts >= 32, "starts whose context differs from the slot's last one: %ld",
         bench.differing_starts);
  expect(bench.carried_main >= 4 && bench.carried_differential >= 2,
         "blocks without a close that store another channel's main words %ld, differential words %ld",
         bench.carried_main, bench.carried_differential);
  return 0;
}

// Four channels that start on noise alone, with their carriers arriving 0.3
// to 1.2 ms later, so each acquisition starts over at the arrival, with the
// floor and the frequency reset, and runs on into lock. Odd seeds take the
// first set of arrival times and even seeds the second, and each pair of
// seeds its own samples. The carriers of seeds 1 to 4 are 30 dB above the
// noise and restart by their envelope, those of later seeds 14 dB, which
// restart by their spread and take the noisy schedule, so they run longer.
int arrival() {
  Bench bench;
  constexpr int kChannels = 4;
  const int kBlocks = options.seed <= 4 ? 32 : 56;
  bench.setup(kChannels);
  const double rates[kChannels] = {1.5e6, 1.0e6, 0.5e6, 1.5e6};
  const double offsets[kChannels] = {8.9e3, -4.4e3, 2.3e3, -10.0e3};
  const double lead_sets[2][kChannels] = {{1.2e-3, 0.3e-3, 0.6e-3, 0.9e-3}, {0.5e-3, 0.8e-3, 1.0e-3, 0.4e-3}};
  const double* leads = lead_sets[(options.seed + 1) % 2];
  const std::uint64_t sample_seed = 700 + 10 * static_cast<std::uint64_t>((options.seed - 1) / 2);
  for (int c = 0; c < kChannels; c++) {
    Channel& ch = bench.channels[static_cast<std::size_t>(c)];
    set_carrier(ch, rates[c], offsets[c], options.seed <= 4 ? 30.0 : 14.0, 3000.0, 0.31 * c, kBlocks);
    ch.fade = {{leads[c], -300.0}, {leads[c] + 1e-6, 0.0}};
    make_samples(ch, 256 * kBlocks, sample_seed + static_cast<std::uint64_t>(c));
  }
  bench.reset_engine(4);
  bench.random_ready = true;
  run_in_turn(bench, kChannels, 6000000, 0x2000000ull, 800ull);
  expect(bench.restarts >= kChannels, "acquisitions started over at an arrival %ld", bench.restarts);
  expect(bench.differential_blocks >= kChannels, "blocks with differential closes %ld", bench.differential_blocks);
  expect(bench.tracking_blocks >= kChannels, "blocks started in lock after the hand-over %ld", bench.tracking_blocks);
  return 0;
}

void usage() {
  std::printf("usage: tb_engine [--case directed|stress|throughput|search|acquire|acquire-slow|restart|swap|arrival|ppm|refine] [--seed N]\n"
              "                 [--ready PERCENT] [--min-margin X] [--blocks N] [--timeout CLOCKS] [--flip-record-word N]\n"
              "                 [--flip-load-word N] [--flip-differential] [--late-load CLOCKS]\n"
              "                 [--keep-going] [--trace FILE]\n");
  std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
  for (int k = 1; k < argc; k++) {
    const std::string arg = argv[k];
    if (arg == "--keep-going") {
      options.keep_going = true;
      continue;
    }
    if (arg == "--flip-differential") {
      options.flip_differential = true;
      continue;
    }
    if (k + 1 >= argc) usage();
    const char* value = argv[++k];
    char* end = nullptr;
    if (arg == "--case") {
      options.scenario = value;
      continue;
    }
    if (arg == "--trace") {
      options.trace = value;
      continue;
    }
    const double number = std::strtod(value, &end);
    if (*end != '\0') usage();
    if (arg == "--seed") options.seed = static_cast<unsigned>(number);
    else if (arg == "--ready") options.ready = static_cast<int>(number);
    else if (arg == "--min-margin") options.min_margin = number;
    else if (arg == "--blocks") options.throughput_blocks = static_cast<int>(number);
    else if (arg == "--timeout") options.block_timeout = static_cast<long>(number);
    else if (arg == "--flip-record-word") options.flip_word = static_cast<long>(number);
    else if (arg == "--late-load") options.late_load = static_cast<long>(number);
    else if (arg == "--flip-load-word") options.flip_load_word = static_cast<long>(number);
    else usage();
  }
  if (options.ready < 1 || options.ready > 100) usage();
  if (!options.trace.empty()) {
    trace_file = std::fopen(options.trace.c_str(), "w");
    if (!trace_file) {
      std::printf("FAIL cannot write %s\n", options.trace.c_str());
      return 1;
    }
  }

  if (options.scenario == "directed") directed();
  else if (options.scenario == "stress") stress();
  else if (options.scenario == "throughput") throughput();
  else if (options.scenario == "search") search();
  else if (options.scenario == "acquire") acquire(false);
  else if (options.scenario == "acquire-slow") acquire(true);
  else if (options.scenario == "restart") restart();
  else if (options.scenario == "swap") swap();
  else if (options.scenario == "arrival") arrival();
  else if (options.scenario == "ppm") ppm();
  else if (options.scenario == "refine") refine();
  else usage();
  std::printf("%s seed %u: %ld passed, %ld failed\n", options.scenario.c_str(), options.seed, passed, failed);
  return failed == 0 ? 0 : 1;
}
