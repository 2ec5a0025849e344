#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# appleby_maps_model.py : reference model of the MAP scheduler
# ---------------------------------------------------------------------------
"""A trace holds one event a line: 'beat HEX' (a request-stream beat accepted at the pins), 'cut HEX' (the
build cut-off, with the latched timestamp), 'drop' (a trigger dropped for overrun), 'reset' (core reset).
A bench log holds the same events after the word TRACE, with 'out KIND LAST HEX' for each beat that left
the MAP stream and 'end' as its last event.
"""

import argparse
import collections
import sys

FLOWS = 512
CHANNELS = 16
CLASSES = 8
MAX_IES = 240

REQUEST, FLOW_PARAM, CLASS_TABLE, CHANNEL, CONTENTION, GLOBAL = 1, 2, 3, 4, 5, 6
OK, UNKNOWN, RANGE, SEQUENCE, TABLE_INVALID = 0, 1, 2, 3, 4

KIND_IE, KIND_HEADER, KIND_ACK = 0, 1, 2

CONTENTION_SID = 0x3FFF
DATA_IUC = 6
NULL_IUC = 7


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def ie_word(sid, iuc, offset):
    return (sid & 0x3FFF) << 18 | (iuc & 0xF) << 14 | (offset & 0x3FFF)


# ---------------------------------------------------------------------------
# Scheduler state and rules
# ---------------------------------------------------------------------------

class Scheduler:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = [0] * FLOWS
        self.rate = [0] * FLOWS
        self.mask = [0] * FLOWS
        self.level = [0] * FLOWS
        self.pending = [0] * FLOWS
        self.first = [64 * c for c in range(CLASSES)]
        self.depth = [0xFFFF] * CLASSES
        self.offset = [0] * CLASSES
        self.partial = None
        self.minislots = [0] * CHANNELS
        self.region_length = [[0, 0] for _ in range(CHANNELS)]
        self.region_iuc = [[0, 0] for _ in range(CHANNELS)]
        self.sid_base = 0
        self.map_lead = 0
        self.ack_sequence = 0
        self.overrun = 0

    def acknowledge(self, kind, status):
        word = kind << 60 | status << 56 | self.ack_sequence << 48
        self.ack_sequence = (self.ack_sequence + 1) % 256
        return word

    def accept(self, beat):
        """Apply one request-stream beat in arrival order; return its acknowledge word or None."""
        kind = field(beat, 63, 60)
        if kind == REQUEST:
            flow = field(beat, 56, 48)
            minislots = field(beat, 15, 0)
            if self.enable[flow]:
                self.pending[flow] = min(self.pending[flow] + minislots, 0xFFFF)
            return None
        if kind == FLOW_PARAM:
            flow = field(beat, 56, 48)
            self.enable[flow] = field(beat, 32, 32)
            self.rate[flow] = field(beat, 27, 16)
            self.mask[flow] = field(beat, 15, 0)
            if not self.enable[flow]:
                self.level[flow] = 0
                self.pending[flow] = 0
            return self.acknowledge(kind, OK)
        if kind == CLASS_TABLE:
            return self.class_beat(beat)
        if kind == CHANNEL:
            channel = field(beat, 51, 48)
            count = field(beat, 15, 0)
            if count > 16383:
                return self.acknowledge(kind, RANGE)
            self.minislots[channel] = count
            return self.acknowledge(kind, OK)
        if kind == CONTENTION:
            channel = field(beat, 51, 48)
            region = field(beat, 44, 44)
            length = field(beat, 15, 0)
            if length > 16383:
                return self.acknowledge(kind, RANGE)
            self.region_length[channel][region] = length
            self.region_iuc[channel][region] = field(beat, 35, 32)
            return self.acknowledge(kind, OK)
        if kind == GLOBAL:
            self.sid_base = field(beat, 45, 32)
            self.map_lead = field(beat, 31, 0)
            return self.acknowledge(kind, OK)
        return self.acknowledge(kind, UNKNOWN)

    def class_beat(self, beat):
        index = field(beat, 59, 58)
        if index == 0:
            self.partial = {"next": 1, "first": [0] * CLASSES, "depth": [0] * CLASSES}
        elif self.partial is None or index != self.partial["next"]:
            self.partial = None
            return self.acknowledge(CLASS_TABLE, SEQUENCE)
        self.partial["first"][2 * index + 1] = field(beat, 57, 48)
        self.partial["depth"][2 * index + 1] = field(beat, 47, 32)
        self.partial["first"][2 * index] = field(beat, 25, 16)
        self.partial["depth"][2 * index] = field(beat, 15, 0)
        if index < 3:
            self.partial["next"] = index + 1
            return None
        first = self.partial["first"]
        depth = self.partial["depth"]
        self.partial = None
        ordered = all(first[c] <= first[c + 1] for c in range(CLASSES - 1))
        if first[0] != 0 or not ordered or first[CLASSES - 1] > FLOWS:
            return self.acknowledge(CLASS_TABLE, TABLE_INVALID)
        self.first = first
        self.depth = depth
        self.offset = [0] * CLASSES
        return self.acknowledge(CLASS_TABLE, OK)

    def pass_order(self):
        """(flow, class) in the order of one pass, from the current offsets."""
        order = []
        for klass in range(CLASSES):
            low = self.first[klass]
            high = self.first[klass + 1] if klass + 1 < CLASSES else FLOWS
            size = high - low
            for step in range(size):
                order.append((low + (self.offset[klass] + step) % size, klass))
        return order

    def build(self, timestamp):
        """One build at its cut-off; return the MAP set as (kind, last, data) beats."""
        alloc_start = (timestamp + self.map_lead) % (1 << 32)
        overrun = self.overrun
        self.overrun = 0

        # Reservation
        free = list(self.minislots)
        after = [0] * CHANNELS
        ies = [[] for _ in range(CHANNELS)]
        for channel in range(CHANNELS):
            for region in range(2):
                length = min(self.region_length[channel][region], free[channel])
                if self.region_length[channel][region] > 0 and length > 0:
                    ies[channel].append(ie_word(CONTENTION_SID, self.region_iuc[channel][region], after[channel]))
                    after[channel] += length
                    free[channel] -= length

        # Pass and bonding chain
        for flow, klass in self.pass_order():
            refilled = min(self.level[flow] + self.rate[flow], self.depth[klass])
            if not self.enable[flow]:
                self.level[flow] = 0
                self.pending[flow] = 0
                continue
            request = min(self.pending[flow], refilled)
            remaining = request
            sid = (self.sid_base + flow) % (1 << 14)
            for channel in range(CHANNELS):
                usable = self.mask[flow] >> channel & 1 and remaining > 0 and free[channel] > 0
                if usable and len(ies[channel]) < MAX_IES - 1:
                    grant = min(remaining, free[channel])
                    ies[channel].append(ie_word(sid, DATA_IUC, after[channel]))
                    after[channel] += grant
                    free[channel] -= grant
                    remaining -= grant
            granted = request - remaining
            self.level[flow] = refilled - granted
            self.pending[flow] -= granted

        # Rotating offsets
        for klass in range(CLASSES):
            high = self.first[klass + 1] if klass + 1 < CLASSES else FLOWS
            size = high - self.first[klass]
            if size > 0:
                self.offset[klass] = (self.offset[klass] + 1) % size

        # Null IEs and beats
        beats = []
        for channel in range(CHANNELS):
            ies[channel].append(ie_word(0, NULL_IUC, after[channel]))
            count = len(ies[channel])
            header = channel << 60 | count << 52 | overrun << 48 | alloc_start
            beats.append((KIND_HEADER, 0, header))
            pairs = (count + 1) // 2
            for pair in range(pairs):
                high_ie = ies[channel][2 * pair]
                low_ie = ies[channel][2 * pair + 1] if 2 * pair + 1 < count else 0
                beats.append((KIND_IE, int(pair == pairs - 1), high_ie << 32 | low_ie))
        return beats


# ---------------------------------------------------------------------------
# Event parsing
# ---------------------------------------------------------------------------

class ParseError(Exception):
    pass


def parse_event(text):
    words = text.split()
    if not words:
        raise ParseError("empty event")
    name = words[0]
    try:
        if name == "beat" and len(words) == 2:
            return name, int(words[1], 16)
        if name == "cut" and len(words) == 2:
            return name, int(words[1], 16)
        if name in ("drop", "reset", "end") and len(words) == 1:
            return name, None
        if name == "out" and len(words) == 4:
            return name, (int(words[1]), int(words[2]), int(words[3], 16))
    except ValueError:
        pass
    raise ParseError(f"cannot parse {text.strip()!r}")


def beat_text(beat):
    kind, last, data = beat
    return f"out {kind} {last} {data:016x}"


# ---------------------------------------------------------------------------
# Predict: trace to expected stream
# ---------------------------------------------------------------------------

def predict(lines):
    """Expected output lines of a trace, acknowledges at their packet and MAP sets at their cut-off."""
    scheduler = Scheduler()
    output = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        try:
            name, value = parse_event(text)
        except ParseError as error:
            raise ParseError(f"line {number}: {error}")
        if name == "beat":
            ack = scheduler.accept(value)
            if ack is not None:
                output.append(beat_text((KIND_ACK, 1, ack)))
        elif name == "cut":
            output.extend(beat_text(beat) for beat in scheduler.build(value))
        elif name == "drop":
            scheduler.overrun = 1
        elif name == "reset":
            scheduler.reset()
        else:
            raise ParseError(f"line {number}: '{name}' does not belong in a trace")
    return output


# ---------------------------------------------------------------------------
# Check: bench log against the prediction
# ---------------------------------------------------------------------------

class LogChecker:
    def __init__(self, name):
        self.name = name
        self.scheduler = Scheduler()
        self.acks = collections.deque()
        self.sets = collections.deque()
        self.position = 0
        self.cuts = 0
        self.sets_done = 0
        self.errors = []
        self.checked = 0
        self.ended = False

    def error(self, number, text):
        self.errors.append(f"{self.name}:{number}: {text}")

    def event(self, number, name, value):
        if self.ended:
            self.error(number, "event after 'end'")
        elif name == "beat":
            ack = self.scheduler.accept(value)
            if ack is not None:
                self.acks.append((ack, self.cuts))
        elif name == "cut":
            self.sets.append(self.scheduler.build(value))
            self.cuts += 1
        elif name == "drop":
            self.scheduler.overrun = 1
        elif name == "reset":
            self.scheduler.reset()
            self.acks.clear()
            self.sets.clear()
            self.position = 0
            self.cuts = self.sets_done
        elif name == "out":
            self.output(number, value)
        elif name == "end":
            self.ended = True
            if self.acks or self.sets:
                self.error(number, f"{len(self.acks)} acknowledges and {len(self.sets)} MAP sets never left")

    def output(self, number, beat):
        kind, last, data = beat
        self.checked += 1
        if kind == KIND_ACK:
            if self.position:
                self.error(number, f"acknowledge {data:016x} inside a MAP set")
            elif not self.acks:
                self.error(number, f"acknowledge {data:016x} not expected")
            else:
                expected, after_sets = self.acks.popleft()
                if (KIND_ACK, 1, expected) != beat:
                    self.error(number, f"got {beat_text(beat)}, expected {beat_text((KIND_ACK, 1, expected))}")
                if self.sets_done < after_sets:
                    self.error(number, f"acknowledge {data:016x} left before the MAP set that it must follow")
            return
        if not self.sets:
            self.error(number, f"MAP beat {beat_text(beat)} not expected")
            return
        expected = self.sets[0][self.position]
        if expected != beat:
            self.error(number, f"MAP set beat {self.position}: got {beat_text(beat)}, expected {beat_text(expected)}")
        self.position += 1
        if self.position == len(self.sets[0]):
            self.sets.popleft()
            self.position = 0
            self.sets_done += 1


def check(paths):
    failed = False
    for path in paths:
        checker = LogChecker(path)
        try:
            with open(path, errors="replace") as log:
                for number, line in enumerate(log, 1):
                    if not line.startswith("TRACE"):
                        continue
                    try:
                        name, value = parse_event(line[len("TRACE"):])
                    except ParseError as error:
                        checker.error(number, str(error))
                        continue
                    checker.event(number, name, value)
        except OSError as error:
            checker.errors.append(f"{path}: {error}")
        if not checker.ended:
            checker.errors.append(f"{path}: no 'TRACE end' line, so the log is incomplete")
        if checker.checked == 0:
            checker.errors.append(f"{path}: no output beat was checked")
        for text in checker.errors[:20]:
            print(text)
        verdict = "FAIL" if checker.errors else "PASS"
        print(f"MODEL {verdict} {path}: {checker.checked} beats, {checker.sets_done} MAP sets, {len(checker.errors)} errors")
        failed |= bool(checker.errors)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Appleby-MAPS reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    predicting = commands.add_parser("predict", help="print the expected MAP stream of a trace")
    predicting.add_argument("trace")
    predicting.add_argument("--expect", help="compare with a stored expected stream instead of printing")
    checking = commands.add_parser("check", help="check bench logs against the model")
    checking.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "check":
        return check(arguments.logs)

    try:
        with open(arguments.trace) as trace:
            output = predict(trace.readlines())
    except (OSError, ParseError) as error:
        print(f"{arguments.trace}: {error}")
        return 1
    if not arguments.expect:
        print("\n".join(output))
        return 0
    with open(arguments.expect) as stored:
        expected = [line.strip() for line in stored if line.strip() and not line.startswith("#")]
    if expected != output:
        differ = next((index for index, pair in enumerate(zip(expected, output)) if pair[0] != pair[1]),
                      min(len(expected), len(output)))
        print(f"{arguments.trace}: differs from {arguments.expect} at output line {differ + 1}")
        return 1
    print(f"{arguments.trace}: {len(output)} output beats as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
