#!/usr/bin/env python3
# ---------------------------------------------------------------
# summarize_pnr.py    Figures of one place-and-route run
# ---------------------------------------------------------------
import json
import os
import re
import subprocess
import sys
import tempfile

import check_clocks

# clock periods by the cell output that drives each clock, in ns
PERIODS_NS = {
    "clock_reset.core_divider.CDIVX":        8.0,
    "clock_reset.gpll.CLKOS":                8.0,
    "clock_reset.gpll.CLKOS3":               8.0,
    "clock_reset.gpll.CLKOS2":               32.0 / 3.0,
    "adc_port_a.capture.sclk_divider.CDIVX": 8.0,
    "adc_port_b.capture.sclk_divider.CDIVX": 8.0,
    "ref_clk$tr_io.O":                       40.0,
}

# ===============================================================
# Crossing mechanisms
# ===============================================================

# Every crossing row must match one entry: its sink group, every source
# group and its logic levels. The first entry that matches names the row.
#   mechanism                                   sink group                                                      source groups                                                     levels
MECHANISMS = [
    ("Gray-coded pointer",                          r"engine_cluster\.tuner_bus\.write_gray_meta",                   r"engine_cluster\.tuner_bus\.write_(gray|binary)",                 0),
    # The Gray pointer's top bit equals the binary one, so synthesis keeps
    # one register for both and the source can carry either name.
    ("Gray-coded pointer",                          r"engine_cluster\.report_fifo\.(write|read)_gray_meta",          r"engine_cluster\.report_fifo\.(write|read)_(gray|binary)",        0),
    ("Gray-coded pointer",                          r"adc_port_[ab]\.sense\.point[0-5]_a",                           r"adc_port_[ab]\.capture\.write_(gray|address)",                   0),
    ("phase-clock retiming",                        r"adc_port_[ab]\.sense\.point[1-5]_c",                           r"adc_port_[ab]\.sense\.point[1-5]_b",                             0),
    ("phase-clock retiming",                        r"clock_reset\.(rise|fall)_(60|120)",                            r"clock_reset\.toggle_(60|120)",                                   0),
    ("reset synchronizer",                          r"clock_reset\.(core_reset_pipe|rst_core(_early)?|core_hold_TRELLIS_FF_LSR)|adc_port_[ab]\.rst_core",
                                                                                                                     r"clock_reset\.core_hold",                                         0),
    ("reset synchronizer",                          r"clock_reset\.(engine_reset_pipe|rst_engine)",                  r"clock_reset\.(domain_hold|core_hold)",                           1),
    ("reset synchronizer",                          r"adc_port_[ab]\.capture\.sclk_reset(_pipe)?",                   r"adc_port_[ab]\.capture_reset",                                   0),
    ("two-flop synchronizer",                       r"(.*[._])?\w*meta",                                             r".*",                                                             0),
    ("calibration sample",                          r"clock_reset\.late_(rise|fall)",                               r"clock_reset\.core_toggle_(rise|fall)",                          0),
    ("two-flop synchronizer",                       r"clock_reset\.(parity_good_sync|parity_bad_sync|engine_reset_seen|lock_sync|early_sync|late_sync|cal_fail_core)",
                                                                                                                     r".*",                                                             0),
    ("handshake",                                   r"engine_cluster\.engine\[\]\.channel_engine\.apply_\w+",        r"engine_cluster\.context_manager\.(transfer_\w+|open_slot\[\])",  None),
    ("handshake",                                   r"engine_cluster\.read_hold",                                    r"engine_cluster\.context_manager\.read_channel",                  None),
    ("handshake",                                   r"engine_cluster\.context_manager\.stat_data",                   r"engine_cluster\.read_hold",                                      None),
    ("LUT-RAM ring read two clocks after write",    r"engine_cluster\.tuner_bus\.(fill_\w+|hand_good|next_index|state|flush_count|read_binary|bus_error)",
                                                                                                                     r"engine_cluster\.tuner_bus\.fifo\.\S+",                           None),
    ("LUT-RAM FIFO read after its pointer crossing", r"engine_cluster\.report_fifo\.read_data",                     r"engine_cluster\.report_fifo\.fifo\.\S+",                         None),
    ("LUT-RAM ring read ten clocks after write",    r"adc_port_[ab]\.read_data",                                     r"adc_port_[ab]\.capture\.buffer\.\S+",                            None),
    ("block RAM ring read by time tag",             r"engine_cluster\.engine\[\]\.output_ring\.(low|high)_half\.ram", r"engine_cluster\.engine\[\]\.output_ring\.(low|high)_half\.ram",  0),
    ("quasi-static configuration",                  r"adc_port_[ab]\.capture\.word",                                 r"adc_port_[ab]\.(lane_slip_held|bit_swap_held)",                  None),
    ("quasi-static configuration",                  r"adc_[ab]_(data\[\]|ovr)",                                      r"adc_port_[ab]\.gearing_reset",                                   0),
]


def source_groups(crossing):
    # rows written before the source list carry one example source
    if "sources" in crossing:
        return crossing["sources"], False
    source = crossing["example"].split(" -> ")[0]
    group = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", source.split("$")[0])
    return [re.sub(r"\[\d+\]", "[]", group)], True


def mechanism(crossing):
    sources, _ = source_groups(crossing)
    for name, sink, source, levels in MECHANISMS:
        if not re.fullmatch(sink, crossing["sink"]):
            continue
        if not all(re.fullmatch(source, s) for s in sources):
            continue
        if levels is not None and crossing["max_levels"] > levels:
            continue
        return name
    return None


def crossing_budget(crossing, periods):
    # LUT RAM data is read two synchronized destination clocks after its
    # write, register sources must arrive within the faster period
    source, sink = periods.get(crossing["from"]), periods.get(crossing["to"])
    if source is None or sink is None:
        return None
    if "$DPRAM" in crossing["example"]:
        return 2.0 * sink
    return min(source, sink)


def read_text(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


# nextpnr-ecp5 0.11 writes "N Hold/min time violations" and one
# "Hold/min time violation for clock|path" line for each of the ten worst;
# the older wording without "/min" is taken too.
def log_figures(log):
    counts = [int(n) for n in re.findall(r"(\d+) Hold(?:/min)? time violations", log)]
    paths = re.findall(r"Hold(?:/min)? time violation for (?:clock|path) '", log)
    errors = re.findall(r"^ERROR:.*$", log, re.M)
    return max(counts + [len(paths)]), errors


def read_json(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


# ===============================================================
# Report
# ===============================================================

# ===============================================================
# Self-test
# ===============================================================

# The hold case routes a short path whose launch clock arrives early, and
# its log must count the violation and fail the seed.
def selftest(build):
    os.makedirs(build, exist_ok=True)
    case = "tests/cases/hold_violation"
    netlist = os.path.join(build, "hold_violation.json")
    subprocess.run(["yosys", "-q", "-p", f"synth_ecp5 -top hold_violation -json {netlist}",
                    f"{case}/hold_violation.v"], check=True)
    with open(os.path.join(build, "nextpnr.log"), "w") as log:
        status = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                                 "--json", netlist, "--lpf", f"{case}/hold_violation.lpf",
                                 "--report", os.path.join(build, "report.json")],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(build, "pnr_status.txt"), "w") as handle:
        handle.write(f"{status}\n")
    with open(os.path.join(build, "nextpnr.log")) as handle:
        holds, errors = log_figures(handle.read())

    failures = []
    if holds < 1:
        failures.append("the hold violation of the case is not counted")
    if not errors:
        failures.append("no ERROR line counted")
    if status == 0:
        failures.append("nextpnr ended with status 0 on a hold violation")
    result = subprocess.run([sys.executable, __file__, build], capture_output=True, text=True)
    print(result.stdout)
    if result.returncode == 0 or f"{holds} hold violations" not in result.stdout:
        failures.append("the summary does not fail the seed on its hold violation")

    clean = "Info: Max frequency for clock 'clk': 200.00 MHz (PASS at 125.00 MHz)\nInfo: Program finished normally.\n"
    if log_figures(clean) != (0, []):
        failures.append("a clean log gives a hold violation or an error")
    for failure in failures:
        print(f"summarize_pnr self-test: {failure}")
    print(f"summarize_pnr self-test: {'FAIL' if failures else 'pass'}, {holds} hold violations, "
          f"{len(errors)} ERROR lines, nextpnr status {status}")
    return 1 if failures else 0


def main():
    if sys.argv[1:2] == ["--selftest"]:
        return selftest(sys.argv[2] if len(sys.argv) > 2 else tempfile.mkdtemp())
    # A crossing test design has its own clocks and no bitstream, and its
    # nextpnr status is checked by check_crossings.py.
    design = "--crossing-case" not in sys.argv[1:]
    folder = [a for a in sys.argv[1:] if not a.startswith("--")][0]
    problems = []
    log_path = os.path.join(folder, "nextpnr.log")

    # seed stopped by the release time limit
    marker = os.path.join(folder, "time_limit.txt")
    if os.path.exists(marker):
        with open(marker) as handle:
            print(f"run: {folder}\n  NOT ROUTED: {handle.read().strip()}")
        return 1

    if not os.path.exists(log_path):
        sys.exit(f"summarize_pnr: no {log_path}")
    with open(log_path) as handle:
        log = handle.read()

    print(f"run: {folder}")

    # utilisation and clocks
    report = read_json(folder, "report.json")
    if report is not None:
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
            used = report["utilization"].get(kind)
            if used:
                print(f"  {kind:14s} {used['used']:7d} / {used['available']}")
        for clock, figures in sorted(report.get("fmax", {}).items()):
            verdict = "met" if figures["achieved"] >= figures["constraint"] else "MISSED"
            print(f"  clock {clock:50s} {figures['achieved']:8.2f} MHz against {figures['constraint']:8.2f} MHz  {verdict}")
            if verdict != "met":
                problems.append(f"clock {clock} missed")
        for problem in check_clocks.report_problems(report) if design else []:
            print(f"  CLOCK CONSTRAINT: {problem}")
            problems.append(f"clock constraint: {problem}")
    else:
        problems.append("no report.json: placement or routing did not finish")

    # hold and errors from the log
    holds, errors = log_figures(log)
    print(f"  hold violations: {holds}")
    print(f"  error lines: {len(errors)}")
    for line in errors[:10]:
        print(f"      {line}")
    if holds:
        problems.append(f"{holds} hold violations")
    if errors:
        problems.append(f"{len(errors)} ERROR lines in the log")

    # exit status of place, route and pack, and the bitstream
    status = read_text(folder, "pnr_status.txt")
    print(f"  place-and-route exit status: {status if status is not None else 'not recorded'}")
    if design and status != "0":
        problems.append(f"place and route ended with status {status}" if status is not None
                        else "no pnr_status.txt: the exit status of place and route is not recorded")
    bitstream = os.path.join(folder, "butwal_chan.bit")
    if design and (not os.path.exists(bitstream) or os.path.getsize(bitstream) == 0):
        problems.append("no bitstream")

    # post-route sections that crashed
    for error in read_json(folder, "post_route_errors.json") or []:
        problems.append(f"post-route pass failed writing {error['output']}")
        print(f"  POST-ROUTE ERROR in {error['output']}:\n{error['traceback']}")

    # periods of clocks outside the table, from the constraint on their clock net
    delays = read_json(folder, "clock_delays.json")
    periods = dict(PERIODS_NS)
    if delays is not None and report is not None:
        for root, nets in delays.get("clock_nets", {}).items():
            constraints = [report["fmax"][n]["constraint"] for n in nets if n in report.get("fmax", {})]
            if root not in periods and constraints:
                periods[root] = 1000.0 / max(constraints)

    # clock crossings
    crossings = read_json(folder, "crossings.json")
    if crossings is not None:
        named = {}
        for crossing in crossings:
            budget = crossing_budget(crossing, periods)
            if budget is None:
                verdict = "NO PERIOD"
            else:
                verdict = "ok" if crossing["max_ns"] <= budget else "OVER"
            method = mechanism(crossing)
            if method is None:
                verdict = "NO MECHANISM" if verdict == "ok" else f"{verdict}, NO MECHANISM"
            named[method] = named.get(method, 0) + 1
            sources, example_only = source_groups(crossing)
            skew = crossing["max_ns"] - crossing["min_ns"]
            print(f"  crossing {crossing['from']} -> {crossing['to']} {crossing['sink']}: {crossing['bits']} bits, "
                  f"max {crossing['max_ns']:.2f} ns of {budget or 0:.2f}, skew {skew:.2f} ns, "
                  f"{crossing['max_levels']} levels, {method or 'no mechanism'}  {verdict}")
            print(f"      from {', '.join(sources)}{' (example only)' if example_only else ''}")
            if verdict != "ok":
                problems.append(f"crossing {crossing['sink']}: {verdict}")
        for method, count in sorted(named.items(), key=lambda item: str(item[0])):
            print(f"  mechanism {method or 'none'}: {count} rows")
    else:
        problems.append("no crossings.json")

    # DSP register clocks
    dsp = read_json(folder, "dsp_clocks.json")
    if dsp is not None:
        print(f"  DSP clocks: {len(dsp['multipliers'])} multipliers against {dsp['synthesized_netlist']} "
              f"({dsp['taken_from']}), {len(dsp['problems'])} problems")
        for problem in dsp["problems"]:
            print(f"  DSP CLOCK FAULT: {problem}")
            problems.append(f"DSP clocks: {problem}")
    else:
        problems.append("no dsp_clocks.json: the DSP clock check did not run")

    # clock insertion delays
    if delays is not None:
        for root, entry in sorted(delays["clocks"].items()):
            for path in entry["paths"]:
                groups = ", ".join(f"{name} {g['min_ns']:.2f} to {g['max_ns']:.2f} ns ({g['registers']})"
                                   for name, g in path["groups"].items())
                print(f"  clock delay {root} from {entry['pll_output']}: {groups}")
                if path["not_timed"]:
                    print(f"      not timed by nextpnr: {', '.join(path['not_timed'])}")
        if delays["clocks"] and not delays["last_net_delay_seen"]:
            print("      the global nets have zero route delay in nextpnr's model, so no skew between registers is seen")
    else:
        problems.append("no clock_delays.json")

    runtime = re.findall(r"Program finished normally|ERROR: .*", log)
    print(f"  end: {runtime[-1] if runtime else 'no end line'}")
    for problem in problems:
        print(f"  problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
