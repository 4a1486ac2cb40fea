import random

import pytest

from flits import (Data, Request, Response, RETRY, WRITE_DONE, DATA_POSITIONS, decode_beat, secded_decode,
                   secded_encode)
from hop_model import CCW, CW, DATA, FREE, HopModel, Inputs, ISSUED, READY, RESPOND
from scenario import Scenario, line_pattern

HOME = 9
A, B, C = 0x1000, 0x2000, 0x3000


def requester(stop, side=0):
    return stop << 1 | side


# SEC-DED

def test_secded_clean_word():
    rng = random.Random(1)
    for _ in range(50):
        data = rng.getrandbits(128)
        assert secded_decode(data, secded_encode(data)) == (data, False, False)


def test_secded_positions():
    assert DATA_POSITIONS[:5] == [3, 5, 6, 7, 9]
    assert DATA_POSITIONS[-1] == 136
    assert secded_encode(1) == 0b1_0000_0011


@pytest.mark.parametrize("bit", [0, 1, 57, 126, 127])
def test_secded_single_data_error(bit):
    data = 0x0123_4567_89AB_CDEF_FEDC_BA98_7654_3210
    check = secded_encode(data)
    assert secded_decode(data ^ 1 << bit, check) == (data, True, False)


@pytest.mark.parametrize("bit", range(9))
def test_secded_single_check_error(bit):
    data = 0xDEAD_BEEF << 64
    check = secded_encode(data)
    assert secded_decode(data, check ^ 1 << bit) == (data, True, False)


def test_secded_double_errors():
    data = 0x5555_AAAA_5555_AAAA_0F0F_F0F0_3333_CCCC
    check = secded_encode(data)
    assert secded_decode(data ^ 0b11 << 40, check) == (data ^ 0b11 << 40, False, True)
    assert secded_decode(data ^ 1 << 3, check ^ 1 << 5) == (data ^ 1 << 3, False, True)
    assert secded_decode(data, check ^ 0b101) == (data, False, True)


def test_secded_syndrome_above_136():
    data = 0
    check = secded_encode(data) ^ 0xFF ^ 0x100
    corrected, corrected_error, uncorrectable = secded_decode(data, check)
    assert uncorrectable and not corrected_error


def test_beat_halves():
    data = line_pattern(7, 0)
    flit = Data.encoded(HOME, 2, 3, 0, data)
    bad = data ^ 1 << 200 ^ 1 << 5 ^ 1 << 6
    assert decode_beat(bad, flit.check_low, flit.check_high) == (bad ^ 1 << 200, 1, 1)


# Ages

def test_age_from_the_counter():
    model = HopModel()
    model.stamp_counter = 0
    assert [model.age(stamp) for stamp in (0, 171, 342, 513, 684, 855)] == [0, 853, 682, 511, 340, 169]
    model.stamp_counter = 10
    assert model.age(9) == 1 and model.age(10) == 0 and model.age(11) == 1023


# Ring stops

def test_pass_through_latencies():
    model = HopModel()
    model.write_register(0x01, 0x3 | HOME << 8)
    other = Request(dest=4, requester=2, txn=1, write=0, address=A).pack()
    response = Response(requester=2, txn=1, kind=WRITE_DONE, home=3).pack()
    data = Data.encoded(4, 2, 1, 0, 77).pack()
    outputs = []
    for cycle in range(5):
        inputs = Inputs()
        if cycle == 0:
            inputs.req_in = [other, other]
            inputs.rsp_in = [response, response]
            inputs.dat_in = [data, data]
        outputs.append(model.step(inputs))
    assert outputs[3].req_out == [other, other]
    assert outputs[2].rsp_out == [response, response]
    assert outputs[3].dat_out == [data, data]


def test_bounce_before_flush_is_a_retry_in_cycle_3():
    model = HopModel()
    model.write_register(0x01, 0x3 | HOME << 8)
    request = Request(dest=HOME, requester=requester(3), txn=5, write=1, address=A, bounces=15)
    outputs = [model.step(Inputs(req_in=[request.pack(), None] if c == 0 else [None, None]))
               for c in range(4)]
    assert outputs[3].req_out[CW] == request.as_retry(0).pack()
    assert Request.unpack(outputs[3].req_out[CW]).bounces == 15
    assert model.counters["bounced"] == 1 and model.counters["escalated"] == 1


def test_disabled_stop_passes_requests():
    model = HopModel()
    model.write_register(0x01, 0x2 | HOME << 8)
    model.flush = "done"
    request = Request(dest=HOME, requester=requester(3), txn=5, write=0, address=A).pack()
    outputs = [model.step(Inputs(req_in=[request, request] if c == 0 else [None, None]))
               for c in range(4)]
    assert outputs[3].req_out == [request, None]


def test_both_rings_stamped_cw_first():
    s = Scenario("stamps")
    s.request(0, CW, requester=requester(1), txn=0, write=0, address=A)
    s.request(0, CCW, requester=requester(2), txn=0, write=0, address=B)
    s.request(1, CCW, requester=requester(2), txn=1, write=0, address=C)
    s.run(6)
    accepts = {d["request"].address: d["stamp"] for _, d in s.events("accept")}
    assert accepts == {A: 0, B: 1, C: 2}


# Tracker

def test_read_accepted_issued_and_answered():
    s = Scenario("read")
    request = s.request(0, CW, requester=requester(3), txn=7, write=0, address=A)
    s.run(40)
    assert s.req_out(3, CW) is None
    (taken,) = s.slice_requests()
    assert taken.address == A and taken.tag & 0x1F == 0 and taken.direction == CW
    flits = [Data.unpack(out.dat_out[CCW]) for _, out in s.trace if out.dat_out[CCW] is not None]
    assert [(f.dest, f.requester, f.txn, f.beat) for f in flits] == [(3, request.requester, 7, 0),
                                                                     (3, request.requester, 7, 1)]
    assert flits[1].data == line_pattern(A, 1)
    assert s.model.entries[0].state == FREE


def test_read_entry_is_live_in_the_cycle_after_its_last_beat():
    s = Scenario("read release")
    s.request(0, CW, requester=requester(3), txn=7, write=0, address=A)
    early = s.request(12, CCW, requester=requester(4), txn=1, write=0, address=A)
    s.request(13, CW, requester=requester(5), txn=2, write=0, address=A)
    s.run(40)
    ((last_beat, _),) = [(c, d) for c, d in s.events("read_beat") if d["beat"] == 1][:1]
    assert last_beat == 13
    assert s.req_out(15, CCW) == early.as_retry(1).pack()
    assert s.req_out(16, CW) is None
    assert [d["entry"] for _, d in s.events("accept")] == [0, 0]


def test_read_flits_take_slots_emptied_by_write_data():
    s = Scenario("emptied slots")
    writer = requester(6)
    passing = Data.encoded(4, requester(2), 0, 0, 5)
    for cycle in range(0, 40):
        if cycle not in (14, 15):
            s.data[cycle][CCW] = passing.pack()
    s.request(0, CW, requester=requester(3), txn=7, write=0, address=A)
    s.request(10, CCW, requester=writer, txn=1, write=1, address=B)
    s.write_data(14, CCW, writer, 1, 0, 0x10)
    s.write_data(15, CCW, writer, 1, 1, 0x20)
    s.run(30)
    assert [c for c, d in s.events("beat_stored")] == [16, 17]
    flits = [Data.unpack(s.trace[c][1].dat_out[CCW]) for c in (17, 18)]
    assert [(f.requester, f.txn, f.beat) for f in flits] == [(requester(3), 7, 0), (requester(3), 7, 1)]


def test_write_data_lag_and_done_response():
    s = Scenario("write")
    writer = requester(5)
    s.request(0, CW, requester=writer, txn=1, write=1, address=A)
    s.write_data(1, CW, writer, 1, 0, 11)
    s.write_data(2, CW, writer, 1, 0, 22)
    s.write_data(3, CW, writer, 1, 1, 33)
    s.run(50)
    assert s.trace[4][1].dat_out[CW] is not None, "data one cycle behind its request must pass"
    assert s.trace[5][1].dat_out[CW] is None and s.trace[6][1].dat_out[CW] is None
    (write,) = s.slice.write_beats[CW][:1]
    assert write[1] == 22
    ((ring, response),) = s.responses()
    assert ring == CCW and response.kind == WRITE_DONE and response.home == HOME


def test_same_line_tie_cw_wins():
    s = Scenario("tie")
    cw = s.request(0, CW, requester=requester(1), txn=0, write=0, address=A, stamped=1, stamp=30)
    ccw = s.request(0, CCW, requester=requester(2), txn=0, write=0, address=A, stamped=1, stamp=30)
    s.slice_ready(0, False)
    s.run(6)
    assert s.req_out(3, CW) is None
    assert s.req_out(3, CCW) == ccw.as_retry(30).pack()


def test_same_line_escalated_wins_on_equal_age():
    s = Scenario("tie escalated")
    s.request(0, CW, requester=requester(1), txn=0, write=0, address=A, stamped=1, stamp=30)
    s.request(0, CCW, requester=requester(2), txn=0, write=0, address=A, stamped=1, stamp=30, bounces=8)
    s.run(6)
    assert s.req_out(3, CW) is not None and s.req_out(3, CCW) is None


def test_waiting_entry_wins_tie():
    s = Scenario("entry tie")
    s.slice_ready(0, False)
    s.request(0, CW, requester=requester(1), txn=0, write=0, address=B)
    s.request(1, CW, requester=requester(1), txn=1, write=0, address=A, stamped=1, stamp=100)
    late = s.request(2, CCW, requester=requester(2), txn=0, write=0, address=A, stamped=1, stamp=100)
    s.run(8)
    assert s.req_out(5, CCW) == late.as_retry(100).pack()
    assert s.model.entries[1].state == READY


def test_six_stamps_round_the_range_follow_age():
    s = Scenario("six stamps")
    s.slice_ready(0, False)
    writes = [s.request(3 * k, CW, requester=requester(20 + k), txn=12, write=1, address=A, stamped=1,
                        stamp=171 * k, bounces=15) for k in range(6)]
    s.run(24)
    assert s.model.stamp_counter == 0
    assert [s.req_out(3 * k + 3, CW) is None for k in range(6)] == [True, True, False, False, False, False]
    assert s.model.counters["displaced"] == 1
    holder = s.model.holder(A)
    assert s.model.entries[holder].request == writes[1] and s.model.entries[holder].age == 853


def test_entry_age_holds_past_the_wrap():
    s = Scenario("wrap")
    s.slice_ready(0, False)
    s.request(0, CW, requester=requester(1), txn=0, write=1, address=A, stamped=1, stamp=5)
    for k in range(10):
        s.request(1 + k, CCW, requester=requester(2), txn=k, write=0, address=B + k)
    late = s.request(14, CW, requester=requester(3), txn=0, write=0, address=A, stamped=1, stamp=4)
    s.run(20)
    assert s.model.entries[0].age == 1024
    assert s.req_out(17, CW) == late.as_retry(4).pack()
    assert s.model.counters["displaced"] == 0


def test_displacement_sends_retry_response():
    s = Scenario("displace")
    s.slice_ready(0, False)
    s.request(0, CW, requester=requester(1), txn=0, write=0, address=B)
    s.request(1, CW, requester=requester(1), txn=1, write=0, address=A, stamped=1, stamp=100, bounces=2)
    s.request(2, CCW, requester=requester(2), txn=4, write=0, address=A, stamped=1, stamp=90)
    s.run(12)
    assert s.req_out(5, CCW) is None
    assert s.model.entries[1].state == FREE and s.model.entries[16].state == READY
    ((ring, response),) = s.responses()
    assert ring == CCW
    assert response == Response(requester=requester(1), txn=1, kind=RETRY, home=HOME, stamp=100, bounces=3)


def test_displacement_one_cycle_after_allocation():
    s = Scenario("displace next cycle")
    s.slice_ready(0, False)
    s.request(0, CW, requester=requester(1), txn=0, write=0, address=B)
    s.request(1, CW, requester=requester(1), txn=1, write=1, address=A, stamped=1, stamp=100)
    s.request(2, CCW, requester=requester(2), txn=4, write=0, address=A, stamped=1, stamp=90)
    s.run(12)
    assert s.req_out(4, CW) is None and s.req_out(5, CCW) is None
    assert s.model.counters["displaced"] == 1


def test_issued_entry_is_never_displaced():
    s = Scenario("issued")
    s.slice_ready(0, False)
    s.request(0, CW, requester=requester(1), txn=1, write=0, address=A, stamped=1, stamp=100)
    late = s.request(5, CCW, requester=requester(2), txn=4, write=0, address=A, stamped=1, stamp=90)
    s.run(12)
    assert s.model.entries[0].state == ISSUED
    assert s.req_out(8, CCW) == late.as_retry(90).pack()


def test_full_half_and_reservation():
    s = Scenario("reservation", depth=4)
    s.slice_ready(0, False)
    s.request(0, CW, requester=requester(1), txn=0, write=1, address=A)
    s.request(1, CW, requester=requester(1), txn=1, write=1, address=B)
    hot = s.request(2, CW, requester=requester(2), txn=3, write=0, address=C, stamped=1, stamp=1, bounces=8)
    other = s.request(3, CW, requester=requester(3), txn=3, write=0, address=C + 1)
    s.run(8)
    assert s.req_out(5, CW) == hot.as_retry(1).pack()
    assert s.model.reservation[CW] == (hot.requester, 3)
    assert s.req_out(6, CW) == other.as_retry(2).pack()
    assert s.model.read_register(0x02)[1] & 0b110 == 0b010


def test_reservation_keeps_one_entry_for_its_owner():
    model = HopModel(depth=4)
    model.write_register(0x01, 0x3 | HOME << 8)
    model.flush = "done"
    model.reservation[CW] = (requester(2), 3)
    first = Request(dest=HOME, requester=requester(4), txn=0, write=0, address=A)
    second = Request(dest=HOME, requester=requester(4), txn=1, write=0, address=B)
    hot = Request(dest=HOME, requester=requester(2), txn=3, write=0, address=C, stamped=1, stamp=1, bounces=9)
    inputs = {0: first, 1: second, 2: hot}
    outputs = []
    for cycle in range(7):
        req_in = [inputs[cycle].pack(), None] if cycle in inputs else [None, None]
        outputs.append(model.step(Inputs(req_in=req_in, sl_req_ready=False)))
    assert outputs[3].req_out[CW] is None
    assert Request.unpack(outputs[4].req_out[CW]).txn == 1
    assert outputs[5].req_out[CW] is None
    assert model.reservation[CW] is None and model.counters["accepted"] == 2


def test_slice_retry_replays_write_data():
    s = Scenario("replay")
    writer = requester(5)
    s.slice.retry_next = 1
    s.request(0, CCW, requester=writer, txn=1, write=1, address=A)
    s.write_data(2, CCW, writer, 1, 0, 0xAB)
    s.write_data(3, CCW, writer, 1, 1, 0xCD)
    s.run(80)
    beats = [(data, last) for _, data, _, last, _ in s.slice.write_beats[CCW]]
    assert beats == [(0xAB, 0), (0xCD, 1), (0xAB, 0), (0xCD, 1)]
    assert s.model.counters["replayed"] == 1
    ((ring, response),) = s.responses()
    assert ring == CW and response.kind == WRITE_DONE


def test_corrected_and_poisoned_beats():
    s = Scenario("ecc")
    writer = requester(5)
    s.request(0, CW, requester=writer, txn=1, write=1, address=A)
    good = Data.encoded(HOME, writer, 1, 0, 0x1234)
    s.write_data(2, CW, writer, 1, 0, good.data ^ 1 << 130, good.check_low, good.check_high)
    s.write_data(3, CW, writer, 1, 1, 0x77 ^ 0b11, secded_encode(0x77), secded_encode(0))
    s.run(40)
    (_, data0, _, _, poison0), (_, _, _, _, poison1) = s.slice.write_beats[CW]
    assert data0 == 0x1234 and not poison0 and poison1
    assert s.model.counters["corrected"] == 1 and s.model.counters["uncorrectable"] == 1


def test_stale_completions_and_beats():
    model = HopModel()
    model.write_register(0x01, 0x3 | HOME << 8)
    model.flush = "done"
    model.epoch = 1
    model.step(Inputs(cpl=(0b000011, 0)))
    model.step(Inputs(cpl=(0b100011, 0)))
    model.step(Inputs(rd=[(5, 0b100000, 1), None]))
    assert model.counters["stale"] == 3


def test_flush_handshake_gates_the_slice():
    model = HopModel()
    for _ in range(2):
        model.step(Inputs(), reset=True)
    assert model.step(Inputs(flush_ack=True)).flush_req is False
    model.step(Inputs(flush_ack=False))
    assert model.step(Inputs(flush_ack=False)).flush_req is True
    model.step(Inputs(flush_ack=True))
    assert model.step(Inputs(flush_ack=True)).flush_req is False
    assert model.read_register(0x02)[1] & 1 == 0
    model.step(Inputs(flush_ack=False))
    assert model.read_register(0x02)[1] & 1 == 1


def test_epoch_flips_at_end_of_reset():
    model = HopModel()
    model.epoch = 1
    model.step(Inputs(), reset=True)
    model.step(Inputs())
    assert model.epoch == 0 and model.read_register(0x02)[1] & 0b1000 == 0


def test_registers():
    model = HopModel()
    assert model.read_register(0x00) == (0, 0x484F5001)
    assert model.write_register(0x01, 0xFFFF_FFFF) == 0
    assert model.read_register(0x01) == (0, 0x1F03)
    model.counters["bounced"] = 5
    model.write_register(0x05, 1)
    assert model.read_register(0x05) == (0, 0)
    assert model.read_register(0x03)[0] == 2 and model.write_register(0x3F, 0) == 2


def test_any_response_order_is_accepted():
    picks = []

    def last_first(model, direction, waiting):
        picks.append(list(waiting))
        return waiting[-1]

    s = Scenario("order")
    s.model.respond_hook = last_first
    s.slice_ready(0, False)
    s.request(0, CW, requester=requester(1), txn=0, write=0, address=B)
    s.request(1, CW, requester=requester(1), txn=1, write=0, address=A, stamped=1, stamp=100)
    s.request(2, CW, requester=requester(1), txn=2, write=0, address=C, stamped=1, stamp=100)
    s.request(3, CCW, requester=requester(2), txn=0, write=0, address=A, stamped=1, stamp=90)
    s.request(3, CW, requester=requester(1), txn=3, write=0, address=B + 1)
    s.request(4, CCW, requester=requester(2), txn=1, write=0, address=C, stamped=1, stamp=90)
    s.run(14)
    assert sorted(r.txn for _, r in s.responses()) == [1, 2]


def test_arbiter_choice_must_be_ready():
    def pick_issued(model, candidates):
        return 31

    s = Scenario("bad pick")
    s.model.select_hook = pick_issued
    s.request(0, CW, requester=requester(1), txn=0, write=0, address=A)
    with pytest.raises(AssertionError):
        s.run(6)


def test_b0_escalated_beats_older_stamp():
    s = Scenario("b0")
    s.model = HopModel(b0=True)
    s.model.write_register(0x01, 0x3 | HOME << 8)
    s.model.flush = "done"
    s.request(0, CW, requester=requester(1), txn=0, write=0, address=A, stamped=1, stamp=600, bounces=4)
    s.request(0, CCW, requester=requester(2), txn=0, write=0, address=A, stamped=1, stamp=1)
    s.run(6)
    assert s.req_out(3, CW) is None and s.req_out(3, CCW) is not None


def test_epoch_is_zero_after_a_reset_of_both_domains():
    model = HopModel()
    model.epoch = 1
    model.step(Inputs(), reset=True, rr_reset=True)
    model.step(Inputs(), reset=True)
    model.step(Inputs())
    assert model.epoch == 0
    model.step(Inputs(), reset=True)
    model.step(Inputs())
    assert model.epoch == 1


def test_data_ejection_ignores_stop_enables():
    s = Scenario("disable")
    writer = requester(5)
    s.request(0, CW, requester=writer, txn=1, write=1, address=A)
    s.run(4)
    s.model.write_register(0x01, HOME << 8)
    s.write_data(4, CW, writer, 1, 0, 1)
    s.write_data(5, CW, writer, 1, 1, 2)
    s.run(40)
    assert s.model.counters["accepted"] == 1 and s.model.counters["bounced"] == 0
    assert [beat[1] for beat in s.slice.write_beats[CW]] == [1, 2]


def test_b0_escalation_wins_are_counted():
    model = HopModel(b0=True)
    assert model.read_register(0x0C) == (0, 0)
    assert HopModel().read_register(0x0C)[0] == 2


# B0 stepping

def b0_scenario(name):
    s = Scenario(name, stop_id=HOME, b0=True)
    return s


def test_b0_escalates_at_four_bounces():
    for b0, bounces, escalated in ((False, 4, 0), (False, 8, 1), (True, 3, 0), (True, 4, 1)):
        s = Scenario("threshold", b0=b0)
        s.request(0, CW, requester=requester(1), txn=0, write=0, address=A, stamped=1, stamp=5, bounces=bounces)
        s.run(6)
        assert s.model.counters["escalated"] == escalated


def test_b0_escalated_lookup_beats_older_plain_lookup():
    for b0 in (False, True):
        s = Scenario("older plain", b0=b0)
        s.request(0, CW, requester=requester(1), txn=0, write=0, address=A, stamped=1, stamp=600, bounces=4 if b0 else 8)
        s.request(0, CCW, requester=requester(2), txn=0, write=0, address=A, stamped=1, stamp=1)
        s.run(6)
        assert (s.req_out(3, CW) is None) == b0
        assert (s.req_out(3, CCW) is None) != b0


def test_b0_equal_escalation_keeps_the_a0_order():
    s = b0_scenario("both escalated")
    s.request(0, CW, requester=requester(1), txn=0, write=0, address=A, stamped=1, stamp=50, bounces=5)
    s.request(0, CCW, requester=requester(2), txn=0, write=0, address=A, stamped=1, stamp=40, bounces=6)
    s.run(6)
    assert s.req_out(3, CW) is not None and s.req_out(3, CCW) is None
    assert s.model.read_register(0x0C) == (0, 0)


def test_b0_two_escalated_wins_in_one_cycle():
    s = b0_scenario("two wins")
    s.request(0, CW, requester=requester(1), txn=0, write=1, address=A, stamped=1, stamp=10)
    s.request(0, CCW, requester=requester(2), txn=0, write=1, address=B, stamped=1, stamp=10)
    s.request(4, CW, requester=requester(3), txn=0, write=0, address=A, stamped=1, stamp=20, bounces=4)
    s.request(4, CCW, requester=requester(4), txn=0, write=0, address=B, stamped=1, stamp=20, bounces=4)
    s.run(5)
    assert s.model.read_register(0x0C) == (0, 0)
    s.run(7)
    assert s.model.counters["displaced"] == 2
    assert s.model.read_register(0x0C) == (0, 0x102)


def test_b0_escalated_win_needs_the_escalation():
    s = b0_scenario("older anyway")
    s.request(0, CW, requester=requester(1), txn=0, write=1, address=A, stamped=1, stamp=30)
    s.request(4, CW, requester=requester(3), txn=0, write=0, address=A, stamped=1, stamp=20, bounces=4)
    s.run(12)
    assert s.model.counters["displaced"] == 1
    assert s.model.read_register(0x0C) == (0, 0)


def test_b0_escalated_wins_saturate_clear_and_reset():
    model = HopModel(b0=True)
    for _ in range(130):
        model.esc_win_lookups.update({1, 2})
        model.lookup([None, None], True)
    assert model.read_register(0x0C) == (0, 0x1FF)
    assert model.write_register(0x0C, 0x1234) == 0
    assert model.read_register(0x0C) == (0, 0)
    model.esc_win_lookups.add(1)
    model.lookup([None, None], True)
    model.step(Inputs(), rr_reset=True)
    assert model.read_register(0x0C) == (0, 0x101)
    model.step(Inputs(), reset=True)
    model.step(Inputs())
    assert model.read_register(0x0C) == (0, 0)
