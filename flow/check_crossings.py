#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_crossings.py    Crossing and DSP clock checks on small designs
# ---------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CASES = "tests/cases/crossing"
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8", "--placer", "static"]

# bels of one DSP block (X4/Y10) and of a second one (X13/Y10)
SHARED_BLOCK = "mult_a0.mult=X4/Y10/MULT18_0,mult_b0.mult=X5/Y10/MULT18_1," \
               "mult_a1.mult=X8/Y10/MULT18_4,mult_b1.mult=X9/Y10/MULT18_5"
SEPARATE_BLOCKS = "mult_a0.mult=X4/Y10/MULT18_0,mult_a1.mult=X5/Y10/MULT18_1," \
                  "mult_b0.mult=X13/Y10/MULT18_0,mult_b1.mult=X14/Y10/MULT18_1"


# ===============================================================
# Runs
# ===============================================================

def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})}, timeout=1800)
    return result.returncode


def synthesize(build, top, source, name, defines=()):
    netlist = os.path.join(build, f"{name}.json")
    flags = " ".join(f"-D{d}" for d in defines)
    script = f"read_verilog -defer {flags} rtl/common/dsp_mult18.v {source}; " \
             f"synth_ecp5 -top {top} -nowidelut -json {netlist}"
    if run(["yosys", "-q", "-p", script], os.path.join(build, f"{name}.yosys.log")) != 0:
        sys.exit(f"check_crossings: synthesis of {name} failed, see {build}/{name}.yosys.log")
    return netlist


def place_and_route(folder, netlist, lpf, pre_place=(), env=None):
    os.makedirs(folder, exist_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf", lpf,
               "--report", os.path.join(folder, "report.json"),
               "--textcfg", os.path.join(folder, "design.config"),
               "--post-route", "flow/post_route.py"]
    for script in pre_place:
        command += ["--pre-place", script]
    status = run(command, os.path.join(folder, "nextpnr.log"), {"POST_ROUTE_DIR": folder, **(env or {})})
    if status != 0:
        sys.exit(f"check_crossings: nextpnr failed in {folder}, see its nextpnr.log")


def judge(folder):
    result = subprocess.run([sys.executable, "flow/summarize_pnr.py", "--crossing-case", folder],
                            capture_output=True, text=True)
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    problems = [line.split("problem: ", 1)[1] for line in result.stdout.splitlines() if "problem: " in line]
    return result.returncode, problems


# ===============================================================
# Bitstream view of the multipliers
# ===============================================================

def bitstream_dsp(config):
    # MULT18_z settings per tile group and the clock arcs of the DSP CIB tiles
    settings = {}
    arcs = {}
    group = tile = None
    with open(config) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == ".tile_group":
                found = re.match(r"MIB_R(\d+)C(\d+):", words[1])
                group, tile = (found.groups() if found else None), None
            elif words[0] == ".tile":
                found = re.match(r"(?:(\w+?)_)?R(\d+)C(\d+):", words[1])
                tile, group = (found.groups() if found else None), None
            elif words[0] == "enum:" and group and words[1].startswith("MULT18_"):
                z, param = words[1][len("MULT18_"):].split(".", 1)
                settings.setdefault((int(group[0]), int(group[1]), int(z)), {})[param] = words[2]
            elif words[0] == "arc:" and tile and tile[0] == "CIB" and re.match(r"JCLK\d$", words[1]):
                arcs[(int(tile[1]), int(tile[2]), words[1])] = words[2]
    return settings, arcs


def dsp_evidence(folder):
    configs = [n for n in ("design.config", "butwal_chan.config") if os.path.exists(os.path.join(folder, n))]
    if not configs:
        sys.exit(f"check_crossings: no textual configuration in {folder}")
    settings, arcs = bitstream_dsp(os.path.join(folder, configs[0]))
    with open(os.path.join(folder, "dsp_clocks.json")) as handle:
        dsp = json.load(handle)
    rows = []
    for entry in sorted(dsp["multipliers"], key=lambda e: e["cell"]):
        x, y, z = map(int, re.match(r"X(\d+)/Y(\d+)/MULT18_(\d+)", entry["bel"]).groups())
        first = x - z
        # the left half (z 0 and 1) takes its clocks from the CIB at x0 + 1,
        # the right half (z 4 and 5) from the one at x0 + 6
        group_x, cib_x = (first, first + 1) if z < 4 else (first + 4, first + 6)
        bits = settings.get((y, group_x, z), {})
        pin = bits.get("REG_OUTPUT_CLK", "missing")
        register = entry["registers"].get("REG_OUTPUT_CLK", {})
        rows.append({
            "cell": entry["cell"], "bel": entry["bel"],
            "bitstream": f"A {bits.get('REG_INPUTA_CLK', 'missing')}, B {bits.get('REG_INPUTB_CLK', 'missing')}, "
                         f"P {pin}",
            "arc": f"JCLK{pin[-1]} <- {arcs.get((y, cib_x, 'JCLK' + pin[-1]), 'missing')}" if pin != "missing"
                   else "missing",
            "row_clock": register.get("row_clock"),
            "clock": register.get("root"),
            "synthesized": (entry["synthesized"] or {}).get("REG_OUTPUT_CLK"),
            "clk0": entry["ports"]["CLK0"],
            "same_pins": all(bits.get(param) == register_entry["pin"]
                             for param, register_entry in entry["registers"].items()),
        })
    return rows


def print_evidence(title, rows):
    print(f"{title}")
    print(f"  {'cell':14s} {'bel':18s} {'bitstream registers':26s} {'CIB clock arc':24s} "
          f"{'row clock wire':20s} {'clock on it':16s} {'synthesized':16s}")
    for row in rows:
        print(f"  {row['cell']:14s} {row['bel']:18s} {row['bitstream']:26s} {row['arc']:24s} "
              f"{str(row['row_clock']):20s} {str(row['clock']):16s} {str(row['synthesized']):16s}")


# ===============================================================
# Modes
# ===============================================================

def dsp_experiment(build):
    netlist = synthesize(build, "dsp_two_clocks", f"{CASES}/dsp_two_clocks.v", "dsp_two_clocks")
    lpf = f"{CASES}/dsp_two_clocks.lpf"
    layouts = [
        ("shared", "four multipliers of two clocks in DSP block X4/Y10", SHARED_BLOCK),
        ("separate", "clk_a pair in block X4/Y10, clk_b pair in block X13/Y10", SEPARATE_BLOCKS),
        ("free", "placer's own choice", None),
    ]
    for name, title, placement in layouts:
        folder = os.path.join(build, f"dsp_{name}")
        pre_place = [f"{CASES}/place_dsp.py"] if placement else []
        place_and_route(folder, netlist, lpf, pre_place, {"DSP_PLACEMENT": placement} if placement else None)
        print_evidence(f"{name}: {title}", dsp_evidence(folder))
        with open(os.path.join(folder, "nextpnr.log")) as handle:
            log = handle.read()
        for line in re.findall(r"Info: DSP: .*remapped.*", log):
            print(f"  nextpnr: {line[len('Info: '):]}")
        routed = log[log.find("Routing complete"):]
        cross = re.findall(r"Info: Max delay posedge \S+ +-> posedge \S+ *: .*", routed)
        for line in cross:
            print(f"  nextpnr: {' '.join(line[len('Info: '):].split())}")
        if not cross:
            print("  nextpnr: no path between the two clocks after routing")
        with open(os.path.join(folder, "dsp_clocks.json")) as handle:
            for problem in json.load(handle)["problems"]:
                print(f"  check: {problem}")
    return 0


def bitstream_check(folder):
    # every multiplier: the bitstream's clock select, the CIB arc feeding
    # that CLKn and the routed clock on the row line, against synthesis
    rows = dsp_evidence(folder)
    wrong = []
    moved = 0
    for row in rows:
        pin = row["bitstream"].rsplit("P ", 1)[1]
        arc_line = row["arc"].split("<- ")[1] if "<- " in row["arc"] else None
        row_line = row["row_clock"].rsplit("/", 1)[1] if row["row_clock"] else None
        moved += pin != "CLK0"
        if not row["same_pins"] or arc_line != row_line or row["clock"] is None or \
                row["clock"] != row["synthesized"]:
            wrong.append(row)
    print(f"{folder}: {len(rows)} multipliers, {moved} on a clock other than CLK0, "
          f"{len(wrong)} whose bitstream clock differs from the synthesized one")
    if wrong:
        print_evidence("differing multipliers", wrong)
    return 1 if wrong or not rows else 0


def selftest(build):
    dsp = f"{CASES}/dsp_two_clocks.v"
    dsp_netlist = synthesize(build, "dsp_two_clocks", dsp, "dsp_two_clocks")
    swapped = synthesize(build, "dsp_two_clocks", dsp, "dsp_two_clocks_swapped", ["SWAPPED_CLOCKS"])
    cases = [
        # name, netlist, lpf, pre-place scripts, environment, expected problem or None for a clean pass
        ("unsynchronized", synthesize(build, "crossing_unsynchronized", f"{CASES}/crossing_unsynchronized.v",
                                      "unsynchronized"),
         f"{CASES}/crossing.lpf", [], {}, r"crossing status_b: NO MECHANISM"),
        ("synchronized", synthesize(build, "crossing_synchronized", f"{CASES}/crossing_synchronized.v",
                                    "synchronized"),
         f"{CASES}/crossing.lpf", [], {}, None),
        ("dsp_shared_block", dsp_netlist, f"{CASES}/dsp_two_clocks.lpf", [f"{CASES}/place_dsp.py"],
         {"DSP_PLACEMENT": SHARED_BLOCK}, r"DSP clocks: DSP block X4/Y10 holds 2 clocks"),
        ("dsp_separate_blocks", dsp_netlist, f"{CASES}/dsp_two_clocks.lpf", [f"{CASES}/place_dsp.py"],
         {"DSP_PLACEMENT": SEPARATE_BLOCKS}, None),
        ("dsp_wrong_netlist", dsp_netlist, f"{CASES}/dsp_two_clocks.lpf", [f"{CASES}/place_dsp.py"],
         {"DSP_PLACEMENT": SEPARATE_BLOCKS, "SYNTH_JSON": swapped},
         r"DSP clocks: mult_a0\.mult: REG_INPUTA_CLK on clk_a\$tr_io\.O after routing, clk_b\$tr_io\.O"),
        ("dsp_rules", dsp_netlist, f"{CASES}/dsp_two_clocks.lpf", ["flow/dsp_rules.py"], {}, None),
    ]

    failures = 0
    print(f"{'case':22s} {'expected':10s} {'summary':8s} verdict")
    for name, netlist, lpf, pre_place, env, expected in cases:
        folder = os.path.join(build, name)
        place_and_route(folder, netlist, lpf, pre_place, env)
        status, problems = judge(folder)
        if expected is None:
            good = status == 0 and not problems
        else:
            good = status != 0 and any(re.match(expected, p) for p in problems)
        failures += not good
        print(f"{name:22s} {'fail' if expected else 'pass':10s} {'fail' if status else 'pass':8s} "
              f"{'as expected' if good else 'WRONG'}")
        for problem in problems:
            print(f"    {problem}")
    print(f"check_crossings: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/crossings")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--dsp-experiment", action="store_true")
    parser.add_argument("--bitstream", metavar="RUN", help="check the multiplier clocks of a routed run")
    args = parser.parse_args()
    if args.bitstream:
        return bitstream_check(args.bitstream)
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            sys.exit(f"check_crossings: {tool} not found")
    if args.selftest == args.dsp_experiment:
        sys.exit("check_crossings: give exactly one of --selftest and --dsp-experiment")
    if args.selftest:
        build = os.path.join(args.build, "selftest")
        os.makedirs(build, exist_ok=True)
        return selftest(build)
    build = os.path.join(args.build, "dsp_experiment")
    os.makedirs(build, exist_ok=True)
    return dsp_experiment(build)


if __name__ == "__main__":
    sys.exit(main())
