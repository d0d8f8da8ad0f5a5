import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import voq_model as vm  # noqa: E402


def make_cell(length, empty=0, tag=0x0100, base=0):
    return vm.Cell(words=[base + i for i in range(length)], empty=empty, tag=tag)


def offer(one, cell):
    result = None
    for position, data in enumerate(cell.words):
        last = position == cell.length - 1
        word = vm.Word(data, position == 0, last, cell.empty if last else 0, cell.tag)
        result = one.receive(word)
    return result


def words(specs, tag=0x0100):
    return [vm.Word(i, sop, eop, empty, tag) for i, (sop, eop, empty) in enumerate(specs)]


def tick(one, count):
    for _ in range(count):
        one.lapse_tick()


# cells and tags

def test_cell_bytes_range():
    assert vm.cell_bytes(2, 31) == 33
    assert vm.cell_bytes(8, 0) == 256
    assert vm.cell_bytes(3, 5) == 91


def test_voq_of_tag():
    assert vm.voq_of_tag(0x1F07) == 0xFF
    assert vm.voq_of_tag(0x0305) == 0x1D
    assert vm.voq_of_tag(0xE0F8) == 0
    assert vm.voq_of_tag(0x0307, voqs=128) == 0x0F


# request rule

def test_first_small_cell_requests_two_quanta():
    one = vm.Slice()
    assert offer(one, make_cell(2)) == "accepted"
    assert one.take_request() == (vm.voq_of_tag(0x0100), 704)
    assert one.voq[8].excess == 640


def test_requests_follow_excess():
    one = vm.Slice()
    offer(one, make_cell(8))
    assert (one.voq[8].held, one.voq[8].excess) == (2, 448)
    offer(one, make_cell(8))
    assert (one.voq[8].held, one.voq[8].excess) == (3, 544)
    for excess in (480, 416, 352):
        offer(one, make_cell(2))
        assert (one.voq[8].held, one.voq[8].excess) == (3, excess)
    offer(one, make_cell(2))
    assert (one.voq[8].held, one.voq[8].excess) == (4, 640)
    assert one.take_request() == (8, 4 * 352)
    assert one.take_request() is None


def test_no_request_while_excess_covers_quantum():
    one = vm.Slice()
    one.config.quantum = 1024
    offer(one, make_cell(8))
    assert (one.voq[8].held, one.voq[8].excess) == (2, 1792)
    offer(one, make_cell(8))
    assert (one.voq[8].held, one.voq[8].excess) == (2, 1536)


def test_idle_voq_never_requests():
    one = vm.Slice()
    one.grant(3, 100)
    assert one.take_request() is None


def test_quantum_floor_and_merge():
    top = vm.Top()
    assert top.ahb_write(vm.ADDR_QUANTUM, 100) == vm.OKAY
    assert top.ahb_read(vm.ADDR_QUANTUM) == (vm.OKAY, 352)
    top.ahb_write(vm.ADDR_QUANTUM, 400)
    one = top.slices[2]
    offer(one, make_cell(8, tag=0x0201))
    offer(one, make_cell(8, tag=0x0201))
    assert one.voq[0x11].held == 3
    assert top.take_request() == vm.Top.request_word(2, 0x11, 1200)


def test_request_never_exceeds_limit():
    one = vm.Slice()
    one.config.quantum = 0x3FFF
    one.voq[5].cells.append(make_cell(2))
    one.voq[5].held = 6
    assert one.take_request() == (5, 4 * 0x3FFF)
    assert one.take_request() == (5, 2 * 0x3FFF)
    assert one.take_request() is None


def test_held_requests_round_robin():
    one = vm.Slice()
    offer(one, make_cell(2, tag=0x0300))
    offer(one, make_cell(2, tag=0x0100))
    offer(one, make_cell(2, tag=0x0200))
    assert [one.take_request()[0] for _ in range(3)] == [8, 16, 24]


# grants

def test_grant_saturates_and_counts():
    one = vm.Slice()
    one.grant(1, 32767)
    assert one.voq[1].balance == 32767
    assert one.counters["GRANT_SAT"] == 0
    one.grant(1, 1)
    assert one.voq[1].balance == 32767
    assert one.counters["GRANT_SAT"] == 1
    one.grant(1, 0)
    assert one.counters["GRANT_SAT"] == 1


def test_grant_changes_only_balance():
    one = vm.Slice()
    offer(one, make_cell(2))
    before = (one.voq[8].excess, one.voq[8].depth, one.voq[8].held)
    one.grant(8, 704)
    assert (one.voq[8].excess, one.voq[8].depth, one.voq[8].held) == before
    assert one.voq[8].balance == 704


def test_grant_word_fields():
    top = vm.Top()
    data = vm.Top.grant_word(5, 0x3C, 1000) | (0x3F << 15)
    top.grant(data)
    assert top.slices[5].voq[0x3C].balance == 1000


def test_grant_beyond_voqs_discarded():
    one = vm.Slice(voqs=128)
    one.grant(200, 500)
    assert all(voq.balance == 0 for voq in one.voq)


# send, trim and release

def test_send_charges_bytes():
    one = vm.Slice()
    one.link_credit_pulse(16)
    offer(one, make_cell(3, empty=5))
    one.grant(8, 704)
    assert one.select() == (8, "send")
    voq = one.voq[8]
    assert (voq.balance, voq.depth, voq.excess) == (704 - 91, 0, 704 - 91)
    assert one.link_credit == 13
    assert one.counters["TX_CELLS"] == 1


def test_second_selection_sees_charge():
    one = vm.Slice()
    one.link_credit_pulse(16)
    offer(one, make_cell(2))
    offer(one, make_cell(2))
    one.grant(8, 10)
    assert one.decide(8) == "send"
    assert one.voq[8].balance == -54
    assert one.decide(8) == "release"
    assert one.voq[8].depth == 64


def test_send_needs_link_credit_for_all_words():
    one = vm.Slice()
    one.link_credit_pulse(7)
    offer(one, make_cell(8))
    one.grant(8, 352)
    assert one.decide(8) == "release"
    one.link_credit_pulse()
    assert one.decide(8) == "send"


def test_released_voq_holds_its_link_credit():
    one = vm.Slice()
    one.link_credit_pulse(5)
    offer(one, make_cell(8, tag=0x0001))
    offer(one, make_cell(2, tag=0x0002))
    one.grant(1, 1000)
    one.grant(2, 1000)
    assert one.decide(1) == "release"
    one.link_credit_pulse(4)
    assert one.decide(2) == "release"
    one.link_credit_pulse()
    assert one.decide(2) == "send"
    assert one.link_credit == 8
    assert one.decide(1) == "send"
    assert one.hold_voq is None


def test_cell_waits_for_queued_header_of_its_voq():
    one = vm.Slice()
    for voq in range(1, 4):
        offer(one, make_cell(2, tag=voq))
    offer(one, make_cell(2, tag=0x0004))
    tick(one, 8)
    for voq in range(1, 5):
        assert one.decide(voq) == "trim"
    assert len(one.header_queue) == 4
    offer(one, make_cell(2, tag=0x0004))
    one.grant(4, 1000)
    one.link_credit_pulse(16)
    assert one.decide(4) == "release"
    offer(one, make_cell(2, tag=0x0005))
    tick(one, 8)
    assert one.decide(5) == "trim"
    while one.send_header():
        pass
    assert one.decide(4) == "send"
    kinds = [(d.kind, d.voq) for d in one.departures]
    assert kinds.index(("trim", 4)) < kinds.index(("send", 4))


def test_lapse_and_trim():
    one = vm.Slice()
    one.link_credit_pulse(16)
    offer(one, make_cell(4, tag=0x0102))
    voq = one.voq[10]
    tick(one, 7)
    assert not voq.eligible(one.config)
    assert one.select() is None
    tick(one, 1)
    assert one.select() == (10, "trim")
    assert voq.depth == 0
    assert voq.excess == 704 - 128 + 128
    assert one.counters["TRIMS"] == 1
    header = vm.Slice.link_words(one.departures[0])
    assert len(header) == 1
    assert (header[0].sop, header[0].eop, header[0].empty, header[0].tag) == (True, True, 0, 0x0102)
    assert one.link_credit == 15


def test_lapse_limit_zero_taken_as_one():
    one = vm.Slice()
    one.config.write(vm.ADDR_LAPSE_LIMIT, 0)
    offer(one, make_cell(2))
    tick(one, 1)
    assert one.voq[8].lapsed(one.config)


def test_head_time_restarts_on_leave():
    one = vm.Slice()
    offer(one, make_cell(2))
    offer(one, make_cell(2))
    tick(one, 8)
    assert one.select() == (8, "trim")
    assert not one.voq[8].lapsed(one.config)
    tick(one, 8)
    assert one.voq[8].lapsed(one.config)


def test_positive_balance_is_never_trimmed():
    one = vm.Slice()
    offer(one, make_cell(2))
    one.grant(8, 1)
    tick(one, 20)
    assert one.decide(8) == "release"


def test_header_queue_and_drop():
    one = vm.Slice()
    for number in range(vm.HEADER_QUEUE_DEPTH + 2):
        offer(one, make_cell(2, tag=((number >> 3) << 8) | (number & 7)))
    tick(one, 8)
    outcomes = [one.select()[1] for _ in range(vm.HEADER_QUEUE_DEPTH + 2)]
    assert outcomes == ["trim"] * (vm.HEADER_QUEUE_DEPTH + 2)
    assert len(one.header_queue) == vm.HEADER_QUEUE_DEPTH
    assert one.counters["TRIMS"] == vm.HEADER_QUEUE_DEPTH + 2
    assert one.counters["DROP_HEADER"] == 2
    one.link_credit_pulse(3)
    assert one.send_header() and one.send_header() and one.send_header()
    assert not one.send_header()
    assert [d.voq for d in one.departures] == [0, 1, 2]


def test_trim_spends_no_credit_and_late_grant_applies():
    one = vm.Slice()
    one.link_credit_pulse(16)
    offer(one, make_cell(2))
    tick(one, 8)
    assert one.decide(8) == "trim"
    one.grant(8, 704)
    assert one.voq[8].balance == 704
    offer(one, make_cell(2))
    assert one.voq[8].held == 2
    assert one.decide(8) == "send"


# drops

@pytest.mark.parametrize("specs, accepted", [
    ([(False, False, 0), (False, False, 0), (False, True, 0)], 0),
    ([(True, False, 0), (True, False, 0), (False, True, 0)], 1),
    ([(True, True, 0)], 0),
    ([(True, False, 3), (True, False, 0), (False, True, 0)], 1),
    ([(True, False, 0), (False, False, 1), (True, False, 0), (False, True, 0)], 1),
    ([(True, False, 0)] + [(False, False, 0)] * 7 + [(False, True, 0)], 0),
])
def test_framing_drops(specs, accepted):
    one = vm.Slice()
    for word in words(specs):
        one.receive(word)
    assert one.counters["DROP_FRAMING"] == 1
    assert one.counters["RX_CELLS"] == accepted
    assert one.stored_words == 2 * accepted


def test_second_sop_keeps_new_cell():
    one = vm.Slice()
    for word in words([(True, False, 0), (True, False, 0), (False, True, 7)]):
        one.receive(word)
    assert one.counters["DROP_FRAMING"] == 1
    assert one.counters["RX_CELLS"] == 1
    assert one.voq[8].depth == 57


def test_stray_runs_count_once_each():
    one = vm.Slice()
    stray = vm.Word(0)
    for _ in range(3):
        one.receive(stray)
    offer(one, make_cell(2))
    one.receive(stray)
    assert one.counters["DROP_FRAMING"] == 2
    assert one.counters["RX_CELLS"] == 1


def test_route_drop():
    one = vm.Slice()
    one.config.dest_enable = 0xFFFFFFFF & ~(1 << 3)
    assert offer(one, make_cell(2, tag=0x0300)) == "route"
    assert offer(one, make_cell(2, tag=0x0400)) == "accepted"
    assert one.counters["DROP_ROUTE"] == 1
    assert one.stored_words == 2


def test_depth_limit_drop():
    one = vm.Slice()
    one.config.depth_limit = 512
    assert offer(one, make_cell(8)) == "accepted"
    assert offer(one, make_cell(8)) == "accepted"
    assert offer(one, make_cell(2, empty=31)) == "limit"
    assert one.counters["DROP_LIMIT"] == 1
    assert one.voq[8].depth == 512
    assert one.stored_words == 16


def test_buffer_room():
    one = vm.Slice()
    for number in range(32):
        offer(one, make_cell(8, tag=number << 8))
    assert not one.room()
    with pytest.raises(RuntimeError):
        one.receive(vm.Word(0, True))


# resets

def test_fab_reset_requests_again_for_empty_voq():
    one = vm.Slice()
    one.link_credit_pulse(16)
    offer(one, make_cell(2))
    assert one.take_request() == (8, 704)
    tick(one, 8)
    assert one.decide(8) == "trim"
    one.fab_reset()
    assert one.voq[8].excess == 0
    assert one.take_request() is None
    offer(one, make_cell(2))
    assert one.take_request() == (8, 704)


def test_without_fab_reset_no_second_request():
    one = vm.Slice()
    one.link_credit_pulse(16)
    offer(one, make_cell(2))
    one.take_request()
    tick(one, 8)
    one.decide(8)
    offer(one, make_cell(2))
    assert one.take_request() is None


def test_fab_reset_sweep_and_held_drop():
    one = vm.Slice()
    offer(one, make_cell(8, tag=0x0100))
    offer(one, make_cell(8, tag=0x0200))
    one.grant(16, 1000)
    assert one.voq[16].held == 2
    one.fab_reset()
    assert (one.voq[8].held, one.voq[8].excess) == (2, 448)
    assert one.voq[16].held == 0
    assert one.voq[16].excess == 1000 - 256


def test_core_reset_discards_everything():
    top = vm.Top()
    top.ahb_write(vm.ADDR_QUANTUM, 1024)
    one = top.slices[0]
    offer(one, make_cell(2))
    one.grant(8, 50)
    top.record_latency(0, 5)
    top.core_reset()
    assert top.config.quantum == 352
    assert one.voq[8].depth == 0 and one.voq[8].balance == 0
    assert one.counters["RX_CELLS"] == 0
    assert one.link_credit == 0
    assert top.ahb_read(vm.ADDR_LATENCY_MAX) == (vm.OKAY, 0)


# registers

def test_register_reset_values():
    top = vm.Top()
    expected = {
        vm.ADDR_ID: 0x564F5101,
        vm.ADDR_PARAMS: 0x80100,
        vm.ADDR_STATUS: 1,
        vm.ADDR_LAPSE_PRESCALE: 0xFE,
        vm.ADDR_LAPSE_LIMIT: 8,
        vm.ADDR_QUANTUM: 352,
        vm.ADDR_DEPTH_LIMIT: 8192,
        vm.ADDR_DEST_ENABLE: 0xFFFFFFFF,
        vm.ADDR_LATENCY_MAX: 0,
        0x1FC: 0,
    }
    for address, value in expected.items():
        assert top.ahb_read(address) == (vm.OKAY, value)


def test_register_errors():
    top = vm.Top()
    for address in (0x00C, 0x024, 0x034, 0x200, 0xFFC):
        assert top.ahb_read(address) == (vm.ERROR, 0)
    assert top.ahb_read(0x001) == (vm.ERROR, 0)
    assert top.ahb_read(0x000, size=1) == (vm.ERROR, 0)
    assert top.ahb_write(vm.ADDR_ID, 5) == vm.OKAY
    assert top.ahb_read(vm.ADDR_ID) == (vm.OKAY, vm.ID_VALUE)
    top.core_in_reset = True
    assert top.ahb_read(vm.ADDR_ID) == (vm.ERROR, 0)
    top.core_in_reset = False
    top.fab_in_reset = True
    assert top.ahb_read(vm.ADDR_ID) is None


def test_latency_max_and_counters():
    top = vm.Top()
    top.record_latency(3, 5)
    top.record_latency(7, 6)
    assert top.ahb_read(vm.ADDR_LATENCY_MAX) == (vm.OKAY, 0x60005000)
    top.ahb_write(vm.ADDR_LATENCY_MAX, 0)
    assert top.ahb_read(vm.ADDR_LATENCY_MAX) == (vm.OKAY, 0)
    offer(top.slices[6], make_cell(2))
    assert top.ahb_read(0x100 + 0x20 * 6) == (vm.OKAY, 1)


def test_drain_sends_everything_in_order():
    one = vm.Slice()
    one.link_credit_pulse(1000)
    cells = [make_cell(2 + n % 7, tag=0x0100 | (n % 3), base=100 * n) for n in range(12)]
    for cell in cells:
        offer(one, cell)
    for number in (8, 9, 10):
        one.grant(number, 5000)
    one.drain()
    assert one.counters["TX_CELLS"] == 12
    for number in (8, 9, 10):
        sent = [d.cell for d in one.departures if d.voq == number]
        assert sent == [c for c in cells if vm.voq_of_tag(c.tag) == number]
    assert one.stored_words == 0
