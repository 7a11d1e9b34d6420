#!/usr/bin/env python3
"""Cycle count of the planned correlative multi-h engine's schedule (doc/multih_correlative.rst)."""
import argparse
import random
import sys

TURN = 8
BLOCK = 256
NEVER = 1 << 60


def run(interval, latency, start, finish, seed, rate, jump, need=2, blocks=64, channels=8, transfers=False,
        post=0, acquiring=None, gap=0, passing=False):
    """Samples per clock over the needed 1/3, and the held turns.

    Eight channels share the four slots, blocks run back to back, and a channel
    never has two blocks in flight. A slot's sample enters at clock 2 s of
    every turn. A symbol close posts a step; the trellis unit grants one every
    `interval` clocks in request order and has its results `latency` clocks
    after the grant. A slot whose next close comes before the results of its
    last step (plus `need` clocks) is held for a turn. A block takes `start`
    clocks before its first sample and `finish` clocks after its last step.
    With `transfers` the start's context load and the block end's store each
    take a grant of the unit like a step. The load is requested at dispatch
    from the prefetched words and the first sample also waits for its results.
    The store is requested with the last step's results and the slot is free
    when both it and the `finish` clocks are over.

    A close posts its step `post` clocks after it enters. Channels below
    `acquiring` (all of them by default) take the timing steps of `jump` and
    post differential steps; after a differential grant the unit grants no
    main step for `gap` clocks. The queue does not pass the waiting one, or
    with `passing` it grants the first request that may go instead.
    """
    if acquiring is None:
        acquiring = channels
    rnd = random.Random(seed)
    timing = [rnd.random() for _ in range(channels)]
    left = [blocks // channels] * channels
    busy = set()
    slots = [dict(state="idle", until=0, chan=0, count=0, close=False, posted=False, ready=0, moved=NEVER)
             for _ in range(4)]
    queue = []
    free_at = 0
    differential_at = -NEVER
    samples = 0
    held = 0
    turn_order = 0
    clock = 0

    while True:
        # Dispatch in channel order
        for number, slot in enumerate(slots):
            if slot["state"] != "idle":
                continue
            for k in range(channels):
                chan = (turn_order + k) % channels
                if left[chan] and chan not in busy:
                    turn_order = chan + 1
                    left[chan] -= 1
                    busy.add(chan)
                    slot.update(state="start", until=clock + start, chan=chan, count=0, close=False, posted=False,
                                moved=NEVER if transfers else 0)
                    if transfers:
                        queue.append((number, "transfer", clock))
                    break

        # Trellis grants
        if queue and clock >= free_at:
            for place, (index, kind, posted) in enumerate(queue):
                if clock < posted:
                    if passing:
                        continue
                    break
                if kind != "main" or clock >= differential_at + gap:
                    queue.pop(place)
                    slots[index]["moved" if kind == "transfer" else "ready"] = clock + latency
                    free_at = clock + interval
                    if kind == "differential":
                        differential_at = clock
                    break
                if not passing:
                    break

        # Ring entry
        if clock % 2 == 0:
            index = (clock % TURN) // 2
            slot = slots[index]
            if slot["state"] == "start" and clock >= slot["until"] and clock >= slot["moved"]:
                slot["state"] = "run"
            if slot["state"] == "run":
                if slot["close"] and slot["posted"] and clock + need < slot["ready"]:
                    held += 1
                else:
                    step = rate
                    chan = slot["chan"]
                    if slot["close"]:
                        kind = "differential" if chan < acquiring else "main"
                        queue.append((index, kind, clock + 1 + post))
                        slot["posted"] = True
                        slot["ready"] = NEVER
                        if chan < acquiring:
                            step += rnd.uniform(-jump, jump)
                    timing[chan] += step
                    slot["close"] = timing[chan] >= 1.0
                    timing[chan] -= int(timing[chan])
                    slot["count"] += 1
                    samples += 1
                    if slot["count"] == BLOCK:
                        slot["state"] = "finish"
                        slot["until"] = None
            if slot["state"] == "finish":
                if slot["until"] is None and (not slot["posted"] or slot["ready"] != NEVER):
                    last = slot["ready"] if slot["posted"] else clock
                    slot["until"] = max(clock, last) + finish
                    if transfers:
                        queue.append((index, "transfer", clock))
                        slot["moved"] = NEVER
                if slot["until"] is not None and clock >= slot["until"] and clock >= slot["moved"]:
                    busy.discard(slot["chan"])
                    slot["state"] = "idle"

        clock += 1
        if not any(left) and all(slot["state"] == "idle" for slot in slots):
            return 3.0 * samples / clock, held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--limit", type=float, default=1.3, help="fail below this margin")
    args = parser.parse_args()

    # 1.5 Mb/s: 0.24 symbol per channel sample. Acquisition steps the timing by
    # up to 0.19 symbol at a close (differential timing error at code 12).
    # The trellis unit decides a grant the clock after a request and has its
    # results 27 clocks after that (28 in this count's terms, whose grant falls
    # in the clock after the request). "close timing" takes the close of the engine's
    # block control, which takes the results in clock 0 and posts in clock 2;
    # the other rows post in clock 0 and take the results up to clock 2. Mixed
    # rows let six of the eight channels acquire, with the unit's 12 clocks
    # from a differential grant to a main one and its grant passing a main
    # step that must wait. "vote" rows also hold a close until the last
    # close's vote has ended, four clocks after its results, as the engine
    # does. The rows marked checked must reach the limit.
    close = dict(need=0, post=2)
    vote = dict(need=-4, post=2)
    mixed = dict(acquiring=6, gap=12, passing=True)
    rows = [
        ("unit, tracking", 8, 28, 65, 20, 0.0, True, True, {}),
        ("unit, acquisition", 8, 28, 65, 20, 0.19, True, True, {}),
        ("unit, close timing, tracking", 8, 28, 65, 20, 0.0, True, True, dict(close, acquiring=0)),
        ("unit, close timing, acquisition", 8, 28, 65, 20, 0.19, True, True, close),
        ("unit, 6 acquiring", 8, 28, 65, 20, 0.19, True, True, mixed),
        ("unit, 6 acquiring, close timing", 8, 28, 65, 20, 0.19, True, True, dict(mixed, **close)),
        ("6 acquiring, no passing", 8, 28, 65, 20, 0.19, True, False, dict(mixed, passing=False)),
        ("transfers ungranted, acquisition", 8, 28, 65, 20, 0.19, False, False, {}),
        ("store inside the slot's idle time", 8, 28, 65, 181, 0.19, True, False, {}),
        ("latency 29, close timing, acquisition", 8, 29, 65, 20, 0.19, True, False, close),
        ("latency 27, close timing, tracking", 8, 27, 65, 20, 0.0, True, False, dict(close, acquiring=0)),
        ("latency 27, close timing, acquisition", 8, 27, 65, 20, 0.19, True, False, close),
        ("latency 25, close timing, acquisition", 8, 25, 65, 20, 0.19, True, False, close),
        ("latency 25, 6 acquiring, close timing", 8, 25, 65, 20, 0.19, True, False, dict(mixed, **close)),
        ("close timing and vote, tracking", 8, 28, 65, 20, 0.0, True, False, dict(vote, acquiring=0)),
        ("close timing and vote, acquisition", 8, 28, 65, 20, 0.19, True, False, vote),
        ("clock 2 results, post 0, vote, tracking", 8, 28, 65, 20, 0.0, True, False,
         dict(need=-2, post=0, acquiring=0)),
        ("post 0, vote, tracking", 8, 28, 65, 20, 0.0, True, False, dict(need=-4, post=0, acquiring=0)),
        ("entry a clock after results, post 0", 8, 28, 65, 20, 0.0, True, False, dict(need=-1, post=0, acquiring=0)),
    ]
    print("%-40s %9s %8s %6s %7s %9s %15s %10s" % (
        "Schedule", "interval", "latency", "start", "finish", "transfers", "margin", "held"))
    status = 0
    for name, interval, latency, start, finish, jump, transfers, checked, options in rows:
        settings = dict(need=2)
        settings.update(options)
        results = [run(interval, latency, start, finish, seed, 0.24, jump, transfers=transfers, **settings)
                   for seed in range(1, args.seeds + 1)]
        low = min(margin for margin, _ in results)
        high = max(margin for margin, _ in results)
        print("%-40s %9d %8d %6d %7d %9s %7.3f..%.3f %4d..%d" % (
            name, interval, latency, start, finish, "granted" if transfers else "none", low, high,
            min(h for _, h in results), max(h for _, h in results)))
        if checked and low < args.limit:
            status = 1
    if status:
        print("FAIL a checked schedule is below the margin of %.2f" % args.limit)
    return status


if __name__ == "__main__":
    sys.exit(main())
