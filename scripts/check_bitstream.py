#!/usr/bin/env python3
"""Check that a bitstream is ecppack's complete output for the LFE5U-85F."""
import os
import sys

PART = b"Part: LFE5U-85F-7CABGA554"
PREAMBLE = bytes.fromhex("ffffbdb3")
VERIFY_ID = bytes.fromhex("e2000000" "41113043")
PROGRAM_DONE = bytes.fromhex("5e000000")


def check(bit_path, config_path=None):
    if not os.path.isfile(bit_path):
        return [f"{bit_path}: no bitstream"]
    data = open(bit_path, "rb").read()
    problems = []

    # Header comment, then the preamble
    if not data.startswith(b"\xff\x00"):
        problems.append(f"{bit_path}: no header comment")
    start = data.find(PREAMBLE)
    if start < 0:
        problems.append(f"{bit_path}: no preamble")
    elif PART not in data[:start]:
        problems.append(f"{bit_path}: header does not name {PART.decode()}")

    # Device ID and the last command
    if start >= 0 and VERIFY_ID not in data[start:start + 64]:
        problems.append(f"{bit_path}: no VERIFY_ID of the LFE5U-85F (0x41113043)")
    if PROGRAM_DONE not in data[-16:]:
        problems.append(f"{bit_path}: ends without ISC_PROGRAM_DONE, cut short")

    if config_path is not None:
        if not os.path.isfile(config_path):
            problems.append(f"{config_path}: no configuration to pack")
        elif os.path.getmtime(bit_path) < os.path.getmtime(config_path):
            problems.append(f"{bit_path}: older than {config_path}")
    return problems


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_bitstream.py BIT [CONFIG]")
    problems = check(*sys.argv[1:])
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"bitstream: {'bad' if problems else 'good'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
