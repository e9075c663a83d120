# Store collector reference model

import argparse
import json
import random
import sys
from dataclasses import dataclass, field

ADDR_BITS = 40
ADDR_MASK = (1 << ADDR_BITS) - 1
LANES = 4
BEAT_BYTES = 32
LINE_BYTES = 64
BANKS = 8
ENTRIES = 32
CREDIT_LIMIT = 255

# registers
ID_VALUE = 0x5653_0002
RELEASE_1_0_ID = 0x5653_0001
CORE_IN_RESET = 1 << 0
BUSY = 1 << 1
CFG_PENDING = 1 << 2
FLUSH_DONE = 1 << 3
CREDIT_ERROR = 1 << 4


@dataclass(frozen=True)
class Descriptor:
    base: int
    stride: int
    ew: int
    vl: int

    @property
    def width(self):
        return 1 << self.ew

    @property
    def unit_stride(self):
        return self.stride == self.width

    @property
    def misaligned(self):
        return self.base % self.width != 0 or self.stride % self.width != 0

    @property
    def transfers(self):
        return (self.vl * self.width + BEAT_BYTES - 1) // BEAT_BYTES

    @property
    def end(self):
        return (self.base + self.vl * self.width) & ADDR_MASK


@dataclass(frozen=True)
class LaneTransfer:
    data: int
    pred: int


@dataclass(frozen=True)
class Beat:
    addr: int
    data: bytes
    be: int

    @property
    def bank(self):
        return (self.addr >> 6) & (BANKS - 1)

    @property
    def tag(self):
        return self.addr >> 9

    @property
    def half(self):
        return (self.addr >> 5) & 1


@dataclass
class Issue:
    kind: str
    addr: int
    data: bytes
    be: int
    use_residue: bool


@dataclass
class Result:
    issues: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    desc_count: int = 0
    error_count: int = 0

    @property
    def beat_count(self):
        return len(self.beats)


# Lane layout

def element_slot(e, ew):
    width = 1 << ew
    lane = e % LANES
    slot = e // LANES
    return 8 * lane + slot * width, 8 * lane + slot


def unstripe(transfer, ew):
    width = 1 << ew
    count = BEAT_BYTES // width
    raw = transfer.data.to_bytes(BEAT_BYTES, "little")
    data = bytearray(BEAT_BYTES)
    active = []
    for e in range(count):
        byte_index, pred_bit = element_slot(e, ew)
        data[e * width:(e + 1) * width] = raw[byte_index:byte_index + width]
        active.append(bool((transfer.pred >> pred_bit) & 1))
    return bytes(data), active


# Rotate and pack

class Packer:
    def __init__(self):
        self.residue_data = bytearray(BEAT_BYTES)
        self.residue_be = 0
        self.residue_addr = 0

    def pack(self, issue):
        offset = issue.addr & (BEAT_BYTES - 1)
        rotated = bytearray(BEAT_BYTES)
        rotated_be = 0
        for p in range(BEAT_BYTES):
            rotated[(p + offset) % BEAT_BYTES] = issue.data[p]
            if (issue.be >> p) & 1:
                rotated_be |= 1 << ((p + offset) % BEAT_BYTES)

        # split at the offset
        upper_mask = (1 << offset) - 1
        lower_mask = ((1 << BEAT_BYTES) - 1) & ~upper_mask
        out_data = bytearray(BEAT_BYTES)
        out_be = rotated_be & lower_mask
        if issue.use_residue:
            out_be |= self.residue_be
        for p in range(BEAT_BYTES):
            if (rotated_be & lower_mask) >> p & 1:
                out_data[p] = rotated[p]
            elif issue.use_residue and (self.residue_be >> p) & 1:
                out_data[p] = self.residue_data[p]

        # keep the spill for the next beat
        self.residue_be = rotated_be & upper_mask
        self.residue_data = bytearray(rotated[p] if (self.residue_be >> p) & 1 else 0 for p in range(BEAT_BYTES))
        self.residue_addr = ((issue.addr & ~(BEAT_BYTES - 1)) + BEAT_BYTES) & ADDR_MASK

        if out_be == 0:
            return None
        return Beat(issue.addr & ADDR_MASK & ~(BEAT_BYTES - 1), bytes(out_data), out_be)

    def send_residue(self):
        """Send the residue alone, as X3 does in a cycle that brings no beat."""
        if self.residue_be == 0:
            return None
        beat = Beat(self.residue_addr, bytes(self.residue_data), self.residue_be)
        self.residue_be = 0
        return beat


# Address generator and crossbar

def carries_into(previous, following):
    return (following is not None
            and following.unit_stride
            and not following.misaligned
            and following.vl > 0
            and following.ew == previous.ew
            and following.base == previous.end)


def unit_stride_issues(desc, chunk, carry_in):
    per_transfer = BEAT_BYTES // desc.width
    for k, transfer in enumerate(chunk):
        data, active = unstripe(transfer, desc.ew)
        be = 0
        for e, on in enumerate(active):
            if on and k * per_transfer + e < desc.vl:
                be |= ((1 << desc.width) - 1) << (e * desc.width)
        addr = (desc.base + BEAT_BYTES * k) & ADDR_MASK
        yield Issue("transfer", addr, data, be, carry_in or k > 0)


def strided_issues(desc, chunk):
    per_transfer = BEAT_BYTES // desc.width
    for k, transfer in enumerate(chunk):
        data, active = unstripe(transfer, desc.ew)
        for e in range(per_transfer):
            i = k * per_transfer + e
            if i >= desc.vl:
                break
            element = bytearray(BEAT_BYTES)
            element[:desc.width] = data[e * desc.width:(e + 1) * desc.width]
            be = (1 << desc.width) - 1 if active[e] else 0
            addr = (desc.base + i * desc.stride) & ADDR_MASK
            yield Issue("element", addr, bytes(element), be, False)


def collect(descriptors, transfers, late=(), gaps=()):
    """Run descriptors and lane transfers through X1 to X3.

    late holds indices of descriptors that were not yet in the descriptor
    queue when the previous descriptor's last transfer entered X1, so no
    residue can carry into them. A descriptor behind a one-transfer store
    that X1 issued at the edge that loaded it is late as well, since X1 then
    looks only at the queue head. gaps holds indices of lane transfers that
    are followed by a cycle with no beat in X2, in which X3 sends a held
    residue alone.
    """
    result = Result()
    packer = Packer()
    position = 0
    carry_in = False

    for index, desc in enumerate(descriptors):
        result.desc_count += 1
        count = desc.transfers
        chunk = transfers[position:position + count]
        if len(chunk) != count:
            raise ValueError(f"descriptor {index} needs {count} lane transfers, {len(chunk)} left")
        position += count

        # consume and count misaligned descriptors
        if desc.misaligned:
            result.error_count += 1
            carry_in = False
            continue
        if desc.vl == 0:
            carry_in = False
            continue

        # issue strided elements one a cycle
        first = position - count
        if not desc.unit_stride:
            issues = list(strided_issues(desc, chunk))
            carry_in = False
            gap_after = [False] * len(issues)
        else:
            issues = list(unit_stride_issues(desc, chunk, carry_in))
            gap_after = [first + k in gaps for k in range(len(issues))]
            following = descriptors[index + 1] if index + 1 < len(descriptors) and index + 1 not in late else None
            carry_in = carries_into(desc, following)
            if not carry_in:
                # the flush beat follows the last transfer at once
                issues.append(Issue("flush", desc.end, bytes(BEAT_BYTES), 0, True))
                gap_after[-1] = False
                gap_after.append(False)

        # pack, drop empty beats and send a residue alone in a gap
        for issue, gap in zip(issues, gap_after):
            result.issues.append(issue)
            beat = packer.pack(issue)
            if beat is not None:
                result.beats.append(beat)
            if gap:
                beat = packer.send_residue()
                if beat is not None:
                    result.beats.append(beat)

    if position != len(transfers):
        raise ValueError(f"{len(transfers) - position} lane transfers left without a descriptor")
    return result


# Memory images

def apply_beats(beats, memory=None):
    memory = {} if memory is None else memory
    for beat in beats:
        for p in range(BEAT_BYTES):
            if (beat.be >> p) & 1:
                memory[beat.addr + p] = beat.data[p]
    return memory


def element_image(descriptors, transfers, memory=None):
    """Write every active element straight to memory, the vector model's meaning of a store."""
    memory = {} if memory is None else memory
    position = 0
    for desc in descriptors:
        chunk = transfers[position:position + desc.transfers]
        position += desc.transfers
        if desc.misaligned:
            continue
        per_transfer = BEAT_BYTES // desc.width
        for i in range(desc.vl):
            transfer = chunk[i // per_transfer]
            byte_index, pred_bit = element_slot(i % per_transfer, desc.ew)
            if not (transfer.pred >> pred_bit) & 1:
                continue
            raw = transfer.data.to_bytes(BEAT_BYTES, "little")
            addr = desc.base + i * desc.stride
            for b in range(desc.width):
                memory[(addr + b) & ADDR_MASK] = raw[byte_index + b]
    return memory


# Cycle-free bank

@dataclass
class Entry:
    tag: int
    order: int
    version: int
    data: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))
    valid: int = 0


@dataclass(frozen=True)
class HalfLine:
    addr: int
    data: bytes
    be: int
    version: int


class Bank:
    """One bank without timing: merge beats into lines and emit closed halves.

    A full line closes at once. With no free entry the oldest open entry is
    closed first, as the free-entry threshold does. Closed halves drain in
    closing order.
    """

    def __init__(self, index, entries=ENTRIES):
        self.index = index
        self.entries = [None] * entries
        self.drain_queue = []
        self.allocations = 0
        self.versions = {}

    def open_entry(self, tag):
        for number, entry in enumerate(self.entries):
            if entry is not None and entry.tag == tag:
                return number
        return None

    def write(self, beat):
        number = self.open_entry(beat.tag)
        if number is None:
            if None not in self.entries:
                self.close(min(range(len(self.entries)), key=lambda n: self.entries[n].order))
            number = self.entries.index(None)
            version = self.versions.get(beat.tag, 0)
            self.versions[beat.tag] = version + 1
            self.entries[number] = Entry(beat.tag, self.allocations, version)
            self.allocations += 1

        # merge through the byte mask
        entry = self.entries[number]
        base = BEAT_BYTES * beat.half
        for p in range(BEAT_BYTES):
            if (beat.be >> p) & 1:
                entry.data[base + p] = beat.data[p]
        entry.valid |= beat.be << base
        if entry.valid == (1 << LINE_BYTES) - 1:
            self.close(number)

    def close(self, number):
        entry = self.entries[number]
        self.entries[number] = None
        for half in range(2):
            be = (entry.valid >> (BEAT_BYTES * half)) & ((1 << BEAT_BYTES) - 1)
            if be:
                addr = (entry.tag << 9) | (self.index << 6) | (half << 5)
                data = bytes(entry.data[BEAT_BYTES * half:BEAT_BYTES * (half + 1)])
                self.drain_queue.append(HalfLine(addr, data, be, entry.version))

    def flush(self):
        for number, entry in enumerate(self.entries):
            if entry is not None:
                self.close(number)

    def drain(self):
        halves = self.drain_queue
        self.drain_queue = []
        return halves


def merge_and_drain(beats, entries=ENTRIES):
    """Send beats to their banks, flush at the end and return the half-lines in L2 order."""
    banks = [Bank(b, entries) for b in range(BANKS)]
    l2 = []
    for beat in beats:
        banks[beat.bank].write(beat)
        for bank in banks:
            l2.extend(bank.drain())
    for bank in banks:
        bank.flush()
        l2.extend(bank.drain())
    return l2


def check_l2_order(halves):
    """Two versions of one half-line must reach the L2 in the order they were written."""
    last = {}
    for half in halves:
        previous = last.get(half.addr)
        if previous is not None and half.version <= previous:
            raise AssertionError(f"half-line {half.addr:#x} version {half.version} after {previous}")
        last[half.addr] = half.version


def l2_image(halves, memory=None):
    memory = {} if memory is None else memory
    for half in halves:
        for p in range(BEAT_BYTES):
            if (half.be >> p) & 1:
                memory[half.addr + p] = half.data[p]
    return memory


@dataclass
class Outcome:
    beats: list
    memory: dict
    halves: list
    desc_count: int
    beat_count: int
    line_count: int
    error_count: int


def run(descriptors, transfers, late=(), entries=ENTRIES, gaps=()):
    result = collect(descriptors, transfers, late, gaps)
    halves = merge_and_drain(result.beats, entries)
    check_l2_order(halves)
    return Outcome(result.beats, l2_image(halves), halves, result.desc_count,
                   result.beat_count, len(halves), result.error_count)


# L2 credits

class CreditCounter:
    """The core's count of unspent L2 credits, one step a cycle.

    A credit that arrives at a full count in a cycle with no grant is dropped, and the count stays
    full. It sets the credit error, which only the core reset clears. A credit and a grant in one
    cycle leave the count as it was, full or not.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.count = 0
        self.error = False
        self.dropped = 0

    def step(self, credit, request):
        """Take one cycle's credit and request, and return whether a half-line is granted."""
        grant = request and self.count > 0
        if credit and not grant and self.count == CREDIT_LIMIT:
            self.dropped += 1
            self.error = True
        elif credit and not grant:
            self.count += 1
        elif grant and not credit:
            self.count -= 1
        return grant


# Status on the AHB side

@dataclass(frozen=True)
class StatusImage:
    busy: bool = False
    credit_error: bool = False


def status_word(core_in_reset, busy, cfg_pending, flush_done, credit_error):
    return ((CORE_IN_RESET if core_in_reset else 0) | (BUSY if busy else 0) | (CFG_PENDING if cfg_pending else 0)
            | (FLUSH_DONE if flush_done else 0) | (CREDIT_ERROR if credit_error else 0))


class StatusView:
    """The AHB copy of the status image, as STATUS shows it.

    hresetn clears the copy, so BUSY and CREDIT_ERROR read 0 until the next image arrives. After a
    core reset the copy is stale, and CORE_IN_RESET reads 1 until an image taken after the reset
    arrives.
    """

    def __init__(self):
        self.image = StatusImage()
        self.stale = False

    def ahb_reset(self):
        self.image = StatusImage()
        self.stale = False

    def core_reset(self):
        self.stale = True

    def arrive(self, image):
        self.image = image
        self.stale = False

    def status(self, cfg_pending=False, flush_done=True):
        return status_word(self.stale, self.image.busy, cfg_pending, flush_done, self.image.credit_error)


# Case files

def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    descriptors = [Descriptor(int(d["base"], 0), int(d["stride"]), int(d["ew"]), int(d["vl"])) for d in case["descriptors"]]
    transfers = [LaneTransfer(int(t["data"], 0), int(t["pred"], 0)) for t in case["transfers"]]
    return descriptors, transfers, set(case.get("late", []))


def print_outcome(outcome):
    for beat in outcome.beats:
        print(f"beat addr={beat.addr:010x} be={beat.be:08x} data={beat.data[::-1].hex()}")
    print(f"counts descriptors={outcome.desc_count} beats={outcome.beat_count} "
          f"lines={outcome.line_count} errors={outcome.error_count}")


# Self-test

def pattern_transfer(seed, pred=0xFFFFFFFF):
    value = 0
    for b in range(BEAT_BYTES):
        value |= ((seed * 37 + b * 11 + 5) & 0xFF) << (8 * b)
    return LaneTransfer(value, pred)


def transfers_for(descriptors, pred=0xFFFFFFFF, first=0):
    count = sum(d.transfers for d in descriptors)
    return [pattern_transfer(first + k, pred) for k in range(count)]


def random_case(generator):
    descriptors = []
    ew = generator.randrange(4)
    width = 1 << ew
    base = generator.randrange(0, 1 << 14) * width
    for _ in range(generator.randrange(1, 5)):
        kind = generator.randrange(6)
        vl = generator.choice([0, 1, 3, generator.randrange(1, 80)])
        if kind == 0:
            ew = generator.randrange(4)
            width = 1 << ew
            base = generator.randrange(0, 1 << 14) * width
        if kind <= 2:
            stride = width
        elif kind == 3:
            stride = width * generator.choice([0, -1, 2, 3, 17, 64, 512 // width])
        elif kind == 4:
            stride = width
            base += generator.choice([1, 2, 3, width, 5 * width])
        else:
            stride = width * generator.randrange(-5, 6) + generator.choice([0, 1])
        descriptors.append(Descriptor(base & ADDR_MASK, stride, ew, vl))
        if stride == width and base % width == 0:
            base = (base + vl * width) & ADDR_MASK
    dense = generator.random() < 0.5
    transfers = [LaneTransfer(generator.getrandbits(256), 0xFFFFFFFF if dense else generator.getrandbits(32))
                 for _ in range(sum(d.transfers for d in descriptors))]
    late = {i for i in range(len(descriptors)) if generator.random() < 0.2}
    return descriptors, transfers, late


def self_test(cases=1000):
    failures = 0

    def check(name, condition):
        nonlocal failures
        print(f"self-test {name}: {'ok' if condition else 'FAIL'}")
        if not condition:
            failures += 1

    # check every width at an aligned base
    for ew in range(4):
        width = 1 << ew
        descriptors = [Descriptor(0x1000, width, ew, 2 * BEAT_BYTES // width)]
        transfers = transfers_for(descriptors)
        outcome = run(descriptors, transfers)
        expected = transfers[0].data.to_bytes(BEAT_BYTES, "little")
        check(f"unit stride ew={8 * width} beats", [b.addr for b in outcome.beats] == [0x1000, 0x1020])
        check(f"unit stride ew={8 * width} first element", outcome.beats[0].data[:width] == expected[:width])

    # check the spill of a misaligned base
    descriptors = [Descriptor(0x1004, 4, 2, 64)]
    outcome = run(descriptors, transfers_for(descriptors))
    check("misaligned base gives one extra beat", outcome.beat_count == 9)
    check("misaligned base first beat enables", outcome.beats[0].be == 0xFFFFFFF0)
    check("misaligned base last beat enables", outcome.beats[-1].be == 0x0000000F)

    # check the residue carry of a strip-mined loop
    loop = [Descriptor(0x1004 + 256 * k, 4, 2, 64) for k in range(4)]
    transfers = transfers_for(loop)
    carried = run(loop, transfers)
    flushed = run(loop, transfers, late={1, 2, 3})
    check("strip-mined loop carries the residue", carried.beat_count == 33)
    check("strip-mined loop without carry", flushed.beat_count == 36)
    check("carry keeps the memory image", carried.memory == flushed.memory)
    gap = [Descriptor(0x1004, 4, 2, 8), Descriptor(0x1030, 4, 2, 8)]
    outcome = run(gap, transfers_for(gap))
    check("no carry across a gap", [(b.addr, b.be) for b in outcome.beats]
          == [(0x1000, 0xFFFFFFF0), (0x1020, 0x0000000F), (0x1020, 0xFFFF0000), (0x1040, 0x0000FFFF)])

    # check strided stores and predicates
    descriptors = [Descriptor(0x2000, 512, 3, 3)]
    outcome = run(descriptors, transfers_for(descriptors, pred=0x00010001))
    check("stride 512 keeps active elements", [b.addr for b in outcome.beats] == [0x2000, 0x2400])
    check("stride 512 stays in one bank", {b.bank for b in outcome.beats} == {0})

    # check counters for misaligned and empty descriptors
    descriptors = [Descriptor(0x3001, 2, 1, 16), Descriptor(0x3000, 2, 1, 0), Descriptor(0x3000, 2, 1, 16)]
    outcome = run(descriptors, transfers_for(descriptors))
    check("misaligned descriptor counted", (outcome.desc_count, outcome.error_count) == (3, 1))
    check("misaligned descriptor writes nothing", min(outcome.memory) == 0x3000 and outcome.beat_count == 1)

    # check the bank against a second write of one line
    beats = [Beat(0x4000, bytes([1] * 32), 0x0000FFFF), Beat(0x4000, bytes([2] * 32), 0x000000FF)]
    halves = merge_and_drain(beats)
    check("bank merges one line", len(halves) == 1 and halves[0].data[:9] == bytes([2] * 8 + [1]))
    beats = [Beat(0x4000 + 0x200 * k, bytes([k] * 32), 1) for k in range(3)] + [Beat(0x4000, bytes([9] * 32), 1)]
    halves = merge_and_drain(beats, entries=2)
    check("bank keeps two versions in order", [h.data[0] for h in halves if h.addr == 0x4000] == [0, 9])

    # compare the beat path with element stores
    generator = random.Random(1)
    mismatches = 0
    for _ in range(cases):
        descriptors, transfers, late = random_case(generator)
        outcome = run(descriptors, transfers, late, entries=generator.choice([2, 32]))
        if outcome.memory != element_image(descriptors, transfers):
            mismatches += 1
        if apply_beats(outcome.beats) != outcome.memory:
            mismatches += 1
    check(f"{cases} random cases match element stores", mismatches == 0)

    # check the credit counter at a full count
    counter = CreditCounter()
    for _ in range(CREDIT_LIMIT):
        counter.step(True, False)
    check("255 credits fill the counter", (counter.count, counter.error) == (CREDIT_LIMIT, False))
    counter.step(True, True)
    check("credit with a grant at a full count kept", (counter.count, counter.error) == (CREDIT_LIMIT, False))
    counter.step(True, False)
    check("credit without a grant at a full count dropped", (counter.count, counter.dropped, counter.error)
          == (CREDIT_LIMIT, 1, True))
    grants = sum(counter.step(False, True) for _ in range(2 * CREDIT_LIMIT))
    check("a full count pays for 255 half-lines", (grants, counter.count, counter.error) == (CREDIT_LIMIT, 0, True))
    counter.reset()
    check("core reset clears the count and the error", (counter.count, counter.error) == (0, False))

    print(f"self-test {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Store collector reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    parser.add_argument("--case", help="JSON file with descriptors, transfers and late descriptors")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.case:
        print_outcome(run(*load_case(arguments.case)))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
