// Whole-chain model driven by an ADC stimulus file
#pragma once

#include <array>
#include <cstdint>
#include <fstream>
#include <map>
#include <string>
#include <vector>

#include "tlmrx/blocks.hpp"
#include "tlmrx/channelizer.hpp"
#include "tlmrx/frontend.hpp"
#include "tlmrx/multih.hpp"
#include "tlmrx/multih_correlative.hpp"
#include "tlmrx/soqpsk.hpp"

namespace tlmrx {

// FFT shift or equalizer change, at a channelizer frame of one start
struct ChannelizerChange {
  size_t start = 0;                   // 0 for the first start
  uint32_t frame = 0;
  bool equalizer = false;
  unsigned fft_shift = 0;
  int chan = 0;
  int32_t eq_i = 0;
  int32_t eq_q = 0;
};

// An eng_rst pulse: the reader joined the running stream at write-side frame
// `frame`, which its own count calls `join` (register 0x0307 after the join)
struct EngReset {
  uint64_t frame = 0;
  uint64_t join = 0;
};

// A scheduler decision that depends on the engines' timing, logged by the
// testbench: a block dropped as too old, a gap block lost when the count
// restarted from 0 (any start frame), a block dispatched late, or a block
// sent without its context (after ctx_cancel, or the first of a channel)
struct BlockMark {
  enum Kind { Drop, Lost, Late, Fresh };
  Kind kind = Drop;
  uint64_t frame = 0;
  uint32_t epoch = 0;
  uint32_t era = 0;
  int chan = 0;
};

struct ChainOptions {
  std::string folder;                 // where the expected files go
  std::vector<uint64_t> starts;       // stimulus sample index of sample 0, one per start, in order
  uint64_t resume_skip = 200000;      // samples dropped after a STOP when no start is given
  std::vector<uint64_t> frames_done;  // frames written before each stop and at END, modulo 4096
  std::vector<uint64_t> reset_rises;  // stimulus sample index at each rise of dsp_rst, in order
  std::vector<SettingsChange> changes;
  std::vector<ChannelizerChange> channelizer_changes;
  std::vector<EngReset> eng_resets;   // in order
  std::vector<BlockMark> marks;
  bool write_channels = true;
  bool run_blocks = true;
};

// The write side counts frame f on the edge that takes pair 32f + 126: 14
// clocks of front end, 79 + 31 in the channelizer, 2 in the buffer write
constexpr uint64_t kFrameDonePair = 14 + 79 + 31 + 2;

// Frames held back from the block stage until the count at a stop is known
constexpr uint64_t kFrameLag = 4;

// Frame counts cross from dsp_clk as 12-bit Gray codes
constexpr uint64_t kFrameModulus = 4096;

constexpr uint64_t kNoStop = ~uint64_t{0};

struct ChainCounts {
  uint64_t samples = 0;
  uint64_t pairs = 0;
  uint64_t starts = 0;
  uint64_t stops = 0;
  uint64_t resets = 0;                // starts without a clock stop
  uint64_t frames = 0;
  uint64_t dropped = 0;
  uint64_t blocks = 0;
  uint64_t skipped = 0;               // channel disabled
  uint64_t records = 0;
  uint64_t unmodelled = 0;            // blocks of a waveform without a model
  uint64_t estimated_stops = 0;       // frames_done estimated, not given
  uint64_t eng_resets = 0;
  uint64_t flushes = 0;
  uint64_t marked_drops = 0;          // dropped or lost as the testbench logged
  uint64_t marked_late = 0;
  uint64_t marked_fresh = 0;
};

class Chain {
 public:
  explicit Chain(const ChainOptions& options);

  // One stimulus line each
  void sample(uint32_t word);
  void stop(uint64_t nanoseconds);
  void finish();

  const ChainCounts& counts() const { return counts_; }

 private:
  enum class Close { Stop, End, Reset };

  void start();
  void reset_engines_at(uint64_t frame);
  void pair(const AdcSample& early, const AdcSample& late);
  void close_blocks(Close why);
  uint64_t frames_estimate() const;
  uint64_t frames_done_at_stop(uint64_t estimate) const;
  void write_frames(uint64_t count);
  void run_block(const Block& block);
  unsigned marks_of(const Block& block) const;
  std::ofstream& bit_file(int chan);

  ChainOptions options_;
  ChainCounts counts_;
  Frontend frontend_;
  Channelizer channelizer_;
  std::vector<ChannelSample> frame_out_;

  uint64_t index_ = 0;                // stimulus sample index
  uint64_t next_start_ = 0;
  size_t start_number_ = 0;           // starts made so far
  size_t stop_number_ = 0;
  size_t eng_reset_number_ = 0;
  size_t reset_rise_number_ = 0;
  bool running_ = false;
  bool have_early_ = false;
  AdcSample early_;
  uint64_t pairs_this_start_ = 0;
  uint64_t frames_made_ = 0;          // channelizer frames of this start
  uint64_t frames_written_ = 0;       // of those, written on the write side's schedule
  uint64_t stop_frame_ = kNoStop;     // frames done at a reset that has risen

  // Blocks and engines
  uint64_t frame_offset_ = 0;         // ch_frame of channelizer frame 0 in this start
  BlockSegmenter segmenter_;
  BlockSchedule schedule_;
  std::vector<std::array<uint64_t, kBufferFrames>> buffers_;
  std::vector<SoqpskContext> contexts_;
  std::vector<MultihContext> multih_contexts_;
  SoqpskDemodulator soqpsk_;
  MultihCorrelativeDemodulator multih_;
  std::vector<Block> ready_;

  std::ofstream hb_file_;
  std::ofstream channel_file_;
  std::ofstream record_file_;
  std::ofstream expected_file_;
  std::map<int, std::ofstream> bit_files_;
};

}  // namespace tlmrx
