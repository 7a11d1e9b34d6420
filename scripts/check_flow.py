#!/usr/bin/env python3
"""Check the release flow settings: device, package, speed, bitstream, and no relaxing option."""
import sys

REQUIRED = {
    "flow/synth.ys": ["synth_ecp5 -nowidelut -top haverhill_top", "check -assert", "hierarchy -check -top haverhill_top"],
    "flow/pnr.sh": ["--85k", "--package CABGA554", "--speed 7", "--lpf constraints/haverhill.lpf", "--report",
                    "--pre-place flow/floorplan.py", "--textcfg", "ecppack --compress"],
    "Makefile": ["$$out/haverhill.bit", "wait $${job#*:}", "scripts/timing_check.py"],
}
FORBIDDEN = {
    "flow/pnr.sh": ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk", "--no-tmdriv", "--freq"],
}


def main():
    problems = []
    for path, needles in REQUIRED.items():
        try:
            text = open(path).read()
        except OSError as error:
            problems.append(f"{path}: {error}")
            continue
        for needle in needles:
            if needle not in text:
                problems.append(f"{path}: required setting '{needle}' is missing")
        for needle in FORBIDDEN.get(path, []):
            if needle in text:
                problems.append(f"{path}: option '{needle}' is not allowed in the release flow")
    for problem in problems:
        print(f"FAIL {problem}")
    checks = sum(len(v) for v in REQUIRED.values()) + sum(len(v) for v in FORBIDDEN.values())
    print(f"flow settings: {checks - len(problems)} passed, {len(problems)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
