#!/usr/bin/env python3
"""Run one flow stage again only when the content of its inputs changed."""
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(command, inputs, tools):
    h = hashlib.sha256()
    h.update(command.encode())
    for tool in tools:
        out = subprocess.run([tool, "--version"], capture_output=True, text=True)
        if out.returncode != 0 and not out.stdout:
            out = subprocess.run([tool, "-V"], capture_output=True, text=True)
        h.update(tool.encode() + out.stdout.encode() + out.stderr.encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        h.update(path.encode())
        with open(path, "rb") as f:
            h.update(hashlib.sha256(f.read()).digest())
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--tools", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = " ".join(args.command[1:] if args.command[:1] == ["--"] else args.command)
    if not command:
        sys.exit("stage: no command")
    os.makedirs(args.dir, exist_ok=True)
    stamp = os.path.join(args.dir, f".{args.name}.sha256")
    want = digest(command, args.inputs, args.tools)

    have = open(stamp).read().strip() if os.path.isfile(stamp) else ""
    outputs_present = all(os.path.exists(p) for p in args.outputs)
    if have == want and outputs_present:
        print(f"{args.name}: inputs unchanged, kept {', '.join(args.outputs) or 'result'}")
        return 0

    # A failed run must not leave the outputs of an earlier one behind
    for path in [stamp] + args.outputs:
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(args.dir, f"{args.name}.log")
    start = time.time()
    print(f"{args.name}: running (log {log})", flush=True)
    with open(log, "w") as f:
        result = subprocess.run(command, shell=True, stdout=f, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    if result.returncode != 0:
        print(f"{args.name}: FAILED with exit {result.returncode} after {elapsed:.0f} s; last lines of {log}:")
        with open(log) as f:
            sys.stdout.write("".join(f.readlines()[-30:]))
        return result.returncode
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        print(f"{args.name}: FAILED, outputs missing: {' '.join(missing)}")
        return 1
    with open(stamp, "w") as f:
        f.write(want + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
