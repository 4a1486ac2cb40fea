"""Cycle-level reference model of Tamarisk-HOP at its ports.

Call step() once per clk cycle with the inputs of that cycle. It returns the
outputs of the same cycle, which come from registers and so do not depend on
the inputs given. Choices that the interface leaves free (which Ready entry the
arbiter takes, which waiting response goes first) are made by hooks, so that a
checker can replay what a design did and ask the model whether it was legal.
"""

from dataclasses import dataclass, field as dc_field

from flits import Data, Request, Response, RETRY, SliceRequest, WRITE_DONE, decode_beat

FREE, DATA, READY, ISSUED, RESPOND = "Free", "Data", "Ready", "Issued", "Respond"
CW, CCW = 0, 1
WRITE_QUEUE_BEATS = 4
READ_QUEUE_FLITS = 4
HOP_ID = 0x484F5001
WRAPPED = 1024

COUNTERS = {0x04: "accepted", 0x05: "bounced", 0x06: "displaced", 0x07: "escalated",
            0x08: "replayed", 0x09: "corrected", 0x0A: "uncorrectable", 0x0B: "stale"}


@dataclass
class Entry:
    state: str = FREE
    serial: int = 0
    request: Request = None
    stamp: int = 0
    age: int = 0
    escalated: bool = False
    beats: list = dc_field(default_factory=lambda: [None, None])
    response: Response = None
    read_beat0: bool = False
    beats_sent: int = 0
    releasing: bool = False


@dataclass
class Lookup:
    request: Request
    direction: int
    stamp: int
    escalated: bool


@dataclass
class Inputs:
    req_in: list = dc_field(default_factory=lambda: [None, None])
    rsp_in: list = dc_field(default_factory=lambda: [None, None])
    dat_in: list = dc_field(default_factory=lambda: [None, None])
    sl_req_ready: bool = True
    cpl: tuple = None                       # (tag, status)
    wd_ready: list = dc_field(default_factory=lambda: [True, True])
    rd: list = dc_field(default_factory=lambda: [None, None])     # (data, tag, last) per direction
    flush_ack: bool = False


@dataclass
class Outputs:
    req_out: list
    rsp_out: list
    dat_out: list
    sl_req: SliceRequest
    sl_cpl_ready: bool
    wd: list                                # (data, tag, last, poison) or None per direction
    rd_ready: list
    flush_req: bool


class HopModel:
    def __init__(self, depth=32, b0=False, select_hook=None, respond_hook=None):
        self.depth = depth
        self.half = depth // 2
        self.threshold = 4 if b0 else 8
        self.b0 = b0
        self.select_hook = select_hook
        self.respond_hook = respond_hook
        self.epoch = 0
        self.cycle = 0
        self.events = []
        self.req_lane = [[None] * 3 for _ in range(2)]
        self.rsp_lane = [[None] * 2 for _ in range(2)]
        self.dat_lane = [[None] * 3 for _ in range(2)]
        self.in_reset = False
        self.rr_reset_seen = False
        self._clear()

    # Reset state

    def _clear(self):
        self.entries = [Entry() for _ in range(self.depth)]
        self.serial = 0
        self.stamp_counter = 0
        self.reservation = [None, None]
        self.cw_enable = False
        self.ccw_enable = False
        self.stop_id = 0
        self.flush = "wait_low"
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.esc_wins = 0
        self.esc_wins_sticky = False
        self.esc_win_lookups = set()
        self.last_half = None
        self.pointer = [self.half - 1, self.depth - 1]
        self.slice_request = None
        self.write_queue = [[], []]
        self.write_out = [None, None]
        self.read_queue = [[], []]
        self.respond_order = []
        self.shadow = []

    def half_of(self, index):
        return index // self.half

    def half_range(self, direction):
        return range(direction * self.half, (direction + 1) * self.half)

    def enabled(self, ring):
        return self.cw_enable if ring == CW else self.ccw_enable

    def tag(self, index):
        return self.epoch << 5 | index

    # Registers

    def read_register(self, address):
        if address == 0x00:
            return 0, HOP_ID
        if address == 0x01:
            return 0, int(self.cw_enable) | int(self.ccw_enable) << 1 | self.stop_id << 8
        if address == 0x02:
            return 0, (int(self.flush == "done") | int(self.reservation[CW] is not None) << 1
                       | int(self.reservation[CCW] is not None) << 2 | self.epoch << 3)
        if address in COUNTERS:
            return 0, self.counters[COUNTERS[address]] & 0xFFFFFFFF
        if address == 0x0C and self.b0:
            return 0, self.esc_wins | int(self.esc_wins_sticky) << 8
        return 2, None

    def write_register(self, address, value):
        if address == 0x01:
            self.cw_enable = bool(value & 1)
            self.ccw_enable = bool(value >> 1 & 1)
            self.stop_id = value >> 8 & 0x1F
            return 0
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
            return 0
        if address == 0x0C and self.b0:
            self.esc_wins = 0
            self.esc_wins_sticky = False
            return 0
        if address in (0x00, 0x02):
            return 0
        return 2

    # Ordering rules

    def age(self, stamp):
        """Age of a lookup's stamp against the counter in the lookup's cycle."""
        return (self.stamp_counter - stamp) % 1024

    def beats(self, a_age, a_escalated, b_age, b_escalated, a_lookup=None, b_lookup=None):
        """A beats B, or None when the tie rules decide. B0 escalation wins are noted per winning lookup."""
        if self.b0 and a_escalated != b_escalated:
            winner, winner_age, loser_age = ((a_lookup, a_age, b_age) if a_escalated
                                             else (b_lookup, b_age, a_age))
            if winner is not None and winner_age <= loser_age:
                self.esc_win_lookups.add(id(winner))
            return a_escalated
        if a_age != b_age:
            return a_age > b_age
        if a_escalated != b_escalated:
            return a_escalated
        return None

    def lookup_beats_entry(self, lookup, entry):
        result = self.beats(self.age(lookup.stamp), lookup.escalated, entry.age, entry.escalated, lookup)
        return bool(result)

    def cw_beats_ccw(self, cw, ccw):
        result = self.beats(self.age(cw.stamp), cw.escalated, self.age(ccw.stamp), ccw.escalated, cw, ccw)
        return True if result is None else result

    # Outputs

    def outputs(self):
        quiet = self.in_reset
        wd = []
        for direction in (CW, CCW):
            beat = None if quiet else self.write_out[direction]
            wd.append(None if beat is None else (beat["data"], beat["tag"], beat["last"], beat["poison"]))
        return Outputs(
            req_out=[slot["flit"] if slot else None for slot in (lane[2] for lane in self.req_lane)],
            rsp_out=[lane[1] for lane in self.rsp_lane],
            dat_out=[slot["flit"] if slot else None for slot in (lane[2] for lane in self.dat_lane)],
            sl_req=None if quiet else self.slice_request,
            sl_cpl_ready=not quiet,
            wd=wd,
            rd_ready=[not quiet and len(self.read_queue[d]) < READ_QUEUE_FLITS for d in (CW, CCW)],
            flush_req=not quiet and self.flush == "request")

    def log(self, kind, **details):
        self.events.append((self.cycle, kind, details))

    # One cycle

    def step(self, inputs, reset=False, rr_reset=False):
        """rr_reset: the register-ring domain was seen in reset during this cycle."""
        out = self.outputs()
        if reset:
            if not self.in_reset:
                self.rr_reset_seen = False
            self.rr_reset_seen |= rr_reset
            self._step_reset(inputs)
        else:
            if self.in_reset:
                self.in_reset = False
                self.epoch = 0 if self.rr_reset_seen else self.epoch ^ 1
            self._step(inputs, out)
        self.cycle += 1
        return out

    def _step_reset(self, inputs):
        self.in_reset = True
        self._clear()
        for ring in (CW, CCW):
            lane = self.req_lane[ring]
            lane[2] = {"flit": lane[1]["flit"]} if lane[1] else None
            lane[1] = {"flit": lane[0]["flit"], "eject": False} if lane[0] else None
            lane[0] = None if inputs.req_in[ring] is None else {"flit": inputs.req_in[ring]}
            lane = self.rsp_lane[ring]
            lane[1] = lane[0]
            lane[0] = inputs.rsp_in[ring]
            lane = self.dat_lane[ring]
            lane[2] = lane[1]
            lane[1] = lane[0]
            lane[0] = None if inputs.dat_in[ring] is None else {"flit": inputs.dat_in[ring]}

    def _step(self, inputs, out):
        entries = self.entries
        flush_done = self.flush == "done"
        released = [e for e in entries if e.releasing]
        shadow_for_data = self.shadow
        self.shadow = [(i, e.serial, e.request.requester, e.request.txn, e.beats[0] is not None,
                        e.beats[1] is not None) for i, e in enumerate(entries) if e.state == DATA]

        # Arbiter
        selected = None
        port_free = self.slice_request is None or inputs.sl_req_ready
        if self.slice_request is not None and inputs.sl_req_ready:
            self.log("slice_request_taken", request=self.slice_request)
            self.slice_request = None
        if port_free and flush_done:
            selected = self.select()
            if selected is not None:
                entry = entries[selected]
                entry.state = ISSUED
                entry.beats_sent = 0
                entry.read_beat0 = False
                request = entry.request
                self.slice_request = SliceRequest(
                    address=request.address, write=request.write, tag=self.tag(selected),
                    requester=request.requester, txn=request.txn, stamp=entry.stamp,
                    bounces=request.bounces, escalated=int(entry.escalated),
                    direction=self.half_of(selected))
                if request.write:
                    self._queue_write_beats(selected)
                self.log("select", entry=selected)

        # Lookups
        lookups = [None, None]
        for ring in (CW, CCW):
            slot = self.req_lane[ring][1]
            if slot and slot.get("eject"):
                lookups[ring] = Lookup(Request.unpack(slot["flit"]), ring, slot["stamp"],
                                       slot["escalated"])
        outcomes = self.lookup(lookups, flush_done)
        new_req_out = [None, None]
        for ring in (CW, CCW):
            slot = self.req_lane[ring][1]
            if slot is None:
                continue
            if not slot.get("eject"):
                new_req_out[ring] = {"flit": slot["flit"]}
            elif outcomes[ring] == "bounce":
                lookup = lookups[ring]
                new_req_out[ring] = {"flit": lookup.request.as_retry(lookup.stamp).pack()}

        # Write entries with both beats
        for entry in entries:
            if entry.state == DATA and entry.beats[0] is not None and entry.beats[1] is not None:
                entry.state = READY

        # Data lanes
        new_dat_out = [None, None]
        ejected = [False, False]
        for ring in (CW, CCW):
            slot = self.dat_lane[ring][1]
            if slot is None:
                continue
            if self._data_match(ring, slot["flit"], shadow_for_data):
                ejected[ring] = True
            else:
                new_dat_out[ring] = {"flit": slot["flit"]}

        # Slice ports
        self._completion(inputs, flush_done)
        self._read_beats(inputs, out, flush_done)
        self._write_beats(inputs)

        # Responses
        new_rsp_out = [self.rsp_lane[ring][0] for ring in (CW, CCW)]
        for ring in (CW, CCW):
            if new_rsp_out[ring] is None:
                index = self.choose_response(1 - ring)
                if index is not None:
                    entry = entries[index]
                    new_rsp_out[ring] = entry.response.pack()
                    self.respond_order.remove(index)
                    entry.state = FREE
                    self.log("response", entry=index, response=entry.response)

        # Read data flits
        for ring in (CW, CCW):
            queue = self.read_queue[1 - ring]
            if new_dat_out[ring] is None and queue:
                new_dat_out[ring] = {"flit": queue.pop(0)}

        # Flush handshake
        if self.flush == "wait_low" and not inputs.flush_ack:
            self.flush = "request"
        elif self.flush == "request" and inputs.flush_ack:
            self.flush = "wait_fall"
        elif self.flush == "wait_fall" and not inputs.flush_ack:
            self.flush = "done"

        # A read entry stays live in the cycle after its last beat, because the beat is registered first
        for entry in released:
            entry.state = FREE
            entry.releasing = False

        # Shift lanes, eject decode and stamps
        stamped = [None, None]
        for ring in (CW, CCW):
            slot = self.req_lane[ring][0]
            if slot is None:
                continue
            request = Request.unpack(slot["flit"])
            eject = self.enabled(ring) and not request.retry and request.dest == self.stop_id
            slot["eject"] = eject
            if eject:
                slot["escalated"] = request.bounces >= self.threshold
                if request.stamped:
                    slot["stamp"] = request.stamp
                else:
                    stamped[ring] = slot
        advance = 0
        for ring in (CW, CCW):
            if stamped[ring] is not None:
                stamped[ring]["stamp"] = self.stamp_counter
                self.stamp_counter = (self.stamp_counter + 1) % 1024
                advance += 1

        # Live entries age with every stamp given, and once past 1023 stay older than any lookup
        for entry in entries:
            if entry.state != FREE:
                entry.age = min(WRAPPED, entry.age + advance)
        for ring in (CW, CCW):
            lane = self.req_lane[ring]
            lane[2] = new_req_out[ring]
            lane[1] = lane[0]
            lane[0] = None if inputs.req_in[ring] is None else {"flit": inputs.req_in[ring]}
            lane = self.rsp_lane[ring]
            lane[1] = new_rsp_out[ring]
            lane[0] = inputs.rsp_in[ring]
            lane = self.dat_lane[ring]
            lane[2] = new_dat_out[ring]
            lane[1] = lane[0]
            lane[0] = None if inputs.dat_in[ring] is None else {"flit": inputs.dat_in[ring]}

    # Arbiter

    def write_room(self, direction):
        used = len(self.write_queue[direction]) + int(self.write_out[direction] is not None)
        return used + 2 <= WRITE_QUEUE_BEATS

    def candidates(self):
        return [i for i, e in enumerate(self.entries)
                if e.state == READY and (not e.request.write or self.write_room(self.half_of(i)))]

    def select(self):
        candidates = self.candidates()
        if not candidates:
            return None
        if self.select_hook is not None:
            index = self.select_hook(self, candidates)
            if index is not None:
                assert index in candidates, f"entry {index} is not a legal choice"
                self._note_selection(index)
            return index
        escalated = [i for i in candidates if self.entries[i].escalated]
        pool = escalated or candidates
        halves = sorted({self.half_of(i) for i in pool})
        if len(halves) == 2:
            half = CW if self.last_half is None else 1 - self.last_half
        else:
            half = halves[0]
        base = half * self.half
        start = self.pointer[half] + 1 - base
        for offset in range(self.half):
            index = base + (start + offset) % self.half
            if index in pool:
                self._note_selection(index)
                return index
        raise AssertionError("no candidate in the chosen half")

    def _note_selection(self, index):
        self.last_half = self.half_of(index)
        self.pointer[self.last_half] = index

    # Tracker

    def holder(self, address):
        for i, entry in enumerate(self.entries):
            if entry.state in (DATA, READY, ISSUED) and entry.request.address == address:
                return i
        return None

    def free_entry(self, lookup):
        """The entry that the lookup takes, and whether the lookup owns the half's reservation. A reserved half
        keeps its last free entry for the owner."""
        key = (lookup.request.requester, lookup.request.txn)
        reservation = self.reservation[lookup.direction]
        free = [i for i in self.half_range(lookup.direction) if self.entries[i].state == FREE]
        if reservation is not None and reservation != key and len(free) < 2:
            return None, False
        if not free:
            return None, False
        return free[0], reservation == key

    def lookup(self, lookups, flush_done):
        outcomes = self._lookup(lookups, flush_done)
        if self.esc_win_lookups:
            self.esc_wins = min(255, self.esc_wins + len(self.esc_win_lookups))
            self.esc_wins_sticky = True
            self.esc_win_lookups.clear()
        return outcomes

    def _lookup(self, lookups, flush_done):
        outcomes = [None, None]
        for lookup in lookups:
            if lookup is not None:
                self.counters["escalated"] += int(lookup.escalated)
        active = [lookup for lookup in lookups if lookup is not None]
        if not flush_done:
            for lookup in active:
                outcomes[lookup.direction] = self._bounce(lookup, "flush")
            return outcomes

        # Same line in both lookups
        if len(active) == 2 and active[0].request.address == active[1].request.address:
            cw, ccw = lookups
            loser = ccw if self.cw_beats_ccw(cw, ccw) else cw
            outcomes[loser.direction] = self._bounce(loser, "same line")
            active = [lookup for lookup in active if lookup is not loser]

        # Table, with the state at the start of the cycle
        for lookup in active:
            outcomes[lookup.direction] = self._against_table(lookup)
        return outcomes

    def _bounce(self, lookup, reason):
        self.counters["bounced"] += 1
        self.log("bounce", direction=lookup.direction, request=lookup.request, stamp=lookup.stamp,
                 reason=reason)
        return "bounce"

    def _against_table(self, lookup):
        index = self.holder(lookup.request.address)
        displace = None
        if index is not None:
            entry = self.entries[index]
            if entry.state == ISSUED:
                return self._bounce(lookup, "issued")
            if not self.lookup_beats_entry(lookup, entry):
                return self._bounce(lookup, "older entry")
            displace = index
        free, reserved_for_lookup = self.free_entry(lookup)
        if free is None:
            key = (lookup.request.requester, lookup.request.txn)
            if lookup.escalated and self.reservation[lookup.direction] is None:
                self.reservation[lookup.direction] = key
                self.log("reserve", direction=lookup.direction, requester=key[0], txn=key[1])
            return self._bounce(lookup, "no entry")
        if reserved_for_lookup:
            self.reservation[lookup.direction] = None
            self.log("reservation_taken", direction=lookup.direction)
        if displace is not None:
            self._displace(displace)
        self._allocate(free, lookup)
        return "accept"

    def _allocate(self, index, lookup):
        self.serial += 1
        self.entries[index] = Entry(state=DATA if lookup.request.write else READY, serial=self.serial,
                                    request=lookup.request, stamp=lookup.stamp,
                                    age=self.age(lookup.stamp), escalated=lookup.escalated)
        self.counters["accepted"] += 1
        self.log("accept", direction=lookup.direction, entry=index, request=lookup.request,
                 stamp=lookup.stamp)

    def _respond(self, index, response):
        entry = self.entries[index]
        entry.state = RESPOND
        entry.response = response
        self.respond_order.append(index)

    def _displace(self, index):
        entry = self.entries[index]
        request = entry.request
        self.counters["displaced"] += 1
        self.log("displace", entry=index, request=request, stamp=entry.stamp)
        self._respond(index, Response(requester=request.requester, txn=request.txn, kind=RETRY,
                                      home=self.stop_id, stamp=entry.stamp,
                                      bounces=min(request.bounces + 1, 15)))

    def choose_response(self, direction):
        waiting = [i for i in self.respond_order if self.half_of(i) == direction]
        if not waiting:
            return None
        if self.respond_hook is not None:
            index = self.respond_hook(self, direction, waiting)
            assert index is None or index in waiting
            return index
        return waiting[0]

    # Data flits from the ring

    def _data_match(self, ring, flit, shadow):
        data = Data.unpack(flit)
        if data.dest != self.stop_id:
            return False
        for index, serial, requester, txn, have0, have1 in shadow:
            if self.half_of(index) != ring or requester != data.requester or txn != data.txn:
                continue
            if (have0, have1)[data.beat]:
                continue
            entry = self.entries[index]
            if entry.serial == serial and entry.state == DATA:
                entry.beats[data.beat] = data
                self.log("beat_stored", entry=index, beat=data.beat)
            else:
                self.log("beat_lost", entry=index, beat=data.beat)
            return True
        return False

    # Slice side

    def _queue_write_beats(self, index):
        entry = self.entries[index]
        direction = self.half_of(index)
        for beat in (0, 1):
            flit = entry.beats[beat]
            data, corrected, uncorrectable = decode_beat(flit.data, flit.check_low, flit.check_high)
            self.write_queue[direction].append({
                "data": data, "raw": flit.data, "tag": self.tag(index), "last": beat,
                "poison": int(uncorrectable > 0), "corrected": corrected,
                "uncorrectable": uncorrectable, "entry": index})

    def _write_beats(self, inputs):
        for direction in (CW, CCW):
            beat = self.write_out[direction]
            if beat is not None and inputs.wd_ready[direction]:
                self.counters["corrected"] += beat["corrected"]
                self.counters["uncorrectable"] += beat["uncorrectable"]
                self.entries[beat["entry"]].beats_sent += 1
                self.log("write_beat", direction=direction, beat=beat)
                self.write_out[direction] = None
            if self.write_out[direction] is None and self.write_queue[direction]:
                self.write_out[direction] = self.write_queue[direction].pop(0)

    def _stale(self, what):
        self.counters["stale"] += 1
        self.log("stale", what=what)

    def _completion(self, inputs, flush_done):
        if inputs.cpl is None:
            return
        tag, status = inputs.cpl
        index = tag & 0x1F
        if not flush_done or tag >> 5 != self.epoch or index >= self.depth:
            return self._stale("completion")
        entry = self.entries[index]
        if entry.state != ISSUED or entry.releasing or (status == 0 and not entry.request.write):
            return self._stale("completion")
        request = entry.request
        if status == 1:
            entry.state = READY
            self.counters["replayed"] += 1
            self.log("replay", entry=index)
            return
        self._respond(index, Response(requester=request.requester, txn=request.txn, kind=WRITE_DONE,
                                      home=self.stop_id))
        self.log("write_done", entry=index)

    def _read_beats(self, inputs, out, flush_done):
        for direction in (CW, CCW):
            beat = inputs.rd[direction]
            if beat is None or not out.rd_ready[direction]:
                continue
            data, tag, last = beat
            index = tag & 0x1F
            if not flush_done or tag >> 5 != self.epoch or index >= self.depth \
                    or self.half_of(index) != direction:
                self._stale("read beat")
                continue
            entry = self.entries[index]
            if entry.state != ISSUED or entry.releasing or entry.request.write or (last and not entry.read_beat0):
                self._stale("read beat")
                continue
            request = entry.request
            flit = Data.encoded(request.requester >> 1, request.requester, request.txn, int(last), data)
            self.read_queue[direction].append(flit.pack())
            self.log("read_beat", direction=direction, entry=index, beat=int(last))
            if last:
                entry.releasing = True
            else:
                entry.read_beat0 = True
