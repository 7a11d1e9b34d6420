// SOQPSK engine testbench: RTL against the model, block by block
#include "Vsoqpsk_engine.h"
#include "verilated.h"

#include "tlmrx/modulators.hpp"
#include "tlmrx/soqpsk.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <random>
#include <vector>

using namespace tlmrx;

namespace {

constexpr int kChannels = 7;
constexpr double kSampleRate = 3.125e6;

// Noise-free channel whose bits are checked against the transmitted data
constexpr int kExactChannel = 6;

int passed = 0;
int failed = 0;

void check(bool condition, const char* what, long a = 0, long b = 0) {
  if (condition) {
    passed++;
  } else {
    failed++;
    if (failed < 40) std::printf("FAIL %s (%ld, %ld)\n", what, a, b);
  }
}

struct ChannelPlan {
  double bit_rate;
  double offset;
  double ebn0;          // above 90 dB for no noise
  std::uint32_t loop;
  double amplitude;
  double doppler;
  double phase;
  int blocks;
};

std::uint32_t loop_word(unsigned pp, unsigned pi, unsigned tp, unsigned ti, unsigned f) {
  return pp | pi << 5 | tp << 10 | ti << 15 | f << 20;
}

// One block in flight per channel
struct Flight {
  bool active = false;
  SoqpskDescriptor desc;
  SoqpskContext context_in{};
  std::vector<std::uint64_t> words;
  std::vector<std::uint64_t> record;
  SoqpskContext context_out{};
  int slot = -1;
  bool waiting_load = false;
  bool record_done = false;
  bool store_done = false;
  bool store_dropped = false;
  bool wrap_gap = false;
  int block = 0;
};

struct Load {
  int slot;
  int channel;
  int sent = 0;
};

void set_desc(Vsoqpsk_engine* top, const SoqpskDescriptor& d) {
  // flush chan start length time ctx_valid gap late first rate loop, MSB first, 140 bits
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

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto* top = new Vsoqpsk_engine;
  std::mt19937 random(12345);

  // Stimulus: one burst per channel, cut into blocks. Channel 6 sits at
  // 424 LSB, where the amplitude estimate lies between about 965 and 1,050.
  const ChannelPlan plans[kChannels] = {
      {1.5e6, 20e3, 12.0, loop_word(18, 10, 19, 10, 9), 3000.0, 20e3, 0.0, 16},
      {0.5e6, -30e3, 12.0, loop_word(18, 8, 19, 8, 8), 4000.0, 20e3, 0.3, 16},
      {1.0e6, 5e3, 10.0, loop_word(18, 9, 19, 9, 9), 5000.0, 20e3, 0.6, 16},
      {1.5e6, -10e3, 15.0, loop_word(18, 10, 19, 10, 9), 6000.0, 20e3, 0.9, 16},
      {0.75e6, 0.0, 9.0, loop_word(17, 8, 19, 9, 8), 7000.0, 20e3, 1.2, 16},
      {1.2e6, 40e3, 12.0, loop_word(18, 10, 19, 10, 9), 8000.0, 20e3, 1.5, 16},
      {1.5e6, 0.0, 99.0, 0x00A54D72, 424.0, 0.0, 0.0, 48}};
  int total_blocks = 0;
  for (const auto& p : plans) total_blocks += p.blocks;

  std::vector<std::vector<std::uint64_t>> samples(kChannels);
  std::vector<std::vector<uint8_t>> sent(kChannels);
  for (int c = 0; c < kChannels; c++) {
    const auto& p = plans[c];
    std::mt19937_64 generator(100 + c);
    std::vector<uint8_t>& bits = sent[c];
    bits.resize(static_cast<std::size_t>(p.bit_rate * 256 * p.blocks / kSampleRate) + 64);
    for (auto& b : bits) b = generator() & 1;
    Impairments imp;
    imp.amplitude = p.amplitude;
    imp.carrier_offset = p.offset;
    imp.doppler_rate = p.doppler;
    imp.carrier_phase = p.phase;
    imp.timing_offset = -2.0 / p.bit_rate;
    Modulator modulator(Waveform::SoqpskTg, p.bit_rate, bits, imp, kSampleRate);
    const double sigma = std::sqrt(imp.amplitude * imp.amplitude * kSampleRate / p.bit_rate /
                                   std::pow(10.0, p.ebn0 / 10.0) / 2.0);
    std::normal_distribution<double> noise(0.0, sigma);
    for (int n = 0; n < 256 * p.blocks; n++) {
      const auto x = modulator.step();
      const auto clamp = [](double v) { return std::max(-32768L, std::min(32767L, std::lround(v))); };
      // Channel 5 starts with three blocks of zero input and three of noise
      // alone, and channel 3 ends with four blocks of noise alone
      const double keep = ((c == 5 && n < 1536) || (c == 3 && n >= 3072)) ? 0.0 : 1.0;
      const double spread = ((c == 5 && n < 768) || p.ebn0 > 90.0) ? 0.0 : 1.0;
      const long i = clamp(keep * x.real() + spread * noise(generator));
      const long q = clamp(keep * x.imag() + spread * noise(generator));
      samples[c].push_back((static_cast<std::uint64_t>(i) & 0xFFFF) << 20 |
                           (static_cast<std::uint64_t>(q) & 0xFFFF) << 4 | (n % 97 == 5 ? 4u : 0u));
    }
  }

  // Channel buffers, context store and block bookkeeping
  std::vector<std::array<std::uint64_t, 512>> buffer(kChannels);
  std::vector<SoqpskContext> store(kChannels);
  std::vector<bool> store_valid(kChannels, false);
  std::vector<int> next_block(kChannels, 0);
  std::vector<int> sample_position(kChannels, 0);
  std::vector<Flight> flight(kChannels);
  std::deque<Load> loads;
  std::map<int, int> slot_channel;

  auto run_model = [&](Flight& f) {
    SoqpskDemodulator model;
    model.run_block(f.desc, f.words, f.context_in, f.context_out, f.record);
  };

  int dispatches = 0;
  int blocks_done = 0;
  bool cancel_planned = false;
  bool cancel_now = false;
  int flush_records = 0;
  int locked_records = 0, unlocked_records = 0;
  int restarts = 0, gaps = 0, flushes = 0, cancels = 0, dropped_stores = 0, dropped_loads = 0;
  int single_gaps = 0, wrap_gaps = 0;
  bool fade_locked = false, fade_unlocked = false;
  std::vector<std::uint64_t> out_words;
  std::vector<uint8_t> exact_bits;
  std::vector<long> exact_first;
  std::vector<bool> exact_locked;
  int store_channel = -1;
  int store_words = 0;

  // rd_data two clocks after rd_en
  std::uint64_t read_pipe[2] = {0, 0};
  bool read_pipe_valid[2] = {false, false};

  top->rst = 1;
  top->clk = 0;
  for (int k = 0; k < 8; k++) {
    top->clk = 1; top->eval(); top->clk = 0; top->eval();
  }
  top->rst = 0;

  long cycle = 0;
  long reads = 0;
  bool reset_done = false;
  int lost_blocks = 0;
  bool dispatch_after_reset = false;
  long reset_end = -1;
  while (blocks_done < total_blocks && cycle < 3000000) {
    cycle++;

    // Engine reset in mid-traffic: blocks in flight are lost, contexts become invalid
    if (!reset_done && dispatches >= 45) {
      int running = 0;
      for (int c = 0; c < kChannels; c++) running += flight[c].active;
      if (running >= 3) {
        reset_done = true;
        top->rst = 1;
        top->disp_valid = 0;
        top->ld_valid = 0;
        top->ctx_cancel = 0;
        for (int k = 0; k < 5; k++) {
          top->eval();
          check(top->slot_free == 0 && !top->st_valid && !top->out_valid, "no port ready during reset");
          top->clk = 1; top->eval(); top->clk = 0; top->eval();
          check(!top->rd_en && !top->st_valid && !top->out_valid, "no output during reset");
          cycle++;
        }
        top->rst = 0;
        top->eval();
        reset_end = cycle;
        for (int c = 0; c < kChannels; c++) {
          if (flight[c].active) {
            flight[c].active = false;
            lost_blocks++;
            blocks_done++;
          }
          store_valid[c] = false;
        }
        loads.clear();
        out_words.clear();
        store_words = 0;
        read_pipe_valid[0] = read_pipe_valid[1] = false;
        dispatch_after_reset = true;
      }
    }

    // Inputs for this clock
    top->disp_valid = 0;
    top->ld_valid = 0;
    top->ld_last = 0;
    top->ctx_cancel = 0;
    top->st_ready = (random() % 10) < 7;
    top->out_ready = (random() % 10) < 7;

    // Dispatch
    for (int c0 = 0; c0 < kChannels && !top->disp_valid; c0++) {
      const int c = static_cast<int>((cycle / 7 + c0) % kChannels);
      if (flight[c].active || next_block[c] >= plans[c].blocks) continue;
      // The exact channel starts after the reset and both cancels, so it runs
      // from acquisition to its end without a restart
      if (c == kExactChannel && !(reset_done && cancels == 2)) continue;
      int slot = -1;
      for (int s = 0; s < 4; s++) {
        if ((top->slot_free >> s) & 1) { slot = s; break; }
      }
      if (slot < 0 || (!dispatch_after_reset && (random() % 4) != 0)) break;
      // First dispatch lands in the first clock after the reset ends
      if (dispatch_after_reset) {
        check(slot == 0, "all slots free after reset", slot, 0);
        check(cycle == reset_end, "dispatch in the first clock after reset", cycle, reset_end);
      }
      dispatch_after_reset = false;

      Flight& f = flight[c];
      f = Flight();
      f.active = true;
      f.slot = slot;
      f.block = next_block[c];
      SoqpskDescriptor& d = f.desc;
      d.chan = static_cast<std::uint32_t>(c);
      // Short blocks: a first block of 100, a single sample and an odd length
      d.length = 256;
      if (c == 1 && f.block == 0) d.length = 100;
      if (c == 4 && f.block == 2) d.length = 1;
      if (c == 0 && f.block == 5) d.length = 37;
      d.start = static_cast<std::uint32_t>(sample_position[c] % 512);
      d.time = 0x123456789ull + 800ull * static_cast<std::uint64_t>(sample_position[c]) + static_cast<std::uint64_t>(c);
      d.ctx_valid = store_valid[c];
      d.gap = (c == 2 && f.block == 4);
      // Gap blocks of a single sample, in some of which the timing NCO wraps
      // without a symbol event, so the flush releases every bit
      if (c == 0 && (f.block == 8 || f.block == 10 || f.block == 12)) {
        d.length = 1;
        d.gap = true;
      }
      d.late = (c == 5 && f.block == 3);
      // Last block before a waveform change, then a fresh start as the scheduler gives it
      d.flush = (c == 1 && f.block == 3);
      if (c == 1 && f.block == 4) d.ctx_valid = false;
      d.first = (f.block == 0);
      d.rate = static_cast<std::uint32_t>(std::llround(plans[c].bit_rate / kSampleRate * 4294967296.0));
      d.loop = plans[c].loop;
      // Restart from acquisition on one block
      if (c == 3 && f.block == 6) { d.ctx_valid = false; restarts++; }
      if (d.gap && d.length > 1) gaps++;
      if (d.flush) flushes++;
      for (std::uint32_t n = 0; n < d.length; n++) {
        const std::uint64_t w = samples[c][static_cast<std::size_t>(sample_position[c]) + n];
        buffer[c][(d.start + n) % 512] = w;
        f.words.push_back(w);
      }
      sample_position[c] += static_cast<int>(d.length);
      next_block[c]++;
      f.context_in = store[c];
      f.waiting_load = d.ctx_valid;
      run_model(f);
      // Channel 3 is locked before its carrier goes and unlocked at the end
      if (c == 3 && f.block == 11) fade_locked = (f.context_out[14] >> 4) & 1;
      if (c == 3 && f.block == 15) fade_unlocked = !((f.context_out[14] >> 4) & 1);
      if (d.gap && d.length == 1) {
        single_gaps++;
        f.wrap_gap = d.ctx_valid && !(f.context_in[14] & 1) && (f.context_out[14] & 1);
      }

      top->disp_valid = 1;
      top->disp_slot = static_cast<unsigned>(slot);
      set_desc(top, d);
      slot_channel[slot] = c;
      if (d.ctx_valid) loads.push_back({slot, c, 0});
      dispatches++;
      if (dispatches == 25) cancel_planned = true;
    }

    // Context loads, one word per clock with gaps
    if (!loads.empty() && (random() % 3) != 0) {
      Load& l = loads.front();
      if (cancel_planned && l.sent == 12) {
        cancel_now = true;
      } else {
        top->ld_valid = 1;
        top->ld_slot = static_cast<unsigned>(l.slot);
        top->ld_addr = static_cast<unsigned>(l.sent);
        const std::uint64_t w = store[l.channel][static_cast<std::size_t>(l.sent)];
        top->ld_data = w;
        top->ld_last = (l.sent == kSoqpskContextWords - 1);
        l.sent++;
        if (top->ld_last) {
          flight[l.channel].waiting_load = false;
          loads.pop_front();
        }
      }
    }

    // A second reset lands in the middle of a context store
    top->eval();
    if (cancels == 1 && dispatches >= 40 && top->st_valid && store_words >= 3) cancel_now = true;

    // Context path reset: waiting slots start from acquisition, a store in flight is dropped
    if (cancel_now) {
      cancel_now = false;
      cancel_planned = false;
      cancels++;
      top->ctx_cancel = 1;
      for (auto& l : loads) {
        Flight& f = flight[l.channel];
        f.desc.ctx_valid = false;
        f.waiting_load = false;
        run_model(f);
        dropped_loads++;
      }
      loads.clear();
      for (int c = 0; c < kChannels; c++) store_valid[c] = false;
      top->eval();
      if (top->st_valid) {
        const int c = static_cast<int>(top->st_chan);
        flight[c].store_dropped = true;
        flight[c].store_done = true;
        dropped_stores++;
        store_channel = -1;
        store_words = 0;
      }
    }

    // Read port
    top->rd_data = read_pipe_valid[1] ? read_pipe[1] : 0;
    top->eval();

    // Sample the outputs before the edge
    const bool take_out = top->out_valid && top->out_ready;
    const std::uint64_t out_data = top->out_data;
    const bool out_last = top->out_last;
    const bool take_st = top->st_valid && top->st_ready && !top->ctx_cancel;
    const int st_chan = static_cast<int>(top->st_chan);
    const int st_addr = static_cast<int>(top->st_addr);
    const std::uint64_t st_data = top->st_data;
    const bool st_last = top->st_last;
    const bool rd_en = top->rd_en;
    const int rd_chan = static_cast<int>(top->rd_chan);
    const int rd_addr = static_cast<int>(top->rd_addr);

    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();

    read_pipe[1] = read_pipe[0];
    read_pipe_valid[1] = read_pipe_valid[0];
    read_pipe_valid[0] = rd_en;
    reads += rd_en ? 1 : 0;
    if (rd_en) {
      check(rd_chan < kChannels && flight[rd_chan].active, "read of an inactive channel", rd_chan, 0);
      read_pipe[0] = rd_chan < kChannels ? buffer[rd_chan][static_cast<std::size_t>(rd_addr)] : 0;
    }

    // Records
    if (take_out) {
      out_words.push_back(out_data);
      if (out_last) {
        const int c = static_cast<int>((out_words[0] >> 27) & 31);
        check(c < kChannels && flight[c].active && !flight[c].record_done, "record for a block in flight", c, 0);
        if (c < kChannels) {
          Flight& f = flight[c];
          check(out_words.size() == f.record.size(), "record length", static_cast<long>(out_words.size()),
                static_cast<long>(f.record.size()));
          for (std::size_t k = 0; k < std::min(out_words.size(), f.record.size()); k++) {
            check(out_words[k] == f.record[k], "record word", static_cast<long>(k), c);
            if (out_words[k] != f.record[k] && failed < 40) {
              std::printf("  chan %d block %d word %zu: rtl %09llx model %09llx\n", c, f.block, k,
                          static_cast<unsigned long long>(out_words[k]), static_cast<unsigned long long>(f.record[k]));
            }
          }
          f.record_done = true;
          if (c == kExactChannel) {
            const unsigned count = (out_words[0] >> 17) & 1023;
            exact_first.push_back(static_cast<long>(exact_bits.size()));
            exact_locked.push_back((out_words[0] >> 14) & 1);
            for (unsigned b = 0; b < count && 3 + b / 32 < out_words.size(); b++) {
              exact_bits.push_back((out_words[3 + b / 32] >> (31 - b % 32)) & 1);
            }
          }
          if (f.desc.flush) flush_records++;
          if (f.wrap_gap) wrap_gaps++;
          if ((out_words[0] >> 14) & 1) locked_records++;
          else                          unlocked_records++;
        }
        out_words.clear();
      }
    }

    // Stores
    if (take_st) {
      Flight& f = flight[st_chan];
      check(st_addr == store_words, "store word order", st_addr, store_words);
      check(st_data == f.context_out[static_cast<std::size_t>(st_addr)], "store word", st_addr, st_chan);
      if (st_data != f.context_out[static_cast<std::size_t>(st_addr)] && failed < 40) {
        std::printf("  chan %d block %d ctx word %d: rtl %09llx model %09llx\n", st_chan, f.block, st_addr,
                    static_cast<unsigned long long>(st_data),
                    static_cast<unsigned long long>(f.context_out[static_cast<std::size_t>(st_addr)]));
      }
      store_channel = st_chan;
      store_words++;
      if (st_last) {
        store[st_chan] = f.context_out;
        store_valid[st_chan] = true;
        f.store_done = true;
        store_words = 0;
        store_channel = -1;
      }
    }

    for (int c = 0; c < kChannels; c++) {
      Flight& f = flight[c];
      if (f.active && f.record_done && f.store_done) {
        f.active = false;
        blocks_done++;
      }
    }
  }

  check(blocks_done == total_blocks, "all blocks finished", blocks_done, total_blocks);
  check(restarts == 1 && gaps == 1 && cancels == 2, "restart, gap and cancel cases ran", restarts * 100 + gaps * 10 + cancels, 112);
  check(flushes == 1 && flush_records == 1, "flush block ran and its record was compared", flush_records, 1);
  check(single_gaps == 3 && wrap_gaps >= 1, "single-sample gap blocks ran, a record of one wrapping the timing NCO compared",
        single_gaps, wrap_gaps);
  check(locked_records > 0 && unlocked_records > 0, "records with the lock flag set and clear", locked_records,
        unlocked_records);
  check(fade_locked && fade_unlocked, "a locked channel loses its lock once its carrier goes", fade_locked,
        fade_unlocked);
  check(dropped_loads >= 1, "a waiting load was cancelled", dropped_loads, 1);
  check(dropped_stores == 1, "a store in progress was dropped", dropped_stores, 1);
  check(reset_done && lost_blocks >= 3 && !dispatch_after_reset, "reset in mid-traffic", lost_blocks, 3);

  // Exact channel: acquisition is the first of four locked records in a row,
  // and from 256 bits after it every decoded bit must equal the transmitted
  // bit at one offset
  int acquisition = -1;
  for (std::size_t b = 0; b + 3 < exact_locked.size() && acquisition < 0; b++) {
    if (exact_locked[b] && exact_locked[b + 1] && exact_locked[b + 2] && exact_locked[b + 3]) {
      acquisition = static_cast<int>(b);
    }
  }
  check(acquisition >= 0, "exact channel acquires", acquisition, 0);
  long exact_errors = -1, exact_checked = 0, first_error = -1;
  if (acquisition >= 0) {
    const auto& data = sent[kExactChannel];
    const long from = exact_first[static_cast<std::size_t>(acquisition)] + 256;
    for (long offset = -80; offset <= 80; offset++) {
      long errors = 0, bits = 0, first = -1;
      for (long k = from; k < static_cast<long>(exact_bits.size()); k++) {
        const long j = k + offset;
        if (j < 0 || j >= static_cast<long>(data.size())) continue;
        if (exact_bits[static_cast<std::size_t>(k)] != data[static_cast<std::size_t>(j)]) {
          if (first < 0) first = k - from + 256;
          errors++;
        }
        bits++;
      }
      if (exact_errors < 0 || errors < exact_errors) {
        exact_errors = errors;
        exact_checked = bits;
        first_error = first;
      }
    }
  }
  check(exact_errors == 0 && exact_checked > 4000, "exact channel: decoded bits equal the transmitted bits",
        exact_errors, exact_checked);
  std::printf("cycles %ld samples %ld blocks %d dispatches %d dropped loads %d dropped stores %d lost to reset %d\n",
              cycle, reads, blocks_done, dispatches, dropped_loads, dropped_stores, lost_blocks);
  std::printf("records with the lock flag set %d, clear %d\n", locked_records, unlocked_records);
  std::printf("single-sample gap blocks %d, records compared of %d wrapping the timing NCO without an event\n",
              single_gaps, wrap_gaps);
  std::printf("exact channel: acquisition at record %d, %ld bits checked, %ld errors, first %ld bits after acquisition\n",
              acquisition, exact_checked, exact_errors, first_error);
  std::printf("%d passed, %d failed\n", passed, failed);
  top->final();
  delete top;
  return failed == 0 ? 0 : 1;
}
