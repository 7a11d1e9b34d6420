#!/usr/bin/env python3
"""Judge a four-state run: clean to its end, and traffic on the pins after the last domain reset."""
import argparse
import os
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_capture import read_frames  # noqa: E402

DOMAIN_RESETS = ["dsp", "eng", "clk125", "rx", "reg", "por_125", "por_reg"]
CHECKED_GROUPS = ["config", "reg", "net", "sram"]
TIME_CHANNEL = 0x21


def chapter10_packets(frame):
    """Channel IDs of the Chapter 10 packets in a UDP datagram, or none for another frame."""
    if len(frame) < 42 or frame[12:14] != b"\x08\x00" or frame[23] != 17:
        return []
    header_length = (frame[14] & 0x0F) * 4
    payload = frame[14 + header_length + 8:-4]
    channels = []
    offset = 4
    while offset + 24 <= len(payload) and payload[offset:offset + 2] == b"\x25\xeb":
        channel, length = struct.unpack("<HI", payload[offset + 2:offset + 8])
        if length < 24:
            break
        channels.append(channel)
        offset += length
    return channels


def case_channels(run):
    """Channel count that the case's own capture check asks for, or None."""
    try:
        words = open(os.path.join(run, "check.args")).read().split()
    except OSError:
        return None
    if "--min-channels" in words[:-1]:
        return int(words[words.index("--min-channels") + 1])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--expect-error", metavar="OUTPUT",
                        help="self-test: the run must report an unknown value on this output and nothing else")
    parser.add_argument("--without-traffic", action="store_true",
                        help="self-test: judged without its frames and SRAM words after the last domain reset, "
                             "the run must fail all four traffic checks")
    options = parser.parse_args()

    try:
        lines = open(os.path.join(options.run, "events.txt")).read().splitlines()
    except OSError as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    errors = [line for line in lines if line.split()[:1] and line.split()[0].endswith("_ERROR")]
    ended = any(line.startswith("END ") for line in lines)
    resets = {}
    groups = {}
    traffic = []
    for line in lines:
        words = line.split()
        if words[:1] == ["FOUR_STATE_RESET"]:
            resets[words[1]] = (int(words[2]), int(words[3]))
        elif words[:1] == ["FOUR_STATE"]:
            groups[words[1]] = (int(words[2]), int(words[3]))
        elif words[:1] == ["SRAM_TRAFFIC"]:
            traffic.append([int(value) for value in words[1:]])

    problems = []
    if not ended:
        problems.append("the run did not reach its end")

    # Self-test: the forced output is reported and nothing else is
    if options.expect_error:
        wanted = f"unknown value on a control output ({options.expect_error})"
        caught = [line for line in errors if wanted in line]
        others = [line for line in errors if wanted not in line]
        if not caught:
            problems.append(f"the forced unknown value on {options.expect_error} was not reported")
        for line in others[:5]:
            problems.append(f"unexpected error: {line}")
        for problem in problems:
            print(f"FAIL  {problem}")
        if not problems:
            print(f"pass  forced unknown value caught: {caught[0]}")
        return 1 if problems else 0

    for line in errors[:5]:
        problems.append(f"model error: {line}")
    if len(errors) > 5:
        problems.append(f"{len(errors) - 5} more model errors")

    # Resets and the start of each output group's check
    for name in DOMAIN_RESETS:
        if name not in resets or resets[name][1] != 0:
            problems.append(f"reset {name} not released in the run")
    released_ps = max((resets[name][0] for name in DOMAIN_RESETS if name in resets), default=0)
    for name in CHECKED_GROUPS:
        if name not in groups or groups[name][1] != 1:
            problems.append(f"outputs of {name} never checked")
        else:
            print(f"info  outputs of {name} checked from {groups[name][0] / 1e6:.3f} us")
    print(f"info  last domain reset released at {released_ps / 1e6:.3f} us")

    # Context loads and stores on the SRAM pins
    before = [row for row in traffic if row[0] <= released_ps]
    base = before[-1] if before else [0, 0, 0, 0, 0]
    if options.without_traffic:
        traffic = before + [[row[0]] + base[1:] for row in traffic if row[0] > released_ps]
    if not traffic:
        problems.append("no SRAM traffic report")
    else:
        reads, writes = traffic[-1][2] - base[2], traffic[-1][3] - base[3]
        print(f"info  SRAM after the last reset: {reads} words read (loads), {writes} written (stores)")
        if reads == 0:
            problems.append("no context load on the SRAM pins after the last reset")
        if writes == 0:
            problems.append("no context store on the SRAM pins after the last reset")

    # PCM and time packets on the RGMII pins
    frames, phy_errors, closed = read_frames(os.path.join(options.run, "capture.txt"))
    if not closed:
        problems.append("capture not closed")
    problems += [f"PHY model: {line}" for line in phy_errors[:5]]
    if options.without_traffic:
        frames = [(time_ps, frame) for time_ps, frame in frames if time_ps <= released_ps]
    first = {}
    counts = {"pcm": 0, "time": 0}
    pcm_channels = set()
    for time_ps, frame in frames:
        if time_ps <= released_ps:
            continue
        for channel in chapter10_packets(frame):
            kind = "pcm" if 1 <= channel <= 32 else "time" if channel == TIME_CHANNEL else None
            if kind:
                counts[kind] += 1
                first.setdefault(kind, time_ps)
            if kind == "pcm":
                pcm_channels.add(channel)
    for kind, label in (("pcm", "PCM"), ("time", "time")):
        if counts[kind]:
            print(f"info  {counts[kind]} {label} packets after the last reset, first in the frame at "
                  f"{first[kind] / 1e6:.3f} us")
        else:
            problems.append(f"no {label} packet on the RGMII pins after the last reset")

    # Every channel of the case, so an engine that stalls on an unknown is seen
    wanted_channels = case_channels(options.run)
    if wanted_channels is None:
        problems.append("no --min-channels in check.args, so the channels to expect are not known")
    elif counts["pcm"] and len(pcm_channels) < wanted_channels:
        problems.append(f"PCM packets of only {len(pcm_channels)} of {wanted_channels} channels after the last reset "
                        f"(channel IDs {sorted(pcm_channels)})")
    elif counts["pcm"]:
        print(f"info  PCM packets of {len(pcm_channels)} channels after the last reset")

    # Self-test: every traffic check fails. Other problems are the clean
    # check's to report, so a listed miss of the run does not fail this step.
    if options.without_traffic:
        wanted = ["no context load on the SRAM pins after the last reset",
                  "no context store on the SRAM pins after the last reset",
                  "no PCM packet on the RGMII pins after the last reset",
                  "no time packet on the RGMII pins after the last reset"]
        for problem in problems:
            print(f"{'caught' if problem in wanted else 'other'}  {problem}")
        missed = [problem for problem in wanted if problem not in problems]
        for problem in missed:
            print(f"FAIL  not reported without traffic: {problem}")
        passed = not missed
        print(f"four-state check without traffic: {'every traffic check failed' if passed else 'self-test failed'}")
        return 0 if passed else 1

    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"four-state run: {'clean, traffic reached' if not problems else f'{len(problems)} problems'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
