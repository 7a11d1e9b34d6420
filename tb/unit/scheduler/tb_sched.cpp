// Scheduler unit testbench: runs one scenario file against the buffers and
// scheduler with behavioural engines and context port, and compares every
// descriptor with the block model
#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cmath>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_sched.h"
#include "tlmrx/blocks.hpp"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using namespace tlmrx;

namespace {

constexpr uint64_t kDspPeriod = 10000;   // ps
constexpr uint64_t kEngPeriod = 13333;   // ps
constexpr uint64_t kRtcTick = 100000;    // ps
constexpr uint32_t kIndexDelayTicks = 28;
constexpr uint64_t kRtcStart = 1000000;     // ticks at time 0
// The top's RTC reaches the reader through reg_clk and a gray_sync, about
// 67 ns behind the RTC itself, and the bench drives rtc_eng one eng_clk
// before the reader takes it
constexpr uint64_t kRtcLagPs = 53333;
// ch_* of a frame's last sample is registered 2795 ns after the pin time of
// the frame's centre sample (ADC sample 64f - 307)
constexpr uint64_t kPinToChannelPs = 2795000;
// Descriptor time against that pin time, in ticks
constexpr double kPinEarly = -0.7;
constexpr double kPinLate = 0.7;

struct Descriptor {
  int chan;
  int engine;
  uint32_t start;
  uint32_t length;
  uint64_t time;
  bool flush, ctx_valid, gap, late, first;
  uint32_t rate, loop;
};

struct Expected {
  BlockDecision decision;
  bool optional_gap = false;   // a gap block that a restart from frame 0 may lose
};

class Bench {
 public:
  explicit Bench(const std::string& name) : name_(name) {
    top_ = std::make_unique<Vtb_sched>();
    top_->multih_present = 0;
    top_->load_latency = 20;
    top_->ack_latency = 30;
    top_->store_stalls = 0;
    top_->slow_chan = 0;
    top_->slow_cycles = 0;
    top_->finish_cycles = 16;
    top_->dsp_rst = 1;
    top_->eng_rst = 1;
    top_->adc_lost = 0;
  }

  int run(const std::string& path);

 private:
  // Clocks
  void edge();
  void dsp_edge();
  void eng_edge();
  void eng_cycles(int n) { uint64_t target = eng_count_ + n; while (eng_count_ < target) edge(); }
  void run_until(uint64_t ps) { while (now_ < ps) edge(); }

  // Stimulus
  void drive_sample();

  // Register bus
  bool reg_access(bool write, uint16_t addr, uint32_t data, uint32_t* read_value, bool expect_error = false);
  void write_reg(uint16_t addr, uint32_t data) { reg_access(true, addr, data, nullptr); }
  uint32_t read_reg(uint16_t addr) { uint32_t v = 0; reg_access(false, addr, 0, &v); return v; }

  // Scenario steps
  void set_channels(const std::string& list, std::vector<int>& chans);
  void clock_loss(double off_us, int qualify_cycles);
  void dsp_reset();
  void dsp_reset_then_loss(double off_us);
  uint64_t wait_restart_hold();
  void eng_reset();
  void stress(int events, unsigned seed);
  void run_frames(uint64_t frames);

  // Checks
  void observe();
  void on_descriptor(const Descriptor& d);
  void fail(const char* fmt, ...);
  void check(bool condition, const std::string& what);
  uint32_t counter(const std::string& name);

  std::string name_;
  std::unique_ptr<Vtb_sched> top_;
  uint64_t now_ = 0;
  uint64_t next_dsp_ = kDspPeriod;
  uint64_t next_eng_ = kEngPeriod;
  uint64_t eng_count_ = 0;
  bool dsp_running_ = true;

  // Stream
  bool streaming_ = false;
  uint64_t frame_base_ = 0;
  uint64_t sample_ = 0;
  // The model follows the reader's count, stops and restarts
  bool was_running_ = false;
  uint64_t model_count_ = 0;
  uint64_t frames_stepped_ = 0;   // across restarts, for run lengths
  // RTC when the reader counted each frame of the current epoch
  std::map<uint64_t, uint64_t> count_rtc_;
  // Times at which the stimulus presented each frame number
  std::map<uint64_t, std::vector<uint64_t>> presented_;
  uint64_t epoch_ = 0;

  // Model
  BlockSegmenter segmenter_;
  BlockSchedule schedule_;
  struct ModelBlock {
    Block block;
    uint64_t time = 0;         // expected descriptor time, 0 if unknown
    bool droppable = false;    // its epoch ended in a restart from frame 0
  };
  std::deque<ModelBlock> model_blocks_[kBlockChannels];
  void add_model_block(const Block& b);
  std::deque<Expected> expected_[kBlockChannels];
  std::deque<std::pair<uint32_t, uint32_t>> in_flight_[kBlockChannels];   // first frame, length
  int cancel_grace_[kBlockChannels] = {};
  bool since_mark_[kBlockChannels] = {};
  uint32_t mark_cycles_ = 0, mark_even_ = 0, mark_odd_ = 0;

  // Register shadow
  ChannelSettings written_[kBlockChannels];

  // Results
  int checks_passed_ = 0;
  int checks_failed_ = 0;
  int errors_reported_ = 0;
  uint64_t descriptors_ = 0;
  uint64_t compared_ = 0;
  uint64_t engine_blocks_ = 0;
  uint64_t lost_old_ = 0;
  uint64_t late_seen_ = 0;
  uint64_t overwritten_ = 0;
  uint64_t dropped_seen_ = 0;
  uint64_t untimed_ = 0;
  uint64_t cancels_seen_ = 0;
  uint64_t cancels_at_arm_ = 0;
  uint64_t flushes_ = 0;
  uint64_t gap_blocks_ = 0;
  uint64_t full_gap_blocks_ = 0;
  uint64_t closed_issues_ = 0;
  double pin_error_min_ = 1e9, pin_error_max_ = -1e9;
  // Write side's count when dsp_rst rose, checked against the reader's stop
  int64_t reset_frames_done_ = -1;
  uint64_t stops_checked_ = 0;
  uint64_t last_stop_ = 0;
  bool tolerate_late_ = false;
  bool tolerate_overwrite_ = false;
  // Longest dsp_rst, rise to release, and the longest restart hold after a
  // loss's own release was due
  uint64_t reset_ps_max_ = 0;
  uint64_t loss_hold_ps_max_ = 0;
  // Rate and loop of each channel's last descriptor, which a flush block keeps
  uint32_t last_rate_[kBlockChannels] = {};
  uint32_t last_loop_[kBlockChannels] = {};
  bool have_last_[kBlockChannels] = {};
  uint64_t flush_setting_errors_ = 0;
  uint64_t last_time_[kBlockChannels] = {};
  uint64_t last_start_[kBlockChannels] = {};
  bool have_time_[kBlockChannels] = {};

  // Triggers
  int reset_on_store_ = -1;
  int reset_on_load_ = -1;
  int reset_on_issue_ = 0;
  uint64_t last_issue_reset_ = 0;
  // The scheduler's issue pick is two clocks old, so its descriptor's turn
  // comes one clock after the copy is reported done, and the reset waits for it
  static constexpr int kIssueResetDelay = 1;
  int issue_reset_wait_ = 0;
  bool reset_on_waiting_ = false;
  int waiting_clocks_ = 0;
  int since_store_begin_ = 1000;
  bool c125_pulse_ = false;
};

void Bench::fail(const char* fmt, ...) {
  char text[512];
  va_list args;
  va_start(args, fmt);
  vsnprintf(text, sizeof text, fmt, args);
  va_end(args);
  if (errors_reported_ < 40) std::printf("%s: FAIL at %.3f us: %s\n", name_.c_str(), now_ / 1e6, text);
  errors_reported_++;
}

void Bench::check(bool condition, const std::string& what) {
  if (condition) {
    checks_passed_++;
  } else {
    checks_failed_++;
    std::printf("%s: FAIL %s\n", name_.c_str(), what.c_str());
  }
}

void Bench::edge() {
  bool dsp = dsp_running_ && next_dsp_ <= next_eng_;
  if (dsp) {
    now_ = next_dsp_;
    next_dsp_ += kDspPeriod;
    dsp_edge();
  } else {
    now_ = next_eng_;
    next_eng_ += kEngPeriod;
    if (!dsp_running_ && next_dsp_ < now_) next_dsp_ = now_;
    eng_edge();
  }
}

void Bench::drive_sample() {
  if (top_->dsp_rst || !streaming_) {
    top_->ch_valid = 0;
    return;
  }
  uint64_t frame = frame_base_ + sample_ / 32;
  int chan = static_cast<int>(sample_ % 32);
  if (chan == 0) presented_[frame].push_back(now_);
  top_->ch_valid = 1;
  top_->ch_first = chan == 0;
  top_->ch_chan = chan;
  top_->ch_i = static_cast<uint16_t>(frame);
  top_->ch_q = static_cast<uint16_t>((chan << 11) | ((frame >> 16) & 0x7FF));
  top_->ch_or = 0;
  top_->ch_ovf = 0;
  top_->ch_frame = static_cast<uint32_t>(frame);
  sample_++;
}

void Bench::dsp_edge() {
  top_->dsp_clk = 0;
  top_->eval();
  top_->dsp_clk = 1;
  top_->eval();
  drive_sample();
}

void Bench::run_frames(uint64_t frames) {
  uint64_t target = frames_stepped_ + frames;
  uint64_t limit = now_ + frames * 3 * 32 * kDspPeriod + 5000000000ull;
  while (frames_stepped_ < target && now_ < limit) edge();
  if (frames_stepped_ < target)
    fail("stream did not advance %" PRIu64 " frames (model at %" PRIu64 ", reader at %u)", frames, model_count_,
         top_->reader_count);
}

void Bench::eng_edge() {
  top_->eng_clk = 0;
  top_->eval();
  top_->eng_clk = 1;
  top_->eval();
  eng_count_++;
  observe();

  top_->rtc_eng = kRtcStart + (now_ - kRtcLagPs) / kRtcTick;
  top_->c125_reset = c125_pulse_;
  c125_pulse_ = false;
}

void Bench::add_model_block(const Block& b) {
  ModelBlock m;
  m.block = b;
  auto it = count_rtc_.find(b.start);
  if (it != count_rtc_.end()) m.time = it->second - kIndexDelayTicks;
  model_blocks_[b.chan].push_back(m);
}

void Bench::observe() {
  if (top_->eng_rst) return;

  // Block model from the reader's view: the frames it counts, the count it
  // stops at and the frame it restarts from
  bool running = top_->stream_running;
  uint64_t count = top_->reader_count;
  uint64_t rtc = top_->rtc_eng;
  if (running && !was_running_) {
    // After a start from frame 0 the old epoch's blocks may be lost
    if (!top_->reader_continues)
      for (auto& queue : model_blocks_)
        for (auto& m : queue) m.droppable = true;
    epoch_++;
    count_rtc_.clear();
    segmenter_.start(top_->reader_restart);
    model_count_ = top_->reader_restart;
  }
  while (model_count_ < count && (running || was_running_)) {
    count_rtc_[model_count_] = rtc;
    std::vector<Block> ready;
    segmenter_.step(model_count_, ready);
    for (const Block& b : ready) add_model_block(b);
    model_count_++;
    frames_stepped_++;
  }
  if (!running && was_running_) {
    // Frames done at a stop: the reader stops at the write side's count when
    // dsp_rst rose
    if (reset_frames_done_ >= 0) {
      stops_checked_++;
      if ((count & 4095) != static_cast<uint64_t>(reset_frames_done_))
        fail("reader stopped at %" PRIu64 " (%" PRIu64 " modulo 4096), the write side had %" PRId64
             " frames done when dsp_rst rose", count, count & 4095, reset_frames_done_);
      reset_frames_done_ = -1;
    }
    last_stop_ = count;
    std::vector<Block> closed;
    segmenter_.stop(count, closed);
    for (const Block& b : closed) add_model_block(b);
  }
  was_running_ = running;

  if (top_->errors != 0 && errors_reported_ == 0) fail("testbench assertion count %u", top_->errors);

  // Settings changes come with or before their block
  if (top_->cfg_change_valid) {
    SettingsChange change;
    change.frame = top_->cfg_change_frame;
    change.epoch = top_->cfg_change_epoch;
    change.chan = top_->cfg_change_chan;
    change.regs = top_->cfg_change_regs;
    change.value.enable = top_->cfg_change_control & 1;
    change.value.waveform = (top_->cfg_change_control >> 1) & 1;
    change.value.rate = top_->cfg_change_rate;
    change.value.loop = top_->cfg_change_loop;
    schedule_.add_change(change);
  }

  if (top_->disp_valid) {
    // Descriptor layout, most significant field first
    const auto& w = top_->disp_desc;
    auto bits = [&](int lsb, int width) {
      uint64_t value = 0;
      for (int i = 0; i < width; i++) {
        int bit = lsb + i;
        if ((w[bit / 32] >> (bit % 32)) & 1) value |= uint64_t{1} << i;
      }
      return value;
    };
    Descriptor d;
    d.loop = bits(0, 32);
    d.rate = bits(32, 32);
    d.first = bits(64, 1);
    d.late = bits(65, 1);
    d.gap = bits(66, 1);
    d.ctx_valid = bits(67, 1);
    d.time = bits(68, 48);
    d.length = bits(116, 9);
    d.start = bits(125, 9);
    d.chan = bits(134, 5);
    d.flush = bits(139, 1);
    d.engine = -1;
    for (int e = 0; e < 5; e++)
      if ((top_->disp_valid >> e) & 1) d.engine = e;
    on_descriptor(d);
  }

  for (int e = 0; e < 5; e++) {
    if (!((top_->done_valid >> e) & 1)) continue;
    int chan = (top_->done_chan >> (5 * e)) & 31;
    uint32_t first = 0;
    {
      // done_first_frame is 5 x 16 bits
      const auto& v = top_->done_first_frame;
      int lsb = 16 * e;
      for (int i = 0; i < 16; i++) if ((v[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1) first |= 1u << i;
    }
    uint32_t length = 0;
    {
      uint64_t v = top_->done_length;
      length = (v >> (9 * e)) & 511;
    }
    engine_blocks_++;
    bool stale = (top_->done_stale >> e) & 1;
    if (stale) {
      overwritten_++;
      if (!tolerate_late_ && !tolerate_overwrite_)
        fail("channel %d block was partly overwritten before it was read", chan);
    }
    if (in_flight_[chan].empty()) {
      fail("engine %d finished a block of channel %d that was never dispatched", e, chan);
    } else {
      auto expect = in_flight_[chan].front();
      in_flight_[chan].pop_front();
      // A block read wholly after it was overwritten shows frames 512 on
      if (!stale && first != (expect.first & 0xFFFF) && ((first - expect.first) & 511) == 0) {
        stale = true;
        overwritten_++;
        if (!tolerate_late_ && !tolerate_overwrite_)
          fail("channel %d block was overwritten before it was read", chan);
      }
      if (length != expect.second || (!stale && first != (expect.first & 0xFFFF)))
        fail("channel %d block read frames %u+%u, expected %u+%u", chan, first, length,
             expect.first & 0xFFFF, expect.second);
    }
  }

  if (top_->ctx_cancel) {
    cancels_seen_++;
    for (int c = 0; c < kBlockChannels; c++) cancel_grace_[c] = 2;
  }
  if (top_->store_begin && reset_on_store_ >= 0 && static_cast<int>(top_->store_begin_chan) == reset_on_store_) {
    c125_pulse_ = true;
    reset_on_store_ = -1;
  }
  // An engine offering a store that the port is not taking, while another
  // store has just begun and will hold the port for its 40 words
  waiting_clocks_ = top_->store_waiting ? waiting_clocks_ + 1 : 0;
  since_store_begin_ = top_->store_begin ? 0 : since_store_begin_ + 1;
  if (reset_on_waiting_ && waiting_clocks_ >= 2 && since_store_begin_ <= 8) {
    c125_pulse_ = true;
    reset_on_waiting_ = false;
  }
  // A descriptor with a load that could go out in the clock the port closes
  if (top_->issue_hazard) closed_issues_++;
  if (issue_reset_wait_ > 0 && --issue_reset_wait_ == 0) c125_pulse_ = true;
  if (top_->load_copy_done && reset_on_issue_ > 0 && eng_count_ > last_issue_reset_ + 200) {
    issue_reset_wait_ = kIssueResetDelay;
    reset_on_issue_--;
    last_issue_reset_ = eng_count_;
  }
  if (top_->load_begin && reset_on_load_ >= 0 && static_cast<int>(top_->load_begin_chan) == reset_on_load_) {
    c125_pulse_ = true;
    reset_on_load_ = -1;
  }
}

void Bench::on_descriptor(const Descriptor& d) {
  descriptors_++;
  int c = d.chan;
  since_mark_[c] = true;
  // Counted before the model walk, so that scenarios can judge gap blocks
  // without the block model
  if (d.gap) gap_blocks_++;
  if (d.gap && d.length == kBlockFrames) full_gap_blocks_++;
  if (d.late) late_seen_++;
  if (d.late && !tolerate_late_) fail("channel %d block at %u is late", c, d.start);

  // A flush block runs with the settings of the block before it, whatever
  // was written since
  if (d.flush && have_last_[c] && (d.rate != last_rate_[c] || d.loop != last_loop_[c])) {
    flush_setting_errors_++;
    fail("channel %d flush block at %u has rate %08x loop %08x, the block before it %08x %08x", c, d.start,
         d.rate, d.loop, last_rate_[c], last_loop_[c]);
  }
  last_rate_[c] = d.rate;
  last_loop_[c] = d.loop;
  have_last_[c] = true;

  // Walk the model up to this block: disabled channels skip theirs, and late
  // drops or a restart from frame 0 can lose some
  auto matches = [&](const ModelBlock& m) {
    const Block& b = m.block;
    bool time_ok = m.time == 0 || (static_cast<int64_t>(d.time - m.time) >= -2 &&
                                   static_cast<int64_t>(d.time - m.time) <= 3);
    return b.start_address() == d.start && b.length == d.length && b.first == d.first &&
           b.gap == d.gap && time_ok;
  };
  while (true) {
    if (model_blocks_[c].empty()) {
      fail("channel %d descriptor start %u length %u has no model block", c, d.start, d.length);
      return;
    }
    ModelBlock front = model_blocks_[c].front();
    model_blocks_[c].pop_front();
    BlockDecision decision = schedule_.step(front.block);
    if (!decision.dispatched) continue;

    if (!matches(front)) {
      bool later = false;
      for (size_t i = 0; i < model_blocks_[c].size() && i < 3; i++) later |= matches(model_blocks_[c][i]);
      if (front.droppable) {
        schedule_.drop(front.block);
        lost_old_++;
        continue;
      }
      if (tolerate_late_ && later) {
        schedule_.drop(front.block);
        dropped_seen_++;
        continue;
      }
      const Block& block = front.block;
      fail("channel %d descriptor start %u length %u first %d gap %d time %" PRIu64 ", model start %" PRIu64
           " length %u first %d gap %d time %" PRIu64,
           c, d.start, d.length, d.first, d.gap, d.time, block.start, block.length, block.first, block.gap,
           front.time);
      return;
    }
    const Block& block = front.block;
    compared_++;
    if (d.rate != decision.settings.rate || d.loop != decision.settings.loop)
      fail("channel %d settings %08x %08x, model %08x %08x", c, d.rate, d.loop,
           decision.settings.rate, decision.settings.loop);
    if (d.flush) flushes_++;
    if (d.flush != decision.flush)
      fail("channel %d block at %" PRIu64 " flush %d, model %d", c, block.start, d.flush, decision.flush);
    if ((d.engine >= 3 ? 1 : 0) != decision.settings.waveform)
      fail("channel %d block at %" PRIu64 " went to engine %d, model waveform %d", c, block.start, d.engine,
           decision.settings.waveform);

    bool valid_ok = d.ctx_valid == decision.ctx_valid;
    if (!valid_ok && cancel_grace_[c] > 0 && !d.ctx_valid) valid_ok = true;
    if (!valid_ok)
      fail("channel %d block at %" PRIu64 " ctx_valid %d, model %d", c, block.start, d.ctx_valid,
           decision.ctx_valid);
    if (cancel_grace_[c] > 0) cancel_grace_[c]--;
    if (front.time == 0) untimed_++;

    // Pin time against the stimulus: the pin time of the start frame's
    // centre sample, for some presentation of that frame number
    bool pin_ok = false;
    double nearest = 0;
    for (uint64_t t : presented_[block.start]) {
      double expect = kRtcStart + (double(t + 32 * kDspPeriod) - double(kPinToChannelPs)) / double(kRtcTick);
      double error = double(d.time) - expect;
      if (nearest == 0 || std::abs(error) < std::abs(double(d.time) - nearest)) nearest = expect;
      if (error >= kPinEarly && error <= kPinLate) {
        pin_ok = true;
        pin_error_min_ = std::min(pin_error_min_, error);
        pin_error_max_ = std::max(pin_error_max_, error);
      }
    }
    if (!pin_ok)
      fail("channel %d block at %" PRIu64 " time %" PRIu64 ", stimulus gives about %.1f", c, block.start, d.time,
           nearest);

    in_flight_[c].push_back({static_cast<uint32_t>(block.start), block.length});
    return;
  }
}

bool Bench::reg_access(bool write, uint16_t addr, uint32_t data, uint32_t* read_value, bool expect_error) {
  top_->rb_req = 1;
  top_->rb_we = write;
  top_->rb_addr = addr;
  top_->rb_wdata = data;
  eng_cycles(1);
  top_->rb_req = 0;
  for (int clocks = 1; clocks <= 16; clocks++) {
    if (top_->rb_ack) {
      if (top_->rb_err != expect_error)
        fail("register %04x %s answered with error %d", addr, write ? "write" : "read", top_->rb_err);
      if (read_value) *read_value = top_->rb_rdata;
      return true;
    }
    eng_cycles(1);
  }
  fail("register %04x %s not answered within 16 clocks", addr, write ? "write" : "read");
  return false;
}

void Bench::set_channels(const std::string& list, std::vector<int>& chans) {
  chans.clear();
  if (list == "all") {
    for (int c = 0; c < kBlockChannels; c++) chans.push_back(c);
    return;
  }
  std::stringstream ss(list);
  std::string part;
  while (std::getline(ss, part, ',')) {
    size_t dash = part.find('-');
    int a = std::stoi(part.substr(0, dash));
    int b = dash == std::string::npos ? a : std::stoi(part.substr(dash + 1));
    for (int c = a; c <= b; c++) chans.push_back(c);
  }
}

void Bench::clock_loss(double off_us, int qualify_cycles) {
  // Clock stops; the monitor flags the loss a little later and dsp_rst rises
  // with it, while the clock is still stopped
  dsp_running_ = false;
  uint64_t stop_time = now_;
  run_until(stop_time + 2000000);
  top_->adc_lost = 1;
  top_->dsp_rst = 1;
  reset_frames_done_ = top_->wr_frames_done;
  run_until(stop_time + static_cast<uint64_t>(off_us * 1e6));

  // Clock back: reset held while the clock qualifies, then the start from
  // the seed
  streaming_ = false;
  next_dsp_ = now_ + kDspPeriod;
  dsp_running_ = true;
  uint64_t target = now_ + qualify_cycles * kDspPeriod;
  run_until(target);
  loss_hold_ps_max_ = std::max(loss_hold_ps_max_, wait_restart_hold());
  uint64_t seed = top_->frame_seed;
  uint64_t stop_count = top_->reader_count;
  if (top_->stream_running || seed != restart_frame_after(stop_count) || top_->reseed_frame != seed)
    fail("frame seed %" PRIu64 " (reseed register %u) after a loss, expected %" PRIu64, seed, top_->reseed_frame,
         restart_frame_after(stop_count));
  frame_base_ = seed;
  sample_ = 0;
  streaming_ = true;
  top_->adc_lost = 0;
  top_->dsp_rst = 0;
}

// The reset controller keeps dsp_rst up while the scheduler's restart hold
// is high, and sees it fall through its oscillator synchronizer. Returns the
// time the release was put off.
uint64_t Bench::wait_restart_hold() {
  uint64_t due = now_;
  uint64_t limit = now_ + 1000000000ull;
  while (top_->restart_hold && now_ < limit) edge();
  if (top_->restart_hold) fail("restart hold still up 1 ms after dsp_rst could have fallen");
  if (now_ > due) run_until(now_ + 160000);
  return now_ - due;
}

// The register pulse is 64 oscillator clocks (2.56 us)
void Bench::dsp_reset() {
  streaming_ = false;
  top_->dsp_rst = 1;
  reset_frames_done_ = top_->wr_frames_done;
  uint64_t risen = now_;
  for (int i = 0; i < 256; i++) { uint64_t t = next_dsp_; run_until(t); }
  wait_restart_hold();
  reset_ps_max_ = std::max(reset_ps_max_, now_ - risen);
  if (top_->frame_seed != 0) fail("frame seed %u after a dsp_clk reset, expected 0", top_->frame_seed);
  frame_base_ = top_->frame_seed;
  sample_ = 0;
  streaming_ = true;
  top_->dsp_rst = 0;
}

// A register reset, and the ADC clock stops before the pulse ends: the seed
// turns from 0 to the reseed frame while dsp_rst is held
void Bench::dsp_reset_then_loss(double off_us) {
  streaming_ = false;
  top_->dsp_rst = 1;
  reset_frames_done_ = top_->wr_frames_done;
  for (int i = 0; i < 100; i++) { uint64_t t = next_dsp_; run_until(t); }
  if (top_->frame_seed != 0) fail("frame seed %u during a dsp_clk reset, expected 0", top_->frame_seed);

  dsp_running_ = false;
  uint64_t stop_time = now_;
  run_until(stop_time + 2000000);
  top_->adc_lost = 1;
  run_until(stop_time + static_cast<uint64_t>(off_us * 1e6));
  next_dsp_ = now_ + kDspPeriod;
  dsp_running_ = true;
  run_until(now_ + 300 * kDspPeriod);
  loss_hold_ps_max_ = std::max(loss_hold_ps_max_, wait_restart_hold());
  uint64_t seed = top_->frame_seed;
  if (seed != restart_frame_after(top_->reader_count))
    fail("frame seed %" PRIu64 " after a loss during a reset, expected %" PRIu64, seed,
         restart_frame_after(top_->reader_count));
  frame_base_ = seed;
  sample_ = 0;
  streaming_ = true;
  top_->adc_lost = 0;
  top_->dsp_rst = 0;
}

void Bench::eng_reset() {
  top_->eng_rst = 1;
  eng_cycles(4);
  top_->eng_rst = 0;
  was_running_ = false;
  // Every channel is disabled again and the reader joins at the next multiple of 8
  for (int c = 0; c < kBlockChannels; c++) {
    model_blocks_[c].clear();
    in_flight_[c].clear();
    written_[c] = ChannelSettings();
    have_time_[c] = false;
    have_last_[c] = false;
  }
  schedule_ = BlockSchedule();
  // Access in the first cycle after the reset
  uint32_t control = read_reg(0x2000);
  check(control == 0, "control register reads 0 in the first cycle after eng_rst");
  // The reader joins at the next multiple of 8, and the model with it, in the
  // reader's numbering
  segmenter_ = BlockSegmenter();
  was_running_ = false;
}

// Random traffic: settings, waveform and enable changes, clk125 resets, clock
// losses and dsp_clk resets between runs of random length
void Bench::stress(int events, unsigned seed) {
  std::mt19937 random(seed);
  tolerate_late_ = true;
  tolerate_overwrite_ = true;
  for (int n = 0; n < events; n++) {
    run_frames(40 + random() % 400);
    int chan = random() % kBlockChannels;
    int event = random() % 10;
    std::printf("%s: %.3f us event %d channel %d\n", name_.c_str(), now_ / 1e6, event, chan);
    switch (event) {
      case 0:
      case 1:
        write_reg(0x2000 + 32 * chan + 1, random());
        break;
      case 2:
        write_reg(0x2000 + 32 * chan + 2, random());
        break;
      case 3:
        written_[chan].waveform ^= 1;
        write_reg(0x2000 + 32 * chan, (written_[chan].waveform << 1) | written_[chan].enable);
        break;
      case 4:
        written_[chan].enable = !written_[chan].enable;
        write_reg(0x2000 + 32 * chan, (written_[chan].waveform << 1) | written_[chan].enable);
        break;
      case 5:
      case 6: {
        uint64_t before = cancels_seen_;
        if (random() % 2) reset_on_waiting_ = true;
        else c125_pulse_ = true;
        uint64_t limit = now_ + 1000000000ull;
        while (cancels_seen_ == before && now_ < limit) edge();
        reset_on_waiting_ = false;
        break;
      }
      case 7:
      case 8:
        clock_loss(10 + random() % 200, 200 + random() % 300);
        break;
      default:
        dsp_reset();
        break;
    }
  }
  run_frames(600);
}

uint32_t Bench::counter(const std::string& name) {
  if (name == "late") return read_reg(0x0300);
  if (name == "dispatched") return read_reg(0x0301);
  if (name == "dropped") return read_reg(0x0302);
  if (name == "unexpected_acks") return read_reg(0x0303);
  if (name == "restarts") return read_reg(0x0305);
  if (name == "index_errors") return read_reg(0x0306);
  if (name == "errors") return top_->errors + errors_reported_;
  if (name == "compared") return static_cast<uint32_t>(compared_);
  if (name == "engine_blocks") return static_cast<uint32_t>(engine_blocks_);
  if (name == "lost_old") return static_cast<uint32_t>(lost_old_);
  if (name == "untimed") return static_cast<uint32_t>(untimed_);
  if (name == "late_seen") return static_cast<uint32_t>(late_seen_);
  if (name == "overwritten") return static_cast<uint32_t>(overwritten_);
  if (name == "dropped_seen") return static_cast<uint32_t>(dropped_seen_);
  if (name == "channels_since_mark") {
    uint32_t n = 0;
    for (bool b : since_mark_) n += b;
    return n;
  }
  if (name == "busy_waits") return top_->busy_waits;
  if (name == "flushes") return static_cast<uint32_t>(flushes_);
  if (name == "gap_blocks") return static_cast<uint32_t>(gap_blocks_);
  if (name == "full_gap_blocks") return static_cast<uint32_t>(full_gap_blocks_);
  // Every late block counted in its channel as well as in the total
  if (name == "channel_late_sum" || name == "late_mismatch") {
    uint32_t sum = 0;
    for (int c = 0; c < kBlockChannels; c++) sum += read_reg(0x2000 + 32 * c + 5);
    if (name == "channel_late_sum") return sum;
    uint32_t total = read_reg(0x0300);
    return sum > total ? sum - total : total - sum;
  }
  if (name == "closed_issues") return static_cast<uint32_t>(closed_issues_);
  if (name == "reset_us_max") return static_cast<uint32_t>(reset_ps_max_ / 1000000);
  if (name == "loss_hold_us_max") return static_cast<uint32_t>(loss_hold_ps_max_ / 1000000);
  if (name == "flush_setting_errors") return static_cast<uint32_t>(flush_setting_errors_);
  if (name == "stops_checked") return static_cast<uint32_t>(stops_checked_);
  if (name == "last_stop") return static_cast<uint32_t>(last_stop_);
  if (name == "early_reads") return top_->early_reads;
  // Copy-port load since the last mark, words per 1000 clocks
  uint32_t cycles = top_->eng_cycles - mark_cycles_;
  if (cycles == 0) cycles = 1;
  if (name == "copy_even_permille") return static_cast<uint32_t>(uint64_t{1000} * (top_->copy_cycles_even - mark_even_) / cycles);
  if (name == "copy_odd_permille") return static_cast<uint32_t>(uint64_t{1000} * (top_->copy_cycles_odd - mark_odd_) / cycles);
  if (name == "copy_words_permille")
    return static_cast<uint32_t>(uint64_t{1000} *
                                 (top_->copy_cycles_even - mark_even_ + top_->copy_cycles_odd - mark_odd_) / cycles);
  if (name == "busy") {
    uint32_t n = 0;
    for (int c = 0; c < kBlockChannels; c++) n += (top_->busy_view >> c) & 1;
    return n;
  }
  fail("unknown counter %s", name.c_str());
  return 0;
}

int Bench::run(const std::string& path) {
  std::ifstream file(path);
  if (!file) {
    std::printf("%s: cannot open %s\n", name_.c_str(), path.c_str());
    std::printf("0 passed, 1 failed\n");
    return 1;
  }

  // Power-up: both resets for a while, then the stream from frame 0
  for (int i = 0; i < 40; i++) edge();
  top_->eng_rst = 0;
  eng_cycles(8);
  top_->dsp_rst = 0;
  streaming_ = true;

  std::string line;
  int line_number = 0;
  while (std::getline(file, line)) {
    line_number++;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line = line.substr(0, hash);
    std::stringstream ss(line);
    std::string command;
    if (!(ss >> command)) continue;

    std::vector<int> chans;
    if (command == "multih_engines") {
      int n; ss >> n;
      top_->multih_present = n >= 2 ? 3 : n;
    } else if (command == "load_latency") {
      int n; ss >> n; top_->load_latency = n;
    } else if (command == "ack_latency") {
      int n; ss >> n; top_->ack_latency = n;
    } else if (command == "store_stalls") {
      int n; ss >> n; top_->store_stalls = n;
    } else if (command == "finish_cycles") {
      int n; ss >> n; top_->finish_cycles = n;
    } else if (command == "slow") {
      int c, n; ss >> c >> n; top_->slow_chan = c; top_->slow_cycles = n;
    } else if (command == "copy_hold") {
      uint64_t frames; ss >> frames;
      top_->copy_hold = 1;
      run_frames(frames);
      top_->copy_hold = 0;
    } else if (command == "tolerate_late") {
      tolerate_late_ = true;
    } else if (command == "tolerate_overwrite") {
      tolerate_overwrite_ = true;
    } else if (command == "enable" || command == "wave") {
      std::string list, wave;
      ss >> list >> wave;
      set_channels(list, chans);
      for (int c : chans) {
        if (command == "enable") written_[c].enable = true;
        written_[c].waveform = wave == "multih" ? 1 : 0;
        write_reg(0x2000 + 32 * c, (written_[c].waveform << 1) | written_[c].enable);
      }
    } else if (command == "disable") {
      std::string list; ss >> list;
      set_channels(list, chans);
      for (int c : chans) {
        written_[c].enable = false;
        write_reg(0x2000 + 32 * c, written_[c].waveform << 1);
      }
    } else if (command == "rate" || command == "loop") {
      std::string list; uint32_t value;
      ss >> list >> std::hex >> value >> std::dec;
      set_channels(list, chans);
      for (int c : chans) write_reg(0x2000 + 32 * c + (command == "rate" ? 1 : 2), value);
    } else if (command == "run") {
      uint64_t frames; ss >> frames;
      run_frames(frames);
    } else if (command == "run_to") {
      // Until the reader has counted this frame of the running stream
      uint64_t frame; ss >> frame;
      uint64_t limit = now_ + 5000000000ull;
      while (!(was_running_ && model_count_ >= frame) && now_ < limit) edge();
      if (model_count_ < frame) fail("line %d: stream did not reach frame %" PRIu64, line_number, frame);
    } else if (command == "run_to_done") {
      // Until the write side has this many frames done (modulo 4096), so
      // that a stop straight after it lands there
      uint64_t frames; ss >> frames;
      uint64_t limit = now_ + 5000000000ull;
      while (top_->wr_frames_done != (frames & 4095) && now_ < limit) edge();
      if (top_->wr_frames_done != (frames & 4095))
        fail("line %d: write side did not reach %" PRIu64 " frames done", line_number, frames);
    } else if (command == "run_us") {
      double us; ss >> us;
      run_until(now_ + static_cast<uint64_t>(us * 1e6));
    } else if (command == "clock_loss") {
      double us; int qualify = 200;
      ss >> us >> qualify;
      clock_loss(us, qualify);
    } else if (command == "wait_cancel") {
      // Waits for the cancel of the last reset asked for, which may be past
      uint64_t limit = now_ + 2000000000ull;
      while (cancels_seen_ <= cancels_at_arm_ && now_ < limit) edge();
      if (cancels_seen_ <= cancels_at_arm_) fail("line %d: no ctx_cancel within 2 ms", line_number);
    } else if (command == "mark") {
      for (bool& b : since_mark_) b = false;
      mark_cycles_ = top_->eng_cycles;
      mark_even_ = top_->copy_cycles_even;
      mark_odd_ = top_->copy_cycles_odd;
    } else if (command == "dsp_reset") {
      dsp_reset();
    } else if (command == "dsp_reset_loss") {
      double us; ss >> us;
      dsp_reset_then_loss(us);
    } else if (command == "eng_reset") {
      eng_reset();
    } else if (command == "stress") {
      int events; unsigned seed;
      ss >> events >> seed;
      stress(events, seed);
    } else if (command == "c125_reset") {
      std::string when; int c = -1;
      ss >> when >> c;
      cancels_at_arm_ = cancels_seen_;
      if (when == "now") c125_pulse_ = true;
      else if (when == "store") reset_on_store_ = c;
      else if (when == "load") reset_on_load_ = c;
      else if (when == "waiting") reset_on_waiting_ = true;
      else if (when == "issue") reset_on_issue_ = c > 0 ? c : 1;
      else fail("line %d: c125_reset now|store C|load C|waiting|issue N", line_number);
    } else if (command == "expect") {
      std::string counter_name, op; uint64_t value;
      ss >> counter_name >> op >> value;
      uint64_t actual = counter(counter_name);
      bool ok = op == "==" ? actual == value : op == ">=" ? actual >= value : op == "<=" ? actual <= value : false;
      char text[200];
      snprintf(text, sizeof text, "line %d: %s = %" PRIu64 ", expected %s %" PRIu64, line_number,
               counter_name.c_str(), actual, op.c_str(), value);
      check(ok, text);
    } else if (command == "read") {
      uint32_t addr, value;
      ss >> std::hex >> addr >> value >> std::dec;
      uint32_t actual = read_reg(static_cast<uint16_t>(addr));
      char text[200];
      snprintf(text, sizeof text, "line %d: register %04x = %08x, expected %08x", line_number, addr, actual, value);
      check(actual == value, text);
    } else if (command == "read_error") {
      uint32_t addr, value = 0;
      ss >> std::hex >> addr >> std::dec;
      reg_access(false, static_cast<uint16_t>(addr), 0, &value, true);
    } else if (command == "read_at_least") {
      uint32_t addr, value;
      ss >> std::hex >> addr >> value >> std::dec;
      uint32_t actual = read_reg(static_cast<uint16_t>(addr));
      char text[200];
      snprintf(text, sizeof text, "line %d: register %04x = %08x, expected at least %08x", line_number, addr,
               actual, value);
      check(actual >= value, text);
    } else if (command == "write_error") {
      uint32_t addr;
      ss >> std::hex >> addr >> std::dec;
      reg_access(true, static_cast<uint16_t>(addr), 0, nullptr, true);
    } else {
      fail("line %d: unknown command %s", line_number, command.c_str());
    }
  }
  if (reset_on_store_ >= 0 || reset_on_load_ >= 0 || reset_on_waiting_ || reset_on_issue_ > 0)
    fail("a c125_reset trigger never fired");

  check(top_->errors == 0, "testbench assertions (" + std::to_string(top_->errors) + ")");
  check(top_->early_reads == 0, "cache reads before their copy was complete (" + std::to_string(top_->early_reads) + ")");
  check(errors_reported_ == 0, "model comparison (" + std::to_string(errors_reported_) + " mismatches)");
  std::printf("%s: %" PRIu64 " descriptors, %" PRIu64 " compared with the model, %" PRIu64
              " blocks read back, %" PRIu64 " late, %" PRIu64 " overwritten, %" PRIu64
              " lost at a restart from 0, %" PRIu64 " untimed\n",
              name_.c_str(), descriptors_, compared_, engine_blocks_, late_seen_, overwritten_, lost_old_, untimed_);
  if (reset_ps_max_ > 0)
    std::printf("%s: longest dsp_rst %.2f us, longest restart hold past a loss's release %.2f us\n", name_.c_str(),
                reset_ps_max_ / 1e6, loss_hold_ps_max_ / 1e6);
  if (pin_error_max_ >= pin_error_min_)
    std::printf("%s: descriptor time against the pin time %+.2f to %+.2f ticks, %" PRIu64 " flushes, %" PRIu64
                " stops checked\n", name_.c_str(), pin_error_min_, pin_error_max_, flushes_, stops_checked_);
  std::printf("%s: copy ports busy %.3f and %.3f of %u clocks, %.3f and %.3f of the %u since the mark\n",
              name_.c_str(), static_cast<double>(top_->copy_cycles_even) / top_->eng_cycles,
              static_cast<double>(top_->copy_cycles_odd) / top_->eng_cycles, top_->eng_cycles,
              counter("copy_even_permille") / 1000.0, counter("copy_odd_permille") / 1000.0,
              top_->eng_cycles - mark_cycles_);
  std::printf("%d passed, %d failed\n", checks_passed_, checks_failed_);
  return checks_failed_ == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::printf("usage: %s scenario.txt [coverage.dat]\n0 passed, 1 failed\n", argv[0]);
    return 1;
  }
  std::string path = argv[1];
  std::string name = path.substr(path.find_last_of('/') + 1);
  Bench bench(name);
  int status = bench.run(path);
#if VM_COVERAGE
  // Line coverage when built with --coverage-line, to the file given second
  if (argc > 2) Verilated::threadContextp()->coveragep()->write(argv[2]);
#endif
  return status;
}
