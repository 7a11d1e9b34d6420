#!/usr/bin/env python3
"""Independent reader and checker of the Ethernet capture of a top-level run.

We parse every frame from the bytes up (Ethernet, ARP, IPv4, ICMP, UDP, the
register protocol, the Chapter 10 UDP transfer header, packet headers, PCM
format 1 in throughput mode and time data format 1), rebuild the expected
packets from the chain model's block records with our own carry rules, and
check the stamps against the stimulus truth. Nothing here is shared with the
RTL or the C++ model.
"""

import argparse
import bisect
import itertools
import os
import random
import struct
import sys
import zlib

DEVICE_MAC = bytes.fromhex("020000000001")
HOST_MAC = bytes.fromhex("020000000010")
DEVICE_IP = 0xC0A80A02
HOST_IP = 0xC0A80A01
REG_PORT = 50001
DATA_PORT = 50000
RTC_TICK_NS = 100.0
TIME_CHANNEL = 0x21

# Acquisition allowances. The engines page sets the multi-h lock flag by block
# 30 of an acquisition, a block being 256 samples at 3.125 MHz. The
# SOQPSK-TG figure is our own, because that page gives none.
SOQPSK_ACQUISITION_BITS = 1500
MULTIH_FLAG_BLOCK = 30
BLOCK_SAMPLES = 256
CHANNEL_SAMPLE_RATE = 3.125e6


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.shown = {}

    def check(self, condition, name, detail=""):
        if condition:
            self.passed += 1
            return True
        self.failed += 1
        count = self.shown.get(name, 0)
        self.shown[name] = count + 1
        if count < 5:
            print(f"FAIL  {name}: {detail}")
        elif count == 5:
            print(f"FAIL  {name}: further failures of this check not shown")
        return False

    def summary(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 else 1


def fatal(message):
    print(f"FAIL  cannot run: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


# Input files

def read_frames(path):
    """FRAME <time_ps> <bytes> then hex bytes; ERROR lines are PHY-model faults."""
    frames, errors = [], []
    try:
        tokens = open(path).read().split("\n")
    except OSError as error:
        fatal(f"capture {path}: {error}")
    position = 0
    while position < len(tokens):
        line = tokens[position].strip()
        position += 1
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "ERROR":
            errors.append(line)
            continue
        if words[0] == "END":
            return frames, errors, True
        if words[0] != "FRAME" or len(words) != 3:
            fatal(f"capture line not understood: {line!r}")
        time_ps, length = int(words[1]), int(words[2])
        data = []
        while len(data) < length:
            if position >= len(tokens):
                fatal(f"capture ends inside the frame at {time_ps} ps")
            data += tokens[position].split()
            position += 1
        if len(data) != length:
            fatal(f"frame at {time_ps} ps has {len(data)} bytes, header says {length}")
        frames.append((time_ps, bytes(int(value, 16) for value in data)))
    return frames, errors, False


def read_events(path):
    events = {"PPS": [], "STOP": [], "RESUME": [], "ERROR": [], "ADC_START": [], "ADC_DONE": [], "END": [],
              "SAMPLE0": [], "RX_FRAME": [], "CFG_SHIFT": [], "CFG_EQ": [],
              "CFG_POWER": [], "CFG_CHANNEL": [], "RESET": [],
              "PHY_RESET": [], "FRAMES_DONE": [], "RTC": [], "SRAM_TRAFFIC": [],
              "ENG_RESET": [], "SRAM_WAKE": [], "BLOCK_DROP": [], "BLOCK_LOST": [], "BLOCK_LATE": [],
              "BLOCK_FRESH": [], "SPI_FRAME": [], "SPI_CUT": [], "FLUSH_WRAP": []}
    events.update({"OSC_STOP": [], "OSC_RESUME": []})
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fatal(f"events {path}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0].endswith("_ERROR"):
            events["ERROR"].append(line)
        elif words[0] == "RESET":
            events["RESET"].append((words[1], int(words[2]), int(words[3])))
        elif words[0] in events:
            events[words[0]].append([int(value) for value in words[1:]])
        else:
            fatal(f"event line not understood: {line!r}")
    return events


def read_truth(path):
    channels = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fatal(f"truth {path}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "CHANNEL":
            # A channel given again is a later burst, whose bits continue the numbering
            channel = channels.setdefault(int(words[1]), {"waveform": words[2], "rate": float(words[3]),
                                                          "bits": [], "times": [], "bursts": []})
            channel["bursts"].append({"first": len(channel["bits"]), "count": int(words[4]),
                                      "waveform": words[2], "rate": float(words[3])})
            continue
        channel = channels[int(words[0])]
        if int(words[1]) != len(channel["bits"]):
            fatal(f"truth bit index out of order: {line!r}")
        channel["bits"].append(int(words[2]))
        channel["times"].append(float(words[3]))
    return channels


def read_records(path):
    """RECORD <chan> <n> <gap> <late> <locked> <first> <bits, 0 and 1>, and
    ENG_RESET where the model's engines were reset"""
    records = {}
    era = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fatal(f"expected records {path}: {error} (the chain model has not been run)")
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words == ["ENG_RESET"]:
            era += 1
            continue
        if words[0] != "RECORD" or len(words) not in (7, 8):
            fatal(f"record line not understood: {line!r}")
        channel, count = int(words[1]), int(words[2])
        bits = [int(b) for b in words[7]] if len(words) == 8 else []
        if len(bits) != count:
            fatal(f"record of channel {channel} says {count} bits and holds {len(bits)}")
        records.setdefault(channel, []).append({
            "bits": bits, "gap": int(words[3]), "late": int(words[4]),
            "locked": int(words[5]), "first": int(words[6]), "era": era})
    return records


def read_host(requests_path, expect_path):
    """Host frames (as sent) with the kind and expectation of each."""
    frames = []
    lines = open(requests_path).read().split("\n")
    position = 0
    while position < len(lines):
        words = lines[position].split()
        position += 1
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END":
            break
        if words[0] == "AFTER" and len(words) == 6:
            time_ns, length = int(words[1]), int(words[5])
        elif words[0] == "FRAME" and len(words) == 3:
            time_ns, length = int(words[1]), int(words[2])
        else:
            fatal(f"request line not understood: {' '.join(words)!r}")
        data = []
        while len(data) < length:
            data += lines[position].split()
            position += 1
        frames.append({"time_ns": time_ns, "bytes": bytes(int(v, 16) for v in data)})
    kinds = [line.split() for line in open(expect_path).read().splitlines()
             if line.strip() and not line.startswith("#")]
    if len(kinds) != len(frames):
        fatal("requests and expectations differ in length")
    for frame, words in zip(frames, kinds):
        frame["kind"] = words[0]
        frame["good"] = words[2] == "good"
        frame["expect"] = frame["status"] = frame["after"] = None
        frame["lost"] = False
        frame["burst"] = frame["counts_unanswered"] = False
        position = 3
        while position < len(words):
            if words[position] == "expect" and position + 1 < len(words):
                frame["expect"] = int(words[position + 1], 16)
                position += 2
            elif words[position] == "status" and position + 1 < len(words):
                frame["status"] = int(words[position + 1])
                position += 2
            elif words[position] == "after" and position + 1 < len(words):
                frame["after"] = words[position + 1]
                position += 2
            elif words[position] == "lost":
                frame["lost"] = True
                position += 1
            elif words[position] in ("burst", "counts_unanswered"):
                frame[words[position]] = True
                position += 1
            else:
                fatal(f"expectation not understood: {' '.join(words)!r}")
    return frames


# Frame decoding

def fcs_ok(frame):
    return len(frame) >= 64 and struct.pack("<I", zlib.crc32(frame[:-4]) & 0xFFFFFFFF) == frame[-4:]


def ones_complement(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def parse_ipv4(checks, frame, where):
    header = frame[14:34]
    if len(header) < 20:
        checks.check(False, "IPv4 header present", where)
        return None
    version, _tos, total, ident, flags, ttl, protocol, _sum, source, destination = struct.unpack(
        ">BBHHHBBHII", header)
    checks.check(version == 0x45, "IPv4 version 4, IHL 5", f"{where}: 0x{version:02x}")
    checks.check(ones_complement(header) == 0xFFFF, "IPv4 header checksum", where)
    checks.check(flags == 0x4000, "IPv4 don't fragment, offset 0", f"{where}: 0x{flags:04x}")
    checks.check(ttl == 64, "IPv4 TTL 64", f"{where}: {ttl}")
    checks.check(source == DEVICE_IP, "IPv4 source is the device", f"{where}: 0x{source:08x}")
    checks.check(14 + total <= len(frame) - 4, "IPv4 length within frame", where)
    return {"protocol": protocol, "ident": ident, "source": source, "destination": destination,
            "payload": frame[34:14 + total]}


def chapter10_checksum(header):
    return sum(struct.unpack("<11H", header[:22])) & 0xFFFF


def packet_bits(words):
    bits = []
    for word in words:
        bits += [(word >> (15 - b)) & 1 for b in range(16)]
    return bits


def bcd_time(words):
    digits = [(words[0] >> 8) & 0xF, (words[0] >> 12) & 0x7, words[1] & 0xF, (words[1] >> 4) & 0x7,
              (words[1] >> 8) & 0xF, (words[1] >> 12) & 0x3, words[2] & 0xF, (words[2] >> 4) & 0xF,
              (words[2] >> 8) & 0x3]
    if any(d > 9 for d in digits) or words[0] & 0xFF or words[0] & 0x8000 or words[1] & 0xC000 \
            or words[2] & 0xFC00:
        return None
    seconds = digits[0] + 10 * digits[1]
    minutes = digits[2] + 10 * digits[3]
    hours = digits[4] + 10 * digits[5]
    day = digits[6] + 10 * digits[7] + 100 * digits[8]
    if seconds > 59 or minutes > 59 or hours > 23 or not 1 <= day <= 366:
        return None
    return (day - 1) * 86400 + hours * 3600 + minutes * 60 + seconds


def parse_datagram(checks, payload, where, state):
    """UDP transfer header and the packets that follow it."""
    if not checks.check(len(payload) >= 4, "transfer header present", where):
        return []
    (transfer,) = struct.unpack("<I", payload[:4])
    checks.check(transfer & 0xFF == 0x01, "transfer header format 1, type 0", f"{where}: 0x{transfer:08x}")
    sequence = transfer >> 8
    checks.check(sequence == state["udp_sequence"], "UDP message sequence +1",
                 f"{where}: {sequence}, expected {state['udp_sequence']}")
    state["udp_sequence"] = (sequence + 1) & 0xFFFFFF

    packets = []
    offset = 4
    while offset < len(payload):
        header = payload[offset:offset + 24]
        if not checks.check(len(header) == 24, "whole packet header", f"{where} at byte {offset}"):
            break
        sync, channel, length, data_length, version, sequence, flags, data_type = struct.unpack(
            "<HHIIBBBB", header[:16])
        rtc = int.from_bytes(header[16:22], "little")
        (checksum,) = struct.unpack("<H", header[22:24])
        here = f"{where} packet at byte {offset} (channel ID {channel})"
        checks.check(sync == 0xEB25, "packet sync pattern 0xEB25", f"{here}: 0x{sync:04x}")
        checks.check(checksum == chapter10_checksum(header), "packet header checksum", here)
        checks.check(version == 0x0A, "data type version 0x0A", f"{here}: 0x{version:02x}")
        checks.check(length % 4 == 0 and length - 24 - data_length in (0, 2),
                     "packet length = 24 + data + 0 or 2 filler", f"{here}: {length}, data {data_length}")
        if not checks.check(offset + length <= len(payload), "packet within datagram", here):
            break
        body = payload[offset + 24:offset + 24 + data_length]
        filler = payload[offset + 24 + data_length:offset + length]
        checks.check(all(b == 0 for b in filler), "filler bytes zero", here)
        checks.check(flags & 0xEF == 0, "packet flags other than overflow are zero", f"{here}: 0x{flags:02x}")

        # Packets built while data is disabled are counted but not sent, so
        # the first packet after such a time may skip numbers
        expected_sequence = state["packet_sequence"].get(channel, 0)
        if channel in state["unsent"]:
            state["unsent"].discard(channel)
        else:
            checks.check(sequence == expected_sequence, "packet sequence per channel ID",
                         f"{here}: {sequence}, expected {expected_sequence}")
        state["packet_sequence"][channel] = (sequence + 1) & 0xFF

        packet = {"channel_id": channel, "rtc": rtc, "flags": flags, "where": here, "sequence": sequence}
        if 1 <= channel <= 32:
            checks.check(data_type == 0x09, "PCM data type 0x09", f"{here}: 0x{data_type:02x}")
            if checks.check(data_length >= 4 and data_length % 2 == 0, "PCM data length 4 + 2W",
                            f"{here}: {data_length}"):
                (csdw,) = struct.unpack("<I", body[:4])
                checks.check(csdw & ~((1 << 23) | (1 << 22)) == 1 << 20,
                             "PCM CSDW throughput mode, other fields zero", f"{here}: 0x{csdw:08x}")
                words = struct.unpack(f"<{(data_length - 4) // 2}H", body[4:])
                packet.update({"kind": "pcm", "chan": channel - 1, "gap": (csdw >> 23) & 1,
                               "nolock": (csdw >> 22) & 1, "late": (flags >> 4) & 1,
                               "bits": packet_bits(words)})
                packets.append(packet)
        elif channel == TIME_CHANNEL:
            checks.check(data_type == 0x11, "time data type 0x11", f"{here}: 0x{data_type:02x}")
            checks.check(data_length == 10 and length == 36, "time packet lengths 10 and 36",
                         f"{here}: {data_length}, {length}")
            checks.check(flags & 0x10 == 0, "time packet overflow flag clear", here)
            if data_length == 10:
                (csdw,) = struct.unpack("<I", body[:4])
                checks.check(csdw == state["time_csdw"], "time CSDW matches TIME_CSDW",
                             f"{here}: 0x{csdw:08x}, expected 0x{state['time_csdw']:08x}")
                seconds = bcd_time(struct.unpack("<3H", body[4:10]))
                checks.check(seconds is not None, "time packet BCD day format", here)
                packet.update({"kind": "time", "seconds": seconds})
                packets.append(packet)
        else:
            checks.check(False, "known channel ID", here)
        offset += length
    return packets


# Register protocol, rules of the device's single session

class Session:
    def __init__(self):
        self.opened = False
        self.session = 0
        self.issued = 0
        self.expected = 0
        self.opening = None
        self.last = None
        self.answer = None

    def close(self):
        """A PLL lock loss ends the session, and the identifier counter goes on."""
        self.opened, self.session, self.expected = False, 0, 0
        self.opening = self.last = self.answer = None

    def request(self, body):
        """Returns (executed, status, sequence, expected) for a well-formed request body."""
        magic, version, opcode, session, sequence, address, reserved, data = struct.unpack(">HBBHHHHI", body)
        if opcode == 1:
            # A SYNC carries the host's tag, and the device issues identifiers from 1
            if self.opened and self.opening == (session, sequence):
                return False, 0, sequence, None
            self.issued = 1 if self.issued == 0xFFFF else self.issued + 1
            self.opened, self.session, self.expected = True, self.issued, (sequence + 1) & 0xFFFF
            self.opening = (session, sequence)
            self.last, self.answer = body, (0, sequence)
            return False, 0, sequence, None
        if self.opened and session == self.session and sequence == self.expected:
            self.expected = (self.expected + 1) & 0xFFFF
            self.last, self.answer = body, (0, sequence)
            return True, 0, sequence, None
        if self.last is not None and body == self.last:
            return False, self.answer[0], self.answer[1], None
        # A rejection keeps the request's own number and gives E in the data
        return False, 3, sequence, self.expected


def host_reaction(host, lock_losses_ns=()):
    """What the device must send back for each host frame, in order."""
    session = Session()
    losses = sorted(lock_losses_ns)
    limits, csdw, enabled = [], [], []
    replies = []
    for frame in host:
        while losses and frame["time_ns"] >= losses[0]:
            losses.pop(0)
            session.close()
        data = frame["bytes"]
        if not frame["good"] or frame["lost"]:
            continue
        if frame["kind"] == "arp":
            replies.append({"kind": "arp", "request": frame})
            continue
        if frame["kind"] == "ping":
            replies.append({"kind": "ping", "request": frame})
            continue
        if frame["kind"] == "malformed":
            continue
        body = data[42:58]
        executed, status, sequence, expected = session.request(body)
        if executed and frame["status"] is not None:
            status = frame["status"]
        opcode = body[3]
        address = struct.unpack(">H", body[8:10])[0]
        value = struct.unpack(">I", body[12:16])[0]
        if executed and opcode == 3 and status == 0:
            if address == 0x0108:
                limits.append(min(max(value & 0x7FF, 160), 1472))
            if address == 0x010A:
                csdw.append(value & 0xF3FF)
            if address == 0x0109:
                enabled.append(value & 1)
        replies.append({"kind": "register", "request": frame, "opcode": opcode, "status": status,
                        "sequence": sequence, "address": address, "data": value, "executed": executed,
                        "expected": expected,
                        "session": struct.unpack(">H", body[4:6])[0]})
    return replies, limits, csdw


# Expected packets from block records, by the carry rules of the packet format

def expected_packets(records):
    packets = []
    carried = []
    for record in records:
        if record["first"]:
            carried = []
        stream = carried + record["bits"]
        if record["gap"]:
            words = (len(stream) + 15) // 16
            bits = stream + [0] * (16 * words - len(stream))
            carried = []
            fill = 16 * words - len(stream)
        else:
            words = len(stream) // 16
            bits = stream[:16 * words]
            carried = stream[16 * words:]
            fill = 0
        packets.append({"bits": bits, "gap": record["gap"], "late": record["late"],
                        "nolock": 1 - record["locked"], "fill": fill, "first": record["first"]})
    return packets


def same_packet(packet, expected):
    return packet["bits"] == expected["bits"] and \
        (packet["gap"], packet["late"], packet["nolock"]) == (expected["gap"], expected["late"], expected["nolock"])


def drop_before_eng_resets(records, counts):
    """The model's records without the last counts[e] records before the
    eng_rst that starts era e + 1."""
    kept = []
    for era in range(max((r["era"] for r in records), default=0) + 1):
        if era > 0 and counts[era - 1]:
            kept = kept[:len(kept) - counts[era - 1]]
        kept += [r for r in records if r["era"] == era]
    return kept


def packets_after_resets(records, got, resets_ps, most=8):
    """Model packets for the packets sent, when clk125 resets fell among them.
    Packets sent after a reset were built after it, are numbered from 0 and
    carry no bits from before. Records queued or in the packetizer at the
    reset are lost, up to most of them, and the count that leaves the most
    packets equal is taken. Returns the model packets in the order of got
    (with every later one after the last reset) and the lost counts."""
    want = expected_packets(records)
    if not resets_ps:
        return want, []
    groups = [[p for p in got if p["time_ps"] < resets_ps[0]]]
    for number, reset_ps in enumerate(resets_ps):
        following = resets_ps[number + 1] if number + 1 < len(resets_ps) else None
        groups.append([p for p in got if p["time_ps"] > reset_ps and (following is None or p["time_ps"] < following)])
    aligned = want[:len(groups[0])]
    base = len(groups[0])
    lost = []
    for number, group in enumerate(groups[1:]):
        last = number == len(groups) - 2
        best = None
        for count in range(min(most, max(0, len(records) - base)) + 1):
            trial = [dict(record) for record in records[base + count:]]
            if trial:
                trial[0]["first"] = 1
            built = expected_packets(trial)
            picked = [built[p["sequence"]] if p["sequence"] < len(built) else None for p in group]
            equal = sum(w is not None and same_packet(p, w) for p, w in zip(group, picked))
            if best is None or equal > best[0]:
                best = (equal, count, built, picked)
        _, count, built, picked = best
        lost.append(count)
        if last:
            start = group[0]["sequence"] if group else 0
            aligned += [w for w in picked if w is not None] + built[start + len(group):]
        else:
            aligned += [w for w in picked if w is not None]
            base += count + (group[-1]["sequence"] + 1 if group else 0)
    return aligned, lost


def model_packets(records, got, resets_ps, most=3):
    """Model packets in the order of the packets sent, with the records that
    resets cut off in the RTL left out. At an eng_rst up to three of the last
    records before it may be missing, because a channel has at most one block
    in flight and one waiting, and the reader joins within a block. A clk125
    reset loses what the queues held (packets_after_resets). The counts that
    leave the most packets equal are taken, the smaller ones on a tie."""
    eras = max((r["era"] for r in records), default=0)
    best = None
    for counts in itertools.product(range(most + 1), repeat=eras):
        kept = drop_before_eng_resets(records, counts)
        want, lost = packets_after_resets(kept, got, resets_ps)
        equal = sum(w is not None and same_packet(p, w) for p, w in zip(got, want))
        if best is None or equal > best[0]:
            best = (equal, want, list(counts), lost)
    return best[1], best[2], best[3]


def align(truth_bits, index, decoded, hint):
    """Offset of decoded bits in the transmitted bits: near the hint first, then anywhere."""
    # A packet may run past the end of the transmitted bits (decisions on the
    # tail of a burst), so only the overlap is judged. It must be 32 bits long,
    # or 16 for a packet that exactly continues the last one placed, such as
    # the short last packet of a run.
    def fits(offset, least=32):
        overlap = min(len(decoded), len(truth_bits) - offset)
        if offset < 0 or overlap < least:
            return False
        return sum(a != b for a, b in zip(decoded[:overlap], truth_bits[offset:offset + overlap])) <= overlap // 20
    if hint is not None and fits(hint, 16):
        return hint
    if len(decoded) < 32:
        return None
    if hint is not None:
        for offset in range(hint - 8, hint + 9):
            if fits(offset):
                return offset
    key = tuple(decoded[:24])
    for offset in index.get(key, []):
        if fits(offset):
            return offset
    return None


def build_parser():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="run folder with capture.txt, events.txt, truth.txt, expected.txt")
    parser.add_argument("--stamp-tolerance-ns", type=float, default=1000.0)
    parser.add_argument("--pps-tolerance-ns", type=float, default=160.0,
                        help="time packet stamp against its 1PPS edge")
    parser.add_argument("--osc-ppm", type=float, default=None, help="oscillator offset (default from tb.args)")
    parser.add_argument("--zero-errors", default="", help="channels that must decode without a bit error")
    parser.add_argument("--min-channels", type=int, default=1, help="channels that must deliver bits")
    parser.add_argument("--acquisition-bits", type=int, default=None,
                        help="bits from a burst start or restart within which four locked records in a row must "
                             f"begin (default {SOQPSK_ACQUISITION_BITS} for SOQPSK-TG and block "
                             f"{MULTIH_FLAG_BLOCK} at the burst's rate for ARTM CPM; given, it caps both)")
    parser.add_argument("--exclude", action="append", default=[],
                        help="<chan>:<first s>:<last s> where decoded bits are not compared with the transmitted ones")
    parser.add_argument("--locked", action="append", default=[], help="<chan>:<first s>:<last s> lock must be set")
    parser.add_argument("--unlocked", action="append", default=[], help="<chan>:<first s>:<last s> lock must be clear")
    parser.add_argument("--detect-limit-us", type=float, default=20.0, help="ADC clock loss detection limit")
    parser.add_argument("--no-late", type=int, default=0, help="1: every packet must have the late flag clear")
    parser.add_argument("--record-error-limit", type=float, default=None,
                        help="share of a compared packet's bits that may be wrong (default none), for carriers "
                             "whose ordinary bit errors stand well below a false lock's")
    parser.add_argument("--stamp-search-bits", type=int, default=16,
                        help="a packet not found in the transmitted bits is placed at the best fit within this "
                             "many bits of its stamp")
    parser.add_argument("--flush-wrap", action="append", type=int, default=[],
                        help="SOQPSK-TG channel that must send a record whose first bit is flushed after a wrap "
                             "of the timing NCO in its block's last sample")
    parser.add_argument("--min-compared", type=int, default=0,
                        help="packets per carrier channel that must be compared with the transmitted bits")
    parser.add_argument("--power-channel", action="append", type=int, default=[],
                        help="channel whose POWER_LOW and POWER_HIGH reads must each give one period's sum")
    parser.add_argument("--sram-expect-gbps", type=float, default=None, help="context traffic of the budget")
    parser.add_argument("--reset-gap", action="append", type=int, default=[],
                        help="channel, the only one enabled, whose partial block at each register-driven dsp_rst "
                             "must come as a GAP packet of transmitted bits, with LATE, LATE_TOTAL and "
                             "DROPPED_TOTAL read around each reset")
    parser.add_argument("--reset-gaps", default=None,
                        help="channels (comma list) whose GAP packets at each register-driven dsp_rst must carry "
                             "the transmitted bits; every channel with a carrier must send one, and LATE_TOTAL "
                             "and DROPPED_TOTAL are read around each reset")
    parser.add_argument("--loss-gap", default=None,
                        help="channels (comma list) whose GAP packet at each ADC clock loss must carry the "
                             "transmitted bits up to the stop, and whose next packet must start after the stop")
    parser.add_argument("--flush", action="append", type=int, default=[],
                        help="channel whose bursts change waveform: every bit of an earlier burst from 256 bits "
                             "after acquisition to its end must reach the wire, with the stamps in tolerance")
    parser.add_argument("--phy-rst-n", action="append", default=[],
                        help="<level>:<first s>:<last s> phy_rst_n must hold that level (simulation time)")
    parser.add_argument("--exact-time-sequence", type=int, default=0,
                        help="1: each time packet numbered by the 1PPS edges since the last clk125_rst")
    parser.add_argument("--self-test", action="store_true", help="check a synthetic capture, then broken copies")
    return parser


def main():
    options = build_parser().parse_args()
    if options.self_test:
        return self_test(options)
    return run(options)


def tb_argument(folder, name):
    try:
        for word in open(os.path.join(folder, "tb.args")).read().split():
            if word.startswith(f"+{name}="):
                return word.split("=", 1)[1]
    except OSError as error:
        fatal(f"tb.args: {error}")
    fatal(f"tb.args has no +{name}")


def run(options):
    folder = options.folder
    checks = Checks()
    frames, phy_errors, ended = read_frames(os.path.join(folder, "capture.txt"))
    events = read_events(os.path.join(folder, "events.txt"))
    truth = read_truth(os.path.join(folder, "truth.txt"))
    records = read_records(os.path.join(folder, "expected.txt"))
    host = read_host(os.path.join(folder, "requests.txt"), os.path.join(folder, "expect.txt"))
    osc_ppm = options.osc_ppm if options.osc_ppm is not None else float(tb_argument(folder, "osc_ppm"))
    options.exclude_windows = window_option(options.exclude, "exclude")
    options.locked_windows = window_option(options.locked, "locked")
    options.unlocked_windows = window_option(options.unlocked, "unlocked")
    options.zero_error_channels = {int(c) for c in options.zero_errors.split(",") if c}
    pps_period_ns = float(tb_argument(folder, "pps_period_ns"))

    # Run-level conditions
    checks.check(ended, "capture closed by the testbench", "no END line, the run did not finish")
    checks.check(len(events["END"]) == 1, "testbench reached its end", "no END event")
    for line in phy_errors:
        checks.check(False, "PHY model saw a clean RGMII stream", line)
    for line in events["ERROR"]:
        checks.check(False, "no model error in the testbench", line)
    if not checks.check(len(events["ADC_START"]) == 1, "ADC start logged", "missing ADC_START"):
        return checks.summary()
    wrapped = {event[1] for event in events["FLUSH_WRAP"]}
    for channel in options.flush_wrap:
        checks.check(channel in wrapped, f"channel {channel} sends a record whose first bit is flushed after a wrap",
                     f"no such record of channel {channel} (flushes after a wrap: {sorted(wrapped) or 'none'})")
    adc_start_ns = events["ADC_START"][0][0] / 1000.0
    options.adc_start_ns = adc_start_ns

    # The PHY model logs every host frame as it starts, so triggered frames get their time
    checks.check(len(events["RX_FRAME"]) == len(host), "every host frame sent",
                 f"{len(events['RX_FRAME'])} of {len(host)} frames")
    for frame, sent in zip(host, events["RX_FRAME"]):
        frame["time_ns"] = sent[0] // 1000

    lock_losses_ns = [stop[0] / 1000.0 for stop in events["OSC_STOP"]]
    replies, limits, csdw_writes = host_reaction(host, lock_losses_ns)
    state = {"udp_sequence": 0, "packet_sequence": {}, "unsent": set(),
             "time_csdw": csdw_writes[-1] if csdw_writes else 0x41}
    limit = max([1472] + limits) if limits else 1472

    # Frames. A clk125 reset restarts every sequence the network keeps.
    packets, time_packets, answers = [], [], []
    ip_ident = None
    previous_end_ps = None
    network_resets = sorted(time for name, time, level in events["RESET"] if name == "clk125" and level == 1)

    # DATA_ENABLE over time: cleared by every clk125 reset, set by the host.
    # Packets built while it is 0 are counted but not sent, so the first
    # packet of each channel ID after it is set again may skip numbers.
    enable_changes = [(time / 1000.0, 0) for time in network_resets]
    enable_changes += [(reply["request"]["time_ns"], reply["data"] & 1) for reply in replies
                       if reply["kind"] == "register" and reply["executed"] and reply["status"] == 0
                       and reply["opcode"] == 3 and reply["address"] == 0x0109]
    enable_changes.sort()

    def enabled_at(time_ns):
        value = 0
        for change_ns, setting in enable_changes:
            if change_ns > time_ns:
                break
            value = setting
        return value

    enable_rises = [time_ns for time_ns, setting in enable_changes if setting and not enabled_at(time_ns - 1.0)]
    for time_ps, frame in frames:
        where = f"frame at {time_ps / 1000.0:.1f} ns"
        while enable_rises and enable_rises[0] * 1000 < time_ps:
            enable_rises.pop(0)
            state["unsent"] = set(range(1, 33)) | {TIME_CHANNEL}
        while network_resets and network_resets[0] < time_ps:
            network_resets.pop(0)
            if previous_end_ps is not None:
                ip_ident = None
                state["udp_sequence"] = 0
                state["packet_sequence"] = {}
                state["unsent"] = set(range(1, 33)) | {TIME_CHANNEL}
                state["time_csdw"] = 0x41
        if not checks.check(fcs_ok(frame), "frame FCS and 64-byte minimum", where):
            continue
        if previous_end_ps is not None:
            checks.check(time_ps - previous_end_ps >= 12 * 8000, "inter-frame gap of 12 bytes",
                         f"{where}: {(time_ps - previous_end_ps) / 1000.0:.1f} ns")
        previous_end_ps = time_ps + (8 + len(frame)) * 8000
        checks.check(frame[6:12] == DEVICE_MAC, "source MAC is the device", where)
        ethertype = struct.unpack(">H", frame[12:14])[0]

        if ethertype == 0x0806:
            oper = struct.unpack(">H", frame[20:22])[0]
            checks.check(oper == 2 and frame[22:28] == DEVICE_MAC and frame[28:32] == DEVICE_IP.to_bytes(4, "big")
                         and frame[32:38] == HOST_MAC and frame[38:42] == HOST_IP.to_bytes(4, "big")
                         and frame[0:6] == HOST_MAC, "ARP reply fields", where)
            answers.append({"kind": "arp", "time_ps": time_ps})
            continue
        if not checks.check(ethertype == 0x0800, "EtherType IPv4 or ARP", f"{where}: 0x{ethertype:04x}"):
            continue

        ip = parse_ipv4(checks, frame, where)
        if ip is None:
            continue

        # Every IPv4 datagram sent counts, echo replies included
        checks.check(ip["ident"] == (ip_ident or 0) & 0xFFFF, "IPv4 identification +1 per datagram from 0",
                     f"{where}: {ip['ident']}, expected {(ip_ident or 0) & 0xFFFF}")
        ip_ident = ip["ident"] + 1
        if ip["protocol"] == 1:
            answers.append({"kind": "ping", "time_ps": time_ps, "payload": ip["payload"], "frame": frame})
            continue
        if not checks.check(ip["protocol"] == 17, "IP protocol UDP or ICMP", where):
            continue
        source_port, destination_port, udp_length, udp_checksum = struct.unpack(">HHHH", ip["payload"][:8])
        checks.check(udp_length == len(ip["payload"]), "UDP length", where)
        checks.check(udp_checksum == 0, "UDP checksum 0", where)
        body = ip["payload"][8:]
        if source_port == REG_PORT:
            answers.append({"kind": "register", "time_ps": time_ps, "body": body, "frame": frame})
            continue
        checks.check(source_port == DATA_PORT and destination_port == DATA_PORT, "data ports 50000",
                     f"{where}: {source_port} -> {destination_port}")
        checks.check(frame[0:6] == b"\xff" * 6 and ip["destination"] == HOST_IP, "data destination defaults", where)
        checks.check(len(body) <= limit, "UDP payload within DGRAM_LIMIT", f"{where}: {len(body)} > {limit}")
        for packet in parse_datagram(checks, body, where, state):
            packet["time_ps"] = time_ps
            packet["end_ps"] = time_ps + (8 + len(frame)) * 8000
            (time_packets if packet["kind"] == "time" else packets).append(packet)

    # Burst requests that got no answer are taken as never received
    if resolve_bursts(host, answers):
        replies, limits, csdw_writes = host_reaction(host, lock_losses_ns)
    writes = []
    reads = check_answers(checks, replies, answers, writes)
    check_unanswered_counts(checks, host, reads)
    check_lock_losses(checks, events, replies)
    check_phy_reset(checks, events, options.phy_rst_n)
    rtc_before_lock_loss(checks, events, packets + time_packets)

    # Time packets tie the RTC to simulation time
    # An edge in the last 200 us of the run may not have reached the wire
    end_ns = events["END"][0][0] / 1000.0 if events["END"] else 0.0
    pps = [edge[0] / 1000.0 for edge in events["PPS"]]
    settled = [edge for edge in pps if edge < end_ns - 200_000.0 and enabled_at(edge - 1000.0)
               and enabled_at(edge + 5000.0)]
    checks.check(len(settled) <= len(time_packets) <= len(pps), "one time packet per 1PPS edge",
                 f"{len(time_packets)} packets, {len(settled)} edges with data enabled before the last 200 us "
                 "of the run")
    tick_ns = RTC_TICK_NS / (1.0 + osc_ppm * 1e-6)
    check_time_packets(checks, events, time_packets, tick_ns, options.pps_tolerance_ns)
    if options.exact_time_sequence:
        check_time_sequence(checks, events, time_packets)
    for first, second in zip(time_packets, time_packets[1:]):
        ticks = second["rtc"] - first["rtc"]
        checks.check(abs(ticks * tick_ns - pps_period_ns) <= 2 * tick_ns, "RTC advances one PPS period",
                     f"{ticks} ticks between edges, expected {pps_period_ns / tick_ns:.1f}")
    if not checks.check(len(time_packets) >= 1 and len(pps) >= 1, "a time packet to map the RTC",
                        "no time packet, so no stamp can be checked"):
        return checks.summary()
    # The first time packet sent belongs to the 1PPS edge nearest to its RTC
    # in the testbench's log of the RTC (the first edge when there is no log)
    anchor_rtc, anchor_ns = time_packets[0]["rtc"], pps[0]
    if events["RTC"]:
        nearest = min(events["RTC"], key=lambda sample: abs(sample[1] - anchor_rtc))
        anchor_ns = min(pps, key=lambda edge: abs(edge - nearest[0] / 1000.0 - (anchor_rtc - nearest[1]) * tick_ns))

    # Stamps are placed by the testbench's log of the RTC, which gives the
    # time at which the RTC read 0 as the scheduler page's stamp rule needs,
    # and by the first time packet's edge when there is no log
    rtc_log = sorted(events["RTC"], key=lambda sample: sample[1])
    rtc_values = [sample[1] for sample in rtc_log]

    def rtc_to_ns(rtc):
        if rtc_log:
            position = min(max(bisect.bisect_left(rtc_values, rtc), 1), len(rtc_log)) - 1
            if position + 1 < len(rtc_log) and abs(rtc_values[position + 1] - rtc) < abs(rtc_values[position] - rtc):
                position += 1
            return rtc_log[position][0] / 1000.0 + (rtc - rtc_log[position][1]) * tick_ns
        return anchor_ns + ((rtc - anchor_rtc) % (1 << 48) if rtc >= anchor_rtc else rtc - anchor_rtc) * tick_ns

    for packet in packets:
        packet["first_s"] = (rtc_to_ns(packet["rtc"]) - adc_start_ns) * 1e-9

    # clk125 resets after power-up, each of which empties the record queue
    network_resets_ps = sorted(time for name, time, level in events["RESET"]
                               if name == "clk125" and level == 1 and time > 0)

    # PCM packets against the model's records and the stimulus truth. Each
    # clock return and each restart of a domain that clears the contexts
    # starts a new acquisition.
    restarts_ns = [event[0] / 1000.0 for event in events["RESUME"]]
    for name in ("dsp", "eng", "clk125"):
        falls = [time / 1000.0 for domain, time, level in events["RESET"] if domain == name and level == 0]
        restarts_ns += falls[1:]
    delivered = 0
    for channel in sorted(truth):
        checks.check(any(p["chan"] == channel for p in packets), f"channel {channel} sends packets",
                     "the stimulus has a carrier there, but no packet of the channel was sent")
    for channel in sorted(set(records) | {p["chan"] for p in packets}):
        got = [p for p in packets if p["chan"] == channel]
        want, in_flight, lost = model_packets(records.get(channel, []), got, network_resets_ps)
        if any(in_flight):
            print(f"info  channel {channel}: model records not sent at each eng_rst, in flight at the pulse: "
                  f"{', '.join(str(count) for count in in_flight)}")
        if any(lost):
            print(f"info  channel {channel}: model records lost in the queues at each clk125_rst: "
                  f"{', '.join(str(count) for count in lost)}")
        checks.check(len(got) == len(want), f"channel {channel} packet count matches the model",
                     f"{len(got)} sent, {len(want)} expected")
        for number, (packet, expected) in enumerate(zip(got, want)):
            same = packet["bits"] == expected["bits"]
            if not same:
                first_difference = next((i for i, (a, b) in enumerate(zip(packet["bits"], expected["bits"]))
                                         if a != b), min(len(packet["bits"]), len(expected["bits"])))
                detail = (f"packet {number}: {len(packet['bits'])} bits sent, {len(expected['bits'])} expected, "
                          f"first difference at bit {first_difference}")
            else:
                detail = ""
            checks.check(same, f"channel {channel} bits match the model", detail)
            checks.check((packet["gap"], packet["late"], packet["nolock"]) ==
                         (expected["gap"], expected["late"], expected["nolock"]),
                         f"channel {channel} packet flags match the model",
                         f"packet {number}: gap/late/nolock {packet['gap']}{packet['late']}{packet['nolock']}, "
                         f"expected {expected['gap']}{expected['late']}{expected['nolock']}")
            packet["fill"] = expected["fill"]
            packet["first"] = expected["first"]
        if got:
            delivered += 1
        if channel in truth:
            check_against_truth(checks, channel, got, truth[channel], rtc_to_ns, adc_start_ns, options,
                                restarts_ns)
        if options.no_late:
            for number, packet in enumerate(got):
                checks.check(not packet["late"], f"channel {channel} has no late block", f"packet {number} is late")

    checks.check(delivered >= options.min_channels, "channels delivering bits",
                 f"{delivered}, at least {options.min_channels} expected")
    check_clock_loss(checks, events, packets, reads, options)
    check_adc_setup(checks, events, reads, writes)
    report_first_accesses(events, host)
    for channel in options.power_channel:
        check_power_reads(checks, folder, events, reads, channel)
    if truth:
        carriers_ns = adc_start_ns + min(t["times"][0] for t in truth.values() if t["times"]) + 200_000.0
        stream_ns = adc_start_ns + max(t["times"][-1] for t in truth.values() if t["times"])
        check_sram_traffic(checks, events, options, (carriers_ns, stream_ns))

    # Partial blocks at dsp_rst and old-waveform bits at a waveform change
    for channel in options.reset_gap:
        check_reset_gap(checks, events, packets, truth, reads, adc_start_ns, channel)
    if options.reset_gaps is not None:
        judged = [int(channel) for channel in options.reset_gaps.split(",") if channel]
        check_reset_gaps(checks, events, packets, truth, reads, adc_start_ns, judged)
    if options.loss_gap is not None:
        judged = [int(channel) for channel in options.loss_gap.split(",") if channel]
        check_loss_gaps(checks, events, packets, truth, adc_start_ns, judged)
    for channel in options.flush:
        check_flush(checks, packets, truth, rtc_to_ns, adc_start_ns, options, channel)
    return checks.summary()


def check_answers(checks, replies, answers, writes=None):
    """Answers in request order; returns the reads that were answered with status 0.

    Writes answered with status 0 go into writes when it is given.
    """
    reads = []
    checks.check(len(answers) == len(replies), "one answer per host request",
                 f"{len(answers)} answers, {len(replies)} expected")
    for reply, answer in zip(replies, answers):
        where = f"answer at {answer['time_ps'] / 1000.0:.1f} ns to the {reply['kind']} " \
                f"sent at {reply['request']['time_ns']} ns"
        if not checks.check(reply["kind"] == answer["kind"], "answer kind in request order",
                            f"{where}: got {answer['kind']}"):
            continue
        checks.check(answer["time_ps"] > reply["request"]["time_ns"] * 1000, "answer after its request", where)
        if reply["kind"] == "ping":
            request = reply["request"]["bytes"]
            frame = answer["frame"]
            payload = answer["payload"]
            checks.check(frame[16:18] == request[16:18] and frame[26:30] == request[30:34] and
                         frame[30:34] == request[26:30], "echo reply length and swapped addresses", where)
            icmp = request[34:14 + struct.unpack(">H", request[16:18])[0]]
            checks.check(payload[0] == 0 and payload[1:2] == icmp[1:2] and payload[4:] == icmp[4:] and
                         ones_complement(payload) == 0xFFFF, "echo reply type, data and checksum", where)
            checks.check(frame[0:6] == HOST_MAC, "echo reply to the host MAC", where)
        elif reply["kind"] == "register":
            body = answer["body"]
            if not checks.check(len(body) == 16, "answer is 16 bytes", f"{where}: {len(body)}"):
                continue
            magic, version, opcode, session, sequence, address, status, reserved, data = struct.unpack(
                ">HBBHHHBBI", body)
            checks.check(magic == 0x544C and version == 1 and reserved == 0, "answer magic and version", where)
            frame = answer["frame"]
            checks.check(frame[0:6] == HOST_MAC and frame[30:34] == HOST_IP.to_bytes(4, "big") and
                         frame[36:38] == reply["request"]["bytes"][34:36],
                         "answer to the requester's MAC, IP and port", where)
            checks.check(opcode == reply["opcode"] + 0x80, "answer opcode", f"{where}: 0x{opcode:02x}")
            checks.check(status == reply["status"], "answer status by the session rules",
                         f"{where}: status {status}, expected {reply['status']}")
            checks.check(sequence == reply["sequence"], "answer sequence",
                         f"{where}: {sequence}, expected {reply['sequence']}")
            checks.check(address == reply["address"], "answer address", where)
            if reply["status"] == 3 and status == 3:
                checks.check(data == reply["expected"], "rejection gives the expected number in its data",
                             f"{where}: {data}, expected {reply['expected']}")
            if reply["opcode"] == 3 and reply["status"] == 0:
                checks.check(data == reply["data"], "write answer echoes the data", where)
            if reply["opcode"] == 2 and reply["request"]["expect"] is not None and reply["status"] == 0:
                checks.check(data == reply["request"]["expect"], "read data as expected",
                             f"{where}: 0x{data:08x}, expected 0x{reply['request']['expect']:08x}")
            if reply["opcode"] == 2 and status == 0:
                reads.append({"address": address, "data": data, "request_ns": reply["request"]["time_ns"],
                              "answer_ns": answer["time_ps"] / 1000.0})
            if reply["opcode"] == 3 and status == 0 and writes is not None:
                writes.append({"address": address, "data": reply["data"], "request_ns": reply["request"]["time_ns"],
                               "answer_ns": answer["time_ps"] / 1000.0})
    return reads


def window_option(values, name):
    """<chan>:<first s>:<last s> options as {chan: [(first, last)]}."""
    windows = {}
    for value in values:
        try:
            channel, first, last = value.split(":")
            windows.setdefault(int(channel), []).append((float(first), float(last)))
        except ValueError:
            fatal(f"--{name} needs <channel>:<first s>:<last s>, got {value!r}")
    return windows


def acquisition_allowance(burst, options):
    """Bits after a start within which a burst's channel must acquire."""
    if burst is not None and burst["waveform"] == "multih":
        bits = int(MULTIH_FLAG_BLOCK * BLOCK_SAMPLES * burst["rate"] / CHANNEL_SAMPLE_RATE)
    else:
        bits = SOQPSK_ACQUISITION_BITS
    return bits if options.acquisition_bits is None else min(bits, options.acquisition_bits)


def check_against_truth(checks, channel, packets, truth, rtc_to_ns, adc_start_ns, options, restarts_ns):
    """Place each packet in the transmitted stream, compare its bits after
    acquisition, and check its stamp, its latency and its lock flag."""
    bits, times = truth["bits"], truth["times"]
    index = {}
    for offset in range(len(bits) - 23):
        index.setdefault(tuple(bits[offset:offset + 24]), []).append(offset)

    # Acquisition starts again at every burst, clock return and domain restart
    acquisition_starts = [burst["first"] for burst in truth["bursts"]]
    for restart_ns in restarts_ns:
        acquisition_starts.append(bisect.bisect_left(times, restart_ns - adc_start_ns))
    excluded = options.exclude_windows.get(channel, [])

    def burst_of(position):
        for burst in reversed(truth["bursts"]):
            if position >= burst["first"]:
                return burst
        return None

    def acquired(position, length):
        burst = burst_of(position)
        if burst is None or position + length > burst["first"] + burst["count"]:
            return False
        first_s, last_s = times[position] * 1e-9, times[position + length - 1] * 1e-9
        return not any(first_s <= high and last_s >= low for low, high in excluded)

    hint = None
    aligned = errors = compared = 0
    stamp_errors = []
    worst_latency_ns = worst_placed_ns = None
    compared_packets = 0
    acquisitions = []
    for number, packet in enumerate(packets):
        decoded = packet["bits"][:len(packet["bits"]) - packet.get("fill", 0)]
        stamp_ns = rtc_to_ns(packet["rtc"])
        # The stream is placed even when the receiver left a carrier phase
        # ambiguity (all, even or odd bits inverted), so that its stamp and
        # latency can be checked. The bits themselves must still be equal.
        offset = None
        for form in ((0, 0), (1, 1), (1, 0), (0, 1)):
            offset = align(bits, index, [bit ^ form[k & 1] for k, bit in enumerate(decoded)], hint)
            if offset is not None:
                break
        packet["placed"] = offset is not None
        if offset is None:
            hint = None
            position = bisect.bisect_left(times, stamp_ns - adc_start_ns)
            if position > 0 and (position == len(times) or
                                 stamp_ns - adc_start_ns - times[position - 1] < times[position] - stamp_ns + adc_start_ns):
                position -= 1
            # The best fit near the stamp gives the error count of the report
            reach = options.stamp_search_bits
            candidates = [p for p in range(position - reach, position + reach + 1)
                          if 0 <= p and p + len(decoded) <= len(bits)]
            if candidates and decoded:
                position = min(candidates, key=lambda p: sum(a != b for a, b in zip(decoded, bits[p:p + len(decoded)])))
            first_pin_ns = stamp_ns
        else:
            aligned += 1
            hint = offset + len(decoded)
            position = offset
            first_pin_ns = adc_start_ns + times[offset]
            wrong = sum(a != b for a, b in zip(decoded, bits[offset:offset + len(decoded)]))
            errors += wrong
            compared += len(decoded)
            stamp_errors.append(stamp_ns - first_pin_ns)
            checks.check(abs(stamp_ns - first_pin_ns) <= options.stamp_tolerance_ns,
                         f"channel {channel} stamp within tolerance",
                         f"packet {number}: stamp {stamp_ns:.0f} ns, first bit at the pins {first_pin_ns:.0f} ns")
            if channel in options.zero_error_channels:
                checks.check(wrong == 0, f"channel {channel} decodes without bit errors",
                             f"packet {number}: {wrong} errors in {len(decoded)} bits")
        packet["first_s"] = (first_pin_ns - adc_start_ns) * 1e-9

        # From the pin time of the packet's first bit to the last bit of its frame
        latency_ns = packet["end_ps"] / 1000.0 - first_pin_ns
        worst_latency_ns = latency_ns if worst_latency_ns is None else max(worst_latency_ns, latency_ns)
        if offset is not None:
            worst_placed_ns = latency_ns if worst_placed_ns is None else max(worst_placed_ns, latency_ns)
        checks.check(latency_ns <= 1.0e6, f"channel {channel} pin to wire within 1 ms",
                     f"packet {number}: {latency_ns / 1000.0:.1f} us")

        packet["position"], packet["offset"], packet["decoded"] = position, offset, decoded

    # Acquisition is the first record that begins a run of four with the lock
    # flag set, after a burst start or a restart. From 256 bits after it the
    # decoded bits must equal the transmitted bits while the flag stays set.
    # A packet belongs to the stretch in which its last bit lies, so one that
    # spans a restart is decided across the jump and starts a new acquisition.
    def segment_of(packet):
        last = packet["position"] + max(len(packet["decoded"]), 1) - 1
        return max((first for first in acquisition_starts if first <= last), default=0)

    acquisition = None
    segment = None
    for number, packet in enumerate(packets):
        position, offset, decoded = packet["position"], packet["offset"], packet["decoded"]
        if segment_of(packet) != segment:
            segment, acquisition = segment_of(packet), None
        if packet["nolock"]:
            acquisition = None
            continue
        run = packets[number:number + 4]
        if acquisition is None and len(run) == 4 and all(not p["nolock"] for p in run) \
                and all(segment_of(p) == segment for p in run):
            acquisition = position
            allowance = acquisition_allowance(burst_of(segment), options)
            checks.check(position - segment <= allowance,
                         f"channel {channel} acquires within {allowance} bits",
                         f"four locked records in a row only from bit {position}, {position - segment} bits "
                         "after the start")
            acquisitions.append(position)
        # Bits past the end of the burst are decisions on its tail, not data
        burst = burst_of(position)
        if burst is not None:
            decoded = decoded[:max(0, burst["first"] + burst["count"] - position)]
        if acquisition is None or position < acquisition + 256 or len(decoded) < 16 or \
                not acquired(position, len(decoded)):
            continue
        compared_packets += 1
        wrong = sum(a != b for a, b in zip(decoded, bits[position:position + len(decoded)]))
        where = (f"packet {number} (first bit {position}, at {packet['first_s'] * 1e3:.4f} ms): "
                 f"{wrong} of {len(decoded)} bits differ" + ("" if offset is not None else ", placed by its stamp"))
        if options.record_error_limit is None:
            checks.check(offset is not None and wrong == 0, f"channel {channel} decoded bits equal the transmitted bits",
                         where)
        else:
            # A noisy packet is rarely found by align(), whose fit allows 5%,
            # so it is judged where its stamp puts it
            checks.check(wrong <= options.record_error_limit * len(decoded),
                         f"channel {channel} decoded bits within {options.record_error_limit:g} of the transmitted bits",
                         where)
        before = packets[number - 1] if number > 0 else None
        if before is not None and before["offset"] is not None and offset is not None and not before["gap"]:
            checks.check(offset == before["offset"] + len(before["decoded"]),
                         f"channel {channel} packets continue the stream",
                         f"packet {number} starts at bit {offset}, the previous one ended at "
                         f"{before['offset'] + len(before['decoded'])}")

    for low, high in options.locked_windows.get(channel, []):
        inside = [p for p in packets if low <= p["first_s"] <= high]
        if checks.check(inside, f"channel {channel} packets in its locked window",
                        f"no packet between {low * 1e3:.3f} and {high * 1e3:.3f} ms"):
            for packet in inside:
                checks.check(not packet["nolock"], f"channel {channel} locked where the carrier is up",
                             f"packet at {packet['first_s'] * 1e3:.4f} ms has NOLOCK set")
    for low, high in options.unlocked_windows.get(channel, []):
        inside = [p for p in packets if low <= p["first_s"] <= high]
        if checks.check(inside, f"channel {channel} packets in its unlocked window",
                        f"no packet between {low * 1e3:.3f} and {high * 1e3:.3f} ms"):
            for packet in inside:
                checks.check(packet["nolock"], f"channel {channel} out of lock where the carrier is down",
                             f"packet at {packet['first_s'] * 1e3:.4f} ms has NOLOCK clear")

    long_burst = any(burst["count"] > acquisition_allowance(burst, options) + 1024 for burst in truth["bursts"])
    if long_burst and packets:
        checks.check(compared_packets > 0, f"channel {channel} has packets after acquisition",
                     f"no packet lies 256 bits or more after four locked records in a row "
                     f"({len(acquisitions)} acquisitions)")
    if options.min_compared:
        checks.check(compared_packets >= options.min_compared,
                     f"channel {channel} has {options.min_compared} packets compared after acquisition",
                     f"{compared_packets} compared ({len(acquisitions)} acquisitions)")
    if stamp_errors:
        mean = sum(stamp_errors) / len(stamp_errors)
        spread = max(stamp_errors) - min(stamp_errors)
        print(f"info  channel {channel}: {aligned} of {len(packets)} packets placed, {errors} errors in "
              f"{compared} bits, stamp error mean {mean:.0f} ns, spread {spread:.0f} ns")
    if worst_latency_ns is not None:
        placed = f"{worst_placed_ns / 1000.0:.1f} us" if worst_placed_ns is not None else "none"
        print(f"info  channel {channel}: worst pin to wire {worst_latency_ns / 1000.0:.1f} us ({placed} over the "
              f"packets placed in the transmitted bits), {compared_packets} packets compared with the transmitted bits")
    checks.check(aligned > 0 or not packets, f"channel {channel} bits found in the transmitted stream",
                 f"none of {len(packets)} packets matches the transmitted bits")


def register_dsp_resets(events):
    """Rises of dsp_rst from a register after the stream has started (ns),
    and every rise."""
    every_rise = sorted(time / 1000.0 for name, time, level in events["RESET"] if name == "dsp" and level == 1)
    falls = sorted(time / 1000.0 for name, time, level in events["RESET"] if name == "dsp" and level == 0)
    # A clock loss, the end of the stimulus included, raises dsp_rst too
    done = min((event[0] / 1000.0 for event in events["ADC_DONE"]), default=float("inf"))
    stops = [event[0] / 1000.0 for event in events["STOP"]]
    rises = [rise for rise in every_rise if falls and falls[0] < rise < done
             and not any(rise - 30_000.0 <= stop <= rise for stop in stops)]
    return rises, every_rise


def check_reset_gap(checks, events, packets, truth, reads, adc_start_ns, channel):
    """At every dsp_rst after the stream has started the channel's partial
    block comes as a GAP packet that continues its stream with the
    transmitted bits, the next block keeps the lock flag, and the block
    counters read around the reset agree with their register rows."""
    rises, every_rise = register_dsp_resets(events)
    if not checks.check(rises and channel in truth, f"channel {channel} has a carrier and dsp_clk resets",
                        f"{len(rises)} resets after the stream started"):
        return
    counts = {time / 1000.0: count for time, count in events["FRAMES_DONE"]}
    got = [p for p in packets if p["chan"] == channel]
    counters = {"LATE": 0x2000 + 32 * channel + 5, "LATE_TOTAL": 0x0300, "DROPPED_TOTAL": 0x0302}

    for rise in rises:
        following = min((time for time in every_rise if time > rise), default=float("inf"))
        earlier = max((time for time in every_rise if time < rise), default=0.0)
        stop = counts.get(rise)
        depth = f"{(stop - 8 * channel) % 256} frames" if stop is not None else "unknown frames"
        where = f"dsp_rst at {rise / 1000.0:.2f} us, {depth} after the channel's boundary"

        # The GAP packet, the packet it must continue and the first packet
        # of the restarted stream, which loads the gap block's context
        gaps = [p for p in got if p["gap"] and rise < p["time_ps"] / 1000.0 < following]
        checks.check(len(gaps) == 1, f"channel {channel} closes its partial block with a GAP packet at dsp_rst",
                     f"{where}: {len(gaps)} GAP packets")
        if gaps:
            index = got.index(gaps[0])
            restarted = got[index + 1] if index + 1 < len(got) else None
        else:
            restarted = next((p for p in got if p["time_ps"] / 1000.0 > rise and not p["gap"]
                              and p["first_s"] * 1e9 + adc_start_ns > rise - 40_000.0), None)
            index = got.index(restarted) if restarted is not None else len(got)
        previous = next((p for p in reversed(got[:index]) if not p["gap"]), None)
        checks.check(previous is not None and not previous["nolock"], f"channel {channel} locked before dsp_rst",
                     f"{where}: the last packet before the reset has NOLOCK set")
        checks.check(restarted is not None and not restarted["nolock"],
                     f"channel {channel} keeps its lock flag through dsp_rst",
                     f"{where}: " + ("no packet after the restart" if restarted is None
                                     else "the first packet of the restarted stream has NOLOCK set"))

        gap_last = None
        if gaps:
            gap_last = check_gap_bits(checks, channel, previous, gaps[0], truth[channel], rise, adc_start_ns, where)
        check_restart_head(checks, channel, got, truth[channel], rise, adc_start_ns, where, gap_last)

        # Counters read before the reset and before the next one
        before, after = {}, {}
        for name, address in counters.items():
            values = [r for r in reads if r["address"] == address]
            older = [r["data"] for r in values if earlier < r["request_ns"] and r["answer_ns"] < rise]
            newer = [r["data"] for r in values if rise < r["request_ns"] and r["answer_ns"] < following]
            if older and newer:
                before[name], after[name] = older[-1], newer[-1]
        if not checks.check(len(before) == len(counters), "LATE, LATE_TOTAL and DROPPED_TOTAL read around dsp_rst",
                            f"{where}: read {sorted(before)}"):
            continue
        change = {name: (after[name] - before[name]) & 0xFFFFFFFF for name in counters}
        lost = 0 if gaps else 1
        print(f"info  channel {channel}: {where}, LATE +{change['LATE']}, LATE_TOTAL +{change['LATE_TOTAL']}, "
              f"DROPPED_TOTAL +{change['DROPPED_TOTAL']}")
        checks.check(change["LATE"] == change["LATE_TOTAL"], f"LATE of channel {channel} and LATE_TOTAL agree",
                     f"{where}: +{change['LATE']} and +{change['LATE_TOTAL']} with one channel enabled")
        checks.check(change["DROPPED_TOTAL"] <= change["LATE_TOTAL"], "LATE_TOTAL counts every dropped block",
                     f"{where}: DROPPED_TOTAL +{change['DROPPED_TOTAL']}, LATE_TOTAL +{change['LATE_TOTAL']}")
        checks.check(change["DROPPED_TOTAL"] == lost, "DROPPED_TOTAL counts every lost block",
                     f"{where}: +{change['DROPPED_TOTAL']}, " + ("no GAP packet" if lost else "GAP packet sent"))


def check_reset_gaps(checks, events, packets, truth, reads, adc_start_ns, judged):
    """At every dsp_rst from a register each channel with a carrier closes its
    partial block with one GAP packet and no block is lost while the restart
    hold waits for them. The GAP packets of the judged channels carry the
    transmitted bits, and those channels keep their lock flags."""
    rises, every_rise = register_dsp_resets(events)
    falls = sorted(time / 1000.0 for name, time, level in events["RESET"] if name == "dsp" and level == 0)
    unknown = [channel for channel in judged if channel not in truth]
    if not checks.check(rises and not unknown, "dsp_clk resets and a carrier in every judged channel",
                        f"{len(rises)} resets after the stream started, no carrier in {unknown}"):
        return
    counts = {time / 1000.0: count for time, count in events["FRAMES_DONE"]}
    counters = {"LATE_TOTAL": 0x0300, "DROPPED_TOTAL": 0x0302}

    for rise in rises:
        following = min((time for time in every_rise if time > rise), default=float("inf"))
        earlier = max((time for time in every_rise if time < rise), default=0.0)
        fall = min((time for time in falls if time > rise), default=float("inf"))
        stop = counts.get(rise)
        where = f"dsp_rst at {rise / 1000.0:.2f} us"
        if not checks.check(stop is not None, "frame count logged at dsp_rst", where):
            continue

        # The hold gives up after 16,383 eng_clk clocks (218 us). We allow
        # 225 us from the rise for the pulse and the synchronizers.
        held_us = (fall - rise) / 1000.0
        checks.check(fall < following and held_us <= 225.0, "dsp_rst released within the restart hold limit",
                     f"{where}: held {held_us:.1f} us")
        print(f"info  {where}: stop at frame {stop}, dsp_rst held {held_us:.1f} us")

        # One GAP packet per channel, also where the stop falls on the
        # channel's boundary, since the block holding the last frame then
        # ends at the stop
        absent = []
        for channel in sorted(truth):
            depth = (stop - 8 * channel) % 256
            place = f"{where}, {depth} frames after channel {channel}'s boundary"
            got = [p for p in packets if p["chan"] == channel]
            gaps = [p for p in got if p["gap"] and rise < p["time_ps"] / 1000.0 < following]
            checks.check(len(gaps) == 1, "every channel closes its last block with a GAP packet at dsp_rst",
                         f"{place}: {len(gaps)} GAP packets")
            if not gaps:
                absent.append(channel)
            if channel not in judged:
                continue
            gap_last = None
            if gaps:
                index = got.index(gaps[0])
                previous = next((p for p in reversed(got[:index]) if not p["gap"]), None)
                restarted = got[index + 1] if index + 1 < len(got) else None
                checks.check(previous is not None and not previous["nolock"],
                             f"channel {channel} locked before dsp_rst",
                             f"{place}: the last packet before the reset has NOLOCK set")
                checks.check(restarted is not None and not restarted["nolock"],
                             f"channel {channel} keeps its lock flag through dsp_rst",
                             f"{place}: " + ("no packet after the restart" if restarted is None
                                             else "the first packet of the restarted stream has NOLOCK set"))
                gap_last = check_gap_bits(checks, channel, previous, gaps[0], truth[channel], rise, adc_start_ns,
                                          place)
            check_restart_head(checks, channel, got, truth[channel], rise, adc_start_ns, place, gap_last)

        lost = [event for event in events["BLOCK_LOST"] if rise < event[0] / 1000.0 < following]
        checks.check(len(lost) == len(absent), "every block missing at dsp_rst logged as lost",
                     f"{where}: {len(lost)} lost, no GAP packet from channels {absent}")

        # Counters read before the reset and after its hold
        before, after = {}, {}
        for name, address in counters.items():
            values = [r for r in reads if r["address"] == address]
            older = [r for r in values if earlier < r["request_ns"] and r["answer_ns"] < rise]
            newer = [r for r in values if fall < r["request_ns"] and r["answer_ns"] < following]
            if older and newer:
                before[name], after[name] = older[-1], newer[-1]
        if not checks.check(len(before) == len(counters), "LATE_TOTAL and DROPPED_TOTAL read around dsp_rst",
                            f"{where}: read {sorted(before)}"):
            continue
        change = {name: (after[name]["data"] - before[name]["data"]) & 0xFFFFFFFF for name in counters}
        first_ns = before["LATE_TOTAL"]["request_ns"]
        last_ns = after["LATE_TOTAL"]["request_ns"]
        late = [event for name in ("BLOCK_LATE", "BLOCK_DROP") for event in events[name]
                if first_ns < event[0] / 1000.0 < last_ns]
        print(f"info  {where}: LATE_TOTAL +{change['LATE_TOTAL']}, DROPPED_TOTAL +{change['DROPPED_TOTAL']}")
        checks.check(change["DROPPED_TOTAL"] == len(absent), "DROPPED_TOTAL counts every block lost at dsp_rst",
                     f"{where}: +{change['DROPPED_TOTAL']}, {len(absent)} GAP packets missing")
        checks.check(change["LATE_TOTAL"] == len(late), "LATE_TOTAL counts the late and dropped blocks alone",
                     f"{where}: +{change['LATE_TOTAL']}, {len(late)} late or dropped blocks logged")


def check_loss_gaps(checks, events, packets, truth, adc_start_ns, judged):
    """At every ADC clock loss each judged channel closes the block holding
    the last frame with one GAP packet of the transmitted bits up to the
    stop, on its block boundary too, and its next packet starts after the
    stop."""
    stops = [event[0] / 1000.0 for event in events["STOP"]]
    unknown = [channel for channel in judged if channel not in truth]
    if not checks.check(stops and not unknown, "ADC clock stops and a carrier in every judged channel",
                        f"{len(stops)} stops, no carrier in {unknown}"):
        return
    counts = {time / 1000.0: count for time, count in events["FRAMES_DONE"]}
    _, every_rise = register_dsp_resets(events)

    for stop_ns in stops:
        # The loss raises dsp_rst about 10 us into the stop, and the count is
        # logged then. The next rise ends the loss's packets.
        rise = min((time for time in every_rise if time >= stop_ns), default=None)
        following = min((time for time in every_rise if rise is not None and time > rise), default=float("inf"))
        where = f"stop at {stop_ns / 1000.0:.2f} us"
        if not checks.check(rise in counts, "frame count logged at the ADC clock loss", where):
            continue
        frames = counts[rise]
        print(f"info  {where}: {frames} frames done")

        for channel in judged:
            place = f"{where}, {(frames - 8 * channel) % 256} frames after channel {channel}'s boundary"
            got = [p for p in packets if p["chan"] == channel]
            gaps = [p for p in got if p["gap"] and stop_ns < p["time_ps"] / 1000.0 < following]
            checks.check(len(gaps) == 1, f"channel {channel} closes its last block with a GAP packet at the loss",
                         f"{place}: {len(gaps)} GAP packets")
            gap_last = None
            if gaps:
                index = got.index(gaps[0])
                previous = next((p for p in reversed(got[:index]) if not p["gap"]), None)
                gap_last = check_gap_bits(checks, channel, previous, gaps[0], truth[channel], stop_ns, adc_start_ns,
                                          place)
            check_restart_head(checks, channel, got, truth[channel], stop_ns, adc_start_ns, place, gap_last)


PHASE_FORMS = ((0, 0), (1, 1), (1, 0), (0, 1))


def check_restart_head(checks, channel, got, carrier, stop_ns, adc_start_ns, where, gap_last=None):
    """The packet of the channel's first block after a stop starts with a
    bit sent after the stop, not with decisions held over from before it.
    The block is the model's first one sent after the stop, because held
    decisions can pull the packet's stamp back before the stop."""
    first = next((number for number, p in enumerate(got) if p.get("first")
                  and p["time_ps"] / 1000.0 > stop_ns), None)
    if not checks.check(first is not None, f"channel {channel} sends a packet after the restart",
                        f"{where}: no packet of a first block after the stop"):
        return

    # A first block of a few frames may hold less than a word, so the head
    # is taken across the packets up to the next GAP packet
    head = []
    for packet in got[first:]:
        if packet["gap"] or len(head) >= 32:
            break
        head += packet["decoded"]
    if not checks.check(len(head) >= 32, f"channel {channel} sends 32 bits after the restart",
                        f"{where}: {len(head)} bits before the next GAP packet"):
        return
    head = head[:32]

    # Held decisions match the transmitted bits that the GAP packet holds or
    # should have held, in the first 24 bits or up to two errors in 32. A run
    # of 24 held bits is caught whatever follows it. After a short reset the
    # first decisions may be of the few bits just before the stop, whose
    # pulses reach into the samples after the restart, so those are allowed.
    bits, times = carrier["bits"], carrier["times"]
    last = bisect.bisect_right(times, stop_ns - adc_start_ns) - 1
    reach = stop_ns - adc_start_ns - flush_reach_ns(carrier)

    def matches(position):
        for form in PHASE_FORMS:
            wrong = [b ^ form[k & 1] != bits[position + k] for k, b in enumerate(head)]
            if sum(wrong) <= 2 or not any(wrong[:24]):
                return True
        return False

    held = next((position for position in range(max(0, last - 400), min(last, len(bits) - 32) + 1)
                 if (times[position] < reach or (gap_last is not None and position <= gap_last))
                 and matches(position)), None)
    detail = ""
    if held is not None:
        detail = (f"{where}: the first packet after the restart starts with transmitted bit {held}, which "
                  f"reached the pins {stop_ns - adc_start_ns - times[held]:.0f} ns before the stop")
    checks.check(held is None, f"channel {channel} restarts with bits sent after the stop", detail)
    after = next((position for position in range(max(0, last - 16), min(len(bits) - 31, last + 4000))
                  if matches(position)), None)
    if after is not None:
        print(f"info  channel {channel}: {where}, first bit after the restart is transmitted bit {after}, "
              f"at the pins {(times[after] + adc_start_ns - stop_ns) / 1000.0:.1f} us from the stop")


def check_gap_bits(checks, channel, previous, gap, carrier, stop_ns, adc_start_ns, where):
    """The GAP packet carries the transmitted bits that follow its channel's
    previous packet, up to the stop."""
    if not checks.check(previous is not None and previous["offset"] is not None,
                        f"channel {channel} packet before the GAP packet found in the transmitted bits", where):
        return None
    bits, times = carrier["bits"], carrier["times"]
    start = previous["offset"] + len(previous["decoded"])
    sent = gap["bits"]
    # The fill is zeros after the last decoded bit, up to 15 of them
    zeros = 0
    while zeros < min(len(sent), 15) and not sent[len(sent) - 1 - zeros]:
        zeros += 1
    fits = [k for k in range(zeros + 1) if sent[:len(sent) - k] == bits[start:start + len(sent) - k]]
    wrong = sum(a != b for a, b in zip(sent[:len(sent) - zeros], bits[start:]))
    checks.check(bool(fits), f"channel {channel} GAP packet continues the stream with the transmitted bits",
                 f"{where}: {wrong} of {len(sent) - zeros} bits from bit {start} differ")
    if not fits:
        return None

    last = start + len(sent) - fits[0] - 1
    lead_ns = stop_ns - adc_start_ns - times[min(last, len(times) - 1)]
    limit_ns = flush_reach_ns(carrier)
    checks.check(lead_ns <= limit_ns, f"channel {channel} GAP packet reaches the stop",
                 f"{where}: its last bit {last} reached the pins {lead_ns:.0f} ns before the stop, "
                 f"limit {limit_ns:.0f} ns")
    print(f"info  channel {channel}: {where}, GAP packet holds bits {start} to {last}, the last "
          f"{lead_ns:.0f} ns at the pins before the stop")
    return last


def flush_reach_ns(carrier):
    """How far before the stop a GAP packet's last bit may lie at the pins.
    A frame is counted 2.85 us after its samples reach the pins and a
    decision trails its pulse by 2.5 bits, so the flush reaches to about
    3.2 us and three bits before the stop (the rise of dsp_rst for a
    register reset). We allow six bits."""
    return 3200.0 + 6e9 / carrier["rate"]


def check_flush(checks, packets, truth, rtc_to_ns, adc_start_ns, options, channel):
    """Every bit of a burst that a waveform change ends, from 256 bits after
    its acquisition to its last bit, reaches the wire in order and without
    error, and the stamps of those packets are within tolerance."""
    bursts = truth[channel]["bursts"] if channel in truth else []
    if not checks.check(len(bursts) >= 2, f"channel {channel} changes waveform", f"{len(bursts)} bursts"):
        return
    bits, times = truth[channel]["bits"], truth[channel]["times"]
    got = [p for p in packets if p["chan"] == channel]
    for burst in bursts[:-1]:
        first, end = burst["first"], burst["first"] + burst["count"]
        where = f"{burst['waveform']} burst of bits {first} to {end - 1}"

        def inside(number):
            return first <= got[number]["position"] < end

        acquisition = next((got[n]["position"] for n in range(len(got) - 3)
                            if all(inside(k) and not got[k]["nolock"] for k in range(n, n + 4))), None)
        start = next((n for n in range(len(got)) if acquisition is not None and inside(n)
                      and got[n]["position"] >= acquisition + 256 and got[n]["offset"] is not None
                      and not got[n]["nolock"]), None)
        if not checks.check(start is not None, f"channel {channel} acquires before its waveform change",
                            f"{where}: no locked packet placed 256 bits after four locked records"):
            continue

        # Up to 15 of the flush block's bits are carried into the first
        # packet of the new waveform, so the walk may end in that packet
        position = got[start]["offset"]
        for number in range(start, len(got)):
            if position >= end:
                break
            packet = got[number]
            count = min(len(packet["decoded"]), end - position)
            wrong = sum(a != b for a, b in zip(packet["decoded"][:count], bits[position:position + count]))
            checks.check(wrong == 0, f"channel {channel} delivers every bit up to its waveform change",
                         f"{where}: packet {number}, {wrong} of {count} bits from bit {position} differ")
            if position <= end - 16:
                stamp_ns = rtc_to_ns(packet["rtc"])
                pin_ns = adc_start_ns + times[position]
                checks.check(abs(stamp_ns - pin_ns) <= options.stamp_tolerance_ns,
                             f"channel {channel} stamps up to its waveform change within tolerance",
                             f"{where}: packet {number}, stamp {stamp_ns:.0f} ns, bit {position} at the pins "
                             f"{pin_ns:.0f} ns")
            position += len(packet["decoded"])
        checks.check(position >= end, f"channel {channel} delivers every bit up to its waveform change",
                     f"{where}: the packets end at bit {position}")


def check_clock_loss(checks, events, packets, reads, options):
    """Each ADC clock stop is flagged in STATUS within the detection limit, is
    marked with gap packets, and data resumes within 10 ms of the return."""
    channels_before = {}
    for stop, resume in zip(events["STOP"], events["RESUME"] + [None] * len(events["STOP"])):
        stop_ns = stop[0] / 1000.0
        if not checks.check(resume is not None, "ADC clock returned", f"stop at {stop_ns:.0f} ns"):
            continue
        resume_ns = resume[0] / 1000.0
        where = f"stop at {stop_ns / 1000.0:.1f} us for {stop[1] / 1000.0:.1f} us"

        # Detection from the pins: the STATUS polls that follow the stop
        polls = [read for read in reads if read["address"] == 0x0003 and read["request_ns"] >= stop_ns
                 and read["request_ns"] < stop_ns + 100_000.0]
        flagged = next((read for read in polls if read["data"] & 1), None)
        if checks.check(flagged is not None, "ADC clock loss seen in STATUS",
                        f"{where}: {len(polls)} STATUS reads in the next 100 us, none with bit 0 set"):
            clear = [read for read in polls if read["answer_ns"] < flagged["answer_ns"] and not read["data"] & 1]
            lower = clear[-1]["request_ns"] - stop_ns if clear else 0.0
            upper = flagged["answer_ns"] - stop_ns
            checks.check(upper <= options.detect_limit_us * 1000.0, "loss flagged within the detection limit",
                         f"{where}: flagged at most {upper / 1000.0:.2f} us after the stop, limit "
                         f"{options.detect_limit_us} us")
            print(f"info  {where}: loss flagged between {lower / 1000.0:.2f} and {upper / 1000.0:.2f} us "
                  "after the stop (STATUS polls at the pins)")

        # Every channel that was sending closes the block holding the last
        # frame with one GAP packet, on its block boundary too
        sending = {p["chan"] for p in packets if p["end_ps"] / 1000.0 < stop_ns}
        marked = {p["chan"] for p in packets if p["gap"] and stop_ns <= p["end_ps"] / 1000.0
                  and p["first_s"] * 1e9 + options.adc_start_ns <= stop_ns}
        checks.check(len(marked) > 0, "clock loss marked with a gap packet", where)
        checks.check(not sending - marked, "every sending channel marks the loss",
                     f"{where}: no gap packet from channels {sorted(sending - marked)}")
        rises = sorted(time / 1000.0 for name, time, level in events["RESET"] if name == "dsp" and level == 1)
        following = min((time for time in rises if time > stop_ns + 30_000.0), default=float("inf"))
        for channel in sorted(marked):
            count = sum(p["chan"] == channel and p["gap"] and stop_ns <= p["time_ps"] / 1000.0 < following
                        for p in packets)
            checks.check(count == 1, "one GAP packet per channel at each loss",
                         f"{where}: {count} GAP packets from channel {channel}")

        later = [p for p in packets if not p["gap"] and p["first_s"] * 1e9 + options.adc_start_ns >= resume_ns]
        if checks.check(len(later) > 0, "data resumes after the clock returns", f"return at {resume_ns:.0f} ns"):
            first_ns = min(p["end_ps"] for p in later) / 1000.0
            checks.check(first_ns - resume_ns <= 10.0e6, "resume within 10 ms",
                         f"{(first_ns - resume_ns) / 1e6:.3f} ms")
            print(f"info  clock returned at {resume_ns:.0f} ns, first resumed packet on the wire after "
                  f"{(first_ns - resume_ns) / 1000.0:.1f} us")
        channels_before[stop_ns] = sending


def check_sram_traffic(checks, events, options, window_ns):
    """Context traffic and bus efficiency between two SRAM model reports."""
    reports = events["SRAM_TRAFFIC"]
    if not checks.check(len(reports) >= 2, "SRAM traffic reported", f"{len(reports)} SRAM_TRAFFIC lines"):
        return
    low, high = window_ns
    inside = [r for r in reports if low * 1000 <= r[0] <= high * 1000]
    if not checks.check(len(inside) >= 2, "SRAM traffic window",
                        f"fewer than two reports between {low / 1e3:.0f} and {high / 1e3:.0f} us"):
        return
    first, last = inside[0], inside[-1]
    seconds = (last[0] - first[0]) * 1e-12
    edges = last[1] - first[1]
    words = (last[2] - first[2]) + (last[3] - first[3])
    busy = last[4] - first[4]
    traffic = words * 36 / seconds / 1e9
    print(f"info  SRAM from {first[0] / 1e6:.0f} to {last[0] / 1e6:.0f} us: {last[2] - first[2]} words read, "
          f"{last[3] - first[3]} written, {traffic:.3f} Gb/s, {100.0 * words / max(edges, 1):.1f}% of clock edges, "
          f"bus efficiency {100.0 * words / max(busy, 1):.1f}% over busy stretches")
    if options.sram_expect_gbps is not None:
        checks.check(abs(traffic - options.sram_expect_gbps) <= 0.1 * options.sram_expect_gbps,
                     "SRAM traffic within 10% of the budget figure",
                     f"{traffic:.3f} Gb/s, budget {options.sram_expect_gbps} Gb/s")
    checks.check(traffic <= 3.15, "SRAM traffic inside 70% of the bus", f"{traffic:.3f} Gb/s")


# ADC setup port, judged from the SPI slave's log of the pins

SETUP_FRAMES = (0x001401, 0x00FF01)
ADC_SPI, STATUS = 0x0020, 0x0003
SETUP_START_NS = 500.0
REG_EDGE_NS = 100.0


def inside(intervals, time_ns):
    return any(first <= time_ns < last for first, last in intervals)


def decided(intervals, first_ns, last_ns):
    """The level over a request's window, or None when an edge lies in it."""
    edges = [edge for interval in intervals for edge in interval]
    if any(first_ns - REG_EDGE_NS <= edge <= last_ns + REG_EDGE_NS for edge in edges):
        return None
    return inside(intervals, first_ns)


def check_adc_setup(checks, events, reads, writes):
    frames = sorted((start / 1000.0, end / 1000.0, value) for start, end, value in events["SPI_FRAME"])
    cuts = sorted((start / 1000.0, end / 1000.0, bits) for start, end, bits in events["SPI_CUT"])
    rises = sorted(time / 1000.0 for name, time, level in events["RESET"] if name == "reg" and level == 1)
    falls = sorted(time / 1000.0 for name, time, level in events["RESET"] if name == "reg" and level == 0)
    end_ns = events["END"][0][0] / 1000.0 if events["END"] else 0.0

    # A short frame only where a reg_rst began
    for start, end, bits in cuts:
        checks.check(any(start <= rise <= end <= rise + REG_EDGE_NS for rise in rises),
                     "SPI frame cut short only by reg_rst", f"frame at {start:.1f} ns ended after {bits} bits")

    # Two setup frames after every reg_rst, before any host frame
    busy, setup_busy, flag, host_frames = [], [], [], []
    items = sorted([(start, end, value) for start, end, value in frames] +
                   [(start, end, None) for start, end, bits in cuts])
    for fall in falls:
        rise = max([time for time in rises if time < fall], default=0.0)
        next_rise = min([time for time in rises if time > fall], default=float("inf"))
        span = [item for item in items if fall <= item[0] < next_rise]
        setup, done_ns = span[:2], None
        if span and span[0][0] - fall > SETUP_START_NS:
            checks.check(False, "setup frames start when reg_rst ends",
                         f"first frame {span[0][0] - fall:.1f} ns after the fall at {fall:.1f} ns")
        if len(setup) == 2 and setup[1][2] is not None:
            done_ns = setup[1][1]
        cut = any(value is None for _start, _end, value in setup)
        if not cut and (len(setup) == 2 or end_ns > fall + 10_000.0):
            values = [value for _start, _end, value in setup]
            checks.check(values == list(SETUP_FRAMES), "two setup frames after reg_rst",
                         f"after the fall at {fall:.1f} ns: {', '.join(f'0x{v:06x}' for v in values) or 'none'}, "
                         f"expected {', '.join(f'0x{v:06x}' for v in SETUP_FRAMES)}")
        setup_busy.append((rise, done_ns if done_ns is not None else min(next_rise, end_ns)))
        if done_ns is not None:
            flag.append((done_ns, min(next_rise, end_ns)))
        host_frames += span[2:]
    busy = setup_busy + [(start - REG_EDGE_NS / 2, end) for start, end, _value in host_frames]

    # Host writes: a frame each while idle, none while busy. A write is
    # judged against the frames that started before it, because its own
    # frame makes the port busy while the write is served.
    unused = list(host_frames)
    for write in (write for write in writes if write["address"] == ADC_SPI):
        first, last = write["request_ns"], write["answer_ns"]
        where = f"ADC_SPI write 0x{write['data']:08x} sent at {first:.0f} ns"
        earlier = [(start - REG_EDGE_NS / 2, end) for start, end, _value in host_frames if start < first]
        state = decided(setup_busy + earlier, first, last)
        started = [frame for frame in unused if first <= frame[0] <= last + REG_EDGE_NS]
        if not checks.check(state is not None, "ADC_SPI write placed clear of a busy edge",
                            f"{where}: the port goes busy or idle while it is served"):
            continue
        if state:
            checks.check(not started, "ADC_SPI write while busy is ignored",
                         f"{where}: frame 0x{started[0][2] or 0:06x} on the pins" if started else "")
            continue
        if checks.check(len(started) == 1, "ADC_SPI write sends one frame", f"{where}: {len(started)} frames"):
            unused.remove(started[0])
            # The data byte of a read frame is the ADC's answer
            value = started[0][2]
            mask = 0xFFFF00 if write["data"] & 0x800000 else 0xFFFFFF
            checks.check(value is None or value & mask == write["data"] & mask, "ADC_SPI frame on the pins as written",
                         f"{where}: 0x{value or 0:06x} on the pins")
    for start, end, value in unused:
        checks.check(False, "every SPI frame is a setup frame or a host write",
                     f"frame 0x{value or 0:06x} at {start:.1f} ns")

    # Busy, setup flag and read data in STATUS and ADC_SPI. The read data
    # is the last read frame's low byte, cleared by reg_rst.
    read_frames = [(start, end, value & 0xFF) for start, end, value in frames if value & 0x800000]
    data_edges = [(start, end) for start, end, _value in read_frames] + [(rise, rise) for rise in rises]
    undecided = 0
    for read in (read for read in reads if read["address"] in (STATUS, ADC_SPI)):
        first, last = read["request_ns"], read["answer_ns"]
        where = f"0x{read['address']:04x} read 0x{read['data']:08x} sent at {first:.0f} ns"
        busy_bit, flag_bit = (3, 5) if read["address"] == STATUS else (31, 30)
        for intervals, bit, name in ((busy, busy_bit, "SPI busy bit"), (flag, flag_bit, "setup frames sent bit")):
            state = decided(intervals, first, last)
            if state is None:
                undecided += 1
                continue
            checks.check((read["data"] >> bit & 1) == int(state), f"{name} follows the pins",
                         f"{where}: bit {bit} is {read['data'] >> bit & 1}, the pins give {int(state)}")
        if read["address"] == ADC_SPI:
            if decided(data_edges, first, last) is None:
                undecided += 1
                continue
            last_reset = max([rise for rise in rises if rise < first], default=0.0)
            done = [value for start, end, value in read_frames if last_reset < end < first]
            expected = done[-1] if done else 0
            checks.check(read["data"] & 0xFF == expected, "ADC_SPI read data is the last read frame's",
                         f"{where}: 0x{read['data'] & 0xFF:02x}, the pins give 0x{expected:02x}")
    if undecided:
        print(f"info  ADC setup port: {undecided} STATUS or ADC_SPI fields not judged, because the port "
              "changed while the read was served")
    print(f"info  ADC setup port: {len(frames)} frames, {len(cuts)} cut, {len(host_frames)} from the host")


def report_first_accesses(events, host):
    """How soon after each register-driven reset ends the SRAM and the host
    frames sent at that edge were seen."""
    wakes = [event[0] / 1000.0 for event in events["SRAM_WAKE"]]
    for name, time, level in events["RESET"]:
        if level != 0 or time < 100_000_000:
            continue
        end_ns = time / 1000.0
        sent = [frame for frame in host if frame["after"] == f"fall:{name}" and frame["time_ns"] >= end_ns - 1.0]
        later = [wake for wake in wakes if wake >= end_ns]
        text = f"info  {name} reset ended at {end_ns / 1000.0:.3f} us"
        if sent:
            text += f", first host frame {sent[0]['time_ns'] - end_ns:.0f} ns after"
        if name == "clk125" and later:
            text += f", first SRAM command {later[0] - end_ns:.0f} ns after"
        print(text)


def check_power_reads(checks, folder, events, reads, channel):
    """POWER_LOW then POWER_HIGH of one channel, read back to back, must give
    the sum of i^2 + q^2 over one power period of the channelizer words."""
    lengths = {event[1] for event in events["CFG_POWER"]}
    if not checks.check(lengths, "power period logged", "no CFG_POWER line"):
        return
    segments, powers = [], None
    try:
        for line in open(os.path.join(folder, "rtl_channels.txt")):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "START":
                powers = []
                segments.append(powers)
            elif powers is not None and int(words[1]) == channel:
                powers.append(int(words[2]) ** 2 + int(words[3]) ** 2)
    except (OSError, ValueError, IndexError) as error:
        fatal(f"rtl_channels.txt: {error}")
    sums = {0}
    for powers in segments:
        prefix = [0]
        for value in powers:
            prefix.append(prefix[-1] + value)
        for length in lengths:
            sums.update(prefix[k + length] - prefix[k] for k in range(len(powers) - length + 1))
    low, high = 0x1000 + 32 * channel + 4, 0x1000 + 32 * channel + 5
    pairs = [(first, second) for first, second in zip(reads, reads[1:])
             if first["address"] == low and second["address"] == high]
    if not checks.check(pairs, f"channel {channel} power read in pairs", "no POWER_LOW read followed by POWER_HIGH"):
        return
    values = set()
    for first, second in pairs:
        value = second["data"] << 32 | first["data"]
        values.add(value)
        checks.check(value in sums, f"channel {channel} power pair is one period's sum",
                     f"0x{value:016x} read at {first['request_ns'] / 1000.0:.1f} us matches no period")
    print(f"info  channel {channel}: {len(pairs)} power pairs, {len(values)} distinct sums, high words "
          f"{sorted({v >> 32 for v in values})}")


def check_time_packets(checks, events, time_packets, tick_ns, tolerance_ns):
    """Time packets against the 1PPS edges, with the RTC placed in simulation
    time by the testbench's own log of it."""
    samples = events["RTC"]
    if not checks.check(len(samples) >= 2, "RTC logged by the testbench", f"{len(samples)} RTC lines"):
        return
    pps = [edge[0] / 1000.0 for edge in events["PPS"]]
    differences = []
    for packet in time_packets:
        nearest = min(samples, key=lambda sample: abs(sample[1] - packet["rtc"]))
        stamp_ns = nearest[0] / 1000.0 + (packet["rtc"] - nearest[1]) * tick_ns
        edge = min(pps, key=lambda edge_ns: abs(edge_ns - stamp_ns))
        differences.append(stamp_ns - edge)
        checks.check(abs(stamp_ns - edge) <= tolerance_ns, "time packet stamp on its 1PPS edge",
                     f"stamp {stamp_ns:.0f} ns, edge at {edge:.0f} ns")
    if differences:
        print(f"info  time packets: {len(differences)} stamps from {min(differences):.0f} to "
              f"{max(differences):.0f} ns after their 1PPS edges")


# Lock loss, PHY reset pin and lost requests

def resolve_bursts(host, answers):
    """Marks every burst request without an answer as lost. An answer is the
    request's own when it carries the request's sequence number, which a
    rejection keeps too. Returns whether the run has a burst."""
    position, found = 0, False
    for frame in host:
        if frame["burst"]:
            found = True
            answer = answers[position] if position < len(answers) else None
            answered = answer is not None and answer["kind"] == "register" and \
                answer["body"][6:8] == frame["bytes"][48:50]
            frame["lost"] = not answered
            position += answered
        elif frame["good"] and not frame["lost"] and frame["kind"] != "malformed":
            position += 1
    return found


def check_unanswered_counts(checks, host, reads):
    """A counts_unanswered read must exceed the previous read of its address
    by the burst requests sent between the two that got no answer."""
    for frame in (frame for frame in host if frame["counts_unanswered"]):
        address = struct.unpack(">H", frame["bytes"][50:52])[0]
        where = f"read of 0x{address:04x} sent at {frame['time_ns']} ns"
        this = next((read for read in reads if read["request_ns"] == frame["time_ns"]), None)
        before = [read for read in reads if read["address"] == address and read["request_ns"] < frame["time_ns"]]
        if not checks.check(this is not None and before, "unanswered requests counted",
                            f"{where}: it or an earlier read of the address got no status 0 answer"):
            continue
        since = before[-1]["request_ns"]
        burst = [f for f in host if f["burst"] and since < f["time_ns"] < frame["time_ns"]]
        lost = sum(f["lost"] for f in burst)
        counted = (this["data"] - before[-1]["data"]) & 0xFFFFFFFF
        checks.check(counted == lost, "unanswered requests counted",
                     f"{where}: +{counted}, but {lost} of {len(burst)} burst requests got no answer")
        print(f"info  {where}: {lost} of {len(burst)} burst requests unanswered, counter +{counted}")


def check_lock_losses(checks, events, replies):
    """An oscillator stop must reset every PLL domain, and nothing may reset
    one of them again until the host writes its RESET bit."""
    bits = {"eng": 1, "clk125": 2, "rx": 3, "reg": 4}
    reset_writes = [(reply["request"]["time_ns"], reply["data"]) for reply in replies
                    if reply["kind"] == "register" and reply["executed"] and reply["status"] == 0
                    and reply["opcode"] == 3 and reply["address"] == 0x0002]
    end_ns = events["END"][0][0] / 1000.0 if events["END"] else 0.0
    for stop, resume in zip(events["OSC_STOP"], events["OSC_RESUME"] + [None] * len(events["OSC_STOP"])):
        stop_ns = stop[0] / 1000.0
        where = f"oscillator stop at {stop_ns / 1000.0:.1f} us"
        if not checks.check(resume is not None, "oscillator returned", where):
            continue
        resume_ns = resume[0] / 1000.0
        for name, bit in bits.items():
            rises = sorted(time / 1000.0 for domain, time, level in events["RESET"] if domain == name and level == 1)
            own = [time for time in rises if stop_ns <= time <= resume_ns + 1000.0]
            if not checks.check(own, "PLL lock loss resets every PLL domain",
                                f"{where}: no {name} reset within 1 us of the return"):
                continue
            written = min([time for time, data in reset_writes if time > own[0] and data >> bit & 1], default=end_ns)
            later = [time for time in rises if own[0] < time < written]
            checks.check(not later, "no reset after the lock loss's own",
                         f"{where}: {name} reset again at " +
                         ", ".join(f"{time / 1000.0:.1f} us" for time in later) + " without a RESET write")


def check_phy_reset(checks, events, windows):
    """phy_rst_n holds the given level over each window, from the PHY model's log."""
    edges = sorted((time / 1000.0, level) for time, level in events["PHY_RESET"])
    end_ns = events["END"][0][0] / 1000.0 if events["END"] else 0.0
    for window in windows:
        try:
            level, first, last = window.split(":")
            level, first_ns, last_ns = int(level), float(first) * 1e9, float(last) * 1e9
        except ValueError:
            fatal(f"--phy-rst-n needs <level>:<first s>:<last s>, got {window!r}")
        where = f"phy_rst_n {level} from {first_ns / 1e6:.3f} to {last_ns / 1e6:.3f} ms"
        before = [edge for edge in edges if edge[0] <= first_ns]
        if not checks.check(before and end_ns >= last_ns, "phy_rst_n level logged over the window",
                            f"{where}: the log does not cover it"):
            continue
        wrong = [time for time, value in before[-1:] + [e for e in edges if first_ns < e[0] <= last_ns]
                 if value != level]
        checks.check(not wrong, "phy_rst_n holds its level",
                     f"{where}: {1 - level} from " + ", ".join(f"{max(t, first_ns) / 1e6:.3f} ms" for t in wrong))


def rtc_before_lock_loss(checks, events, sent):
    """The RTC restarts at a lock loss, so its log is used only up to the
    first oscillator stop, and no packet may be stamped after it."""
    if not events["OSC_STOP"]:
        return
    stop_ps = events["OSC_STOP"][0][0]
    later = [packet for packet in sent if packet["time_ps"] >= stop_ps]
    checks.check(not later, "no packet stamped after a lock loss",
                 f"{len(later)} packets after the oscillator stop, whose stamps cannot be placed")
    events["RTC"] = [sample for sample in events["RTC"] if sample[0] < stop_ps]


def check_time_sequence(checks, events, time_packets):
    """Each time packet's sequence number is the count of 1PPS edges since
    the last clk125_rst ended, less one, because a packet is built and
    numbered at every edge whether data is enabled or not."""
    pps = sorted(edge[0] / 1000.0 for edge in events["PPS"])
    resets = sorted((time / 1000.0, level) for name, time, level in events["RESET"] if name == "clk125")
    for packet in time_packets:
        sent_ns = packet["time_ps"] / 1000.0
        edge = max([time for time in pps if time < sent_ns], default=None)
        where = f"time packet sent at {sent_ns / 1000.0:.1f} us"
        if not checks.check(edge is not None, "time packet numbered from the last clk125_rst", f"{where}: no edge"):
            continue
        state = [item for item in resets if item[0] <= edge]
        near = [time for time, _level in resets if abs(time - edge) < 1000.0]
        if not checks.check(state and state[-1][1] == 0 and not near, "1PPS edge clear of clk125_rst",
                            f"{where}: its edge at {edge / 1000.0:.1f} us is within 1 us of a clk125_rst edge "
                            "or inside one"):
            continue
        expected = (len([time for time in pps if state[-1][0] < time <= edge]) - 1) & 0xFF
        checks.check(packet["sequence"] == expected, "time packet numbered from the last clk125_rst",
                     f"{where}: sequence {packet['sequence']}, expected {expected}")


# Self-test: a synthetic capture written from the packet format, then broken copies


def ipv4_frame(destination_mac, source_mac, source_ip, destination_ip, protocol, payload, ident):
    ip = bytearray(struct.pack(">BBHHHBBHII", 0x45, 0, 20 + len(payload), ident, 0x4000, 64, protocol, 0,
                               source_ip, destination_ip))
    ip[10:12] = struct.pack(">H", 0xFFFF - ones_complement(bytes(ip)))
    frame = destination_mac + source_mac + b"\x08\x00" + bytes(ip) + payload
    return frame + b"\0" * max(0, 60 - len(frame))


def synthetic_host(corruption, status_ns=None):
    """Host frames and the device's answers, after the example in the packet
    format, with a STATUS read at status_ns that finds the ADC clock lost."""
    def request(opcode, session, sequence, address, data, ident):
        body = struct.pack(">HBBHHHHI", 0x544C, 1, opcode, session, sequence, address, 0, data)
        udp = struct.pack(">HHHH", 50100, REG_PORT, 8 + len(body), 0) + body
        return ipv4_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, 17, udp, ident)

    def answer(opcode, session, sequence, address, status, data, ident):
        body = struct.pack(">HBBHHHBBI", 0x544C, 1, opcode + 0x80, session, sequence, address, status, 0, data)
        udp = struct.pack(">HHHH", REG_PORT, 50100, 8 + len(body), 0) + body
        return ipv4_frame(HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_IP, 17, udp, ident)

    # (request fields, answer status, answer sequence, answer data, expected read)
    tag, session = 0x5A17, 1
    script = [((1, tag, 100, 0, 0), 0, 100, tag, None),
              ((3, session, 101, 0x0300, 1), 0, 101, 1, None),
              ((3, session, 101, 0x0300, 1), 0, 101, 1, None),
              ((3, session, 101, 0x0300, 2), 3, 101, 102, None),
              ((2, session, 104, 0x0300, 0), 3, 104, 102, None),
              ((2, session, 102, 0x0300, 0), 0, 102, 1, 1)]
    host, device = [], []
    time_ns = 10_000
    ident = 0
    for number, ((opcode, sess, sequence, address, data), status, answer_sequence, answer_data, expect) \
            in enumerate(script):
        host.append((time_ns, "repeat" if number == 2 else ("sync" if opcode == 1 else "raw"),
                     request(opcode, sess, sequence, address, data, 0x100 + number), expect))
        if corruption == "answer status" and number == 4:
            status = 0
        if corruption == "rejection number" and number == 4:
            answer_sequence, answer_data = 102, 0
        device.append((time_ns + 2_000, answer(opcode, session, answer_sequence, address, status, answer_data,
                                               ident)))
        ident += 1
        time_ns += 3_000

    arp = b"\xff" * 6 + HOST_MAC + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + HOST_MAC + \
        HOST_IP.to_bytes(4, "big") + b"\0" * 6 + DEVICE_IP.to_bytes(4, "big")
    host.append((time_ns, "arp", arp + b"\0" * (60 - len(arp)), None))
    reply = HOST_MAC + DEVICE_MAC + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + DEVICE_MAC + \
        DEVICE_IP.to_bytes(4, "big") + HOST_MAC + HOST_IP.to_bytes(4, "big")
    device.append((time_ns + 2_000, reply + b"\0" * (60 - len(reply))))
    time_ns += 3_000

    icmp = bytearray(struct.pack(">BBHHH", 8, 0, 0, 0x1234, 0) + bytes(range(40)))
    icmp[2:4] = struct.pack(">H", 0xFFFF - ones_complement(bytes(icmp)))
    host.append((time_ns, "ping", ipv4_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, 1, bytes(icmp), 0x200), None))
    echo = bytearray(icmp)
    echo[0] = 0
    if corruption == "echo data":
        echo[20] ^= 0x01
    echo[2:4] = b"\0\0"
    echo[2:4] = struct.pack(">H", 0xFFFF - ones_complement(bytes(echo)))
    device.append((time_ns + 2_000, ipv4_frame(HOST_MAC, DEVICE_MAC, DEVICE_IP, HOST_IP, 1, bytes(echo), ident)))
    ident += 1

    if status_ns is not None:
        # Bit 0 is the loss and bit 5 the ADC setup frames sent at power-up
        host.append((status_ns, "raw", request(2, session, 103, 0x0003, 0, 0x300), 0x21))
        device.append((status_ns + 2_000, answer(2, session, 103, 0x0003, 0, 0x21, ident)))
        ident += 1
    return host, device, ident


# ADC clock loss of the synthetic run: the pins stop after bit 613 of both
# channels, and the stream restarts at bit 740
SYNTHETIC_STOP_NS = 685_000
SYNTHETIC_RESTART_BIT = 740


# Multi-h copies: channel 0 carries ARTM CPM for 3,200 bits and sets its flag
# from the first block at or after this bit, inside and beyond the 2,457 bits
# of block 30 at 1.0 Mb/s
SYNTHETIC_MULTIH_LOCK_BIT = {"multih": 2000, "multih late": 2500}


def synthetic_run(folder, corruption=None, stop=False):
    """Write events, truth, records and a capture for a perfect receiver,
    with an ADC clock loss if stop is set."""
    rng = random.Random(7)
    os.makedirs(folder, exist_ok=True)
    adc_start_ps = 20_000_000
    rate = 1.0e6
    truth_lines = ["# synthetic"]
    records = []
    channel_packets = {}
    lock_bit = SYNTHETIC_MULTIH_LOCK_BIT.get(corruption)
    for channel in (0, 31):
        multih = channel == 0 and lock_bit is not None
        bits = [rng.getrandbits(1) for _ in range(3200 if multih else 1200)]
        truth_lines.append(f"CHANNEL {channel} {'multih' if multih else 'soqpsk'} {rate} {len(bits)}")
        for k, bit in enumerate(bits):
            truth_lines.append(f"{channel} {k} {bit} {50000 + k * 1000.0:.3f}")
        # A receiver that agrees with a model of the same fault: every other bit inverted
        if corruption == "alternate bits":
            bits = [bit ^ (k & 1) for k, bit in enumerate(bits)]

        # Blocks of 81.92 us hold about 82 bits; the first 40 bits are lost
        # to acquisition. At the stop the seventh block is closed with gap.
        # The broken copies of channel 31 either send it as an ordinary block
        # and hold its last 32 decisions over into the first block after the
        # restart, or repeat those 32 bits there after a whole GAP packet.
        blocks = []
        start = 40
        while start + 82 <= len(bits):
            if stop and start == 40 + 7 * 82:
                held = bits[start - 32:start]
                start = SYNTHETIC_RESTART_BIT
                blocks[-1]["gap"] = 1
                if channel == 31 and corruption == "boundary gap":
                    blocks[-1].update(gap=0, bits=blocks[-1]["bits"][:-32])
                if channel == 31 and corruption in ("boundary gap", "held bits"):
                    blocks.append({"start": start - 32, "bits": held + bits[start:start + 82], "gap": 0, "first": 1,
                                   "pin": start})
                    start += 82
                    continue
                blocks.append({"start": start, "bits": bits[start:start + 82], "gap": 0, "first": 1, "pin": start})
            else:
                blocks.append({"start": start, "bits": bits[start:start + 82], "gap": 0, "first": int(not blocks),
                               "pin": start})
            start += 82

        # Packets by the carry rules of the packet format
        carried, carried_start = [], None
        packets = []
        for block in blocks:
            locked = 0 if corruption == "lock" and channel == 0 and len(packets) == 10 else 1
            if multih and block["start"] < lock_bit:
                locked = 0
            records.append(f"RECORD {channel} {len(block['bits'])} {block['gap']} 0 {locked} {block['first']} "
                           f"{''.join(map(str, block['bits']))}")
            if block["first"]:
                carried = []
            stream = carried + block["bits"]
            stream_start = carried_start if carried else block["start"]
            # A held-over packet is stamped in the new stream's time
            pin = block["pin"] - 32 if block["start"] != block["pin"] else stream_start
            if block["gap"]:
                words = (len(stream) + 15) // 16
                packets.append((pin, stream + [0] * (16 * words - len(stream)), locked, 1))
                carried = []
                continue
            words = len(stream) // 16
            packets.append((pin, stream[:16 * words], locked, 0))
            carried = stream[16 * words:]
            carried_start = block["start"] + len(block["bits"]) - len(carried)
        channel_packets[channel] = packets
    open(os.path.join(folder, "truth.txt"), "w").write("\n".join(truth_lines) + "\n")
    open(os.path.join(folder, "expected.txt"), "w").write("\n".join(records) + "\n")
    open(os.path.join(folder, "tb.args"), "w").write("+osc_ppm=0 +pps_period_ns=1000000\n")
    host, device, first_ident = synthetic_host(corruption, SYNTHETIC_STOP_NS + 5_000 if stop else None)
    request_lines, expect_lines = [], []
    for time_ns, kind, frame, expect in host:
        wire = frame + struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)
        request_lines.append(f"FRAME {time_ns} {len(wire)}")
        request_lines += [" ".join(f"{b:02x}" for b in wire[i:i + 16]) for i in range(0, len(wire), 16)]
        expect_lines.append(f"{kind} {time_ns} good" + (f" expect 0x{expect:08x}" if expect is not None else ""))
    open(os.path.join(folder, "requests.txt"), "w").write("\n".join(request_lines + ["END"]) + "\n")
    open(os.path.join(folder, "expect.txt"), "w").write("\n".join(expect_lines) + "\n")

    # RTC runs from simulation time 0 at 10 MHz
    def rtc_at(ns):
        return int(ns // 100)

    def header(channel_id, sequence, data_type, data, rtc, flags=0):
        filler = (-len(data)) % 4
        fields = struct.pack("<HHIIBBBB", 0xEB25, channel_id, 24 + len(data) + filler, len(data), 0x0A,
                             sequence, flags, data_type) + rtc.to_bytes(6, "little")
        return fields + struct.pack("<H", chapter10_checksum(fields)) + data + b"\0" * filler

    entries = []
    for edge, seconds in ((300_000.0, 100), (1_300_000.0, 101)):
        day, rest = divmod(seconds, 86400)
        hours, rest = divmod(rest, 3600)
        minutes, secs = divmod(rest, 60)
        day += 1
        words = ((secs % 10) << 8 | (secs // 10) << 12, (minutes % 10) | (minutes // 10) << 4 |
                 (hours % 10) << 8 | (hours // 10) << 12, (day % 10) | ((day // 10) % 10) << 4 | (day // 100) << 8)
        entries.append((edge + 5000.0, TIME_CHANNEL, 0x11, struct.pack("<I3H", 0x41, *words), rtc_at(edge)))
    for channel, packets in channel_packets.items():
        for start, stream, locked, gap in packets:
            pin_ns = adc_start_ps / 1000.0 + 50000 + start * 1000.0
            send_ns = pin_ns + 300_000.0
            words = [int("".join(map(str, stream[16 * w:16 * w + 16])), 2) for w in range(len(stream) // 16)]
            body = struct.pack(f"<I{len(words)}H", 1 << 20 | (1 - locked) << 22 | gap << 23, *words)
            entries.append((send_ns, channel + 1, 0x09, body, rtc_at(pin_ns + 150.0)))
    entries.sort()

    # Broken copies keep every checksum right, so only the intended check can see them
    pcm = [number for number, entry in enumerate(entries) if entry[1] != TIME_CHANNEL]
    if corruption == "data bit":
        send, channel_id, data_type, body, rtc = entries[pcm[7]]
        entries[pcm[7]] = (send, channel_id, data_type, body[:9] + bytes([body[9] ^ 0x04]) + body[10:], rtc)
    elif corruption == "third wrong":
        send, channel_id, data_type, body, rtc = entries[pcm[13]]
        entries[pcm[13]] = (send, channel_id, data_type, body[:8] + bytes(b ^ 0x6D for b in body[8:]), rtc)
    elif corruption == "stamp":
        send, channel_id, data_type, body, rtc = entries[pcm[9]]
        entries[pcm[9]] = (send, channel_id, data_type, body, rtc + 25)
    elif corruption == "sequence":
        send, channel_id, data_type, body, rtc = entries[pcm[11]]
        entries[pcm[11]] = (send, channel_id, data_type, body, rtc)
        sequence_skip = channel_id

    sequences = {}
    frames = []
    skipped = False
    datagram = 0
    for position in range(0, len(entries), 3):
        group = entries[position:position + 3]
        payload = struct.pack("<I", (datagram << 8) | 0x01)
        for _send, channel_id, data_type, body, rtc in group:
            sequence = sequences.get(channel_id, 0)
            if corruption == "sequence" and channel_id == sequence_skip and sequence == 3 and not skipped:
                sequence, skipped = 4, True
            sequences[channel_id] = (sequence + 1) & 0xFF
            payload += header(channel_id, sequence, data_type, body, rtc)
        udp = struct.pack(">HHHH", DATA_PORT, DATA_PORT, 8 + len(payload), 0) + payload
        frame = ipv4_frame(b"\xff" * 6, DEVICE_MAC, DEVICE_IP, HOST_IP, 17, udp, first_ident + datagram)
        frames.append([int(group[-1][0] * 1000), bytearray(frame)])
        datagram += 1
    if corruption == "late datagram":
        frames[-1][0] += 1_200_000_000
    frames = [[time_ns * 1000, bytearray(frame)] for time_ns, frame in device] + frames
    data_frames = frames[len(device):]

    # The answer to the STATUS read falls among the data frames, so the
    # frames go out in time order with the IPv4 identification renumbered
    if stop:
        frames.sort(key=lambda entry: entry[0])
        ident = 0
        for _time_ps, frame in frames:
            if frame[12:14] != b"\x08\x00":
                continue
            frame[18:20] = struct.pack(">H", ident)
            frame[24:26] = b"\0\0"
            frame[24:26] = struct.pack(">H", 0xFFFF - ones_complement(bytes(frame[14:34])))
            ident += 1

    if corruption == "header checksum":
        data_frames[2][1][46 + 22] ^= 0x10

    lines = []
    for time_ps, frame in frames:
        wire = bytes(frame) + struct.pack("<I", zlib.crc32(bytes(frame)) & 0xFFFFFFFF)
        if corruption == "fcs" and time_ps == data_frames[1][0]:
            wire = wire[:-1] + bytes([wire[-1] ^ 0xFF])
        lines.append(f"FRAME {time_ps} {len(wire)}")
        lines += [" ".join(f"{b:02x}" for b in wire[i:i + 16]) for i in range(0, len(wire), 16)]
    lines.append("END")
    open(os.path.join(folder, "capture.txt"), "w").write("\n".join(lines) + "\n")
    rtc_shift_ps = 300_000 if corruption == "rtc log" else 0
    end_ps = max(2_500_000_000, frames[-1][0] + 400_000_000)
    rtc_lines = "".join(f"RTC {value * 100_000 + rtc_shift_ps} {value}\n"
                        for value in range(1024, end_ps // 100_000, 1024))
    sent_lines = "".join(f"RX_FRAME {time_ns * 1000} 64\n" for time_ns, _kind, _frame, _expect in host)
    # The ADC setup frames after power-up, one bit flipped in the broken copy
    transfer = SETUP_FRAMES[1] ^ (1 if corruption == "setup bit" else 0)
    spi_lines = f"RESET reg 0 1\nRESET reg 20000000 0\nSPI_FRAME 20110000 24010000 {SETUP_FRAMES[0]}\n" \
                f"SPI_FRAME 24050000 27950000 {transfer}\n"
    # The loss raises dsp_rst 10 us into the stop with 1,016 frames done,
    # on channel 31's boundary, and the clock returns after 100 us
    stop_ps = int(SYNTHETIC_STOP_NS * 1000)
    loss_lines = (f"STOP {stop_ps} 100000\nFRAMES_DONE {stop_ps + 10_000_000} 1016\n"
                  f"RESET dsp {stop_ps + 10_000_000} 1\nRESUME {stop_ps + 100_000_000}\n"
                  f"RESET dsp {stop_ps + 115_000_000} 0\n") if stop else ""
    open(os.path.join(folder, "events.txt"), "w").write(
        f"ADC_START {adc_start_ps}\n{spi_lines}{sent_lines}PPS 300000000\nPPS 1300000000\n{rtc_lines}"
        f"{loss_lines}SRAM_TRAFFIC 300000000 37500 1000 1000 2100\nSRAM_TRAFFIC 1200000000 150000 5000 5000 10500\n"
        f"END {end_ps}\n")


def self_test(options):
    results = []
    # The copies with a clock loss are checked with --loss-gap, and the
    # first three copies must pass. The multi-h one acquires after the
    # SOQPSK-TG allowance but inside its own.
    for corruption, stop in ((None, False), (None, True), ("multih", False), ("data bit", False),
                             ("header checksum", False), ("stamp", False), ("sequence", False), ("fcs", False),
                             ("answer status", False), ("rejection number", False), ("echo data", False),
                             ("alternate bits", False), ("lock", False), ("late datagram", False),
                             ("rtc log", False), ("setup bit", False), ("boundary gap", True), ("held bits", True),
                             ("multih late", False)):
        name = (corruption or "clean") + (" with a clock loss" if stop and not corruption else "")
        folder = os.path.join(options.folder, name.replace(" ", "_"))
        synthetic_run(folder, corruption, stop)
        locked = "31:0:1" if corruption in SYNTHETIC_MULTIH_LOCK_BIT else "0:0:1"
        arguments = [folder, "--zero-errors", "0,31", "--min-channels", "2",
                     "--stamp-tolerance-ns", str(options.stamp_tolerance_ns), "--locked", locked]
        sub = build_parser().parse_args(arguments + (["--loss-gap", "0,31"] if stop else []))
        print(f"--- synthetic capture, {name}")
        outcome = run(sub)
        results.append((name, outcome))
    # The error limit of noisy carriers passes the clean capture and still
    # catches a packet a third of whose bits are wrong
    for corruption in (None, "third wrong"):
        name = (corruption or "clean") + " with an error limit"
        folder = os.path.join(options.folder, name.replace(" ", "_"))
        synthetic_run(folder, corruption, False)
        sub = build_parser().parse_args([folder, "--min-channels", "2", "--locked", "0:0:1",
                                         "--record-error-limit", "0.25", "--stamp-search-bits", "4"])
        print(f"--- synthetic capture, {name}")
        results.insert(3 if corruption is None else len(results), (name, run(sub)))
    clean = all(outcome == 0 for _name, outcome in results[:4])
    good = clean and all(outcome != 0 for _name, outcome in results[4:])
    print("--- self-test: clean captures " + ("pass" if clean else "FAIL") + ", broken copies " +
          ", ".join(f"{c}: {'caught' if o else 'MISSED'}" for c, o in results[4:]))
    print(f"{1 if good else 0} passed, {0 if good else 1} failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
