#!/usr/bin/env python3
# ---------------------------------------------------------------
# commit_groups.py    Lookup clock and apply group of each commit
# ---------------------------------------------------------------
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import check_link  # noqa: E402

ENGINES = 4


# The link checker places every channel commit at the group whose header
# first shows its count. The placement is taken from its own run, with the
# clock of the register bus lookup of each CHAN_COMMIT write.
def commit_rows(run, verdict):
    applies, _, _ = check_link.channel_applies(run, verdict)
    groups = {}
    for channel, group, _ in applies:
        groups.setdefault(channel, []).append(group)

    bus = check_link.bus_rows(run.events)
    rows = []
    taken = {}
    for access in run.accesses:
        if access["kind"] != "write" or access["cut"] or access["address"] != check_link.CHANNEL_COMMIT:
            continue
        mask = access["data"] & 0xFFFFFF
        if not mask:
            continue
        row = check_link.bus_row_of(bus, access)
        clock = run.timebase_clock(row["lookup"] if row else access["key"])
        for channel in range(24):
            if mask >> channel & 1:
                number = taken.get(channel, 0)
                taken[channel] = number + 1
                found = groups.get(channel, [])
                group = found[number] if number < len(found) else None
                rows.append((clock, channel, bin(mask).count("1"), group))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []

    def capture(run, check, verdict):
        rows.extend(commit_rows(run, verdict))
        return None

    check_link.check_channels = capture
    verdict = check_link.Verdict()
    check_link.run_checks(Path(args.case), Path(args.out), verdict)
    if not rows:
        print("commit_groups: no channel commit found")
        return 1

    # single-channel commits give the switch clock of each engine
    print("engine  channel  frame  clock  G0 - frame")
    latest = {}
    earliest = {}
    for clock, channel, size, group in rows:
        frame, offset = divmod(clock, 128)
        step = "unplaced" if group is None else group - frame
        print(f"{channel % ENGINES:6d}  {channel:7d}  {frame:5d}  {offset:5d}  {step}")
        if size != 1 or group is None:
            continue
        engine = channel % ENGINES
        if group == frame:
            latest[engine] = max(latest.get(engine, -1), offset)
        elif group == frame + 1:
            earliest[engine] = min(earliest.get(engine, 128), offset)
    for engine in range(ENGINES):
        print(f"engine {engine}: G0 = F up to clock {latest.get(engine, 'none')}, "
              f"G0 = F + 1 from clock {earliest.get(engine, 'none')}")
    return 0 if rows and all(group is not None for *_, group in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
