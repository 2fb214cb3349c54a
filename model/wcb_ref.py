import argparse
import sys
from dataclasses import dataclass

LANES = 8
SLICES = 4
SAMPLES = 8
GROUPS = 256
FRAG_GUARD = 8
FRAG_CAPACITY = 1024 - 2 * FRAG_GUARD
FULL_MASK = 0xFF

STENCIL = 0
COVER = 1
NON_ZERO = 0
EVEN_ODD = 1

OP_STENCIL = "stencil"
OP_COVER = "cover"
OP_EMPTY = "empty"

WORD_MASK = (1 << 32) - 1
SATURATE_16 = (1 << 16) - 1


def signed5(value):
    value &= 31
    return value - 32 if value >= 16 else value


def saturating_increment(value):
    return min(value + 1, SATURATE_16)


def span_word(kind, tile, y, first_x, last_x, inc=0, rule=NON_ZERO,
              first_mask=FULL_MASK, last_mask=FULL_MASK, reserved=0):
    word = (kind & 1) << 63
    word |= (tile & 1) << 62
    word |= (y & 63) << 56
    word |= (first_x & 63) << 50
    word |= (last_x & 63) << 44
    word |= (inc & 31) << 39
    word |= (rule & 1) << 38
    word |= (first_mask & 0xFF) << 30
    word |= (last_mask & 0xFF) << 22
    word |= reserved & ((1 << 22) - 1)
    return word


@dataclass(frozen=True)
class Span:
    kind: int
    tile: int
    y: int
    first_x: int
    last_x: int
    inc: int
    rule: int
    first_mask: int
    last_mask: int
    reserved: int

    @classmethod
    def decode(cls, word):
        return cls(kind=word >> 63 & 1,
                   tile=word >> 62 & 1,
                   y=word >> 56 & 63,
                   first_x=word >> 50 & 63,
                   last_x=word >> 44 & 63,
                   inc=word >> 39 & 31,
                   rule=word >> 38 & 1,
                   first_mask=word >> 30 & 0xFF,
                   last_mask=word >> 22 & 0xFF,
                   reserved=word & ((1 << 22) - 1))

    @property
    def malformed(self):
        return self.last_x < self.first_x or self.reserved != 0


@dataclass(frozen=True)
class Op:
    kind: str
    tile: int
    y: int
    half: int
    first_lane: int = 0
    last_lane: int = 0
    first_mask: int = FULL_MASK
    last_mask: int = FULL_MASK
    inc: int = 0
    rule: int = NON_ZERO

    @property
    def group(self):
        return self.tile << 7 | self.y << 1 | self.half

    def lane_mask(self, lane):
        mask = FULL_MASK
        if lane == self.first_lane:
            mask &= self.first_mask
        if lane == self.last_lane:
            mask &= self.last_mask
        return mask


@dataclass(frozen=True)
class Entry:
    base: int = 0
    deltas: tuple | None = None

    @property
    def split(self):
        return self.deltas is not None

    def samples(self):
        if self.deltas is None:
            return (self.base,) * SAMPLES
        return tuple((self.base + delta) & 31 for delta in self.deltas)

    def word(self):
        # fragment pointers and banks are not modelled because they never change
        # a count, a beat or a counter, so the pointer field reads 0
        if self.deltas is None:
            return self.base
        return 1 << 15 | self.base << 10


def clamp_delta(delta):
    if delta <= 15:
        return delta
    return 15 if delta & 1 else 14


def rebase(samples):
    for base in samples:
        deltas = tuple((sample - base) & 31 for sample in samples)
        if max(deltas) <= 15:
            return base, deltas, False

    base = min(samples, key=signed5)
    deltas = tuple(clamp_delta((sample - base) & 31) for sample in samples)
    return base, deltas, True


def coverage_bits(samples, mask, rule):
    bits = 0
    for sample, count in enumerate(samples):
        if rule == EVEN_ODD:
            hit = count & 1
        else:
            hit = count != 0
        if hit and mask >> sample & 1:
            bits |= 1 << sample
    return bits


class Slice:
    def __init__(self, capacity=FRAG_CAPACITY):
        self.capacity = capacity
        self.entries = [[Entry()] * LANES for _ in range(GROUPS)]
        self.held = 0
        self.clamp_count = 0
        self.dry_count = 0

    def execute(self, op):
        if op.kind == OP_STENCIL:
            self.stencil(op)
            return None
        if op.kind == OP_COVER:
            return self.cover(op)
        return 0

    def stencil(self, op):
        row = self.entries[op.group]
        admitted = 0
        change = 0

        for lane in range(op.first_lane, op.last_lane + 1):
            mask = op.lane_mask(lane)
            old = row[lane]
            if mask == 0 or op.inc & 31 == 0:
                continue

            samples = [(count + op.inc) & 31 if mask >> sample & 1 else count
                       for sample, count in enumerate(old.samples())]

            # pool-dry decision on the in-order count
            if not old.split and mask != FULL_MASK:
                if self.held + admitted >= self.capacity:
                    majority = bin(mask).count("1") > 4
                    row[lane] = Entry((old.base + op.inc) & 31 if majority else old.base)
                    self.dry_count = saturating_increment(self.dry_count)
                    continue
                admitted += 1

            base, deltas, clamped = rebase(samples)
            if clamped:
                self.clamp_count = saturating_increment(self.clamp_count)
            if any(deltas):
                new = Entry(base, deltas)
            else:
                new = Entry(base)
            row[lane] = new
            change += int(new.split) - int(old.split)

        # merges and admitted splits reach the count only after the op
        self.held += change

    def cover(self, op):
        row = self.entries[op.group]
        result = 0
        freed = 0

        for lane in range(op.first_lane, op.last_lane + 1):
            old = row[lane]
            bits = coverage_bits(old.samples(), op.lane_mask(lane), op.rule)
            result |= bits << (8 * lane)
            freed += int(old.split)
            row[lane] = Entry()

        self.held -= freed
        return result

    def clear_counters(self):
        self.clamp_count = 0
        self.dry_count = 0


def distribute(span):
    quads = []
    for half in range(span.first_x >> 5, (span.last_x >> 5) + 1):
        ops = []
        for slice_index in range(SLICES):
            group_first = half * 32 + slice_index * LANES
            group_last = group_first + LANES - 1
            low = max(span.first_x, group_first)
            high = min(span.last_x, group_last)

            if low > high:
                if span.kind == COVER:
                    ops.append(Op(OP_EMPTY, span.tile, span.y, half))
                else:
                    ops.append(None)
                continue

            ops.append(Op(kind=OP_COVER if span.kind == COVER else OP_STENCIL,
                          tile=span.tile,
                          y=span.y,
                          half=half,
                          first_lane=low & 7,
                          last_lane=high & 7,
                          first_mask=span.first_mask if low == span.first_x else FULL_MASK,
                          last_mask=span.last_mask if high == span.last_x else FULL_MASK,
                          inc=span.inc,
                          rule=span.rule))
        quads.append(ops)
    return quads


class WindingCountBuffer:
    def __init__(self, capacity=FRAG_CAPACITY):
        self.slices = [Slice(capacity) for _ in range(SLICES)]
        self.spans_accepted = 0
        self.spans_dropped = 0
        self.beats_sent = 0

    def push(self, word):
        self.spans_accepted = (self.spans_accepted + 1) & WORD_MASK
        span = Span.decode(word)

        if span.malformed:
            self.spans_dropped = saturating_increment(self.spans_dropped)
            return []
        if span.kind == STENCIL and span.inc == 0:
            return []

        beats = []
        for ops in distribute(span):
            beat = 0
            for slice_index, op in enumerate(ops):
                if op is None:
                    continue
                result = self.slices[slice_index].execute(op)
                if result is not None:
                    beat |= result << (64 * slice_index)
            if span.kind == COVER:
                beats.append(beat)
                self.beats_sent = (self.beats_sent + 1) & WORD_MASK
        return beats

    def run(self, words):
        beats = []
        for word in words:
            beats.extend(self.push(word))
        return beats

    def clear_counters(self):
        self.spans_accepted = 0
        self.spans_dropped = 0
        self.beats_sent = 0
        for unit in self.slices:
            unit.clear_counters()

    def entry(self, tile, y, x):
        group = tile << 7 | y << 1 | x >> 5
        return self.slices[x >> 3 & 3].entries[group][x & 7]

    def samples(self, tile, y, x):
        return tuple(signed5(count) for count in self.entry(tile, y, x).samples())

    def counters(self):
        values = {"spans_accepted": self.spans_accepted,
                  "spans_dropped": self.spans_dropped,
                  "beats_sent": self.beats_sent}
        for slice_index, unit in enumerate(self.slices):
            values[f"clamp_count_{slice_index}"] = unit.clamp_count
        for slice_index, unit in enumerate(self.slices):
            values[f"dry_count_{slice_index}"] = unit.dry_count
        for slice_index, unit in enumerate(self.slices):
            values[f"split_held_{slice_index}"] = unit.held
        return values


def read_hex(path):
    words = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def format_counters(counters):
    return "".join(f"{name} {value}\n" for name, value in counters.items())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run span words through the winding-count buffer model.")
    parser.add_argument("spans", help="span words, one 16-digit hex word a line")
    parser.add_argument("--beats", help="write the coverage beats here instead of standard output")
    parser.add_argument("--counters", help="write the counters here")
    args = parser.parse_args(argv)

    model = WindingCountBuffer()
    beats = model.run(read_hex(args.spans))
    text = "".join(f"{beat:064x}\n" for beat in beats)

    if args.beats:
        with open(args.beats, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)

    if args.counters:
        with open(args.counters, "w") as stream:
            stream.write(format_counters(model.counters()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
