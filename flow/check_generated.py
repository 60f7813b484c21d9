#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_generated.py    Generated files match their generators
# ---------------------------------------------------------------
import glob
import os
import subprocess
import sys
import tempfile

GENERATORS = [
    ([sys.executable, "model/design_filters.py"], ["coef/*.hex"]),
    ([sys.executable, "flow/pin_plan.py", "lpf"], ["constraints/butwal_chan.lpf"]),
]


def main():
    failures = 0
    for command, patterns in GENERATORS:
        files = sorted(f for p in patterns for f in glob.glob(p))
        if not files:
            print(f"check_generated: no files for {' '.join(patterns)}")
            failures += 1
            continue
        committed = {}
        for name in files:
            with open(name, "rb") as handle:
                committed[name] = handle.read()

        # regenerate, compare, then put the committed bytes back
        result = subprocess.run(command, capture_output=True, text=True)
        try:
            if result.returncode:
                print(f"check_generated: {' '.join(command)} failed\n{result.stderr[-2000:]}")
                failures += 1
                continue
            produced = sorted(f for p in patterns for f in glob.glob(p))
            for name in sorted(set(produced) | set(files)):
                try:
                    with open(name, "rb") as handle:
                        fresh = handle.read()
                except FileNotFoundError:
                    fresh = None
                if fresh != committed.get(name):
                    print(f"check_generated: {name} differs from what its generator writes")
                    failures += 1
        finally:
            for name, data in committed.items():
                with open(name, "wb") as handle:
                    handle.write(data)
        print(f"check_generated: {len(files)} files from {' '.join(command[1:])}")
    failures += check_cases()
    return 1 if failures else 0


# The case generator writes a whole tree, so it writes into a scratch folder
# that is compared with tests/cases file by file. The crossing designs
# and the hold violation case there are written by hand.
CASES = "tests/cases"
HAND_WRITTEN = ("crossing/", "hold_violation/")


def check_cases():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        result = subprocess.run([sys.executable, "tests/gen_cases.py", "--out", scratch],
                                capture_output=True, text=True)
        if result.returncode:
            print(f"check_generated: tests/gen_cases.py failed\n{result.stderr[-2000:]}")
            return 1
        produced = {os.path.relpath(f, scratch) for f in glob.glob(f"{scratch}/**/*", recursive=True)
                    if os.path.isfile(f)}
        committed = {os.path.relpath(f, CASES) for f in glob.glob(f"{CASES}/**/*", recursive=True)
                     if os.path.isfile(f) and not os.path.relpath(f, CASES).startswith(HAND_WRITTEN)}
        if not produced:
            print("check_generated: tests/gen_cases.py wrote no files")
            return 1
        for name in sorted(produced | committed):
            if name not in committed:
                print(f"check_generated: {CASES}/{name} is written by its generator but not committed")
                failures += 1
            elif name not in produced:
                print(f"check_generated: {CASES}/{name} is not written by its generator")
                failures += 1
            else:
                with open(os.path.join(scratch, name), "rb") as fresh, open(os.path.join(CASES, name), "rb") as kept:
                    if fresh.read() != kept.read():
                        print(f"check_generated: {CASES}/{name} differs from what its generator writes")
                        failures += 1
        print(f"check_generated: {len(produced)} files from tests/gen_cases.py")
    return failures


if __name__ == "__main__":
    sys.exit(main())
