#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_clocks.py    Clock constraints against the required figures
# ---------------------------------------------------------------
import argparse
import json
import re
import sys

# required frequencies of the clock table, specification section 11.2
REQUIRED_MHZ = {
    "ref_clk":       25.0,
    "adc_a_dco":     250.0,
    "adc_b_dco":     250.0,
    "clk_link_edge": 250.0,
    "clk_core":      125.0,
    "clk_engine":    93.75,
}

# clocks that nextpnr derives through the GPLL and the dividers, by net
DERIVED_MHZ = [
    (r"(adc_port_[ab]\.)?clk_phase_(60|120)",           125.0),
    (r"adc_port_[ab]\.capture\.sclk",                  125.0),
    (r"adc_port_[ab]\.capture\.eclk",                  250.0),
    (r"clock_reset\.(pll_clkop|link_bridge)",           250.0),
]

# nextpnr keeps a constraint as a period in whole picoseconds
TOLERANCE = 1e-3

FREQUENCY = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHz')


# ===============================================================
# Constraint file
# ===============================================================

def lpf_problems(text):
    problems = []
    seen = {}
    for statement in text.split(";"):
        statement = " ".join(line.split("#")[0] for line in statement.splitlines()).strip()
        if not statement.startswith("FREQUENCY"):
            continue
        match = FREQUENCY.fullmatch(statement)
        if match is None:
            problems.append(f"unparsed statement: {statement}")
            continue
        name, value = match.group(2), float(match.group(3))
        if name in seen:
            problems.append(f"{name}: a second FREQUENCY statement")
        seen[name] = value
        if name not in REQUIRED_MHZ:
            problems.append(f"{name}: no required figure for this clock")
        elif value != REQUIRED_MHZ[name]:
            problems.append(f"{name}: {value:g} MHz in the constraints, {REQUIRED_MHZ[name]:g} MHz required")
    for name in REQUIRED_MHZ:
        if name not in seen:
            problems.append(f"{name}: no FREQUENCY statement")
    return problems


# ===============================================================
# Routed report
# ===============================================================

def required_for(clock):
    name = clock.removeprefix("$glbnet$")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    if name in REQUIRED_MHZ:
        return REQUIRED_MHZ[name]
    for pattern, value in DERIVED_MHZ:
        if re.fullmatch(pattern, name):
            return value
    return None


def report_problems(report):
    problems = []
    clocks = report.get("fmax", {})
    for clock, figures in sorted(clocks.items()):
        wanted = required_for(clock)
        if wanted is None:
            problems.append(f"{clock}: no required figure for this clock")
        elif abs(figures["constraint"] - wanted) > TOLERANCE * wanted:
            problems.append(f"{clock}: constrained to {figures['constraint']:.3f} MHz, {wanted:g} MHz required")
    for name in ("clk_core", "clk_engine"):
        if not any(required_for(c) is not None and name in c for c in clocks):
            problems.append(f"{name}: not in the report")
    return problems


# ===============================================================
# Self-test
# ===============================================================

def selftest(lpf_text):
    failures = []
    if lpf_problems(lpf_text):
        failures.append("the committed constraints fail")

    slower = lpf_text.replace('"clk_engine" 93.75 MHz', '"clk_engine" 75 MHz')
    dropped = re.sub(r'FREQUENCY NET "clk_core" [0-9.]+ MHz;', "", lpf_text)
    garbled = lpf_text.replace('"clk_core" 125 MHz', '"clk_core" 125MHz')
    for name, text in (("slower engine clock", slower), ("core clock dropped", dropped),
                       ("unparsed statement", garbled)):
        if text == lpf_text:
            failures.append(f"{name}: the planted change did not apply")
        elif not lpf_problems(text):
            failures.append(f"{name}: not caught")

    good = {"fmax": {"$glbnet$clk_core": {"achieved": 130.0, "constraint": 125.0},
                     "$glbnet$clk_engine": {"achieved": 100.0, "constraint": 93.76}}}
    if report_problems(good):
        failures.append(f"a good report fails: {report_problems(good)}")
    for name, clock, value in (("slower engine clock", "$glbnet$clk_engine", 75.0),
                               ("unknown clock", "$glbnet$clk_other", 125.0)):
        report = json.loads(json.dumps(good))
        report["fmax"][clock] = {"achieved": 200.0, "constraint": value}
        if not report_problems(report):
            failures.append(f"report with {name}: not caught")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/butwal_chan.lpf")
    parser.add_argument("--report", help="report.json of a routed run")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    with open(args.lpf) as handle:
        lpf_text = handle.read()
    problems = [f"{args.lpf}: {p}" for p in lpf_problems(lpf_text)]
    if args.report:
        with open(args.report) as handle:
            problems += [f"{args.report}: {p}" for p in report_problems(json.load(handle))]
    if args.selftest:
        problems += [f"self-test: {f}" for f in selftest(lpf_text)]

    for problem in problems:
        print(f"check_clocks: {problem}")
    print(f"check_clocks: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
