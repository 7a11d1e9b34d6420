// Whole-chain model driven by an ADC stimulus file
#include "tlmrx/chain.hpp"

#include <algorithm>
#include <cstdio>
#include <stdexcept>

namespace tlmrx {

namespace {

std::ofstream open_output(const std::string& folder, const std::string& name) {
  std::ofstream file(folder + "/" + name);
  if (!file) throw std::runtime_error("cannot write " + folder + "/" + name);
  return file;
}

// Engine descriptors gain the flush bit with the engines' own flush
// handling; until a descriptor has the field, the bit is not passed on
template <typename Descriptor>
auto set_flush(Descriptor& descriptor, bool flush, int) -> decltype(descriptor.flush = flush, void()) {
  descriptor.flush = flush;
}

template <typename Descriptor>
void set_flush(Descriptor&, bool, long) {}

// Channel-buffer word: i 35:20, q 19:4, gap, overrange, overflow, spare
uint64_t buffer_word(const ChannelSample& sample) {
  return (static_cast<uint64_t>(sample.i & 0xffff) << 20) | (static_cast<uint64_t>(sample.q & 0xffff) << 4) |
         (sample.overrange ? 4u : 0u) | (sample.overflow ? 2u : 0u);
}

}  // namespace

Chain::Chain(const ChainOptions& options)
    : options_(options), buffers_(kBlockChannels), contexts_(kBlockChannels), multih_contexts_(kBlockChannels) {
  if (options_.run_blocks && !options_.write_channels) {
    throw std::runtime_error("the block stage needs the channel stage");
  }
  for (auto& buffer : buffers_) buffer.fill(0);
  for (auto& context : contexts_) context.fill(0);
  for (auto& context : multih_contexts_) context.fill(0);
  for (const SettingsChange& change : options_.changes) schedule_.add_change(change);

  hb_file_ = open_output(options_.folder, "hb.txt");
  hb_file_ << "# hb_i hb_q hb_or per dsp_clk output; START <sample> at each start of the dsp_clk domain\n";
  if (options_.write_channels) {
    channel_file_ = open_output(options_.folder, "channels.txt");
    channel_file_ << "# frame chan i q flags(gap overrange overflow spare); START <sample> at each start\n";
  }
  if (options_.run_blocks) {
    record_file_ = open_output(options_.folder, "records.txt");
    record_file_ << "# chan word (36-bit output-record word, hex)\n";
    expected_file_ = open_output(options_.folder, "expected.txt");
    expected_file_ << "# RECORD chan n gap late locked first bits, from the chain model; ENG_RESET at each eng_rst\n";
  }
  next_start_ = options_.starts.empty() ? 0 : options_.starts[0];
}

void Chain::start() {
  ++start_number_;
  running_ = true;
  stop_frame_ = kNoStop;
  have_early_ = false;
  pairs_this_start_ = 0;
  frames_made_ = 0;
  frames_written_ = 0;
  frontend_.reset();
  channelizer_.reset();
  for (const ChannelizerChange& change : options_.channelizer_changes) {
    if (change.start + 1 != start_number_) continue;
    if (change.equalizer) channelizer_.schedule_eq(change.frame, change.chan, change.eq_i, change.eq_q);
    else channelizer_.schedule_shift(change.frame, change.fft_shift);
  }
  if (options_.run_blocks) {
    if (eng_reset_number_ < options_.eng_resets.size() &&
        options_.eng_resets[eng_reset_number_].frame == frame_offset_) {
      reset_engines_at(frame_offset_);
    } else {
      segmenter_.start(frame_offset_);
    }
  }
  ++counts_.starts;
  hb_file_ << "START " << index_ << "\n";
  if (options_.write_channels) channel_file_ << "START " << index_ << " frame " << frame_offset_ << "\n";
}

void Chain::sample(uint32_t word) {
  // The write side stops when dsp_rst rises, but the model runs the stream on
  // to the next start, which a held reset puts many frames later. From the
  // rise on, frames past the count at the stop are neither stored nor cut.
  if (reset_rise_number_ < options_.reset_rises.size() && index_ == options_.reset_rises[reset_rise_number_]) {
    ++reset_rise_number_;
    if (running_ && options_.write_channels) stop_frame_ = frames_done_at_stop(frames_estimate());
  }

  // A listed start while the stream runs is a dsp_clk reset without a clock
  // stop. The write side restarts at frame 0.
  if (running_ && start_number_ < options_.starts.size() && index_ == options_.starts[start_number_]) {
    ++counts_.resets;
    hb_file_ << "STOP " << index_ << " reset\n";
    close_blocks(Close::Reset);
    running_ = false;
    next_start_ = index_;
  }
  if (!running_ && index_ >= next_start_) start();

  if (running_) {
    const AdcSample value = decode_adc_word(word);
    if (have_early_) {
      pair(early_, value);
      have_early_ = false;
    } else {
      early_ = value;
      have_early_ = true;
    }
  } else {
    ++counts_.dropped;
  }
  ++index_;
  ++counts_.samples;
}

void Chain::pair(const AdcSample& early, const AdcSample& late) {
  const HalfbandSample hb = frontend_.step(early, late);
  ++counts_.pairs;
  ++pairs_this_start_;
  hb_file_ << hb.i << " " << hb.q << " " << (hb.overrange ? 1 : 0) << "\n";

  if (!options_.write_channels) return;
  frame_out_.clear();
  channelizer_.step(hb.i, hb.q, hb.overrange, frame_out_);
  if (!frame_out_.empty()) {
    ++counts_.frames;
    ++frames_made_;
    const uint64_t frame = frame_offset_ + frame_out_.front().frame;
    for (const ChannelSample& out : frame_out_) {
      const unsigned flags = (out.overrange ? 4u : 0u) | (out.overflow ? 2u : 0u);
      channel_file_ << frame << " " << out.chan << " " << out.i << " " << out.q << " " << flags << "\n";
      if (frame < stop_frame_) buffers_[out.chan][frame % kBufferFrames] = buffer_word(out);
    }
  }

  // Blocks are cut four frames behind the write side's count, and a stop
  // hands over exactly the frames the RTL wrote. Cutting them as the
  // channelizer makes frames would run a full block that the RTL closes a
  // frame or more short, because its capture pipeline stops with the clock.
  const uint64_t written = pairs_this_start_ > kFrameDonePair ? (pairs_this_start_ - kFrameDonePair - 1) / 32 + 1 : 0;
  uint64_t count = written > kFrameLag ? written - kFrameLag : 0;
  if (stop_frame_ != kNoStop) count = std::min(count, stop_frame_ - frame_offset_);
  write_frames(count);
}

void Chain::write_frames(uint64_t count) {
  if (!options_.run_blocks) return;
  while (frames_written_ < count && frames_written_ < frames_made_) {
    const uint64_t frame = frame_offset_ + frames_written_++;
    if (eng_reset_number_ < options_.eng_resets.size() && options_.eng_resets[eng_reset_number_].frame == frame) {
      reset_engines_at(frame);
    }
    ready_.clear();
    segmenter_.step(frame, ready_);
    for (const Block& block : ready_) run_block(block);
  }
}

uint64_t Chain::frames_estimate() const {
  const uint64_t local = pairs_this_start_ > kFrameDonePair ? (pairs_this_start_ - kFrameDonePair - 1) / 32 + 1 : 0;
  return frame_offset_ + local;
}

// A given count is known modulo 4096, the frame count the RTL publishes, so
// it is placed next to the estimate
uint64_t Chain::frames_done_at_stop(uint64_t estimate) const {
  if (stop_number_ >= options_.frames_done.size()) return estimate;
  const uint64_t given = options_.frames_done[stop_number_] % kFrameModulus;
  const uint64_t base = estimate >= kFrameModulus / 2 ? estimate - kFrameModulus / 2 : 0;
  const uint64_t frames_done = base + (given + kFrameModulus - base % kFrameModulus) % kFrameModulus;
  if (frames_done < frame_offset_) throw std::runtime_error("--frames-done lies before the start");
  return frames_done;
}

// The dsp_clk domain stops with the ADC clock or a reset, so every channel's
// partial block is closed with the gap flag at the last frame the RTL wrote.
// That frame is given per stop, or estimated from the pipeline depth.
void Chain::close_blocks(Close why) {
  const uint64_t frames_done = frames_done_at_stop(frames_estimate());
  if (stop_number_ >= options_.frames_done.size()) ++counts_.estimated_stops;
  ++stop_number_;

  if (options_.write_channels) {
    channel_file_ << (why == Close::End ? "END" : "STOP") << " " << index_ << " frames_done " << frames_done
                  << (why == Close::Reset ? " reset" : "") << "\n";
  }
  if (options_.run_blocks) {
    if (frames_done > frame_offset_ + frames_made_) {
      throw std::runtime_error("--frames-done lies past the frames the channelizer made");
    }
    write_frames(frames_done - frame_offset_);
    ready_.clear();
    segmenter_.stop(frames_done, ready_);
    for (const Block& block : ready_) run_block(block);
  }
  frame_offset_ = why == Close::Reset ? 0 : restart_frame_after(frames_done);
}

void Chain::stop(uint64_t nanoseconds) {
  ++counts_.stops;
  hb_file_ << "STOP " << index_ << " " << nanoseconds << "\n";
  if (running_) close_blocks(Close::Stop);
  running_ = false;
  have_early_ = false;
  if (start_number_ < options_.starts.size()) {
    next_start_ = options_.starts[start_number_];
    if (next_start_ < index_) throw std::runtime_error("start index lies before the clock stop");
  } else {
    next_start_ = index_ + options_.resume_skip;
  }
}

// eng_rst: the reader joins at frame, every channel is disabled and the start
// numbering of the settings log begins again at 1. Blocks that ended before
// the join were run already, although the RTL may have lost those still in
// flight at the reset. The ENG_RESET line lets the checker allow for them.
void Chain::reset_engines_at(uint64_t frame) {
  ready_.clear();
  segmenter_.release(ready_);
  for (const Block& block : ready_) run_block(block);

  ++eng_reset_number_;
  ++counts_.eng_resets;
  if (options_.run_blocks) expected_file_ << "ENG_RESET\n";
  schedule_.reset_engines();
  segmenter_ = BlockSegmenter();
  segmenter_.start(frame);
}

unsigned Chain::marks_of(const Block& block) const {
  const uint32_t era = static_cast<uint32_t>(eng_reset_number_);
  unsigned kinds = 0;
  for (const BlockMark& mark : options_.marks) {
    if (mark.chan != block.chan || mark.epoch != block.epoch || mark.era != era) continue;
    if (mark.kind == BlockMark::Lost ? block.gap : mark.frame == block.start) kinds |= 1u << mark.kind;
  }
  return kinds;
}

void Chain::run_block(const Block& block) {
  ++counts_.blocks;
  const unsigned marks = marks_of(block);
  if (marks & (1u << BlockMark::Drop | 1u << BlockMark::Lost)) {
    ++counts_.marked_drops;
    schedule_.drop(block);
    return;
  }
  const bool late = marks & 1u << BlockMark::Late;
  if (late) ++counts_.marked_late;
  BlockDecision decision = schedule_.step(block);
  if (marks & 1u << BlockMark::Fresh) {
    ++counts_.marked_fresh;
    decision.ctx_valid = false;
  }
  if (!decision.dispatched) {
    ++counts_.skipped;
    return;
  }
  if (decision.flush) ++counts_.flushes;
  if (decision.settings.waveform > 1) {
    ++counts_.unmodelled;
    return;
  }

  std::vector<uint64_t> words(block.length);
  for (uint32_t k = 0; k < block.length; ++k) {
    words[k] = buffers_[block.chan][(block.start + k) % kBufferFrames];
  }
  std::vector<uint64_t> record;
  if (decision.settings.waveform == 0) {
    SoqpskDescriptor descriptor;
    descriptor.chan = static_cast<uint32_t>(block.chan);
    descriptor.start = block.start_address();
    descriptor.length = block.length;
    descriptor.time = 0;
    descriptor.ctx_valid = decision.ctx_valid;
    descriptor.gap = block.gap;
    descriptor.first = block.first;
    descriptor.late = late;
    descriptor.rate = decision.settings.rate;
    descriptor.loop = decision.settings.loop;
    set_flush(descriptor, decision.flush, 0);
    SoqpskContext context_out{};
    soqpsk_.run_block(descriptor, words, contexts_[block.chan], context_out, record);
    contexts_[block.chan] = context_out;
  } else {
    MultihDescriptor descriptor;
    descriptor.chan = static_cast<uint32_t>(block.chan);
    descriptor.start = block.start_address();
    descriptor.length = block.length;
    descriptor.time = 0;
    descriptor.ctx_valid = decision.ctx_valid;
    descriptor.gap = block.gap;
    descriptor.first = block.first;
    descriptor.late = late;
    descriptor.rate = decision.settings.rate;
    descriptor.loop = decision.settings.loop;
    set_flush(descriptor, decision.flush, 0);
    MultihContext context_out{};
    multih_.run_block(descriptor, words, multih_contexts_[block.chan], context_out, record);
    multih_contexts_[block.chan] = context_out;
  }
  ++counts_.records;

  // Output record, RECORD line and bit stream
  char text[32];
  for (uint64_t word : record) {
    std::snprintf(text, sizeof text, "%d %09llx\n", block.chan, static_cast<unsigned long long>(word));
    record_file_ << text;
  }
  const uint64_t head = record.at(0);
  const unsigned count = static_cast<unsigned>((head >> 17) & 1023);
  std::string bits;
  for (unsigned k = 0; k < count; ++k) {
    const uint64_t word = record.at(3 + k / 32);
    bits += ((word >> (31 - k % 32)) & 1) ? '1' : '0';
  }
  expected_file_ << "RECORD " << block.chan << " " << count << " " << ((head >> 16) & 1) << " "
                 << ((head >> 15) & 1) << " " << ((head >> 14) & 1) << " " << ((head >> 13) & 1);
  if (count > 0) expected_file_ << " " << bits;
  expected_file_ << "\n";
  bit_file(block.chan) << block.start << " " << count << " " << bits << "\n";
}

std::ofstream& Chain::bit_file(int chan) {
  auto found = bit_files_.find(chan);
  if (found != bit_files_.end()) return found->second;
  char name[32];
  std::snprintf(name, sizeof name, "bits_%02d.txt", chan);
  std::ofstream& file = bit_files_[chan] = open_output(options_.folder, name);
  file << "# start_frame n bits, one line per block of channel " << chan << "\n";
  return file;
}

// The ADC clock stops after the last sample, so END closes the blocks as a
// stop does
void Chain::finish() {
  if (running_) close_blocks(Close::End);
  running_ = false;
  if (eng_reset_number_ < options_.eng_resets.size()) {
    throw std::runtime_error("an --eng-reset frame was never reached");
  }

  hb_file_.flush();
  bool good = static_cast<bool>(hb_file_);
  if (options_.write_channels) good = good && channel_file_.flush();
  if (options_.run_blocks) {
    good = good && record_file_.flush() && expected_file_.flush();
    for (auto& file : bit_files_) good = good && file.second.flush();
  }
  if (!good) throw std::runtime_error("write failed");
}

}  // namespace tlmrx
