"""Untimed model of the engine's host responses and frame writes."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import lz4

SLOTS = 4
SUB_BLOCKS = 8
LINES = 64
BEAT_BYTES = 64
FREE_LIST_DEPTH = 256
ZERO_LINE = bytes(lz4.LINE_BYTES)


@dataclass(frozen=True)
class Response:
    tag: int
    data: bytes
    err: int
    retry: int


@dataclass(frozen=True)
class FrameWrite:
    frame: int
    page: int
    line: int
    data: bytes
    err: int


@dataclass
class Expectation:
    """One transfer the engine owes, with every form it may take."""
    forms: list
    optional: bool = False
    allocation: int = None
    source: str = ""


@dataclass
class Slot:
    page: int = None
    state: str = "unused"
    frame: int = None
    lines: list = None
    allocation: int = None
    retired_at: int = 0
    pending: list = field(default_factory=list)


def decode_page(sub_blocks, bad_beats=()):
    """Decode the eight compressed sub-blocks of a page into 64 lines (None for a line in error)."""
    lines = []
    for sub, block in enumerate(sub_blocks):
        bad = sorted(beat for (bad_sub, beat) in bad_beats if bad_sub == sub and beat * BEAT_BYTES < len(block))
        error_from = bad[0] * BEAT_BYTES if bad else None
        lines += lz4.decode_sub_block(block, error_from).lines()
    return lines


class Engine:

    def __init__(self, memory, read_errors=()):
        self.memory = memory
        self.read_errors = set(read_errors)
        self.slots = [Slot() for _ in range(SLOTS)]
        self.free_list = deque()
        self.expectations = []
        self.unconfirmed = []
        self.allocations = 0
        self.retire_count = 0

    # control side

    def push(self, frame):
        if len(self.free_list) >= FREE_LIST_DEPTH:
            return False
        self.free_list.append(frame)
        return True

    # host reads, in the order they are accepted

    def read(self, address, tag, racing=False):
        page = address >> 12
        line = (address >> 6) & (LINES - 1)

        busy = self._find(page, "busy")
        if busy is not None:
            forms = [self._line_response(tag, busy.lines[line])]
            if racing:
                forms.append(Response(tag, ZERO_LINE, 0, 1))
            self._expect(forms, busy, f"read {address:x} tag {tag:x} merged")
            return

        retired = self._find(page, "retired")
        if retired is not None:
            self._expect([Response(tag, ZERO_LINE, 0, 1)], None, f"read {address:x} tag {tag:x} retry")
            return

        if racing:
            raise ValueError(f"read {address:x} is marked racing but its page is not in flight")
        slot = self._allocate(page)
        self._expect([self._line_response(tag, slot.lines[line])], slot, f"read {address:x} tag {tag:x} faulting")

    # completion events known to the caller

    def retire(self, page):
        slot = self._find(page, "busy")
        if slot is None:
            raise ValueError(f"page {page:x} is not in flight")
        self._retire(slot)

    def idle(self):
        """Every page in flight has written its frame and sent its responses, in allocation order."""
        for slot in sorted((s for s in self.slots if s.state == "busy"), key=lambda s: s.allocation):
            self._retire(slot)
        for expectation in self.unconfirmed:
            expectation.optional = False
        self.unconfirmed = []

    def reset(self):
        """Core reset: whatever had not been confirmed may or may not have been seen."""
        for expectation in self.unconfirmed:
            expectation.optional = True
        self.unconfirmed = []
        self.slots = [Slot() for _ in range(SLOTS)]
        self.free_list.clear()

    # internals

    def _find(self, page, state):
        for slot in self.slots:
            if slot.page == page and slot.state == state:
                return slot
        return None

    def _line_response(self, tag, data):
        if data is None:
            return Response(tag, ZERO_LINE, 1, 0)
        return Response(tag, data, 0, 0)

    def _expect(self, forms, slot, source):
        expectation = Expectation(forms, allocation=slot.allocation if slot else None, source=source)
        self.expectations.append(expectation)
        self.unconfirmed.append(expectation)
        if slot is not None:
            slot.pending.append(expectation)

    def _allocate(self, page):
        unused = [s for s in self.slots if s.state == "unused"]
        retired = sorted((s for s in self.slots if s.state == "retired"), key=lambda s: s.retired_at)
        if unused:
            slot = unused[0]
        elif retired:
            slot = retired[0]
        else:
            raise ValueError(f"miss on page {page:x} with every slot busy could not have been accepted")
        if not self.free_list:
            raise ValueError(f"miss on page {page:x} with an empty free list could not have been accepted")
        if page not in self.memory:
            raise ValueError(f"page {page:x} is not held by the memory")

        bad_beats = {(sub, beat) for (bad_page, sub, beat) in self.read_errors if bad_page == page}
        slot.page = page
        slot.state = "busy"
        slot.frame = self.free_list.popleft()
        slot.lines = decode_page(self.memory[page], bad_beats)
        slot.allocation = self.allocations
        slot.pending = []
        self.allocations += 1

        for line, data in enumerate(slot.lines):
            write = FrameWrite(slot.frame, page, line, data if data is not None else ZERO_LINE, int(data is None))
            self._expect([write], slot, f"frame {slot.frame:x} page {page:x} line {line}")
        return slot

    def _retire(self, slot):
        slot.state = "retired"
        slot.retired_at = self.retire_count
        self.retire_count += 1
        for expectation in slot.pending:
            expectation.optional = False
            if expectation in self.unconfirmed:
                self.unconfirmed.remove(expectation)
        slot.pending = []


# trace comparison

@dataclass
class Observed:
    item: object
    last: int = 0
    text: str = ""


def compare(expectations, observed):
    """Match observed transfers to expectations as multisets, since their order is free.

    Returns a list of error strings. The only order checked is that the frame write carrying
    fw_last is the last one seen for its page allocation.
    """
    by_form = {}
    for number, expectation in enumerate(expectations):
        for form in expectation.forms:
            by_form.setdefault(form, []).append(number)

    owner = {}

    def augment(index, seen):
        candidates = by_form.get(observed[index].item, [])
        for number in candidates:
            if number not in owner:
                owner[number] = index
                return True
        for number in candidates:
            if number in seen:
                continue
            seen.add(number)
            if number not in owner or augment(owner[number], seen):
                owner[number] = index
                return True
        return False

    errors = []
    for index, entry in enumerate(observed):
        if not augment(index, set()):
            errors.append(f"unexpected: {entry.text}")

    for number, expectation in enumerate(expectations):
        if number not in owner and not expectation.optional:
            errors.append(f"missing: {expectation.source}")

    # fw_last on the final write of each allocation
    writes = {}
    for number, index in owner.items():
        if isinstance(observed[index].item, FrameWrite):
            writes.setdefault(expectations[number].allocation, []).append(index)
    for allocation, indices in writes.items():
        indices.sort()
        lasts = [i for i in indices if observed[i].last]
        if len(indices) == LINES and lasts != [indices[-1]]:
            errors.append(f"allocation {allocation}: fw_last not on the final write only")
        if len(indices) < LINES and lasts:
            errors.append(f"allocation {allocation}: fw_last with {len(indices)} of {LINES} writes seen")
    return errors


# file formats

def read_hex_lines(path):
    values = []
    for text in Path(path).read_text().splitlines():
        text = text.strip()
        if not text or text.startswith("//") or text.startswith("#"):
            continue
        values.append(int(text, 16))
    return values


def load_case(cases, name):
    """Compressed sub-blocks of a case as a list of eight byte strings."""
    beats = read_hex_lines(Path(cases) / f"{name}.cmp.hex")
    lengths = read_hex_lines(Path(cases) / f"{name}.len.hex")
    if len(beats) != SUB_BLOCKS * 9 or len(lengths) != SUB_BLOCKS:
        raise ValueError(f"case {name}: expected 72 beats and 8 lengths")
    sub_blocks = []
    for sub in range(SUB_BLOCKS):
        raw = b"".join(beats[9 * sub + b].to_bytes(BEAT_BYTES, "little") for b in range(9))
        sub_blocks.append(raw[:lengths[sub]])
    return sub_blocks


def line_hex(data):
    return data[::-1].hex()


def parse_trace(path):
    """Bench log lines: `rsp TAG ERR RETRY DATA` and `fw FRAME PAGE LINE LAST ERR DATA`, hex fields."""
    observed = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "rsp" and len(fields) == 5:
            tag, err, retry = (int(f, 16) for f in fields[1:4])
            data = bytes.fromhex(fields[4].rjust(128, "0"))[::-1]
            observed.append(Observed(Response(tag, data, err, retry), text=text))
        elif fields[0] == "fw" and len(fields) == 7:
            frame, page, line, last, err = (int(f, 16) for f in fields[1:6])
            data = bytes.fromhex(fields[6].rjust(128, "0"))[::-1]
            observed.append(Observed(FrameWrite(frame, page, line, data, err), last, text))
        else:
            raise ValueError(f"{path}:{number}: unparsed trace line")
    return observed


def run_scenario(path, cases):
    """Scenario lines: page PAGE CASE, readerr PAGE SUB BEAT, push FRAME, read ADDR TAG,
    race ADDR TAG, retire PAGE, idle, reset (numbers in hex)."""
    memory = {}
    read_errors = set()
    events = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        fields = text.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "page" and len(fields) == 3:
            memory[int(fields[1], 16)] = load_case(cases, fields[2])
        elif fields[0] == "readerr" and len(fields) == 4:
            read_errors.add(tuple(int(f, 16) for f in fields[1:]))
        elif fields[0] in ("push", "retire") and len(fields) == 2:
            events.append((fields[0], int(fields[1], 16)))
        elif fields[0] in ("read", "race") and len(fields) == 3:
            events.append((fields[0], int(fields[1], 16), int(fields[2], 16)))
        elif fields[0] in ("idle", "reset") and len(fields) == 1:
            events.append((fields[0],))
        else:
            raise ValueError(f"{path}:{number}: unparsed scenario line")

    engine = Engine(memory, read_errors)
    for event in events:
        if event[0] == "push":
            engine.push(event[1])
        elif event[0] == "read":
            engine.read(event[1], event[2])
        elif event[0] == "race":
            engine.read(event[1], event[2], racing=True)
        elif event[0] == "retire":
            engine.retire(event[1])
        elif event[0] == "idle":
            engine.idle()
        else:
            engine.reset()
    return engine


def format_expectation(expectation):
    forms = []
    for form in expectation.forms:
        if isinstance(form, Response):
            forms.append(f"rsp {form.tag:04x} {form.err:x} {form.retry:x} {line_hex(form.data)}")
        else:
            forms.append(f"fw {form.frame:08x} {form.page:09x} {form.line:02x} {form.err:x} {line_hex(form.data)}")
    prefix = "optional " if expectation.optional else ""
    return prefix + " | ".join(forms)


def main():
    parser = argparse.ArgumentParser(description="Expected engine transfers for a scenario.")
    parser.add_argument("scenario")
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--trace", help="bench log to compare against")
    arguments = parser.parse_args()

    engine = run_scenario(arguments.scenario, arguments.cases)
    if not arguments.trace:
        for expectation in engine.expectations:
            print(format_expectation(expectation))
        return 0

    errors = compare(engine.expectations, parse_trace(arguments.trace))
    for error in errors:
        print(error)
    print(f"{len(engine.expectations)} expected, {len(errors)} mismatches")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
