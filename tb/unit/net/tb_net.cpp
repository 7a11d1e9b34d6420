// Network unit testbench: engines, RGMII link partner, register master and 1PPS
// around net_top, with every PCM and time packet compared with the C++ model.
#include "Vtb_net.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "tlmrx/packetizer.hpp"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

using tlmrx::BlockRecord;
using tlmrx::Packetizer;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name, long long value = 0, long long expected = 0) {
  if (condition) passed++;
  else failed++;
  std::printf("%s  %-60s %12lld %12lld\n", condition ? "pass" : "FAIL", name.c_str(), value, expected);
}

// ---------------------------------------------------------------------------
// Frames
// ---------------------------------------------------------------------------

using Bytes = std::vector<uint8_t>;

uint32_t crc32(const Bytes& data, std::size_t count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (std::size_t i = 0; i < count; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc & 1 ? 0xEDB88320u : 0);
  }
  return ~crc;
}

const uint64_t kHostMac = 0x0200000000AAull;
const uint64_t kDeviceMac = 0x020000000001ull;
const uint32_t kHostIp = 0xC0A80A01u;
const uint32_t kDeviceIp = 0xC0A80A02u;
const uint16_t kHostPort = 40000;
const uint16_t kRegPort = 50001;
const uint16_t kDataPort = 50000;
const uint32_t kMinuteEdge = 199 * 86400 + 5 * 3600 + 7 * 60;   // day 200, 05:07:00

void put_be(Bytes& out, uint64_t value, int bytes) {
  for (int i = bytes - 1; i >= 0; i--) out.push_back((value >> (8 * i)) & 0xFF);
}

uint64_t get_be(const Bytes& in, std::size_t at, int bytes) {
  uint64_t value = 0;
  for (int i = 0; i < bytes; i++) value = (value << 8) | in[at + i];
  return value;
}

uint64_t get_le(const Bytes& in, std::size_t at, int bytes) {
  uint64_t value = 0;
  for (int i = bytes - 1; i >= 0; i--) value = (value << 8) | in[at + i];
  return value;
}

uint16_t ones_sum(const Bytes& data, std::size_t from, std::size_t to) {
  uint32_t sum = 0;
  for (std::size_t i = from; i + 1 < to + 1; i += 2) sum += (data[i] << 8) | (i + 1 < to ? data[i + 1] : 0);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return static_cast<uint16_t>(sum);
}

// Ethernet frame with padding and FCS, without preamble
Bytes ethernet(uint64_t destination, uint64_t source, uint16_t type, const Bytes& payload) {
  Bytes frame;
  put_be(frame, destination, 6);
  put_be(frame, source, 6);
  put_be(frame, type, 2);
  frame.insert(frame.end(), payload.begin(), payload.end());
  while (frame.size() < 60) frame.push_back(0);
  uint32_t fcs = crc32(frame, frame.size());
  for (int i = 0; i < 4; i++) frame.push_back((fcs >> (8 * i)) & 0xFF);
  return frame;
}

Bytes ipv4(uint32_t source, uint32_t destination, uint8_t protocol, const Bytes& payload, uint16_t id = 7) {
  Bytes packet;
  put_be(packet, 0x4500, 2);
  put_be(packet, 20 + payload.size(), 2);
  put_be(packet, id, 2);
  put_be(packet, 0x4000, 2);
  packet.push_back(64);
  packet.push_back(protocol);
  put_be(packet, 0, 2);
  put_be(packet, source, 4);
  put_be(packet, destination, 4);
  uint16_t checksum = static_cast<uint16_t>(~ones_sum(packet, 0, 20));
  packet[10] = checksum >> 8;
  packet[11] = checksum & 0xFF;
  packet.insert(packet.end(), payload.begin(), payload.end());
  return packet;
}

Bytes udp(uint16_t source, uint16_t destination, const Bytes& payload) {
  Bytes datagram;
  put_be(datagram, source, 2);
  put_be(datagram, destination, 2);
  put_be(datagram, 8 + payload.size(), 2);
  put_be(datagram, 0, 2);
  datagram.insert(datagram.end(), payload.begin(), payload.end());
  return datagram;
}

Bytes register_request(uint8_t opcode, uint16_t session, uint16_t number, uint16_t address, uint32_t data,
                       uint16_t magic = 0x544C) {
  Bytes request;
  put_be(request, magic, 2);
  request.push_back(1);
  request.push_back(opcode);
  put_be(request, session, 2);
  put_be(request, number, 2);
  put_be(request, address, 2);
  put_be(request, 0, 2);
  put_be(request, data, 4);
  return request;
}

Bytes arp_request(uint32_t target) {
  Bytes arp;
  put_be(arp, 0x0001, 2);
  put_be(arp, 0x0800, 2);
  arp.push_back(6);
  arp.push_back(4);
  put_be(arp, 1, 2);
  put_be(arp, kHostMac, 6);
  put_be(arp, kHostIp, 4);
  put_be(arp, 0, 6);
  put_be(arp, target, 4);
  return ethernet(0xFFFFFFFFFFFFull, kHostMac, 0x0806, arp);
}

struct Answer {
  uint8_t opcode;
  uint16_t session, number, address;
  uint8_t status;
  uint32_t data;
};

struct ReceivedFrame {
  Bytes bytes;          // destination MAC to the end of the FCS
  uint64_t time_ps;
  bool preamble_ok;
  bool fcs_ok;
};

// ---------------------------------------------------------------------------
// Engine records
// ---------------------------------------------------------------------------

struct PendingRecord {
  BlockRecord record;
  std::vector<uint64_t> words;
  int phase;            // 0 before the reset test, 1 after
  uint64_t release_ps = 0;
  uint64_t head_time_ps = 0;
  uint64_t last_time_ps = 0;
  bool started = false;
  bool finished = false;
  bool lost = false;
  bool garbage = false;   // malformed words that must give no packet
};

class Bench {
 public:
  explicit Bench(unsigned seed) : random_(seed) {
    top_ = std::make_unique<Vtb_net>();
    clocks_ = {{&top_->eng_clk, 6667, 0}, {&top_->clk125, 4000, 0}, {&top_->rx_clk, 4001, 1000},
               {&top_->reg_clk, 10000, 3000}};
  }

  Vtb_net& top() { return *top_; }
  uint64_t now() const { return time_ps_; }

  // Scenario steps -----------------------------------------------------------

  void run_for(uint64_t ps) {
    uint64_t end = time_ps_ + ps;
    while (time_ps_ < end) step();
  }

  bool run_until(const std::function<bool()>& done, uint64_t timeout_ps) {
    uint64_t end = time_ps_ + timeout_ps;
    while (!done()) {
      if (time_ps_ >= end) return false;
      step();
    }
    return true;
  }

  void send_frame(const Bytes& frame, bool error = false, uint8_t preamble = 0x55) {
    std::deque<std::pair<uint8_t, bool>>& stream = rx_stream_;
    for (int i = 0; i < 7; i++) stream.push_back({i == 3 ? preamble : 0x55, true});
    stream.push_back({0xD5, true});
    for (std::size_t i = 0; i < frame.size(); i++) stream.push_back({frame[i], true});
    if (error) rx_error_at_.insert(rx_sent_ + stream.size() - frame.size() / 2);
    for (int i = 0; i < 12; i++) stream.push_back({0x00, false});
  }

  void send_request(const Bytes& request, uint16_t port = kHostPort) {
    send_frame(ethernet(kDeviceMac, kHostMac, 0x0800,
                        ipv4(kHostIp, kDeviceIp, 17, udp(port, kRegPort, request))));
  }

  // Register request and answer; returns false on timeout
  bool request(const Bytes& payload, Answer* answer, uint64_t timeout_ps = 200'000'000,
               uint16_t port = kHostPort) {
    std::size_t before = answers_.size();
    send_request(payload, port);
    if (!run_until([&] { return answers_.size() > before; }, timeout_ps)) return false;
    *answer = answers_[before];
    return true;
  }

  bool rb_access(bool write, uint16_t address, uint32_t data, uint32_t* read, bool* error) {
    rb_queue_.push_back({write, address, data});
    std::size_t before = rb_results_.size();
    if (!run_until([&] { return rb_results_.size() > before; }, 10'000'000)) return false;
    *read = rb_results_[before].first;
    *error = rb_results_[before].second;
    return true;
  }

  uint32_t read_register(uint16_t address) {
    uint32_t value = 0;
    bool error = false;
    if (!rb_access(false, address, 0, &value, &error) || error) {
      check(false, "register read 0x" + std::to_string(address));
    }
    return value;
  }

  void write_register(uint16_t address, uint32_t value) {
    uint32_t ignored = 0;
    bool error = false;
    if (!rb_access(true, address, value, &ignored, &error) || error) check(false, "register write");
  }

  void pulse_pps(uint64_t rtc, uint32_t seconds) { pps_queue_.push_back({rtc, seconds}); }

  bool rx_idle() const { return rx_stream_.empty(); }

  void queue_garbage(unsigned engine, const std::vector<uint64_t>& words) {
    PendingRecord pending;
    pending.words = words;
    pending.garbage = true;
    pending.phase = -1;
    records_.push_back(pending);
    engine_queue_[engine].push_back(records_.size() - 1);
  }

  void queue_record(const BlockRecord& record, int phase, uint64_t release_ps = 0) {
    PendingRecord pending;
    pending.release_ps = release_ps;
    pending.record = record;
    pending.words = tlmrx::encode_record(record);
    pending.phase = phase;
    records_.push_back(pending);
    engine_queue_[record.chan % 5].push_back(records_.size() - 1);
  }

  void assert_resets(bool value) {
    top_->por_rst = value;
    top_->clk125_rst = value;
    top_->rx_rst = value;
    top_->eng_rst = value;
  }

  // State seen by the checks --------------------------------------------------

  std::vector<ReceivedFrame> frames_;
  std::vector<Answer> answers_;
  std::vector<std::pair<uint32_t, bool>> rb_results_;
  std::vector<PendingRecord> records_;
  std::map<uint16_t, uint32_t> register_map_;
  std::map<uint16_t, int> executions_;
  int reply_sent_pulses_ = 0;
  int short_gaps_ = 0;
  int bad_preambles_ = 0;
  bool engines_paused_ = false;
  unsigned engine_mask_ = 0x1F;
  int cut_engine_ = -1;
  std::size_t cut_after_ = 0;
  bool release_clk125_with_access_ = false;
  uint64_t held_back_ = 0;   // engine clocks with a word refused by the queue
  uint64_t rx_refused_ = 0;  // closing entries refused by a full receive FIFO
  int regreq_hold_ = 0;   // clocks the next bus access takes, when set

 private:
  struct Clock {
    CData* signal;
    uint64_t half_ps;
    uint64_t next_ps;
  };

  struct RbOp {
    bool write;
    uint16_t address;
    uint32_t data;
  };

  void step() {
    uint64_t next = UINT64_MAX;
    for (auto& clock : clocks_) next = std::min(next, clock.next_ps);
    time_ps_ = next;
    for (auto& clock : clocks_) {
      if (clock.next_ps != next) continue;
      clock.next_ps += clock.half_ps;
      bool rising = !*clock.signal;
      if (clock.signal == &top_->eng_clk && rising) before_eng_edge();
      if (clock.signal == &top_->clk125 && rising) before_clk125_edge();
      if (clock.signal == &top_->reg_clk && rising) before_reg_edge();
      if (clock.signal == &top_->rx_clk && rising && top_->rx_refused) rx_refused_++;
      *clock.signal = rising;
      top_->eval();
      if (clock.signal == &top_->clk125) after_clk125_edge(rising);
      if (clock.signal == &top_->rx_clk) after_rx_edge(rising);
      if (clock.signal == &top_->eng_clk && rising) after_eng_edge();
      if (clock.signal == &top_->reg_clk && rising) after_reg_edge();
      top_->eval();
    }
  }

  // Engines: one queue each, random stalls
  void before_eng_edge() {
    for (int e = 0; e < 5; e++) {
      engine_taken_[e] = ((top_->out_valid >> e) & 1) && ((top_->out_ready >> e) & 1);
      if (((top_->out_valid >> e) & 1) && !((top_->out_ready >> e) & 1) && !top_->eng_rst) held_back_++;
    }
  }

  void after_eng_edge() {
    uint32_t valid = 0, last = 0;
    for (int e = 0; e < 5; e++) {
      auto& queue = engine_queue_[e];

      // An engine reset loses the record in progress
      if (top_->eng_rst) {
        if (engine_word_[e] > 0 && !queue.empty()) {
          records_[queue.front()].lost = true;
          records_[queue.front()].finished = true;
          queue.pop_front();
          engine_word_[e] = 0;
        }
        continue;
      }
      if (engine_taken_[e] && !queue.empty()) {
        PendingRecord& record = records_[queue.front()];
        if (engine_word_[e] == 0) record.head_time_ps = time_ps_;
        record.started = true;
        engine_word_[e]++;
        if (engine_word_[e] == record.words.size()) {
          record.finished = true;
          record.last_time_ps = time_ps_;
          queue.pop_front();
          engine_word_[e] = 0;
        }
      }
      bool hold = engine_word_[e] == 0 &&
                  (engines_paused_ || !((engine_mask_ >> e) & 1) ||
                   (!queue.empty() && records_[queue.front()].release_ps > time_ps_));
      if (e == cut_engine_ && engine_word_[e] == cut_after_) hold = true;
      if (!queue.empty() && !hold && random_() % 5 != 0) {
        PendingRecord& record = records_[queue.front()];
        uint64_t word = record.words[engine_word_[e]];
        valid |= 1u << e;
        if (engine_word_[e] + 1 == record.words.size()) last |= 1u << e;
        for (int b = 0; b < 36; b++) {
          int bit = 36 * e + b;
          uint32_t& chunk = top_->out_data_flat[bit / 32];
          chunk = (chunk & ~(1u << (bit % 32))) | (uint32_t((word >> b) & 1) << (bit % 32));
        }
      }
    }
    top_->out_valid = valid;
    top_->out_last = last;
  }

  // clk125: register master, local bus, transmit pins
  void before_clk125_edge() {
    regreq_seen_ = top_->regreq_valid;
    rb_answer_ = top_->rb_ack;
    rb_answer_data_ = top_->rb_rdata;
    rb_answer_error_ = top_->rb_err;
    if (top_->reply_sent) reply_sent_pulses_++;
  }

  void after_clk125_edge(bool rising) {
    if (rising) {
      tx_low_ = top_->rgmii_txd;
      tx_enable_ = top_->rgmii_tx_ctl;
      drive_register_master();
      drive_local_bus();
    } else {
      uint8_t byte = static_cast<uint8_t>(tx_low_ | (top_->rgmii_txd << 4));
      bool error = tx_enable_ != top_->rgmii_tx_ctl;
      take_tx_byte(byte, tx_enable_, error);
    }
  }

  void drive_register_master() {
    top_->regreq_done = 0;
    if (regreq_countdown_ > 0) {
      if (regreq_hold_ > 0) {
        regreq_countdown_ = regreq_hold_;
        regreq_hold_ = 0;
      }
      if (--regreq_countdown_ == 0) {
        uint16_t address = top_->regreq_addr;
        top_->regreq_done = 1;
        top_->regreq_status = address == 0x0BAD ? 1 : address == 0x0DEA ? 2 : 0;
        top_->regreq_rdata = 0;
        if (top_->regreq_status == 0) {
          if (top_->regreq_we) register_map_[address] = top_->regreq_wdata;
          else top_->regreq_rdata = register_map_[address];
        }
        executions_[address]++;
      }
    } else if (regreq_seen_ && !regreq_busy_) {
      regreq_busy_ = true;
      regreq_countdown_ = 5 + random_() % 40;
    } else if (!regreq_seen_) {
      regreq_busy_ = false;
    }
  }

  void drive_local_bus() {
    top_->rb_req = 0;
    if (rb_pending_) {
      if (rb_answer_) {
        rb_results_.push_back({rb_answer_data_, rb_answer_error_ != 0});
        rb_pending_ = false;
      } else if (++rb_wait_ > 16) {
        rb_results_.push_back({0xDEADDEAD, true});
        rb_pending_ = false;
      }
    } else if (!rb_queue_.empty() && (!top_->clk125_rst || release_clk125_with_access_)) {
      if (release_clk125_with_access_) {
        top_->clk125_rst = 0;
        release_clk125_with_access_ = false;
      }
      RbOp op = rb_queue_.front();
      rb_queue_.pop_front();
      top_->rb_req = 1;
      top_->rb_we = op.write;
      top_->rb_addr = op.address;
      top_->rb_wdata = op.data;
      rb_pending_ = true;
      rb_wait_ = 0;
    }
  }

  void take_tx_byte(uint8_t byte, bool enable, bool error) {
    if (enable) {
      if (error) tx_error_ = true;
      if (tx_current_.empty() && tx_idle_ < 12 && tx_seen_frame_) short_gaps_++;
      tx_current_.push_back(byte);
      tx_idle_ = 0;
      return;
    }
    tx_idle_++;
    if (tx_current_.empty()) return;
    ReceivedFrame frame;
    frame.time_ps = time_ps_;
    frame.preamble_ok = tx_current_.size() > 8 && !tx_error_;
    for (int i = 0; i < 8 && frame.preamble_ok; i++)
      frame.preamble_ok = tx_current_[i] == (i == 7 ? 0xD5 : 0x55);
    if (!frame.preamble_ok) bad_preambles_++;
    if (tx_current_.size() > 8) frame.bytes.assign(tx_current_.begin() + 8, tx_current_.end());
    frame.fcs_ok = frame.bytes.size() >= 64 && crc32(frame.bytes, frame.bytes.size() - 4) ==
                                                   get_le(frame.bytes, frame.bytes.size() - 4, 4);
    tx_current_.clear();
    tx_error_ = false;
    tx_seen_frame_ = true;
    frames_.push_back(frame);
    if (frame.fcs_ok) handle_answer(frames_.back());
  }

  void handle_answer(const ReceivedFrame& frame) {
    const Bytes& f = frame.bytes;
    if (f.size() < 58 + 4 || get_be(f, 12, 2) != 0x0800 || f[23] != 17) return;
    if (get_be(f, 34, 2) != kRegPort) return;
    Answer answer;
    answer.opcode = f[45];
    answer.session = static_cast<uint16_t>(get_be(f, 46, 2));
    answer.number = static_cast<uint16_t>(get_be(f, 48, 2));
    answer.address = static_cast<uint16_t>(get_be(f, 50, 2));
    answer.status = f[52];
    answer.data = static_cast<uint32_t>(get_be(f, 54, 4));
    answers_.push_back(answer);
  }

  // rx_clk: link partner transmit, centre-aligned nibbles
  void after_rx_edge(bool rising) {
    if (!rising) {
      if (!rx_stream_.empty()) {
        rx_byte_ = rx_stream_.front();
        rx_stream_.pop_front();
        rx_sent_++;
      } else {
        rx_byte_ = {0, false};
      }
      rx_errored_ = rx_error_at_.count(rx_sent_) > 0;
      top_->rgmii_rxd = rx_byte_.first & 0xF;
      top_->rgmii_rx_ctl = rx_byte_.second;
    } else {
      top_->rgmii_rxd = rx_byte_.first >> 4;
      top_->rgmii_rx_ctl = rx_byte_.second ^ rx_errored_;
    }
  }

  // reg_clk: 1PPS pulse with its words changed in the same cycle
  void before_reg_edge() {}

  void after_reg_edge() {
    top_->pps_pulse = 0;
    if (!pps_queue_.empty() && ++pps_wait_ > 4) {
      top_->pps_pulse = 1;
      top_->pps_rtc = pps_queue_.front().first;
      top_->time_seconds = pps_queue_.front().second;
      pps_queue_.pop_front();
      pps_wait_ = 0;
    }
  }

  std::unique_ptr<Vtb_net> top_;
  std::vector<Clock> clocks_;
  uint64_t time_ps_ = 0;
  std::mt19937 random_;

  std::deque<std::size_t> engine_queue_[5];
  std::size_t engine_word_[5] = {0, 0, 0, 0, 0};
  bool engine_taken_[5] = {false, false, false, false, false};

  bool regreq_seen_ = false;
  bool regreq_busy_ = false;
  int regreq_countdown_ = 0;

  std::deque<RbOp> rb_queue_;
  bool rb_pending_ = false;
  int rb_wait_ = 0;
  bool rb_answer_ = false;
  uint32_t rb_answer_data_ = 0;
  bool rb_answer_error_ = false;

  uint8_t tx_low_ = 0;
  bool tx_enable_ = false;
  bool tx_error_ = false;
  Bytes tx_current_;
  int tx_idle_ = 100;
  bool tx_seen_frame_ = false;

  std::deque<std::pair<uint8_t, bool>> rx_stream_;
  std::pair<uint8_t, bool> rx_byte_ = {0, false};
  std::set<uint64_t> rx_error_at_;

 public:
  uint64_t rx_sent_ = 0;

 private:
  bool rx_errored_ = false;

  std::deque<std::pair<uint64_t, uint32_t>> pps_queue_;
  int pps_wait_ = 0;
};

// ---------------------------------------------------------------------------
// Data stream checks
// ---------------------------------------------------------------------------

struct StreamCheck {
  std::map<unsigned, std::vector<Bytes>> pcm;      // channel to packets in arrival order
  std::map<unsigned, std::vector<uint64_t>> arrival;
  std::vector<Bytes> time_packets;
  int datagrams = 0;
  int bad_ip = 0;
  int bad_udp = 0;
  int bad_transfer = 0;
  int bad_packet = 0;
  int over_limit = 0;
  int sequence_breaks = 0;
  long last_sequence = -1;
};

void collect_data(const std::vector<ReceivedFrame>& frames, std::size_t from, std::size_t to, unsigned limit,
                  StreamCheck& out) {
  for (std::size_t i = from; i < to; i++) {
    const ReceivedFrame& frame = frames[i];
    const Bytes& f = frame.bytes;
    if (!frame.fcs_ok || f.size() < 46 || get_be(f, 12, 2) != 0x0800 || f[23] != 17) continue;
    if (get_be(f, 36, 2) != kDataPort) continue;
    out.datagrams++;
    uint16_t ip_total = static_cast<uint16_t>(get_be(f, 16, 2));
    bool ip_ok = f[14] == 0x45 && ones_sum(f, 14, 34) == 0xFFFF && get_be(f, 30, 4) == kHostIp &&
                 get_be(f, 26, 4) == kDeviceIp && get_be(f, 0, 6) == kHostMac && get_be(f, 6, 6) == kDeviceMac &&
                 14u + ip_total + 4 <= f.size();
    if (!ip_ok) {
      out.bad_ip++;
      continue;
    }
    uint16_t udp_length = static_cast<uint16_t>(get_be(f, 38, 2));
    if (udp_length != ip_total - 20 || get_be(f, 34, 2) != kDataPort || get_be(f, 40, 2) != 0) out.bad_udp++;
    unsigned payload = udp_length - 8;
    if (payload > limit) out.over_limit++;
    uint32_t transfer = static_cast<uint32_t>(get_le(f, 42, 4));
    if ((transfer & 0xFF) != 0x01) out.bad_transfer++;
    long sequence = transfer >> 8;
    if (out.last_sequence >= 0 && sequence != ((out.last_sequence + 1) & 0xFFFFFF)) out.sequence_breaks++;
    out.last_sequence = sequence;

    std::size_t at = 46;
    std::size_t end = 42 + payload;
    while (at < end) {
      if (end - at < 24 || get_le(f, at, 2) != 0xEB25) {
        out.bad_packet++;
        break;
      }
      uint32_t length = static_cast<uint32_t>(get_le(f, at + 4, 4));
      if (length < 24 || length % 4 != 0 || at + length > end) {
        out.bad_packet++;
        break;
      }
      Bytes packet(f.begin() + at, f.begin() + at + length);
      uint16_t channel = static_cast<uint16_t>(get_le(f, at + 2, 2));
      if (channel == tlmrx::kChannelIdTime) out.time_packets.push_back(packet);
      else {
        out.pcm[channel - 1].push_back(packet);
        out.arrival[channel - 1].push_back(frame.time_ps);
      }
      at += length;
    }
  }
}

std::vector<uint8_t> random_bits(std::mt19937& generator, unsigned count) {
  std::vector<uint8_t> bits(count);
  for (auto& bit : bits) bit = generator() & 1;
  return bits;
}

BlockRecord make_record(unsigned chan, unsigned count, uint64_t time, std::mt19937& generator) {
  BlockRecord record;
  record.chan = chan;
  record.bit_count = count;
  record.time = time;
  // Every fraction of the first-bit time, without drawing from the generator
  record.fraction = static_cast<unsigned>(time * 11) & 15;
  record.bits.assign((count + 31) / 32, 0);
  for (unsigned i = 0; i < count; i++)
    if (generator() & 1) record.bits[i / 32] |= 1u << (31 - i % 32);
  return record;
}

// ---------------------------------------------------------------------------
// Scenario
// ---------------------------------------------------------------------------

void check_answer(bool got, const Answer& answer, const std::string& name, uint8_t opcode, uint16_t session,
                  uint16_t number, uint8_t status, uint32_t data) {
  bool ok = got && answer.opcode == opcode && answer.session == session && answer.number == number &&
            answer.status == status && answer.data == data;
  check(ok, name, got ? answer.number : -1, number);
  if (got && !ok)
    std::printf("      got op %02x session %04x number %u status %u data %08x\n", answer.opcode, answer.session,
                answer.number, answer.status, answer.data);
}

// The host learns each session identifier from its SYNC answer and never
// assumes one, so the same scenario runs against any issuing rule
uint16_t g_session = 0;
uint16_t g_first_session = 0;

void register_protocol(Bench& bench) {
  Answer answer{};
  bool got;

  got = bench.request(register_request(2, 0x5A17, 5, 0x0300, 0), &answer);
  check_answer(got, answer, "protocol: READ before any SYNC rejected", 0x82, 0x5A17, 5, 3, 0);

  got = bench.request(register_request(1, 0x5A17, 100, 0, 0), &answer);
  uint16_t first = answer.session;
  g_first_session = first;
  check_answer(got, answer, "protocol: SYNC with tag 0x5A17 at 100 opens a session", 0x81, first, 100, 0, 0x5A17);
  check(got && first == 1, "protocol: first identifier after configuration is 1", first, 1);

  got = bench.request(register_request(3, first, 101, 0x0300, 1), &answer);
  check_answer(got, answer, "protocol: next number executes", 0x83, first, 101, 0, 1);
  check(bench.register_map_[0x0300] == 1 && bench.executions_[0x0300] == 1, "protocol: write reached the bus",
        bench.executions_[0x0300], 1);

  got = bench.request(register_request(3, first, 101, 0x0300, 1), &answer);
  check_answer(got, answer, "protocol: repeat answered from saved answer", 0x83, first, 101, 0, 1);
  check(bench.executions_[0x0300] == 1, "protocol: repeat not executed", bench.executions_[0x0300], 1);

  got = bench.request(register_request(3, first, 101, 0x0300, 2), &answer);
  check_answer(got, answer, "protocol: repeat with other contents rejected", 0x83, first, 101, 3, 102);

  got = bench.request(register_request(2, first, 104, 0x0300, 0), &answer);
  check_answer(got, answer, "protocol: out-of-order number rejected", 0x82, first, 104, 3, 102);

  got = bench.request(register_request(2, first, 102, 0x0300, 0), &answer);
  check_answer(got, answer, "protocol: read executes", 0x82, first, 102, 0, 1);

  got = bench.request(register_request(3, first, 101, 0x0300, 1), &answer);
  check_answer(got, answer, "protocol: late duplicate rejected", 0x83, first, 101, 3, 103);
  check(bench.executions_[0x0300] == 2 && bench.register_map_[0x0300] == 1, "protocol: late duplicate not executed",
        bench.executions_[0x0300], 2);

  got = bench.request(register_request(1, 0x5A17, 100, 0, 0), &answer);
  check_answer(got, answer, "protocol: late copy of opening SYNC gets the same identifier", 0x81, first, 100, 0,
               0x5A17);
  got = bench.request(register_request(3, first, 103, 0x0301, 0xCAFE), &answer);
  check_answer(got, answer, "protocol: session not rewound by the copy", 0x83, first, 103, 0, 0xCAFE);

  got = bench.request(register_request(2, 0x5A17, 104, 0x0300, 0), &answer);
  check_answer(got, answer, "protocol: request carrying the host tag rejected", 0x82, 0x5A17, 104, 3, 104);

  got = bench.request(register_request(1, 0x6B28, 7, 0, 0), &answer);
  g_session = answer.session;
  check_answer(got, answer, "protocol: host restart with a new session", 0x81, g_session, 7, 0, 0x6B28);
  check(got && g_session != first && g_session != 0, "protocol: restart issues another identifier", g_session,
        first + 1);
  got = bench.request(register_request(2, first, 104, 0x0300, 0), &answer);
  check_answer(got, answer, "protocol: old session rejected", 0x82, first, 104, 3, 8);
  got = bench.request(register_request(2, g_session, 8, 0x0BAD, 0), &answer);
  check_answer(got, answer, "protocol: unmapped status passed through", 0x82, g_session, 8, 1, 0);
  got = bench.request(register_request(2, g_session, 9, 0x0DEA, 0), &answer);
  check_answer(got, answer, "protocol: timeout status passed through", 0x82, g_session, 9, 2, 0);

  // An ARP reply queued behind a register answer still gets its gap
  std::size_t frames = bench.frames_.size();
  bench.send_request(register_request(2, g_session, 8, 0x0BAD, 0));
  bench.send_frame(arp_request(kDeviceIp));
  bench.run_for(20'000'000);
  bool both = bench.frames_.size() == frames + 2 && bench.frames_[frames].bytes.size() > 58 &&
              bench.frames_[frames + 1].bytes.size() == 64 && get_be(bench.frames_[frames + 1].bytes, 12, 2) == 0x0806;
  check(both, "mac: answer and ARP reply back to back", bench.frames_.size() - frames, 2);

  std::size_t answers = bench.answers_.size();
  bench.send_request(register_request(2, g_session, 10, 0x0300, 0, 0x1234));
  bench.run_for(20'000'000);
  check(bench.answers_.size() == answers, "protocol: malformed request not answered", bench.answers_.size(), answers);
}

// ---------------------------------------------------------------------------
// Register protocol, review cases (+review=NAME, one bench per case)
// ---------------------------------------------------------------------------

void power_up(Bench& bench) {
  bench.assert_resets(true);
  bench.run_for(400'000);
  bench.assert_resets(false);
  bench.run_for(400'000);
}

// UDP header with its checksum over the IPv4 pseudo-header
Bytes udp_checksummed(uint16_t source, uint16_t destination, const Bytes& payload) {
  Bytes datagram = udp(source, destination, payload);
  Bytes pseudo;
  put_be(pseudo, kHostIp, 4);
  put_be(pseudo, kDeviceIp, 4);
  put_be(pseudo, 17, 2);
  put_be(pseudo, datagram.size(), 2);
  pseudo.insert(pseudo.end(), datagram.begin(), datagram.end());
  uint16_t checksum = static_cast<uint16_t>(~ones_sum(pseudo, 0, pseudo.size()));
  if (checksum == 0) checksum = 0xFFFF;
  datagram[6] = checksum >> 8;
  datagram[7] = checksum & 0xFF;
  return datagram;
}

uint16_t open_session(Bench& bench, uint16_t tag, uint16_t number, const std::string& name,
                      uint16_t port = kHostPort) {
  Answer answer{};
  bool got = bench.request(register_request(1, tag, number, 0, 0), &answer, 200'000'000, port);
  check_answer(got, answer, name, 0x81, answer.session, number, 0, tag);
  return answer.session;
}

// A late copy of WRITE 101 reaches the device just ahead of WRITE 103. The
// host must not take the copy's rejection for the answer to WRITE 103.
void review_reject_number(Bench& bench) {
  const uint16_t kSpi = 0x0020;
  Answer answer{};
  uint16_t session = open_session(bench, 0x5A17, 100, "reject number: SYNC opens a session");
  bool got = bench.request(register_request(3, session, 101, kSpi, 0x001401), &answer);
  check_answer(got, answer, "reject number: WRITE 101 executes", 0x83, session, 101, 0, 0x001401);
  got = bench.request(register_request(3, session, 102, kSpi, 0x00FF01), &answer);
  check_answer(got, answer, "reject number: WRITE 102 executes", 0x83, session, 102, 0, 0x00FF01);
  int before = bench.executions_[kSpi];

  std::size_t first = bench.answers_.size();
  bench.send_request(register_request(3, session, 101, kSpi, 0x001401));
  bench.send_request(register_request(3, session, 103, kSpi, 0x000A01));
  bench.run_until([&] { return bench.answers_.size() >= first + 2; }, 200'000'000);
  check(bench.answers_.size() == first + 2, "reject number: both requests answered",
        bench.answers_.size() - first, 2);
  if (bench.answers_.size() < first + 2) return;
  Answer stale = bench.answers_[first];
  Answer own = bench.answers_[first + 1];
  check(stale.status == 3 && own.status == 0 && bench.executions_[kSpi] == before + 1,
        "reject number: late copy rejected, WRITE 103 executed once", bench.executions_[kSpi] - before, 1);
  bool looks_own = stale.session == own.session && stale.number == own.number && stale.opcode == own.opcode &&
                   stale.address == own.address;
  check(!looks_own, "reject number: rejection unlike the answer to WRITE 103", stale.number, 101);

  // The host takes the first answer that matches WRITE 103 as its own. At
  // status 3 it opens a new session and sends the write again.
  const Answer* taken = nullptr;
  for (std::size_t i = first; i < first + 2 && !taken; i++) {
    const Answer& a = bench.answers_[i];
    if (a.opcode == 0x83 && a.session == session && a.number == 103 && a.address == kSpi) taken = &a;
  }
  if (taken && taken->status == 3) {
    uint16_t next = open_session(bench, 0x6B28, 200, "reject number: host opens a new session");
    got = bench.request(register_request(3, next, 201, kSpi, 0x000A01), &answer);
    check_answer(got, answer, "reject number: write sent again executes", 0x83, next, 201, 0, 0x000A01);
  }
  check(bench.executions_[kSpi] == before + 1, "reject number: the host's third write runs once",
        bench.executions_[kSpi] - before, 1);
}

// A WRITE whose data changed after the host computed its UDP checksum, with
// a good FCS, as a store-and-forward switch would pass it on
void review_udp_checksum(Bench& bench) {
  Answer answer{};
  uint16_t session = open_session(bench, 0x5A17, 100, "udp checksum: SYNC opens a session");
  Bytes good = udp_checksummed(kHostPort, kRegPort, register_request(3, session, 101, 0x0300, 1));
  std::size_t answers = bench.answers_.size();
  bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp, 17, good)));
  bench.run_until([&] { return bench.answers_.size() > answers; }, 200'000'000);
  check(bench.answers_.size() == answers + 1 && bench.register_map_[0x0300] == 1,
        "udp checksum: request with a good checksum executes", bench.register_map_[0x0300], 1);

  Bytes bad = udp_checksummed(kHostPort, kRegPort, register_request(3, session, 102, 0x0300, 1));
  bad[8 + 15] ^= 0x02;
  answers = bench.answers_.size();
  int before = bench.executions_[0x0300];
  bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp, 17, bad)));
  bench.run_for(20'000'000);
  check(bench.executions_[0x0300] == before, "udp checksum: request with a bad checksum not executed",
        bench.executions_[0x0300] - before, 0);
  check(bench.answers_.size() == answers, "udp checksum: request with a bad checksum not answered",
        bench.answers_.size() - answers, 0);
  check(bench.register_map_[0x0300] == 1, "udp checksum: register keeps the value sent", bench.register_map_[0x0300],
        1);
}

// Host A holds identifier 1 from before a reconfiguration. Host B opens the
// first session after it, which is issued 1 again, at a number that puts
// host A's next request on E.
void review_reconfigure(unsigned seed) {
  Answer answer{};
  {
    Bench before(seed);
    power_up(before);
    uint16_t session = open_session(before, 0x5A17, 100, "reconfigure: host A opens a session");
    check(session == 1, "reconfigure: host A holds identifier 1", session, 1);
    bool got = before.request(register_request(3, session, 101, 0x0300, 1), &answer);
    check_answer(got, answer, "reconfigure: host A WRITE 101 executes", 0x83, session, 101, 0, 1);
  }

  Bench after(seed + 1);
  power_up(after);
  const uint16_t kPortB = kHostPort + 1;
  uint16_t session = open_session(after, 0x3C4D, 101, "reconfigure: host B opens a session", kPortB);
  std::printf("      host B is issued identifier %u\n", session);
  bool got = after.request(register_request(3, 1, 102, 0x0301, 0xBAD0), &answer);
  check(got && answer.status == 3, "reconfigure: host A's next request rejected", got ? answer.status : -1, 3);
  check(after.executions_[0x0301] == 0, "reconfigure: host A's write not executed", after.executions_[0x0301], 0);
  got = after.request(register_request(3, session, 102, 0x0301, 0x600D), &answer, 200'000'000, kPortB);
  check_answer(got, answer, "reconfigure: host B's first request executes", 0x83, session, 102, 0, 0x600D);
}

// After the session of host A, host B opens 65,535 sessions, and the last
// one is issued identifier 1 again at a number that puts host A's next
// request on E
void review_wrap(Bench& bench) {
  Answer answer{};
  uint16_t session = open_session(bench, 0x5A17, 100, "wrap: host A opens a session");
  bool got = bench.request(register_request(3, session, 101, 0x0300, 1), &answer);
  check_answer(got, answer, "wrap: host A WRITE 101 executes", 0x83, session, 101, 0, 1);

  const uint16_t kPortB = kHostPort + 1;
  int wrong = 0;
  uint16_t last = 0;
  for (unsigned i = 1; i <= 65535; i++) {
    uint16_t number = i == 65535 ? 101 : static_cast<uint16_t>(1000 + i);
    got = bench.request(register_request(1, static_cast<uint16_t>(i), number, 0, 0), &answer, 200'000'000, kPortB);
    if (!got || answer.status != 0 || answer.session == 0) wrong++;
    last = answer.session;
  }
  check(wrong == 0, "wrap: 65,535 SYNCs of host B answered", wrong, 0);
  std::printf("      host B's last session has identifier %u, host A holds %u\n", last, session);
  got = bench.request(register_request(3, session, 102, 0x0301, 0xBAD0), &answer);
  check(got && answer.status == 3, "wrap: host A's next request rejected", got ? answer.status : -1, 3);
  check(bench.executions_[0x0301] == 0, "wrap: host A's write not executed", bench.executions_[0x0301], 0);
}

// The host has moved the device to another IPv4 address and writes RESET
// bit 2. The answer leaves, is lost on the way back, and clk125_rst puts
// IP_ADDR back to its reset value, so the host sends the write again to the
// reset address and gets the saved answer there.
void review_reset_address(Bench& bench) {
  const uint32_t kMovedIp = 0xC0A80A07;
  auto send_to = [&](uint32_t ip, const Bytes& request) {
    bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, ip, 17, udp(kHostPort, kRegPort, request))));
  };
  bench.write_register(0x0102, kMovedIp);

  std::size_t answers = bench.answers_.size();
  send_to(kMovedIp, register_request(1, 0x5A17, 100, 0, 0));
  bench.run_until([&] { return bench.answers_.size() > answers; }, 200'000'000);
  check(bench.answers_.size() == answers + 1, "reset address: SYNC to the moved address answered",
        bench.answers_.size() - answers, 1);
  uint16_t session = bench.answers_.back().session;

  Bytes reset_write = register_request(3, session, 101, 0x0002, 0x4);
  answers = bench.answers_.size();
  send_to(kMovedIp, reset_write);
  bench.run_until([&] { return bench.answers_.size() > answers; }, 200'000'000);
  check(bench.answers_.size() == answers + 1 && bench.executions_[0x0002] == 1, "reset address: RESET write executes",
        bench.executions_[0x0002], 1);

  bench.top().clk125_rst = 1;
  bench.run_for(2'560'000);
  bench.top().clk125_rst = 0;
  bench.run_for(4'000'000);

  check(bench.read_register(0x0102) == kDeviceIp, "reset address: IP_ADDR back at its reset value",
        bench.read_register(0x0102), kDeviceIp);

  answers = bench.answers_.size();
  send_to(kMovedIp, reset_write);
  bench.run_for(20'000'000);
  check(bench.answers_.size() == answers, "reset address: retry to the moved address not answered",
        bench.answers_.size() - answers, 0);

  answers = bench.answers_.size();
  send_to(kDeviceIp, reset_write);
  bench.run_until([&] { return bench.answers_.size() > answers; }, 20'000'000);
  bool got = bench.answers_.size() == answers + 1;
  Answer answer = got ? bench.answers_.back() : Answer{};
  check_answer(got, answer, "reset address: retry to the reset address gets the saved answer", 0x83, session, 101, 0,
               0x4);
  check(bench.executions_[0x0002] == 1, "reset address: RESET write executed once", bench.executions_[0x0002], 1);
}

// Cases worked through without a fault
void review_sound(Bench& bench) {
  Answer answer{};

  // A SYNC whose answer was lost is sent again and gets the same identifier
  uint16_t session = open_session(bench, 0x5A17, 100, "sound: SYNC opens a session");
  uint16_t again = open_session(bench, 0x5A17, 100, "sound: the same SYNC again");
  check(again == session, "sound: repeated SYNC gets the same identifier", again, session);
  bool got = bench.request(register_request(3, session, 101, 0x0300, 7), &answer);
  check_answer(got, answer, "sound: WRITE 101 executes after the repeated SYNC", 0x83, session, 101, 0, 7);

  // A READ repeat gets the saved read data and no second bus read
  got = bench.request(register_request(2, session, 102, 0x0300, 0), &answer);
  check_answer(got, answer, "sound: READ 102 executes", 0x82, session, 102, 0, 7);
  int reads = bench.executions_[0x0300];
  got = bench.request(register_request(2, session, 102, 0x0300, 0), &answer);
  check_answer(got, answer, "sound: READ repeat answered from the saved answer", 0x82, session, 102, 0, 7);
  check(bench.executions_[0x0300] == reads, "sound: READ repeat not executed", bench.executions_[0x0300] - reads, 0);

  // Bus statuses are final: the repeat gets the same status, E moves on
  got = bench.request(register_request(3, session, 103, 0x0DEA, 5), &answer);
  check_answer(got, answer, "sound: timeout status", 0x83, session, 103, 2, 5);
  got = bench.request(register_request(3, session, 103, 0x0DEA, 5), &answer);
  check_answer(got, answer, "sound: repeat of a timed-out write gets the saved status", 0x83, session, 103, 2, 5);
  check(bench.executions_[0x0DEA] == 1, "sound: timed-out write reached the bus once", bench.executions_[0x0DEA], 1);

  // Corrupted frames with a valid-looking session: bad FCS, bad IPv4 sum
  int before = bench.executions_[0x0300];
  std::size_t answers = bench.answers_.size();
  Bytes request = register_request(3, session, 104, 0x0300, 9);
  bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp, 17,
                                                                   udp(kHostPort, kRegPort, request))), true);
  Bytes packet = ipv4(kHostIp, kDeviceIp, 17, udp(kHostPort, kRegPort, request));
  packet[10] ^= 0x01;
  bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, packet));
  bench.run_for(20'000'000);
  check(bench.executions_[0x0300] == before && bench.answers_.size() == answers,
        "sound: frames with a bad FCS or IPv4 sum dropped", bench.answers_.size() - answers, 0);

  // A WRITE whose frame starts from 800 ns before to 200 ns after the end of
  // clk125_rst, one trial per clock: it is either lost and its retry runs,
  // or taken whole, and it runs once
  uint16_t number = 104;
  int lost = 0, taken = 0, wrong = 0;
  for (int64_t start = -800'000; start <= 200'000; start += 8'000, number++) {
    bench.top().clk125_rst = 1;
    bench.run_for(1'000'000);
    int runs = bench.executions_[0x0302];
    answers = bench.answers_.size();
    Bytes write = register_request(3, session, number, 0x0302, number);
    if (start < 0) {
      bench.send_request(write);
      bench.run_for(static_cast<uint64_t>(-start));
      bench.top().clk125_rst = 0;
    } else {
      bench.top().clk125_rst = 0;
      bench.run_for(static_cast<uint64_t>(start));
      bench.send_request(write);
    }
    bench.run_until([&] { return bench.answers_.size() > answers; }, 20'000'000);
    if (bench.answers_.size() > answers) taken++;
    else {
      lost++;
      bench.request(write, &answer);
    }
    bench.run_for(4'000'000);
    const Answer& last = bench.answers_.back();
    bool ok = bench.answers_.size() > answers && last.number == number && last.status == 0 &&
              bench.executions_[0x0302] == runs + 1 && bench.register_map_[0x0302] == number;
    if (!ok) {
      wrong++;
      std::printf("      start %lld ns: %zu answers, runs %d\n", static_cast<long long>(start / 1000),
                  bench.answers_.size() - answers, bench.executions_[0x0302] - runs);
    }
  }
  std::printf("      clk125_rst sweep: %d requests taken, %d lost and sent again\n", taken, lost);
  check(wrong == 0 && taken > 0 && lost > 0, "sound: request at the end of clk125_rst runs exactly once", wrong, 0);
}

// ---------------------------------------------------------------------------
// Receive FIFO overloads, review cases
// ---------------------------------------------------------------------------

// Refused frames that one overload counts at most
const long kRefusedLimit = 4095;

struct Overload {
  int sent = 0;          // ARP requests behind the two register requests
  long refused = 0;      // their closing entries refused by the full FIFO
  int lost = 0;          // frames neither received nor dropped for their FCS
  uint32_t counted = 0;  // RX_OVERFLOW increase
  bool held = false;     // the FIFO stayed full until the last refusal
};

// A slow register access holds the next request in the receive path, and
// ARP requests follow back to back until the full receive FIFO has refused
// the closing entries of `refusals` frames. With `reset` set, rx_rst pulses
// for 2.56 us while the FIFO is still full.
Overload overload(Bench& bench, uint16_t session, uint16_t& number, long refusals, bool reset) {
  Overload result;
  uint32_t received = bench.read_register(0x0110);
  uint32_t bad_fcs = bench.read_register(0x0111);
  uint32_t overflows = bench.read_register(0x0113);
  std::size_t answers = bench.answers_.size();

  // About 673 ns a frame, with room for the frames that fill the FIFO
  bench.regreq_hold_ = static_cast<int>((refusals + 100) * 700 / 8);
  bench.send_request(register_request(2, session, number++, 0x0301, 0));
  bench.send_request(register_request(2, session, number++, 0x0301, 0));
  long start = static_cast<long>(bench.rx_refused_);
  while (static_cast<long>(bench.rx_refused_) - start < refusals && result.sent < refusals + 1000) {
    bench.send_frame(arp_request(kDeviceIp));
    result.sent++;
    bench.run_until([&] { return bench.rx_idle(); }, 10'000'000);
  }
  result.refused = static_cast<long>(bench.rx_refused_) - start;
  result.held = bench.answers_.size() == answers;

  if (reset) {
    bench.top().rx_rst = 1;
    bench.run_for(2'560'000);
    bench.top().rx_rst = 0;
  }

  // Both requests answered, then the FIFO and the refused entries drain
  bench.run_until([&] { return bench.answers_.size() >= answers + 2; },
                  static_cast<uint64_t>(bench.regreq_hold_) * 8'000 + 50'000'000);
  bench.run_for(2'000'000'000);

  uint32_t frames = bench.read_register(0x0110) - received;
  uint32_t fcs = bench.read_register(0x0111) - bad_fcs;
  result.counted = bench.read_register(0x0113) - overflows;
  result.lost = result.sent + 2 - static_cast<int>(frames) - static_cast<int>(fcs);
  std::printf("      %d frames sent, %ld refused by the full FIFO, %d lost, %u in RX_OVERFLOW%s\n", result.sent + 2,
              result.refused, result.lost, result.counted, reset ? ", rx_rst while full" : "");
  return result;
}

// Every frame lost to a full FIFO is counted once, and the refused frames of
// one overload count up to the limit and are held there, never wrapping
void review_overflow_limit(Bench& bench) {
  uint16_t number = 100;
  uint16_t session = open_session(bench, 0x5A17, number++, "overflow limit: SYNC opens a session");
  for (long refusals : {kRefusedLimit, kRefusedLimit + 105}) {
    std::string name = "overflow limit: " + std::to_string(refusals) + " refused";
    Overload result = overload(bench, session, number, refusals, false);
    check(result.held && result.refused == refusals, name + ", FIFO full throughout", result.refused, refusals);
    long expected = result.lost - std::max(0L, result.refused - kRefusedLimit);
    check(result.counted == expected, name + ", RX_OVERFLOW", result.counted, expected);
  }
}

// rx_rst while refused frames wait to be counted: they stay uncounted, as do
// the frames in the FIFO, and only a frame cut short counts. The next
// overload is counted exactly, so nothing of the first one is left over.
void review_overflow_rx_reset(Bench& bench) {
  uint16_t number = 100;
  uint16_t session = open_session(bench, 0x5A17, number++, "overflow rx_rst: SYNC opens a session");
  Overload result = overload(bench, session, number, 300, true);
  check(result.held && result.refused == 300, "overflow rx_rst: FIFO full until the reset", result.refused, 300);
  check(result.counted <= 1, "overflow rx_rst: refused frames not counted, at most one cut frame", result.counted, 1);

  Answer answer{};
  bool got = bench.request(register_request(2, session, number, 0x0301, 0), &answer);
  check_answer(got, answer, "overflow rx_rst: request after the reset answered", 0x82, session, number, 0,
               bench.register_map_[0x0301]);
  number++;

  result = overload(bench, session, number, 200, false);
  check(result.held && result.refused == 200, "overflow rx_rst: next overload, FIFO full throughout", result.refused,
        200);
  check(result.counted == static_cast<uint32_t>(result.lost), "overflow rx_rst: next overload counted exactly",
        result.counted, result.lost);
}

int run_review(const std::string& name, unsigned seed) {
  if (name == "identifiers") {
    review_reconfigure(seed);
    Bench bench(seed);
    power_up(bench);
    review_wrap(bench);
  } else {
    Bench bench(seed);
    power_up(bench);
    if (name == "reject-number") review_reject_number(bench);
    else if (name == "udp-checksum") review_udp_checksum(bench);
    else if (name == "wrap") review_wrap(bench);
    else if (name == "reset-address") review_reset_address(bench);
    else if (name == "sound") review_sound(bench);
    else if (name == "overflow-limit") review_overflow_limit(bench);
    else if (name == "overflow-rx-reset") review_overflow_rx_reset(bench);
    else {
      std::printf("FAIL  unknown review case %s\n", name.c_str());
      return 1;
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unsigned seed = 1;
  std::string review;
  for (int i = 1; i < argc; i++) {
    if (std::string(argv[i]).rfind("+seed=", 0) == 0) seed = static_cast<unsigned>(std::stoul(argv[i] + 6));
    if (std::string(argv[i]).rfind("+review=", 0) == 0) review = argv[i] + 8;
  }
  if (!review.empty()) return run_review(review, seed);

  Bench bench(seed);
  Vtb_net& top = bench.top();
  std::mt19937 generator(seed * 7919u);

  // Power-up
  bench.assert_resets(true);
  bench.run_for(400'000);
  bench.assert_resets(false);
  bench.run_for(400'000);

  // Registers, and an access in the first clock after reset
  check(bench.read_register(0x0107) == kRegPort, "registers: REG_PORT reset value", bench.read_register(0x0107),
        kRegPort);
  bench.write_register(0x0104, static_cast<uint32_t>(kHostMac >> 32));
  bench.write_register(0x0105, static_cast<uint32_t>(kHostMac));
  bench.write_register(0x0108, 600);
  bench.write_register(0x0109, 1);
  check(bench.read_register(0x0108) == 600, "registers: DGRAM_LIMIT written", bench.read_register(0x0108), 600);
  {
    uint32_t value = 0;
    bool error = false;
    bench.rb_access(false, 0x013F, 0, &value, &error);
    check(error, "registers: unlisted address answers rb_err");

    // Every setting written, read back and put back
    struct Setting { uint16_t address; uint32_t mask; };
    const Setting settings[] = {{0x0100, 0xFFFF}, {0x0101, 0xFFFFFFFF}, {0x0102, 0xFFFFFFFF},
                                {0x0103, 0xFFFFFFFF}, {0x0104, 0xFFFF}, {0x0105, 0xFFFFFFFF},
                                {0x0106, 0xFFFFFFFF}, {0x0107, 0xFFFF}, {0x0108, 0x7FF},
                                {0x0109, 0x1}, {0x010A, 0xF1FF}};
    int wrong = 0;
    for (const Setting& setting : settings) {
      uint32_t saved = bench.read_register(setting.address);
      bench.write_register(setting.address, 0xA5C3E1F7u);
      wrong += bench.read_register(setting.address) != (0xA5C3E1F7u & setting.mask);
      bench.write_register(setting.address, saved);
      wrong += bench.read_register(setting.address) != saved;
    }
    check(wrong == 0, "registers: every setting reads back its written bits", wrong, 0);
    bench.rb_access(true, 0x0110, 5, &value, &error);
    check(error && bench.read_register(0x0110) == 0, "registers: a counter write answers rb_err");

    // SRAM controller counters
    bench.top().sram_busy_cycles = 0x13572468;
    bench.top().sram_word_cycles = 0x0BADF00D;
    check(bench.read_register(0x0120) == 0x13572468, "registers: SRAM_BUSY", bench.read_register(0x0120),
          0x13572468);
    check(bench.read_register(0x0121) == 0x0BADF00D, "registers: SRAM_WORDS", bench.read_register(0x0121),
          0x0BADF00D);
    bench.rb_access(true, 0x0121, 5, &value, &error);
    check(error, "registers: an SRAM counter write answers rb_err");
    bench.rb_access(false, 0x0122, 0, &value, &error);
    check(error, "registers: 0x0122 answers rb_err");
  }

  // ARP and echo
  {
    std::size_t before = bench.frames_.size();
    bench.send_frame(arp_request(kDeviceIp));
    bool got = bench.run_until([&] { return bench.frames_.size() > before; }, 20'000'000);
    bool ok = got && bench.frames_[before].fcs_ok;
    if (ok) {
      const Bytes& f = bench.frames_[before].bytes;
      ok = get_be(f, 0, 6) == kHostMac && get_be(f, 12, 2) == 0x0806 && get_be(f, 20, 2) == 2 &&
           get_be(f, 22, 6) == kDeviceMac && get_be(f, 28, 4) == kDeviceIp && get_be(f, 32, 6) == kHostMac &&
           get_be(f, 38, 4) == kHostIp && f.size() == 64;
    }
    check(ok, "arp: reply to a request for our address");

    // A request for another address is dropped
    bench.send_frame(arp_request(kDeviceIp ^ 0x55));
    bench.run_for(10'000'000);
    check(bench.frames_.size() == before + 1, "arp: other address not answered", bench.frames_.size(), before + 1);

    Bytes echo;
    put_be(echo, 0x0800, 2);
    put_be(echo, 0, 2);
    put_be(echo, 0x1234, 2);
    put_be(echo, 0x0001, 2);
    for (int i = 0; i < 100; i++) echo.push_back(static_cast<uint8_t>(i * 7));
    uint16_t checksum = static_cast<uint16_t>(~ones_sum(echo, 0, echo.size()));
    echo[2] = checksum >> 8;
    echo[3] = checksum & 0xFF;
    before = bench.frames_.size();
    bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp, 1, echo)));
    got = bench.run_until([&] { return bench.frames_.size() > before; }, 20'000'000);
    ok = got && bench.frames_[before].fcs_ok;
    if (ok) {
      const Bytes& f = bench.frames_[before].bytes;
      Bytes reply(f.begin() + 34, f.begin() + 34 + echo.size());
      ok = get_be(f, 0, 6) == kHostMac && f[23] == 1 && ones_sum(f, 14, 34) == 0xFFFF &&
           get_be(f, 30, 4) == kHostIp && reply[0] == 0 && ones_sum(reply, 0, reply.size()) == 0xFFFF &&
           std::equal(reply.begin() + 4, reply.end(), echo.begin() + 4);
    }
    check(ok, "icmp: echo reply with the same data");

    // Echo requests to a MAC and to an IP address that differ from ours only
    // in their last byte are dropped
    before = bench.frames_.size();
    bench.send_frame(ethernet(kDeviceMac ^ 1, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp, 1, echo)));
    bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp ^ 1, 1, echo)));
    bench.run_for(20'000'000);
    check(bench.frames_.size() == before, "icmp: echo to another MAC or IP address not answered",
          bench.frames_.size() - before, 0);

    // A frame with a bad preamble is ignored
    before = bench.frames_.size();
    bench.send_frame(arp_request(kDeviceIp), false, 0x54);
    bench.run_for(10'000'000);
    check(bench.frames_.size() == before, "rx: frame with a bad preamble ignored", bench.frames_.size() - before, 0);

    // Bad FCS and an unknown EtherType
    bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp, 1, echo)), true);
    bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x88B5, Bytes(50, 1)));
    bench.run_for(20'000'000);
    check(bench.read_register(0x0111) == 1, "counters: RX_FCS_ERRORS", bench.read_register(0x0111), 1);
    check(bench.read_register(0x0112) == 4, "counters: RX_DROPPED", bench.read_register(0x0112), 4);
  }

  register_protocol(bench);

  // Data: records for all 32 channels through five engines, 1PPS edges between
  Packetizer model;
  std::vector<uint64_t> channel_time(32);
  for (unsigned c = 0; c < 32; c++) channel_time[c] = 1000000 + 8 * c * 32;
  // Paced like the channel buffers: a block every 81.92 us, channels 2.56 us apart
  auto add_records = [&](int rounds, int phase) {
    uint64_t start = bench.now() + 1'000'000;
    for (int round = 0; round < rounds; round++) {
      for (unsigned c = 0; c < 32; c++) {
        uint64_t release = phase == 2 ? 0 : start + round * 81'920'000ull + c * 2'560'000ull;
        unsigned pick = generator() % 20;
        unsigned count = pick == 0 ? generator() % 16 : pick == 1 ? 900 + generator() % 124 : 40 + generator() % 90;
        channel_time[c] += 819 + generator() % 3;
        BlockRecord record = make_record(c, count, channel_time[c], generator);
        record.gap = generator() % 25 == 0;
        record.late = generator() % 30 == 0;
        record.locked = generator() % 10 != 0;
        record.first = generator() % 60 == 0;
        bench.queue_record(record, phase, release);
      }
    }
  };

  std::size_t data_start = bench.frames_.size();
  add_records(12, 0);
  bench.pulse_pps(0x0000123456789Aull, 45 * 86400 + 13 * 3600 + 45 * 60 + 7);
  bench.run_for(300'000'000);
  bench.pulse_pps(0x0000123456ABCDull, 31622400);   // out of range, counted
  bench.pulse_pps(0x0000123500000Aull, 31622399);
  bench.run_for(60'000'000);
  bench.pulse_pps(0x0000123600000Bull, kMinuteEdge);
  bench.run_until([&] {
    for (auto& record : bench.records_) if (!record.finished) return false;
    return true;
  }, 3'000'000'000ull);
  bench.run_for(400'000'000);
  std::size_t data_end = bench.frames_.size();

  StreamCheck stream;
  collect_data(bench.frames_, data_start, data_end, 600, stream);
  std::map<unsigned, std::vector<Bytes>> expected;
  std::map<unsigned, std::vector<uint64_t>> finished_at;
  for (auto& pending : bench.records_) {
    tlmrx::PcmPacket packet = model.step(pending.record);
    expected[pending.record.chan].push_back(packet.bytes);
    finished_at[pending.record.chan].push_back(pending.last_time_ps);
  }
  int mismatched = 0, missing = 0, late = 0;
  std::size_t packets = 0;
  uint64_t worst_latency = 0;
  for (unsigned c = 0; c < 32; c++) {
    auto& got = stream.pcm[c];
    auto& want = expected[c];
    packets += got.size();
    if (got.size() != want.size()) missing += static_cast<int>(want.size()) - static_cast<int>(got.size());
    for (std::size_t i = 0; i < std::min(got.size(), want.size()); i++) {
      if (got[i] != want[i]) {
        if (mismatched < 3) {
          std::printf("      channel %u packet %zu differs\n      got ", c, i);
          for (uint8_t b : got[i]) std::printf("%02x", b);
          std::printf("\n      want");
          for (uint8_t b : want[i]) std::printf("%02x", b);
          std::printf("\n");
        }
        mismatched++;
      }
      uint64_t latency = stream.arrival[c][i] - finished_at[c][i];
      worst_latency = std::max(worst_latency, latency);
      if (latency > 120'000'000ull) late++;
    }
  }
  check(stream.datagrams > 0 && stream.bad_ip == 0 && stream.bad_udp == 0, "data: IPv4 and UDP headers",
        stream.datagrams, stream.datagrams);
  check(stream.bad_transfer == 0 && stream.sequence_breaks == 0, "data: transfer header format and sequence",
        stream.sequence_breaks, 0);
  check(stream.bad_packet == 0, "data: packets parse whole", stream.bad_packet, 0);
  check(stream.over_limit == 0, "data: datagrams within DGRAM_LIMIT", stream.over_limit, 0);
  check(missing == 0, "data: every record gave its packet", static_cast<long long>(packets),
        static_cast<long long>(bench.records_.size()));
  check(mismatched == 0, "data: PCM packets equal the model, bit for bit", mismatched, 0);
  check(late == 0, "data: record to wire within 120 us (worst in ns)", static_cast<long long>(worst_latency / 1000),
        120000);

  // Stamps and word counts read from the packets alone, against the stimulus:
  // a packet without carried bits is stamped with its record's first-bit time,
  // carried bits keep or take a time inside the block they came from
  {
    int bad_words = 0, bad_stamps = 0, bad_flags = 0;
    std::map<unsigned, std::vector<const BlockRecord*>> given;
    for (auto& pending : bench.records_)
      if (pending.phase == 0) given[pending.record.chan].push_back(&pending.record);
    for (unsigned c = 0; c < 32; c++) {
      auto& packets = stream.pcm[c];
      unsigned carry = 0;
      uint64_t carry_time = 0;
      for (std::size_t k = 0; k < std::min(packets.size(), given[c].size()); k++) {
        const BlockRecord& record = *given[c][k];
        const Bytes& packet = packets[k];
        unsigned words = (static_cast<unsigned>(get_le(packet, 8, 4)) - 4) / 2;
        uint64_t rtc = get_le(packet, 16, 6);
        uint32_t csdw = static_cast<uint32_t>(get_le(packet, 24, 4));
        if (record.first) carry = 0;
        unsigned total = carry + record.bit_count;
        unsigned expected_words = total / 16 + (record.gap && total % 16 ? 1 : 0);
        bad_words += words != expected_words;
        if (carry == 0) bad_stamps += rtc != record.time;
        else if (rtc != carry_time) bad_stamps += !(rtc >= carry_time && rtc < record.time);
        bad_flags += ((csdw >> 20) & 1) != 1 || ((csdw >> 23) & 1) != record.gap ||
                     ((csdw >> 22) & 1) != !record.locked || ((packet[14] >> 4) & 1) != record.late;
        // Carried bits keep their time while no word goes out; otherwise their
        // time lies from this record's on
        unsigned left = record.gap ? 0 : total - 16 * std::min(words, total / 16);
        if (left > 0 && !(words == 0 && carry > 0)) carry_time = record.time;
        carry = left;
      }
    }
    check(bad_words == 0, "data: word counts from carried and new bits (own count)", bad_words, 0);
    check(bad_stamps == 0, "data: stamps against the stimulus first-bit times", bad_stamps, 0);
    check(bad_flags == 0, "data: throughput, GAP, NOLOCK and overflow flags", bad_flags, 0);
  }

  // The out-of-range edge gives no packet and uses no sequence number
  Packetizer time_model;
  std::vector<Bytes> expected_time;
  expected_time.push_back(time_model.time_packet(0x0000123456789Aull, 45 * 86400 + 13 * 3600 + 45 * 60 + 7, 0x0041));
  time_model.time_packet(0x0000123456ABCDull, 31622400, 0x0041);
  expected_time.push_back(time_model.time_packet(0x0000123500000Aull, 31622399, 0x0041));
  expected_time.push_back(time_model.time_packet(0x0000123600000Bull, kMinuteEdge, 0x0041));
  check(stream.time_packets == expected_time, "time: packets equal the model",
        stream.time_packets.size(), expected_time.size());
  check(bench.read_register(0x011A) == 0, "counters: RECORD_ERRORS", bench.read_register(0x011A), 0);
  {
    int executed = 0, rejected = 0, datagrams = 0;
    for (auto& entry : bench.executions_) executed += entry.second;
    for (auto& answer : bench.answers_) rejected += answer.status == 3;
    for (auto& frame : bench.frames_)
      datagrams += frame.bytes.size() > 38 && get_be(frame.bytes, 12, 2) == 0x0800 && frame.bytes[23] == 17 &&
                   get_be(frame.bytes, 36, 2) == kDataPort;
    check(bench.read_register(0x0114) == bench.frames_.size(), "counters: TX_FRAMES", bench.read_register(0x0114),
          bench.frames_.size());
    check(bench.read_register(0x0115) == static_cast<uint32_t>(datagrams), "counters: DGRAMS_SENT",
          bench.read_register(0x0115), datagrams);
    check(bench.read_register(0x0117) == 3, "counters: TIME_PACKETS", bench.read_register(0x0117), 3);
    check(bench.read_register(0x011B) == static_cast<uint32_t>(executed), "counters: REG_EXECUTED",
          bench.read_register(0x011B), executed);
    check(bench.read_register(0x011C) == 1, "counters: REG_REPEATS", bench.read_register(0x011C), 1);
    check(bench.read_register(0x011D) == static_cast<uint32_t>(rejected), "counters: REG_REJECTS",
          bench.read_register(0x011D), rejected);
  }
  check(bench.read_register(0x0118) == 1, "counters: TIME_ERRORS", bench.read_register(0x0118), 1);
  check(bench.read_register(0x0116) == bench.records_.size(), "counters: PCM_PACKETS", bench.read_register(0x0116),
        bench.records_.size());
  check(bench.read_register(0x011E) == 1, "counters: REG_MALFORMED", bench.read_register(0x011E), 1);
  check(bench.read_register(0x0119) == model.carry_dropped(), "counters: CARRY_DROPPED", bench.read_register(0x0119),
        model.carry_dropped());
  check(bench.short_gaps_ == 0 && bench.bad_preambles_ == 0, "mac: preamble and 12-byte gap on every frame",
        bench.short_gaps_, 0);
  int bad_fcs = 0;
  for (auto& frame : bench.frames_) bad_fcs += !frame.fcs_ok;
  check(bad_fcs == 0, "mac: every frame's FCS", bad_fcs, 0);

  // eng_rst with one record cut after two words; everything before has drained
  // A stray bits word and a record whose second word has the wrong tag
  bench.queue_garbage(1, {(uint64_t{0xD} << 32) | 0x1234});
  {
    BlockRecord bad = make_record(6, 40, 77, generator);
    std::vector<uint64_t> words = tlmrx::encode_record(bad);
    bench.queue_garbage(1, {words[0], (uint64_t{0xC} << 32)});
  }
  bench.run_until([&] {
    for (auto& record : bench.records_) if (!record.finished) return false;
    return true;
  }, 100'000'000);
  bench.run_for(2'000'000);
  check(bench.read_register(0x011A) == 2, "records: stray word and wrong tag counted", bench.read_register(0x011A), 2);

  std::size_t engine_records = bench.records_.size();
  add_records(3, 3);
  bench.engine_mask_ = 0x01;
  bench.cut_engine_ = 0;
  bench.cut_after_ = 2;
  bench.run_for(12'000'000);
  check(bench.records_[engine_records].started && !bench.records_[engine_records].finished,
        "eng_rst: engine 0 holds a record cut after two words");
  top.eng_rst = 1;
  bench.run_for(200'000);
  top.eng_rst = 0;
  bench.cut_engine_ = -1;
  bench.engine_mask_ = 0x1F;
  bench.run_until([&] {
    for (auto& record : bench.records_) if (!record.finished) return false;
    return true;
  }, 3'000'000'000ull);
  bench.run_for(400'000'000);
  std::size_t engine_end = bench.frames_.size();
  {
    StreamCheck after;
    collect_data(bench.frames_, data_end, engine_end, 600, after);
    std::map<unsigned, std::vector<Bytes>> want;
    int lost = 0;
    for (std::size_t i = engine_records; i < bench.records_.size(); i++) {
      if (bench.records_[i].lost) {
        lost++;
        continue;
      }
      want[bench.records_[i].record.chan].push_back(model.step(bench.records_[i].record).bytes);
    }
    int differ = 0;
    for (unsigned c = 0; c < 32; c++) differ += after.pcm[c] != want[c];
    check(lost == 1, "eng_rst: exactly the cut record lost", lost, 1);
    check(differ == 0 && after.bad_packet == 0, "eng_rst: later records equal the model, bit for bit", differ, 0);
    check(bench.read_register(0x011A) == 3, "eng_rst: cut record counted in RECORD_ERRORS", bench.read_register(0x011A),
          3);
  }

  // clk125 reset in mid-traffic: the session survives, the stream restarts
  std::size_t reset_records = bench.records_.size();
  add_records(6, 1);
  bench.run_for(150'000'000);
  bench.engines_paused_ = true;
  bench.run_for(2'000'000);
  std::size_t frames_before = bench.frames_.size();
  top.clk125_rst = 1;
  bench.run_for(200'000);
  {
    uint32_t value = 0;
    bool error = false;
    bench.release_clk125_with_access_ = true;
    bool got = bench.rb_access(false, 0x0109, 0, &value, &error);
    check(got && !error && value == 0 && !top.clk125_rst, "reset: access in the first clock after clk125_rst", value, 0);
    uint32_t sent = bench.read_register(0x0114);
    check(sent == 0, "reset: TX_FRAMES reads 0 right after clk125_rst", sent, 0);
  }
  bench.write_register(0x0104, static_cast<uint32_t>(kHostMac >> 32));
  bench.write_register(0x0105, static_cast<uint32_t>(kHostMac));
  bench.write_register(0x0108, 600);
  bench.write_register(0x0109, 1);
  std::size_t after_reset = bench.records_.size();
  for (std::size_t i = reset_records; i < after_reset; i++)
    if (!bench.records_[i].started) bench.records_[i].phase = 2;
  bench.engines_paused_ = false;
  add_records(4, 2);

  uint64_t held_before = bench.held_back_;
  // The receive FIFO may stay closed for a few hundred ns after the reset
  bench.run_for(2'000'000);
  Answer answer{};
  bool got = bench.request(register_request(2, g_session, 10, 0x0300, 0), &answer);
  check_answer(got, answer, "reset: session kept through clk125_rst", 0x82, g_session, 10, 0, 1);
  got = bench.request(register_request(2, g_session, 10, 0x0300, 0), &answer);
  check_answer(got, answer, "reset: saved answer kept through clk125_rst", 0x82, g_session, 10, 0, 1);

  // An echo flood during the burst: replies go before data, so both datagram
  // halves fill, the packetizer waits and the queue pushes back on the engines
  {
    Bytes flood(8 + 1400, 0x6D);
    flood[0] = 8;
    flood[1] = 0;
    uint16_t flood_checksum = static_cast<uint16_t>(~ones_sum(flood, 0, flood.size()));
    flood[2] = flood_checksum >> 8;
    flood[3] = flood_checksum & 0xFF;
    for (int i = 0; i < 20; i++)
      bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp, 1, flood)));
  }

  bench.run_until([&] {
    for (auto& record : bench.records_) if (!record.finished) return false;
    return true;
  }, 3'000'000'000ull);
  bench.run_for(400'000'000);

  // Packets after the reset equal a fresh model fed only the records started after it
  StreamCheck restarted;
  collect_data(bench.frames_, frames_before, bench.frames_.size(), 600, restarted);
  Packetizer fresh;
  std::map<unsigned, std::vector<Bytes>> expected_after;
  for (std::size_t i = reset_records; i < bench.records_.size(); i++)
    if (bench.records_[i].phase == 2)
      expected_after[bench.records_[i].record.chan].push_back(fresh.step(bench.records_[i].record).bytes);
  int after_mismatch = 0;
  for (unsigned c = 0; c < 32; c++) {
    auto& got_packets = restarted.pcm[c];
    auto& want = expected_after[c];
    if (got_packets != want) after_mismatch++;
  }
  check(after_mismatch == 0, "reset: every channel after clk125_rst equals a fresh model", after_mismatch, 0);
  check(restarted.bad_packet == 0 && restarted.bad_ip == 0, "reset: datagrams after clk125_rst parse whole",
        restarted.bad_packet, 0);
  check(bench.held_back_ > held_before + 1000, "flood: engines held back by a full queue",
        static_cast<long long>(bench.held_back_ - held_before), 1000);

  // rx_rst in the middle of a long frame: it is dropped, the next request is answered
  {
    Bytes echo(8 + 1000, 0x5A);
    echo[0] = 8;
    echo[1] = 0;
    echo[2] = 0;
    echo[3] = 0;
    uint16_t checksum = static_cast<uint16_t>(~ones_sum(echo, 0, echo.size()));
    echo[2] = checksum >> 8;
    echo[3] = checksum & 0xFF;
    std::size_t frames = bench.frames_.size();
    uint32_t overflows = bench.read_register(0x0113);
    uint64_t target = bench.rx_sent_ + 600;
    bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp, 1, echo)));
    bench.run_until([&] { return bench.rx_sent_ >= target; }, 20'000'000);
    top.rx_rst = 1;
    bench.run_for(100'000);
    top.rx_rst = 0;
    Answer answer{};
    bool got = bench.request(register_request(2, g_session, 11, 0x0301, 0), &answer);
    check_answer(got, answer, "rx_rst: request after a cut frame answered", 0x82, g_session, 11, 0, 0xCAFE);
    bool echoed = false;
    for (std::size_t i = frames; i < bench.frames_.size(); i++)
      echoed = echoed || (bench.frames_[i].bytes.size() > 34 && bench.frames_[i].bytes[23] == 1);
    check(!echoed, "rx_rst: cut echo request not answered");
    check(bench.read_register(0x0113) == overflows + 1, "rx_rst: cut frame counted in RX_OVERFLOW",
          bench.read_register(0x0113) - overflows, 1);
  }

  // Data disabled: packets are still built and counted, and nothing is sent
  {
    bench.write_register(0x0109, 0);
    uint32_t built = bench.read_register(0x0116);
    uint32_t dropped = bench.read_register(0x011F);
    std::size_t frames = bench.frames_.size();
    add_records(1, 4);
    bench.run_until([&] {
      for (auto& record : bench.records_) if (!record.finished) return false;
      return true;
    }, 1'000'000'000ull);
    bench.run_for(300'000'000);
    check(bench.read_register(0x011F) == dropped + 32 && bench.read_register(0x0116) == built + 32 &&
              bench.frames_.size() == frames,
          "data disabled: 32 packets built and dropped, none sent", bench.read_register(0x011F) - dropped, 32);
  }

  // A slow bus access holds a second request in the receive path, and two long
  // echo requests behind it overflow the receive FIFO; the second is dropped
  {
    Bytes long_echo(8 + 1400, 0x3C);
    long_echo[0] = 8;
    long_echo[1] = 0;
    uint16_t long_checksum = static_cast<uint16_t>(~ones_sum(long_echo, 0, long_echo.size()));
    long_echo[2] = long_checksum >> 8;
    long_echo[3] = long_checksum & 0xFF;
    uint32_t overflows = bench.read_register(0x0113);
    std::size_t frames = bench.frames_.size();
    std::size_t answers = bench.answers_.size();
    bench.regreq_hold_ = 6000;
    bench.send_request(register_request(2, g_session, 12, 0x0301, 0));
    bench.send_request(register_request(2, g_session, 13, 0x0301, 0));
    for (int i = 0; i < 2; i++)
      bench.send_frame(ethernet(kDeviceMac, kHostMac, 0x0800, ipv4(kHostIp, kDeviceIp, 1, long_echo)));
    bench.run_for(150'000'000);
    int echoes = 0;
    for (std::size_t i = frames; i < bench.frames_.size(); i++) echoes += bench.frames_[i].bytes.size() > 1400;
    check(bench.answers_.size() == answers + 2 && echoes == 1, "rx: FIFO overflow drops one echo, answers both requests",
          echoes, 1);
    check(bench.read_register(0x0113) == overflows + 1, "rx: overflow counted in RX_OVERFLOW",
          bench.read_register(0x0113) - overflows, 1);
  }

  // Stale SYNC from the protocol model: a late copy of the older session's
  // SYNC arrives after the restart, then a late copy of that session's next
  // request. The copy must open a fresh session and the request must not run.
  {
    Answer answer{};
    int before = bench.executions_[0x0300];
    bool got = bench.request(register_request(1, 0x5A17, 100, 0, 0), &answer);
    uint16_t stale = answer.session;
    check_answer(got, answer, "stale SYNC: answered", 0x81, stale, 100, 0, 0x5A17);
    check(got && stale != g_first_session && stale != g_session && stale != 0,
          "stale SYNC: fresh identifier, old one not reopened", stale, g_first_session);
    got = bench.request(register_request(3, g_first_session, 101, 0x0300, 1), &answer);
    check_answer(got, answer, "stale SYNC: late copy of the next request rejected", 0x83, g_first_session, 101, 3,
                 101);
    check(bench.executions_[0x0300] == before, "stale SYNC: no second execution on the bus",
          bench.executions_[0x0300], before);

    // The current host loses its session to the stale SYNC and opens another
    got = bench.request(register_request(2, g_session, 14, 0x0301, 0), &answer);
    check_answer(got, answer, "stale SYNC: displaced session rejected", 0x82, g_session, 14, 3, 101);
    got = bench.request(register_request(1, 0x7C39, 20, 0, 0), &answer);
    g_session = answer.session;
    check_answer(got, answer, "stale SYNC: host opens a new session", 0x81, g_session, 20, 0, 0x7C39);
    got = bench.request(register_request(2, g_session, 21, 0x0301, 0), &answer);
    check_answer(got, answer, "stale SYNC: new session executes", 0x82, g_session, 21, 0, 0xCAFE);
  }

  // A power-up reset ends the session, and the identifiers go on counting
  {
    Answer answer{};
    uint16_t before = g_session;
    bench.run_for(1'000'000);
    top.por_rst = 1;
    bench.run_for(200'000);
    top.por_rst = 0;
    bench.run_for(200'000);
    bool got = bench.request(register_request(2, g_session, 22, 0x0301, 0), &answer);
    check_answer(got, answer, "por_rst: session gone", 0x82, g_session, 22, 3, 0);
    got = bench.request(register_request(1, 0x1D2E, 40, 0, 0), &answer);
    g_session = answer.session;
    check_answer(got, answer, "por_rst: SYNC opens a session", 0x81, g_session, 40, 0, 0x1D2E);
    check(got && g_session == before + 1, "por_rst: identifier counts on", g_session, before + 1);
  }

  // clk125_rst after a 1PPS edge builds no time packet, whichever the parity
  // of the edges so far, and the next edge's packet is numbered 0
  {
    for (int round = 0; round < 2; round++) {
      uint32_t before = bench.read_register(0x0117);
      bench.pulse_pps(0x0000123700000Cull + round, kMinuteEdge + 1 + round);
      bench.run_for(20'000'000);
      check(bench.read_register(0x0117) == before + 1, "1PPS: edge built its time packet",
            bench.read_register(0x0117) - before, 1);
      top.clk125_rst = 1;
      bench.run_for(200'000);
      top.clk125_rst = 0;
      bench.run_for(20'000'000);
      uint32_t built = bench.read_register(0x0117);
      uint32_t dropped = bench.read_register(0x011F);
      check(built == 0 && dropped == 0, "1PPS: no time packet from the clk125_rst after it", built + dropped, 0);
    }

    bench.write_register(0x0104, static_cast<uint32_t>(kHostMac >> 32));
    bench.write_register(0x0105, static_cast<uint32_t>(kHostMac));
    bench.write_register(0x0109, 1);
    std::size_t frames = bench.frames_.size();
    bench.pulse_pps(0x0000123800000Dull, kMinuteEdge + 3);
    bench.run_for(150'000'000);
    StreamCheck after;
    collect_data(bench.frames_, frames, bench.frames_.size(), 1472, after);
    Packetizer fresh_time;
    Bytes want = fresh_time.time_packet(0x0000123800000Dull, kMinuteEdge + 3, 0x0041);
    check(after.time_packets.size() == 1 && after.time_packets[0] == want,
          "1PPS: first time packet after clk125_rst numbered 0, equal to a fresh model", after.time_packets.size(), 1);
  }

  // A burst of short requests behind a slow access keeps the receive FIFO
  // full, and every request lost to it counts in RX_OVERFLOW. The first
  // access outlasts the whole burst, the second ends while requests still
  // arrive, so the refused entries go out between them.
  {
    uint16_t number = 300;
    for (int hold : {12000, 7000}) {
      const int burst = 100;
      Answer answer{};
      bool got = bench.request(register_request(1, 0x2B4C, number, 0, 0), &answer);
      g_session = answer.session;
      check_answer(got, answer, "rx: SYNC before a burst", 0x81, g_session, number, 0, 0x2B4C);
      number++;
      uint32_t received = bench.read_register(0x0110);
      uint32_t bad_fcs = bench.read_register(0x0111);
      uint32_t overflows = bench.read_register(0x0113);
      std::size_t answers = bench.answers_.size();
      bench.regreq_hold_ = hold;
      for (int i = 0; i < burst; i++) bench.send_request(register_request(2, g_session, number++, 0x0301, 0));
      bench.run_for(400'000'000);
      int answered = static_cast<int>(bench.answers_.size() - answers);
      int lost = burst - answered;
      uint32_t counted = bench.read_register(0x0113) - overflows;
      std::printf("      burst of %d, first access %d clocks: %d answered, %d lost, %u in RX_OVERFLOW\n",
                  burst, hold, answered, lost, counted);
      check(lost > 20 && counted == static_cast<uint32_t>(lost), "rx: every request lost to a full FIFO counted",
            counted, lost);
      check(bench.read_register(0x0110) - received == static_cast<uint32_t>(answered) &&
                bench.read_register(0x0111) == bad_fcs,
            "rx: RX_FRAMES counts the answered requests, RX_FCS_ERRORS unchanged",
            bench.read_register(0x0110) - received, answered);
    }
  }

  check(bench.reply_sent_pulses_ == static_cast<int>(bench.answers_.size()), "reply_sent: one pulse per answer",
        bench.reply_sent_pulses_, bench.answers_.size());

  std::printf("simulated %.3f ms, %zu frames, %zu records\n", bench.now() / 1e9, bench.frames_.size(),
              bench.records_.size());
#if VM_COVERAGE
  for (int i = 1; i < argc; i++)
    if (std::string(argv[i]).rfind("+coverage=", 0) == 0)
      Verilated::threadContextp()->coveragep()->write(argv[i] + 10);
#endif
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
