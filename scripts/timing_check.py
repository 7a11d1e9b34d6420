#!/usr/bin/env python3
"""Judge the release place-and-route runs, one folder per seed, the committed seed first."""
import json
import os
import re
import sys

from check_bitstream import check as check_bitstream

# Clock targets from the clock plan, matched against nextpnr's clock net names
TARGETS = {
    "dsp_clk": 100.0,
    "eng_clk": 75.0,
    "clk125": 125.0,
    "rx_clk": 125.0,
    "reg_clk": 50.0,
}

# nextpnr names a clock by its global net; the receive clock is the pin's
ALIASES = {"rx_clk": ["rx_clk", "rgmii_rxc"]}

SEEDS_NEEDED = 4
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
TIMING_ERROR = re.compile(r"^ERROR: (Max frequency for clock|Hold/min time violation)")


def clock_key(name):
    for key in TARGETS:
        for alias in ALIASES.get(key, [key]):
            if re.search(rf"(^|[^a-z0-9_]){alias}($|[^a-z0-9_])", name):
                return key
    return None


def read_text(path):
    with open(path, errors="replace") as f:
        return f.read()


def check_tools(run_dir, log_lines):
    """Problems that make the run itself a failure: the tools did not finish or left no fresh outputs."""
    problems = []
    errors = [line for line in log_lines if line.startswith("ERROR:")]
    other_errors = [line for line in errors if not TIMING_ERROR.match(line)]
    last = next((line for line in reversed(log_lines) if line.strip()), "")
    if other_errors:
        problems.append(f"nextpnr failed: {other_errors[0]}")
    elif last != "Info: Program finished normally.":
        problems.append(f"nextpnr did not finish, its log ends with '{last}'")
    if problems:
        return problems

    # The report must be this run's, so its figures must be the log's last ones
    report_path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(report_path):
        return ["no report.json"]
    try:
        fmax = json.loads(read_text(report_path))["fmax"]
    except (ValueError, KeyError, TypeError) as error:
        return [f"report.json cannot be read ({error})"]
    logged = {match.group(1): float(match.group(2)) for match in FMAX_LINE.finditer("\n".join(log_lines))}
    for name, entry in fmax.items():
        if name not in logged or abs(logged[name] - float(entry["achieved"])) > 0.006:
            problems.append(f"report.json does not match nextpnr.log for clock {name}, so it is not this run's")
            break

    # Bitstream
    pack_log = os.path.join(run_dir, "ecppack.log")
    if not os.path.isfile(pack_log):
        problems.append("no ecppack.log, ecppack did not run")
    elif read_text(pack_log).strip():
        problems.append(f"ecppack failed: {read_text(pack_log).strip().splitlines()[0]}")
    problems += check_bitstream(os.path.join(run_dir, "haverhill.bit"), os.path.join(run_dir, "haverhill.config"))
    return problems


def check_timing(run_dir, log_lines):
    """Rows of the clock table and the timing misses of a finished run."""
    fmax = json.loads(read_text(os.path.join(run_dir, "report.json")))["fmax"]
    rows = []
    problems = []
    found = {}
    for name, entry in sorted(fmax.items()):
        achieved, constraint = float(entry["achieved"]), float(entry["constraint"])
        key = clock_key(name)
        label = key or name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        goal = TARGETS.get(key, constraint)
        if key is not None:
            found[key] = name
            if constraint + 1e-6 < goal:
                problems.append(f"clock {key} constrained at {constraint:.2f} MHz, below its {goal} MHz target")
        verdict = "met" if achieved >= goal else "MISSED"
        rows.append((label, name, achieved, goal, verdict))
        if verdict == "MISSED":
            problems.append(f"clock {label} reaches {achieved:.2f} MHz, target {goal:.1f} MHz")
    for key in TARGETS:
        if key not in found:
            problems.append(f"clock {key} missing from the timing report")

    text = "\n".join(log_lines)
    hold = re.findall(r"(\d+) Hold/min time violations", text)
    if hold:
        problems.append(f"{hold[-1]} hold violations")
    elif "Hold/min time violation" in text:
        problems.append("hold violation lines that could not be counted")
    return rows, problems


def check_run(run_dir):
    """Verdict (pass, fail or missing), clock rows, run problems and timing problems of one seed."""
    log_path = os.path.join(run_dir, "nextpnr.log")
    if not os.path.isfile(log_path):
        return "missing", [], ["no nextpnr.log, the seed did not run"], []
    log_lines = read_text(log_path).splitlines()
    run_problems = check_tools(run_dir, log_lines)
    if run_problems:
        return "fail", [], run_problems, []
    rows, timing_problems = check_timing(run_dir, log_lines)
    return ("fail" if timing_problems else "pass"), rows, [], timing_problems


def main():
    run_dirs = sys.argv[1:]
    if not run_dirs:
        sys.exit("usage: timing_check.py COMMITTED_SEED_DIR OTHER_SEED_DIR...")

    verdicts = []
    broken = 0
    for index, run_dir in enumerate(run_dirs):
        verdict, rows, run_problems, timing_problems = check_run(run_dir)
        verdicts.append(verdict)
        broken += verdict == "missing" or bool(run_problems)
        role = " (committed seed)" if index == 0 else ""
        print(f"{run_dir}{role}: {verdict}")
        for key, name, freq, goal, result in rows:
            print(f"  {key:8s} {freq:8.2f} MHz  target {goal:6.1f}  {result}  ({name})")
        for problem in run_problems + timing_problems:
            print(f"  FAIL {problem}")

    # Release rule
    problems = []
    if len(run_dirs) != SEEDS_NEEDED:
        problems.append(f"{len(run_dirs)} seeds given, the release needs the committed seed and three others")
    if broken:
        problems.append(f"{broken} of {len(run_dirs)} seeds did not run to a fresh report and bitstream")
    if verdicts[0] != "pass":
        problems.append("the committed seed does not meet timing")
    others_met = verdicts[1:].count("pass")
    if others_met == 0:
        problems.append("no other seed meets timing")
    for problem in problems:
        print(f"FAIL release rule: {problem}")
    print(f"timing: {verdicts.count('pass')} passed, {verdicts.count('fail')} failed, "
          f"{verdicts.count('missing')} missing; committed seed {verdicts[0]}, "
          f"{others_met} of {len(run_dirs) - 1} others met")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
