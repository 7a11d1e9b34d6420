#!/usr/bin/env python3
"""Loss of each variant against the 512-state reference at 1e-3 and 1e-5, from the loss-*.txt files."""
import glob
import math
import os
import sys

TARGETS = (1e-3, 1e-5)
ROWS = ("ideal-1.5", "tracking-1.5", "tracking-1.0", "tracking-0.5")


def read(path):
    curves = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 5:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            curves.setdefault(fields[0], []).append((float(fields[1]), int(fields[3]), float(fields[4])))
    return curves


def crossing(points, target):
    """Eb/N0 where the BER first falls below target, on a logarithmic BER scale."""
    for (x0, _, y0), (x1, errors, y1) in zip(points, points[1:]):
        if y0 >= target > y1:
            if y1 <= 0 or errors == 0:
                return None
            t = (math.log10(y0) - math.log10(target)) / (math.log10(y0) - math.log10(y1))
            return x0 + t * (x1 - x0)
    return None


def main(folder):
    reference_file = os.path.join(folder, "loss-reference.txt")
    if not os.path.exists(reference_file):
        sys.exit(f"missing {reference_file}")
    reference = read(reference_file)["reference"]
    base = [crossing(reference, t) for t in TARGETS]
    if None in base:
        sys.exit("reference does not cross both targets")
    print(f"{'variant':14s} {'row':14s} " + " ".join(f"{t:>8.0e}" for t in TARGETS))
    print(f"{'reference':14s} {'':14s} " + " ".join(f"{b:8.2f}" for b in base))
    files = sorted(glob.glob(os.path.join(folder, "loss-*.txt")))
    status = 0
    for path in files:
        variant = os.path.basename(path)[len("loss-"):-len(".txt")]
        if variant == "reference":
            continue
        curves = read(path)
        for row in ROWS:
            if row not in curves:
                print(f"{variant:14s} {row:14s} missing")
                status = 1
                continue
            cells = []
            for target, b in zip(TARGETS, base):
                x = crossing(curves[row], target)
                cells.append(f"{x - b:+8.2f}" if x is not None else "    none")
            print(f"{variant:14s} {row:14s} " + " ".join(cells))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))))
