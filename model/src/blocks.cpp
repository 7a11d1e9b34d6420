// Block segmentation and settings changes
#include "tlmrx/blocks.hpp"

namespace tlmrx {

uint32_t block_length_from(int chan, uint64_t start) {
  uint32_t boundary = kBlockStagger * static_cast<uint32_t>(chan);
  uint32_t to_boundary = (boundary + kBlockFrames - static_cast<uint32_t>(start % kBlockFrames)) % kBlockFrames;
  return to_boundary == 0 ? kBlockFrames : to_boundary;
}

uint64_t restart_frame_after(uint64_t frames_done) {
  return (frames_done + 7) & ~uint64_t{7};
}

void BlockSegmenter::start(uint64_t frame) {
  running_ = true;
  epoch_++;
  next_frame_ = frame;
  for (int c = 0; c < kBlockChannels; c++) {
    block_start_[c] = frame;
    first_[c] = true;
  }
  complete_.clear();
}

void BlockSegmenter::step(uint64_t frame, std::vector<Block>& ready) {
  if (!running_ || frame != next_frame_) return;
  next_frame_ = frame + 1;

  // Blocks that ended at this frame are ready now that it has begun
  release(ready);

  for (int c = 0; c < kBlockChannels; c++) {
    uint32_t length = block_length_from(c, block_start_[c]);
    if (block_start_[c] + length != frame + 1) continue;

    Block block;
    block.chan = c;
    block.start = block_start_[c];
    block.length = length;
    block.first = first_[c];
    block.epoch = epoch_;
    complete_.push_back(block);

    block_start_[c] = frame + 1;
    first_[c] = false;
  }
}

void BlockSegmenter::stop(uint64_t frames_done, std::vector<Block>& closed) {
  if (!running_) return;
  running_ = false;

  // A block that ends exactly at the stop holds frame S - 1, so it closes
  // the stream and carries gap like a cut one
  for (Block block : complete_) {
    block.gap = block.end() == frames_done;
    closed.push_back(block);
  }
  complete_.clear();

  for (int c = 0; c < kBlockChannels; c++) {
    if (block_start_[c] >= frames_done) continue;

    Block block;
    block.chan = c;
    block.start = block_start_[c];
    block.length = static_cast<uint32_t>(frames_done - block_start_[c]);
    block.first = first_[c];
    block.gap = true;
    block.epoch = epoch_;
    closed.push_back(block);
  }
}

void BlockSegmenter::release(std::vector<Block>& ready) {
  ready.insert(ready.end(), complete_.begin(), complete_.end());
  complete_.clear();
}

void BlockSchedule::add_change(const SettingsChange& change) {
  if (change.chan < 0 || change.chan >= kBlockChannels) return;
  pending_[change.chan].push_back(change);
}

BlockDecision BlockSchedule::step(const Block& block) {
  int c = block.chan;
  auto& pending = pending_[c];

  // Changes logged at this block
  while (!pending.empty() && pending.front().era < era_) pending.pop_front();
  while (!pending.empty() && pending.front().frame == block.start &&
         pending.front().epoch == block.epoch && pending.front().era == era_) {
    const SettingsChange& change = pending.front();
    if (change.regs & kRegControl) {
      current_[c].enable = change.value.enable;
      current_[c].waveform = change.value.waveform;
    }
    if (change.regs & kRegRate) current_[c].rate = change.value.rate;
    if (change.regs & kRegLoop) current_[c].loop = change.value.loop;
    pending.pop_front();
  }

  BlockDecision decision;
  decision.block = block;
  decision.settings = current_[c];
  decision.dispatched = current_[c].enable;

  if (!decision.dispatched) {
    have_context_[c] = false;
    flush_sent_[c] = false;
    return decision;
  }

  // A new waveform reaches a live channel one block late: the next block
  // still runs on the old one with the old rate and loop, and flushes its
  // decisions
  if (have_context_[c] && current_[c].waveform != last_[c].waveform && !flush_sent_[c]) {
    decision.flush = true;
    decision.settings.waveform = last_[c].waveform;
    decision.settings.rate = last_[c].rate;
    decision.settings.loop = last_[c].loop;
  }

  // A gap block stores its loop state, so the context stays valid through a
  // stop and the first block after the start continues from it
  decision.ctx_valid = have_context_[c] && last_[c].waveform == decision.settings.waveform;
  have_context_[c] = true;
  last_[c] = decision.settings;
  flush_sent_[c] = decision.flush;
  return decision;
}

void BlockSchedule::drop(const Block& block) {
  have_context_[block.chan] = false;
  flush_sent_[block.chan] = false;
}

void BlockSchedule::reset_engines() {
  era_++;
  for (int c = 0; c < kBlockChannels; c++) {
    current_[c] = ChannelSettings();
    have_context_[c] = false;
    last_[c] = ChannelSettings();
    flush_sent_[c] = false;
  }
}

}  // namespace tlmrx
