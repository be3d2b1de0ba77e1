"""Reference model tests."""

import subprocess
import sys
from pathlib import Path

import pytest

import cre_model as model
from cre_model import (CompletionRecord, ChunkDescriptor, EngineModel, Header, Kind,
                       ReduceDescriptor, SliceModel, TopModel)

CASE_FILE = Path(__file__).resolve().parents[1] / "tests" / "cases" / "slice_reference.hex"
GENERATOR = Path(__file__).resolve().parent / "gen_slice_case.py"

ONE = 0x3C00
HALF_ULP_OF_ONE = 0x1000
BF16_ONE = 0x3F80


def fill(value: int) -> int:
    return model.join_beat([value] * model.ELEMENTS)


def kinds(rail_slice: SliceModel) -> list[int]:
    return [model.report_fields(word)[0] for word in rail_slice.report_words()]


def own(rail_slice, collective, chunk, contributions, bf16=False):
    """Pass the chunk's descriptor and end the cycle, so it takes or joins its slot."""
    assert rail_slice.descriptor(ChunkDescriptor(collective, chunk, contributions, bf16, 0).pack())
    rail_slice.advance(1)
    assert rail_slice.pending_descriptor is None


def send(rail_slice, flow, header, lines=None, *, count=64, eop_at=63, sop=True, gap=3):
    """Send beats 0 to count-1 of a contribution, with rx_eop on beat eop_at."""
    lines = lines or [fill(ONE)] * model.LINES
    for beat in range(count):
        rail_slice.rx_beat(flow, lines[beat % model.LINES], sop=sop and beat == 0,
                           eop=beat == eop_at, header=header)
        rail_slice.advance(gap)


def interleave(rail_slice, contributions, gap=3):
    """Send whole contributions beat by beat, round robin over (flow, header, lines)."""
    for beat in range(model.LINES):
        for flow, header, lines in contributions:
            rail_slice.rx_beat(flow, lines[beat], sop=beat == 0, eop=beat == model.LINES - 1,
                               header=header)
            rail_slice.advance(gap)


# Field maps

def test_crc_example():
    header = Header(collective=0x0001, chunk=0x0000, contributions=2, bf16=False)
    assert header.body() == 0x00_0002_0000_0001
    assert model.crc8(header.body()) == 0xC3
    assert header.pack() >> 56 == 0xC3
    assert model.header_passes(header.pack())


def test_header_check():
    good = Header(0x1234, 0x0042, 4, True).pack()
    assert model.header_passes(good)
    assert not model.header_passes(good ^ (1 << 56))
    assert not model.header_passes(good ^ 1)
    assert not model.header_passes(Header(0x1234, 0x0042, 0, True).pack())
    assert not model.header_passes(Header(0x1234, 0x0042, 4, True, reserved=1).pack())
    assert not model.header_passes(Header(0x1234, 0x0042, 4, True, reserved=0x4000).pack())


def test_header_fields():
    header = Header(0xBEEF, 0x1234, 0xFF, True)
    word = header.pack()
    assert word & 0xFFFF == 0xBEEF
    assert (word >> 16) & 0xFFFF == 0x1234
    assert (word >> 32) & 0xFF == 0xFF
    assert (word >> 40) & 1 == 1
    assert Header.unpack(word) == header
    assert header.key == 0x1234_BEEF


def test_report_fields():
    word = model.report_word(Kind.EXCESS, 0x1234, 0x5ABC)
    assert word == 0x2BC_B_1234
    assert model.report_fields(word) == (11, 0x1234, 0x2BC)
    assert not model.report_owned(word)
    owned = model.report_word(Kind.DONE, 0x0001, 0x07FF, owned=True)
    assert owned == 0xFFF0_0001
    assert model.report_fields(owned) == (0, 0x0001, 0x7FF) and model.report_owned(owned)


def test_completion_record_fields():
    record = CompletionRecord(0x00AA, 0x1234, silent=True, failed=True,
                              silent_rails=0x81, failed_rails=0x24)
    assert record.pack() == 0x1234_24_81_0_3_00AA
    assert CompletionRecord.unpack(record.pack()) == record
    assert CompletionRecord(7, busy=True).pack() == 0x4_0007
    assert CompletionRecord(7, invalid=True).pack() == 0x8_0007


def test_chunk_descriptor_address_wraps():
    top_of_window = (1 << 33) - 1024
    descriptor = ReduceDescriptor(0x0033, 3, 2, True, top_of_window | 0x3FF)
    chunks = [descriptor.chunk(index) for index in range(3)]
    assert [chunk.address for chunk in chunks] == [0x7F_FFFF, 0, 1]
    assert chunks[2].pack() == 0x0033 | 2 << 16 | 2 << 32 | 1 << 40 | 1 << 41
    assert ChunkDescriptor.unpack(chunks[0].pack()) == chunks[0]


def test_reduce_descriptor_ignores_reserved_bits():
    word = ReduceDescriptor(5, 9, 2, False, 0x4_0000_0400).pack()
    noisy = word | (0x3F << 42) | (0x7FFF_FFFF << 97)
    assert ReduceDescriptor.unpack(noisy) == ReduceDescriptor.unpack(word)


# Summing

def test_first_beat_stored_unchanged():
    rail_slice = SliceModel()
    own(rail_slice, 1, 0, 1)
    values = [0x8000, 0x0000, 0x0001, 0x83FF, 0x7C00, 0xFC00, 0x7BFF, 0x3555]
    send(rail_slice, 0, Header(1, 0, 1).pack(), [model.join_beat(values)] * 64)
    assert model.split_beat(rail_slice.frames[0].beats[0]) == values


def test_sum_follows_acceptance_order():
    # (1 + h) + h rounds to 1 twice, (h + h) + 1 is exact at 1 + 2h
    rail_slice = SliceModel()
    own(rail_slice, 2, 0, 3)
    header = Header(2, 0, 3).pack()
    one, half = [fill(ONE)] * 64, [fill(HALF_ULP_OF_ONE)] * 64
    for beat in range(64):
        order = [(0, one), (1, half), (2, half)] if beat % 2 == 0 else [(1, half), (2, half), (0, one)]
        for flow, lines in order:
            rail_slice.rx_beat(flow, lines[beat], sop=beat == 0, eop=beat == 63, header=header)
            rail_slice.advance(3)
    beats = rail_slice.frames[0].beats
    assert model.split_beat(beats[0])[0] == 0x3C00
    assert model.split_beat(beats[1])[0] == 0x3C01


def test_zero_signs_and_nan():
    rail_slice = SliceModel()
    own(rail_slice, 3, 0, 2)
    header = Header(3, 0, 2).pack()
    first = model.join_beat([0x8000, 0x8000, 0x3C00, 0x7C00, 0x7C01, 0x0001, 0x7BFF, 0x1234])
    second = model.join_beat([0x8000, 0x0000, 0xBC00, 0xFC00, 0x3C00, 0x8001, 0x7BFF, 0x9234])
    interleave(rail_slice, [(0, header, [first] * 64), (1, header, [second] * 64)])
    assert model.split_beat(rail_slice.frames[0].beats[5]) == [
        0x8000, 0x0000, 0x0000, 0x7E00, 0x7E00, 0x0000, 0x7C00, 0x0000]


def test_bf16_chunk():
    rail_slice = SliceModel()
    own(rail_slice, 4, 0, 2, bf16=True)
    header = Header(4, 0, 2, bf16=True).pack()
    first = model.join_beat([BF16_ONE, 0x7F7F, 0x0001, 0xFFC1, 0x3F81, 0, 0, 0])
    second = model.join_beat([BF16_ONE, 0x7F7F, 0x0001, 0x0000, 0x3B80, 0, 0, 0])
    interleave(rail_slice, [(0, header, [first] * 64), (1, header, [second] * 64)])
    assert model.split_beat(rail_slice.frames[0].beats[0])[:5] == [0x4000, 0x7F80, 0x0002, 0x7FC0, 0x3F82]
    assert (rail_slice.frames[0].header >> 40) & 1 == 1


# Slot lookup

def test_bad_header_drops_contribution():
    rail_slice = SliceModel()
    bad = Header(0x0101, 0x0009, 2).pack() ^ (0x5A << 56)
    send(rail_slice, 2, bad)
    assert rail_slice.report_words() == [model.report_word(Kind.BADHDR, 0x0101, 0x0009)]
    assert rail_slice.taken_slots() == 0


def test_contribution_joins_collecting_slot_silently():
    rail_slice = SliceModel()
    header = Header(5, 1, 2).pack()
    send(rail_slice, 0, header)
    own(rail_slice, 5, 1, 2)
    send(rail_slice, 1, header)
    assert rail_slice.report_words() == [
        model.report_word(Kind.OPEN, 5, 1),
        model.report_word(Kind.JOIN, 5, 1),
        model.report_word(Kind.DONE, 5, 1, owned=True),
    ]
    assert len(rail_slice.frames) == 1


@pytest.mark.parametrize("other", [Header(6, 0, 2, bf16=True), Header(6, 0, 3)])
def test_disagreeing_header_is_bad(other):
    rail_slice = SliceModel()
    send(rail_slice, 0, Header(6, 0, 2).pack(), count=10, eop_at=-1)
    send(rail_slice, 1, other.pack())
    assert kinds(rail_slice) == [Kind.OPEN, Kind.BADHDR]
    assert rail_slice.slots[0].started == 1


def test_full_count_is_excess():
    rail_slice = SliceModel()
    header = Header(7, 0, 2).pack()
    send(rail_slice, 0, header, count=5, eop_at=-1)
    send(rail_slice, 1, header, count=5, eop_at=-1)
    send(rail_slice, 2, header)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.EXCESS]
    assert rail_slice.flows[2].state is model.FlowState.IDLE


def test_complete_slot_is_excess():
    rail_slice = SliceModel(slot_timeout=10_000)
    header = Header(8, 0, 1).pack()
    own(rail_slice, 8, 0, 1)
    rail_slice.set_tx_ready(False)
    send(rail_slice, 0, header)
    send(rail_slice, 1, header)
    rail_slice.set_tx_ready(True)
    assert kinds(rail_slice) == [Kind.EXCESS, Kind.DONE]


def test_allocation_prefers_idle_bank():
    rail_slice = SliceModel()
    order = []
    for chunk in range(8):
        own(rail_slice, 9, chunk, 2)
        order.append(rail_slice._find(ChunkDescriptor(9, chunk, 2, False, 0).key))
    assert order == [0, 2, 4, 6, 1, 3, 5, 7]


def test_no_free_slot_drops_contribution():
    rail_slice = SliceModel()
    for chunk in range(8):
        rail_slice.descriptor(ChunkDescriptor(10, chunk, 2, False, 0).pack())
        rail_slice.advance(2)
    send(rail_slice, 3, Header(10, 8, 2).pack())
    assert kinds(rail_slice) == [Kind.NOSLOT]
    assert rail_slice.flows[3].state is model.FlowState.IDLE


# Framing

def test_early_eop_fails_slot_and_closes_other_flows():
    rail_slice = SliceModel()
    header = Header(11, 3, 2).pack()
    send(rail_slice, 0, header, count=20, eop_at=-1)
    send(rail_slice, 1, header, count=10, eop_at=9)
    assert rail_slice.slots[0].state is model.SlotState.FAILING
    rail_slice.advance(model.RELEASE_CYCLES)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.FAILED]
    assert not model.report_owned(rail_slice.report_words()[-1])
    assert rail_slice.flows[1].state is model.FlowState.IDLE
    assert rail_slice.taken_slots() == 0

    # The other flow reports once and discards up to its rx_eop
    send(rail_slice, 0, header, count=44, eop_at=43, sop=False)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.FAILED, Kind.CLOSED]
    assert rail_slice.report_words()[-1] == model.report_word(Kind.CLOSED, 11, 3)
    assert rail_slice.flows[0].state is model.FlowState.IDLE
    assert rail_slice.frames == []


def test_missing_eop_fails_and_discards():
    rail_slice = SliceModel()
    send(rail_slice, 0, Header(12, 0, 1).pack(), count=70, eop_at=69)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.FAILED]
    assert rail_slice.flows[0].state is model.FlowState.IDLE


def test_sop_on_open_flow_fails_and_starts_again():
    rail_slice = SliceModel()
    own(rail_slice, 13, 8, 1)
    send(rail_slice, 0, Header(13, 0, 1).pack(), count=30, eop_at=-1)
    send(rail_slice, 0, Header(13, 8, 1).pack())
    assert rail_slice.report_words() == [
        model.report_word(Kind.OPEN, 13, 0),
        model.report_word(Kind.FAILED, 13, 0),
        model.report_word(Kind.DONE, 13, 8, owned=True),
    ]


def test_restart_on_failing_slot_is_excess():
    rail_slice = SliceModel()
    header = Header(13, 1, 1).pack()
    send(rail_slice, 0, header, count=30, eop_at=-1)
    send(rail_slice, 0, header, count=2, eop_at=-1)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.EXCESS]
    rail_slice.advance(model.RELEASE_CYCLES)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.EXCESS, Kind.FAILED]

    # Once released, the chunk can open a slot again
    send(rail_slice, 1, header, count=2, eop_at=-1)
    assert kinds(rail_slice)[-1] == Kind.OPEN


def test_failing_slot_key_is_excess_on_other_flow():
    rail_slice = SliceModel()
    header = Header(13, 2, 2).pack()
    send(rail_slice, 0, header, count=10, eop_at=-1)
    send(rail_slice, 1, header, count=5, eop_at=-1)
    send(rail_slice, 1, header, count=1, eop_at=0, sop=False)
    send(rail_slice, 2, header, count=1, eop_at=-1)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.EXCESS]
    assert rail_slice.taken_slots() == 1


def test_one_beat_contribution_is_framing():
    rail_slice = SliceModel()
    send(rail_slice, 1, Header(14, 2, 1).pack(), count=1, eop_at=0)
    assert rail_slice.report_words() == [model.report_word(Kind.FRAMING, 0, 0)]
    assert rail_slice.taken_slots() == 0
    assert rail_slice.flows[1].state is model.FlowState.IDLE


def test_one_beat_contribution_on_open_flow():
    rail_slice = SliceModel()
    send(rail_slice, 1, Header(14, 2, 1).pack(), count=5, eop_at=-1)
    send(rail_slice, 1, Header(14, 3, 1).pack(), count=1, eop_at=0)
    rail_slice.advance(model.RELEASE_CYCLES)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.FRAMING, Kind.FAILED]


def test_beat_on_idle_flow_is_framing():
    rail_slice = SliceModel()
    send(rail_slice, 2, 0, count=5, eop_at=4, sop=False)
    assert rail_slice.report_words() == [model.report_word(Kind.FRAMING, 0, 0)]
    assert rail_slice.flows[2].state is model.FlowState.IDLE

    # A lone rx_eop beat leaves the flow idle at once
    send(rail_slice, 2, 0, count=1, eop_at=0, sop=False)
    send(rail_slice, 2, 0, count=1, eop_at=-1, sop=False)
    assert kinds(rail_slice) == [Kind.FRAMING] * 3
    assert rail_slice.flows[2].state is model.FlowState.DISCARDING


def test_sop_ends_discarding_quietly():
    rail_slice = SliceModel()
    send(rail_slice, 0, Header(15, 0, 1).pack() ^ 1, count=10, eop_at=-1)
    send(rail_slice, 0, Header(15, 1, 1).pack())
    own(rail_slice, 15, 1, 1)
    assert kinds(rail_slice) == [Kind.BADHDR, Kind.OPEN, Kind.JOIN, Kind.DONE]


def test_sop_on_closed_flow_reports_then_starts():
    rail_slice = SliceModel()
    header = Header(15, 2, 2).pack()
    send(rail_slice, 0, header, count=10, eop_at=-1)
    send(rail_slice, 1, header, count=5, eop_at=4)
    rail_slice.advance(model.RELEASE_CYCLES)
    assert rail_slice.flows[0].state is model.FlowState.CLOSED
    send(rail_slice, 0, Header(15, 3, 2).pack(), count=1, eop_at=-1)
    assert rail_slice.report_words()[-2:] == [
        model.report_word(Kind.CLOSED, 15, 2),
        model.report_word(Kind.OPEN, 15, 3),
    ]
    assert rail_slice.flows[0].state is model.FlowState.OPEN


# Timers

def test_slot_timeout_counts_from_last_beat():
    rail_slice = SliceModel(slot_timeout=200)
    header = Header(16, 0, 2).pack()
    send(rail_slice, 0, header, count=5, eop_at=-1, gap=150)
    assert kinds(rail_slice) == [Kind.OPEN]
    rail_slice.advance(199 - 150)
    assert rail_slice.slots[0].state is model.SlotState.COLLECTING
    rail_slice.advance(1)
    assert rail_slice.slots[0].state is model.SlotState.FAILING
    rail_slice.advance(model.RELEASE_CYCLES)
    assert rail_slice.report_words()[-1] == model.report_word(Kind.TIMEOUT, 16, 0)
    assert rail_slice.taken_slots() == 0

    # The rest of the contribution finds its slot gone
    send(rail_slice, 0, header, count=59, eop_at=58, sop=False)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.TIMEOUT, Kind.CLOSED]


def test_descriptor_slot_times_out_from_taking():
    rail_slice = SliceModel(slot_timeout=300)
    rail_slice.descriptor(ChunkDescriptor(17, 4, 2, False, 0).pack())
    rail_slice.advance(299)
    assert rail_slice.reports == []
    rail_slice.advance(50)
    released = 300 + model.RELEASE_CYCLES
    assert rail_slice.reports == [(released, model.report_word(Kind.TIMEOUT, 17, 4, owned=True))]
    assert rail_slice.time == 349


def test_stall_reported_once_and_frame_kept():
    rail_slice = SliceModel(slot_timeout=500)
    own(rail_slice, 18, 0, 1)
    rail_slice.set_tx_ready(False)
    send(rail_slice, 0, Header(18, 0, 1).pack())
    rail_slice.advance(5000)
    assert rail_slice.report_words() == [model.report_word(Kind.STALL, 18, 0)]
    assert rail_slice.frames == []
    rail_slice.set_tx_ready(True)
    assert kinds(rail_slice) == [Kind.STALL, Kind.DONE]
    assert len(rail_slice.frames) == 1


def test_drain_follows_completion_order():
    rail_slice = SliceModel()
    own(rail_slice, 19, 1, 2)
    own(rail_slice, 19, 0, 2)
    rail_slice.set_tx_ready(False)
    first, second = Header(19, 1, 2).pack(), Header(19, 0, 2).pack()
    lines = [fill(ONE)] * 64
    send(rail_slice, 0, first, count=10, eop_at=-1)
    interleave(rail_slice, [(1, second, lines), (2, second, lines)])
    send(rail_slice, 0, first, count=54, eop_at=53, sop=False)
    send(rail_slice, 3, first)
    rail_slice.set_tx_ready(True)
    headers = [Header.unpack(frame.header) for frame in rail_slice.frames]
    assert [header.chunk for header in headers] == [0, 1]
    assert all(model.header_passes(frame.header) for frame in rail_slice.frames)


# Chunk descriptors

def test_descriptor_joins_peer_slot():
    rail_slice = SliceModel()
    send(rail_slice, 0, Header(20, 0, 2).pack(), count=3, eop_at=-1)
    descriptor = ChunkDescriptor(20, 0, 2, False, 0x123).pack()
    assert rail_slice.descriptor(descriptor)
    assert rail_slice.descriptors_out == []
    rail_slice.advance(1)
    assert rail_slice.report_words()[-1] == model.report_word(Kind.JOIN, 20, 0)
    assert rail_slice.descriptors_out == [descriptor]
    assert rail_slice.slots[0].owned


def test_count_reached_waits_for_descriptor():
    rail_slice = SliceModel()
    header = Header(20, 1, 2).pack()
    send(rail_slice, 0, header)
    send(rail_slice, 1, header)
    send(rail_slice, 2, header, count=3, eop_at=-1)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.EXCESS]
    assert rail_slice.slots[0].state is model.SlotState.COLLECTING
    assert rail_slice.frames == []

    own(rail_slice, 20, 1, 2)
    assert rail_slice.report_words()[-2:] == [
        model.report_word(Kind.JOIN, 20, 1),
        model.report_word(Kind.DONE, 20, 1, owned=True),
    ]
    assert model.split_beat(rail_slice.frames[0].beats[7])[0] == 0x4000


def test_count_reached_times_out_without_descriptor():
    rail_slice = SliceModel(slot_timeout=400)
    send(rail_slice, 0, Header(20, 2, 1).pack())
    rail_slice.advance(400 + model.RELEASE_CYCLES)
    assert rail_slice.report_words() == [
        model.report_word(Kind.OPEN, 20, 2),
        model.report_word(Kind.TIMEOUT, 20, 2),
    ]
    assert rail_slice.frames == []


@pytest.mark.parametrize("descriptor", [ChunkDescriptor(20, 3, 2, False, 0),
                                        ChunkDescriptor(20, 3, 1, True, 0)])
def test_disagreeing_descriptor_fails_slot(descriptor):
    rail_slice = SliceModel()
    header = Header(20, 3, 1).pack()
    send(rail_slice, 0, header)
    send(rail_slice, 1, Header(20, 4, 1).pack(), count=10, eop_at=-1)
    assert rail_slice.descriptor(descriptor.pack())
    rail_slice.advance(1 + model.RELEASE_CYCLES)
    assert rail_slice.report_words() == [
        model.report_word(Kind.OPEN, 20, 3),
        model.report_word(Kind.OPEN, 20, 4),
        model.report_word(Kind.JOIN, 20, 3),
        model.report_word(Kind.FAILED, 20, 3, owned=True),
    ]
    assert rail_slice.descriptors_out == [descriptor.pack()]
    assert rail_slice.frames == [] and rail_slice.taken_slots() == 1


def test_disagreeing_descriptor_closes_open_flows():
    rail_slice = SliceModel()
    send(rail_slice, 0, Header(20, 5, 2).pack(), count=10, eop_at=-1)
    own(rail_slice, 20, 5, 3)
    send(rail_slice, 0, 0, count=5, eop_at=-1, sop=False)
    assert kinds(rail_slice) == [Kind.OPEN, Kind.JOIN, Kind.FAILED, Kind.CLOSED]
    assert rail_slice.flows[0].state is model.FlowState.DISCARDING


def test_descriptor_waits_for_free_slot():
    rail_slice = SliceModel()
    for chunk in range(8):
        own(rail_slice, 21, chunk, 1)
    waiting = ChunkDescriptor(21, 8, 1, False, 8).pack()
    assert rail_slice.descriptor(waiting)
    rail_slice.advance(1)
    assert not rail_slice.cd_in_ready
    assert len(rail_slice.descriptors_out) == 8

    # A finished chunk frees a slot for it
    send(rail_slice, 0, Header(21, 3, 1).pack())
    assert rail_slice.cd_in_ready
    assert rail_slice.descriptors_out[-1] == waiting
    assert rail_slice.report_words() == [model.report_word(Kind.DONE, 21, 3, owned=True)]


def test_waiting_descriptor_finds_no_slot_for_contribution():
    rail_slice = SliceModel()
    for chunk in range(8):
        own(rail_slice, 22, chunk, 1)
    rail_slice.descriptor(ChunkDescriptor(22, 8, 1, False, 0).pack())
    send(rail_slice, 0, Header(22, 8, 1).pack(), count=1, eop_at=-1)
    assert kinds(rail_slice) == [Kind.NOSLOT]
    assert not rail_slice.cd_in_ready


def test_contribution_wins_free_slot_over_waiting_descriptor():
    rail_slice = SliceModel()
    for chunk in range(8):
        own(rail_slice, 23, chunk, 1)
    assert rail_slice.descriptor(ChunkDescriptor(23, 8, 1, False, 0).pack())
    send(rail_slice, 0, Header(23, 3, 1).pack(), count=63, eop_at=-1)

    # The last beat frees a slot, and a new contribution takes it in the same cycle
    rail_slice.rx_beat(0, fill(ONE), eop=True)
    rail_slice.rx_beat(1, fill(ONE), sop=True, header=Header(23, 9, 1).pack())
    rail_slice.advance(1)
    assert kinds(rail_slice) == [Kind.DONE, Kind.OPEN]
    assert not rail_slice.cd_in_ready
    assert len(rail_slice.descriptors_out) == 8


def test_disabled_slice_takes_nothing():
    rail_slice = SliceModel()
    rail_slice.enable = False
    assert not rail_slice.rx_beat(0, 0, sop=True, header=Header(1, 0, 1).pack())
    assert not rail_slice.descriptor(ChunkDescriptor(1, 0, 1, False, 0).pack())
    assert not rail_slice.cd_in_ready


# Tracker and segmenter

def enabled_top(collectives=16, rail_timeout=None):
    top = TopModel(collectives)
    top.apb_write(model.ADDRESS_CTRL, 1)
    if rail_timeout is not None:
        top.apb_write(model.ADDRESS_RAIL_TIMEOUT, rail_timeout)
    return top


def drain_queues(top):
    taken = [[] for _ in range(model.RAILS)]
    for _ in range(20):
        top.step()
        for rail in range(model.RAILS):
            word = top.take_chunk(rail)
            if word is not None:
                taken[rail].append(ChunkDescriptor.unpack(word))
    return taken


def done(top, rail, collective, chunk):
    top.step({rail: model.report_word(Kind.DONE, collective, chunk, owned=True)})


def test_segmenter_stripes_chunks():
    top = enabled_top()
    assert top.post(ReduceDescriptor(0x40, 10, 3, True, 0x1_2345_6400).pack())
    assert not top.desc_ready
    entry = top.entries[0]
    assert entry.due == [2, 2, 1, 1, 1, 1, 1, 1]
    taken = drain_queues(top)
    assert [chunk.chunk for chunk in taken[0]] == [0, 8]
    assert [chunk.chunk for chunk in taken[1]] == [1, 9]
    assert [chunk.address for chunk in taken[1]] == [0x48_D15A, 0x48_D162]
    assert all(chunk.contributions == 3 and chunk.bf16 for rail in taken for chunk in rail)
    assert top.desc_ready
    assert entry.held == [2, 2, 1, 1, 1, 1, 1, 1]


def test_segmenter_waits_for_full_queue():
    top = enabled_top()
    top.post(ReduceDescriptor(0x41, 40, 2, False, 0).pack())
    top.idle(100)
    assert [len(queue) for queue in top.queues] == [model.RAIL_QUEUE_DEPTH] * model.RAILS
    assert top.issue is not None and top.issue.next_chunk == 32


def test_clean_record():
    top = enabled_top()
    top.post(ReduceDescriptor(0x42, 3, 2, False, 0).pack())
    drain_queues(top)
    for rail in range(3):
        done(top, rail, 0x42, rail)
    top.step()
    assert top.records == [CompletionRecord(0x42, 3)]
    assert top.entries[0].state is model.EntryState.FREE
    assert top.apb_read(model.ADDRESS_RAILS + 16 * 2) == (1, False)


def test_invalid_and_busy_records():
    top = enabled_top()
    for descriptor in (ReduceDescriptor(0x43, 0, 2, False, 0), ReduceDescriptor(0x44, 5, 0, False, 0),
                       ReduceDescriptor(0x45, 5, 2, False, 0)):
        assert top.post(descriptor.pack())
        top.step()
    drain_queues(top)

    # An invalid descriptor with a busy identifier is only invalid
    for descriptor in (ReduceDescriptor(0x45, 7, 2, False, 0), ReduceDescriptor(0x45, 0, 2, False, 0)):
        assert top.post(descriptor.pack())
        top.step()
    assert top.records == [
        CompletionRecord(0x43, 0, invalid=True),
        CompletionRecord(0x44, 5, invalid=True),
        CompletionRecord(0x45, 7, busy=True),
        CompletionRecord(0x45, 0, invalid=True),
    ]
    assert top.entries_taken() == 1


def test_immediate_record_holds_desc_ready():
    top = enabled_top()
    top.cpl_ready = False
    assert top.post(ReduceDescriptor(0x53, 0, 2, False, 0).pack())
    assert not top.desc_ready
    top.step()
    assert top.desc_ready

    # The output holds the first record, so the second waits in the segmenter
    assert top.post(ReduceDescriptor(0x54, 0, 2, False, 0).pack())
    top.idle(5)
    assert not top.desc_ready
    top.cpl_ready = True
    top.step()
    assert not top.desc_ready
    top.step()
    assert top.desc_ready
    assert [record.collective for record in top.records] == [0x53, 0x54]


def test_failed_record_and_retiring_entry():
    top = enabled_top()
    top.apb_write(model.ADDRESS_SLOT_TIMEOUT, 99)
    top.post(ReduceDescriptor(0x46, 2, 2, False, 0).pack())
    drain_queues(top)

    # Rail 1 fails and rail 0 still holds a slot, so the entry retires
    top.step({1: model.report_word(Kind.TIMEOUT, 0x46, 1, owned=True)})
    top.step()
    record_time = top.time
    assert top.records == [CompletionRecord(0x46, 2, failed=True, failed_rails=0x02)]
    assert top.entries[0].state is model.EntryState.RETIRING
    assert top.entries[0].held == [1, 0, 0, 0, 0, 0, 0, 0]
    top.post(ReduceDescriptor(0x46, 2, 2, False, 0).pack())
    top.step()
    assert top.records[-1] == CompletionRecord(0x46, 2, busy=True)

    # The last slot drains, and the identifier is free a slot timeout after the record
    done(top, 0, 0x46, 0)
    while top.entries[0].state is model.EntryState.RETIRING:
        top.step()
    assert 99 < top.time - record_time <= model.AGE_PULSES * (99 // 32 + 1) + 1
    assert top.apb_read(model.ADDRESS_RAILS + 8 + 16)[0] == 1


def test_retiring_entry_waits_a_slot_timeout_after_its_record():
    top = enabled_top()
    top.apb_write(model.ADDRESS_SLOT_TIMEOUT, 1000)
    top.post(ReduceDescriptor(0x4D, 2, 2, False, 0).pack())
    drain_queues(top)
    done(top, 0, 0x4D, 0)
    top.step({1: model.report_word(Kind.FAILED, 0x4D, 1, owned=True)})
    top.step()
    assert top.records[-1].failed and top.entries[0].held == [0] * model.RAILS
    record_time = top.time
    while top.entries[0].state is model.EntryState.RETIRING:
        top.step()
    assert 1000 < top.time - record_time <= model.AGE_PULSES * (1000 // 32 + 1) + 1


def test_silent_entry_is_free_once_its_slot_comes_back():
    top = enabled_top(rail_timeout=50)
    top.apb_write(model.ADDRESS_SLOT_TIMEOUT, 300)
    top.post(ReduceDescriptor(0x4E, 1, 2, False, 0).pack())
    drain_queues(top)
    top.idle(40)
    assert top.records == [CompletionRecord(0x4E, 1, silent=True, silent_rails=0x01)]
    assert top.entries[0].state is model.EntryState.RETIRING

    # The slot holds the descriptor past the slot timeout, and its owned timeout frees the entry
    top.idle(1000)
    assert top.entries[0].state is model.EntryState.RETIRING
    top.step({0: model.report_word(Kind.TIMEOUT, 0x4E, 0, owned=True)})
    top.step()
    assert top.entries[0].state is model.EntryState.FREE


def test_reasons_of_one_cycle_merge():
    top = enabled_top(rail_timeout=50)
    top.post(ReduceDescriptor(0x47, 8, 2, False, 0).pack())
    drain_queues(top)
    for rail in range(3, 8):
        done(top, rail, 0x47, rail)
    assert top.silence[:3] == [25, 25, 25]

    # Rail 1 goes silent in the cycle of the stall and failed reports
    top.idle(24)
    top.step({0: model.report_word(Kind.STALL, 0x47, 0),
              2: model.report_word(Kind.FAILED, 0x47, 2)})
    assert top.records == [CompletionRecord(0x47, 8, silent=True, failed=True,
                                            silent_rails=0x02, failed_rails=0x05)]


def test_silent_rail_ends_its_entries_only():
    top = enabled_top(rail_timeout=100)
    top.post(ReduceDescriptor(0x48, 2, 2, False, 0).pack())
    drain_queues(top)
    done(top, 0, 0x48, 0)

    # Rail 0 has nothing due until the second collective starts
    top.post(ReduceDescriptor(0x49, 1, 2, False, 0).pack())
    drain_queues(top)
    for _ in range(10):
        done(top, 2, 0x77, 0)
    cycles = 0
    while not top.records:
        top.step()
        cycles += 1
    assert top.records == [CompletionRecord(0x48, 2, silent=True, silent_rails=0x02)]
    assert cycles == 100 - 20 - 1 - 20 - 10
    assert top.entries[1].state is model.EntryState.ACTIVE
    assert top.apb_read(model.ADDRESS_RAILS + 12 + 32)[0] == 10

    top.idle(30)
    assert top.records[-1] == CompletionRecord(0x49, 1, silent=True, silent_rails=0x01)


def test_report_restarts_silence_timer():
    top = enabled_top(rail_timeout=100)
    top.post(ReduceDescriptor(0x4A, 1, 2, False, 0).pack())
    drain_queues(top)
    top.idle(60)
    top.step({0: model.report_word(Kind.NOSLOT, 0x99, 0)})
    top.idle(90)
    assert top.records == []
    top.idle(20)
    assert top.records == [CompletionRecord(0x4A, 1, silent=True, silent_rails=0x01)]
    assert top.apb_read(model.ADDRESS_RAILS + 4)[0] == 1


def test_open_and_join_move_held_count():
    top = enabled_top()
    top.post(ReduceDescriptor(0x4B, 1, 2, False, 0).pack())
    top.step({0: model.report_word(Kind.OPEN, 0x4B, 0)})
    assert top.held_count(0, 0) == 2
    drain_queues(top)
    top.step({0: model.report_word(Kind.JOIN, 0x4B, 0)})
    assert top.held_count(0, 0) == 1
    done(top, 0, 0x4B, 0)
    assert top.held_count(0, 0) == 0
    top.step()
    assert top.entries[0].state is model.EntryState.FREE


def test_peer_slot_before_entry_keeps_held_count():
    top = enabled_top()
    top.step({0: model.report_word(Kind.OPEN, 0x4F, 0)})
    assert top.apb_read(model.ADDRESS_RAILS + 12)[0] == 1
    top.post(ReduceDescriptor(0x4F, 1, 2, False, 0).pack())
    top.step()
    assert top.held_count(0, 0) == 2
    drain_queues(top)
    top.step({0: model.report_word(Kind.JOIN, 0x4F, 0)})
    assert top.held_count(0, 0) == 1
    done(top, 0, 0x4F, 0)
    top.step()
    assert top.records == [CompletionRecord(0x4F, 1)]
    assert top.entries[0].state is model.EntryState.FREE


def test_unowned_release_lowers_held_count():
    top = enabled_top()
    top.post(ReduceDescriptor(0x4F, 2, 2, False, 0).pack())
    drain_queues(top)
    top.step({0: model.report_word(Kind.OPEN, 0x4F, 8)})
    assert top.held_count(0, 0) == 2
    top.step({0: model.report_word(Kind.TIMEOUT, 0x4F, 8),
              1: model.report_word(Kind.FAILED, 0x4F, 1, owned=True)})
    assert [top.held_count(0, rail) for rail in range(2)] == [1, 0]


def test_late_peer_slot_holds_retiring_entry():
    top = enabled_top()
    top.apb_write(model.ADDRESS_SLOT_TIMEOUT, 300)
    top.post(ReduceDescriptor(0x50, 1, 3, False, 0).pack())
    drain_queues(top)
    top.step({0: model.report_word(Kind.FAILED, 0x50, 0, owned=True)})
    top.step()
    assert top.records[-1] == CompletionRecord(0x50, 1, failed=True, failed_rails=0x01)

    # A slow peer opens a slot for the failed chunk, which keeps the identifier past the aging
    top.idle(20)
    top.step({0: model.report_word(Kind.OPEN, 0x50, 0)})
    top.idle(model.AGE_PULSES * (300 // 32 + 1) + 10)
    assert top.entries[0].state is model.EntryState.RETIRING
    top.post(ReduceDescriptor(0x50, 1, 3, False, 0).pack())
    top.step()
    assert top.records[-1] == CompletionRecord(0x50, 1, busy=True)
    top.step({0: model.report_word(Kind.TIMEOUT, 0x50, 0)})
    top.step()
    assert top.entries[0].state is model.EntryState.FREE


def test_peer_slot_before_entry_holds_retiring_entry():
    top = enabled_top()
    top.apb_write(model.ADDRESS_SLOT_TIMEOUT, 100)
    top.step({0: model.report_word(Kind.OPEN, 0x51, 8)})
    top.post(ReduceDescriptor(0x51, 16, 2, False, 0).pack())
    top.idle(2)
    assert top.take_chunk(1) is not None
    top.step({1: model.report_word(Kind.FAILED, 0x51, 1, owned=True)})
    top.idle(model.AGE_PULSES * (100 // 32 + 1) + 10)
    assert top.records[-1].failed
    assert top.entries[0].held == [0] * model.RAILS
    assert top.entries[0].state is model.EntryState.RETIRING
    top.step({0: model.report_word(Kind.TIMEOUT, 0x51, 8)})
    top.step()
    assert top.entries[0].state is model.EntryState.FREE


def test_ended_entry_discards_queued_descriptors():
    top = enabled_top()
    top.apb_write(model.ADDRESS_SLOT_TIMEOUT, 10)
    top.post(ReduceDescriptor(0x4C, 64, 2, False, 0).pack())
    top.idle(10)
    top.step({3: model.report_word(Kind.FAILED, 0x4C, 3)})
    top.idle(5)
    assert top.records[-1].failed
    assert top.entries[0].held == [0] * model.RAILS
    assert all(top.take_chunk(rail) is None for rail in range(model.RAILS))
    top.idle(model.AGE_PULSES)
    assert top.entries[0].state is model.EntryState.FREE


def test_records_leave_segmenter_first_then_lowest_entry():
    top = enabled_top()
    top.cpl_ready = False
    for collective in (0x50, 0x51):
        top.post(ReduceDescriptor(collective, 1, 2, False, 0).pack())
        drain_queues(top)
    top.post(ReduceDescriptor(0x52, 0, 2, False, 0).pack())
    done(top, 0, 0x51, 0)
    done(top, 0, 0x50, 0)
    top.cpl_ready = True
    top.idle(3)
    assert [record.collective for record in top.records] == [0x52, 0x50, 0x51]


def test_full_tracker_holds_desc_ready():
    top = enabled_top(collectives=2)
    for collective in (1, 2):
        top.post(ReduceDescriptor(collective, 1, 2, False, 0).pack())
        drain_queues(top)
    assert not top.desc_ready
    assert not top.post(ReduceDescriptor(3, 0, 2, False, 0).pack())
    assert top.apb_read(model.ADDRESS_STATUS) == (0x0202, False)


def test_unmatched_reports_are_counted():
    top = enabled_top()
    top.step({5: model.report_word(Kind.DONE, 0x60, 0), 6: model.report_word(Kind.EXCESS, 0x60, 0)})
    assert top.apb_read(model.ADDRESS_RAILS + 16 * 5 + 12)[0] == 1
    assert top.apb_read(model.ADDRESS_RAILS + 16 * 5)[0] == 1
    assert top.apb_read(model.ADDRESS_RAILS + 16 * 6 + 12)[0] == 0
    assert top.apb_read(model.ADDRESS_RAILS + 16 * 6 + 4)[0] == 1


# Registers

def test_register_reset_values():
    top = TopModel(collectives=16)
    assert top.apb_read(0x000) == (0x4352_4500, False)
    assert top.apb_read(0x004) == (0, False)
    assert top.apb_read(0x008) == (0x1000, False)
    assert top.apb_read(0x00C) == (0x01_0000, False)
    assert top.apb_read(0x010) == (0x1000, False)
    for rail in range(model.RAILS):
        for offset in (0, 4, 8, 12):
            assert top.apb_read(0x100 + 16 * rail + offset) == (0, False)


def test_register_writes_and_errors():
    top = TopModel()
    assert not top.apb_write(0x004, 0xFFFF_FFFF)
    assert top.apb_read(0x004)[0] == 1
    assert not top.apb_write(0x008, 0xABCD_1234)
    assert top.apb_read(0x008)[0] == 0x1234
    assert not top.apb_write(0x00C, 0xFFFF_FFFF)
    assert top.apb_read(0x00C)[0] == 0xFF_FFFF
    for address in (0x000, 0x010, 0x100, 0x17C):
        assert top.apb_write(address, 5)
    for address in (0x014, 0x002, 0x0FC, 0x180, 0xFFC):
        assert top.apb_read(address)[1]
        assert top.apb_write(address, 5)
    assert top.apb_read(0x000)[0] == 0x4352_4500


def test_disable_holds_desc_ready():
    top = TopModel()
    assert not top.desc_ready
    assert not top.post(ReduceDescriptor(1, 1, 1, False, 0).pack())


# Slices under the top

def test_engine_reduces_a_collective():
    engine = EngineModel()
    engine.apb_write(model.ADDRESS_CTRL, 1)
    descriptor = ReduceDescriptor(0x0777, 10, 2, False, 0x1_0000_0000)
    assert engine.post(descriptor)
    engine.run(40)
    assert all(engine.top.entries[0].held[rail] == (2 if rail < 2 else 1) for rail in range(8))

    # Two peers send every chunk, a beat of each rail every cycle
    lines = [fill(ONE)] * 64
    for chunk in range(10):
        rail = chunk % 8
        header = Header(0x0777, chunk, 2).pack()
        for flow in (0, 1):
            for beat in range(64):
                engine.cycle({rail: (flow, lines[beat], beat == 0, beat == 63, header)})
    engine.run(20)

    assert engine.top.records == [CompletionRecord(0x0777, 10)]
    assert engine.apb_read(model.ADDRESS_STATUS)[0] & 0xFF == 0
    assert engine.apb_read(model.ADDRESS_RAILS)[0] == 2
    assert engine.apb_read(model.ADDRESS_RAILS + 16 * 7 + 12)[0] == 0
    assert model.split_beat(engine.slices[1].frames[1].beats[0])[0] == 0x4000
    sent = [ChunkDescriptor.unpack(word) for word in engine.slices[1].descriptors_out]
    assert [(chunk.chunk, chunk.address) for chunk in sent] == [(1, 0x40_0001), (9, 0x40_0009)]


def test_engine_timeout_fails_collective():
    engine = EngineModel()
    engine.apb_write(model.ADDRESS_SLOT_TIMEOUT, 200)
    engine.apb_write(model.ADDRESS_CTRL, 1)
    engine.post(ReduceDescriptor(0x0888, 2, 2, False, 0))
    engine.run(400)
    # Rail 1 got its descriptor a cycle later, so its timeout finds the entry ended
    assert engine.top.records == [CompletionRecord(0x0888, 2, failed=True, failed_rails=0x01)]
    assert engine.top.entries[0].held == [0] * model.RAILS
    assert engine.apb_read(model.ADDRESS_STATUS)[0] & 0xFF == 1
    engine.run(220)
    assert engine.apb_read(model.ADDRESS_STATUS)[0] & 0xFF == 0
    assert engine.apb_read(model.ADDRESS_RAILS + 8)[0] == 1


# Slice case file

def test_case_file_is_current(tmp_path):
    output = tmp_path / "slice_reference.hex"
    subprocess.run([sys.executable, str(GENERATOR), "--output", str(output)],
                   check=True, capture_output=True)
    assert output.read_text() == CASE_FILE.read_text(), "rerun model/gen_slice_case.py"


def test_case_file_layout():
    lines = CASE_FILE.read_text().splitlines()
    assert lines[0].startswith("// Generated by python3 model/gen_slice_case.py")
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    assert all(len(line) == 48 for line in lines if line and not line.startswith("//"))
    types = [word >> 184 for word in words]
    config = words[0] & ((1 << 128) - 1)
    stimulus, frames, reports = (config >> 16) & 0xFFFF, (config >> 32) & 0xFFFF, (config >> 48) & 0xFFFF
    assert config & 0xFFFF == 4096
    assert len(words) == (config >> 64) & 0xFFFF_FFFF
    assert types[0] == 0x01 and types[-1] == 0xFF
    assert all(0x02 <= kind <= 0x06 for kind in types[1:1 + stimulus])
    frame_words = words[1 + stimulus:1 + stimulus + 65 * frames]
    for index in range(frames):
        header, *beats = frame_words[65 * index:65 * index + 65]
        assert header >> 184 == 0x10 and model.header_passes(header & ((1 << 64) - 1))
        assert [(beat >> 128) & 0x3F for beat in beats] == list(range(64))
        assert all(beat >> 184 == 0x11 for beat in beats)
    assert all(kind == 0x20 for kind in types[1 + stimulus + 65 * frames:-1])
    assert len(types) - 2 - stimulus - 65 * frames == reports
