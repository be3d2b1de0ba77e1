"""Collective-reduction engine reference model."""

from __future__ import annotations

from collections import Counter, deque
from dataclasses import dataclass, field
from enum import Enum, IntEnum
from typing import Mapping, NamedTuple

import fp

LINES = 64
ELEMENTS = 8
SLOTS = 8
FLOWS = 4
RAILS = 8
RAIL_QUEUE_DEPTH = 4
RELEASE_CYCLES = 8
AGE_PULSES = 33
NEGATIVE_ZERO = 0x8000

HEADER_BODY_MASK = (1 << 56) - 1
CHUNK_ADDRESS_MASK = (1 << 23) - 1


class Kind(IntEnum):
    DONE = 0
    TIMEOUT = 1
    FAILED = 2
    STALL = 3
    OPEN = 4
    JOIN = 5
    BADHDR = 8
    FRAMING = 9
    NOSLOT = 10
    EXCESS = 11
    CLOSED = 12


DROP_KINDS = frozenset({Kind.BADHDR, Kind.FRAMING, Kind.NOSLOT, Kind.EXCESS, Kind.CLOSED})
FAIL_KINDS = frozenset({Kind.TIMEOUT, Kind.FAILED, Kind.STALL})
OWNED_KINDS = frozenset({Kind.DONE, Kind.TIMEOUT, Kind.FAILED})


# Field maps

def crc8(body: int) -> int:
    crc = 0
    for index in reversed(range(7)):
        crc ^= (body >> (8 * index)) & 0xFF
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


class Header(NamedTuple):
    collective: int
    chunk: int
    contributions: int
    bf16: bool = False
    reserved: int = 0

    @property
    def key(self) -> int:
        return (self.chunk << 16) | self.collective

    def body(self) -> int:
        return ((self.collective & 0xFFFF)
                | (self.chunk & 0xFFFF) << 16
                | (self.contributions & 0xFF) << 32
                | int(self.bf16) << 40
                | (self.reserved & 0x7FFF) << 41)

    def pack(self, crc: int | None = None) -> int:
        body = self.body()
        return body | (crc8(body) if crc is None else crc & 0xFF) << 56

    @classmethod
    def unpack(cls, word: int) -> Header:
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFF,
                   bool((word >> 40) & 1), (word >> 41) & 0x7FFF)


def header_passes(word: int) -> bool:
    header = Header.unpack(word)
    crc_ok = crc8(word & HEADER_BODY_MASK) == (word >> 56) & 0xFF
    return crc_ok and header.contributions != 0 and header.reserved == 0


class ChunkDescriptor(NamedTuple):
    collective: int
    chunk: int
    contributions: int
    bf16: bool
    address: int

    @property
    def key(self) -> int:
        return (self.chunk << 16) | self.collective

    def pack(self) -> int:
        return ((self.collective & 0xFFFF)
                | (self.chunk & 0xFFFF) << 16
                | (self.contributions & 0xFF) << 32
                | int(self.bf16) << 40
                | (self.address & CHUNK_ADDRESS_MASK) << 41)

    @classmethod
    def unpack(cls, word: int) -> ChunkDescriptor:
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFF,
                   bool((word >> 40) & 1), (word >> 41) & CHUNK_ADDRESS_MASK)


class ReduceDescriptor(NamedTuple):
    collective: int
    length: int
    contributions: int
    bf16: bool
    address: int

    def pack(self) -> int:
        return ((self.collective & 0xFFFF)
                | (self.length & 0xFFFF) << 16
                | (self.contributions & 0xFF) << 32
                | int(self.bf16) << 40
                | (self.address & ((1 << 33) - 1)) << 64)

    @classmethod
    def unpack(cls, word: int) -> ReduceDescriptor:
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFF,
                   bool((word >> 40) & 1), (word >> 64) & ((1 << 33) - 1))

    def chunk(self, index: int) -> ChunkDescriptor:
        address = ((self.address >> 10) + index) & CHUNK_ADDRESS_MASK
        return ChunkDescriptor(self.collective, index, self.contributions, self.bf16, address)


def report_word(kind: int, collective: int, chunk: int, owned: bool = False) -> int:
    return (collective & 0xFFFF) | (int(kind) & 0xF) << 16 | (chunk & 0x7FF) << 20 | int(owned) << 31


def report_fields(word: int) -> tuple[int, int, int]:
    return (word >> 16) & 0xF, word & 0xFFFF, (word >> 20) & 0x7FF


def report_owned(word: int) -> bool:
    return bool((word >> 31) & 1)


class CompletionRecord(NamedTuple):
    collective: int
    length: int = 0
    silent: bool = False
    failed: bool = False
    busy: bool = False
    invalid: bool = False
    silent_rails: int = 0
    failed_rails: int = 0

    def pack(self) -> int:
        return ((self.collective & 0xFFFF)
                | int(self.silent) << 16
                | int(self.failed) << 17
                | int(self.busy) << 18
                | int(self.invalid) << 19
                | (self.silent_rails & 0xFF) << 24
                | (self.failed_rails & 0xFF) << 32
                | (self.length & 0xFFFF) << 40)

    @classmethod
    def unpack(cls, word: int) -> CompletionRecord:
        return cls(collective=word & 0xFFFF,
                   length=(word >> 40) & 0xFFFF,
                   silent=bool((word >> 16) & 1),
                   failed=bool((word >> 17) & 1),
                   busy=bool((word >> 18) & 1),
                   invalid=bool((word >> 19) & 1),
                   silent_rails=(word >> 24) & 0xFF,
                   failed_rails=(word >> 32) & 0xFF)


def split_beat(word: int) -> list[int]:
    return [(word >> (16 * index)) & 0xFFFF for index in range(ELEMENTS)]


def join_beat(elements: list[int]) -> int:
    word = 0
    for index, element in enumerate(elements):
        word |= (element & 0xFFFF) << (16 * index)
    return word


def add_beat(partial: int, beat: int, bf16: bool) -> int:
    sums = [fp.add(a, b, bf16) for a, b in zip(split_beat(partial), split_beat(beat))]
    return join_beat(sums)


EMPTY_LINE = join_beat([NEGATIVE_ZERO] * ELEMENTS)


# Rail slice

class SlotState(Enum):
    FREE = 0
    COLLECTING = 1
    FAILING = 2
    COMPLETE = 3


class FlowState(Enum):
    IDLE = 0
    OPEN = 1
    DISCARDING = 2
    CLOSED = 3


@dataclass
class Slot:
    state: SlotState = SlotState.FREE
    key: int = 0
    contributions: int = 0
    bf16: bool = False
    owned: bool = False
    started: int = 0
    counted: int = 0
    last_beat: int = 0
    completed_at: int = 0
    stalled: bool = False
    failure: Kind = Kind.FAILED
    release_at: int = 0
    lines: list[int] = field(default_factory=lambda: [EMPTY_LINE] * LINES)

    @property
    def collective(self) -> int:
        return self.key & 0xFFFF

    @property
    def chunk(self) -> int:
        return self.key >> 16


@dataclass
class Flow:
    state: FlowState = FlowState.IDLE
    slot: int = 0
    beats: int = 0
    collective: int = 0
    chunk: int = 0


class Frame(NamedTuple):
    header: int
    beats: list[int]


class SliceModel:
    """One rail slice at transaction level.

    Calls act at the current cycle, and advance() moves time on. A waiting
    descriptor is placed at the end of a cycle, after that cycle's beats, so
    a contribution wins a free slot over it. A slot that stops collecting is
    released RELEASE_CYCLES later, or at once when a beat of a flow still open
    on it arrives, since the slice holds such a beat until the release. A
    complete slot drains at once while tx_ready is 1. A stimulus must leave
    the hardware's few cycles of write, release and drain latency before it
    depends on a freed slot.
    """

    def __init__(self, slot_timeout: int = 0x1000) -> None:
        self.slot_timeout = slot_timeout
        self.enable = True
        self.reset()

    def reset(self) -> None:
        self.time = 0
        self.slots = [Slot() for _ in range(SLOTS)]
        self.flows = [Flow() for _ in range(FLOWS)]
        self.drain_queue: deque[int] = deque()
        self.tx_ready = True
        self.tx_low_since = 0
        self.pending_descriptor: int | None = None
        self.frames: list[Frame] = []
        self.reports: list[tuple[int, int]] = []
        self.descriptors_out: list[int] = []
        self.done_times: list[tuple[int, int]] = []
        self.longest_quiet = 0

    # Receive side

    def rx_beat(self, flow: int, data: int, sop: bool = False, eop: bool = False,
                header: int = 0) -> bool:
        self._run_until(self.time)
        if not self.enable:
            return False
        context = self.flows[flow]

        # Hold a beat of a flow on a failing slot until the slot is released
        if context.state is FlowState.OPEN and self.slots[context.slot].state is SlotState.FAILING:
            self._release(context.slot)

        if sop:
            if context.state is FlowState.OPEN:
                self._fail(context.slot)
            elif context.state is FlowState.CLOSED:
                self._report(Kind.CLOSED, context.collective, context.chunk)
            if eop:
                self._report(Kind.FRAMING, 0, 0)
                context.state = FlowState.IDLE
            else:
                self._start(context, header, data)
            return True

        if context.state is FlowState.IDLE:
            context.collective = context.chunk = 0
            self._report(Kind.FRAMING, 0, 0)
            context.state = FlowState.IDLE if eop else FlowState.DISCARDING
        elif context.state is FlowState.DISCARDING:
            if eop:
                context.state = FlowState.IDLE
        elif context.state is FlowState.CLOSED:
            self._report(Kind.CLOSED, context.collective, context.chunk)
            context.state = FlowState.IDLE if eop else FlowState.DISCARDING
        elif context.beats == LINES - 1:
            if eop:
                self._sum(context, data)
                context.state = FlowState.IDLE
                self._count(context.slot)
            else:
                self._fail(context.slot)
                context.state = FlowState.DISCARDING
        elif eop:
            self._fail(context.slot)
            context.state = FlowState.IDLE
        else:
            self._sum(context, data)
        return True

    def _start(self, context: Flow, word: int, data: int) -> None:
        header = Header.unpack(word)
        context.collective = header.collective
        context.chunk = header.chunk
        context.state = FlowState.DISCARDING

        # Check the header, then look up its key
        if not header_passes(word):
            self._report(Kind.BADHDR, header.collective, header.chunk)
            return
        index = self._find(header.key)
        if index is not None:
            slot = self.slots[index]
            if slot.bf16 != header.bf16 or slot.contributions != header.contributions:
                self._report(Kind.BADHDR, header.collective, header.chunk)
                return
            if slot.state is not SlotState.COLLECTING or slot.started >= slot.contributions:
                self._report(Kind.EXCESS, header.collective, header.chunk)
                return
        else:
            index = self._allocate()
            if index is None:
                self._report(Kind.NOSLOT, header.collective, header.chunk)
                return
            self._take(index, header.key, header.contributions, header.bf16)
            self._report(Kind.OPEN, header.collective, header.chunk)

        # Open the flow on the slot and sum the first beat
        self.slots[index].started += 1
        context.state = FlowState.OPEN
        context.slot = index
        context.beats = 0
        self._sum(context, data)

    def _sum(self, context: Flow, data: int) -> None:
        slot = self.slots[context.slot]
        slot.lines[context.beats] = add_beat(slot.lines[context.beats], data, slot.bf16)
        self._note_quiet(slot)
        slot.last_beat = self.time
        context.beats += 1

    def _count(self, index: int) -> None:
        slot = self.slots[index]
        slot.counted += 1
        if slot.counted >= slot.contributions and slot.owned:
            self._complete(index)

    def _complete(self, index: int) -> None:
        slot = self.slots[index]
        slot.state = SlotState.COMPLETE
        slot.completed_at = self.time
        self.drain_queue.append(index)
        self._drain()

    # Slots

    def _find(self, key: int) -> int | None:
        for index, slot in enumerate(self.slots):
            if slot.state is not SlotState.FREE and slot.key == key:
                return index
        return None

    def _allocate(self) -> int | None:
        free = [slot.state is SlotState.FREE for slot in self.slots]
        for bank in range(SLOTS // 2):
            if free[2 * bank] and free[2 * bank + 1]:
                return 2 * bank
        for index, is_free in enumerate(free):
            if is_free:
                return index
        return None

    def _take(self, index: int, key: int, contributions: int, bf16: bool,
              owned: bool = False) -> None:
        self.slots[index] = Slot(state=SlotState.COLLECTING, key=key, contributions=contributions,
                                 bf16=bf16, owned=owned, last_beat=self.time)

    def _free(self, index: int) -> None:
        for context in self.flows:
            if context.state is FlowState.OPEN and context.slot == index:
                context.state = FlowState.CLOSED
        self.slots[index] = Slot()

    def _fail(self, index: int, failure: Kind = Kind.FAILED) -> None:
        slot = self.slots[index]
        if slot.state is not SlotState.COLLECTING:
            return
        slot.state = SlotState.FAILING
        slot.failure = failure
        slot.release_at = self.time + RELEASE_CYCLES

    def _release(self, index: int) -> None:
        slot = self.slots[index]
        self._report(slot.failure, slot.collective, slot.chunk, slot.owned)
        self._free(index)

    def _note_quiet(self, slot: Slot) -> None:
        self.longest_quiet = max(self.longest_quiet, self.time - slot.last_beat)

    # Drain

    def set_tx_ready(self, ready: bool) -> None:
        self._run_until(self.time)
        if ready == self.tx_ready:
            return
        self.tx_ready = ready
        self.tx_low_since = self.time
        self._drain()

    def _drain(self) -> None:
        while self.tx_ready and self.drain_queue:
            index = self.drain_queue.popleft()
            slot = self.slots[index]
            header = Header(slot.collective, slot.chunk, slot.contributions, slot.bf16).pack()
            self.frames.append(Frame(header, list(slot.lines)))
            self.done_times.append((self.time, slot.key))
            self._report(Kind.DONE, slot.collective, slot.chunk, slot.owned)
            self._free(index)

    # Chunk descriptors

    def descriptor(self, word: int) -> bool:
        """Take a descriptor into the input register; it is placed at the end of the cycle."""
        self._run_until(self.time)
        if not self.enable or self.pending_descriptor is not None:
            return False
        self.pending_descriptor = word
        return True

    @property
    def cd_in_ready(self) -> bool:
        return self.enable and self.pending_descriptor is None

    def _place_descriptor(self) -> None:
        if self.pending_descriptor is None:
            return
        descriptor = ChunkDescriptor.unpack(self.pending_descriptor)
        index = self._find(descriptor.key)
        if index is not None:
            self._report(Kind.JOIN, descriptor.collective, descriptor.chunk)
            self._join(index, descriptor)
        else:
            index = self._allocate()
            if index is None:
                return
            self._take(index, descriptor.key, descriptor.contributions, descriptor.bf16, owned=True)
        self.descriptors_out.append(self.pending_descriptor)
        self.pending_descriptor = None

    def _join(self, index: int, descriptor: ChunkDescriptor) -> None:
        # A collecting slot that disagrees fails, and one whose count is reached completes
        slot = self.slots[index]
        slot.owned = True
        if slot.state is not SlotState.COLLECTING:
            return
        if slot.bf16 != descriptor.bf16 or slot.contributions != descriptor.contributions:
            self._fail(index)
        elif slot.counted >= slot.contributions:
            self._complete(index)

    # Time

    def advance(self, cycles: int) -> None:
        """End the current cycle and move on by the given number of cycles."""
        self._run_until(self.time)
        self._place_descriptor()
        target = self.time + cycles
        self._run_until(target)
        self.time = target

    def _events(self) -> list[tuple[int, int, str]]:
        events = []
        for index, slot in enumerate(self.slots):
            if slot.state is SlotState.COLLECTING:
                events.append((slot.last_beat + self.slot_timeout, index, "timeout"))
            if slot.state is SlotState.FAILING:
                events.append((slot.release_at, index, "release"))
        if not self.tx_ready and self.drain_queue:
            head = self.drain_queue[0]
            if not self.slots[head].stalled:
                start = max(self.tx_low_since, self.slots[head].completed_at)
                events.append((start + self.slot_timeout, head, "stall"))
        return events

    def _run_until(self, time: int) -> None:
        while True:
            due = [event for event in self._events() if event[0] <= time]
            if not due:
                return

            # Fire the earliest event at its own cycle
            moment, index, action = min(due)
            saved, self.time = self.time, moment
            if action == "timeout":
                self._fail(index, Kind.TIMEOUT)
            elif action == "release":
                self._release(index)
            else:
                slot = self.slots[index]
                self._report(Kind.STALL, slot.collective, slot.chunk)
                slot.stalled = True

            # Place a waiting descriptor at the end of a cycle already past
            if moment < time and all(event[0] > moment for event in self._events()):
                self._place_descriptor()
            self.time = saved

    # Reports

    def _report(self, kind: Kind, collective: int, chunk: int, owned: bool = False) -> None:
        self.reports.append((self.time, report_word(kind, collective, chunk, owned)))

    def report_words(self) -> list[int]:
        return [word for _, word in self.reports]

    def taken_slots(self) -> int:
        return sum(slot.state is not SlotState.FREE for slot in self.slots)


# Engine top

class EntryState(Enum):
    FREE = 0
    ACTIVE = 1
    ENDED = 2
    RETIRING = 3


@dataclass
class Entry:
    state: EntryState = EntryState.FREE
    collective: int = 0
    length: int = 0
    due: list[int] = field(default_factory=lambda: [0] * RAILS)
    held: list[int] = field(default_factory=lambda: [0] * RAILS)
    silent_rails: int = 0
    failed_rails: int = 0
    sent: bool = False
    age_left: int = 0

    @property
    def clean(self) -> bool:
        return self.silent_rails == 0 and self.failed_rails == 0

    def record(self) -> CompletionRecord:
        return CompletionRecord(self.collective, self.length,
                                silent=self.silent_rails != 0, failed=self.failed_rails != 0,
                                silent_rails=self.silent_rails, failed_rails=self.failed_rails)


@dataclass
class Issue:
    entry: int
    descriptor: ReduceDescriptor
    next_chunk: int = 0


IDENTIFICATION = 0x4352_4500
ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_SLOT_TIMEOUT = 0x008
ADDRESS_RAIL_TIMEOUT = 0x00C
ADDRESS_STATUS = 0x010
ADDRESS_RAILS = 0x100


class TopModel:
    """Segmenter, tracker and register bank of the engine top.

    step() is one core_clk cycle with at most one report from each rail.
    One record waits at the output, and it is taken in the cycle in which it
    is loaded while cpl_ready is 1. The segmenter takes no descriptor while
    its immediate record waits to be loaded. A retiring entry is aged like
    the tracker's: a shared step pulses every SLOT_TIMEOUT[15:5] + 1 cycles
    from reset, and the entry is free once AGE_PULSES pulses have passed
    since its record was taken and its held count is 0 on every rail.
    """

    def __init__(self, collectives: int = 16) -> None:
        self.collectives = collectives
        self.reset()

    def reset(self) -> None:
        self.time = 0
        self.enable = False
        self.slot_timeout = 0x1000
        self.rail_timeout = 0x01_0000
        self.rail_chunks = [0] * RAILS
        self.rail_drops = [0] * RAILS
        self.rail_fails = [0] * RAILS
        self.rail_unmatched = [0] * RAILS
        self.entries = [Entry() for _ in range(self.collectives)]
        self.opened: list[Counter[int]] = [Counter() for _ in range(RAILS)]
        self.queues: list[deque[tuple[int, int]]] = [deque() for _ in range(RAILS)]
        self.silence = [0] * RAILS
        self.issue: Issue | None = None
        self.immediate: deque[CompletionRecord] = deque()
        self.output: tuple[CompletionRecord, int | None] | None = None
        self.age_step = 0
        self.cpl_ready = True
        self.records: list[CompletionRecord] = []

    # Segmenter

    @property
    def desc_ready(self) -> bool:
        free = any(entry.state is EntryState.FREE for entry in self.entries)
        return self.enable and self.issue is None and not self.immediate and free

    def post(self, word: int) -> bool:
        if not self.desc_ready:
            return False
        descriptor = ReduceDescriptor.unpack(word)

        # Answer invalid and busy descriptors at once
        if descriptor.length == 0 or descriptor.contributions == 0:
            self.immediate.append(CompletionRecord(descriptor.collective, descriptor.length,
                                                   invalid=True))
            return True
        if self._match(descriptor.collective) is not None:
            self.immediate.append(CompletionRecord(descriptor.collective, descriptor.length,
                                                   busy=True))
            return True

        # Take the lowest free entry and start issuing
        index = next(i for i, entry in enumerate(self.entries) if entry.state is EntryState.FREE)
        due = [max(0, (descriptor.length - rail + RAILS - 1) // RAILS) for rail in range(RAILS)]
        self.entries[index] = Entry(EntryState.ACTIVE, descriptor.collective, descriptor.length, due)
        self.issue = Issue(index, descriptor)
        return True

    def _issue_one(self) -> None:
        if self.issue is None:
            return
        entry = self.entries[self.issue.entry]
        if entry.state is not EntryState.ACTIVE:
            self.issue = None
            return
        chunk = self.issue.next_chunk
        rail = chunk % RAILS
        if len(self.queues[rail]) >= RAIL_QUEUE_DEPTH:
            return
        self.queues[rail].append((self.issue.entry, self.issue.descriptor.chunk(chunk).pack()))
        entry.held[rail] += 1
        self.issue.next_chunk += 1
        if self.issue.next_chunk == self.issue.descriptor.length:
            self.issue = None

    def _discard_ended(self) -> None:
        for rail, queue in enumerate(self.queues):
            while queue and self.entries[queue[0][0]].state is not EntryState.ACTIVE:
                entry = self.entries[queue[0][0]]
                entry.held[rail] -= 1
                assert entry.held[rail] >= 0, "held count below zero"
                queue.popleft()

    def peek_chunk(self, rail: int) -> int | None:
        self._discard_ended()
        queue = self.queues[rail]
        return queue[0][1] if queue else None

    def take_chunk(self, rail: int) -> int | None:
        self._discard_ended()
        queue = self.queues[rail]
        return queue.popleft()[1] if queue else None

    # Tracker

    def _match(self, collective: int) -> int | None:
        for index, entry in enumerate(self.entries):
            if entry.state is not EntryState.FREE and entry.collective == collective:
                return index
        return None

    def step(self, reports: Mapping[int, int] | None = None) -> None:
        reports = reports or {}
        ending: dict[int, tuple[int, int]] = {}

        def end(index: int, silent: int = 0, failed: int = 0) -> None:
            old_silent, old_failed = ending.get(index, (0, 0))
            ending[index] = (old_silent | silent, old_failed | failed)

        # Count and match the reports of this cycle
        for rail, word in sorted(reports.items()):
            kind, collective, _ = report_fields(word)
            if kind == Kind.DONE:
                self.rail_chunks[rail] = (self.rail_chunks[rail] + 1) & 0xFFFF_FFFF
            if kind in DROP_KINDS:
                self.rail_drops[rail] = (self.rail_drops[rail] + 1) & 0xFFFF_FFFF
            if kind in FAIL_KINDS:
                self.rail_fails[rail] = (self.rail_fails[rail] + 1) & 0xFFFF_FFFF

            # Count the slots that contributions opened, whether or not an entry holds the identifier
            if kind == Kind.OPEN:
                self.opened[rail][collective] += 1
            elif kind == Kind.JOIN or (kind in OWNED_KINDS and not report_owned(word)):
                if self.opened[rail][collective] > 0:
                    self.opened[rail][collective] -= 1
            if kind > Kind.JOIN:
                continue
            index = self._match(collective)
            if index is None:
                self.rail_unmatched[rail] = (self.rail_unmatched[rail] + 1) & 0xFFFF_FFFF
                continue
            entry = self.entries[index]
            if kind == Kind.DONE:
                entry.due[rail] = max(0, entry.due[rail] - 1)
            if kind in OWNED_KINDS and report_owned(word):
                entry.held[rail] -= 1
                assert entry.held[rail] >= 0, "held count below zero"
            if kind in FAIL_KINDS and entry.state is EntryState.ACTIVE:
                end(index, failed=1 << rail)

        # Run the silence timer of each rail
        for rail in range(RAILS):
            waiting = [i for i, entry in enumerate(self.entries)
                       if entry.state is EntryState.ACTIVE and entry.due[rail] > 0]
            if rail in reports or not waiting:
                self.silence[rail] = 0
                continue
            self.silence[rail] += 1
            if self.silence[rail] >= self.rail_timeout:
                for index in waiting:
                    end(index, silent=1 << rail)
                self.silence[rail] = 0

        # End entries with all chunks done or with a reason
        for index, entry in enumerate(self.entries):
            if entry.state is not EntryState.ACTIVE:
                continue
            if not any(entry.due):
                end(index)
            if index in ending:
                silent, failed = ending[index]
                entry.silent_rails |= silent
                entry.failed_rails |= failed
                entry.state = EntryState.ENDED

        # Free aged retiring entries with nothing held, then age the others
        self._discard_ended()
        pulse = self.age_step >= self.slot_timeout >> 5
        self.age_step = 0 if pulse else self.age_step + 1
        for index, entry in enumerate(self.entries):
            if entry.state is not EntryState.RETIRING:
                continue
            if entry.age_left == 0 and not any(self.held_count(index, rail) for rail in range(RAILS)):
                entry.state = EntryState.FREE
            elif pulse and entry.age_left > 0:
                entry.age_left -= 1

        self._issue_one()
        self._send_record()
        self.time += 1

    def held_count(self, index: int, rail: int) -> int:
        """Descriptors of the entry queued or owning a slot on the rail, and
        slots there that contributions opened with its identifier and that no
        descriptor has joined."""
        entry = self.entries[index]
        return entry.held[rail] + self.opened[rail][entry.collective]

    def _send_record(self) -> None:
        # Load the output, the segmenter's record first, then the lowest ended entry
        if self.output is None:
            if self.immediate:
                self.output = (self.immediate.popleft(), None)
            for index, entry in enumerate(self.entries):
                if self.output is None and entry.state is EntryState.ENDED and not entry.sent:
                    entry.sent = True
                    self.output = (entry.record(), index)
        if self.output is None or not self.cpl_ready:
            return

        # Free a clean entry once its record is taken, and retire any other
        record, index = self.output
        self.records.append(record)
        self.output = None
        if index is not None:
            entry = self.entries[index]
            entry.state = EntryState.FREE if entry.clean else EntryState.RETIRING
            entry.age_left = AGE_PULSES

    def idle(self, cycles: int) -> None:
        for _ in range(cycles):
            self.step()

    def entries_taken(self) -> int:
        return sum(entry.state is not EntryState.FREE for entry in self.entries)

    # Registers

    def apb_read(self, address: int) -> tuple[int, bool]:
        value = self._register(address)
        return (0, True) if value is None else (value, False)

    def apb_write(self, address: int, data: int) -> bool:
        if address == ADDRESS_CTRL:
            self.enable = bool(data & 1)
        elif address == ADDRESS_SLOT_TIMEOUT:
            self.slot_timeout = data & 0xFFFF
        elif address == ADDRESS_RAIL_TIMEOUT:
            self.rail_timeout = data & 0xFF_FFFF
        else:
            return True
        return False

    def _register(self, address: int) -> int | None:
        fixed = {
            ADDRESS_ID: IDENTIFICATION,
            ADDRESS_CTRL: int(self.enable),
            ADDRESS_SLOT_TIMEOUT: self.slot_timeout,
            ADDRESS_RAIL_TIMEOUT: self.rail_timeout,
            ADDRESS_STATUS: self.entries_taken() | (self.collectives & 0xFF) << 8,
        }
        if address in fixed:
            return fixed[address]
        offset = address - ADDRESS_RAILS
        if offset < 0 or offset >= 16 * RAILS or offset % 4:
            return None
        rail, register = divmod(offset, 16)
        counters = (self.rail_chunks, self.rail_drops, self.rail_fails, self.rail_unmatched)
        return counters[register // 4][rail]


# Slices and top together

class EngineModel:
    """Eight slices under one top, moved on one cycle at a time.

    A chunk descriptor moves from its rail queue into the slice as soon as the
    slice can take it, without the pipeline stages in between, and each rail
    hands the tracker one queued report a cycle.
    """

    def __init__(self, collectives: int = 16) -> None:
        self.top = TopModel(collectives)
        self.slices = [SliceModel() for _ in range(RAILS)]
        self.seen = [0] * RAILS
        self.report_queues: list[deque[int]] = [deque() for _ in range(RAILS)]
        self._configure()

    def _configure(self) -> None:
        for rail_slice in self.slices:
            rail_slice.enable = self.top.enable
            rail_slice.slot_timeout = self.top.slot_timeout

    def apb_write(self, address: int, data: int) -> bool:
        error = self.top.apb_write(address, data)
        self._configure()
        return error

    def apb_read(self, address: int) -> tuple[int, bool]:
        return self.top.apb_read(address)

    def post(self, descriptor: ReduceDescriptor | int) -> bool:
        word = descriptor.pack() if isinstance(descriptor, ReduceDescriptor) else descriptor
        return self.top.post(word)

    def cycle(self, beats: Mapping[int, tuple[int, int, bool, bool, int]] | None = None) -> None:
        """Run one cycle, with beats given as rail: (flow, data, sop, eop, header)."""
        beats = beats or {}

        # Hand chunk descriptors to the slices
        for rail, rail_slice in enumerate(self.slices):
            if rail_slice.cd_in_ready and self.top.peek_chunk(rail) is not None:
                rail_slice.descriptor(self.top.take_chunk(rail))

        # Take the beats of this cycle
        for rail, (flow, data, sop, eop, header) in beats.items():
            self.slices[rail].rx_beat(flow, data, sop, eop, header)

        # Pass one report from each rail to the tracker
        for rail, rail_slice in enumerate(self.slices):
            new = rail_slice.reports[self.seen[rail]:]
            self.seen[rail] = len(rail_slice.reports)
            self.report_queues[rail].extend(word for _, word in new)
        step = {rail: queue.popleft() for rail, queue in enumerate(self.report_queues) if queue}
        self.top.step(step)

        for rail_slice in self.slices:
            rail_slice.advance(1)

    def run(self, cycles: int) -> None:
        for _ in range(cycles):
            self.cycle()
