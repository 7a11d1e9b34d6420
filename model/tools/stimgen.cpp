// Stimulus generator: case file in, ADC samples, bit truth and host frames out
//
// Usage: stimgen <case file> <output folder>
// The case file format and every output file are described in
// doc/verification.rst.
#include "tlmrx/modulators.hpp"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

using namespace tlmrx;

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kAdcRate = 200.0e6;
constexpr double kChannelSpacing = 3.125e6;
constexpr double kChannelRate = 3.125e6;        // channel samples per second
constexpr double kFullScale = 8192.0;
constexpr int kChannels = 32;

[[noreturn]] void fail(const std::string& where, const std::string& message) {
  std::cerr << "stimgen: " << where << ": " << message << "\n";
  std::exit(2);
}

double number(const std::string& text, const std::string& where) {
  try {
    std::size_t used = 0;
    const double value = std::stod(text, &used);
    if (used != text.size()) throw std::invalid_argument(text);
    return value;
  } catch (const std::exception&) {
    fail(where, "not a number: '" + text + "'");
  }
}

std::uint64_t integer(const std::string& text, const std::string& where) {
  try {
    std::size_t used = 0;
    const std::uint64_t value = std::stoull(text, &used, 0);
    if (used != text.size()) throw std::invalid_argument(text);
    return value;
  } catch (const std::exception&) {
    fail(where, "not an integer: '" + text + "'");
  }
}

struct ChannelCase {
  int number = -1;
  Waveform waveform = Waveform::SoqpskTg;
  double bit_rate = 1.0e6;
  std::uint64_t seed = 1;
  bool has_ebn0 = false;
  double ebn0_db = 0.0;
  bool has_level = false;
  double level_dbfs = 0.0;
  double start = 0.0;
  std::size_t bits = 0;          // 0 fills the case duration
  Impairments impairments;
};

struct ClockStop {
  double time;
  double duration;
};

enum class HostOp { Sync, Read, Write, Raw, Repeat, Arp, Ping, BadFcs, Malformed };

struct HostAction {
  double time;
  HostOp op;
  std::uint32_t opcode = 0;
  std::uint32_t session = 0;
  std::uint32_t sequence = 0;
  std::uint32_t address = 0;
  std::uint32_t data = 0;
  bool has_expect = false;
  std::uint32_t expect = 0;
  int status = -1;               // answer status other than 0 that the request must get
  bool lost = false;             // the request must not be answered
  bool burst = false;            // the request may go unanswered
  bool counts_unanswered = false;  // the read counts the unanswered burst requests
  std::size_t length = 0;
  int trigger_domain = -1;       // send relative to an edge of this domain's reset
  int trigger_level = 0;         // 1 for the rising edge, 0 for the falling edge
  double trigger_offset = 0.0;
};

// Domain resets in the order of the RESET register bits
const char* const kDomains[] = {"dsp", "eng", "clk125", "rx", "reg"};

struct Case {
  double duration = 1.0e-3;
  double noise_rms = 0.0;
  std::uint64_t noise_seed = 1;
  double adc_ppm = 0.0;
  double adc_drift = 0.0;        // ppm per second
  double adc_start = 20.0e-6;    // simulation time of sample 0
  double osc_ppm = 0.0;
  double phy_ppm = 0.0;
  double pps_period = 1.0;
  double pps_first = 0.5e-3;
  double drain = 2.0e-3;         // simulation after the last sample
  double osc_stop = -1.0;        // simulation time of the oscillator stop
  double osc_stop_length = 0.0;
  std::vector<ChannelCase> channels;
  std::vector<ClockStop> stops;
  std::vector<HostAction> host;
  std::vector<std::string> checker;   // options passed to the capture checker
  std::vector<std::string> channel_checker;   // options of the channelizer comparison
  struct LoopSetting {
    Waveform waveform;
    double min_rate;
    std::uint32_t word;
  };
  std::vector<LoopSetting> loops;      // loop gain words written by configure
};

// Key-value pairs after the leading words of a line
std::map<std::string, std::string> pairs(const std::vector<std::string>& words, std::size_t first,
                                         const std::string& where) {
  std::map<std::string, std::string> result;
  if ((words.size() - first) % 2 != 0) fail(where, "keys and values do not pair up");
  for (std::size_t i = first; i < words.size(); i += 2) result[words[i]] = words[i + 1];
  return result;
}

std::vector<FadePoint> parse_fade(const std::string& text, const std::string& where) {
  std::vector<FadePoint> points;
  std::stringstream stream(text);
  std::string item;
  while (std::getline(stream, item, ',')) {
    const auto colon = item.find(':');
    if (colon == std::string::npos) fail(where, "fade point needs time:dB, got '" + item + "'");
    points.push_back({number(item.substr(0, colon), where), number(item.substr(colon + 1), where)});
  }
  return points;
}

Case read_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) fail(path, "cannot open");

  Case result;
  std::string line;
  int line_number = 0;
  while (std::getline(file, line)) {
    line_number++;
    const std::string where = path + ":" + std::to_string(line_number);
    const auto hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);

    std::vector<std::string> words;
    std::stringstream stream(line);
    for (std::string word; stream >> word;) words.push_back(word);
    if (words.empty()) continue;

    const std::string& key = words[0];
    auto need = [&](std::size_t count) {
      if (words.size() != count) fail(where, "'" + key + "' takes " + std::to_string(count - 1) + " values");
    };

    if (key == "duration") { need(2); result.duration = number(words[1], where); }
    else if (key == "noise") { need(2); result.noise_rms = number(words[1], where); }
    else if (key == "noise_seed") { need(2); result.noise_seed = integer(words[1], where); }
    else if (key == "adc_ppm") { need(2); result.adc_ppm = number(words[1], where); }
    else if (key == "adc_drift") { need(2); result.adc_drift = number(words[1], where); }
    else if (key == "adc_start") { need(2); result.adc_start = number(words[1], where); }
    else if (key == "osc_ppm") { need(2); result.osc_ppm = number(words[1], where); }
    else if (key == "phy_ppm") { need(2); result.phy_ppm = number(words[1], where); }
    else if (key == "pps_period") { need(2); result.pps_period = number(words[1], where); }
    else if (key == "pps_first") { need(2); result.pps_first = number(words[1], where); }
    else if (key == "drain") { need(2); result.drain = number(words[1], where); }
    else if (key == "check") {
      if (words.size() != 3) fail(where, "check <option> <value>");
      result.checker.push_back("--" + words[1] + " " + words[2]);
    } else if (key == "loop") {
      if (words.size() != 4) fail(where, "loop soqpsk|multih <lowest bit rate> <word>");
      Waveform waveform = Waveform::SoqpskTg;
      if (words[1] == "multih") waveform = Waveform::ArtmCpm;
      else if (words[1] != "soqpsk") fail(where, "waveform must be soqpsk or multih");
      result.loops.push_back({waveform, number(words[2], where), static_cast<std::uint32_t>(integer(words[3], where))});
    } else if (key == "check_channels") {
      if (words.size() != 3) fail(where, "check_channels <option> <value>");
      result.channel_checker.push_back("--" + words[1] + " " + words[2]);
    } else if (key == "stop") {
      need(3);
      result.stops.push_back({number(words[1], where), number(words[2], where)});
    } else if (key == "osc_stop") {
      need(3);
      if (result.osc_stop >= 0.0) fail(where, "only one osc_stop per case");
      result.osc_stop = number(words[1], where);
      result.osc_stop_length = number(words[2], where);
      if (result.osc_stop < 0.0 || result.osc_stop_length <= 0.0) fail(where, "osc_stop needs a time and a length");
    } else if (key == "phy_rst_n") {
      if (words.size() != 4 || (words[1] != "0" && words[1] != "1"))
        fail(where, "phy_rst_n 0|1 <first time> <last time>");
      if (number(words[3], where) < number(words[2], where)) fail(where, "phy_rst_n window ends before it starts");
      result.checker.push_back("--phy-rst-n " + words[1] + ":" + words[2] + ":" + words[3]);
    } else if (key == "channel") {
      if (words.size() < 3) fail(where, "channel needs a number and a waveform");
      ChannelCase channel;
      channel.number = static_cast<int>(integer(words[1], where));
      if (channel.number < 0 || channel.number >= kChannels) fail(where, "channel out of range");
      if (words[2] == "soqpsk") channel.waveform = Waveform::SoqpskTg;
      else if (words[2] == "multih") channel.waveform = Waveform::ArtmCpm;
      else fail(where, "waveform must be soqpsk or multih");

      for (const auto& [name, value] : pairs(words, 3, where)) {
        if (name == "rate") channel.bit_rate = number(value, where);
        else if (name == "seed") channel.seed = integer(value, where);
        else if (name == "ebn0") { channel.has_ebn0 = true; channel.ebn0_db = number(value, where); }
        else if (name == "level") { channel.has_level = true; channel.level_dbfs = number(value, where); }
        else if (name == "start") channel.start = number(value, where);
        else if (name == "bits") channel.bits = integer(value, where);
        else if (name == "offset") channel.impairments.carrier_offset = number(value, where);
        else if (name == "doppler") channel.impairments.doppler_rate = number(value, where);
        else if (name == "phase") channel.impairments.carrier_phase = number(value, where);
        else if (name == "timing_ppm") channel.impairments.timing_ppm = number(value, where);
        else if (name == "timing_drift") channel.impairments.timing_drift = number(value, where);
        else if (name == "fade") channel.impairments.fade = parse_fade(value, where);
        else fail(where, "unknown channel key '" + name + "'");
      }
      if (channel.has_ebn0 == channel.has_level) fail(where, "give exactly one of ebn0 and level");
      if (channel.bit_rate < 0.5e6 || channel.bit_rate > 1.5e6) fail(where, "bit rate outside 0.5 to 1.5 Mb/s");
      // A channel given again is a later burst of another waveform or rate,
      // which must start after the earlier one has ended
      for (const auto& other : result.channels) {
        if (other.number != channel.number) continue;
        if (other.bits == 0) fail(where, "an earlier burst of this channel needs 'bits'");
        const double end = other.start + (other.bits + 8.0) / other.bit_rate;
        if (channel.start < end) fail(where, "burst starts before the channel's earlier one has ended");
      }
      result.channels.push_back(channel);
    } else if (key == "configure") {
      // Per-channel settings for every channel given so far, 3 us apart:
      // loop gains and the timing NCO step first, then the control word
      // (bit 0 enable, bit 1 multi-h) that enables the channel
      if (words.size() != 2) fail(where, "configure <time>");
      double time = number(words[1], where);
      std::vector<int> configured;
      for (const auto& channel : result.channels) {
        bool seen = false;
        for (int number : configured) seen = seen || number == channel.number;
        if (seen) continue;
        configured.push_back(channel.number);
        const double symbol_rate = channel.waveform == Waveform::SoqpskTg ? channel.bit_rate : channel.bit_rate / 2.0;
        const auto base = static_cast<std::uint32_t>(0x2000 + 32 * channel.number);
        HostAction control;
        control.time = time;
        control.op = HostOp::Write;
        control.address = base;
        control.data = channel.waveform == Waveform::SoqpskTg ? 1 : 3;

        // The loop line with the highest rate at or below the channel's
        const Case::LoopSetting* chosen = nullptr;
        for (const auto& setting : result.loops) {
          if (setting.waveform == channel.waveform && setting.min_rate <= channel.bit_rate &&
              (chosen == nullptr || setting.min_rate > chosen->min_rate)) {
            chosen = &setting;
          }
        }
        HostAction loop = control;
        loop.address = base + 2;
        loop.data = chosen != nullptr ? chosen->word : 0;

        HostAction rate = control;
        rate.time = time + 3e-6;
        rate.address = base + 1;
        rate.data = static_cast<std::uint32_t>(std::llround(symbol_rate / kChannelRate * 4294967296.0));

        control.time = time + 6e-6;
        result.host.push_back(loop);
        result.host.push_back(rate);
        result.host.push_back(control);
        time += 9e-6;
      }
    } else if (key == "poll") {
      if (words.size() != 5 && !(words.size() == 7 && words[5] == "expect"))
        fail(where, "poll <first time> <last time> <step> <address> [expect <value>]");
      const double last = number(words[2], where);
      const double step = number(words[3], where);
      if (step <= 0.0) fail(where, "poll step must be positive");
      for (double time = number(words[1], where); time <= last + 1e-12; time += step) {
        HostAction action;
        action.time = time;
        action.op = HostOp::Read;
        action.address = integer(words[4], where);
        if (words.size() == 7) {
          action.has_expect = true;
          action.expect = integer(words[6], where);
        }
        result.host.push_back(action);
      }
    } else if (key == "sync" || key == "read" || key == "write" || key == "raw" || key == "repeat" ||
               key == "arp" || key == "ping" || key == "badfcs" || key == "malformed" || key == "burst") {
      if (words.size() < 2) fail(where, "'" + key + "' needs a time");
      HostAction action;
      // @rise:<domain>:<earliest>[+<offset>] sends the frame that long after
      // the first edge of the domain's reset following the earliest time
      if (words[1][0] == '@') {
        std::vector<std::string> fields;
        std::stringstream trigger(words[1].substr(1));
        for (std::string field; std::getline(trigger, field, ':');) fields.push_back(field);
        if (fields.size() != 3 || (fields[0] != "rise" && fields[0] != "fall"))
          fail(where, "trigger is @rise|fall:<domain>:<earliest>[+<offset>]");
        action.trigger_level = fields[0] == "rise" ? 1 : 0;
        for (int d = 0; d < 5; d++) {
          if (fields[1] == kDomains[d]) action.trigger_domain = d;
        }
        if (action.trigger_domain < 0) fail(where, "unknown reset domain '" + fields[1] + "'");
        const auto plus = fields[2].find('+', 1);
        action.time = number(fields[2].substr(0, plus), where);
        if (plus != std::string::npos) action.trigger_offset = number(fields[2].substr(plus + 1), where);
      } else {
        action.time = number(words[1], where);
      }
      std::size_t rest = 2;
      std::size_t copies = 1;
      if (key == "sync") {
        action.op = HostOp::Sync;
        if (words.size() != 4) fail(where, "sync <time> <session> <sequence>");
        action.session = integer(words[2], where);
        action.sequence = integer(words[3], where);
        rest = 4;
      } else if (key == "read") {
        action.op = HostOp::Read;
        if (words.size() < 3) fail(where, "read <time> <address> [expect <value>]");
        action.address = integer(words[2], where);
        rest = 3;
      } else if (key == "burst") {
        action.op = HostOp::Read;
        action.burst = true;
        if (words.size() < 4) fail(where, "burst <time> <count> <address>");
        copies = integer(words[2], where);
        if (copies == 0) fail(where, "a burst needs at least one request");
        action.address = integer(words[3], where);
        rest = 4;
      } else if (key == "write") {
        action.op = HostOp::Write;
        if (words.size() < 4) fail(where, "write <time> <address> <data>");
        action.address = integer(words[2], where);
        action.data = integer(words[3], where);
        rest = 4;
      } else if (key == "raw") {
        action.op = HostOp::Raw;
        if (words.size() < 7) fail(where, "raw <time> <opcode> <session> <sequence> <address> <data>");
        action.opcode = integer(words[2], where);
        action.session = integer(words[3], where);
        action.sequence = integer(words[4], where);
        action.address = integer(words[5], where);
        action.data = words.size() > 6 ? integer(words[6], where) : 0;
        rest = 7;
      } else if (key == "repeat") {
        action.op = HostOp::Repeat;
      } else if (key == "arp") {
        action.op = HostOp::Arp;
      } else if (key == "ping") {
        action.op = HostOp::Ping;
        if (words.size() < 3) fail(where, "ping <time> <payload bytes>");
        action.length = integer(words[2], where);
        rest = 3;
      } else if (key == "malformed") {
        action.op = HostOp::Malformed;
      } else {
        action.op = HostOp::BadFcs;
      }
      while (rest < words.size()) {
        if (words[rest] == "expect" && rest + 1 < words.size()) {
          action.has_expect = true;
          action.expect = integer(words[rest + 1], where);
          rest += 2;
        } else if (words[rest] == "status" && rest + 1 < words.size()) {
          action.status = static_cast<int>(integer(words[rest + 1], where));
          rest += 2;
        } else if (words[rest] == "lost") {
          action.lost = true;
          rest += 1;
        } else if (words[rest] == "counts_unanswered" && action.op == HostOp::Read && !action.burst) {
          action.counts_unanswered = true;
          rest += 1;
        } else {
          fail(where, "unexpected words after '" + key + "'");
        }
      }
      if (action.burst && action.lost) fail(where, "a burst request is judged by its answer, not marked lost");
      for (std::size_t copy = 0; copy < copies; copy++) result.host.push_back(action);
    } else {
      fail(where, "unknown key '" + key + "'");
    }
  }
  return result;
}

// Gaussian samples from the fixed mt19937_64 sequence (Box-Muller), so a case
// gives the same file with any standard library
class Gaussian {
 public:
  explicit Gaussian(std::uint64_t seed) : generator_(seed) {}
  double next() {
    if (has_spare_) {
      has_spare_ = false;
      return spare_;
    }
    const double u1 = (static_cast<double>(generator_() >> 11) + 1.0) / 9007199254740993.0;
    const double u2 = static_cast<double>(generator_() >> 11) / 9007199254740992.0;
    const double radius = std::sqrt(-2.0 * std::log(u1));
    spare_ = radius * std::sin(2.0 * kPi * u2);
    has_spare_ = true;
    return radius * std::cos(2.0 * kPi * u2);
  }

 private:
  std::mt19937_64 generator_;
  bool has_spare_ = false;
  double spare_ = 0.0;
};

std::vector<uint8_t> channel_bits(std::uint64_t seed, std::size_t count) {
  std::mt19937_64 generator(seed);
  std::vector<uint8_t> bits(count);
  for (auto& bit : bits) bit = static_cast<uint8_t>(generator() >> 63);
  return bits;
}

// Host frames
const std::uint8_t kHostMac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
const std::uint8_t kDeviceMac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
const std::uint8_t kBroadcast[6] = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
constexpr std::uint32_t kHostIp = 0xC0A80A01;
constexpr std::uint32_t kDeviceIp = 0xC0A80A02;
constexpr std::uint16_t kHostPort = 50100;
constexpr std::uint16_t kRegPort = 50001;

void put16(std::vector<std::uint8_t>& frame, std::uint32_t value) {
  frame.push_back(static_cast<std::uint8_t>(value >> 8));
  frame.push_back(static_cast<std::uint8_t>(value));
}

void put32(std::vector<std::uint8_t>& frame, std::uint32_t value) {
  put16(frame, value >> 16);
  put16(frame, value & 0xFFFF);
}

std::uint16_t ones_sum(const std::vector<std::uint8_t>& bytes, std::size_t start, std::size_t length) {
  std::uint32_t sum = 0;
  for (std::size_t i = 0; i < length; i += 2) {
    const std::uint32_t high = bytes[start + i];
    const std::uint32_t low = i + 1 < length ? bytes[start + i + 1] : 0;
    sum += (high << 8) | low;
  }
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return static_cast<std::uint16_t>(~sum & 0xFFFF);
}

std::uint32_t crc32(const std::vector<std::uint8_t>& bytes) {
  std::uint32_t crc = 0xFFFFFFFF;
  for (std::uint8_t byte : bytes) {
    crc ^= byte;
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xEDB88320 & (0U - (crc & 1)));
  }
  return ~crc;
}

void ethernet_header(std::vector<std::uint8_t>& frame, const std::uint8_t* destination, std::uint16_t type) {
  frame.insert(frame.end(), destination, destination + 6);
  frame.insert(frame.end(), kHostMac, kHostMac + 6);
  put16(frame, type);
}

std::vector<std::uint8_t> ipv4_frame(std::uint8_t protocol, const std::vector<std::uint8_t>& payload,
                                     std::uint16_t identification) {
  std::vector<std::uint8_t> frame;
  ethernet_header(frame, kDeviceMac, 0x0800);
  const std::size_t ip = frame.size();
  frame.push_back(0x45);
  frame.push_back(0x00);
  put16(frame, static_cast<std::uint32_t>(20 + payload.size()));
  put16(frame, identification);
  put16(frame, 0x4000);
  frame.push_back(64);
  frame.push_back(protocol);
  put16(frame, 0);
  put32(frame, kHostIp);
  put32(frame, kDeviceIp);
  const std::uint16_t checksum = ones_sum(frame, ip, 20);
  frame[ip + 10] = static_cast<std::uint8_t>(checksum >> 8);
  frame[ip + 11] = static_cast<std::uint8_t>(checksum);
  frame.insert(frame.end(), payload.begin(), payload.end());
  return frame;
}

std::vector<std::uint8_t> register_request(std::uint32_t opcode, std::uint32_t session, std::uint32_t sequence,
                                           std::uint32_t address, std::uint32_t data, std::uint16_t identification) {
  std::vector<std::uint8_t> udp;
  put16(udp, kHostPort);
  put16(udp, kRegPort);
  put16(udp, 24);
  put16(udp, 0);
  put16(udp, 0x544C);
  udp.push_back(1);
  udp.push_back(static_cast<std::uint8_t>(opcode));
  put16(udp, session);
  put16(udp, sequence);
  put16(udp, address);
  put16(udp, 0);
  put32(udp, data);
  return ipv4_frame(17, udp, identification);
}

std::vector<std::uint8_t> arp_request() {
  std::vector<std::uint8_t> frame;
  ethernet_header(frame, kBroadcast, 0x0806);
  put16(frame, 1);
  put16(frame, 0x0800);
  frame.push_back(6);
  frame.push_back(4);
  put16(frame, 1);
  frame.insert(frame.end(), kHostMac, kHostMac + 6);
  put32(frame, kHostIp);
  for (int i = 0; i < 6; i++) frame.push_back(0);
  put32(frame, kDeviceIp);
  return frame;
}

std::vector<std::uint8_t> echo_request(std::size_t length, std::uint16_t sequence, std::uint16_t identification) {
  std::vector<std::uint8_t> icmp;
  icmp.push_back(8);
  icmp.push_back(0);
  put16(icmp, 0);
  put16(icmp, 0x1234);
  put16(icmp, sequence);
  for (std::size_t i = 0; i < length; i++) icmp.push_back(static_cast<std::uint8_t>(i * 7 + 3));
  const std::uint16_t checksum = ones_sum(icmp, 0, icmp.size());
  icmp[2] = static_cast<std::uint8_t>(checksum >> 8);
  icmp[3] = static_cast<std::uint8_t>(checksum);
  return ipv4_frame(1, icmp, identification);
}

// Pad to 60 bytes and append the FCS, least significant byte first
std::vector<std::uint8_t> finish(std::vector<std::uint8_t> frame, bool bad_fcs) {
  while (frame.size() < 60) frame.push_back(0);
  std::uint32_t fcs = crc32(frame);
  if (bad_fcs) fcs ^= 0x00010000;
  for (int i = 0; i < 4; i++) frame.push_back(static_cast<std::uint8_t>(fcs >> (8 * i)));
  return frame;
}

void write_host(const Case& test, const std::string& folder) {
  std::ofstream requests(folder + "/requests.txt");
  std::ofstream expect(folder + "/expect.txt");
  if (!requests || !expect) fail(folder, "cannot write requests.txt or expect.txt");
  requests << "# generated by stimgen from the case file; host frames with FCS\n";
  expect << "# generated by stimgen from the case file; one line per host frame\n";

  // The receiver issues session identifiers from 1 at configuration, one for
  // every SYNC that is not a copy of the one that opened its current session
  std::uint32_t session = 0;
  std::uint32_t issued = 0;
  std::uint32_t opening_tag = 0;
  std::uint32_t opening_sequence = 0;
  bool opened = false;
  std::uint32_t sequence = 0;
  std::uint16_t identification = 0x100;
  std::uint16_t ping_sequence = 0;
  std::vector<std::uint8_t> last_request;
  bool corrupt_next = false;
  double previous_time = -1.0;
  bool stop_passed = test.osc_stop < 0.0;

  for (const auto& action : test.host) {
    if (action.time < previous_time) fail("host actions", "times must not go back");
    previous_time = action.time;

    // An oscillator stop loses the PLL lock, which closes the session but
    // leaves the identifier counter running
    if (!stop_passed && action.time >= test.osc_stop) {
      opened = false;
      stop_passed = true;
    }

    std::vector<std::uint8_t> frame;
    std::string kind;
    switch (action.op) {
      case HostOp::Sync:
        sequence = action.sequence;
        frame = register_request(0x01, action.session, sequence, 0, 0, identification++);
        kind = "sync";
        if (!corrupt_next && !action.lost &&
            !(opened && action.session == opening_tag && sequence == opening_sequence)) {
          issued = issued == 0xFFFF ? 1 : issued + 1;
          opened = true;
          opening_tag = action.session;
          opening_sequence = sequence;
        }
        session = issued;
        break;
      case HostOp::Read:
        sequence = (sequence + 1) & 0xFFFF;
        frame = register_request(0x02, session, sequence, action.address, 0, identification++);
        kind = "read";
        break;
      case HostOp::Write:
        sequence = (sequence + 1) & 0xFFFF;
        frame = register_request(0x03, session, sequence, action.address, action.data, identification++);
        kind = "write";
        break;
      case HostOp::Raw:
        frame = register_request(action.opcode, action.session, action.sequence, action.address, action.data,
                                 identification++);
        kind = "raw";
        break;
      case HostOp::Repeat:
        if (last_request.empty()) fail("host actions", "repeat before any request");
        frame = last_request;
        kind = "repeat";
        break;
      case HostOp::Arp:
        frame = arp_request();
        kind = "arp";
        break;
      case HostOp::Ping:
        frame = echo_request(action.length, ping_sequence++, identification++);
        kind = "ping";
        break;
      case HostOp::Malformed:
        // A register request with a wrong magic number, to be dropped unanswered
        frame = register_request(0x02, session, (sequence + 1) & 0xFFFF, 0x0109, 0, identification++);
        frame[42] ^= 0x01;
        kind = "malformed";
        break;
      case HostOp::BadFcs:
        corrupt_next = true;
        continue;
    }
    if (action.op != HostOp::Arp && action.op != HostOp::Ping && action.op != HostOp::Malformed) {
      last_request = frame;
    }

    // A host resends a lost request with the same number
    if ((corrupt_next || action.lost) && (action.op == HostOp::Read || action.op == HostOp::Write)) {
      sequence = (sequence - 1) & 0xFFFF;
    }

    const auto wire = finish(frame, corrupt_next);
    const long long time_ns = std::llround(action.time * 1e9);
    if (action.trigger_domain >= 0) {
      requests << "AFTER " << time_ns << " " << action.trigger_domain << " " << action.trigger_level << " "
               << std::llround(action.trigger_offset * 1e9) << " " << wire.size() << "\n";
    } else {
      requests << "FRAME " << time_ns << " " << wire.size() << "\n";
    }
    for (std::size_t i = 0; i < wire.size(); i++) {
      char text[4];
      std::snprintf(text, sizeof text, "%02x", wire[i]);
      requests << text << ((i % 16 == 15 || i + 1 == wire.size()) ? "\n" : " ");
    }
    expect << kind << " " << time_ns << (corrupt_next ? " badfcs" : " good");
    if (action.has_expect) {
      char text[16];
      std::snprintf(text, sizeof text, "0x%08x", action.expect);
      expect << " expect " << text;
    }
    if (action.status >= 0) expect << " status " << action.status;
    if (action.lost) expect << " lost";
    if (action.burst) expect << " burst";
    if (action.counts_unanswered) expect << " counts_unanswered";
    if (action.trigger_domain >= 0) {
      expect << " after " << (action.trigger_level ? "rise:" : "fall:") << kDomains[action.trigger_domain];
    }
    expect << "\n";
    corrupt_next = false;
  }
  requests << "END\n";
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 3) {
    std::cerr << "usage: stimgen <case file> <output folder>\n";
    return 2;
  }
  const Case test = read_case(argv[1]);
  const std::string folder = argv[2];

  // Carrier levels: Eb/N0 is taken against the white noise only, whose
  // one-sided density is 2 sigma^2 / fs for a real carrier of power A^2 / 2
  const double density = 2.0 * test.noise_rms * test.noise_rms / kAdcRate;
  std::vector<Modulator> modulators;
  std::vector<double> centres;
  std::ofstream truth(folder + "/truth.txt");
  if (!truth) fail(folder, "cannot write truth.txt");
  truth << "# generated by stimgen from the case file; channel, bit index, data bit (ahead of the SOQPSK-TG "
           "differential code), pin time in ns from sample 0\n";

  std::map<int, std::size_t> next_index;
  for (const auto& channel : test.channels) {
    double amplitude;
    if (channel.has_level) {
      amplitude = kFullScale * std::pow(10.0, channel.level_dbfs / 20.0);
    } else {
      if (test.noise_rms <= 0.0) fail(argv[1], "ebn0 needs a nonzero noise");
      amplitude = std::sqrt(2.0 * channel.bit_rate * density * std::pow(10.0, channel.ebn0_db / 10.0));
    }

    Impairments impairments = channel.impairments;
    impairments.amplitude = amplitude;
    impairments.timing_offset = channel.start;
    std::size_t count = channel.bits;
    if (count == 0) {
      const double span = test.duration - channel.start - 8.0 / channel.bit_rate;
      count = span > 0.0 ? static_cast<std::size_t>(span * channel.bit_rate) : 0;
    }
    const auto bits = channel_bits(channel.seed, count);
    modulators.emplace_back(channel.waveform, channel.bit_rate, bits, impairments);
    centres.push_back((channel.number + 0.5) * kChannelSpacing);

    const auto& modulator = modulators.back();
    truth << "CHANNEL " << channel.number << " " << (channel.waveform == Waveform::SoqpskTg ? "soqpsk" : "multih")
          << " " << channel.bit_rate << " " << count << "\n";
    std::size_t& index = next_index[channel.number];
    for (std::size_t k = 0; k < count; k++) {
      char text[64];
      std::snprintf(text, sizeof text, "%d %zu %d %.3f\n", channel.number, index + k, bits[k],
                    modulator.bit_time(k) * 1e9);
      truth << text;
    }
    index += count;

    const double ebn0 = amplitude * amplitude / (2.0 * channel.bit_rate * (density + 2.0 / 12.0 / kAdcRate));
    std::printf("channel %2d %s %.3f Mb/s, %zu bits, amplitude %.1f LSB, Eb/N0 with quantization %.1f dB\n",
                channel.number, channel.waveform == Waveform::SoqpskTg ? "SOQPSK-TG" : "ARTM CPM",
                channel.bit_rate / 1e6, count, amplitude, 10.0 * std::log10(ebn0));
  }

  // ADC samples on the drifting clock, with stops
  std::ofstream adc(folder + "/adc.txt");
  if (!adc) fail(folder, "cannot write adc.txt");
  adc << "CLOCK " << test.adc_ppm << " " << test.adc_drift << "\n";

  Gaussian noise(test.noise_seed);
  std::size_t next_stop = 0;
  std::size_t samples = 0;
  std::size_t clipped = 0;
  double t = 0.0;
  double stopped = 0.0;
  while (t < test.duration) {
    if (next_stop < test.stops.size() && t >= test.stops[next_stop].time) {
      const double duration = test.stops[next_stop].duration;
      adc << "STOP " << std::llround(duration * 1e9) << "\n";
      t += std::llround(duration * 1e9) * 1e-9;
      stopped += duration;
      next_stop++;
      continue;
    }

    double value = noise.next() * test.noise_rms;
    for (std::size_t c = 0; c < modulators.size(); c++) {
      const auto baseband = modulators[c].at(t);
      if (baseband == std::complex<double>(0.0, 0.0)) continue;
      const double cycles = centres[c] * t;
      const double angle = 2.0 * kPi * (cycles - std::floor(cycles));
      value += baseband.real() * std::cos(angle) - baseband.imag() * std::sin(angle);
    }

    long code = std::lround(value);
    int overrange = 0;
    if (code > 8191) { code = 8191; overrange = 1; }
    if (code < -8192) { code = -8192; overrange = 1; }
    clipped += overrange;
    char text[8];
    std::snprintf(text, sizeof text, "%04x\n", static_cast<unsigned>((code & 0x3FFF) | (overrange << 14)));
    adc << text;
    samples++;

    // Same recurrence as the testbench ADC model
    t += 1.0 / (kAdcRate * (1.0 + 1e-6 * (test.adc_ppm + test.adc_drift * t)));
  }
  adc << "END\n";

  write_host(test, folder);

  // Settings the testbench takes as plusargs
  std::ofstream arguments(folder + "/tb.args");
  if (!arguments) fail(folder, "cannot write tb.args");
  // The paths go straight into the stream, because a fixed buffer cut long
  // build paths short and the run then missed +run_ns
  char numbers[256];
  const int length = std::snprintf(numbers, sizeof numbers,
                                   "+adc_start_ps=%lld +osc_ppm=%g +phy_ppm=%g +pps_period_ns=%lld "
                                   "+pps_first_ns=%lld +run_ns=%lld",
                                   std::llround(test.adc_start * 1e12), test.osc_ppm, test.phy_ppm,
                                   std::llround(test.pps_period * 1e9), std::llround(test.pps_first * 1e9),
                                   std::llround((test.adc_start + t + test.drain) * 1e9));
  if (length < 0 || length >= static_cast<int>(sizeof numbers)) fail(folder, "tb.args settings do not fit");
  arguments << "+adc=" << folder << "/adc.txt +requests=" << folder << "/requests.txt +capture=" << folder
            << "/capture.txt +events=" << folder << "/events.txt +channels=" << folder << "/rtl_channels.txt "
            << numbers;
  if (test.osc_stop >= 0.0) {
    arguments << " +osc_stop_ns=" << std::llround(test.osc_stop * 1e9) << " +osc_stop_length_ns="
              << std::llround(test.osc_stop_length * 1e9);
  }
  arguments << "\n";
  arguments.close();
  if (!arguments) fail(folder, "cannot write tb.args");

  std::ofstream checker(folder + "/check.args");
  if (!checker) fail(folder, "cannot write check.args");
  for (const auto& option : test.checker) checker << option << "\n";

  std::ofstream channel_checker(folder + "/channels.args");
  if (!channel_checker) fail(folder, "cannot write channels.args");
  for (const auto& option : test.channel_checker) channel_checker << option << "\n";

  std::printf("%zu samples (%.3f ms of stream, %.3f ms stopped), %zu clipped\n", samples, t * 1e3, stopped * 1e3,
              clipped);
  return 0;
}
