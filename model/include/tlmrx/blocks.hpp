// Block segmentation of the channel streams and per-channel settings changes
#pragma once

#include <cstdint>
#include <deque>
#include <vector>

namespace tlmrx {

constexpr int kBlockChannels = 32;
constexpr uint32_t kBlockFrames = 256;
constexpr uint32_t kBlockStagger = 8;
constexpr uint32_t kBufferFrames = 512;

struct Block {
  int chan = 0;
  uint64_t start = 0;      // first frame
  uint32_t length = 0;     // frames, 1 to 256
  bool first = false;      // first block of the channel after a start
  bool gap = false;        // holds the last frame before a stop (ADC clock loss or dsp_clk reset)
  uint32_t epoch = 0;      // number of the start it follows, from 1

  uint32_t end() const { return static_cast<uint32_t>(start) + length; }
  uint16_t start_address() const { return static_cast<uint16_t>(start % kBufferFrames); }
};

// Length of a block of channel chan that starts at frame start: up to the
// channel's next boundary (f mod 256 = 8 chan), a full block on the boundary
uint32_t block_length_from(int chan, uint64_t start);

// Frame at which the write index restarts after a stop with frames_done
// complete frames: the next multiple of 8
uint64_t restart_frame_after(uint64_t frames_done);

// Boundaries of every channel's stream. Frames are numbered as the channel
// buffer's write side numbers them (ch_frame).
class BlockSegmenter {
 public:
  // A start of the dsp_clk domain at frame r (0 after a reset)
  void start(uint64_t frame);

  // Frame f is complete in every channel. A block is ready once the frame
  // after its end has begun, so this appends, in channel order, the blocks
  // that frame f - 1 completed; those that f completes wait for f + 1 or
  // for the stop.
  void step(uint64_t frame, std::vector<Block>& ready);

  // The stream stopped with frames_done complete frames; appends every
  // channel's block that holds frame frames_done - 1, marked gap, whether
  // the stop cut it or it ends exactly there
  void stop(uint64_t frames_done, std::vector<Block>& closed);

  // Appends the blocks that wait for the next frame, unmarked, as an
  // eng_rst that replaces the segmenter finds them
  void release(std::vector<Block>& ready);

  bool running() const { return running_; }

 private:
  bool running_ = false;
  uint32_t epoch_ = 0;
  uint64_t next_frame_ = 0;
  uint64_t block_start_[kBlockChannels] = {};
  bool first_[kBlockChannels] = {};
  std::vector<Block> complete_;
};

// Per-channel register values (0x2000 + 32c + r, r = 0, 1, 2)
struct ChannelSettings {
  bool enable = false;
  int waveform = 0;        // 0 SOQPSK-TG, 1 multi-h CPM
  uint32_t rate = 0;
  uint32_t loop = 0;
};

// One cfg_change record from the scheduler: the registers in regs (bit 0
// control, 1 rate, 2 loop) take these values from the block starting at frame
// in epoch, the number of the start the block follows (frame numbers repeat
// after a start from frame 0)
enum : unsigned { kRegControl = 1, kRegRate = 2, kRegLoop = 4 };

struct SettingsChange {
  uint64_t frame = 0;
  uint32_t epoch = 0;
  uint32_t era = 0;        // eng_rst pulses before the change
  int chan = 0;
  unsigned regs = 0;
  ChannelSettings value;
};

// What the scheduler does with a block when nothing is late and no context
// path reset happens. settings are those the block runs with, which lag the
// registers by one block after a waveform change (see flush).
struct BlockDecision {
  Block block;
  ChannelSettings settings;
  bool dispatched = false;   // false: channel disabled, block skipped
  bool ctx_valid = false;    // the block continues the stored context
  bool flush = false;        // last block on the old waveform before a change
};

class BlockSchedule {
 public:
  // Changes are applied in the order given, each at the first block of its
  // channel that starts at its frame
  void add_change(const SettingsChange& change);

  // Settings and context rule for the next block of a channel. Blocks of one
  // channel must come in stream order.
  BlockDecision step(const Block& block);

  // A block the scheduler dropped because it was overwritten before it could
  // be dispatched: no settings are applied and the context is broken
  void drop(const Block& block);

  // eng_rst: every channel disabled and without a context. Changes of
  // earlier eras that were not applied are dropped.
  void reset_engines();

  const ChannelSettings& settings(int chan) const { return current_[chan]; }

 private:
  std::deque<SettingsChange> pending_[kBlockChannels];
  ChannelSettings current_[kBlockChannels];
  // The channel's last block was dispatched (not skipped or dropped), so its
  // context and the settings it ran with (last_) are live
  bool have_context_[kBlockChannels] = {};
  ChannelSettings last_[kBlockChannels];
  bool flush_sent_[kBlockChannels] = {};
  uint32_t era_ = 0;
};

}  // namespace tlmrx
