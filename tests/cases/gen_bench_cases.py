#!/usr/bin/env python3
"""Writes the directed testbench cases (conflict.hex, starvation.hex) from the reference model."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from flits import Data, Request, Response  # noqa: E402
from hop_model import CCW, CW  # noqa: E402
from scenario import Scenario  # noqa: E402

HOME = 9
DRAIN = 300
DEPTH = 32
HALF = DEPTH // 2

# Record kinds, as tamarisk_hop_tb.sv reads them
DRIVE_REQ, DRIVE_DAT, DRIVE_RSP, SLICE_READY = 1, 2, 3, 4
EXPECT_LOOKUP, EXPECT_RESPONSE, EXPECT_SLICE_REQUEST, EXPECT_COUNTER = 5, 6, 7, 8
SEGMENT, SEGMENT_END, FILE_END = 9, 10, 15

COUNTER_ADDRESSES = {"accepted": 0x04, "bounced": 0x05, "displaced": 0x06, "escalated": 0x07,
                     "replayed": 0x08, "corrected": 0x09, "uncorrectable": 0x0A, "stale": 0x0B}


def record(kind, cycle=0, ring=0, aux=0, payload=0):
    return f"{cycle:04x}{kind:x}{ring:x}{aux:05x}{payload:073x}"


def requester(stop, side=0):
    return stop << 1 | side


class Case:
    """One segment: stimulus on the block's ports and what the model says must come out."""

    def __init__(self, number, title):
        self.number = number
        self.title = title
        self.s = Scenario(title, stop_id=HOME, depth=DEPTH)
        self.lookups = []
        self.last = 0

    def request(self, cycle, ring, **fields):
        request = self.s.request(cycle, ring, **fields)
        self.lookups.append((cycle, ring, request))
        self.last = max(self.last, cycle + 4)
        return request

    def write_data(self, cycle, ring, who, txn, beat, data):
        self.s.write_data(cycle, ring, who, txn, beat, data)
        self.last = max(self.last, cycle + 4)

    def filler(self, first, last, ring):
        filler = Response(requester=requester(28), txn=63, kind=0, home=31).pack()
        for cycle in range(first, last):
            self.s.response_in(cycle, ring, filler)
        self.last = max(self.last, last)

    def data_filler(self, first, last, ring, gaps=()):
        passing = Data.encoded(28, requester(28), 63, 0, 0x5A5A).pack()
        for cycle in range(first, last):
            if cycle not in gaps:
                assert self.s.data[cycle][ring] is None, (cycle, ring)
                self.s.data[cycle][ring] = passing
        self.last = max(self.last, last)

    def run(self):
        self.s.slice_ready(self.last, True)
        self.s.run(self.last + DRAIN)
        return self

    def bounced(self, index):
        cycle, ring, _ = self.lookups[index]
        return self.s.req_out(cycle + 3, ring) is not None

    def records(self):
        lines = [record(SEGMENT, aux=self.number)]
        s = self.s
        for cycle in sorted(s.requests):
            for ring in (CW, CCW):
                if s.requests[cycle][ring] is not None:
                    lines.append(record(DRIVE_REQ, cycle, ring, payload=s.requests[cycle][ring]))
        for cycle in sorted(s.data):
            for ring in (CW, CCW):
                if s.data[cycle][ring] is not None:
                    lines.append(record(DRIVE_DAT, cycle, ring, payload=s.data[cycle][ring]))
        for cycle in sorted(s.responses_in):
            for ring in (CW, CCW):
                if s.responses_in[cycle][ring] is not None:
                    lines.append(record(DRIVE_RSP, cycle, ring, payload=s.responses_in[cycle][ring]))
        for cycle, value in s.ready_changes:
            if cycle < self.last:
                lines.append(record(SLICE_READY, cycle, aux=int(value)))
        for cycle, ring, _ in self.lookups:
            out = s.req_out(cycle + 3, ring)
            lines.append(record(EXPECT_LOOKUP, cycle + 3, ring, aux=int(out is not None), payload=out or 0))
        for ring, response in s.responses():
            if response.home != 31:
                lines.append(record(EXPECT_RESPONSE, ring=ring, payload=response.pack()))
        for request in s.slice_requests():
            lines.append(record(EXPECT_SLICE_REQUEST, aux=1, payload=request.pack() & ~(1 << 52)))
        for name, address in COUNTER_ADDRESSES.items():
            lines.append(record(EXPECT_COUNTER, aux=address, payload=s.model.counters[name]))
        lines.append(record(SEGMENT_END, self.last))
        return lines


# Conflicts

def tie(number, title, cw_fields, ccw_fields, cw_wins):
    case = Case(number, title)
    case.request(0, CW, requester=requester(20), txn=1, write=0, address=0xA0, **cw_fields)
    case.request(0, CCW, requester=requester(21), txn=1, write=0, address=0xA0, **ccw_fields)
    case.run()
    assert case.bounced(0) != cw_wins and case.bounced(1) == cw_wins, title
    return case


def hold_port(case):
    """The slice takes nothing, and a first read sits on the request port."""
    case.s.slice_ready(0, False)
    case.request(0, CW, requester=requester(22), txn=0, write=0, address=0xB0)


def next_cycle_displacement(number):
    case = Case(number, "same line in the next cycle displaces, the one after bounces")
    hold_port(case)
    case.request(1, CW, requester=requester(20), txn=1, write=0, address=0xA1, stamped=1, stamp=100)
    case.request(2, CCW, requester=requester(21), txn=1, write=0, address=0xA1, stamped=1, stamp=90)
    case.request(3, CW, requester=requester(23), txn=1, write=0, address=0xA1, stamped=1, stamp=95)
    case.run()
    assert [case.bounced(i) for i in (1, 2, 3)] == [False, False, True]
    assert case.s.model.counters["displaced"] == 1
    return case


def against_state(number, title, write):
    case = Case(number, title)
    hold_port(case)
    case.request(1, CW, requester=requester(20), txn=2, write=int(write), address=0xA2, stamped=1, stamp=50)
    case.request(4, CCW, requester=requester(21), txn=2, write=0, address=0xA2, stamped=1, stamp=60)
    case.request(6, CCW, requester=requester(23), txn=2, write=0, address=0xA2, stamped=1, stamp=40)
    case.request(8, CW, requester=requester(24), txn=2, write=1, address=0xA2, stamped=1, stamp=45)
    case.run()
    assert [case.bounced(i) for i in (1, 2, 3, 4)] == [False, True, False, True], title
    return case


def against_issued(number):
    case = Case(number, "an entry on the slice port with sl_req_ready low is never displaced")
    case.s.slice_ready(0, False)
    case.request(0, CW, requester=requester(20), txn=3, write=0, address=0xA3, stamped=1, stamp=500)
    case.request(5, CCW, requester=requester(21), txn=3, write=0, address=0xA3, stamped=1, stamp=10, bounces=9)
    case.request(6, CW, requester=requester(23), txn=3, write=1, address=0xA3, stamped=1, stamp=11)
    case.run()
    assert case.bounced(1) and case.bounced(2)
    return case


def against_respond(number):
    case = Case(number, "a write waiting to respond matches no lookup")
    writer = requester(20)
    case.request(0, CW, requester=writer, txn=4, write=1, address=0xA4)
    case.write_data(2, CW, writer, 4, 0, 0x1111)
    case.write_data(3, CW, writer, 4, 1, 0x2222)
    case.filler(0, 120, CCW)
    case.request(90, CW, requester=requester(21), txn=4, write=0, address=0xA4)
    case.run()
    assert not case.bounced(1)
    return case


def three_way(number):
    case = Case(number, "entry stamp 0, CW lookup 800, CCW lookup 400 on one line: the oldest by age wins")
    hold_port(case)
    case.request(1, CW, requester=requester(20), txn=5, write=0, address=0xA5, stamped=1, stamp=0)
    case.request(3, CW, requester=requester(21), txn=5, write=0, address=0xA5, stamped=1, stamp=800)
    case.request(3, CCW, requester=requester(23), txn=5, write=0, address=0xA5, stamped=1, stamp=400)
    case.run()
    assert case.bounced(2) and not case.bounced(3) and case.s.model.counters["displaced"] == 1
    return case


def full_half(number):
    case = Case(number, "a full half bounces the winner that needs an entry, and the old entry stays")
    for i in range(HALF):
        case.request(i, CW, requester=requester(10 + i % 8, i // 8), txn=6, write=1, address=0x100 + i)
    case.request(20, CW, requester=requester(20), txn=7, write=0, address=0xA6, stamped=1, stamp=5)
    case.request(20, CCW, requester=requester(21), txn=7, write=0, address=0xA6, stamped=1, stamp=9)
    case.request(22, CW, requester=requester(23), txn=7, write=1, address=0x105, stamped=1, stamp=1000)
    case.request(23, CCW, requester=requester(24), txn=7, write=1, address=0x106, stamped=1, stamp=1000)
    case.run()
    assert [case.bounced(HALF + i) for i in range(4)] == [True, True, True, False]
    assert case.s.model.counters["displaced"] == 1
    return case


def freed_by_last_read_beat(number):
    case = Case(number, "a read's entry is live in the cycle after its last beat and taken in the one after that")
    for i in range(HALF - 1):
        case.request(i, CW, requester=requester(10 + i % 8, i // 8), txn=11, write=1, address=0x300 + i)
    case.request(15, CW, requester=requester(20), txn=11, write=0, address=0x3A0)
    for i in range(24):
        case.request(18 + i, CW, requester=requester(21 + i % 3, i % 2), txn=12 + i // 6, write=0,
                     address=0x3B0 + i)
    case.request(27, CCW, requester=requester(24), txn=11, write=0, address=0x3A0)
    case.request(28, CCW, requester=requester(25), txn=11, write=0, address=0x3A0)
    case.run()
    accepted = [i for i in range(HALF, HALF + 24) if not case.bounced(i)]
    cycle, _, _ = case.lookups[accepted[0]]
    last_beat = min(c for c, name, details in case.s.model.events if name == "read_beat" and details["beat"] == 1)
    lookup = cycle + 2
    assert last_beat == 28 and lookup == last_beat + 2, (lookup, last_beat)
    assert case.bounced(HALF + 24) and not case.bounced(HALF + 25)
    return case


def read_data_in_emptied_slots(number):
    case = Case(number, "read data leaves in the data slots emptied by ejected write data")
    writer = requester(20)
    case.request(0, CW, requester=requester(21), txn=13, write=0, address=0x3C0)
    case.request(20, CCW, requester=writer, txn=13, write=1, address=0x3C1)
    case.data_filler(0, 60, CCW, gaps=(30, 31))
    case.write_data(30, CCW, writer, 13, 0, 0x3333)
    case.write_data(31, CCW, writer, 13, 1, 0x4444)
    case.run()
    out = [case.s.trace[cycle][1].dat_out[CCW] for cycle in (33, 34)]
    assert [Data.unpack(flit).requester for flit in out] == [requester(21), requester(21)]
    return case


def equal_stamps_against_entries(number, first_free):
    """Every held entry of both halves is probed from both rings with its own stamp while each half keeps a
    free entry, so the lookup would take that entry if it won. Escalation alternates over the entries."""
    free = 0 if first_free else HALF - 1
    case = Case(number, f"lookups with the stamp of a waiting entry are bounced, entry {free} of each half free")
    first = 0
    if first_free:
        # The reads hold the first entry of each half on the held slice port until the writes have taken the others
        case.s.slice_ready(0, False)
        case.s.slice_ready(18, True)
        for ring in (CW, CCW):
            case.request(0, ring, requester=requester(19, ring), txn=20, write=0, address=0x440 + ring)
        first = 1

    # Writes with no data keep their entries waiting in Data
    entries = []
    for i in range(HALF):
        if i == free:
            continue
        for ring in (CW, CCW):
            stamp = (1000 + 67 * i + 509 * ring) % 1024
            address = 0x400 + 0x20 * ring + i
            bounces = 8 if i % 2 == first else 0
            case.request(i, ring, requester=requester(10 + i % 8, ring), txn=20 + i // 8, write=1,
                         address=address, stamped=1, stamp=stamp, bounces=bounces)
            entries.append((ring * HALF + i, address, stamp, bounces))
    entries.sort()

    # No line from both rings in one cycle, so that only the tie with the entry decides
    probes = len(case.lookups)
    held_count = len(entries)
    for k in range(held_count):
        for ring in (CW, CCW):
            _, address, stamp, bounces = entries[(k + held_count // 2 * ring) % held_count]
            case.request(40 + k, ring, requester=requester(20, ring), txn=k, write=0, address=address,
                         stamped=1, stamp=stamp, bounces=bounces + k % 4)
    case.s.run(40)
    held = case.s.model.entries
    assert held[free].state == held[HALF + free].state == "Free"
    assert all(held[index].request.address == address for index, address, _, _ in entries)
    case.run()
    assert all(case.bounced(i) for i in range(probes, probes + 2 * held_count)), case.title
    assert case.s.model.counters["displaced"] == 0
    return case


def conflict_cases():
    cases = [
        tie(1, "tie of equal stamps: CW wins", {"stamped": 1, "stamp": 30}, {"stamped": 1, "stamp": 30}, True),
        tie(2, "equal age, only CCW escalated", {"stamped": 1, "stamp": 30},
            {"stamped": 1, "stamp": 30, "bounces": 8}, False),
        tie(3, "equal age, both escalated: CW wins", {"stamped": 1, "stamp": 7, "bounces": 9},
            {"stamped": 1, "stamp": 7, "bounces": 12}, True),
        tie(4, "CCW older", {"stamped": 1, "stamp": 100}, {"stamped": 1, "stamp": 90}, False),
        tie(5, "a stamp equal to the counter has age 0", {"stamped": 1, "stamp": 0}, {"stamped": 1, "stamp": 1000},
            False),
        tie(6, "new requests: CW stamped first", {}, {}, True),
        next_cycle_displacement(7),
        against_state(8, "lookups against a Data entry", write=True),
        against_state(9, "lookups against a Ready entry", write=False),
        against_issued(10),
        against_respond(11),
        three_way(12),
        full_half(13),
        freed_by_last_read_beat(14),
        read_data_in_emptied_slots(15),
        equal_stamps_against_entries(16, first_free=True),
        equal_stamps_against_entries(17, first_free=False),
        tie(18, "stamps 512 apart: the one given first is older", {"stamped": 1, "stamp": 700},
            {"stamped": 1, "stamp": 188}, False),
        tie(19, "equal stamps of 1023, both escalated: CW wins", {"stamped": 1, "stamp": 1023, "bounces": 15},
            {"stamped": 1, "stamp": 1023, "bounces": 8}, True),
    ]
    return cases


# Starvation

def escalation(number):
    case = Case(number, "bounce count rises to 8, escalates, and holds at 15")
    case.s.slice_ready(0, False)
    case.request(0, CW, requester=requester(20), txn=8, write=0, address=0xC0)
    probe = dict(requester=requester(21), txn=8, write=0, address=0xC0)
    case.request(2, CCW, **probe)
    bounces = 1
    for resend in range(17):
        case.request(6 + 4 * resend, CCW, **probe, stamped=1, stamp=1, bounces=bounces)
        bounces = min(bounces + 1, 15)
    case.run()
    assert all(case.bounced(i) for i in range(1, 19))
    assert Request.unpack(case.s.req_out(case.lookups[-1][0] + 3, CCW)).bounces == 15
    assert case.s.model.counters["escalated"] == 10
    return case


def wrapped_stamp(number):
    case = Case(number, "A0: a request stamped more than half the range before a fresh one is the older")
    hot = 0xC1
    starving = dict(requester=requester(22), txn=9, write=0, address=hot)
    case.s.slice_ready(0, False)
    case.request(0, CW, requester=requester(20), txn=9, write=0, address=hot)
    case.request(2, CW, **starving)
    for bounce in range(1, 9):
        case.request(2 + 4 * bounce, CW, **starving, stamped=1, stamp=1, bounces=bounce)
    cycle = 40
    for i in range(620):
        ring = i % 2
        case.request(cycle, ring, requester=requester(22, 1), txn=i % 64, write=0, address=0x1000 + i)
        cycle += ring
    case.s.slice_ready(cycle, True)
    cycle += 200
    fresh = case.request(cycle, CCW, requester=requester(23), txn=9, write=0, address=hot)
    again = case.request(cycle, CW, **starving, stamped=1, stamp=1, bounces=9)
    case.run()
    model = case.s.model
    assert case.bounced(len(case.lookups) - 2) and not case.bounced(len(case.lookups) - 1)
    assert model.stamp_counter > 513
    del fresh, again
    return case


def reserved_half(number):
    case = Case(number, "an escalated request that finds its half full reserves it")
    for i in range(HALF):
        case.request(i, CCW, requester=requester(10 + i % 8, i // 8), txn=10, write=1, address=0x200 + i)
    case.request(18, CCW, requester=requester(20), txn=10, write=0, address=0xD0, stamped=1, stamp=3, bounces=8)
    case.request(20, CCW, requester=requester(21), txn=10, write=0, address=0xD1, stamped=1, stamp=2, bounces=9)
    case.run()
    assert case.s.model.reservation[CCW] == (requester(20), 10)
    return case


def starvation_cases():
    return [escalation(1), wrapped_stamp(2), reserved_half(3)]


def write(folder, name, cases):
    lines = [f"// Generated by tests/cases/gen_bench_cases.py from the reference model in model/; do not edit"]
    if DEPTH != 32:
        lines.append(f"// TRACKER_DEPTH {DEPTH}")
    for case in cases:
        lines.append(f"// case {case.number}: {case.title}")
        lines.extend(case.records())
    lines.append(record(FILE_END))
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=32, help="TRACKER_DEPTH of the bench that plays the cases")
    parser.add_argument("--out", default=HERE, help="folder for the case files")
    options, _ = parser.parse_known_args()
    DEPTH = options.depth
    HALF = DEPTH // 2
    write(options.out, "conflict.hex", conflict_cases())
    write(options.out, "starvation.hex", starvation_cases())
