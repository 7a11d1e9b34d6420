#!/usr/bin/env python3
"""Feed the place-and-route checks good and bad seed folders and expect each verdict."""
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PYTHON = sys.executable

CLOCKS = {
    "$glbnet$osc_25m$TRELLIS_IO_IN": 25.0,
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0,
    "$glbnet$dsp_clk": 100.0,
    "$glbnet$clk125": 125.0,
    "$glbnet$eng_clk": 75.0,
    "$glbnet$reg_clk": 50.0,
}

BITSTREAM = (b"\xff\x00Part: LFE5U-85F-7CABGA554\x00\xff" + bytes.fromhex("ffffbdb3" "ffffffff" "3b000000")
             + bytes.fromhex("e2000000" "41113043") + bytes(4096) + bytes.fromhex("5e000000" "ffffffff"))


def log_text(fmax, hold=0, tail="Info: Program finished normally."):
    lines = ["Info: Device utilisation:", "Info: Running router2..."]
    for name, achieved in fmax.items():
        goal = CLOCKS.get(name, 100.0)
        verdict = "PASS" if achieved >= goal else "FAIL"
        prefix = "Info" if verdict == "PASS" else "ERROR"
        lines.append(f"{prefix}: Max frequency for clock '{name}': {achieved:.2f} MHz ({verdict} at {goal:.2f} MHz)")
    if hold:
        lines.append(f"Info: {hold} Hold/min time violations (showing 10 worst paths):")
        lines.append("ERROR: Hold/min time violation for clock '$glbnet$dsp_clk':")
    lines += ["", "12 warnings, 0 errors", "", tail]
    return "\n".join(lines) + "\n"


def write_seed(folder, margin=1.05, fmax=None, hold=0):
    """A finished run: log, report, configuration, empty ecppack log and bitstream."""
    os.makedirs(folder, exist_ok=True)
    fmax = fmax or {name: goal * margin for name, goal in CLOCKS.items()}
    report = {"fmax": {name: {"achieved": value, "constraint": CLOCKS.get(name, 100.0)}
                       for name, value in fmax.items()}}
    with open(os.path.join(folder, "nextpnr.log"), "w") as f:
        f.write(log_text(fmax, hold))
    with open(os.path.join(folder, "report.json"), "w") as f:
        json.dump(report, f)
    with open(os.path.join(folder, "haverhill.config"), "w") as f:
        f.write(".device LFE5U-85F\n")
    open(os.path.join(folder, "ecppack.log"), "w").close()
    with open(os.path.join(folder, "haverhill.bit"), "wb") as f:
        f.write(BITSTREAM)


def edit(path, text=None, data=None):
    if text is not None:
        with open(path, "w") as f:
            f.write(text)
    else:
        with open(path, "wb") as f:
            f.write(data)


# Each case: name, change to the four good seeds, expected exit, text the output must contain
def miss_eng(folder):
    write_seed(folder, fmax={**{n: g * 1.05 for n, g in CLOCKS.items()}, "$glbnet$eng_clk": 72.0})


def stale_report_failed_route(folder):
    edit(os.path.join(folder, "nextpnr.log"),
         "Info: Running router2...\nInfo: iter=40 wires=1234 overused=88\nERROR: Failed to route design\n")


def cut_log(folder):
    edit(os.path.join(folder, "nextpnr.log"), "Info: Running placer...\nInfo: overlap: COMB=21.2%, FF=7.6%\n")


def other_run_report(folder):
    edit(os.path.join(folder, "nextpnr.log"), log_text({n: g * 1.10 for n, g in CLOCKS.items()}))


def old_bitstream(folder):
    past = time.time() - 3600
    os.utime(os.path.join(folder, "haverhill.bit"), (past, past))


def ecppack_crash(folder):
    os.remove(os.path.join(folder, "haverhill.bit"))
    edit(os.path.join(folder, "ecppack.log"), "terminate called after throwing an instance of 'std::out_of_range'\n")


def no_reg_clk(folder):
    write_seed(folder, fmax={n: g * 1.05 for n, g in CLOCKS.items() if "reg_clk" not in n})


CASES = [
    ("four seeds met", {}, 0, "4 passed, 0 failed, 0 missing"),
    ("committed and one other met", {3: miss_eng, 4: miss_eng}, 0, "committed seed pass, 1 of 3 others met"),
    ("stale report, route failed", {2: stale_report_failed_route}, 1, "nextpnr failed: ERROR: Failed to route design"),
    ("log cut short", {1: cut_log}, 1, "nextpnr did not finish"),
    ("report of another run", {2: other_run_report}, 1, "does not match nextpnr.log"),
    ("no report", {3: lambda d: os.remove(os.path.join(d, "report.json"))}, 1, "no report.json"),
    ("no bitstream", {3: lambda d: os.remove(os.path.join(d, "haverhill.bit"))}, 1, "no bitstream"),
    ("bitstream cut short", {4: lambda d: edit(os.path.join(d, "haverhill.bit"), data=BITSTREAM[:2000])}, 1,
     "ISC_PROGRAM_DONE"),
    ("bitstream of another device", {4: lambda d: edit(os.path.join(d, "haverhill.bit"),
                                                       data=BITSTREAM.replace(b"85F-7", b"45F-7"))}, 1, "header"),
    ("bitstream older than its configuration", {2: old_bitstream}, 1, "older than"),
    ("ecppack crashed", {4: ecppack_crash}, 1, "ecppack failed"),
    ("no ecppack log", {2: lambda d: os.remove(os.path.join(d, "ecppack.log"))}, 1, "ecppack did not run"),
    ("seed folder missing", {4: shutil.rmtree}, 1, ": missing"),
    ("committed seed misses", {1: miss_eng}, 1, "committed seed does not meet timing"),
    ("no other seed meets", {2: miss_eng, 3: miss_eng, 4: miss_eng}, 1, "no other seed meets timing"),
    ("hold violations", {1: lambda d: write_seed(d, hold=3)}, 1, "3 hold violations"),
    ("clock missing", {1: no_reg_clk}, 1, "clock reg_clk missing"),
    ("oscillator clock misses", {1: lambda d: write_seed(d, fmax={**{n: g * 1.05 for n, g in CLOCKS.items()},
                                                                 "$glbnet$osc_25m$TRELLIS_IO_IN": 24.0})}, 1,
     "osc_25m"),
]


def run(command, **kwargs):
    return subprocess.run(command, capture_output=True, text=True, **kwargs)


RESULTS = []


def report(name, ok, output):
    print(f"  {'ok  ' if ok else 'FAIL'} {name}")
    RESULTS.append((name, ok, output))


def timing_cases(work):
    for index, (name, changes, want_code, want_text) in enumerate(CASES):
        case_dir = os.path.join(work, f"timing{index:02d}")
        shutil.rmtree(case_dir, ignore_errors=True)
        folders = [os.path.join(case_dir, f"seed{seed}") for seed in range(1, 5)]
        for seed, folder in enumerate(folders, 1):
            write_seed(folder)
            if seed in changes:
                changes[seed](folder)
        result = run([PYTHON, os.path.join(ROOT, "scripts/timing_check.py")] + folders)
        ok = result.returncode == want_code and want_text in result.stdout
        report(f"timing_check: {name}", ok, result.stdout + result.stderr)

    # Fewer than four seeds
    result = run([PYTHON, os.path.join(ROOT, "scripts/timing_check.py")] +
                 [os.path.join(work, "timing00", f"seed{seed}") for seed in range(1, 4)])
    ok = result.returncode == 1 and "3 seeds given" in result.stdout
    report("timing_check: three seeds", ok, result.stdout)


def stage_cases(work):
    """A rerun that fails or makes no output must leave no output of the run before."""
    folder = os.path.join(work, "stage")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    source = os.path.join(folder, "input.txt")
    output = os.path.join(folder, "output.txt")
    stage = [PYTHON, os.path.join(ROOT, "flow/stage.py"), "--name", "fake", "--dir", folder,
             "--inputs", source, "--outputs", output, "--"]

    edit(source, "first\n")
    first = run(stage + [f"cp {source} {output}"])
    edit(source, "second\n")
    failed = run(stage + ["false"])
    ok = first.returncode == 0 and failed.returncode != 0 and not os.path.exists(output)
    report("stage.py: failed rerun clears the earlier output", ok, first.stdout + failed.stdout)

    run(stage + [f"cp {source} {output}"])
    edit(source, "third\n")
    silent = run(stage + ["true"])
    ok = silent.returncode != 0 and "outputs missing" in silent.stdout
    report("stage.py: rerun without output fails", ok, silent.stdout)


FAKE_NEXTPNR = r"""#!/bin/sh
# Stand-in for nextpnr-ecp5: FAKE_SEEDn=met, timing or error picks the outcome of seed n
[ "$1" = --version ] && { echo 'fake nextpnr-ecp5'; exit 0; }
while [ $# -gt 0 ]; do
  case $1 in
    --seed) seed=$2; shift ;;
    --report) report=$2; shift ;;
    --textcfg) config=$2; shift ;;
    -l) log=$2; shift ;;
  esac
  shift
done
outcome=$(eval echo "\${FAKE_SEED$seed:-met}")
if [ "$outcome" = error ]; then
  printf 'Info: Running router2...\nERROR: Failed to route design\n' > "$log"
  exit 1
fi
cp "$FAKE_DIR/seed_$outcome/nextpnr.log" "$log"
cp "$FAKE_DIR/seed_$outcome/report.json" "$report"
echo '.device LFE5U-85F' > "$config"
[ "$outcome" = met ]
"""

FAKE_ECPPACK = r"""#!/bin/sh
# Stand-in for ecppack: FAKE_ECPPACK=fail makes it crash
[ "$1" = --version ] && { echo 'fake ecppack' >&2; exit 0; }
[ "${FAKE_ECPPACK:-}" = fail ] && { echo 'terminate called' >&2; exit 134; }
cp "$FAKE_DIR/seed_met/haverhill.bit" "$3"
"""


def make_cases(work):
    """make pnr with stand-in tools on a fake netlist: every seed reported, any broken seed fails the target."""
    fake = os.path.join(work, "fake")
    shutil.rmtree(fake, ignore_errors=True)
    os.makedirs(os.path.join(fake, "bin"))
    write_seed(os.path.join(fake, "seed_met"))
    miss_eng(os.path.join(fake, "seed_timing"))
    for tool, text in (("nextpnr-ecp5", FAKE_NEXTPNR), ("ecppack", FAKE_ECPPACK)):
        path = os.path.join(fake, "bin", tool)
        edit(path, text)
        os.chmod(path, 0o755)

    build = os.path.join(work, "build")
    env_base = dict(os.environ, PATH=os.path.join(fake, "bin") + os.pathsep + os.environ["PATH"], FAKE_DIR=fake)
    env_base.pop("MAKEFLAGS", None)
    env_base.pop("MFLAGS", None)
    cases = [
        ("committed and one other met", {"FAKE_SEED3": "timing", "FAKE_SEED4": "timing"}, 0,
         ["committed seed pass, 1 of 3 others met"]),
        ("seed 3 routing fails over the outputs of an earlier run", {"FAKE_SEED3": "error"}, 2,
         ["pnr: seed 3 failed", "seed3: fail", "nextpnr failed: ERROR: Failed to route design",
          "seed1 (committed seed): pass", "seed4: pass"]),
        ("ecppack fails", {"FAKE_ECPPACK": "fail"}, 2, ["pnr: seed 1 failed", "pnr: seed 4 failed", "no bitstream"]),
    ]
    for name, env_extra, want_code, want_texts in cases:
        os.makedirs(os.path.join(build, "synth"), exist_ok=True)
        edit(os.path.join(build, "synth", "haverhill.json"), name + "\n")
        result = run(["make", "--no-print-directory", "-o", "synth", "pnr", f"BUILD={build}", f"PYTHON={PYTHON}"],
                     cwd=ROOT, env=dict(env_base, **env_extra))
        ok = result.returncode == want_code and all(text in result.stdout for text in want_texts)
        report(f"make pnr: {name}", ok, result.stdout + result.stderr)


def flow_cases(work):
    """check_flow.py on copies of the flow files with the bitstream or the job status taken out."""
    cases = [
        ("pnr.sh without ecppack", "flow/pnr.sh", "ecppack --compress", "true"),
        ("pnr target with a bare wait", "Makefile", "wait $${job#*:}", "wait"),
    ]
    for name, path, old, new in cases:
        folder = os.path.join(work, "flow")
        shutil.rmtree(folder, ignore_errors=True)
        for copied in ("Makefile", "flow/pnr.sh", "flow/synth.ys"):
            os.makedirs(os.path.dirname(os.path.join(folder, copied)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, copied), os.path.join(folder, copied))
        with open(os.path.join(ROOT, path)) as f:
            edit(os.path.join(folder, path), f.read().replace(old, new))
        result = run([PYTHON, os.path.join(ROOT, "scripts/check_flow.py")], cwd=folder)
        ok = result.returncode == 1 and f"'{old}' is missing" in result.stdout
        report(f"check_flow: {name}", ok, result.stdout)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: test_pnr_checks.py WORK_DIR")
    work = os.path.abspath(sys.argv[1])
    os.makedirs(work, exist_ok=True)
    timing_cases(work)
    stage_cases(work)
    make_cases(work)
    flow_cases(work)
    failed = [(name, output) for name, ok, output in RESULTS if not ok]
    for name, output in failed:
        print(f"FAIL {name}:\n{output}")
    print(f"pnr checks: {len(RESULTS) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
