#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_link.py    Link, latency and capture checks of one run
# ---------------------------------------------------------------
import argparse
import json
import re
import sys
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

SYNC = 0xEEEEEEEEEE
TRAIN = 0xAAAAAAAAAA
CRC_POLY = 0x04C11DB7
FRAME_PS = 1024000
QUARTER_PS = 256000
CORE_PS = 8000
SAMPLE_PS = 4000
CHANNELS = 24
WORD_PS = 8000

TUNER_BASE = 0x0200
TUNER_COMMIT = 0x02F0
CHANNEL_BASE = 0x0400
CHANNEL_COMMIT = 0x05F0
RESET = 0x0002
CAP_START_FRAME = 0x0903
CAP_WORDS = 0x0904
CAP_READ_ADDR = 0x0905
CAP_READ_DATA = 0x0906
CAP_READ_ALIAS = 0x0980

# search span of the pin-to-time-base constant, in samples
SEARCH_BEFORE = 320
SEARCH_AFTER = 16
RESTART_SPAN = 6

# frames by which every channel has been reloaded after an engine reset
RELOAD_FRAMES = 10

# link reset: clocks held, zero words at the pins (Interface, section
# 3.7), clocks from the RESET write to the first zero word, training
# frames, and clocks from the lookup of a LINK_CTRL write to the strobe
# at the framer
LINK_HOLD = 64
FRAMER_DELAY = 7
LINK_ZEROS = LINK_HOLD + FRAMER_DELAY - 1
LINK_REACTION = 32
TRAINING_FRAMES = 16
TRAIN_STROBE = 2
LINK_CTRL = 0x0800

# First bit at the link pins after the core edge that presents the word.
# ODDRX2F is reset from a register on the core clock, so it moves the word
# on the edge-clock edges that fall on core edges (specification, section
# 7.1).
TRANSMITTER_PS = 28000

# ADC pin to link pin latency of channel 0 by class, and the width of the
# range, from the specification, section 7.1: the front end, the class
# offset in core clocks and the transmitter. Channel c adds c core clocks.
# The range is open at the low end, because the pair read at T holds the
# samples whose DCO edges lie in [t(T) - 120 ns, t(T) - 112 ns).
FRONT_END_PS = 112000
CLASS_OFFSET = {"a": 368, "b": 336, "c": 272}
LATENCY_PS = {name: FRONT_END_PS + offset * CORE_PS + TRANSMITTER_PS for name, offset in CLASS_OFFSET.items()}
LATENCY_SPAN_PS = 4000
BIT_PS = 2000

# receiver time of word 0 of frame 0 less this is time-base clock 0, from
# FRAMER_DELAY and the transmitter, to half a clock
TIMEBASE_LEAD_PS = FRAMER_DELAY * CORE_PS + TRANSMITTER_PS - CORE_PS // 2

# Output rate of each class (specification, section 2), lane capacity
# (section 6.1) and the bits that a valid channel word carries
CLASS_RATE = {"a": Fraction(3906250), "b": Fraction(1953125), "c": Fraction(1953125, 2)}
LINK_BPS = 5 * 10 ** 9
PAYLOAD_BITS = 32
FRAME_SECONDS = Fraction(FRAME_PS, 10 ** 12)

# Capture: four 16-bit words per tuner sample of 8 core clocks, 1.0 Gb/s
# (specification, section 8.2), into a memory of 2^24 words. Output k
# leaves the tuner at T = 8k + 7 + TUNER_DELAY (section 8.5).
CAPTURE_BPS = 10 ** 9
CAPTURE_WORD_BITS = 16
CAPTURE_SAMPLE_WORDS = 4
CAPTURE_MEMORY_WORDS = 1 << 24
TUNER_SAMPLE_CLOCKS = 8
CAP_CTRL = 0x0900
CAP_COMMAND = 0x0901
CAP_STATUS = 0x0902
IRQ_STATUS = 0x0005
IRQ_ENABLE = 0x0006
PORT_BASE = {"a": 0x0100, "b": 0x0140}
PORT_PHASE = {"a": 0x0102, "b": 0x0142}


class Verdict:
    def __init__(self):
        self.passed = []
        self.failed = []

    def check(self, name, ok, detail=""):
        (self.passed if ok else self.failed).append(name)
        print("%-28s %s%s" % (name, "pass" if ok else "FAIL", "  " + detail if detail else ""))
        return ok

    # a figure that is reported and not judged
    def note(self, name, detail):
        print("%-28s info  %s" % (name, detail))


# Checks of one stretch between core resets, named after it
class Prefixed:
    def __init__(self, verdict, prefix):
        self.verdict = verdict
        self.prefix = prefix

    def check(self, name, ok, detail=""):
        return self.verdict.check(self.prefix + name, ok, detail)

    def note(self, name, detail):
        self.verdict.note(self.prefix + name, detail)


# ===============================================================
# Run files
# ===============================================================

def read_events(out):
    events = []
    with open(out / "events.txt") as listing:
        for line in listing:
            words = line.split()
            if words:
                events.append((int(words[0]), words[1:]))
    return events


# The checker holds the whole run in memory, which limits it to about
# 60 ms of link words. A longer case streams its link (see Streamed run).
LINK_WORDS_LIMIT = 8 * 10 ** 6


def read_link(out):
    words = []
    with open(out / "link.txt") as listing:
        for number, line in enumerate(listing):
            if number == LINK_WORDS_LIMIT:
                raise RuntimeError("more than %d link words, beyond what the checker can hold unless the case "
                                   "streams them" % LINK_WORDS_LIMIT)
            generation, position, when, word = line.split()
            words.append((int(generation), int(position), int(when), int(word, 16)))
    return words


# The status byte reports the transaction before it as a whole
# (Interface, section 4.1), so it goes to every word of a burst, which
# shares the burst's key edge. A burst with an error is then not used,
# since the byte does not tell which of its words failed.
def host_accesses(events):
    accesses = []
    for when, words in events:
        if words[0] == "host" and words[1] in ("write", "read"):
            accesses.append({"time": when, "kind": words[1], "address": int(words[2], 16),
                             "data": int(words[3], 16), "key": int(words[5]),
                             "cut": "cut" in words})
        elif words[0] == "host" and words[1] == "status" and accesses:
            last = accesses[-1]
            for access in reversed(accesses):
                if access["kind"] != last["kind"] or access["key"] != last["key"]:
                    break
                access.setdefault("status", int(words[2], 16))
    return accesses


# ===============================================================
# Frame layer
# ===============================================================

def scrambler_masks():
    state = (1 << 23) - 1
    masks = []
    for _ in range(4 * 31):
        mask = 0
        for _ in range(40):
            bit = (state >> 22 ^ state >> 17) & 1
            state = ((state << 1) | bit) & ((1 << 23) - 1)
            mask = (mask << 1) | bit
        masks.append(mask)
    return masks


MASKS = scrambler_masks()


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = crc_table()


def crc_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        for byte in word.to_bytes(5, "big"):
            crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24 ^ byte) & 0xFF]
    return crc


def mask(quarter, word):
    return MASKS[quarter * 31 + word - 1]


# Quarters are cut from the receiver's word count, which starts at a
# sync word. A quarter's place in its frame comes from the descrambled
# FRAME word, and training quarters take theirs from their neighbours.
def split_quarters(words):
    quarters = []
    current = []
    for generation, position, when, word in words:
        if position % 32 == 0:
            current = []
        current.append((generation, position, when, word))
        if position % 32 == 31 and len(current) == 32:
            quarters.append(current)
    records = []
    for quarter in quarters:
        raw = [word for _, _, _, word in quarter]
        cut = 32
        while cut > 0 and raw[cut - 1] == 0:
            cut -= 1
        record = {"generation": quarter[0][0], "index": quarter[0][1] // 32, "time": quarter[0][2],
                  "raw": raw, "cut": cut, "training": all(word == TRAIN for word in raw[1:cut]),
                  "frame": None, "after_reset": False}
        if not record["training"]:
            for candidate in range(4):
                plain = raw[1] ^ mask(candidate, 1)
                if plain >> 38 == candidate and plain & 0xFF == 0:
                    record["quarter"] = candidate
                    record["frame"] = plain >> 8 & ((1 << 30) - 1)
                    record["plain"] = [raw[0]] + [raw[n] ^ mask(candidate, n) for n in range(1, 32)]
                    break
        records.append(record)
    return records


def number_quarters(records, verdict):
    offsets = {}
    for record in records:
        if record["frame"] is not None:
            offset = 4 * record["frame"] + record["quarter"] - record["index"]
            offsets.setdefault(record["generation"], set()).add(offset)
    consistent = all(len(values) == 1 for values in offsets.values())
    verdict.check("frame numbering", consistent and bool(offsets),
                  "" if consistent else "numbering jumps: %s" % offsets)
    numbered = []
    for record in records:
        values = offsets.get(record["generation"])
        if not values:
            continue
        serial = record["index"] + min(values)
        record["frame"], record["quarter"] = divmod(serial, 4)
        if record["training"]:
            record["plain"] = list(record["raw"])
        elif "plain" not in record:
            record["plain"] = [record["raw"][0]] + [record["raw"][n] ^ mask(record["quarter"], n)
                                                    for n in range(1, 32)]
        numbered.append(record)
    return numbered


def check_frame_layer(records, verdict):
    sync_errors = [r for r in records if r["raw"][0] != SYNC]
    verdict.check("sync words", not sync_errors,
                  "%d quarters without sync, first at frame %s" % (len(sync_errors), sync_errors[0]["frame"])
                  if sync_errors else "%d quarters" % len(records))

    # The first CRC after a link reset covers the training words before
    # it, so that quarter must follow a whole training quarter.
    crc_errors = []
    unchecked = []
    restarts = 0
    carry = None
    previous = None
    for record in records:
        adjacent = previous is not None and previous["generation"] == record["generation"] \
            and previous["index"] + 1 == record["index"]
        if not adjacent:
            carry = None
        if not record["training"] and record["cut"] > 7:
            if carry is not None:
                expected = crc_words(carry + record["plain"][1:7])
                if record["plain"][7] != expected:
                    crc_errors.append((record["frame"], record["quarter"], record["plain"][7], expected))
                restarts += record["after_reset"]
            elif record["after_reset"]:
                unchecked.append(record["frame"])
        carry = record["plain"][8:32] if record["cut"] == 32 else None
        previous = record
    detail = "%d after link resets" % restarts
    if unchecked:
        detail = "first CRC after a link reset not checked in frames %s" % unchecked
    if crc_errors:
        detail = "%d wrong, first frame %d quarter %d sent %010x expected %08x" % ((len(crc_errors),) + crc_errors[0])
    verdict.check("crc", not crc_errors and not unchecked, detail)

    frames = {}
    for record in records:
        frames.setdefault(record["frame"], {})[record["quarter"]] = record
    header_errors = []
    for number, quarters in frames.items():
        for word in range(2, 7):
            values = {q["plain"][word] for q in quarters.values() if not q["training"] and word < q["cut"]}
            if len(values) > 1:
                header_errors.append((number, word))
    verdict.check("header words", not header_errors,
                  "words 2 to 6 differ within frame %d word %d" % header_errors[0] if header_errors else "")
    return frames


# Every record must sit on the time grid of the first one, so the frame
# number counts on through training and across every loss of lock.
def check_frame_timing(records, verdict):
    zeros = {}
    for record in records:
        zero = record["time"] - record["frame"] * FRAME_PS - record["quarter"] * QUARTER_PS
        zeros.setdefault(zero, record)
    first = records[0]
    zero = first["time"] - first["frame"] * FRAME_PS - first["quarter"] * QUARTER_PS
    moved = [(r["generation"], r["frame"], t - zero) for t, r in zeros.items() if t != zero]
    verdict.check("frame timing", not moved,
                  "frame times moved (generation, frame, ps): %s" % moved[:3] if moved else
                  "%d receiver locks on one grid" % len({r["generation"] for r in records}))
    return zero


# Bus accesses of the monitor log, each with the time of its lookup and
# the domains that were closed to it
def bus_rows(events):
    rows = []
    for when, words in events:
        if words[0] == "bus" and len(words) >= 9:
            rows.append({"address": int(words[1], 16), "write": words[2] == "w", "lookup": int(words[4]),
                         "closed": words[6], "error": int(words[8]), "time": when})
    return rows


# The monitor row of a host access is the first lookup of its address
# from its key edge on, within the 40 clocks that a bus access may take.
def bus_row_of(rows, access):
    for row in rows:
        if row["address"] == access["address"] and row["write"] == (access["kind"] == "write") \
                and access["key"] <= row["lookup"] <= access["key"] + 64 * CORE_PS:
            return row
    return None


def timebase_of(zero, when):
    return (when - zero + TIMEBASE_LEAD_PS) // CORE_PS


# Training frames that the run must show, by frame and quarter. A core
# reset releases the link 64 clocks after the time base starts, which
# is a link reset whose zeros end at word 65. After a link reset the
# rest of the frame from the first word after the zeros is training, and
# 16 whole frames follow, or the 16 frames alone after a release onto
# word 0. A training request makes 16 frames from the first frame
# boundary after the strobe reaches the framer, two clocks after the
# lookup of its write, and a later request restarts the count.
def training_quarters(ends, trains):
    expected = {}
    for frame, index in ends:
        last = frame + TRAINING_FRAMES - (1 if index == 0 else 0)
        for quarter in range(4):
            if 32 * quarter >= index:
                expected[(frame, quarter)] = True
        for number in range(frame + 1, last + 1):
            for quarter in range(4):
                expected[(number, quarter)] = True
    for clock in trains:
        first = -(-(clock + TRAIN_STROBE) // 128)
        for number in range(first, first + TRAINING_FRAMES):
            for quarter in range(4):
                expected[(number, quarter)] = True
    return expected


# A link reset puts zeros on the lanes, so the receiver loses the sync
# word and must lock again on the training that follows. The receiver
# reads on across the zeros and logs their number, which must be
# exactly LINK_ZEROS, and the first of them must be the word that
# link_word takes one clock after the reset rises (Interface, section
# 3.7), that is FRAMER_DELAY - 1 words after the word of the time-base
# clock in which the monitor sees the link domain go into reset. The next
# lock must begin during the training and carry on, unbroken, into the
# first frame after it, and every received quarter must be training
# exactly where the resets and training requests put it.
def check_link_losses(words, records, accesses, events, zero, link_resets_drop, verdict):
    by_generation = {}
    for generation, _, when, word in words:
        by_generation.setdefault(generation, []).append((when, word))
    order = sorted(by_generation, key=lambda g: by_generation[g][0][0])
    missing = {}
    unlocks = []
    zero_runs = {}
    for when, text in events:
        if text[:3] == ["rx", "sync", "missing"]:
            missing[int(text[3])] = int(text[4], 16)
        elif text[:2] == ["rx", "unlocked"]:
            unlocks.append(when)
        elif text[:2] == ["rx", "zeros"]:
            zero_runs[int(text[2])] = int(text[3])
    edges = [when for when, text in events if text[:3] == ["reset", "link", "on"]]
    resets = [a["key"] for a in accesses if a["kind"] == "write" and a["address"] == RESET
              and a["data"] >> 2 & 1 and not a["cut"] and not a.get("status", 0) & 1]
    rows = bus_rows(events)
    trains = []
    for access in accesses:
        if access["kind"] != "write" or access["address"] != LINK_CTRL or not access["data"] & 1 or access["cut"]:
            continue
        row = bus_row_of(rows, access)
        if row is not None and not row["error"]:
            trains.append(timebase_of(zero, row["lookup"]))
        elif row is None and not access.get("status", 0) & 3:
            trains.append(None)

    problems = []
    notes = []
    start = by_generation[order[0]][0][0] if order else 0
    if None in trains:
        problems.append("training request without a monitor lookup, its frame is not known")
        trains = [clock for clock in trains if clock is not None]

    matched = set()
    ends = [(0, LINK_HOLD + 1)]
    losses = []
    for position, generation in enumerate(order):
        listing = by_generation[generation]
        end = len(listing)
        while end > 0 and listing[end - 1][1] == 0:
            end -= 1
        last = position == len(order) - 1
        if end < len(listing):
            begin = listing[end][0]
        elif listing[-1][0] + WORD_PS in missing:
            begin = listing[-1][0] + WORD_PS
            if missing[begin] != 0:
                problems.append("sync lost at %d ps on word %010x, not zeros" % (begin, missing[begin]))
                continue
        elif last:
            continue
        else:
            problems.append("lock lost after %d ps without a missing sync word" % listing[-1][0])
            continue

        causes = [t for t in resets if t <= begin <= t + LINK_REACTION * CORE_PS]
        if not causes:
            problems.append("link words zero from %d ps outside a link reset" % begin)
            continue
        matched.add(causes[-1])
        if not link_resets_drop:
            continue

        # exact count and position of the zero words
        count = zero_runs.get(begin)
        if count is None:
            problems.append("no count of the zero words from %d ps" % begin)
            continue
        if count != LINK_ZEROS:
            problems.append("%d zero words from %d ps, %d expected" % (count, begin, LINK_ZEROS))
        edge = [e for e in edges if causes[-1] <= e <= begin]
        if not edge:
            problems.append("no monitor edge of the link reset written at %d ps" % causes[-1])
        elif begin != zero + WORD_PS * (timebase_of(zero, edge[0]) + 1 - FRAMER_DELAY):
            problems.append("zero words start %d words after the link reset edge, %d expected"
                            % ((begin - zero) // WORD_PS - timebase_of(zero, edge[0]), 1 - FRAMER_DELAY))
        serial = (begin - zero) // WORD_PS + LINK_ZEROS
        ends.append(divmod(serial, 128))
        losses.append((position, generation, begin, causes[-1], serial // 128))

    # training, by quarter, of every received record
    expected = training_quarters(ends, trains) if link_resets_drop else {}
    wrong = []
    for record in records:
        if record["cut"] < 2:
            continue
        want = expected.get((record["frame"], record["quarter"]), False)
        if link_resets_drop and record["training"] != want:
            wrong.append((record["frame"], record["quarter"], record["training"]))
    if wrong:
        problems.append("%d quarters with training where none is due or the other way round, first frame %d "
                        "quarter %d training %s" % ((len(wrong),) + wrong[0]))

    # the lock after each link reset
    for position, generation, begin, cause, frame in losses:
        if position == len(order) - 1:
            problems.append("link not back after the reset at %d ps" % cause)
            continue
        following = [r for r in records if r["generation"] == order[position + 1]]
        normal = [r for r in following if not r["training"]]
        if not normal:
            problems.append("no frame after the training of the reset at %d ps" % cause)
            continue
        first = normal[0]
        due = frame + 1
        while any(expected.get((due, quarter)) for quarter in range(4)):
            due += 1
        before = [r for r in following if r["index"] < first["index"]]
        if (first["frame"], first["quarter"]) != (due, 0):
            problems.append("first frame after the reset at %d ps is %d quarter %d, expected quarter 0 of %d"
                            % (cause, first["frame"], first["quarter"], due))
        if not before or any(not r["training"] or r["cut"] < 32 for r in before):
            problems.append("no training received before frame %d" % first["frame"])
        first["after_reset"] = True
        notes.append("reset %d: %d zero words from %d ps, locked again in frame %s, first frame %d" % (
            cause, zero_runs.get(begin, 0), begin, before[0]["frame"] if before else None, first["frame"]))

    unmatched = [t for t in resets if t not in matched]
    if link_resets_drop and unmatched:
        problems.append("link words not stopped by the link reset at %d ps" % unmatched[0])
    late = [when for when in unlocks if when > start and not any(
        t <= when <= t + (LINK_REACTION + LINK_HOLD + FRAMER_DELAY + 128 * (TRAINING_FRAMES + 2)) * CORE_PS
        for t in resets)]
    if late:
        problems.append("receiver lost lock at %d ps outside a link reset" % late[0])
    if not link_resets_drop and resets:
        notes.append("%d link resets, lanes kept running" % len(resets))
    if trains:
        notes.append("%d training requests" % len(trains))
    verdict.check("link resets", not problems,
                  "; ".join(problems[:3]) if problems else "; ".join(notes) or "none in the run")


def headers(frames):
    result = {}
    for number, quarters in sorted(frames.items()):
        if 0 not in quarters or quarters[0]["training"] or quarters[0]["cut"] < 7:
            continue
        plain = quarters[0]["plain"]
        result[number] = {
            "port_b": bool(plain[2] >> 39 & 1),
            "port_a": bool(plain[2] >> 38 & 1),
            "capture": bool(plain[2] >> 37 & 1),
            "misses": plain[2] & 0xFFFFFFFF,
            "ccount": [(plain[3 + c // 8] >> (4 * (c % 8))) & 15 for c in range(CHANNELS)],
            "tcount": [(plain[6] >> (4 * t)) & 15 for t in range(6)],
        }
    return result


# ===============================================================
# Scenario from the run
# ===============================================================

class Run:
    def __init__(self, case, out, events, frames, header):
        self.case = case
        self.out = out
        self.events = events
        self.frames = frames
        self.header = header
        self.first = min(header)
        self.last = max(number for number, quarters in frames.items() if len(quarters) == 4)
        self.zero = self.frame_zero()
        self.accesses = host_accesses(events)

    def frame_zero(self):
        for number, quarters in sorted(self.frames.items()):
            for quarter, record in quarters.items():
                return record["time"] - number * FRAME_PS - quarter * QUARTER_PS
        return 0

    def clock_at(self, when):
        return (when - self.zero) // CORE_PS

    def timebase_clock(self, when):
        return (when - self.zero + TIMEBASE_LEAD_PS) // CORE_PS

    def samples(self, port):
        for when, words in self.events:
            if words[:3] == ["adc", port, "samples"]:
                path = Path(words[4])
                values = []
                for line in path.read_text().splitlines():
                    line = line.split("//")[0].strip()
                    if line:
                        value = int(line, 16)
                        values.append(((value & 0xFFF) ^ 0x800) - 0x800)
                return np.array(values, dtype=np.int64)
        raise RuntimeError("no samples loaded for port %s" % port)

    def phase_events(self, port):
        return [(when, int(words[3])) for when, words in self.events
                if words[:3] == ["adc", port, "phase"]]


def tuner_applies(run, verdict):
    pending = {t: [] for t in range(6)}
    shadow = {t: 0 for t in range(6)}
    commits = []
    for access in run.accesses:
        if access["kind"] != "write" or access["cut"]:
            continue
        address = access["address"]
        if TUNER_BASE <= address < TUNER_BASE + 0x60 and address % 16 == 0:
            shadow[(address - TUNER_BASE) // 16] = access["data"]
        if address == TUNER_COMMIT and not access.get("status", 0) & 1:
            commits.append((access["time"], {t: shadow[t] for t in range(6) if access["data"] >> t & 1}))

    applies = []
    problems = []
    previous = run.header[run.first]["tcount"]
    seen = run.first
    for number in sorted(run.header):
        counts = run.header[number]["tcount"]
        for t in range(6):
            steps = (counts[t] - previous[t]) % 16
            if steps and number > seen + 1:
                problems.append("tuner %d count moved in frames %d to %d, which carry no header" % (t, seen + 1, number))
            for _ in range(steps):
                while commits and not pending[t] and commits[0][0] < run.zero + (number + 1) * FRAME_PS:
                    _, entries = commits.pop(0)
                    for tuner, word in entries.items():
                        pending[tuner].append(word)
                if not pending[t]:
                    problems.append("tuner %d count moved in frame %d without a commit" % (t, number))
                    continue
                applies.append((t, number, pending[t].pop(0)))
        previous = counts
        seen = number
    verdict.check("tuner applies", not problems, "; ".join(problems[:3]) or "%d applies" % len(applies))
    return applies


# The refusals of a CHAN_COMMIT write follow the rule of the Interface,
# section 5.4. Every channel is refused while the engines are closed to
# commits (the monitor's engine bit at the lookup), and otherwise a
# channel is refused exactly when its last accepted commit or reload is
# still pending. Pending starts at the acceptance, or for a reload at
# the engine release, and ends when the engine has taken the entry. That
# is after group G starts, G being the group at which the entry applies,
# and before frame G + 3 carries the group's outputs, so a lookup before
# clock 128 G finds the channel pending and one from clock 128 (G + 3)
# on finds it free. In the first two clocks after the release a reload
# may not have marked the channel yet (section 5.8). A lookup that falls
# between the bounds decides nothing, and a refused mask of several
# channels must then be decided by the others.
RELEASE_SLACK = 2
ACK_FRAMES = 3


def pending_state(earlier, lookup):
    if earlier is None:
        return "free"
    if earlier["group"] is None:
        return "later"
    if earlier["kind"] == "reload" and lookup <= earlier["clock"] + RELEASE_SLACK:
        return "unknown"
    if lookup < 128 * earlier["group"]:
        return "pending"
    if lookup >= 128 * (earlier["group"] + ACK_FRAMES):
        return "free"
    return "unknown"


# An engine reset owes every channel one reload of its last committed
# entry, or of the disabled reset entry if it was never committed, each
# at its own group. A commit still outstanding at the reset travels as
# that reload, so the two give one count step. Whether it was
# outstanding is known only from the steps: the reload is kept owed
# after the commit's step and is dropped as merged if no further step
# needs it before the channel's next commit or reset. A commit accepted
# after the reset was written always follows the reload, even when its
# group starts later than the commit (Interface, section 5.8). A reset
# write that joins a held one owes nothing of its own. Every accepted
# commit and every reload must have stepped its count by the end of the
# run. A step that falls in frames without a header (training) is kept
# with the span of groups it can belong to, for the word comparison to
# place it.
def channel_applies(run, verdict):
    shadow_ftw = [0] * CHANNELS
    shadow_config = [0] * CHANNELS
    owners = engine_resets(run)
    releases = engine_releases(run)
    rows = bus_rows(run.events)
    problems = []
    events = []
    for access in run.accesses:
        if access["kind"] != "write" or access["cut"]:
            continue
        address = access["address"]
        if CHANNEL_BASE <= address < CHANNEL_BASE + 0x180:
            channel, offset = divmod(address - CHANNEL_BASE, 16)
            if offset == 0:
                shadow_ftw[channel] = access["data"]
            elif offset == 1:
                shadow_config[channel] = access["data"]
        if address == CHANNEL_COMMIT and access["data"] & 0xFFFFFF:
            row = bus_row_of(rows, access)
            entries = {c: {"ftw": shadow_ftw[c], "config": shadow_config[c]}
                       for c in range(CHANNELS) if access["data"] >> c & 1}
            events.append((access["time"], "commit", {
                "entries": entries, "status": access.get("status"), "row": row, "key": access["key"],
                "lookup": run.timebase_clock(row["lookup"] if row else access["key"])}))
        if address == RESET and access["data"] >> 1 & 1 and access["key"] in owners:
            events.append((access["key"], "reset", owners[access["key"]]))

    def group_time(group):
        return run.zero + group * FRAME_PS

    applies = []
    reloads = []
    unplaced = []
    previous = run.header[run.first]["ccount"]
    seen = run.first
    pending = {c: [] for c in range(CHANNELS)}
    committed = {c: {"ftw": 0, "config": 0} for c in range(CHANNELS)}
    owed = {c: None for c in range(CHANNELS)}
    waiting = {c: [] for c in range(CHANNELS)}
    history = {c: [] for c in range(CHANNELS)}
    decided = {"refused": 0, "accepted": 0}

    def judge(item, watch):
        c, mode = watch["channel"], watch["mode"]
        state = pending_state(item, watch["lookup"])
        where = "channel %d commit at %d ps" % (c, watch["time"])
        if mode == "accepted" and state == "pending":
            problems.append("%s accepted while its last commit or reload was pending" % where)
        elif mode == "refused" and state == "free":
            problems.append("%s refused although the channel was free" % where)
        elif mode == "decide":
            commit = watch["commit"]
            mask = commit["mask"]
            mask["open"] -= 1
            if state == "free":
                commit["decided"] = True
                committed[c] = commit["entry"]
                history[c].append(commit)
                decided["accepted"] += 1
            else:
                if commit in pending[c]:
                    pending[c].remove(commit)
                decided["refused"] += 1
                mask["refused"] += 1
                if state != "pending":
                    problems.append("%s of a refused mask not decided by the pending rule" % where)
            if mask["open"] == 0 and mask["refused"] == 0:
                problems.append("commit at %d ps refused, but the pending rule refuses none of its channels"
                                % watch["time"])

    def placed(item, group):
        item["group"] = group
        for watch in item.pop("watchers", []):
            judge(item, watch)

    def watch(c, earlier, mode, lookup, when, commit=None):
        entry = {"channel": c, "mode": mode, "lookup": lookup, "time": when, "commit": commit}
        if earlier is not None and earlier["group"] is None:
            earlier.setdefault("watchers", []).append(entry)
            return "later"
        judge(earlier, entry)
        return pending_state(earlier, lookup)

    def take_commit(when, detail):
        lookup = detail["lookup"]
        status = detail["status"]
        closed = detail["row"] is not None and detail["row"]["closed"][-1] == "1"
        refused = status is not None and bool(status & 1)
        channels = sorted(detail["entries"])
        if closed:
            if not refused and status is not None:
                problems.append("commit at %d ps accepted while the engines were closed" % when)
            decided["refused"] += len(channels)
            return
        states = {}
        for c in channels:
            earlier = history[c][-1] if history[c] else None
            item = {"kind": "commit", "time": when, "clock": lookup, "group": None,
                    "entry": detail["entries"][c], "decided": True}
            if not refused:
                watch(c, earlier, "accepted", lookup, when)
                pending[c].append(item)
                history[c].append(item)
                committed[c] = item["entry"]
                decided["accepted"] += 1
            elif len(channels) == 1:
                watch(c, earlier, "refused", lookup, when)
                decided["refused"] += 1
            else:
                item["decided"] = False
                states[c] = (earlier, item)
        if refused and len(channels) > 1:
            if detail["row"] is None:
                problems.append("commit at %d ps refused in part with no monitor lookup" % when)
                return
            mask = {"open": len(states), "refused": 0}
            for c, (earlier, item) in states.items():
                item["mask"] = mask
                pending[c].append(item)
                state = watch(c, earlier, "decide", lookup, when, item)
                if state == "unknown":
                    problems.append("channel %d commit at %d ps: pending state not known at the lookup" % (c, when))

    def settle(c, merged_frame):
        record = [c, owed[c]["reset"], merged_frame]
        reloads.append(record)
        placed(owed[c]["item"], merged_frame - 3)
        owed[c]["record"] = record
        drop(c)

    def drop(c):
        owed[c] = waiting[c].pop(0) if waiting[c] else None

    for number in sorted(run.header):
        counts = run.header[number]["ccount"]
        group = number - 3
        limit = run.zero + (number - 2) * FRAME_PS
        while events and events[0][0] < limit:
            when, kind, detail = events.pop(0)
            if kind == "commit":
                take_commit(when, detail)
                continue
            edge = when if detail is None else detail
            release = releases.get(detail)
            for c in range(CHANNELS):
                # The engine reset waits for every open transfer, so each
                # reset owes its own reload. A reload still owed queues the
                # new one behind it, and one that may have been merged into
                # a commit is taken as merged. The reloads are due from the
                # reset's edge, which the drain can hold back for several
                # frames after the write.
                item = {"kind": "reload", "time": release, "group": None,
                        "clock": run.timebase_clock(release) if release is not None else None}
                if release is not None:
                    history[c].append(item)
                debt = {"reset": when, "edge": edge, "entry": committed[c], "carried": None, "item": item}
                if owed[c] is not None and owed[c]["carried"] is None and not waiting[c] and \
                        when - owed[c]["edge"] > RELOAD_FRAMES * FRAME_PS:
                    problems.append("channel %d reload after the reset at %d ps not counted"
                                    % (c, owed[c]["reset"]))
                    drop(c)
                if owed[c] is not None and owed[c]["carried"] is not None and not waiting[c]:
                    settle(c, owed[c]["carried"])
                if owed[c] is None:
                    owed[c] = debt
                else:
                    waiting[c].append(debt)
        for c in range(CHANNELS):
            steps = (counts[c] - previous[c]) % 16
            headerless = number > seen + 1 and steps > 0
            if headerless and steps > 1:
                problems.append("channel %d count moved by %d in frames %d to %d, which carry no header"
                                % (c, steps, seen + 1, number))
            for _ in range(steps):
                before = len(applies)
                debt = owed[c]
                head = pending[c][0] if pending[c] else None
                if head is not None and not head["decided"]:
                    problems.append("channel %d count moved in frame %d before its commit was decided"
                                    % (c, number))
                    pending[c].pop(0)
                    continue
                if debt is not None and head is not None and head["time"] < debt["reset"]:
                    # the outstanding commit, applied before the reset or carried by the reload
                    pending[c].pop(0)
                    applies.append([c, group, head["entry"]])
                    placed(head, group)
                    if group_time(group) > debt["reset"]:
                        debt["carried"] = number
                elif debt is not None and (head is None or debt["carried"] is None or
                                           group_time(group) < head["time"]):
                    applies.append([c, group, debt["entry"]])
                    settle(c, number)
                else:
                    if debt is not None:
                        settle(c, debt["carried"])
                    if head is None:
                        problems.append("channel %d count moved in frame %d without a commit or engine reset"
                                        % (c, number))
                        continue
                    pending[c].pop(0)
                    applies.append([c, group, head["entry"]])
                    placed(head, group)
                if headerless and len(applies) > before:
                    unplaced.append({"apply": applies[-1], "low": seen + 1 - 3, "high": group,
                                     "reload": reloads[-1] if reloads and reloads[-1][2] == number
                                     and reloads[-1][0] == c else None})
        previous = counts
        seen = number

    # A core reset clears every hand-off, so only the last stretch of a
    # run must have applied everything.
    cut = []
    for c in range(CHANNELS):
        while owed[c] is not None:
            debt = owed[c]
            if debt["carried"] is not None:
                settle(c, debt["carried"])
                continue
            if run.final:
                problems.append("channel %d not reloaded after the reset at %d ps by the end of the run"
                                % (c, debt["reset"]))
            cut.append(c)
            drop(c)

        # A reload that never came leaves the commit behind it unapplied
        for item in pending[c]:
            if run.final:
                problems.append("channel %d commit at %d ps not applied by the end of the run" % (c, item["time"]))
            cut.append(c)
        for item in history[c]:
            for watch_entry in item.get("watchers", []):
                problems.append("channel %d commit at %d ps never judged, the entry before it never applied"
                                % (c, watch_entry["time"]))
    detail = "%d applies, %d channel reloads, %d channel commits accepted and %d refused" % (
        len(applies), len(reloads), decided["accepted"], decided["refused"])
    if unplaced:
        detail += ", %d steps in frames without a header" % len(unplaced)
    if cut:
        detail += ", %d commits or reloads cut by the core reset" % len(cut)
    verdict.check("channel applies", not problems, "; ".join(problems[:3]) or detail)
    return applies, reloads, unplaced


# Port-up intervals from the header flags. A port is taken down at the
# fault or reset that preceded the flag, and back at the frame whose
# header first shows it up.
def port_intervals(run, port):
    key = "port_" + port
    intervals = []
    start = None
    for number in range(run.first, run.last + 1):
        flag = run.header.get(number, {}).get(key)
        if flag is None:
            continue
        if flag and start is None:
            start = number
        if not flag and start is not None:
            intervals.append((start, number))
            start = None
    if start is not None:
        intervals.append((start, run.last + 1))
    return intervals


def fault_times(run, port):
    times = []
    bit = 3 if port == "a" else 4
    for when, words in run.events:
        if words[:2] == ["adc", port] and words[2] in ("stop", "runt", "drop", "period", "drift", "phase"):
            times.append(when)
        if words[:2] == ["host", "write"] and int(words[2], 16) == RESET and int(words[3], 16) >> bit & 1:
            times.append(int(words[5]))
    return times


def entry_at(c_applies, channel, group):
    entry = None
    for c, start, candidate in c_applies:
        if c == channel and start <= group:
            entry = candidate
    return entry


# A port goes down in the clock after the newest sample of the last
# valid word of its channels before the header shows it down. Words from
# samples between a fault and its detection fall in the exempt window,
# so their flags are not used. When training hides the frame after that
# word, the last valid word is not known, and a port reset then takes
# the port down in the clock after the reset rises, which is the clock
# after the one in which the monitor sees the port's domain go into
# reset.
def down_clocks(run, port, intervals, c_applies):
    tuners = range(3) if port == "a" else range(3, 6)
    newest = {}
    for number in range(run.first, run.last + 1):
        for quarter, record in run.frames.get(number, {}).items():
            if record["training"]:
                continue
            for channel in range(record["cut"] - 8):
                entry = entry_at(c_applies, channel, number - 3)
                if entry is None or not entry["config"] >> 8 & 1 or (entry["config"] & 7) not in tuners:
                    continue
                if record["plain"][8 + channel] >> 1 & 1:
                    name = "abc"[(entry["config"] >> 4) & 3]
                    k = 16 * (number - 3) + (4 * quarter + 3 if name == "a" else 8 * (quarter // 2) + 7
                                             if name == "b" else 15)
                    newest[number] = max(newest.get(number, -1), k)
    downs = []
    faults = [run.clock_at(when) for when in fault_times(run, port)]
    resets = [run.timebase_clock(when) + 1 for when, words in run.events
              if words[:3] == ["reset", "port_" + port, "on"]]
    for first, last in intervals:
        if last > run.last:
            continue
        valid = [k for number, k in newest.items() if number <= last + 3 and 128 * first <= 8 * k]
        fault = [clock for clock in faults if 128 * first <= clock < 128 * last]
        reset = [clock for clock in resets if 128 * first <= clock <= 128 * last]
        shown = valid and all(any(not r["training"] for r in run.frames.get(number, {}).values())
                              for number in range(max(valid) // 16 + 4, last + 4))
        if reset and not shown:
            downs.append(reset[0])
        elif valid:
            downs.append(8 * max(valid) + 8)
        elif fault:
            downs.append(fault[0])
        else:
            downs.append(128 * last)
    return downs


# ===============================================================
# Model
# ===============================================================

def pairs_for(samples, clocks, segments):
    pairs = np.zeros((clocks, 2), dtype=np.int64)
    t = np.arange(clocks)
    for first, last, offset in segments:
        select = (t >= first) & (t < last)
        for member in range(2):
            index = 2 * t[select] + member + offset
            pairs[select, member] = np.where(index >= 0, samples[np.maximum(index, 0) % len(samples)], 0)
    return pairs


def received_channel(run, channel):
    rows = []
    for number in range(run.first, run.last + 1):
        for quarter, record in run.frames.get(number, {}).items():
            if not record["training"] and 8 + channel < record["cut"]:
                rows.append((number, quarter, record["plain"][8 + channel]))
    return rows


def split_word(word):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed(word >> 24 & 0xFFFF), signed(word >> 8 & 0xFFFF), word >> 2 & 63, word >> 1 & 1, word & 1


def class_quarter(k, name):
    offset = k % 16
    return offset // 4 if name == "a" else 2 * (offset // 8) if name == "b" else 0


# Finds the constant d with pair T holding x[2T + d] by running one
# channel of the port through the model for every candidate and
# matching its first valid received words exactly. The pairs before the
# interval are those of the earlier intervals, because the channel's
# gain code carries their history. A quiet input gives zero words for
# every candidate, so the words matched start two before the first one
# that carries a signal, and a channel that carries none is not used.
# Words after a step that training hides are left out until the step
# has been placed.
def search_offset(bwmodel, run, port, samples, candidates, window, up, tuner_apply_list, channel_apply_list,
                  earlier=None):
    tuners = range(3) if port == "a" else range(3, 6)
    choices = []
    for c, group, entry in channel_apply_list:
        config = entry["config"]
        if config >> 8 & 1 and config & 7 in tuners and group * 16 < window[1] // 8:
            choices.append((c, group, entry))
    received_by_channel = {}
    for c, group, entry in choices:
        unknown = min([item["low"] for item in getattr(run, "unplaced", ()) if item["apply"][0] == c] or [1 << 30])
        received = [(n, q, w) for n, q, w in received_channel(run, c)
                    if w >> 1 & 1 and window[0] <= 128 * (n - 3) < window[1] and n - 3 < unknown]
        signal = [position for position, (_, _, w) in enumerate(received) if split_word(w)[:2] != (0, 0)]
        if signal:
            received = received[max(signal[0] - 2, 0):]
        if len(received) >= 4 and signal:
            received_by_channel[c] = received[:6]
    if not received_by_channel:
        return None, "no valid words with a signal on port %s to match" % port
    # Only the channel's applies up to its last matched word are run, and
    # a channel retuned to the other port's tuners meanwhile is skipped.
    usable = {}
    for c, received in received_by_channel.items():
        last_frame = max(n for n, _, _ in received)
        applies = [(g, e) for d, g, e in channel_apply_list if d == c and g <= last_frame - 3]
        if applies and all(e["config"] & 7 in tuners for _, e in applies):
            usable[c] = (received, last_frame, applies)
    if not usable:
        return None, "no channel of port %s stays on its tuners" % port
    channel = min(usable, key=lambda c: usable[c][0][0][0])
    received, last_frame, applies = usable[channel]
    clocks = 128 * (last_frame - 2)
    used = sorted({e["config"] & 7 for _, e in applies})

    for offset in candidates:
        pairs = pairs_for(samples, clocks, [(0, clocks, offset)])
        if earlier is not None:
            start = min(window[0], clocks)
            pairs[:start] = earlier[:start]
        outputs = {}
        for tuner in used:
            words = [(128 * f, w) for t, f, w in tuner_apply_list if t == tuner] or [(0, 0)]
            outputs[tuner] = bwmodel.tuner.tuner(pairs, words, up=up[:clocks])
        rows = bwmodel.engine.channel(outputs, applies)
        expected = {}
        for position, k in enumerate(rows["k"]):
            key = (k // 16 + 3, class_quarter(k, rows["class"][position]))
            expected[key] = bwmodel.frame.channel_word(rows["i"][position], rows["q"][position],
                                                      rows["gain"][position], rows["valid"][position],
                                                      rows["up"][position])
        if all(expected.get((n, q)) == w for n, q, w in received):
            return offset, "channel %d" % channel
    return None, "no offset in %d..%d matches channel %d" % (min(candidates), max(candidates), channel)


def compare_words(run, model_frames, exempt, zeros, verdict):
    mismatches = []
    dirty = []
    compared = 0
    exempted = 0
    lost = 0
    for number in range(run.first, run.last + 1):
        if number not in model_frames:
            continue
        expected_plain = model_frames[number]
        for quarter, record in run.frames.get(number, {}).items():
            if record["training"]:
                continue
            for channel in range(record["cut"] - 8):
                got = record["plain"][8 + channel]
                want = expected_plain[32 * quarter + 8 + channel]
                if any(first <= number < stop for first, stop in zeros.get(channel, ())):
                    want = 0
                    lost += 1
                i, q, gain, valid, up = split_word(got)
                if not valid and (i or q):
                    dirty.append((number, quarter, channel, got))
                if got == want:
                    compared += 1
                    continue
                if any(first <= number <= last for c, first, last in exempt if c == channel):
                    exempted += 1
                    continue
                mismatches.append((number, quarter, channel, got, want))
    verdict.check("not-valid words zero", not dirty,
                  "%d with I or Q set, first %s" % (len(dirty), dirty[0]) if dirty else "")
    detail = "%d words equal, %d of them lost to engine resets, %d exempt" % (compared, lost, exempted)
    if mismatches:
        number, quarter, channel, got, want = mismatches[0]
        detail = "%d differ, first frame %d quarter %d channel %d: got %s want %s" % (
            len(mismatches), number, quarter, channel, split_word(got), split_word(want))
    verdict.check("channel words", not mismatches and compared > 0, detail)
    return mismatches


# ===============================================================
# PORT_CTRL lane view
# ===============================================================

# The samples as the port sees them. The ADC driver can send the two
# bits of every lane the other way round and run a lane some bit times
# ahead, and PORT_CTRL swaps the bits back and takes a lane s bit times
# older (Interface, section 5.2). Bit time 2n is the rising DCO edge of
# sample n, which carries bit 2l + 1 of lane l unless swapped.
def lane_view(samples, driver_swap, leads, port_swap, slips):
    if not driver_swap and not port_swap and not any(leads) and not any(slips):
        return samples
    codes = samples & 0xFFF
    length = len(codes)
    index = np.arange(length)
    view = np.zeros(length, dtype=np.int64)
    for lane in range(6):
        for edge in (0, 1):
            bit_time = 2 * index + edge - slips[lane] + leads[lane]
            source = bit_time // 2
            first = (bit_time - 2 * source) == 0
            sent = np.where(first != driver_swap, 2 * lane + 1, 2 * lane)
            bit = (codes[source % length] >> sent) & 1
            taken = 2 * lane + 1 if (edge == 0) != port_swap else 2 * lane
            view |= bit << taken
    return ((view ^ 0x800) - 0x800).astype(np.int64)


def lane_settings(run, port, clock):
    swap = False
    leads = [0] * 6
    for when, words in run.events:
        if run.clock_at(when) >= clock:
            break
        if words[:3] == ["adc", port, "swap"]:
            swap = words[3] != "0"
        elif words[:3] == ["adc", port, "lead"]:
            leads[int(words[3])] = int(words[4])
    return swap, leads


# PORT_CTRL is taken when a start-up begins, so the value that counts is
# the last one written before the fault or reset that started it.
def port_control(run, port, clock):
    address = PORT_BASE[port]
    starts = [when for when in fault_times(run, port) if run.clock_at(when) < clock]
    value = 0
    for access in run.accesses:
        if access["kind"] == "write" and access["address"] == address and not access["cut"] \
                and starts and access["key"] < starts[-1]:
            value = access["data"]
    return bool(value & 1), [(value >> (2 + 2 * lane)) & 3 for lane in range(6)]


def pairs_for_segments(clocks, segments, arrays):
    pairs = np.zeros((clocks, 2), dtype=np.int64)
    for (first, last, offset), samples in zip(segments, arrays):
        pairs[first:last] = pairs_for(samples, clocks, [(first, last, offset)])[first:last]
    return pairs


def port_up_series(run, clocks, intervals, downs):
    up = np.zeros(clocks, dtype=bool)
    for first, last in intervals:
        up[128 * first:128 * last] = True
    for down in downs:
        later = [first for first, _ in intervals if 128 * first > down]
        if later and down < clocks:
            up[down:128 * later[0]] = False
    return up


# ===============================================================
# Steps in frames without a header
# ===============================================================

def expected_channel_words(bwmodel, rows):
    words = {}
    for position, k in enumerate(rows["k"]):
        key = (k // 16 + 3, class_quarter(k, rows["class"][position]))
        words[key] = bwmodel.frame.channel_word(rows["i"][position], rows["q"][position], rows["gain"][position],
                                                rows["valid"][position], rows["up"][position])
    return words


# A count step seen only in the first header after training took effect
# at one of the groups that the training frames hide. Each candidate is
# run through the model with the channel's loss windows, and the step is
# placed where the channel's words of the next PLACE_FRAMES received
# frames match. More than one fitting group is an error, so a step of a
# channel that sends no words there cannot be placed.
PLACE_FRAMES = 8


def place_steps(bwmodel, run, outputs, c_applies, unplaced):
    problems = []
    placed = 0
    for item in unplaced:
        outputs_before = {tuner: tuple(array[:16 * (item["high"] + 6 + PLACE_FRAMES)] for array in arrays)
                          for tuner, arrays in outputs.items()}
        apply = item["apply"]
        c = apply[0]
        received = [(n, q, w) for n, q, w in received_channel(run, c)
                    if item["high"] + 3 <= n < item["high"] + 3 + PLACE_FRAMES]
        predictions = []
        for group in range(item["low"], item["high"] + 1):
            apply[1] = group
            if item["reload"] is not None:
                item["reload"][2] = group + 3
            windows, _ = loss_windows(run)
            applies = [(g, e) for channel, g, e in c_applies if channel == c]
            rows = bwmodel.engine.channel(outputs_before, applies,
                                          [(first - 3, stop - 3) for first, stop in windows.get(c, ())])
            words = expected_channel_words(bwmodel, rows)
            for first, stop in windows.get(c, ()):
                for n, q, _ in received:
                    if first <= n < stop:
                        words[(n, q)] = 0
            if received and all(words.get((n, q), 0) == w for n, q, w in received):
                predictions.append((group, words))
        if not predictions:
            problems.append("channel %d step in frames %d to %d placed at no group" % (
                c, item["low"] + 3, item["high"] + 3))
            group = item["high"]
        else:
            group = predictions[0][0]
            if len(predictions) > 1:
                problems.append("channel %d step in frames %d to %d fits groups %s" % (
                    c, item["low"] + 3, item["high"] + 3, [g for g, _ in predictions]))
            placed += 1
        apply[1] = group
        if item["reload"] is not None:
            item["reload"][2] = group + 3
    return placed, problems


# Port-up intervals, their pin-to-time-base constants and the pairs of
# each port. A start that the header shows first after training can have
# come up in any of the training frames, and the start that fits the
# words is taken.
def port_segments(bwmodel_modules, run, t_applies, c_applies, verdict, clocks):
    scenario_ports = {}
    scenario_segments = {}
    offsets = {}
    exempt = []
    place_notes = []
    place_problems = []

    for port in "ab":
        samples = run.samples(port)
        intervals = port_intervals(run, port)
        if not intervals:
            place_problems.append("port %s never up on the link" % port)
            return None
        if intervals[0][0] <= run.first:
            intervals[0] = (max(run.first - 8, 0), intervals[0][1])
        downs = down_clocks(run, port, intervals, c_applies)
        up = port_up_series(run, clocks, intervals, downs)

        # Latency per port-up interval
        segments = []
        arrays = []
        lane_changes = [run.clock_at(when) for when, words in run.events
                        if words[:2] == ["adc", port] and words[2] in ("swap", "lead")]
        phase_log = run.phase_events(port)
        previous = None
        for number, (first, last) in enumerate(intervals):
            stop_clock = min(128 * last, clocks)
            settings = lane_settings(run, port, 128 * first) + port_control(run, port, 128 * first)
            down = min([d for d in downs if d >= 128 * first] + [stop_clock])
            if any(128 * first <= clock < down for clock in lane_changes):
                place_problems.append("port %s lanes changed by the ADC while up from frame %d" % (port, first))
            view = lane_view(samples, *settings)
            if previous is None:
                phase = phase_log[-1][1] if phase_log else 0
                for when, value in phase_log:
                    if run.clock_at(when) < 128 * first:
                        phase = value
                guess = (run.zero - phase) // SAMPLE_PS
                candidates = list(range(guess - SEARCH_BEFORE, guess + SEARCH_AFTER))

                # tried nearest first to the constant that the last stretch
                # predicts, or to the guess
                centre = guess
                if port in run.hints:
                    zero, offset = run.hints[port]
                    centre = offset + round((run.zero - zero) / SAMPLE_PS)
                candidates.sort(key=lambda value: abs(value - centre))
            else:
                candidates = sorted(range(previous - RESTART_SPAN, previous + RESTART_SPAN + 1),
                                    key=lambda value: abs(value - previous))
            starts = [first]
            if number > 0 and first - 1 not in run.header:
                shown = [n for n in run.header if n < first]
                starts = list(range(max(shown) + 1 if shown else first, first + 1))
            if len(starts) > 1:
                fits = []
                for start in starts:
                    trial = list(intervals)
                    trial[number] = (start, last)
                    trial_up = port_up_series(run, clocks, trial, downs)
                    found, note = search_offset(bwmodel_modules, run, port, view, candidates[:1],
                                                (128 * start, stop_clock), trial_up, t_applies, c_applies,
                                                pairs_for_segments(clocks, segments, arrays))
                    if found is not None:
                        fits.append(start)
                if len(fits) == 1:
                    first = fits[0]
                    intervals[number] = (first, last)
                    up = port_up_series(run, clocks, intervals, downs)
                    place_notes.append("port %s up at frame %d" % (port, first))
                else:
                    place_problems.append("port %s start in frames %d to %d fits %s"
                                          % (port, starts[0], starts[-1], fits))
            start_clock = 128 * first
            found, note = search_offset(bwmodel_modules, run, port, view, candidates,
                                        (start_clock, stop_clock), up, t_applies, c_applies,
                                        pairs_for_segments(clocks, segments, arrays) if segments else None)
            phase = None
            for when, value in phase_log:
                if run.clock_at(when) < start_clock:
                    phase = value
            segments.append((start_clock, stop_clock, found if found is not None else (previous or 0)))
            arrays.append(view)
            offsets.setdefault(port, []).append((first, phase, found, note))
            if found is not None:
                previous = found

        # Words computed from samples between a fault and its detection
        # are not compared, because the pins carried no valid samples.
        scenario_ports[port] = {"pairs": pairs_for_segments(clocks, segments, arrays), "up": up}
        scenario_segments[port] = [(first, last, d) for (first, last, d), (_, _, found, _)
                                   in zip(segments, offsets[port]) if found is not None]
        on_port = {c for c, _, entry in c_applies if (entry["config"] & 7) in (range(3) if port == "a" else range(3, 6))}
        for down in downs:
            detected = [last for first, last in intervals if 128 * first <= down < 128 * last]
            if detected:
                for c in on_port:
                    exempt.append((c, down // 128 + 2, detected[0] + 3))

    return scenario_ports, scenario_segments, offsets, exempt, place_notes, place_problems


def check_channels(run, check, verdict):
    import bwmodel.engine
    import bwmodel.frame
    import bwmodel.system
    import bwmodel.tuner
    bwmodel_modules = sys.modules["bwmodel"]

    t_applies = tuner_applies(run, verdict)
    run.t_applies = t_applies
    c_applies, reloads, unplaced = channel_applies(run, verdict)
    run.c_applies = c_applies
    run.reloads = reloads
    run.unplaced = unplaced
    clocks = 128 * (run.last + 2)

    # Steps in training frames are placed on the tuner outputs of a first
    # pass, which the placements do not change before those frames, and
    # the ports are then searched again with the steps in place.
    ports = port_segments(bwmodel_modules, run, t_applies, c_applies, verdict, clocks)
    placed = None
    if ports is not None and unplaced:
        scenario = {"frames": (run.first, run.last), "ports": ports[0], "tuners": t_applies, "channels": []}
        outputs = bwmodel_modules.system.simulate(scenario)["tuners"]
        placed = place_steps(bwmodel_modules, run, outputs, c_applies, unplaced)
        run.unplaced = []
        ports = port_segments(bwmodel_modules, run, t_applies, c_applies, verdict, clocks)
    if ports is None:
        verdict.check("ports up", False, "a port is never up on the link")
        return None
    scenario_ports, scenario_segments, offsets, exempt, place_notes, place_problems = ports
    run.ports = scenario_ports
    if placed is not None or place_notes or place_problems:
        count, problems = placed if placed is not None else (0, [])
        problems = place_problems + problems
        verdict.check("steps without header", not problems,
                      "; ".join(problems[:3]) or ", ".join(place_notes + ["%d count steps placed" % count]))

    for port, rows in offsets.items():
        text = ", ".join("F%d phase %s d %s" % (f, p, d) for f, p, d, _ in rows)
        missing = [row for row in rows if row[2] is None]
        verdict.check("latency port %s" % port, not missing,
                      text if not missing else "%s (%s)" % (text, missing[0][3]))

    scenario = {
        "frames": (run.first, run.last),
        "ports": scenario_ports,
        "tuners": t_applies,
        "channels": c_applies,
    }
    result = bwmodel_modules.system.simulate(scenario)
    model_frames = {number: bwmodel_modules.frame.descramble_frame(words, bwmodel_modules.frame.is_training(words))
                    for number, words in result["words"].items()}
    zeros, _ = loss_windows(run)
    run.zeros = zeros
    compare_words(run, model_frames, exempt, zeros, verdict)
    run.model = result
    run.segments = {port: [(first, last, d) for first, last, d in segments]
                    for port, segments in scenario_segments.items()}
    run.exempt = exempt
    check_misses(run, verdict)
    if check.get("engine_edges"):
        check_engine_edges(run, verdict)

    if "restart_latency" in check.get("checks", ()):
        port = check.get("restart_port", "a")
        check_restart_latency(offsets.get(port, []), restart_sectors(run, port), check, verdict)
    return result


# The locked sector less the saved one, from each PORT_PHASE read of
# the port, by the DCO phase set before it
def restart_sectors(run, port):
    phase = None
    sectors = {}
    for _, words in run.events:
        if words[:3] == ["adc", port, "phase"]:
            phase = int(words[3])
        elif words[:2] == ["host", "read"] and int(words[2], 16) == PORT_PHASE[port] and words[3] != "cut":
            value = int(words[3], 16)
            sectors.setdefault(phase, []).append(((value >> 4 & 7) - (value >> 8 & 7) + 3) % 6 - 3)
    return sectors


# Every restart must give the constant of the first start when the
# phase is the same (R1), a 0.2 ns phase step must not move it (S1),
# and over a phase sweep the latency may move by less than one core
# period. The sectors of the steps are reported with S1.
def check_restart_latency(rows, sectors, check, verdict):
    found = [(f, p, d) for f, p, d, _ in rows if d is not None]
    if len(found) < 2:
        verdict.check("restart latency", False, "fewer than two port starts measured")
        return
    by_phase = {}
    for number, phase, offset in found:
        by_phase.setdefault(phase, set()).add(offset)
    unequal = {phase: values for phase, values in by_phase.items() if len(values) > 1}
    verdict.check("restart latency R1", not unequal,
                  "different constants at one phase: %s" % unequal if unequal else
                  "%d starts, constants %s" % (len(found), sorted({d for _, _, d in found})))

    drift = check.get("drift", [])
    steps = [d for _, p, d in found if p in drift]
    if drift:
        offsets = ["%+d" % value for phase in drift for value in sorted(set(sectors.get(phase, [])))]
        verdict.check("restart latency S1", len(set(steps)) == 1,
                      "constants over the 0.2 ns steps from %.1f to %.1f ns: %s; locked sector less saved: %s"
                      % (drift[0] / 1000, drift[-1] / 1000, steps, " ".join(offsets) or "not read"))
    spans = [d * SAMPLE_PS + (p or 0) for _, p, d in found]
    verdict.check("latency over phase", max(spans) - min(spans) < CORE_PS,
                  "pin-to-T span %d ps" % (max(spans) - min(spans)))


# ===============================================================
# Deadline misses
# ===============================================================

# The engine resets of the run, each at the core edge that first saw
# the engine domain in reset. host_regs holds a RESET write with the
# engine bit until the drain and ORs a later write into the held one, so
# a reset belongs to the first write before its edge, and a write whose
# next edge is already owned has joined that reset. A write with no edge
# after it keeps a reset of its own, which is then owed and never seen.
def engine_resets(run):
    edges = sorted(when for when, words in run.events if words[:3] == ["reset", "engine", "on"])
    writes = sorted(a["key"] for a in run.accesses if a["kind"] == "write" and a["address"] == RESET
                    and a["data"] >> 1 & 1 and not a["cut"])
    owners = {}
    for write in writes:
        later = [edge for edge in edges if edge > write]
        if not later:
            owners[write] = None
        elif later[0] not in owners.values():
            owners[write] = later[0]
    return owners


# Release edge of each engine reset, by the edge at which it was seen
def engine_releases(run):
    offs = sorted(when for when, words in run.events if words[:3] == ["reset", "engine", "off"])
    result = {}
    for edge in sorted(when for when, words in run.events if words[:3] == ["reset", "engine", "on"]):
        later = [off for off in offs if off > edge]
        result[edge] = later[0] if later else None
    return result


# An engine reset taken at the core edge at which the time base becomes
# r loses the outputs of every enabled channel carried in the frames
# from the first frame that starts at or after that edge, frame
# ceil(r / 128), to the frame before the one that carries the channel's
# reload (Specification, section 12). The monitor logs the engine domain
# going into reset at the next edge, which the time base puts in clock
# r. Every word of the channel in those frames is zero, and each lost
# output is a deadline miss.
def loss_windows(run):
    owned = engine_resets(run)
    problems = []
    windows = {}
    for c, reset, reload in run.reloads:
        edge = owned.get(reset)
        if edge is None:
            problems.append("engine reset written at %d ps never seen" % reset)
            continue
        first = -(-run.timebase_clock(edge) // 128)
        windows.setdefault(c, []).append((first, reload))
    return windows, problems


# The model gives the lost outputs of every channel from its own loss
# windows, and the header of frame F counts those of the frames from the
# last link restart to F - 1 that were not sent as training.
def check_misses(run, verdict):
    import bwmodel.engine
    windows, problems = loss_windows(run)
    outputs = run.model["tuners"]
    missed = []
    for c, spans in windows.items():
        applies = [(group, entry) for channel, group, entry in run.c_applies if channel == c]
        rows = bwmodel.engine.channel(outputs, applies, [(first - 3, reload - 3) for first, reload in spans])
        missed.extend(k // 16 + 3 for k in rows["missed"])

    restarts = [0] + sorted(r["frame"] for quarters in run.frames.values() for r in quarters.values()
                            if r.get("after_reset"))
    training = {number for number, quarters in run.frames.items()
                if any(r["training"] for r in quarters.values())}
    wrong = []
    for number in sorted(run.header):
        since = max(start for start in restarts if start <= number)
        want = sum(1 for frame in missed if since <= frame < number and frame not in training)
        if run.header[number]["misses"] != want:
            wrong.append((number, run.header[number]["misses"], want))
    total = max(h["misses"] for h in run.header.values())
    detail = "%d headers, up to %d misses" % (len(run.header), total)
    edges = sorted({edge for edge in engine_resets(run).values() if edge is not None})
    if edges:
        detail += ", engine resets taken at clocks %s of their frames" % ", ".join(
            str(run.timebase_clock(edge) % 128) for edge in edges)
    if wrong:
        detail = "%d headers differ, first frame %d has %d, model %d" % ((len(wrong),) + wrong[0])
    if problems:
        detail = "; ".join(problems[:3])
    verdict.check("deadline misses", not problems and not wrong, detail)


# The engine resets of engine_reset_edges must be taken on consecutive
# core edges centred on a frame start, as ENGINE_EDGE_PS of the case
# generator places them.
def check_engine_edges(run, verdict):
    edges = sorted({edge for edge in engine_resets(run).values() if edge is not None})
    clocks = [(run.timebase_clock(edge) + 64) % 128 - 64 for edge in edges]
    half = len(clocks) // 2
    verdict.check("engine reset edges", len(clocks) % 2 == 1 and clocks == list(range(-half, half + 1)),
                  "taken at clocks %s from the frame start" % clocks)


# ===============================================================
# Link payload
# ===============================================================

def valid_counts(run, number):
    counts = [0] * CHANNELS
    for record in run.frames.get(number, {}).values():
        if record["training"]:
            continue
        for channel in range(record["cut"] - 8):
            counts[channel] += record["plain"][8 + channel] >> 1 & 1
    return counts


def gbps(bits, seconds):
    return float(Fraction(bits) / seconds) / 1e9


def mix_text(mix):
    return ", ".join("%d %s" % (mix[name], name.upper()) for name in sorted(mix))


# A frame is at full load when the channels hold the class mix of the
# case and each carries every output of its class (Specification,
# section 2). The payload is taken from the first such frame to the end
# of the run, so that any frame after it with an output missing or not
# valid brings the rate below the figure of the mix.
def check_payload(run, check, verdict):
    numbers = [n for n in range(run.first, run.last + 1) if len(run.frames.get(n, {})) == 4]
    counts = {n: valid_counts(run, n) for n in numbers}
    words = sum(sum(row) for row in counts.values())
    seconds = len(numbers) * FRAME_SECONDS
    if numbers:
        rate = gbps(words * PAYLOAD_BITS, seconds)
        verdict.note("link payload", "%.3f Gb/s over %d frames out of training, %.1f %% of the %.1f Gb/s lanes"
                     % (rate, len(numbers), 100e9 * rate / LINK_BPS, LINK_BPS / 1e9))
    wanted = check.get("payload")
    if not wanted:
        return

    mix = {name: count for name, count in wanted["mix"].items() if count}
    per_frame = {name: int(CLASS_RATE[name] * FRAME_SECONDS) for name in CLASS_RATE}
    full = []
    for number in numbers:
        loaded = {}
        complete = True
        for channel in range(CHANNELS):
            entry = entry_at(run.c_applies, channel, number - 3)
            if entry is None or not entry["config"] >> 8 & 1:
                continue
            name = "abc"[(entry["config"] >> 4) & 3]
            loaded[name] = loaded.get(name, 0) + 1
            complete = complete and counts[number][channel] == per_frame[name]
        if complete and loaded == mix:
            full.append(number)
    target = sum(count * CLASS_RATE[name] * PAYLOAD_BITS for name, count in mix.items())
    if not full:
        verdict.check("link payload", False, "no frame carries %s at full load" % mix_text(mix))
        return
    window = [n for n in numbers if n >= full[0]]
    bits = PAYLOAD_BITS * sum(sum(counts[n]) for n in window)
    rate = Fraction(bits) / (len(window) * FRAME_SECONDS)
    verdict.check("link payload", rate >= target and len(full) >= wanted["frames"],
                  "%.3f Gb/s from frame %d to %d, %d of %d frames at full load (%d needed), %.1f %% of the lanes; "
                  "specification %.3f Gb/s for %s"
                  % (float(rate) / 1e9, window[0], window[-1], len(full), len(window), wanted["frames"],
                     float(100 * rate / LINK_BPS), float(target) / 1e9, mix_text(mix)))


# ===============================================================
# Absolute latency
# ===============================================================

def lane_offset(events):
    for _, words in events:
        if words[:3] == ["rx", "lane", "0"] and len(words) >= 7 and words[5] == "edge":
            return (int(words[4]) - int(words[6])) % BIT_PS
    return None


def latency_labels(events):
    return [(when, " ".join(words[2:])) for when, words in events if words[:2] == ["mark", "latency"]]


# Each marked sample of a quiet input is followed through the model to
# the first output of every channel on its port that responds to it,
# which is the first one with I or Q set, since the input is zero for
# far longer than any impulse response. That output's word is found at
# the link pins, and the time of its first bit less the pin time of the
# newest sample of the output is the latency of the output, the figure
# of the specification. The time from the marked sample itself is kept
# with it.
def latency_measurements(run, labels):
    offset = lane_offset(run.events)
    rows = []
    problems = []
    if offset is None:
        return rows, ["no lane edge in the receiver log"]
    for when, words in run.events:
        if words[:2] not in (["adc", "a"], ["adc", "b"]) or words[2] != "mark":
            continue
        port = words[1]
        index, rise = int(words[3]), int(words[5])
        tuners = range(3) if port == "a" else range(3, 6)
        segment = [(first, last, d) for first, last, d in run.segments.get(port, [])
                   if first <= (index - d) // 2 < last]
        if not segment:
            continue
        _, _, d = segment[0]
        m = index - d
        label = [text for at, text in labels if at <= rise]
        for c in range(CHANNELS):
            entry = entry_at(run.c_applies, c, (m // 2) // 128)
            if entry is None or not entry["config"] >> 8 & 1 or (entry["config"] & 7) not in tuners:
                continue
            model = run.model["channels"][c]
            span = [n for n, k in enumerate(model["k"]) if 16 * k + 15 >= m and 16 * k < m + 4096]
            responding = [n for n in span if model["i"][n] or model["q"][n]]
            if not responding:
                continue
            first = responding[0]
            if not all(model["valid"][n] for n in span if n <= first):
                continue
            k = model["k"][first]
            name = model["class"][first]
            frame, quarter = k // 16 + 3, class_quarter(k, name)
            record = run.frames.get(frame, {}).get(quarter)
            if record is None or record["training"] or 8 + c >= record["cut"]:
                continue
            got = record["plain"][8 + c]
            want = channel_word_of(model, first)
            if got != want and any(channel == c and start <= frame <= stop for channel, start, stop in run.exempt):
                continue
            if any(first <= frame < stop for first, stop in run.zeros.get(c, ())):
                continue
            if got != want:
                problems.append("mark at %d ps, channel %d: first responding word of frame %d quarter %d "
                                "is %s, model %s" % (rise, c, frame, quarter, split_word(got), split_word(want)))
                continue
            link = record["time"] + WORD_PS * (8 + c) - offset
            newest = rise + SAMPLE_PS * (16 * k + 15 - m)
            rows.append({"label": label[-1] if label else "start", "port": port, "channel": c, "class": name,
                         "total": link - newest, "from_mark": link - rise, "rise": rise,
                         "frame": frame, "quarter": quarter})
    return rows, problems


def channel_word_of(model, n):
    return ((model["i"][n] & 0xFFFF) << 24 | (model["q"][n] & 0xFFFF) << 8 | (model["gain"][n] & 63) << 2
            | int(bool(model["valid"][n])) << 1 | int(bool(model["up"][n])))


def check_absolute_latency(rows, problems, check, verdict):
    wrong = []
    for row in rows:
        low = LATENCY_PS[row["class"]] + CORE_PS * row["channel"]
        if not low < row["total"] <= low + LATENCY_SPAN_PS:
            wrong.append((row, low))
    missing = []
    for label in check.get("latency_events", []):
        classes = {row["class"] for row in rows if row["label"] == label}
        if classes != {"a", "b", "c"}:
            missing.append("%s (classes %s)" % (label, "".join(sorted(classes)) or "none"))

    summary = []
    for label in dict.fromkeys(row["label"] for row in rows):
        parts = []
        for name in "abc":
            values = sorted({row["total"] - CORE_PS * row["channel"] for row in rows
                             if row["label"] == label and row["class"] == name})
            if values:
                parts.append("%s %s" % (name.upper(), "/".join("%.3f" % (v / 1000.0) for v in values)))
        summary.append("%s: %s" % (label, ", ".join(parts)))
    detail = "%d outputs; channel 0 figures in ns: %s" % (len(rows), "; ".join(summary))
    if missing:
        detail = "no measurement after %s" % ", ".join(missing)
    if problems:
        detail = "; ".join(problems[:2])
    if wrong:
        row, low = wrong[0]
        detail = ("%d of %d outside the specification, first after %s: port %s channel %d class %s, "
                  "%.3f ns from the newest sample (%.3f ns from the mark at %d ps), specification %.3f to %.3f ns"
                  % (len(wrong), len(rows), row["label"], row["port"], row["channel"], row["class"].upper(),
                     row["total"] / 1000.0, row["from_mark"] / 1000.0, row["rise"], low / 1000.0,
                     (low + LATENCY_SPAN_PS) / 1000.0))
    verdict.check("absolute latency", rows and not wrong and not missing and not problems, detail)


# ===============================================================
# Accesses next to a reset release
# ===============================================================

RESET_NAMES = ("engine", "link", "port_a", "port_b", "capture", "host")


# Every access and host edge is placed against the reset interval of its
# domain: -1 is the last clock in reset and 0 the first after the release.
def landings(events):
    intervals = {name: [] for name in RESET_NAMES}
    for when, words in events:
        if words[0] == "reset" and words[1] in intervals:
            if words[2] == "on":
                intervals[words[1]].append([when, None])
            elif intervals[words[1]] and intervals[words[1]][-1][1] is None:
                intervals[words[1]][-1][1] = when

    def place(name, when):
        for on, off in reversed(intervals[name]):
            if on <= when and off is not None:
                return (when - off) // CORE_PS
        return None

    found = []
    for when, words in events:
        if words[0] == "bus":
            address, lookup, error = words[1], int(words[4]), int(words[8])
            for name in RESET_NAMES[:5]:
                rel = place(name, lookup)
                if rel is not None and rel < 400:
                    found.append((name, address, rel, error))
        elif words[:2] == ["qspi", "edge"]:
            rel = place("host", when)
            if rel is not None:
                found.append(("host", "edge", rel, None))
    return found


def check_landings(events, check, verdict):
    found = landings(events)
    problems = []
    report = []
    for name, address, rel in check.get("landings", []):
        hits = sorted({r for n, a, r, _ in found if n == name and a == address})
        if rel is None:
            near = [r for r in hits if r >= 0]
            if not near:
                problems.append("no %s access after a %s reset" % (address, name))
            else:
                report.append("%s %s at +%d" % (name, address, near[0]))
        elif rel not in hits:
            problems.append("no %s access at clock %+d of a %s reset (%s)" % (address, rel, name, hits[:8]))
        else:
            report.append("%s %s at %+d" % (name, address, rel))
    probes = {tuple(pair) for pair in check.get("landing_probes", [])}
    for name, address, rel, error in found:
        if error is not None and (name, address) in probes and -3 <= rel <= 3 and bool(error) != (rel < 0):
            problems.append("%s access %s at clock %+d of a %s reset completed with error %d"
                            % (address, name, rel, name, error))

    # status of the accesses at a given clock, where a case fixes it
    for name, address, rel, want in check.get("landing_errors", []):
        errors = sorted({error for n, a, r, error in found if n == name and a == address and r == rel})
        if errors != [want]:
            problems.append("%s access at clock %+d of the %s resets completed with error %s, expected %d"
                            % (address, rel, name, ", ".join(map(str, errors)) or "none", want))
    verdict.check("reset releases", not problems, "; ".join(problems[:3]) or ", ".join(report))


# ===============================================================
# Capture and loop-back
# ===============================================================

# The read-back address is followed through the host accesses from the
# value it had at the trigger. CAP_READ_DATA returns the pair at the
# address and advances it by 2, alias i returns the pair at the address
# plus 2i and leaves it, and a read that completed with error status
# returns nothing. Every read is kept, because a word read too early and
# read again later must not hide behind the later read.
def capture_reads(accesses, address=0):
    reads = []
    paths = {"data": 0, "alias": 0}
    for access in accesses:
        if access["kind"] == "write" and access["address"] == CAP_READ_ADDR and not access["cut"]:
            address = access["data"] & 0xFFFFFE
            continue
        if access["kind"] != "read" or access.get("status", 0) & 1:
            continue
        if access["address"] == CAP_READ_DATA:
            where, path = address, "data"
            address += 2
        elif CAP_READ_ALIAS <= access["address"] < CAP_READ_ALIAS + 128:
            where, path = address + 2 * (access["address"] - CAP_READ_ALIAS), "alias"
        else:
            continue
        reads.append((where, access["data"] & 0xFFFF, access["time"]))
        reads.append((where + 1, access["data"] >> 16, access["time"]))
        paths[path] += 2
    return reads, paths


# TUNER_DELAY is the wideband_tuner parameter, which the top level keeps
# at its default unless it passes its own (Specification, section 8.5).
def tuner_delay():
    tuner = (ROOT / "rtl" / "wideband_tuner.v").read_text()
    top = (ROOT / "rtl" / "butwal_chan_top.v").read_text()
    found = re.search(r"parameter\s+TUNER_DELAY\s*=\s*(\d+)", tuner)
    given = re.search(r"wideband_tuner\s*#\s*\((.*?)\)\s*wideband_tuner\b", top, re.S)
    if given:
        found = re.search(r"\.TUNER_DELAY\s*\(\s*(\d+)\s*\)", given.group(1)) or found
    if not found:
        raise RuntimeError("TUNER_DELAY not found in rtl/wideband_tuner.v")
    return int(found.group(1))


# Capture writes of the testbench's capture monitor, each with the time
# base of the clock in which the capture unit takes it
def capture_rows(events):
    rows = []
    for when, words in events:
        if words[:2] == ["capture", "w"] and len(words) >= 6:
            rows.append({"address": int(words[2], 16), "data": int(words[3], 16), "clock": int(words[5]),
                         "time": when})
    return rows


# the first capture write of the access's address and data from its key edge
def capture_row_of(rows, access):
    for row in rows:
        if row["address"] == access["address"] and row["data"] == access["data"] \
                and access["key"] <= row["time"] <= access["key"] + 64 * CORE_PS:
            return row
    return None


# Each trigger starts a capture of its own, read back before the next.
# The tuners are taken in the clock in which the capture starts, clock
# 128 S of its start frame S, so a CAP_CTRL write after the trigger
# counts only if the capture unit took it before that clock. Such a
# write needs the capture monitor's log, and without it the segment
# has no tuners.
def capture_segments(run):
    triggers = [n for n, a in enumerate(run.accesses) if a["kind"] == "write" and a["address"] == CAP_COMMAND
                and a["data"] & 1 and not a["cut"]]
    rows = capture_rows(run.events)
    segments = []
    for position, index in enumerate(triggers):
        stop = triggers[position + 1] if position + 1 < len(triggers) else len(run.accesses)
        earlier = [a for a in run.accesses[:index] if a["kind"] == "write" and a["address"] == CAP_CTRL
                   and not a["cut"]]
        later = [a for a in run.accesses[index:stop] if a["kind"] == "write" and a["address"] == CAP_CTRL
                 and not a["cut"]]
        value = earlier[-1]["data"] if earlier else 0x10
        start = last_read(run.accesses[index:stop], CAP_START_FRAME)
        problem = None
        for access in later:
            row = capture_row_of(rows, access)
            if row is None or start is None:
                problem = "no capture unit clock for the CAP_CTRL write with key %d" % access["key"] \
                    if row is None else "CAP_START_FRAME was not read"
                break
            if row["clock"] < 128 * start:
                value = access["data"]
        segments.append({"trigger": run.accesses[index], "accesses": run.accesses[index:stop],
                         "tuners": None if problem else (value & 7, value >> 4 & 7), "problem": problem,
                         "address": read_address_at(run.accesses[:index])})
    return segments


def read_address_at(accesses):
    address = 0
    for access in accesses:
        if access["kind"] == "write" and access["address"] == CAP_READ_ADDR and not access["cut"]:
            address = access["data"] & 0xFFFFFE
        elif access["kind"] == "read" and not access.get("status", 0) & 1 and access["address"] == CAP_READ_DATA:
            address += 2
    return address


def last_read(accesses, address):
    reads = [a["data"] for a in accesses if a["kind"] == "read" and a["address"] == address
             and not a["cut"] and not a.get("status", 0) & 1]
    return reads[-1] if reads else None


# A capture whose CAP_WORDS is read is checked: every word in the ranges
# that the case names (all of them unless it names some) must have been
# read back, through both paths, and must equal the model's capture
# words from the start frame. After a FIFO overflow (CAP_STATUS[4]) the
# memory holds the words of the model with one run of whole tuner
# outputs left out where the FIFO was full.
def check_capture(run, check, result, verdict, spans=None):
    import bwmodel.capture
    checked = 0
    segments = capture_segments(run)
    for number, segment in enumerate(segments):
        name = "capture %d " % (number + 1) if len(segments) > 1 else "capture "
        accesses = segment["accesses"]
        start = last_read(accesses, CAP_START_FRAME)
        written = last_read(accesses, CAP_WORDS)
        if written is None:
            continue
        checked += 1
        if start is None:
            verdict.check(name + "read-back", False, "CAP_START_FRAME was not read")
            continue
        if segment["tuners"] is None:
            verdict.check(name + "tuners", False, segment["problem"])
            continue
        status = last_read(accesses, CAP_STATUS)
        if written == 0:
            verdict.note(name + "words", "none written, start frame %d" % start)
            check_capture_rate(run, segment, start, written, 0, status, name, verdict)
            continue
        overflow = status is not None and bool(status >> 4 & 1)
        ranges = check.get("capture_ranges", {}).get(str(number + 1), [[0, written]])
        reads, paths = capture_reads(accesses, segment["address"])
        got = {where: value for where, value, _ in reads}
        missing = [where for first, last in ranges for where in range(first, min(last, written)) if where not in got]
        detail = "%d words written, %d read through CAP_READ_DATA and %d through the aliases" % (
            written, paths["data"], paths["alias"])
        if missing:
            detail += ", %d written words not read back, first at %d" % (len(missing), missing[0])
        verdict.check(name + "read-back", written > 0 and not missing and all(paths.values()), detail)

        first, second = segment["tuners"]
        if spans is not None:
            want = bwmodel.capture.capture_words(spans[number][0], spans[number][1], 0)
        else:
            tuners = result["tuners"]
            want = bwmodel.capture.capture_words(tuners[first], tuners[second], start)
        compared = [(where, value, when) for where, value, when in reads if where < written]
        gap = None
        if overflow:
            gap, note = overflow_gap(got, written, want)

        def model_index(where):
            return where + gap[1] if gap and where >= gap[0] else where

        wrong = [(where, value, when) for where, value, when in compared
                 if model_index(where) >= len(want) or value != int(want[model_index(where)])]
        detail = "%d reads of %d words equal, tuners %d and %d, start frame %d" % (
            len(compared), len({where for where, _, _ in compared}), first, second, start)
        if overflow:
            detail += ", " + note
        if wrong:
            where, value, when = wrong[0]
            detail = "%d of %d reads differ, first word %d read at %d ps: %04x, model %s" % (
                len(wrong), len(compared), where, when, value,
                "%04x" % int(want[model_index(where)]) if model_index(where) < len(want) else "none")
        verdict.check(name + "words", bool(compared) and not wrong and (gap or not overflow), detail)
        check_capture_rate(run, segment, start, written, gap[1] if overflow and gap else 0, status, name, verdict)
    if not checked:
        verdict.check("capture", False, "CAP_WORDS was not read after any trigger")


# The words up to the first that differs from the model came before the
# FIFO filled. The rest must match the model further on by a whole number
# of tuner outputs, the ones that found the FIFO full.
def overflow_gap(got, written, want):
    where = 0
    while where < written and where in got and where < len(want) and got[where] == int(want[where]):
        where += 1
    where -= where % CAPTURE_SAMPLE_WORDS
    if where >= written:
        return None, "CAP_STATUS shows an overflow but every word follows the model"
    later = [w for w in sorted(got) if where <= w < written][:64]
    for skip in range(CAPTURE_SAMPLE_WORDS, len(want) - where, CAPTURE_SAMPLE_WORDS):
        if all(w + skip < len(want) and got[w] == int(want[w + skip]) for w in later):
            return (where, skip), "overflow left out %d tuner outputs after word %d" % (
                skip // CAPTURE_SAMPLE_WORDS, where)
    return None, "no gap of whole tuner outputs explains the words after word %d" % where


# The capture takes tuner output 16 S onwards, S being its start frame,
# and stops at the decode of the stop command or when the memory is
# full. The outputs that left the tuner before the stop are the ones it
# must hold, less those left out by an overflow, give or take one at
# either end for the clock of the decode, and the write rate is taken
# over the time in which they left. A stop decoded before output 16 S
# left must leave the capture without words.
def check_capture_rate(run, segment, start, written, skipped, status, name, verdict):
    if status is not None and status >> 2 & 1:
        verdict.check(name + "rate", written == CAPTURE_MEMORY_WORDS,
                      "memory full at %d words, %d expected" % (written, CAPTURE_MEMORY_WORDS))
        return
    stops = [a for a in segment["accesses"] if a["kind"] == "write" and a["address"] == CAP_COMMAND
             and a["data"] & 2 and not a["cut"]]
    row = bus_row_of(bus_rows(run.events), stops[-1]) if stops else None
    if row is None:
        verdict.check(name + "rate", False, "no decode of the stop command in the monitor log")
        return
    delay = tuner_delay()
    stop = run.timebase_clock(row["lookup"])
    clocks = stop - 128 * start - 7 - delay
    if clocks <= 0:
        verdict.check(name + "rate", written == 0,
                      "%d words, stop decoded %d core clocks before output %d left the tuner (TUNER_DELAY %d)" % (
                          written, -clocks, 16 * start, delay))
        return
    outputs = -(-clocks // TUNER_SAMPLE_CLOCKS)
    expected = CAPTURE_SAMPLE_WORDS * outputs - skipped
    rate = gbps((written + skipped) * CAPTURE_WORD_BITS, Fraction(clocks * CORE_PS, 10 ** 12)) if clocks > 0 else 0.0
    verdict.check(name + "rate", clocks > 0 and abs(written - expected) <= CAPTURE_SAMPLE_WORDS,
                  "%.3f Gb/s, %d words over the %d core clocks in which %d tuner outputs left for it "
                  "(TUNER_DELAY %d), %d words expected; specification %.3f Gb/s" % (
                      rate, written, clocks, outputs, delay, expected, CAPTURE_BPS / 1e9))


# Writes placed against the clock in which a capture starts. The capture
# monitor gives the clock in which the capture unit takes the trigger,
# in frame F, and the placed write, which must land at its offset from
# the start clock 128 (F + 1). CAP_START_FRAME, read after the placed
# write and before any later trigger, must then give F + 1 when the
# capture starts and the value read before the trigger when the trigger
# was cancelled.
def check_start_clock(run, check, verdict):
    rows = capture_rows(run.events)
    marks = [(when, words[2]) for when, words in run.events if words[:2] == ["mark", "start_clock"]
             and len(words) > 2]
    for placement in check["start_clock"]:
        name = "start clock %s " % placement["label"]
        times = [when for when, label in marks if label == placement["label"]]
        if len(times) != 1:
            verdict.check(name + "placement", False, "%d marks in the log" % len(times))
            continue
        # The last access before a mark is logged at the mark's own time.
        later = [when for when, _ in marks if when > times[0]]
        end = min(later) if later else float("inf")
        accesses = [a for a in run.accesses if times[0] < a["time"] <= end and not a["cut"]]
        triggers = [n for n, a in enumerate(accesses) if a["kind"] == "write" and a["address"] == CAP_COMMAND
                    and a["data"] & 1]
        if placement["write"] == "stop":
            placed = [n for n, a in enumerate(accesses) if a["kind"] == "write" and a["address"] == CAP_COMMAND
                      and a["data"] & 2 and triggers and n > triggers[0]]
        else:
            placed = [n for n, a in enumerate(accesses) if a["kind"] == "write" and a["address"] == CAP_CTRL
                      and triggers and n > triggers[0]]
        trigger_row = capture_row_of(rows, accesses[triggers[0]]) if triggers else None
        placed_row = capture_row_of(rows, accesses[placed[0]]) if placed else None
        if trigger_row is None or placed_row is None:
            verdict.check(name + "placement", False, "no capture unit clock for the %s" %
                          ("trigger" if trigger_row is None else placement["write"]))
            continue
        start = trigger_row["clock"] // 128 + 1
        offset = placed_row["clock"] - 128 * start
        verdict.check(name + "placement", offset == placement["offset"],
                      "trigger in clock %d, %s in clock %d, %d from the start clock of frame %d, %d intended" % (
                          trigger_row["clock"], placement["write"], placed_row["clock"], offset, start,
                          placement["offset"]))

        before = last_read(accesses[:triggers[0]], CAP_START_FRAME)
        following = [n for n in triggers if n > placed[0]]
        reads = [a["data"] for a in accesses[placed[0]:following[0] if following else len(accesses)]
                 if a["kind"] == "read" and a["address"] == CAP_START_FRAME and not a.get("status", 0) & 1]
        want = start if placement["starts"] else before
        verdict.check(name + "start frame", bool(reads) and want is not None and all(r == want for r in reads),
                      "CAP_START_FRAME %s, %s %s" % (
                          ", ".join("%d" % r for r in reads) or "not read",
                          "started in frame" if placement["starts"] else "cancelled, earlier value", want))


# A case that makes the controller serve reads while write bursts are
# due names the closest WRITE after a READ that it must reach, so that it
# cannot pass without meeting the turnaround rule. The testbench gives
# that gap on its last line.
def check_turnaround(done, check, verdict):
    words = done[-1] if done else []
    found = [int(words[n + 1]) for n in range(len(words) - 1) if words[n] == "turnaround"]
    detail = "closest WRITE %d clocks after a READ" % found[0] if found else "no turnaround in the log"
    verdict.check("sdram turnaround", found == [check["turnaround"]],
                  "%s, %d required" % (detail, check["turnaround"]))


def check_loopback(run, verdict):
    wrong = []
    for number, quarters in run.frames.items():
        for quarter, record in quarters.items():
            if record["training"]:
                continue
            for channel in range(CHANNELS):
                want = (number & 0xFFFF) << 24 | quarter << 16 | channel << 8 | channel << 2 | 3
                if record["plain"][8 + channel] != want:
                    wrong.append((number, quarter, channel))
    verdict.check("loopback channel words", not wrong, "%d wrong" % len(wrong) if wrong else "")
    counts = [(n, h["ccount"][0], h["ccount"][5]) for n, h in sorted(run.header.items())]
    moved = [n for n, a, b in counts if a == 1 and b == 1]
    verdict.check("loopback counts", bool(moved), "channels 0 and 5 counted from frame %s" %
                  (moved[0] if moved else None))


# ===============================================================
# Streamed run
# ===============================================================

# A run too long to hold, such as capture_full, is checked in two parts.
# The prefix ends STREAM_SETTLE_FRAMES after the last event that only the
# full model can follow and goes through every check above. The rest of
# the link is read in blocks and checked against a continuation of the
# model: frame layer, header, every channel word, the payload and the
# captured words. The continuation starts inside the prefix and must give
# exactly the prefix model's tuner outputs and channel words where the
# two overlap, so a fault of its own fails the run. Memory then follows
# the block and the captured span, which the SDRAM bounds, and not the
# length of the run.
STREAM_SETTLE_FRAMES = 128
STREAM_BLOCK_FRAMES = 1024
STREAM_OVERLAP_FRAMES = 32
STREAM_WARMUP_OUTPUTS = 128
STREAM_EVENTS = ("host", "bus", "mark", "report", "irq", "capture", "done", "ERROR", "WARNING", "outputs")
STREAM_WRITES = (CAP_CTRL, CAP_COMMAND, CAP_READ_ADDR, IRQ_STATUS, IRQ_ENABLE)
CRC_ARRAY = np.array(CRC_TABLE, dtype=np.uint64)
MASK_ARRAY = np.array([[0] + [mask(quarter, word) for word in range(1, 32)] for quarter in range(4)],
                      dtype=np.uint64)


# Host reads, capture and interrupt writes and the logs of the bus, the
# report unit and the interrupt pin leave the link and the model alone.
def stream_modelled(text):
    if text[0] not in STREAM_EVENTS:
        return False
    if text[:2] == ["host", "write"]:
        return int(text[2], 16) in STREAM_WRITES
    return True


def stream_settings(check):
    given = check.get("stream")
    given = given if isinstance(given, dict) else {}
    return {"settle": given.get("settle", STREAM_SETTLE_FRAMES), "block": given.get("block", STREAM_BLOCK_FRAMES),
            "overlap": given.get("overlap", STREAM_OVERLAP_FRAMES)}


def link_lines(listing):
    for line in listing:
        generation, position, when, word = line.split()
        yield int(generation), int(position), int(when), int(word, 16)


# The first numbered quarter gives the frame grid, and the prefix takes
# every word before the frame boundary that lies the settle time after
# the last event that the stream cannot follow.
def read_prefix(lines, events, settle):
    last_event = max([when for when, text in events if not stream_modelled(text)] + [0])
    prefix = []
    limit = None
    for word in lines:
        generation, position, when, value = word
        if limit is None and position % 32 == 1 and value != TRAIN:
            for candidate in range(4):
                plain = value ^ mask(candidate, 1)
                if plain >> 38 == candidate and plain & 0xFF == 0:
                    zero = when - WORD_PS - (plain >> 8 & ((1 << 30) - 1)) * FRAME_PS - candidate * QUARTER_PS
                    limit = zero + (-(-(last_event - zero) // FRAME_PS) + settle) * FRAME_PS
                    break
        if limit is not None and when >= limit:
            return prefix, word
        prefix.append(word)
    return prefix, None


class TunerStream:
    def __init__(self, run, tuner):
        import bwmodel.tuner
        self.model = bwmodel.tuner
        port = "ab"[tuner // 3]
        self.port = port
        up = run.ports[port]["up"]
        live = bwmodel.tuner.live_series(bwmodel.tuner.port_up_series(len(up), up))
        starts = bwmodel.tuner.restarts(live)
        self.problem = None
        if not len(starts) or not live[starts[-1]:128 * run.last].all():
            self.problem = "port %s is not up to the end of the prefix" % port
            starts = [0]
        self.start = int(starts[-1])
        words = [(128 * frame, word) for t, frame, word in run.t_applies if t == tuner]
        applies = bwmodel.tuner.effective_applies(words, live) or [(0, 0)]
        self.applies = bwmodel.tuner.effective_applies(applies, live)
        segment = run.segments.get(port, [])[-1:] or [(0, 0, 0)]
        if segment[0][1] < len(up) - 128:
            self.problem = "the last latency segment of port %s ends before the prefix" % port
        self.offset = segment[0][2]
        intervals = port_intervals(run, port)
        first = intervals[-1][0] if intervals else 0
        settings = lane_settings(run, port, 128 * first) + port_control(run, port, 128 * first)
        self.view = lane_view(run.samples(port), *settings)

    # Outputs k_begin to k_end - 1, computed from a warm-up before them, or
    # from the restart, where the prefix model starts from zero as well
    def outputs(self, k_begin, k_end):
        first_k = self.start // 8
        if k_begin < first_k:
            out_i, out_q, keep = self.outputs(first_k, k_end)
            before = first_k - k_begin
            return (np.concatenate([np.zeros(before, dtype=np.int64), out_i]),
                    np.concatenate([np.zeros(before, dtype=np.int64), out_q]),
                    np.concatenate([np.zeros(before, dtype=bool), keep]))
        k0 = max(k_begin - STREAM_WARMUP_OUTPUTS, first_k)
        clocks = np.arange(8 * k0, 8 * k_end, dtype=np.int64)
        index = 2 * clocks[:, None] + np.array([0, 1]) + self.offset
        pairs = np.where(index >= 0, self.view[np.maximum(index, 0) % len(self.view)], 0)
        applies = [(start, word) for start, word in self.applies if start < 8 * k_end]
        mixed_i, mixed_q = self.model.mix(pairs.reshape(-1), 8 * k0, applies, self.start)
        k = np.arange(k0, k_end)
        keep = k >= first_k + self.model.SETTLE_OUTPUTS
        out_i = np.where(keep, self.model.chain(mixed_i), 0)
        out_q = np.where(keep, self.model.chain(mixed_q), 0)
        cut = k_begin - k0
        return out_i[cut:], out_q[cut:], keep[cut:]


class ChannelStream:
    def __init__(self, run, channel, first_group):
        import bwmodel.coef
        import bwmodel.engine
        self.engine = bwmodel.engine
        self.problem = None
        applies = [(group, entry) for c, group, entry in run.c_applies if c == channel]
        group, entry = applies[-1] if applies else (0, {"ftw": 0, "config": 0})
        if group >= first_group:
            self.problem = "channel %d applies at group %d, inside the streamed part" % (channel, group)
        self.entry = bwmodel.engine.normalize_entry(entry)
        self.first = bwmodel.engine.GROUP * group
        name = self.entry["class"]
        self.name = name
        self.decimation = bwmodel.engine.DECIMATION[name]
        self.scale = bwmodel.engine.SCALE[name]
        self.taps = bwmodel.coef.channel_filter(name)

        # AGC state at the start of the first group, from the prefix model
        rows = run.model["channels"][channel]
        start = bwmodel.engine.GROUP * first_group
        later = [n for n, k in enumerate(rows["k"]) if k >= start]
        self.gain = self.entry["gain"]
        self.power = bwmodel.engine.POWER_START
        if self.entry["enable"]:
            if not later or later[0] == 0:
                self.problem = "channel %d has no model outputs before group %d" % (channel, first_group)
            else:
                self.gain = rows["gain"][later[0]]
                self.power = rows["power"][later[0] - 1]
        self.group = first_group
        self.group_valid = False

    # Outputs of groups from k_begin // 16 to k_end // 16 - 1, from tuner
    # outputs that start at base, at least one filter length earlier
    def rows(self, tuner, base, k_begin, k_end):
        engine = self.engine
        if not self.entry["enable"]:
            return []
        tuner_i, tuner_q, tuner_up = tuner
        span = np.arange(base, k_end, dtype=np.int64)
        mixed_i, mixed_q = engine.mix(tuner_i, tuner_q, span - self.first, self.entry["ftw"])
        newest = np.flatnonzero((span >= k_begin) & (span % self.decimation == self.decimation - 1))
        length = len(self.taps)
        window_start = span[newest] - length + 1
        downs_before = np.concatenate([[0], np.cumsum(~tuner_up)])
        downs = downs_before[newest + 1] - downs_before[np.maximum(newest - length + 1, 0)]
        valid = (window_start >= self.first) & (downs == 0)
        acc_i = engine.fir(mixed_i, self.taps, newest)
        acc_q = engine.fir(mixed_q, self.taps, newest)
        rows = []
        for position, index in enumerate(newest):
            k = int(span[index])
            if k // engine.GROUP != self.group:
                self.gain = engine.agc(self.gain, self.power, self.group_valid, self.entry["hold"])
                self.group = k // engine.GROUP
                self.group_valid = False
            out_i = out_q = 0
            if valid[position]:
                out_i = engine.gain_stage(int(acc_i[position]), self.gain, self.scale)
                out_q = engine.gain_stage(int(acc_q[position]), self.gain, self.scale)
                self.power = (self.power - (self.power >> 4) + ((out_i * out_i + out_q * out_q) >> 4)) & 0xFFFFFFFF
                self.group_valid = True
            rows.append((k, out_i, out_q, self.gain, bool(valid[position]), bool(tuner_up[index])))
        return rows


class StreamModel:
    def __init__(self, run, first_frame):
        import bwmodel.frame
        self.frame = bwmodel.frame
        self.tuners = [TunerStream(run, t) for t in range(6)]
        self.channels = [ChannelStream(run, c, first_frame - 3) for c in range(CHANNELS)]
        self.problems = [part.problem for part in self.tuners + self.channels if part.problem]
        self.history = max(len(part.taps) for part in self.channels)

    # Channel words of frames first to last - 1 by (quarter row, channel),
    # and the tuner outputs that fed them
    def words(self, first, last):
        k_begin, k_end = 16 * (first - 3), 16 * (last - 3)
        base = k_begin - self.history
        outputs = [tuner.outputs(base, k_end) for tuner in self.tuners]
        expected = np.zeros((4 * (last - first), CHANNELS), dtype=np.uint64)
        for c, stream in enumerate(self.channels):
            for k, out_i, out_q, gain, valid, up in stream.rows(outputs[stream.entry["tuner"]], base,
                                                                 k_begin, k_end):
                row = 4 * (k // 16 + 3 - first) + class_quarter(k, stream.name)
                expected[row, c] = self.frame.channel_word(out_i, out_q, gain, valid, up)
        return expected, base, outputs


def crc_rows(words):
    crc = np.full(len(words), 0xFFFFFFFF, dtype=np.uint64)
    for column in range(words.shape[1]):
        word = words[:, column]
        for shift in (32, 24, 16, 8, 0):
            byte = (word >> np.uint64(shift)) & np.uint64(0xFF)
            crc = ((crc << np.uint64(8)) & np.uint64(0xFFFFFFFF)) ^ \
                CRC_ARRAY[((crc >> np.uint64(24)) ^ byte) & np.uint64(0xFF)]
    return crc


class StreamTally:
    def __init__(self):
        self.counts = {}
        self.first = {}

    def add(self, name, bad, where):
        bad = np.asarray(bad)
        count = int(np.count_nonzero(bad))
        self.counts[name] = self.counts.get(name, 0) + count
        if count and name not in self.first:
            self.first[name] = where[np.flatnonzero(bad)[0]]


# The captured words come from the prefix model's tuner outputs where the
# prefix holds them and from the stream after that. Each capture whose
# CAP_WORDS is read keeps the outputs of its two tuners from output 16 S
# to the last that left the tuner while it ran.
def capture_spans(run):
    spans = {}
    delay = tuner_delay()
    for number, segment in enumerate(capture_segments(run)):
        start = last_read(segment["accesses"], CAP_START_FRAME)
        written = last_read(segment["accesses"], CAP_WORDS)
        if start is None or written is None or segment["tuners"] is None:
            continue
        stops = [a for a in segment["accesses"] if a["kind"] == "write" and a["address"] == CAP_COMMAND
                 and a["data"] & 2 and not a["cut"]]
        row = bus_row_of(bus_rows(run.events), stops[-1]) if stops else None
        outputs = written // CAPTURE_SAMPLE_WORDS + 1024
        if row is not None:
            clocks = run.timebase_clock(row["lookup"]) - 128 * start - 7 - delay
            outputs = max(outputs, clocks // TUNER_SAMPLE_CLOCKS + 2)
        outputs = min(outputs, CAPTURE_MEMORY_WORDS // CAPTURE_SAMPLE_WORDS + 1024)
        first, second = segment["tuners"]
        spans[number] = {"begin": 16 * start, "tuners": (first, second),
                         "held": -(-written // CAPTURE_SAMPLE_WORDS),
                         "arrays": [(np.zeros(outputs, dtype=np.int32), np.zeros(outputs, dtype=np.int32))
                                    for _ in range(2)], "filled": np.zeros(outputs, dtype=bool)}
    return spans


def fill_spans(spans, outputs, base):
    for span in spans.values():
        length = len(span["filled"])
        for arrays, tuner in zip(span["arrays"], span["tuners"]):
            out_i, out_q = outputs[tuner][:2]
            low = max(span["begin"], base)
            high = min(span["begin"] + length, base + len(out_i))
            if high <= low:
                continue
            arrays[0][low - span["begin"]:high - span["begin"]] = out_i[low - base:high - base]
            arrays[1][low - span["begin"]:high - span["begin"]] = out_q[low - base:high - base]
            span["filled"][low - span["begin"]:high - span["begin"]] = True


# The payload of check_payload over the prefix and the streamed frames
# together, kept as running sums
def payload_start(run, check):
    wanted = check.get("payload")
    state = {"frames": 0, "words": 0, "first": None, "last": None, "full": 0, "window_frames": 0,
             "window_words": 0, "mix": {name: count for name, count in wanted["mix"].items() if count}
             if wanted else None}
    for number in range(run.first, run.last + 1):
        if len(run.frames.get(number, {})) == 4:
            entries = [entry_at(run.c_applies, channel, number - 3) for channel in range(CHANNELS)]
            payload_frame(state, number, valid_counts(run, number), entries)
    state["entries"] = [entry_at(run.c_applies, channel, run.last) for channel in range(CHANNELS)]
    return state


def payload_frame(state, number, counts, entries):
    state["frames"] += 1
    state["words"] += sum(counts)
    state["last"] = number
    if state["mix"] is None:
        return
    per_frame = {name: int(CLASS_RATE[name] * FRAME_SECONDS) for name in CLASS_RATE}
    loaded = {}
    complete = True
    for channel, entry in enumerate(entries):
        if entry is None or not entry["config"] >> 8 & 1:
            continue
        name = "abc"[(entry["config"] >> 4) & 3]
        loaded[name] = loaded.get(name, 0) + 1
        complete = complete and counts[channel] == per_frame[name]
    if complete and loaded == state["mix"]:
        state["full"] += 1
        if state["first"] is None:
            state["first"] = number
    if state["first"] is not None:
        state["window_frames"] += 1
        state["window_words"] += sum(counts)


def payload_add(state, number, counts):
    for row, values in enumerate(counts.tolist()):
        payload_frame(state, number + row, values, state["entries"])


def payload_verdict(state, check, verdict):
    if state["frames"]:
        rate = gbps(state["words"] * PAYLOAD_BITS, state["frames"] * FRAME_SECONDS)
        verdict.note("link payload", "%.3f Gb/s over %d frames, %.1f %% of the %.1f Gb/s lanes"
                     % (rate, state["frames"], 100e9 * rate / LINK_BPS, LINK_BPS / 1e9))
    wanted = check.get("payload")
    if not wanted:
        return
    mix = state["mix"]
    target = sum(count * CLASS_RATE[name] * PAYLOAD_BITS for name, count in mix.items())
    if state["first"] is None:
        verdict.check("link payload", False, "no frame carries %s at full load" % mix_text(mix))
        return
    rate = Fraction(PAYLOAD_BITS * state["window_words"]) / (state["window_frames"] * FRAME_SECONDS)
    verdict.check("link payload", rate >= target and state["full"] >= wanted["frames"],
                  "%.3f Gb/s from frame %d to %d, %d of %d frames at full load (%d needed); specification "
                  "%.3f Gb/s for %s" % (float(rate) / 1e9, state["first"], state["last"], state["full"],
                                        state["window_frames"], wanted["frames"], float(target) / 1e9,
                                        mix_text(mix)))


def stream_checks(case, out, check, events, verdict):
    settings = stream_settings(check)
    if any(text[:2] == ["core", "reset"] for _, text in events):
        verdict.check("stream", False, "a run with a core reset is not streamed")
        return
    with open(out / "link.txt") as listing:
        lines = link_lines(listing)
        prefix, pending = read_prefix(lines, events, settings["settle"])
        if not prefix:
            verdict.check("stream", False, "no link words before the end of the prefix")
            return
        last_word = prefix[-1]
        prefix_check = dict(check, checks=[name for name in check.get("checks", ()) if name != "capture"])
        prefix_check.pop("payload", None)
        run = check_stretch(case, out, prefix_check, events, prefix, Prefixed(verdict, "prefix: "), {})
        if run is None or not hasattr(run, "model"):
            verdict.check("stream", False, "the prefix gave no model to continue")
            return
        del prefix
        stream_tail(run, check, settings, lines, pending, last_word, verdict)


def stream_tail(run, check, settings, lines, pending, last_word, verdict):
    import bwmodel.frame
    first_frame = max(run.last + 1 - settings["overlap"],
                      max([group + 4 for _, group, _ in run.c_applies] + [run.first]))
    model = StreamModel(run, first_frame)
    if model.problems:
        verdict.check("stream model", False, "; ".join(model.problems[:3]))
        return
    spans = capture_spans(run)
    for span in spans.values():
        for arrays, tuner in zip(span["arrays"], span["tuners"]):
            out_i, out_q = run.model["tuners"][tuner][:2]
            high = min(span["begin"] + len(span["filled"]), len(out_i))
            if high > span["begin"]:
                arrays[0][:high - span["begin"]] = out_i[span["begin"]:high]
                arrays[1][:high - span["begin"]] = out_q[span["begin"]:high]
                span["filled"][:high - span["begin"]] = True

    # continuation against the prefix model where both hold the frames
    expected, base, outputs = model.words(first_frame, run.last + 1)
    differ = []
    for t, (out_i, out_q, _) in enumerate(outputs):
        model_i, model_q = run.model["tuners"][t][:2]
        high = min(base + len(out_i), len(model_i))
        if not (np.array_equal(out_i[:high - base], model_i[base:high]) and
                np.array_equal(out_q[:high - base], model_q[base:high])):
            differ.append("tuner %d" % t)
    for number in range(first_frame, run.last + 1):
        plain = bwmodel.frame.descramble_frame(run.model["words"][number])
        for quarter in range(4):
            row = 4 * (number - first_frame) + quarter
            want = [plain[32 * quarter + 8 + c] for c in range(CHANNELS)]
            if [int(value) for value in expected[row]] != want:
                differ.append("frame %d quarter %d" % (number, quarter))
    verdict.check("stream model", not differ,
                  "differs from the prefix model at %s" % ", ".join(differ[:3]) if differ else
                  "tuner outputs from %d and channel words of frames %d to %d equal to the prefix model"
                  % (base, first_frame, run.last))
    if differ:
        return

    generation, position = last_word[0], last_word[1] + 1
    reference_plain = run.frames[max(run.header)][0]["plain"]
    status_mask = ~(1 << 37) & ((1 << 40) - 1)
    carry = np.array(run.frames[run.last][3]["plain"][8:32], dtype=np.uint64) \
        if len(run.frames[run.last]) == 4 and run.frames[run.last][3]["cut"] == 32 else None
    tally = StreamTally()
    compared = 0
    frames_seen = 0
    payload = payload_start(run, check)

    number = run.last + 1
    done = False
    while not done:
        block = []
        if pending is not None:
            block.append(pending)
            pending = None
        for word in lines:
            block.append(word)
            if len(block) == 128 * settings["block"]:
                break
        done = len(block) < 128 * settings["block"]
        whole = len(block) // 128
        if whole == 0:
            break
        array = np.array(block[:128 * whole], dtype=np.uint64)
        gens = array[:, 0].astype(np.int64)
        positions = array[:, 1].astype(np.int64)
        times = array[:, 2].astype(np.int64)
        raw = array[:, 3].reshape(-1, 32)
        rows = len(raw)
        frames = number + np.arange(rows) // 4
        quarters = np.arange(rows) % 4
        where = frames
        tally.add("words out of order or from another lock",
                  ((gens != generation) | (positions != position + np.arange(len(positions))))[::32], where)
        tally.add("frame timing", times[::32] != run.zero + frames * FRAME_PS + quarters * QUARTER_PS, where)
        tally.add("sync words", raw[:, 0] != np.uint64(SYNC), where)
        tally.add("training", np.all(raw[:, 1:] == np.uint64(TRAIN), axis=1), where)
        plain = raw ^ MASK_ARRAY[quarters]
        frame_word = plain[:, 1]
        tally.add("frame numbering",
                  (frame_word >> np.uint64(38) != quarters.astype(np.uint64)) |
                  (frame_word & np.uint64(0xFF) != 0) |
                  ((frame_word >> np.uint64(8)) & np.uint64((1 << 30) - 1) != frames.astype(np.uint64)), where)
        previous = np.vstack([carry[None, :] if carry is not None else np.zeros((1, 24), dtype=np.uint64),
                              plain[:-1, 8:32]])
        crc = crc_rows(np.hstack([previous, plain[:, 1:7]]))
        bad_crc = crc != plain[:, 7]
        if carry is None:
            bad_crc[0] = False
        tally.add("crc", bad_crc, where)
        carry = plain[-1, 8:32].copy()

        heads = plain.reshape(-1, 4, 32)
        tally.add("header words", np.any(heads[:, 1:, 2:7] != heads[:, :1, 2:7], axis=(1, 2)), frames[::4])
        tally.add("header", (heads[:, 0, 2] & np.uint64(status_mask) !=
                             np.uint64(reference_plain[2] & status_mask)) |
                  np.any(heads[:, 0, 3:7] != np.array(reference_plain[3:7], dtype=np.uint64), axis=1), frames[::4])

        expected, base, outputs = model.words(number, number + whole)
        fill_spans(spans, outputs, base)
        got = plain[:, 8:32]
        tally.add("channel words", np.any(got != expected, axis=1), where)
        valid = (got >> np.uint64(1)) & np.uint64(1)
        dirty = (valid == 0) & (((got >> np.uint64(8)) & np.uint64(0xFFFFFFFF)) != 0)
        tally.add("not-valid words zero", np.any(dirty, axis=1), where)
        compared += got.size
        payload_add(payload, number, valid.reshape(-1, 4, CHANNELS).sum(axis=1))

        frames_seen += whole
        number += whole
        position += 128 * whole

    names = ("words out of order or from another lock", "frame timing", "sync words", "training",
             "frame numbering", "crc", "header words", "header", "channel words", "not-valid words zero")
    for name in names:
        count = tally.counts.get(name, 0)
        verdict.check("stream " + name, count == 0,
                      "%d wrong, first in frame %d" % (count, tally.first[name]) if count else
                      "frames %d to %d" % (run.last + 1, number - 1))
    verdict.note("stream", "%d frames after the prefix, %d channel words compared, %d frames in each block"
                 % (frames_seen, compared, settings["block"]))
    payload_verdict(payload, check, verdict)
    if "capture" in check.get("checks", ()):
        unfilled = [number + 1 for number, span in spans.items() if not span["filled"][:span["held"]].all()]
        check_capture(run, check, run.model, verdict,
                      {number: [span["arrays"][0], span["arrays"][1]] for number, span in spans.items()})
        if unfilled:
            verdict.check("capture model", False, "the run ends before the tuner outputs of captures %s" % unfilled)


# ===============================================================
# Self-test on runs made by the model
# ===============================================================

# Three runs are written as the testbench would write them: a clean
# one with a port A restart, one with a single corrupted channel word,
# and one whose latency moves by one sample at the restart. Only the
# first may pass. The engine reset runs commit only channels 0 to 11,
# so the reload of a channel never committed is seen, and a count step
# of such a channel without a reset must fail. So must an engine reset
# whose model loses one group more than the header counts. A commit of
# channel 3 just after the engine release must pass when it is applied
# after the reload and fail when it is applied ahead of it, and a
# commit that never steps the count must fail. A run without the restart
# meets the class A payload, and the same run with it must fail on the
# payload alone. The same clean run checked with its link streamed must
# pass, and the corrupted word must fail it there as well.
def make_run(folder, corrupt=False, shift=False, link=None, engine_reset=False, stray_step=False, early_loss=False,
             release_commit=None, unapplied=False, restart=True, payload=False, zero_words=LINK_ZEROS,
             late_loss=False, partial=None, stream=None):
    import bwmodel.frame
    import bwmodel.system
    sys.path.insert(0, str(ROOT / "tests"))
    import gen_cases

    folder.mkdir(parents=True, exist_ok=True)
    zero = 5000000
    phases = {"a": 1300, "b": 2700}
    sample_files = {port: ROOT / "tests" / "cases" / "samples" / ("mixed_%s.hex" % port) for port in "ab"}
    down, back = 128 * 26 + 50, 28
    last = 60 if link else 44
    clocks = 128 * (last + 2)
    offsets = {port: (zero - phases[port]) // SAMPLE_PS - 120 for port in "ab"}

    events = ["0 start selftest"]
    ports = {}
    for port in "ab":
        events.append("0 adc %s samples 8192 %s" % (port, sample_files[port]))
        events.append("0 adc %s phase %d" % (port, phases[port]))
        values = []
        for line in sample_files[port].read_text().splitlines():
            line = line.split("//")[0].strip()
            if line:
                values.append(((int(line, 16) & 0xFFF) ^ 0x800) - 0x800)
        samples = np.array(values, dtype=np.int64)
        segments = [(0, clocks, offsets[port])]
        if port == "a" and shift:
            segments = [(0, 128 * back, offsets[port]), (128 * back, clocks, offsets[port] + 1)]
        ports[port] = {"pairs": pairs_for(samples, clocks, segments), "start": 256,
                       "events": [(down, 128 * back)] if port == "a" and restart else []}

    def host(when, address, data):
        events.append("%d host write %04x %08x key %d" % (when, address, data, when))

    when = zero + 17 * FRAME_PS
    for tuner in range(6):
        host(when, TUNER_BASE + 16 * tuner, gen_cases.tuner_ftw(tuner))
    host(when, TUNER_COMMIT, 0x3F)
    events.append("%d host status 00" % when)
    channels = []
    when = zero + 16 * FRAME_PS
    committed = 12 if engine_reset or stray_step else CHANNELS
    for channel in range(committed):
        ftw = gen_cases.channel_ftw(gen_cases.CHANNEL_OFFSET_MHZ[channel // 6])
        config = gen_cases.channel_config(channel % 6, "a")
        host(when, CHANNEL_BASE + 16 * channel, ftw)
        host(when, CHANNEL_BASE + 16 * channel + 1, config)
        channels.append((channel, 18, {"ftw": ftw, "config": config}))
    host(when, CHANNEL_COMMIT, (1 << committed) - 1)
    events.append("%d host status 00" % when)
    if restart:
        host(zero + down * CORE_PS, RESET, 1 << 3)
    # The engine reset reaches the core ten clocks after its write, in
    # frame 30, so the outputs of groups 28 to 31 are lost up to the
    # reload at group 32. The early loss run loses group 27 as well.
    engine_resets = []
    if engine_reset:
        host(zero + 30 * FRAME_PS + 500000, RESET, 1 << 1)
        events.append("%d reset engine on" % (zero + 30 * FRAME_PS + 500000 + 10 * CORE_PS))
        engine_resets = [(27 if early_loss else 29 if late_loss else 28, 32)]
    if release_commit:
        when = zero + 30 * FRAME_PS + 500000 + 80 * CORE_PS
        ftw = gen_cases.channel_ftw(1.25)
        config = gen_cases.channel_config(3, "b")
        host(when, CHANNEL_BASE + 16 * 3, ftw)
        host(when, CHANNEL_BASE + 16 * 3 + 1, config)
        host(when, CHANNEL_COMMIT, 1 << 3)
        events.append("%d host status 00" % when)
        channels.append((3, 33 if release_commit == "after" else 31, {"ftw": ftw, "config": config}))
    if unapplied:
        host(zero + 20 * FRAME_PS, CHANNEL_COMMIT, 1 << 5)
        events.append("%d host status 00" % (zero + 20 * FRAME_PS))
    if stray_step:
        channels.append((20, 32, {"ftw": 0, "config": 0}))

    # Channel 3 is committed alone early in frame 22 and applies at group
    # 23, so a commit of channels 3 and 5 in the same frame finds channel
    # 3 pending and channel 5 free. Only channel 5 may step.
    if partial:
        entries = {3: (gen_cases.channel_ftw(0.75), gen_cases.channel_config(3, "b")),
                   5: (gen_cases.channel_ftw(-0.5), gen_cases.channel_config(5, "c"))}
        when = zero + 22 * FRAME_PS + 100000
        host(when, CHANNEL_BASE + 16 * 3, entries[3][0])
        host(when, CHANNEL_BASE + 16 * 3 + 1, entries[3][1])
        host(when, CHANNEL_COMMIT, 1 << 3)
        events.append("%d host status 00" % when)
        channels.append((3, 23, {"ftw": entries[3][0], "config": entries[3][1]}))
        when = zero + 22 * FRAME_PS + 300000
        host(when, CHANNEL_BASE + 16 * 5, entries[5][0])
        host(when, CHANNEL_BASE + 16 * 5 + 1, entries[5][1])
        host(when, CHANNEL_COMMIT, 1 << 3 | 1 << 5)
        events.append("%d host status 01" % when)
        events.append("%d bus 05f0 w lookup %d closed 00000 error 1" % (when + 40 * CORE_PS, when + 4 * CORE_PS))
        if partial in ("right", "both"):
            channels.append((5, 23, {"ftw": entries[5][0], "config": entries[5][1]}))
        if partial == "both":
            channels.append((3, 24, {"ftw": entries[3][0], "config": entries[3][1]}))
    events.append("%d done end errors 0" % (zero + (last + 1) * FRAME_PS))

    # Link reset whose zeros run from word 40 of frame 39 into its last
    # quarter, so the model's training from frame 40 ends where the
    # design's would. The receiver locks again in frame 42.
    cut, relock = 128 * 39 + 40, 128 * 42
    if link and link != "unreset":
        host(zero + (cut - 10) * CORE_PS, RESET, 1 << 2)
    if link:
        lost = zero + (cut + 24) * CORE_PS
        events.append("%d reset link on" % (zero + cut * CORE_PS - TRANSMITTER_PS - CORE_PS // 2))
        events.append("%d rx sync missing %d 0000000000" % (lost, lost))
        events.append("%d rx zeros %d %d" % (zero + (cut + zero_words) * CORE_PS, zero + cut * CORE_PS, zero_words))
        events.append("%d rx unlocked sync word missing" % (zero + (cut + zero_words) * CORE_PS))

    # The model's training after a link reset at frame F runs from F to
    # F + 15, the design's after a core reset from frame 1 to 16.
    scenario = {"frames": (0, last), "ports": ports, "tuners": [(t, 18, gen_cases.tuner_ftw(t)) for t in range(6)],
                "channels": channels, "engine_resets": engine_resets, "link_resets": [1, 40] if link else [1]}
    frames = bwmodel.system.simulate(scenario)["words"]
    if corrupt:
        plain = bwmodel.frame.descramble_frame(frames[36])
        plain[32 + 8 + 9] ^= 1 << 30
        frames[36] = [word ^ bwmodel.frame.scrambler_mask(n // 32, n % 32) if n % 32 else word
                      for n, word in enumerate(plain)]

    with open(folder / "link.txt", "w") as listing:
        for number in range(2, last + 1):
            for word_number, word in enumerate(frames[number]):
                serial = 128 * number + word_number
                generation, position = 0, serial
                if link and cut + 24 <= serial < relock or link == "not_back" and serial >= relock:
                    continue
                if link and serial >= relock:
                    generation, position = 1, serial - relock
                elif link and serial >= cut:
                    word = 0
                listing.write("%d %d %d %010x\n" % (generation, position, zero + serial * CORE_PS, word))
    (folder / "events.txt").write_text("\n".join(sorted(events, key=lambda line: int(line.split()[0]))) + "\n")
    check = {"checks": ["link", "channels"] + (["restart_latency"] if restart else []), "restart_port": "a"}
    if payload:
        check["payload"] = {"mix": {"a": CHANNELS}, "frames": 10}
    if stream:
        check["stream"] = stream
    (folder / "check.json").write_text(json.dumps(check) + "\n")


# The streamed runs end their prefix with frame 28 and read the rest in
# blocks of 4 frames, so the corrupted word of frame 36 lies in the
# streamed part.
SELFTEST_STREAM = {"settle": 12, "block": 4}


def selftest(folder, verdict):
    expectations = (("clean", {}, True), ("corrupted_word", {"corrupt": True}, False),
                    ("shifted_latency", {"shift": True}, False), ("link_reset", {"link": "reset"}, True),
                    ("link_not_back", {"link": "not_back"}, False),
                    ("link_lost_unreset", {"link": "unreset"}, False),
                    ("engine_reset", {"engine_reset": True}, True),
                    ("link_reset_71_zeros", {"link": "reset", "zero_words": LINK_ZEROS + 1}, False),
                    ("link_reset_69_zeros", {"link": "reset", "zero_words": LINK_ZEROS - 1}, False),
                    ("engine_reset_early_loss", {"engine_reset": True, "early_loss": True}, False),
                    ("engine_reset_late_loss", {"engine_reset": True, "late_loss": True}, False),
                    ("partial_commit", {"partial": "right"}, True),
                    ("partial_commit_both", {"partial": "both"}, False),
                    ("partial_commit_none", {"partial": "none"}, False),
                    ("stray_count_step", {"stray_step": True}, False),
                    ("release_commit", {"engine_reset": True, "release_commit": "after"}, True),
                    ("release_commit_ahead", {"engine_reset": True, "release_commit": "ahead"}, False),
                    ("commit_not_applied", {"unapplied": True}, False),
                    ("payload", {"payload": True, "restart": False}, True),
                    ("payload_restart", {"payload": True}, False),
                    ("stream", {"restart": False, "payload": True, "stream": SELFTEST_STREAM}, True),
                    ("stream_corrupted_word", {"restart": False, "corrupt": True, "stream": SELFTEST_STREAM}, False))
    for name, options, should_pass in expectations:
        run_folder = folder / name
        make_run(run_folder, **options)
        inner = Verdict()
        print("-- %s" % name)
        run_checks(run_folder, run_folder, inner)
        outcome = not inner.failed
        verdict.check("selftest %s" % name, outcome == should_pass,
                      "%s as expected" % ("passed" if outcome else "failed: " + ", ".join(inner.failed))
                      if outcome == should_pass else "verdict was %s" % ("pass" if outcome else "fail"))


# ===============================================================
# Main
# ===============================================================

def run_checks(case, out, verdict):
    check = json.loads((case / "check.json").read_text())
    events = read_events(out)

    done = [words for _, words in events if words[0] == "done"]
    errors = [" ".join(words) for _, words in events if words[0] == "ERROR"]
    finished = bool(done) and done[-1][1] == "end"
    verdict.check("testbench", finished and not errors,
                  ("%d errors, first: %s" % (len(errors), errors[0])) if errors else
                  ("" if finished else "run did not finish"))
    if check.get("checks") == ["tb"]:
        return
    if "turnaround" in check:
        check_turnaround(done, check, verdict)
    if check.get("stream"):
        stream_checks(case, out, check, events, verdict)
        return

    words = read_link(out)
    measured = []
    troubles = []
    hints = {}
    stretches = core_stretches(events, words)
    for number, (stretch_events, stretch_words) in enumerate(stretches):
        prefix = "core %d: " % number if len(stretches) > 1 else ""
        run = check_stretch(case, out, check, stretch_events, stretch_words, Prefixed(verdict, prefix), hints,
                            number == len(stretches) - 1)
        if run is not None:
            hints = {port: (run.zero, segments[0][2]) for port, segments in run.segments.items() if segments}
        if run is not None and "absolute_latency" in check.get("checks", ()):
            rows, problems = latency_measurements(run, latency_labels(events))
            measured += rows
            troubles += problems
    if "absolute_latency" in check.get("checks", ()):
        check_absolute_latency(measured, troubles, check, verdict)
    if check.get("landings"):
        check_landings(events, check, verdict)


# A core reset restarts the time base, so the run is cut at every core
# reset and each stretch is checked on its own. The ADC set-up carries
# over, and a word that the stopped clock may have cut short is dropped.
def core_stretches(events, words):
    cuts = [when for when, text in events if text[:2] == ["core", "reset"] and text[2] == "hold"]
    bounds = [-1] + cuts + [max([w[2] for w in words] + [e[0] for e in events]) + 1]
    stretches = []
    for start, stop in zip(bounds, bounds[1:]):
        carried = [(when, text) for when, text in events if when < start and
                   (text[0] == "adc" and text[2] in ("samples", "phase", "marks") or text[:2] == ["rx", "lane"])]
        inside = [(when, text) for when, text in events if start <= when < stop]
        earlier = {w[0] for w in words if w[2] < start}
        kept = [w for w in words if start <= w[2] and w[2] + WORD_PS <= stop and w[0] not in earlier]
        stretches.append((carried + inside, kept))
    return stretches


def check_stretch(case, out, check, events, words, verdict, hints, final=True):
    records = number_quarters(split_quarters(words), verdict)
    if not records:
        verdict.check("link", False, "no frame decoded")
        return None
    zero = check_frame_timing(records, verdict)
    check_link_losses(words, records, host_accesses(events), events, zero, not check.get("loopback"), verdict)
    frames = check_frame_layer(records, verdict)
    header = headers(frames)
    if not header:
        verdict.check("link", False, "no frame out of training")
        return None
    run = Run(case, out, events, frames, header)
    run.hints = hints
    run.final = final

    if check.get("loopback"):
        check_loopback(run, verdict)
        return None
    result = check_channels(run, check, verdict)
    if result is None:
        return None
    check_payload(run, check, verdict)
    if "capture" in check.get("checks", ()):
        check_capture(run, check, result, verdict)
    if check.get("start_clock"):
        check_start_clock(run, check, verdict)
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    verdict = Verdict()
    try:
        if args.selftest:
            selftest(Path(args.out), verdict)
        else:
            run_checks(Path(args.case), Path(args.out), verdict)
    except Exception:
        traceback.print_exc()
        verdict.check("checker", False, "could not complete")
    if not verdict.passed and not verdict.failed:
        verdict.check("checker", False, "no check ran")
    print("%d passed, %d failed" % (len(verdict.passed), len(verdict.failed)))
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
