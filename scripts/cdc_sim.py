#!/usr/bin/env python3
"""Builds the settings crossing unit testbench three ways and runs it over clock phases and seeds."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCH = Path("tests/cdc/cfg_cdc_tb.sv")
RANDOM_SYNC = Path("tests/cdc/das_sync_random.sv")
TOP = "cfg_cdc_tb"
PHASES_PS = [0, 137, 333, 471, 650, 901]
SEEDS = [1, 2, 3]
# The overlap soak lets core and clk_cfg reset sequences start while others still run.
SOAKS = {"single": [], "overlap": ["+overlap"]}
TESTS = ["registers", "apply", "counter", "core_reset", "cfg_reset", "both_reset", "core_reset_idle",
         "both_reset", "command_reset", "second_core_reset", "soak", "apply"]
VERILATOR_FLAGS = ["--binary", "--timing", "--assert", "-j", "3", "--timescale", "1ps/10fs",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style"]
FAILURE = re.compile(r"BENCH ERROR|BENCH FAIL|%Error|Assertion failed", re.I)


class CheckError(Exception):
    pass


def variants(rtl):
    sync = [name for name in rtl if Path(name).name == "das_sync.sv"]
    if len(sync) != 1:
        raise CheckError("the RTL list must hold das_sync.sv exactly once")
    with_random_sync = [str(RANDOM_SYNC) if name in sync else name for name in rtl]
    return {
        "plain": (rtl, []),
        "random": (with_random_sync, []),
        "randinit": (with_random_sync, ["--x-assign", "unique", "--x-initial", "unique"]),
    }


def build(name, files, flags, out, timeout):
    for path in files + [str(BENCH)]:
        if not Path(path).is_file():
            raise CheckError(f"{path} does not exist")
    obj_dir = out / f"obj_{name}"
    log = out / f"build_{name}.log"
    command = ["verilator", *VERILATOR_FLAGS, *flags, "--top-module", TOP, "-Mdir", str(obj_dir), "-o", TOP,
               *files, str(BENCH)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("verilator is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"build {name} ran past {timeout} s, log in {log}")
    if result.returncode != 0:
        raise CheckError(f"build {name} failed with exit code {result.returncode}, log in {log}")
    return obj_dir / TOP


def run(binary, name, soak, phase, seed, out, timeout):
    label = name if soak == "single" else f"{name}_{soak}"
    log = out / "runs" / f"{label}_p{phase}_s{seed}.log"
    command = [str(binary), *SOAKS[soak], f"+phase_ps={phase}", f"+seed={seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except OSError as error:
        return label, phase, seed, f"could not start ({error})", 0.0, []
    except subprocess.TimeoutExpired:
        return label, phase, seed, f"ran past {timeout} s", timeout, []
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    tests = [line.split()[2] for line in lines if line.startswith("TEST ") and len(line.split()) > 2]
    results = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    failures = [line for line in lines if FAILURE.search(line)]
    figures = [line for line in lines if line.startswith("FIGURE ")]
    if result.returncode != 0:
        verdict = f"exit code {result.returncode}"
    elif failures:
        verdict = failures[0].strip()
    elif results != ["BENCH PASS"]:
        verdict = "no BENCH PASS line"
    elif tests != TESTS:
        verdict = f"tests run {' '.join(tests)}"
    else:
        verdict = "pass"
    return label, phase, seed, verdict, seconds, figures


def figure_values(line):
    # "FIGURE name 8.50 ..." gives its first number, "FIGURE name before 1886 after 20524" each pair
    fields = line.split()[1:]
    if len(fields) < 2:
        return []
    try:
        return [(fields[0], float(fields[1]))]
    except ValueError:
        pass
    pairs = []
    for label, text in zip(fields[1::2], fields[2::2]):
        try:
            pairs.append((f"{fields[0]} {label}", float(text)))
        except ValueError:
            return pairs
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, das_pkg.sv first")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=600)
    parser.add_argument("--run-timeout", type=int, default=120)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "runs").mkdir(exist_ok=True)
    start = time.monotonic()

    # builds, one at a time since each uses three threads
    binaries = {}
    try:
        for name, (files, flags) in variants(args.rtl).items():
            binaries[name] = build(name, files, flags, args.out, args.build_timeout)
            print(f"build {name}: done", flush=True)
    except CheckError as error:
        print(f"CDC SIM FAIL: {error}")
        return 1
    build_seconds = time.monotonic() - start

    # runs
    jobs = [(binary, name, soak, phase, seed, args.out, args.run_timeout)
            for soak in SOAKS for name, binary in binaries.items() for phase in PHASES_PS for seed in SEEDS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: run(*job), jobs))

    failed = 0
    extremes = {}
    for label, phase, seed, verdict, seconds, figures in outcomes:
        print(f"{label:16} phase {phase:3} ps  seed {seed}  {seconds:5.1f} s  {verdict}")
        if verdict != "pass":
            failed += 1
        for line in figures:
            for figure, value in figure_values(line):
                low, high = extremes.get(figure, (value, value))
                extremes[figure] = (min(low, value), max(high, value))

    print("figure ranges over all runs:")
    for figure, (low, high) in sorted(extremes.items()):
        print(f"  {figure} {low:g} to {high:g}")
    print(f"builds {build_seconds:.0f} s, runs {time.monotonic() - start - build_seconds:.0f} s")
    if failed:
        print(f"CDC SIM FAIL: {failed} of {len(outcomes)} runs failed")
        return 1
    print(f"CDC SIM PASS: {len(outcomes)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
