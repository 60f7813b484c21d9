#!/usr/bin/env python3
# ---------------------------------------------------------------
# run_checks.py    CI check sequence with a closing count
# ---------------------------------------------------------------
import argparse
import os
import shutil
import subprocess
import sys
import threading
import time

TOOLS = ["yosys", "nextpnr-ecp5", "ecppack", "verilator", "iverilog", "vvp"]
MODULES = ["numpy", "scipy", "pytest"]


def checks(build):
    return [
        ("tools",       None),
        ("lint",        ["sh", "flow/lint.sh", f"{build}/lint"]),
        ("model",       [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "model/tests"]),
        ("coefficients", [sys.executable, "flow/check_generated.py"]),
        ("pins",        [sys.executable, "flow/check_pin_lock.py", "--build", f"{build}/pin_lock"]),
        ("clocks",      [sys.executable, "flow/check_clocks.py", "--selftest"]),
        ("summary",     [sys.executable, "flow/summarize_pnr.py", "--selftest", f"{build}/summary_selftest"]),
        ("unit",        ["sh", "flow/unit_tests.sh", f"{build}/unit"]),
        ("testbench",   ["sh", "tests/run_tb.sh", "--ci", "--build", f"{build}/tb"]),
        ("fourstate",   ["sh", "tests/run_tb.sh", "--icarus", "--build", f"{build}/tb-icarus"]),
        ("synthesis",   ["make", "--no-print-directory", f"BUILD={build}", "synth"]),
        ("growth",      [sys.executable, "flow/check_engine_growth.py", f"{build}/synth/butwal_chan.json"]),
        ("pack",        ["make", "--no-print-directory", f"BUILD={build}", "pack"]),
        ("crossings",   [sys.executable, "flow/check_crossings.py", "--selftest", "--build", f"{build}/crossings"]),
        ("faults",      [sys.executable, "flow/planted_faults.py", "--build", f"{build}/faults",
                         "--main-build", build, "--jobs", "3"]),
    ]


# The simulations and the synthesis side run side by side after the quick
# checks, each lane in its own order, because neither needs the other.
LANES = [
    ["unit", "testbench", "fourstate"],
    ["synthesis", "growth", "pack", "crossings", "faults"],
]


def known_misses():
    misses = {}
    if os.path.exists("flow/known_misses.txt"):
        with open("flow/known_misses.txt") as listing:
            for line in listing:
                line = line.split("#")[0].strip()
                if line:
                    name, _, reason = line.partition(" ")
                    misses[name] = reason.strip()
    return misses


def tools_present():
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    for module in MODULES:
        if subprocess.run([sys.executable, "-c", f"import {module}"], capture_output=True).returncode:
            missing.append(f"python module {module}")
    for name in missing:
        print(f"  missing: {name}")
    return not missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    logs = os.path.join(args.build, "ci")
    os.makedirs(logs, exist_ok=True)
    misses = known_misses()
    passed, failed, missed = [], [], []
    printing = threading.Lock()

    def run_check(name, command):
        start = time.time()
        if command is None:
            with printing:
                ok = tools_present()
        else:
            with open(os.path.join(logs, f"{name}.log"), "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            ok = result.returncode == 0
        seconds = time.time() - start

        # a listed miss is reported, never counted as a pass
        with printing:
            if ok:
                verdict = "pass"
                passed.append(name)
            elif name in misses:
                verdict = "known miss"
                missed.append(name)
            else:
                verdict = "FAIL"
                failed.append(name)
            print(f"{name:14s} {verdict:10s} {seconds:7.1f} s", flush=True)
            if not ok and command is not None:
                with open(os.path.join(logs, f"{name}.log")) as log:
                    tail = log.readlines()[-25:]
                sys.stdout.write("".join("    " + line for line in tail))

    chosen = [(n, c) for n, c in checks(args.build) if not args.only or n in args.only]
    laned = {name for lane in LANES for name in lane}
    commands = dict(chosen)
    for name, command in chosen:
        if name in laned:
            break
        run_check(name, command)
    lanes = [threading.Thread(target=lambda lane=lane: [run_check(n, commands[n]) for n in lane if n in commands])
             for lane in LANES]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()
    started = {name for lane in LANES for name in lane}
    for name, command in chosen:
        if name not in started and name not in passed + failed + missed:
            run_check(name, command)

    # a check that a lane could not start has failed
    for name, _ in chosen:
        if name not in passed + failed + missed:
            print(f"{name:14s} {'FAIL':10s}    did not run")
            failed.append(name)

    for name in missed:
        print(f"known miss: {name}: {misses[name]}")
    print(f"checks: {len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
