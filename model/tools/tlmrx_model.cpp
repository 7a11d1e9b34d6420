// Chain model: ADC stimulus in, expected unit outputs out
//
// Usage: tlmrx_model [options] <adc file> <output folder>, options in usage()
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "tlmrx/blocks.hpp"
#include "tlmrx/chain.hpp"
#include "tlmrx/soqpsk.hpp"

using namespace tlmrx;

namespace {

[[noreturn]] void usage(const std::string& message);

uint64_t parse_count(const char* text, const char* what) {
  char* end = nullptr;
  const unsigned long long value = std::strtoull(text, &end, 0);
  if (end == text || *end != '\0') usage(what);
  return value;
}

[[noreturn]] void usage(const std::string& message) {
  std::cerr << "tlmrx_model: " << message << "\n"
            << "usage: tlmrx_model [options] <adc file> <output folder>\n"
            << "  --start N            stimulus sample index of sample 0, once per start\n"
            << "  --resume-skip N      samples dropped after a STOP without --start (200000)\n"
            << "  --frames-done N      frames written before a STOP or END, once per stop (the write\n"
            << "                       side's count when dsp_rst rose, modulo 4096)\n"
            << "  --reset-rise N       stimulus sample index at which dsp_rst rose, once per rise\n"
            << "  --eng-reset F:J      eng_rst: the reader joined at write-side frame F, which it\n"
            << "                       numbers J (register 0x0307); once per pulse, in order\n"
            << "  --changes FILE       CFG, CFG_SHIFT, CFG_EQ, DROP, LOST, LATE and FRESH lines, START between\n"
            << "                       starts, ENG_RESET at each eng_rst pulse\n"
            << "  --channel C:W:RATE[:LOOP]  enable channel C from frame 0, W soqpsk or multih,\n"
            << "                       RATE in b/s, LOOP the loop word (default from the BER tools)\n"
            << "  --allow-unmodelled   exit 0 although blocks of a waveform had no model\n"
            << "  --no-blocks          stop after the channelizer\n"
            << "  --no-channels        stop after the halfband\n";
  std::exit(2);
}

constexpr double kChannelRate = 3.125e6;

// Loop gains of the SOQPSK BER tool, used when --channel gives none. They
// are copied from that tool and must follow it.
uint32_t default_soqpsk_loop(double bit_rate) {
  SoqpskLoopGains gains{};
  gains.phase_proportional = 18;
  gains.timing_proportional = 19;
  if (bit_rate >= 1.0e6) {
    gains.phase_integral = 10;
    gains.timing_integral = 10;
    gains.frequency = 9;
  } else {
    gains.phase_integral = 8;
    gains.timing_integral = 8;
    gains.frequency = 8;
  }
  return gains.encode();
}

SettingsChange parse_channel(const std::string& text) {
  std::vector<std::string> fields;
  size_t begin = 0;
  while (true) {
    const size_t end = text.find(':', begin);
    fields.push_back(text.substr(begin, end == std::string::npos ? std::string::npos : end - begin));
    if (end == std::string::npos) break;
    begin = end + 1;
  }
  if (fields.size() != 3 && fields.size() != 4) usage("--channel needs C:W:RATE or C:W:RATE:LOOP");

  SettingsChange change;
  change.chan = static_cast<int>(parse_count(fields[0].c_str(), "bad channel in --channel"));
  if (fields[1] != "soqpsk" && fields[1] != "multih") usage("--channel waveform is soqpsk or multih");
  const double rate = std::atof(fields[2].c_str());
  if (change.chan < 0 || change.chan > 31 || rate <= 0.0 || rate > 2.0e6) usage("bad --channel " + text);
  change.frame = 0;
  change.epoch = 1;
  change.regs = kRegControl | kRegRate | kRegLoop;
  change.value.enable = true;
  change.value.waveform = fields[1] == "soqpsk" ? 0 : 1;

  // The NCO counts symbols, and a multi-h symbol carries two bits
  const double symbol_rate = change.value.waveform == 0 ? rate : rate / 2.0;
  change.value.rate = static_cast<uint32_t>(std::llround(symbol_rate / kChannelRate * 4294967296.0));
  if (fields.size() == 4) {
    change.value.loop = static_cast<uint32_t>(parse_count(fields[3].c_str(), "bad loop word in --channel"));
  } else {
    change.value.loop = change.value.waveform == 0 ? default_soqpsk_loop(rate) : multih_correlative_loop(rate);
  }
  return change;
}

// Settings changes as the testbench logs them. CFG lines come from the
// scheduler and carry the reader's frame count, and so do DROP, LATE and
// FRESH (frame, channel, start number). LOST gives channel and start number. CFG_SHIFT and CFG_EQ come
// from the channelizer and carry its own frame, which restarts at every
// start, so each START line moves them on to the next start. An ENG_RESET
// line marks an eng_rst pulse: the CFG lines after it count frames from the
// reader's join and starts from 1 again.
void read_changes(const std::string& path, std::vector<SettingsChange>& changes,
                  std::vector<ChannelizerChange>& channelizer_changes, std::vector<BlockMark>& marks) {
  std::ifstream file(path);
  if (!file) usage("cannot open " + path);
  std::string line;
  int number = 0;
  size_t start = 0;
  uint32_t era = 0;
  while (std::getline(file, line)) {
    ++number;
    std::istringstream fields(line);
    std::string word;
    if (!(fields >> word) || word[0] == '#') continue;

    // A CFG line may carry a seventh field, the reader's start number
    std::istringstream counter(line);
    std::string token;
    int tokens = -1;
    while (counter >> token) ++tokens;
    const bool has_epoch = word == "CFG" && tokens == 7;
    const bool mark = word == "DROP" || word == "LATE" || word == "LOST" || word == "FRESH";
    const int count = word == "CFG" ? (has_epoch ? 7 : 6) : word == "CFG_SHIFT" ? 2 : word == "CFG_EQ" ? 4
                      : word == "LOST" ? 2 : mark ? 3 : 0;
    if (word == "START") {
      ++start;
      continue;
    }
    if (word == "ENG_RESET") {
      ++era;
      continue;
    }
    std::string field;
    std::string rest;
    long long value[7] = {};
    bool good = count > 0;
    for (int k = 0; k < count && good; ++k) {
      char* end = nullptr;
      good = static_cast<bool>(fields >> field);
      if (good) value[k] = std::strtoll(field.c_str(), &end, 0);
      good = good && *end == '\0';
    }
    if (!good || (fields >> rest)) usage(path + " line " + std::to_string(number) + " not understood: " + line);

    if (mark) {
      BlockMark block;
      block.kind = word == "DROP" ? BlockMark::Drop : word == "LATE" ? BlockMark::Late
                   : word == "FRESH" ? BlockMark::Fresh : BlockMark::Lost;
      const int base = word == "LOST" ? 0 : 1;
      if (word != "LOST") block.frame = static_cast<uint64_t>(value[0]);
      if (value[0] < 0 || value[base] < 0 || value[base] > 31 || value[base + 1] < 1) {
        usage(path + " line " + std::to_string(number) + " out of range: " + line);
      }
      block.chan = static_cast<int>(value[base]);
      block.epoch = static_cast<uint32_t>(value[base + 1]);
      block.era = era;
      marks.push_back(block);
    } else if (word == "CFG") {
      if (value[0] < 0 || value[1] < 0 || value[1] > 31 || value[2] < 0 || value[2] > 7 || value[3] < 0 ||
          value[3] > 3) {
        usage(path + " line " + std::to_string(number) + " out of range: " + line);
      }
      SettingsChange change;
      change.frame = static_cast<uint64_t>(value[0]);
      change.chan = static_cast<int>(value[1]);
      change.regs = static_cast<unsigned>(value[2]);
      change.value.enable = value[3] & 1;
      change.value.waveform = static_cast<int>((value[3] >> 1) & 1);
      change.value.rate = static_cast<uint32_t>(value[4]);
      change.value.loop = static_cast<uint32_t>(value[5]);
      if (has_epoch) change.epoch = static_cast<uint32_t>(value[6]);
      change.era = era;
      changes.push_back(change);
    } else {
      ChannelizerChange change;
      change.start = start;
      change.frame = static_cast<uint32_t>(value[0]);
      change.equalizer = word == "CFG_EQ";
      if (change.equalizer) {
        if (value[1] < 0 || value[1] > 31) usage(path + " line " + std::to_string(number) + " out of range");
        change.chan = static_cast<int>(value[1]);
        change.eq_i = static_cast<int32_t>(value[2]);
        change.eq_q = static_cast<int32_t>(value[3]);
      } else {
        change.fft_shift = static_cast<unsigned>(value[1]);
      }
      channelizer_changes.push_back(change);
    }
  }
}

}  // namespace

int main(int argc, char** argv) {
  ChainOptions options;
  std::string adc_path;
  bool allow_unmodelled = false;
  for (int a = 1; a < argc; ++a) {
    if (std::strcmp(argv[a], "--start") == 0 && a + 1 < argc) {
      options.starts.push_back(parse_count(argv[++a], "--start needs a sample index"));
    } else if (std::strcmp(argv[a], "--resume-skip") == 0 && a + 1 < argc) {
      options.resume_skip = parse_count(argv[++a], "--resume-skip needs a sample count");
    } else if (std::strcmp(argv[a], "--frames-done") == 0 && a + 1 < argc) {
      options.frames_done.push_back(parse_count(argv[++a], "--frames-done needs a frame count"));
    } else if (std::strcmp(argv[a], "--reset-rise") == 0 && a + 1 < argc) {
      options.reset_rises.push_back(parse_count(argv[++a], "--reset-rise needs a sample index"));
    } else if (std::strcmp(argv[a], "--eng-reset") == 0 && a + 1 < argc) {
      const std::string text = argv[++a];
      const size_t colon = text.find(':');
      if (colon == std::string::npos) usage("--eng-reset needs F:J");
      EngReset reset;
      reset.frame = parse_count(text.substr(0, colon).c_str(), "bad frame in --eng-reset");
      reset.join = parse_count(text.substr(colon + 1).c_str(), "bad join in --eng-reset");
      if (reset.join > reset.frame || (reset.frame - reset.join) % kFrameModulus != 0 || reset.frame % 8 != 0) {
        usage("--eng-reset F:J needs F a multiple of 8 and F - J a multiple of 4096");
      }
      options.eng_resets.push_back(reset);
    } else if (std::strcmp(argv[a], "--changes") == 0 && a + 1 < argc) {
      read_changes(argv[++a], options.changes, options.channelizer_changes, options.marks);
    } else if (std::strcmp(argv[a], "--channel") == 0 && a + 1 < argc) {
      options.changes.push_back(parse_channel(argv[++a]));
    } else if (std::strcmp(argv[a], "--allow-unmodelled") == 0) {
      allow_unmodelled = true;
    } else if (std::strcmp(argv[a], "--no-blocks") == 0) {
      options.run_blocks = false;
    } else if (std::strcmp(argv[a], "--no-channels") == 0) {
      options.write_channels = false;
      options.run_blocks = false;
    } else if (argv[a][0] == '-') {
      usage("unknown option");
    } else if (adc_path.empty()) {
      adc_path = argv[a];
    } else if (options.folder.empty()) {
      options.folder = argv[a];
    } else {
      usage("too many arguments");
    }
  }
  if (adc_path.empty() || options.folder.empty()) usage("missing arguments");

  // CFG frames after an eng_rst are the reader's, counted from its join
  for (SettingsChange& change : options.changes) {
    if (change.era == 0) continue;
    if (change.era > options.eng_resets.size()) usage("an ENG_RESET line in the changes has no --eng-reset");
    const EngReset& reset = options.eng_resets[change.era - 1];
    change.frame += reset.frame - reset.join;
  }
  for (BlockMark& mark : options.marks) {
    if (mark.era == 0) continue;
    if (mark.era > options.eng_resets.size()) usage("an ENG_RESET line in the changes has no --eng-reset");
    const EngReset& reset = options.eng_resets[mark.era - 1];
    mark.frame += reset.frame - reset.join;
  }

  std::ifstream adc(adc_path);
  if (!adc) usage("cannot open the ADC file");

  uint64_t number = 0;
  try {
    Chain chain(options);
    std::string line;
    bool ended = false;
    while (std::getline(adc, line)) {
      ++number;
      std::istringstream fields(line);
      std::string word;
      if (!(fields >> word) || word[0] == '#') continue;
      if (ended) throw std::runtime_error("line after END");

      if (word == "CLOCK") {
        if (number != 1) throw std::runtime_error("CLOCK line not first");
        continue;
      }
      if (word == "END") {
        ended = true;
        continue;
      }
      if (word == "STOP") {
        unsigned long long nanoseconds = 0;
        std::string rest;
        if (!(fields >> nanoseconds) || (fields >> rest)) throw std::runtime_error("bad STOP line");
        chain.stop(nanoseconds);
        continue;
      }

      char* end = nullptr;
      const unsigned long value = std::strtoul(word.c_str(), &end, 16);
      std::string rest;
      if (word.size() != 4 || *end != '\0' || value > 0x7fff || (fields >> rest)) {
        throw std::runtime_error("bad sample '" + line + "'");
      }
      chain.sample(static_cast<uint32_t>(value));
    }
    if (!ended) throw std::runtime_error("no END line");
    chain.finish();

    const ChainCounts& counts = chain.counts();
    auto number_of = [](uint64_t value) { return static_cast<unsigned long long>(value); };
    std::printf("%llu samples, %llu starts, %llu stops, %llu resets, %llu dropped, %llu pairs, %llu frames\n",
                number_of(counts.samples), number_of(counts.starts), number_of(counts.stops),
                number_of(counts.resets), number_of(counts.dropped), number_of(counts.pairs),
                number_of(counts.frames));
    std::printf("%llu blocks, %llu skipped, %llu records, %llu blocks without a model, %llu flushes, "
                "%llu eng_rst pulses\n",
                number_of(counts.blocks), number_of(counts.skipped), number_of(counts.records),
                number_of(counts.unmodelled), number_of(counts.flushes), number_of(counts.eng_resets));
    if (counts.marked_drops + counts.marked_late + counts.marked_fresh > 0) {
      std::printf("%llu blocks dropped, %llu marked late and %llu sent without a context as the testbench logged\n",
                  number_of(counts.marked_drops), number_of(counts.marked_late), number_of(counts.marked_fresh));
    }
    if (counts.estimated_stops > 0) {
      std::printf("frames written before %llu stops estimated from the pipeline depth\n",
                  number_of(counts.estimated_stops));
    }
    if (counts.unmodelled > 0) {
      std::fprintf(stderr, "tlmrx_model: %llu blocks have no model, expected.txt lacks them\n",
                   number_of(counts.unmodelled));
      if (!allow_unmodelled) return 3;
    }
  } catch (const std::exception& error) {
    std::cerr << "tlmrx_model: " << adc_path << " line " << number << ": " << error.what() << "\n";
    return 1;
  }
  return 0;
}
