#!/usr/bin/env python3
"""Replay a testbench trace (run with +trace) through the reference model.

Every release outcome that the bench accepted is decided again by the model:
the lists from the enqueues, releases and flushes in slot order, and the SP
state from the armed entries and events that the bench traced. The model's
outcome must be one the bench allowed, and a granted frame must match.
"""
import argparse
import re
import sys

from psb_model import (
    ARM_LEAD, EMPTY, GRANTED, NO_SP, OVER_BUDGET, AC_LSB, Entry, ModelError, Queues,
)

FIELD = re.compile(r"(\w+)=(\S+)")
NAMES = {GRANTED: "GRANTED", EMPTY: "EMPTY", NO_SP: "NO_SP", OVER_BUDGET: "OVER_BUDGET"}


def read_trace(path):
    events = []
    with open(path) as log:
        for order, line in enumerate(log):
            if not line.startswith("TRACE "):
                continue
            kind = line.split()[1]
            fields = dict(FIELD.findall(line))
            if kind == "enqueue":
                key = (int(fields["slot"]), 1)
            elif kind == "release":
                key = (int(fields["edge0"]), 0)
            elif kind in ("arm", "event", "flush", "reset"):
                key = (int(fields["edge"]), 2)
            else:
                continue
            events.append((key, order, kind, fields))
    events.sort()
    return events


class Replay:
    def __init__(self):
        self.queues = Queues()
        self.armed = {}
        self.checked = 0
        self.ambiguous = 0
        self.faults = []

    def arm(self, fields):
        station = int(fields["sta"])
        start = int(fields["start"])
        finish = int(fields["finish"])
        entry = Entry(station, start, finish, finish - start, int(fields["rate"]), 0)
        entry.slack = int(fields["slack"])
        entry.txop = int(fields["txop"])
        entry.scheduled = fields["sched"] == "1"
        entry.edge = int(fields["edge"])
        entry.closed_at = None
        self.armed.setdefault(station, []).append(entry)

    def entry_for(self, station, edge, tsf):
        """The newest entry in place when the release was decided (E3)."""
        for entry in reversed(self.armed.get(station, [])):
            if entry.scheduled and tsf + ARM_LEAD < entry.start:
                continue
            if not entry.scheduled and entry.edge > edge:
                continue
            if entry.closed_at is not None and entry.closed_at <= edge:
                return None
            return entry
        return None

    def release(self, fields):
        station = int(fields["sta"])
        edge = int(fields["edge0"]) + 3
        tsf = int(fields["tsf"])
        allowed = {index for index, bit in enumerate(reversed(fields["allowed"])) if bit == "1"}
        seen = int(fields["status"])

        entry = self.entry_for(station, edge, tsf)
        head = self.queues.head_frame(station)
        if entry is None or not entry.is_open(tsf):
            decided = NO_SP
        elif head is None:
            decided = EMPTY
        else:
            entry.advance(tsf)
            decided = GRANTED if entry.admits(int(fields["length"])) else OVER_BUDGET

        self.checked += 1
        if len(allowed) > 1:
            self.ambiguous += 1
        if decided not in allowed:
            self.faults.append(f"release of station {station} at edge {edge - 3}: model {NAMES[decided]}, "
                               f"bench allowed {sorted(NAMES[a] for a in allowed)}")
        if seen != GRANTED:
            return
        if head is None:
            self.faults.append(f"release of station {station} at edge {edge - 3} granted with an empty model list")
            return
        desc, ac, last = self.queues.release(station)
        if desc != int(fields["desc"], 16) or ac != int(fields["ac"]) or int(last) != int(fields["last"]):
            self.faults.append(f"release of station {station} at edge {edge - 3}: frame differs from the model")
        if entry is not None:
            entry.take(int(fields["length"]))

    def run(self, events):
        for _, _, kind, fields in events:
            if kind == "enqueue":
                desc = int(fields["desc"], 16) & ((1 << AC_LSB) - 1)
                self.queues.enqueue(int(fields["sta"]), int(fields["ac"]), desc)
            elif kind == "release":
                self.release(fields)
            elif kind == "arm":
                self.arm(fields)
            elif kind == "event" and fields["kind"] == "1":
                for entry in self.armed.get(int(fields["sta"]), []):
                    if entry.closed_at is None:
                        entry.closed_at = int(fields["edge"])
            elif kind == "flush":
                station = int(fields["sta"])
                count = int(fields["count"])
                if count == self.queues.count[station]:
                    self.queues.flush(station)
                else:
                    for _ in range(count):
                        self.queues.release(station)
            elif kind == "reset":
                self.queues = Queues()
                self.armed = {}
        self.queues.check()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+", help="bench logs written with +trace")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.logs:
        replay = Replay()
        try:
            replay.run(read_trace(path))
        except ModelError as error:
            replay.faults.append(f"model: {error}")
        print(f"{path}: {replay.checked} releases, {replay.ambiguous} with more than one allowed outcome, "
              f"{len(replay.faults)} disagreements")
        for fault in replay.faults[:20]:
            print(f"  {fault}")
        failed |= bool(replay.faults) or replay.checked == 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
