#!/usr/bin/env python3
"""Slice reference case."""

# Format of tests/cases/slice_reference.hex
#
# The file is read with $readmemh into an array of 192-bit words, one word a
# line as 48 hex digits. Lines starting with // are comments. Each word is
# {control[63:0], payload[127:0]}, and control[63:56] gives its type.
#
#   type  name         control                       payload
#   01    config       -                             [15:0] cfg_slot_timeout,
#                                                    [31:16] stimulus words,
#                                                    [47:32] frames,
#                                                    [63:48] reports,
#                                                    [95:64] words in the file
#   02    header       -                             [63:0] rx_header from now on
#   03    beat         [47:32] gap, [3] rx_eop,      [127:0] rx_data
#                      [2] rx_sop, [1:0] rx_flow
#   04    descriptor   [47:32] gap                   [63:0] cd_in_data
#   05    tx_ready     [47:32] gap, [0] level        -
#   06    wait         [47:32] gap                   -
#   10    frame        -                             [63:0] tx_header
#   11    frame beat   [5:0] beat                    [127:0] tx_data
#   20    report       -                             [31:0] rpt_data
#   ff    end          -                             -
#
# The config word comes first, then the stimulus words (types 02 to 06) in the
# order they are applied, then the frames in drain order (a type 10 word and
# its 64 beats each), then the reports, then the end word.
#
# A beat or descriptor is held valid until it is taken, and then the bench
# idles its port for the gap in cycles before the next stimulus word. A header
# word only sets the value driven on rx_header. tx_ready starts at 1 and
# cd_out_ready stays at 1. Every tx beat must carry its frame's tx_header,
# with tx_sop on beat 0 and tx_eop on beat 63. Reports are compared as a
# multiset, and cd_out must repeat the descriptor words in order.

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import cre_model as model  # noqa: E402
import fp  # noqa: E402
from cre_model import ChunkDescriptor, Header, Kind  # noqa: E402

SEED = 20250611
OUTPUT = ROOT / "tests" / "cases" / "slice_reference.hex"

# Margins over the slice's latencies. Eight queued frames drain well inside
# SETTLE, a failed slot is free well inside FAIL_GAP, and a slot that drained
# within DRAIN_WINDOW is still counted as taken when slots run short.
SLOT_TIMEOUT = 4096
TIMEOUT_WAIT = 3 * SLOT_TIMEOUT
SETTLE = 1200
DESCRIPTOR_GAP = 8
FAIL_GAP = 32
DRAIN_WINDOW = 1000
SIZE_LIMIT = 2 * 1024 * 1024

CONFIG, HEADER, BEAT, DESCRIPTOR, TX_READY, WAIT = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
FRAME, FRAME_BEAT, REPORT, END = 0x10, 0x11, 0x20, 0xFF


def control(kind, gap=0, low=0):
    return kind << 56 | gap << 32 | low


def word_line(control_field, payload=0):
    return f"{control_field:016x}{payload:032x}"


# Element values

def pattern(sign, exponent, fraction, fmt):
    return (sign << 15) | (exponent << fmt.fraction_bits) | fraction


def normal(rng, fmt, spread=3):
    exponent = rng.randint(fmt.bias - spread, fmt.bias + spread)
    return pattern(rng.getrandbits(1), exponent, rng.getrandbits(fmt.fraction_bits), fmt)


def specials(fmt, payload_nan):
    top = fmt.exponent_max
    fraction_max = (1 << fmt.fraction_bits) - 1
    values = [
        0x0000, 0x8000,
        pattern(0, top, 0, fmt), pattern(1, top, 0, fmt),
        fmt.quiet_nan,
        pattern(0, top - 1, fraction_max, fmt), pattern(1, top - 1, fraction_max, fmt),
        pattern(0, 0, 1, fmt), pattern(1, 0, 1, fmt),
        pattern(0, 0, fraction_max, fmt), pattern(0, 1, 0, fmt),
        pattern(0, fmt.bias, 0, fmt), pattern(1, fmt.bias, 0, fmt),
    ]
    if payload_nan:
        values += [pattern(1, top, 1, fmt), pattern(0, top, fraction_max, fmt)]
    return values


def column(rng, bf16, count, payload_nan):
    """Values of one element across the contributions of a chunk."""
    fmt = fp.format_of(bf16)
    theme = rng.choices(
        ["random", "subnormal", "special", "cancel", "tie", "overflow", "zeros", "wide"],
        [30, 12, 12, 12, 12, 6, 6, 10])[0]

    if theme == "random":
        return [normal(rng, fmt) for _ in range(count)]
    if theme == "subnormal":
        return [pattern(rng.getrandbits(1), rng.choice([0, 0, 0, 1]),
                        rng.getrandbits(fmt.fraction_bits), fmt) for _ in range(count)]
    if theme == "special":
        return [rng.choice(specials(fmt, payload_nan)) for _ in range(count)]
    if theme == "zeros":
        return [rng.choice([0x0000, 0x8000]) for _ in range(count)]
    if theme == "overflow":
        sign = rng.getrandbits(1)
        top = fmt.exponent_max
        return [pattern(sign, top - 1, rng.getrandbits(fmt.fraction_bits), fmt) for _ in range(count)]

    # Cancel in pairs, in a shuffled order
    if theme == "cancel":
        values = []
        while len(values) < count - 1:
            value = normal(rng, fmt, spread=6)
            values += [value, value ^ 0x8000]
        if len(values) < count:
            values.append(0x8000)
        rng.shuffle(values)
        return values

    # Put a sum exactly halfway between two neighbours
    if theme == "tie":
        value = normal(rng, fmt, spread=2)
        _, exponent, _ = fp.fields(value, fmt)
        half = Fraction(rng.choice([1, 3])) * Fraction(2) ** (exponent - fmt.bias - fmt.fraction_bits - 1)
        offset = fp.from_fraction(half, bf16) | (rng.getrandbits(1) << 15)
        values = [value, offset] + [rng.choice([0x0000, 0x8000]) for _ in range(count - 2)]
        rng.shuffle(values)
        return values[:count]

    values = [rng.getrandbits(16) for _ in range(count)]
    if not payload_nan:
        values = [fmt.quiet_nan if fp.is_nan(value, bf16) else value for value in values]
    return values


def chunk_lines(rng, bf16, count):
    """Beat words of every contribution of one chunk."""
    # A lone contribution keeps NaN payloads out, since -0 + NaN is the canonical NaN
    payload_nan = count > 1
    lines = [[0] * model.LINES for _ in range(count)]
    for line in range(model.LINES):
        columns = [column(rng, bf16, count, payload_nan) for _ in range(model.ELEMENTS)]
        for contribution in range(count):
            lines[contribution][line] = model.join_beat([values[contribution] for values in columns])
    return lines


# Stimulus

class Part:
    """Beats of one contribution on one flow, as (data, sop, eop)."""

    def __init__(self, flow, header, beats):
        self.flow = flow
        self.header = header
        self.beats = beats
        self.next = 0

    @classmethod
    def whole(cls, flow, header, lines):
        return cls(flow, header, [(lines[k], k == 0, k == model.LINES - 1) for k in range(model.LINES)])

    @property
    def left(self):
        return len(self.beats) - self.next


class Case:
    def __init__(self, rng):
        self.rng = rng
        self.slice = model.SliceModel(SLOT_TIMEOUT)
        self.stimulus = []
        self.seen = 0
        self.expect_timeouts = False

    def comment(self, text):
        self.stimulus.append(f"// {text}")

    def _emit(self, control_field, payload=0):
        self.stimulus.append([control_field, payload])

    def _last_gap(self):
        for entry in reversed(self.stimulus):
            if isinstance(entry, list):
                return entry
        return None

    def wait_at_least(self, cycles):
        """Stretch the gap after the last transfer to at least this many cycles."""
        entry = self._last_gap()
        if entry is None:
            return
        gap = (entry[0] >> 32) & 0xFFFF
        if gap < cycles:
            entry[0] += (cycles - gap) << 32
            self.slice.advance(cycles - gap)

    def beat(self, flow, data, sop, eop, header, gap=None):
        gap = self.rng.choice([2, 2, 3, 4]) if gap is None else gap
        if sop:
            self._emit(control(HEADER), header)
        self._emit(control(BEAT, gap, int(eop) << 3 | int(sop) << 2 | flow), data)
        self.slice.rx_beat(flow, data, sop, eop, header)
        self.slice.advance(1 + gap)
        self._check()

    def descriptor(self, descriptor):
        self.wait_at_least(DESCRIPTOR_GAP)
        self._emit(control(DESCRIPTOR, DESCRIPTOR_GAP), descriptor.pack())
        assert self.slice.descriptor(descriptor.pack()), "descriptor register still full"
        self.slice.advance(1 + DESCRIPTOR_GAP)
        assert self.slice.pending_descriptor is None, "descriptor would wait for a slot"
        self._check()

    def tx_ready(self, level, gap=0):
        self._emit(control(TX_READY, gap, int(level)))
        self.slice.set_tx_ready(level)
        self.slice.advance(1 + gap)
        self._check()

    def wait(self, cycles, timeouts=False):
        self.expect_timeouts = timeouts
        while cycles:
            step = min(cycles, 0xFFFF)
            self._emit(control(WAIT, step))
            self.slice.advance(step)
            cycles -= step
        self._check()
        self.expect_timeouts = False

    def settle(self):
        assert not any(slot.state is model.SlotState.COLLECTING for slot in self.slice.slots)
        self.wait(SETTLE)

    def send(self, parts, stop=None, until=None):
        """Interleave the parts beat by beat at random.

        It stops after stop beats, or once every part in until is sent.
        """
        weights = [self.rng.uniform(0.5, 2.0) for _ in parts]
        until = parts if until is None else until
        sent = 0
        while any(part.left for part in until) and (stop is None or sent < stop):
            ready = [index for index, part in enumerate(parts) if part.left]
            part = parts[self.rng.choices(ready, [weights[index] for index in ready])[0]]
            data, sop, eop = part.beats[part.next]
            part.next += 1
            self.beat(part.flow, data, sop, eop, part.header)
            sent += 1

    def _check(self):
        """Refuse stimulus whose outcome could depend on exact cycles."""
        rail_slice = self.slice
        now = rail_slice.time
        recent = [key for time, key in rail_slice.done_times if now - time < DRAIN_WINDOW]
        assert rail_slice.taken_slots() + len(recent) <= model.SLOTS, "a draining slot may still be taken"

        new = rail_slice.reports[self.seen:]
        self.seen = len(rail_slice.reports)
        for time, word in new:
            kind, collective, chunk = model.report_fields(word)
            if kind in (Kind.TIMEOUT, Kind.STALL):
                assert self.expect_timeouts, f"unplanned {kind.name} at {time}"
            if kind == Kind.NOSLOT:
                assert not recent, "a no-slot drop close to a drain"
            if kind == Kind.OPEN:
                assert all(key & 0x7FF_FFFF != (chunk << 16 | collective) for key in recent)
            if kind == Kind.FAILED:
                self.wait_at_least(FAIL_GAP)


# Sections

def normal_chunks(case, rng):
    case.comment("FP16, two contributions, local descriptor first")
    descriptors = [ChunkDescriptor(0x0A01, chunk, 2, False, 0x1000 + chunk) for chunk in (3, 11, 19, 27)]
    for descriptor in descriptors:
        case.descriptor(descriptor)
    for pair in ((3, 11), (19, 27)):
        parts = []
        for index, chunk in enumerate(pair):
            header = Header(0x0A01, chunk, 2).pack()
            for contribution, lines in enumerate(chunk_lines(rng, False, 2)):
                parts.append(Part.whole(2 * index + contribution, header, lines))
        case.send(parts)
    case.settle()

    case.comment("BF16, four contributions, peers first and the descriptor joins")
    header = Header(0x0B02, 3, 4, True).pack()
    parts = [Part.whole(flow, header, lines) for flow, lines in enumerate(chunk_lines(rng, True, 4))]
    case.send(parts, stop=12)
    case.descriptor(ChunkDescriptor(0x0B02, 3, 4, True, 0x2003))
    case.send(parts)

    case.comment("BF16, four contributions, descriptor first")
    case.descriptor(ChunkDescriptor(0x0B02, 11, 4, True, 0x200B))
    header = Header(0x0B02, 11, 4, True).pack()
    case.send([Part.whole(flow, header, lines) for flow, lines in enumerate(chunk_lines(rng, True, 4))])
    case.settle()

    case.comment("FP16 and BF16 chunks in flight together")
    case.descriptor(ChunkDescriptor(0x0C03, 3, 2, False, 0x3003))
    case.descriptor(ChunkDescriptor(0x0D04, 3, 2, True, 0x4003))
    parts = [Part.whole(flow, Header(0x0C03, 3, 2).pack(), lines)
             for flow, lines in enumerate(chunk_lines(rng, False, 2))]
    parts += [Part.whole(flow + 2, Header(0x0D04, 3, 2, True).pack(), lines)
              for flow, lines in enumerate(chunk_lines(rng, True, 2))]
    case.send(parts)

    case.comment("FP16, four and three contributions")
    case.descriptor(ChunkDescriptor(0x0C03, 11, 4, False, 0x300B))
    header = Header(0x0C03, 11, 4).pack()
    case.send([Part.whole(3 - flow, header, lines) for flow, lines in enumerate(chunk_lines(rng, False, 4))])
    header = Header(0x0C03, 19, 3).pack()
    parts = [Part.whole(flow, header, lines) for flow, lines in enumerate(chunk_lines(rng, False, 3))]
    case.send(parts, stop=30)
    case.descriptor(ChunkDescriptor(0x0C03, 19, 3, False, 0x3013))
    case.send(parts)
    case.settle()


def bad_headers(case, rng):
    case.comment("bad headers among the contributions of a chunk")
    case.descriptor(ChunkDescriptor(0x0E05, 3, 2, False, 0x5003))
    good = Header(0x0E05, 3, 2).pack()
    valid = chunk_lines(rng, False, 2)
    junk = chunk_lines(rng, False, 3)
    first = Part.whole(0, good, valid[0])
    dropped = [Part.whole(1, good ^ (0x3C << 56), junk[0]),
               Part.whole(2, Header(0x0E05, 3, 2, reserved=0x0100).pack(), junk[1]),
               Part.whole(3, Header(0x0E05, 3, 0).pack(), junk[2])]
    case.send([first] + dropped, until=dropped)

    # Disagree while the slot still has room, so only the mismatch applies
    case.comment("headers that disagree with the slot on format or count")
    disagreeing = [Part.whole(1, Header(0x0E05, 3, 2, True).pack(), junk[1]),
                   Part.whole(2, Header(0x0E05, 3, 3).pack(), junk[2])]
    case.send([first] + disagreeing, until=disagreeing)
    case.send([first, Part.whole(3, good, valid[1])])
    case.settle()


def framing_drops(case, rng):
    case.comment("beats on an idle flow and a one-beat contribution")
    case.descriptor(ChunkDescriptor(0x0F06, 11, 2, False, 0x600B))
    header = Header(0x0F06, 11, 2).pack()
    lines = chunk_lines(rng, False, 2)
    junk = chunk_lines(rng, False, 1)[0]
    stray = Part(2, 0, [(junk[beat], False, beat == 5) for beat in range(6)])
    single = Part(3, header, [(junk[7], True, True)])
    parts = [Part.whole(0, header, lines[0]), Part.whole(1, header, lines[1])]
    case.send(parts, stop=40)
    case.send(parts + [stray, single], until=[stray, single])
    case.send(parts)
    case.settle()


def framing_failures(case, rng):
    case.comment("early rx_eop after summed beats, and the other flow closed")
    case.descriptor(ChunkDescriptor(0x1007, 3, 2, False, 0x7003))
    header = Header(0x1007, 3, 2).pack()
    lines = chunk_lines(rng, False, 2)
    other = Part.whole(1, header, lines[1])
    case.send([other], stop=12)
    case.send([Part(0, header, [(lines[0][beat], beat == 0, beat == 20) for beat in range(21)])])
    case.send([other])

    case.comment("the same chunk again from its peers")
    case.descriptor(ChunkDescriptor(0x1007, 3, 2, False, 0x7003))
    lines = chunk_lines(rng, False, 2)
    case.send([Part.whole(0, header, lines[0]), Part.whole(1, header, lines[1])])

    case.comment("64th beat without rx_eop")
    header = Header(0x1007, 11, 2, True).pack()
    lines = chunk_lines(rng, True, 2)
    long = Part(2, header, [(lines[0][beat % model.LINES], beat == 0, beat == 66) for beat in range(67)])
    other = Part.whole(3, header, lines[1])
    case.send([other], stop=20)
    case.send([long])
    case.send([other])

    case.comment("new rx_sop before the 64th beat")
    case.descriptor(ChunkDescriptor(0x1007, 27, 1, False, 0x701B))
    lines = chunk_lines(rng, False, 1)[0]
    case.send([Part(0, Header(0x1007, 19, 1).pack(), [(lines[beat], beat == 0, False) for beat in range(30)])])
    case.send([Part.whole(0, Header(0x1007, 27, 1).pack(), chunk_lines(rng, False, 1)[0])])

    case.comment("one-beat contribution on an open flow")
    case.send([Part(1, Header(0x1007, 35, 1).pack(), [(lines[beat], beat == 0, False) for beat in range(5)])])
    case.send([Part(1, Header(0x1007, 43, 1).pack(), [(lines[40], True, True)])])
    case.settle()


def excess(case, rng):
    case.comment("a third contribution for a chunk of two")
    case.descriptor(ChunkDescriptor(0x1108, 3, 2, False, 0x8003))
    header = Header(0x1108, 3, 2).pack()
    lines = chunk_lines(rng, False, 3)
    parts = [Part.whole(0, header, lines[0]), Part.whole(1, header, lines[1])]
    case.send(parts[:1], stop=1)
    case.send(parts[1:], stop=1)
    case.send(parts + [Part.whole(2, header, lines[2])])
    case.settle()

    case.comment("a contribution for a complete chunk whose drain is held")
    case.tx_ready(False)
    case.descriptor(ChunkDescriptor(0x1108, 11, 2, True, 0x800B))
    header = Header(0x1108, 11, 2, True).pack()
    lines = chunk_lines(rng, True, 3)
    case.send([Part.whole(0, header, lines[0]), Part.whole(1, header, lines[1])])
    case.wait(FAIL_GAP)
    case.send([Part.whole(2, header, lines[2])])

    case.comment("the held drain stalls past the slot timeout")
    case.wait(TIMEOUT_WAIT, timeouts=True)
    case.tx_ready(True)
    case.settle()


def no_free_slot(case, rng):
    case.comment("eight chunks hold every slot and a ninth chunk finds none")
    chunks = [3 + 8 * index for index in range(9)]
    for chunk in chunks[:8]:
        case.descriptor(ChunkDescriptor(0x1209, chunk, 1, False, 0x9000 + chunk))
    late = Part.whole(0, Header(0x1209, chunks[8], 1).pack(), chunk_lines(rng, False, 1)[0])
    case.send([late])
    for group in (chunks[:4], chunks[4:8]):
        case.send([Part.whole(flow, Header(0x1209, chunk, 1).pack(), chunk_lines(rng, False, 1)[0])
                   for flow, chunk in enumerate(group)])
    case.settle()

    case.comment("the ninth chunk once slots are free")
    case.descriptor(ChunkDescriptor(0x1209, chunks[8], 1, False, 0x9000 + chunks[8]))
    case.send([Part.whole(2, Header(0x1209, chunks[8], 1).pack(), chunk_lines(rng, False, 1)[0])])
    case.settle()


def timeouts(case, rng):
    case.comment("a partial contribution and an unanswered descriptor time out")
    case.descriptor(ChunkDescriptor(0x130A, 3, 2, False, 0xA003))
    part = Part.whole(1, Header(0x130A, 3, 2).pack(), chunk_lines(rng, False, 1)[0])
    case.send([part], stop=10)
    case.descriptor(ChunkDescriptor(0x130A, 11, 2, False, 0xA00B))
    case.wait(TIMEOUT_WAIT, timeouts=True)

    case.comment("the rest of the contribution finds its slot gone")
    case.send([part])
    case.settle()

    case.comment("a fresh chunk on the same flows")
    case.descriptor(ChunkDescriptor(0x130A, 19, 4, False, 0xA013))
    header = Header(0x130A, 19, 4).pack()
    case.send([Part.whole(flow, header, lines) for flow, lines in enumerate(chunk_lines(rng, False, 4))])
    case.settle()


def ownership(case, rng):
    case.comment("peers reach the count first, and the chunk drains once its descriptor joins")
    header = Header(0x140B, 3, 2).pack()
    lines = chunk_lines(rng, False, 3)
    case.send([Part.whole(0, header, lines[0]), Part.whole(1, header, lines[1])])
    case.send([Part.whole(2, header, lines[2])])
    case.wait(FAIL_GAP)
    key = Header(0x140B, 3, 2).key
    assert any(slot.key == key and slot.state is model.SlotState.COLLECTING for slot in case.slice.slots)
    case.descriptor(ChunkDescriptor(0x140B, 3, 2, False, 0xB003))
    case.settle()

    case.comment("a descriptor that disagrees with the peers' count fails the slot and closes its flows")
    header = Header(0x140B, 11, 3).pack()
    lines = chunk_lines(rng, False, 2)
    parts = [Part.whole(0, header, lines[0]), Part.whole(1, header, lines[1])]
    case.send(parts, stop=20)
    case.descriptor(ChunkDescriptor(0x140B, 11, 2, False, 0xB00B))
    case.send(parts)
    case.settle()

    case.comment("a peer's header and the descriptor disagree on the format")
    case.send([Part.whole(3, Header(0x140B, 19, 1).pack(), chunk_lines(rng, False, 1)[0])])
    case.wait(FAIL_GAP)
    case.descriptor(ChunkDescriptor(0x140B, 19, 1, True, 0xB013))
    case.settle()

    case.comment("a peer that claims a count of 1 and whose descriptor never comes")
    case.send([Part.whole(2, Header(0x140B, 27, 1).pack(), chunk_lines(rng, False, 1)[0])])
    case.wait(TIMEOUT_WAIT, timeouts=True)
    case.settle()


SECTIONS = [normal_chunks, bad_headers, framing_drops, framing_failures, excess, no_free_slot, timeouts,
            ownership]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    # Run the stimulus through the model
    rng = random.Random(args.seed)
    case = Case(rng)
    for section in SECTIONS:
        section(case, rng)
        print(f"{section.__name__}: {case.slice.time} cycles, {len(case.slice.frames)} frames, "
              f"{len(case.slice.reports)} reports so far")
    assert case.slice.longest_quiet <= SLOT_TIMEOUT // 2, "a healthy slot came near its timeout"
    assert all(slot.state is model.SlotState.FREE for slot in case.slice.slots)
    assert case.slice.descriptors_out and case.slice.pending_descriptor is None

    # Lay out the words
    stimulus_words = sum(isinstance(entry, list) for entry in case.stimulus)
    frames = case.slice.frames
    reports = case.slice.report_words()
    total = 1 + stimulus_words + len(frames) * (1 + model.LINES) + len(reports) + 1
    config = SLOT_TIMEOUT | stimulus_words << 16 | len(frames) << 32 | len(reports) << 48 | total << 64
    seed = "" if args.seed == SEED else f" --seed {args.seed}"
    lines = [
        f"// Generated by python3 model/gen_slice_case.py{seed} from model/cre_model.py and model/fp.py. Do not edit.",
        "// Word format and bench rules are given at the top of model/gen_slice_case.py.",
        word_line(control(CONFIG), config),
    ]
    for entry in case.stimulus:
        lines.append(entry if isinstance(entry, str) else word_line(*entry))
    lines.append("// expected frames in drain order")
    for frame in frames:
        lines.append(word_line(control(FRAME), frame.header))
        lines += [word_line(control(FRAME_BEAT, 0, beat), data) for beat, data in enumerate(frame.beats)]
    lines.append("// expected reports, in any order")
    lines += [word_line(control(REPORT), word) for word in reports]
    lines.append(word_line(control(END)))

    text = "\n".join(lines) + "\n"
    assert len(text) < SIZE_LIMIT, "case file too large"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)

    counts = {}
    for word in reports:
        name = Kind(model.report_fields(word)[0]).name.lower()
        counts[name] = counts.get(name, 0) + 1
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"wrote {total} words ({len(text)} bytes) to {args.output}")
    print(f"{stimulus_words} stimulus words, {len(frames)} frames, reports: {summary}")
    print(f"longest quiet time of a healthy slot: {case.slice.longest_quiet} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
