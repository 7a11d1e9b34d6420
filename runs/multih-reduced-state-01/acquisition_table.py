#!/usr/bin/env python3
"""Failed runs of all runs per variant, from the acquisition-*.txt files."""
import glob
import os
import sys


def read(path):
    rows = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            ebn0 = "none" if float(fields[1]) > 90 else f"{float(fields[1]):.0f}"
            rows[(fields[0], ebn0)] = f"{fields[6]}/{fields[7]}"
    return rows


def main(folder):
    files = sorted(glob.glob(os.path.join(folder, "acquisition-*.txt")))
    if not files:
        sys.exit(f"no acquisition files in {folder}")
    variants = [os.path.basename(p)[len("acquisition-"):-len(".txt")] for p in files]
    tables = [read(p) for p in files]
    keys = []
    for table in tables:
        keys += [k for k in table if k not in keys]
    print(f"{'case':14s} {'Eb/N0':>6s} " + " ".join(f"{v:>9s}" for v in variants))
    status = 0
    for key in keys:
        cells = [table.get(key, "missing") for table in tables]
        status |= "missing" in cells
        print(f"{key[0]:14s} {key[1]:>6s} " + " ".join(f"{c:>9s}" for c in cells))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))))
