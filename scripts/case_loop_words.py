#!/usr/bin/env python3
"""Writes or checks the `loop multih` lines of every top-level case.

The lines come from model/tools/multih_loop_words.cpp, which prints one line
for every band of multih_correlative_loop(), so the cases run each multi-h
channel with the loop word of the model class at its bit rate. A host write to
the LOOP register of a channel whose CONTROL was last written as an enabled
multi-h channel (3) must carry one of those words.
"""

import argparse
import glob
import os
import shutil
import subprocess
import sys
import tempfile

COMMENT = "# ARTM CPM, one word per band of the correlative detector (scripts/case_loop_words.py)"


def tool_lines(tool):
    if not os.access(tool, os.X_OK):
        sys.exit(f"case_loop_words: {tool} missing (make model-tools)")
    output = subprocess.run([tool], check=True, capture_output=True, text=True).stdout
    lines = [line for line in output.splitlines() if line.strip()]
    if not lines or not all(line.split()[:2] == ["loop", "multih"] and len(line.split()) == 4 for line in lines):
        sys.exit(f"case_loop_words: unexpected output from {tool}")
    return lines


def is_loop_line(line):
    return line.split()[:2] == ["loop", "multih"]


def has_multih_channel(lines):
    return any(line.split()[:1] == ["channel"] and line.split()[2:3] == ["multih"] for line in lines)


def rewrite(lines, block):
    """The case with its multi-h loop lines and their comment replaced by the block."""
    out, placed = [], False
    for line in lines:
        if is_loop_line(line) or line.startswith("# ARTM CPM"):
            if not placed:
                out += [COMMENT] + block
                placed = True
            continue
        out.append(line)
    return out


def check(path, block):
    with open(path) as file:
        lines = file.read().splitlines()
    found = [" ".join(line.split()) for line in lines if is_loop_line(line)]
    wanted = [" ".join(line.split()) for line in block]
    if not found and not has_multih_channel(lines):
        return None
    if found != wanted:
        return f"{path}: loop multih lines {found} differ from the tool's {wanted}"
    words = {int(line.split()[3], 0) for line in block}
    control = {}
    for line in lines:
        fields = line.split("#")[0].split()
        if fields[:1] != ["write"] or len(fields) != 4:
            continue
        address, data = int(fields[2], 0), int(fields[3], 0)
        if not 0x2000 <= address < 0x2400:
            continue
        channel, offset = divmod(address - 0x2000, 32)
        if offset == 0:
            control[channel] = data
        if offset == 2 and control.get(channel) == 3 and data not in words:
            return f"{path}: multi-h LOOP write {fields[3]} at {fields[1]} s is none of the tool's words"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", default="build/model/bin/multih_loop_words")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--write", action="store_true", help="rewrite the cases instead of checking them")
    parser.add_argument("--self-test", action="store_true", help="the check must fail on a changed word")
    options = parser.parse_args()

    block = tool_lines(options.tool)
    cases = sorted(glob.glob(os.path.join(options.cases, "*.case")))
    if not cases:
        sys.exit(f"case_loop_words: no cases in {options.cases}")

    if options.write:
        for path in cases:
            with open(path) as file:
                lines = file.read().splitlines()
            if not any(is_loop_line(line) for line in lines) and not has_multih_channel(lines):
                continue
            with open(path, "w") as file:
                file.write("\n".join(rewrite(lines, block)) + "\n")
        return 0

    if options.self_test:
        passing = [path for path in cases if check(path, block) is None]
        source = next((path for path in passing if has_multih_channel(open(path).read().splitlines())), None)
        if source is None:
            sys.exit("case_loop_words: self-test found no passing case with a multi-h channel")
        # A changed loop line, then a multi-h LOOP write of a word the tool never gives
        last = block[-1].split()[-1]
        plantings = [("a changed loop word", lambda text: text.replace(last, f"0x{int(last, 16) ^ 1:08x}")),
                     ("a multi-h LOOP write of 0", lambda text: text + "write 1e-3 0x2000 3\nwrite 1e-3 0x2002 0\n")]
        status = 0
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, os.path.basename(source))
            for name, plant in plantings:
                with open(source) as file:
                    text = file.read()
                with open(copy, "w") as file:
                    file.write(plant(text))
                if check(copy, block) is None:
                    print(f"FAIL case_loop_words: {name} in {os.path.basename(source)} passes")
                    status = 1
                else:
                    print(f"pass case_loop_words: {name} in {os.path.basename(source)} fails")
        return status

    problems = [problem for problem in (check(path, block) for path in cases) if problem]
    for problem in problems:
        print(problem)
    print(f"case_loop_words: {len(cases) - len(problems)} of {len(cases)} cases agree with the tool")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
