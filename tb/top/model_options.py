#!/usr/bin/env python3
"""Options of the chain model from the testbench's log of a run.

Sample 0 of each start is placed by the first 32 capture pairs logged after
dsp_rst falls (SAMPLE0): we rebuild every sample's pin time from the stimulus
clock and look for those 64 samples among the samples that reached the pins in
the 2 us before. A pattern found twice in that window is an error. Every
later rise of dsp_rst, the frames written before each stop (FRAMES_DONE) and
the settings changes of the
scheduler and the channelizer (written to changes.txt) follow, with the
blocks that the scheduler dropped, lost, marked late or sent without a context, and each eng_rst
pulse gives the frame at which the reader joined again (ENG_RESET).
"""

import bisect
import sys

WINDOW_NS = 2000.0


def read_stimulus(folder):
    samples, times = [], []
    start_ps = int(next(word.split("=")[1] for word in open(f"{folder}/tb.args").read().split()
                        if word.startswith("+adc_start_ps=")))
    t = 0.0
    ppm = drift = 0.0
    for line in open(f"{folder}/adc.txt"):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "CLOCK":
            ppm, drift = float(words[1]), float(words[2])
        elif words[0] == "STOP":
            t += int(words[1]) * 1e-9
        elif words[0] == "END":
            break
        else:
            samples.append(int(words[0], 16) & 0x3FFF)
            times.append(start_ps / 1000.0 + t * 1e9)
            t += 1.0 / (200e6 * (1.0 + 1e-6 * (ppm + drift * t)))
    return samples, times


def main():
    folder = sys.argv[1]
    samples, times = read_stimulus(folder)

    starts = []
    for line in open(f"{folder}/events.txt").read().splitlines():
        words = line.split()
        if not words or words[0] != "SAMPLE0":
            continue
        if int(words[2]) == 0:
            starts.append({"time_ns": int(words[1]) / 1000.0, "pattern": []})
        if starts:
            starts[-1]["pattern"] += [int(words[3]) & 0x3FFF, int(words[4]) & 0x3FFF]
    if not starts:
        print("model_options: no SAMPLE0 lines, the capture never started", file=sys.stderr)
        return 1

    options = []
    for number, start in enumerate(starts):
        pattern = start["pattern"]
        last = max((i for i, t in enumerate(times) if t <= start["time_ns"]), default=-1)
        first = max(0, min((i for i, t in enumerate(times) if t >= start["time_ns"] - WINDOW_NS), default=0))
        found = [i for i in range(first, last + 1) if samples[i:i + len(pattern)] == pattern]
        if len(found) != 1:
            print(f"model_options: start {number} at {start['time_ns']:.0f} ns matches {len(found)} places",
                  file=sys.stderr)
            return 1
        options.append(f"--start {found[0]}")

    # Every later rise of dsp_rst, placed at the last sample that reached the
    # pins before it, so the model stops storing and cutting frames there
    rises = [int(line.split()[2]) / 1000.0 for line in open(f"{folder}/events.txt").read().splitlines()
             if line.startswith("RESET dsp ") and line.split()[3] == "1"]
    for rise_ns in rises:
        last = bisect.bisect_right(times, rise_ns) - 1
        if last >= 0:
            options.append(f"--reset-rise {last}")

    # The scheduler's logged decisions are passed on only from a register or
    # power-up reset of dsp_clk, eng_clk or clk125, or a clock loss, to 200 us
    # after it ends, where the receiver's timing legitimately decides them. A
    # drop, a late flag or a lost context anywhere else is left to show up as
    # a difference from the model.
    windows = []
    resets = [line.split() for line in open(f"{folder}/events.txt").read().splitlines()
              if line.startswith("RESET ")]
    for domain in ("dsp", "eng", "clk125"):
        edges = [(int(w[2]), int(w[3])) for w in resets if w[1] == domain]
        for time, level in edges:
            if level == 1:
                falls = [t for t, l in edges if l == 0 and t > time]
                windows.append((time, (falls[0] if falls else float("inf")) + 200e6))
    outside = 0

    def in_window(words):
        nonlocal outside
        inside = any(low <= int(words[1]) <= high for low, high in windows)
        outside += 0 if inside else 1
        return inside

    # Settings changes in the order they happened, with a START line at every
    # start of the dsp_clk domain after the first
    changes = []
    starts_seen = 0
    for line in open(f"{folder}/events.txt").read().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "FRAMES_DONE":
            options.append(f"--frames-done {words[2]}")
        elif words[0] == "ENG_RESET":
            options.append(f"--eng-reset {words[2]}:{words[3]}")
            changes.append("ENG_RESET")
        elif words[0] == "CFG_CHANNEL":
            # The last field is the reader's start number
            changes.append("CFG " + " ".join(words[1:8]))
        elif words[0] in ("CFG_SHIFT", "CFG_EQ"):
            changes.append(line)
        elif words[0] in ("BLOCK_DROP", "BLOCK_LATE", "BLOCK_FRESH") and in_window(words):
            changes.append(f"{words[0][6:]} {words[2]} {words[3]} {words[4]}")
        elif words[0] == "BLOCK_LOST" and in_window(words):
            changes.append(f"LOST {words[2]} {words[3]}")
        elif words[0] == "RESET" and words[1] == "dsp" and words[3] == "0":
            if starts_seen > 0:
                changes.append("START")
            starts_seen += 1
    with open(f"{folder}/changes.txt", "w") as file:
        file.write("# settings changes logged by the testbench\n" + "".join(c + "\n" for c in changes))
    options.append(f"--changes {folder}/changes.txt")
    if outside:
        print(f"model_options: {outside} scheduler decisions outside the reset windows not passed to the model",
              file=sys.stderr)
    print(" ".join(options))
    return 0


if __name__ == "__main__":
    sys.exit(main())
