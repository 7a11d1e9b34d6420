// Block segmentation and settings-change tests
#include <algorithm>
#include <cstdio>
#include <vector>

#include "tlmrx/blocks.hpp"

using namespace tlmrx;

static int passed = 0;
static int failed = 0;

static void check(bool condition, const char* what) {
  if (condition) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL: %s\n", what);
  }
}

static std::vector<Block> run_frames(BlockSegmenter& segmenter, uint64_t from, uint64_t to) {
  std::vector<Block> ready;
  for (uint64_t f = from; f < to; f++) segmenter.step(f, ready);
  return ready;
}

// Every channel's blocks from a start to a stop: they tile the frames once,
// every block but the last ends on the channel's boundary, and the last ends
// at the stop with gap, starting at the boundary before it or at the start
static void check_stop(const std::vector<Block>& blocks, uint64_t start, uint64_t stop) {
  int shown = 0;
  auto report = [&](const char* what, int chan, const Block* b) {
    if (shown++ >= 4) return;
    if (b)
      std::printf("  start %llu, stop %llu, channel %d: %s (block %llu + %u, gap %d)\n",
                  static_cast<unsigned long long>(start), static_cast<unsigned long long>(stop), chan, what,
                  static_cast<unsigned long long>(b->start), b->length, b->gap);
    else
      std::printf("  start %llu, stop %llu, channel %d: %s\n", static_cast<unsigned long long>(start),
                  static_cast<unsigned long long>(stop), chan, what);
  };

  bool tiled = true, gaps = true, gap_start = true;
  for (int c = 0; c < kBlockChannels; c++) {
    std::vector<const Block*> own;
    for (const Block& b : blocks)
      if (b.chan == c) own.push_back(&b);
    std::sort(own.begin(), own.end(), [](const Block* x, const Block* y) { return x->start < y->start; });

    uint64_t covered = start;
    for (const Block* b : own) {
      if (b->start != covered) {
        tiled = false;
        report(b->start < covered ? "block given twice or overlapping" : "frames missing before block", c, b);
      }
      covered = b->start + b->length;
    }
    if (covered != stop) {
      tiled = false;
      report("blocks do not reach the stop", c, nullptr);
    }

    uint64_t depth = (stop + kBlockFrames - kBlockStagger * c % kBlockFrames) % kBlockFrames;
    if (depth == 0) depth = kBlockFrames;
    uint64_t expected_start = stop > start + depth ? stop - depth : start;
    int gap_count = 0;
    for (const Block* b : own) {
      bool last = b->start + b->length == stop;
      if (b->gap != last) {
        gaps = false;
        report(b->gap ? "gap on a block before the stop" : "block ending at the stop without gap", c, b);
      }
      if (b->gap) gap_count++;
      if (last && (b->start != expected_start || b->first != (b->start == start))) {
        gap_start = false;
        report("block ending at the stop starts elsewhere", c, b);
      }
    }
    if (gap_count != 1) {
      gaps = false;
      report("not exactly one gap block", c, nullptr);
    }
  }
  char text[160];
  std::snprintf(text, sizeof text, "stop at %llu after a start at %llu: every channel's blocks tile the frames once",
                static_cast<unsigned long long>(stop), static_cast<unsigned long long>(start));
  check(tiled, text);
  std::snprintf(text, sizeof text, "stop at %llu after a start at %llu: one gap block per channel, ending at the stop",
                static_cast<unsigned long long>(stop), static_cast<unsigned long long>(start));
  check(gaps, text);
  std::snprintf(text, sizeof text,
                "stop at %llu after a start at %llu: the gap block starts at the boundary before it or the start",
                static_cast<unsigned long long>(stop), static_cast<unsigned long long>(start));
  check(gap_start, text);
}

int main() {
  // Lengths from a start at 0
  check(block_length_from(0, 0) == 256, "channel 0 starts on its boundary");
  check(block_length_from(1, 0) == 8, "channel 1 first block is 8 frames");
  check(block_length_from(31, 0) == 248, "channel 31 first block is 248 frames");
  check(block_length_from(5, 40) == 256, "channel 5 on its boundary");
  check(block_length_from(5, 48) == 248, "channel 5 just past its boundary");
  check(block_length_from(0, 255) == 1, "one-frame block");
  check(restart_frame_after(1000) == 1000, "restart on a multiple of 8");
  check(restart_frame_after(1001) == 1008, "restart rounded up");

  // Steady stream: every channel's blocks tile the frames, one ready block every 8 frames.
  // A block is ready once the frame after its end has begun, so frame 2048 releases those
  // that end there.
  {
    BlockSegmenter segmenter;
    segmenter.start(0);
    std::vector<Block> ready = run_frames(segmenter, 0, 2049);
    uint64_t covered[kBlockChannels] = {};
    bool tiled = true, staggered = true, firsts = true;
    for (const Block& b : ready) {
      if (b.start != covered[b.chan]) tiled = false;
      covered[b.chan] = b.start + b.length;
      if ((b.start + b.length) % 256 != 8u * b.chan % 256) staggered = false;
      if (b.first != (b.start == 0)) firsts = false;
    }
    check(tiled, "blocks tile each channel's frames");
    check(staggered, "every block ends on its channel's boundary");
    check(firsts, "only the block from the start is first");
    // 2048 frames: channel 0 has 8 blocks, channels 1..31 have 8 full ones plus the short one
    check(ready.size() == 8 + 31 * 8, "block count over 2048 frames");
    size_t per_window = 0;
    for (const Block& b : ready)
      if (b.start + b.length > 1024 && b.start + b.length <= 1024 + 256) per_window++;
    check(per_window == 32, "32 blocks complete in each 256-frame window");
  }

  // Clock loss mid-block, then restart at the reseeded frame
  {
    BlockSegmenter segmenter;
    segmenter.start(0);
    std::vector<Block> ready = run_frames(segmenter, 0, 300);
    std::vector<Block> closed;
    segmenter.stop(300, closed);
    check(closed.size() == 32, "every channel has a partial block at frame 300");
    bool gaps = true;
    for (const Block& b : closed) {
      if (!b.gap || b.start + b.length != 300) gaps = false;
    }
    check(gaps, "partial blocks end at the stop and carry gap");
    // Channel 5's boundaries are 40 and 296, so its partial block is 296..299
    bool found = false;
    for (const Block& b : closed)
      if (b.chan == 5) found = b.start == 296 && b.length == 4;
    check(found, "channel 5 partial block 296, 4 frames");

    uint64_t restart = restart_frame_after(300);
    check(restart == 304, "reseed at 304");
    segmenter.start(restart);
    std::vector<Block> after = run_frames(segmenter, restart, restart + 257);
    check(after.size() == 32, "one short first block per channel after the restart");
    bool ok = true;
    for (const Block& b : after) {
      if (!b.first || b.start != restart || b.length != block_length_from(b.chan, restart)) ok = false;
    }
    check(ok, "first blocks after the restart start at the restart frame");
  }

  // Stop on a channel's boundary: the block holding the last frame ends at
  // the stop with gap, from the previous boundary or the stream's start.
  // Blocks are judged over step and stop together, since a block may be
  // released at its last frame or at the stop.
  {
    struct Run {
      uint64_t start, stop;
    };
    const Run runs[] = {{0, 264}, {0, 2720}, {0, 3736}, {2720, 3752}, {304, 560}, {304, 328}, {0, 256}, {0, 300},
                        {0, 3}};
    for (const Run& run : runs) {
      BlockSegmenter segmenter;
      segmenter.start(run.start);
      std::vector<Block> blocks = run_frames(segmenter, run.start, run.stop);
      segmenter.stop(run.stop, blocks);
      check_stop(blocks, run.start, run.stop);
    }

    // Every channel's boundary in turn
    for (int c = 0; c < kBlockChannels; c++) {
      uint64_t stop = 1024 + kBlockStagger * c;
      BlockSegmenter segmenter;
      segmenter.start(0);
      std::vector<Block> blocks = run_frames(segmenter, 0, stop);
      segmenter.stop(stop, blocks);
      check_stop(blocks, 0, stop);
    }
  }

  // Stop before any boundary: the gap block is also the first
  {
    BlockSegmenter segmenter;
    segmenter.start(0);
    run_frames(segmenter, 0, 3);
    std::vector<Block> closed;
    segmenter.stop(3, closed);
    check(closed.size() == 32 && closed[0].first && closed[0].gap && closed[0].length == 3,
          "early stop gives first and gap blocks of 3 frames");
  }

  // Settings and the context rule
  {
    BlockSchedule schedule;
    SettingsChange on;
    on.frame = 0;
    on.chan = 2;
    on.regs = kRegControl | kRegRate;
    on.value.enable = true;
    on.value.waveform = 0;
    on.value.rate = 0x1234;
    schedule.add_change(on);

    Block b0{2, 0, 16, true, false};
    Block b1{2, 16, 256, false, false};
    Block b2{2, 272, 256, false, false};
    Block b3{2, 528, 10, false, true};
    Block b4{2, 544, 240, true, false};

    BlockDecision d0 = schedule.step(b0);
    check(d0.dispatched && !d0.ctx_valid && d0.settings.rate == 0x1234, "first block from acquisition");
    BlockDecision d1 = schedule.step(b1);
    check(d1.dispatched && d1.ctx_valid, "second block loads the context");

    SettingsChange wave;
    wave.frame = 272;
    wave.chan = 2;
    wave.regs = kRegControl;
    wave.value.enable = true;
    wave.value.waveform = 1;
    schedule.add_change(wave);
    BlockDecision d2 = schedule.step(b2);
    check(d2.dispatched && d2.ctx_valid && d2.flush && d2.settings.waveform == 0 && d2.settings.rate == 0x1234,
          "block after a waveform change runs on the old waveform with flush");
    BlockDecision d3 = schedule.step(b3);
    check(d3.dispatched && !d3.ctx_valid && !d3.flush && d3.settings.waveform == 1,
          "the next block starts the new waveform from acquisition");
    BlockDecision d4 = schedule.step(b4);
    check(d4.ctx_valid && !d4.flush && d4.settings.waveform == 1, "first block after a gap continues the saved loops");

    SettingsChange off;
    off.frame = 784;
    off.chan = 2;
    off.regs = kRegControl;
    off.value.enable = false;
    schedule.add_change(off);
    Block b5{2, 784, 256, false, false};
    Block b6{2, 1040, 256, false, false};
    BlockDecision d5 = schedule.step(b5);
    check(!d5.dispatched, "disabled channel skips its block");
    SettingsChange again = off;
    again.frame = 1040;
    again.value.enable = true;
    again.value.waveform = 1;
    schedule.add_change(again);
    BlockDecision d6 = schedule.step(b6);
    check(d6.dispatched && !d6.ctx_valid && !d6.flush, "context broken by a skipped block, no flush");

    Block other{3, 0, 24, true, false};
    check(!schedule.step(other).dispatched, "channels start disabled");
  }

  // A waveform change written with a new rate and loop: the flush block keeps
  // the old ones, and the first block of the new waveform takes the new ones
  {
    BlockSchedule schedule;
    SettingsChange on;
    on.chan = 21;
    on.regs = kRegControl | kRegRate | kRegLoop;
    on.value.enable = true;
    on.value.rate = 0x7AE147AE;
    on.value.loop = 0x00A54D72;
    schedule.add_change(on);
    SettingsChange change = on;
    change.frame = 424;
    change.value.waveform = 1;
    change.value.rate = 0x3D70A3D7;
    change.value.loop = 0xA0A1B0D0;
    schedule.add_change(change);
    SettingsChange back = on;
    back.frame = 936;
    schedule.add_change(back);

    BlockDecision d0 = schedule.step(Block{21, 0, 168, true, false});
    BlockDecision d1 = schedule.step(Block{21, 168, 256, false, false});
    BlockDecision d2 = schedule.step(Block{21, 424, 256, false, false});
    BlockDecision d3 = schedule.step(Block{21, 680, 256, false, false});
    BlockDecision d4 = schedule.step(Block{21, 936, 256, false, false});
    BlockDecision d5 = schedule.step(Block{21, 1192, 256, false, false});
    check(d1.ctx_valid && !d1.flush && d1.settings.rate == 0x7AE147AE, "SOQPSK-TG before the change");
    check(d2.flush && d2.settings.waveform == 0 && d2.settings.rate == 0x7AE147AE &&
              d2.settings.loop == 0x00A54D72,
          "flush block keeps the old rate and loop");
    check(!d3.flush && d3.settings.waveform == 1 && d3.settings.rate == 0x3D70A3D7 &&
              d3.settings.loop == 0xA0A1B0D0 && !d3.ctx_valid,
          "first multi-h block takes the new rate and loop");
    check(d4.flush && d4.settings.waveform == 1 && d4.settings.rate == 0x3D70A3D7 &&
              d4.settings.loop == 0xA0A1B0D0,
          "flush block back to SOQPSK-TG keeps the multi-h rate and loop");
    check(!d5.flush && d5.settings.waveform == 0 && d5.settings.rate == 0x7AE147AE, "SOQPSK-TG again");
  }

  // Frame numbers repeat after a start from frame 0; the epoch tells them apart
  {
    BlockSegmenter segmenter;
    segmenter.start(0);
    std::vector<Block> first_epoch = run_frames(segmenter, 0, 40);
    std::vector<Block> closed;
    segmenter.stop(40, closed);
    segmenter.start(0);
    std::vector<Block> second_epoch = run_frames(segmenter, 0, 40);
    check(!first_epoch.empty() && first_epoch[0].epoch == 1 && !closed.empty() && closed[0].epoch == 1 &&
              !second_epoch.empty() && second_epoch[0].epoch == 2,
          "each start numbers its blocks' epoch");

    BlockSchedule schedule;
    SettingsChange on;
    on.frame = 0;
    on.epoch = 2;
    on.chan = 1;
    on.regs = kRegControl;
    on.value.enable = true;
    schedule.add_change(on);
    Block old_block{1, 0, 8, true, false, 1};
    Block new_block{1, 0, 8, true, false, 2};
    bool old_dispatched = schedule.step(old_block).dispatched;
    bool new_dispatched = schedule.step(new_block).dispatched;
    check(!old_dispatched && new_dispatched, "a change applies in its own epoch only");
  }

  // A waveform written and written back before the flush block switches
  // nothing more, and a change while the flush block waits is taken after it
  {
    BlockSchedule schedule;
    SettingsChange on;
    on.chan = 4;
    on.regs = kRegControl;
    on.value.enable = true;
    schedule.add_change(on);
    SettingsChange to_multih = on;
    to_multih.frame = 288;
    to_multih.value.waveform = 1;
    schedule.add_change(to_multih);
    SettingsChange back = on;
    back.frame = 544;
    schedule.add_change(back);

    BlockDecision d0 = schedule.step(Block{4, 0, 32, true, false});
    BlockDecision d1 = schedule.step(Block{4, 32, 256, false, false});
    BlockDecision d2 = schedule.step(Block{4, 288, 256, false, false});
    BlockDecision d3 = schedule.step(Block{4, 544, 256, false, false});
    BlockDecision d4 = schedule.step(Block{4, 800, 256, false, false});
    check(!d0.flush && !d1.flush && d1.ctx_valid, "steady SOQPSK blocks");
    check(d2.flush && d2.settings.waveform == 0 && d2.ctx_valid, "flush block on SOQPSK");
    check(!d3.flush && d3.settings.waveform == 0 && d3.ctx_valid,
          "written back before the switch: stays on SOQPSK with the flushed context");
    check(!d4.flush && d4.settings.waveform == 0 && d4.ctx_valid, "no second flush");

    // eng_rst: channels disabled, older changes that were not applied dropped,
    // changes of the new era apply
    SettingsChange stale = on;
    stale.frame = 1312;
    stale.regs = kRegRate;
    stale.value.rate = 77;
    schedule.add_change(stale);
    schedule.reset_engines();
    SettingsChange after = on;
    after.frame = 1312;
    after.era = 1;
    after.epoch = 1;
    after.regs = kRegControl;
    after.value.waveform = 1;
    schedule.add_change(after);
    BlockDecision d5 = schedule.step(Block{4, 1056, 256, true, false, 1});
    BlockDecision d6 = schedule.step(Block{4, 1312, 256, false, false, 1});
    check(!d5.dispatched, "channel disabled after eng_rst");
    check(d6.dispatched && !d6.flush && !d6.ctx_valid && d6.settings.waveform == 1 && d6.settings.rate == 0,
          "change of the new era applies at once, the older change was dropped");
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
