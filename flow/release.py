#!/usr/bin/env python3
# ---------------------------------------------------------------
# release.py    Full-size place and route on several seeds
# ---------------------------------------------------------------
import argparse
import os
import re
import signal
import subprocess
import sys
import time

# The longest seed that finished in the 1.1 release took 52 minutes.
LIMIT_MINUTES = 90


def last_router_line(folder):
    try:
        with open(os.path.join(folder, "nextpnr.log"), errors="replace") as handle:
            lines = re.findall(r"^Info: +\d+ \|.*$", handle.read(), re.M)
    except OSError:
        return "no log"
    return lines[-1].strip() if lines else "no router line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--seeds", nargs="+", default=["3", "1", "2", "4"])
    parser.add_argument("--limit-minutes", type=float, default=LIMIT_MINUTES)
    args = parser.parse_args()

    netlist = os.path.join(args.build, "synth", "butwal_chan.json")
    if not os.path.exists(netlist):
        sys.exit(f"release: no {netlist}; run make synth first")

    # seeds side by side, nextpnr uses one core each
    runs = {}
    start = time.time()
    for seed in args.seeds:
        folder = os.path.join(args.build, "pnr", f"seed{seed}")
        os.makedirs(folder, exist_ok=True)
        marker = os.path.join(folder, "time_limit.txt")
        if os.path.exists(marker):
            os.remove(marker)
        runs[seed] = subprocess.Popen(
            ["make", "--no-print-directory", f"BUILD={args.build}", f"SEED={seed}", "pnr"],
            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, start_new_session=True)

    # a seed past the limit is stopped and reported as not routed
    finished = {}
    statuses = {}
    while len(finished) < len(runs):
        for seed, process in runs.items():
            if seed in finished:
                continue
            if process.poll() is not None:
                finished[seed] = (time.time() - start) / 60
                statuses[seed] = process.returncode
            elif time.time() - start > args.limit_minutes * 60:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                folder = os.path.join(args.build, "pnr", f"seed{seed}")
                with open(os.path.join(folder, "time_limit.txt"), "w") as handle:
                    handle.write(f"stopped after {args.limit_minutes:.0f} minutes, "
                                 f"last router line: {last_router_line(folder)}\n")
                finished[seed] = (time.time() - start) / 60
                statuses[seed] = "time limit"
        time.sleep(5)
    minutes = (time.time() - start) / 60
    for seed in args.seeds:
        print(f"release: seed {seed} ended after {finished[seed]:.1f} minutes, make pnr status {statuses[seed]}")

    # a seed is clean only when make pnr and its summary both pass
    clean = []
    for seed in args.seeds:
        folder = os.path.join(args.build, "pnr", f"seed{seed}")
        result = subprocess.run([sys.executable, "flow/summarize_pnr.py", folder])
        if result.returncode == 0 and statuses[seed] == 0:
            clean.append(seed)
    print(f"release: {len(args.seeds)} seeds in {minutes:.1f} minutes, clean: {' '.join(clean) or 'none'}")

    # the committed seed, listed first, and at least one other must be clean
    return 0 if args.seeds[0] in clean and len(clean) >= 2 else 1


if __name__ == "__main__":
    sys.exit(main())
