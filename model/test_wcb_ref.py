import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from wcb_ref import (COVER, EVEN_ODD, FRAG_CAPACITY, FULL_MASK, NON_ZERO, STENCIL, SATURATE_16,
                     WindingCountBuffer, read_hex, span_word)


def stencil(model, tile, y, first_x, last_x, inc, first_mask=FULL_MASK, last_mask=FULL_MASK):
    return model.push(span_word(STENCIL, tile, y, first_x, last_x, inc=inc,
                                first_mask=first_mask, last_mask=last_mask))


def cover(model, tile, y, first_x, last_x, rule=NON_ZERO, first_mask=FULL_MASK, last_mask=FULL_MASK):
    return model.push(span_word(COVER, tile, y, first_x, last_x, rule=rule,
                                first_mask=first_mask, last_mask=last_mask))


def pixel(beat, x):
    return beat >> (8 * (x & 31)) & 0xFF


def fill_slice(model, slice_index, count):
    held = 0
    for group in range(256):
        tile, y, half = group >> 7, group >> 1 & 63, group & 1
        for lane in range(8):
            if held == count:
                return
            x = half * 32 + slice_index * 8 + lane
            stencil(model, tile, y, x, x, 1, 0x0F, 0x0F)
            held += 1


def fill_other_groups(model, count):
    held = 0
    for group in range(1, 256):
        tile, y, half = group >> 7, group >> 1 & 63, group & 1
        for lane in range(8):
            if held == count:
                return
            x = half * 32 + lane
            stencil(model, tile, y, x, x, 1, 0x0F, 0x0F)
            held += 1


class ExactBuffer:
    def __init__(self):
        self.windings = {}

    def stencil(self, tile, y, first_x, last_x, inc, first_mask, last_mask):
        for x in range(first_x, last_x + 1):
            mask = FULL_MASK
            if x == first_x:
                mask &= first_mask
            if x == last_x:
                mask &= last_mask
            for sample in range(8):
                if mask >> sample & 1:
                    key = (tile, y, x, sample)
                    self.windings[key] = self.windings.get(key, 0) + inc

    def cover(self, tile, y, first_x, last_x, rule, first_mask, last_mask):
        beats = []
        for half in range(first_x >> 5, (last_x >> 5) + 1):
            beat = 0
            for x in range(max(first_x, half * 32), min(last_x, half * 32 + 31) + 1):
                mask = FULL_MASK
                if x == first_x:
                    mask &= first_mask
                if x == last_x:
                    mask &= last_mask
                for sample in range(8):
                    winding = self.windings.pop((tile, y, x, sample), 0)
                    hit = winding & 1 if rule == EVEN_ODD else winding != 0
                    if hit and mask >> sample & 1:
                        beat |= 1 << (8 * (x & 31) + sample)
            beats.append(beat)
        return beats


class ClampTest(unittest.TestCase):
    def test_spread_of_sixteen_keeps_parity(self):
        model = WindingCountBuffer()
        stencil(model, 0, 0, 0, 0, -16, 0x0F, 0x0F)

        self.assertEqual(model.samples(0, 0, 0), (-16,) * 4 + (-2,) * 4)
        entry = model.entry(0, 0, 0)
        self.assertEqual(entry.base, 16)
        self.assertEqual(entry.deltas, (0,) * 4 + (14,) * 4)
        self.assertEqual(entry.word(), 0xC000)
        self.assertEqual(model.counters()["clamp_count_0"], 1)
        self.assertEqual(model.counters()["split_held_0"], 1)

        beats = cover(model, 0, 0, 0, 0, EVEN_ODD)
        self.assertEqual(beats, [0])

    def test_clamp_breaks_non_zero(self):
        model = WindingCountBuffer()
        stencil(model, 0, 0, 0, 0, -16, 0x0F, 0x0F)
        beats = cover(model, 0, 0, 0, 0, NON_ZERO)
        self.assertEqual(pixel(beats[0], 0), 0xFF)
        self.assertEqual(model.counters()["split_held_0"], 0)

    def test_odd_delta_clamps_to_fifteen(self):
        model = WindingCountBuffer()
        stencil(model, 0, 0, 0, 0, 8, 0x01, 0x01)
        stencil(model, 0, 0, 0, 0, -7, 0x02, 0x02)
        self.assertEqual(model.entry(0, 0, 0).deltas, (15, 0) + (7,) * 6)
        self.assertEqual(model.counters()["clamp_count_0"], 0)

        stencil(model, 0, 0, 0, 0, 2, 0x01, 0x01)
        self.assertEqual(model.samples(0, 0, 0), (8, -7) + (0,) * 6)
        self.assertEqual(model.entry(0, 0, 0).deltas, (15, 0) + (7,) * 6)
        self.assertEqual(model.counters()["clamp_count_0"], 1)


class BaseTest(unittest.TestCase):
    def test_fifteen_plus_one_is_exact(self):
        model = WindingCountBuffer()
        stencil(model, 0, 1, 9, 9, 15)
        stencil(model, 0, 1, 9, 9, 1, 0x0F, 0x0F)

        entry = model.entry(0, 1, 9)
        self.assertEqual(entry.base, 15)
        self.assertEqual(entry.deltas, (1,) * 4 + (0,) * 4)
        self.assertEqual(model.counters()["clamp_count_1"], 0)
        self.assertEqual(pixel(cover(model, 0, 1, 9, 9, EVEN_ODD)[0], 9), 0xF0)

    def test_ten_twice_is_exact(self):
        model = WindingCountBuffer()
        stencil(model, 0, 2, 17, 17, 10, 0x0F, 0x0F)
        stencil(model, 0, 2, 17, 17, 10, 0x0F, 0x0F)

        entry = model.entry(0, 2, 17)
        self.assertEqual(entry.base, 20)
        self.assertEqual(model.samples(0, 2, 17), (-12,) * 4 + (0,) * 4)
        self.assertEqual(entry.deltas, (0,) * 4 + (12,) * 4)
        self.assertEqual(entry.word(), 0x8000 | 20 << 10)
        self.assertEqual(model.counters()["clamp_count_2"], 0)
        self.assertEqual(pixel(cover(model, 0, 2, 17, 17)[0], 17), 0x0F)

    def test_split_merges_when_samples_agree(self):
        model = WindingCountBuffer()
        stencil(model, 1, 4, 24, 31, 1, 0x0F, 0xF0)
        self.assertEqual(model.counters()["split_held_3"], 2)

        stencil(model, 1, 4, 24, 31, 1, 0xF0, 0x0F)
        self.assertFalse(model.entry(1, 4, 24).split)
        self.assertEqual(model.samples(1, 4, 27), (2,) * 8)
        self.assertEqual(model.samples(1, 4, 31), (1,) * 8)
        self.assertEqual(model.counters()["split_held_3"], 0)


class MaskTest(unittest.TestCase):
    def test_one_pixel_span_ands_masks(self):
        model = WindingCountBuffer()
        stencil(model, 1, 3, 5, 5, 1, 0x3C, 0x0F)
        self.assertEqual(model.samples(1, 3, 5), (0, 0, 1, 1, 0, 0, 0, 0))
        self.assertEqual(model.samples(1, 3, 4), (0,) * 8)
        self.assertEqual(model.samples(1, 3, 6), (0,) * 8)

    def test_edges_in_different_slices(self):
        model = WindingCountBuffer()
        stencil(model, 1, 3, 3, 12, 2, 0x81, 0x18)
        self.assertEqual(model.samples(1, 3, 3), (2, 0, 0, 0, 0, 0, 0, 2))
        self.assertEqual(model.samples(1, 3, 7), (2,) * 8)
        self.assertEqual(model.samples(1, 3, 8), (2,) * 8)
        self.assertEqual(model.samples(1, 3, 12), (0, 0, 0, 2, 2, 0, 0, 0))
        self.assertEqual(model.samples(1, 3, 13), (0,) * 8)
        counters = model.counters()
        self.assertEqual((counters["split_held_0"], counters["split_held_1"]), (1, 1))

    def test_zero_mask_leaves_pixel(self):
        model = WindingCountBuffer()
        stencil(model, 0, 0, 0, 3, 1, 0x00, 0x00)
        self.assertEqual(model.samples(0, 0, 0), (0,) * 8)
        self.assertEqual(model.samples(0, 0, 1), (1,) * 8)
        self.assertEqual(model.samples(0, 0, 3), (0,) * 8)


class CoverTest(unittest.TestCase):
    def test_partial_mask_and_clear(self):
        model = WindingCountBuffer()
        stencil(model, 0, 5, 32, 47, 3, 0x55, 0xAA)
        stencil(model, 0, 5, 36, 44, -1, 0x0F, 0xF0)

        beats = cover(model, 0, 5, 35, 45, NON_ZERO, 0x81, 0x18)
        self.assertEqual(len(beats), 1)
        beat = beats[0]
        self.assertEqual(pixel(beat, 34), 0)
        self.assertEqual(pixel(beat, 35), 0x81)
        self.assertEqual(pixel(beat, 36), 0xFF)
        self.assertEqual(pixel(beat, 44), 0xFF)
        self.assertEqual(pixel(beat, 45), 0x18)
        self.assertEqual(pixel(beat, 46), 0)
        self.assertEqual(beat >> (8 * 14) & 0xFF, 0)

        for x in range(35, 46):
            self.assertEqual(model.samples(0, 5, x), (0,) * 8)
        self.assertEqual(model.samples(0, 5, 32), (3, 0, 3, 0, 3, 0, 3, 0))
        self.assertEqual(model.samples(0, 5, 47), (0, 3, 0, 3, 0, 3, 0, 3))
        self.assertEqual(model.counters()["split_held_0"], 1)
        self.assertEqual(model.counters()["split_held_1"], 1)

    def test_masked_out_split_pixel_is_freed(self):
        model = WindingCountBuffer()
        stencil(model, 0, 0, 40, 40, 1, 0x0F, 0x0F)
        beats = cover(model, 0, 0, 40, 41, NON_ZERO, 0x00, FULL_MASK)
        self.assertEqual(pixel(beats[0], 40), 0)
        self.assertFalse(model.entry(0, 0, 40).split)
        self.assertEqual(model.counters()["split_held_1"], 0)

    def test_one_beat_per_quad(self):
        model = WindingCountBuffer()
        stencil(model, 1, 63, 0, 63, 1)
        beats = cover(model, 1, 63, 0, 63)
        self.assertEqual(beats, [(1 << 256) - 1, (1 << 256) - 1])

        beats = cover(model, 1, 62, 40, 40)
        self.assertEqual(beats, [0])
        self.assertEqual(model.counters()["beats_sent"], 3)

    def test_even_odd(self):
        model = WindingCountBuffer()
        stencil(model, 0, 9, 20, 20, 1, 0x0F, 0x0F)
        stencil(model, 0, 9, 20, 20, 1, 0x3C, 0x3C)
        self.assertEqual(pixel(cover(model, 0, 9, 20, 20, EVEN_ODD)[0], 20), 0x33)


class PoolTest(unittest.TestCase):
    def test_merge_frees_only_after_op(self):
        model = WindingCountBuffer()
        stencil(model, 0, 0, 0, 0, 1, 0x0F, 0x0F)
        fill_other_groups(model, FRAG_CAPACITY - 1)
        self.assertEqual(model.counters()["split_held_0"], FRAG_CAPACITY)

        stencil(model, 0, 0, 0, 1, 1, 0xF0, 0x3C)
        self.assertEqual(model.samples(0, 0, 0), (1,) * 8)
        self.assertEqual(model.samples(0, 0, 1), (0,) * 8)
        counters = model.counters()
        self.assertEqual(counters["dry_count_0"], 1)
        self.assertEqual(counters["split_held_0"], FRAG_CAPACITY - 1)

        stencil(model, 0, 0, 1, 1, 1, 0x3C, 0x3C)
        self.assertEqual(model.samples(0, 0, 1), (0, 0, 1, 1, 1, 1, 0, 0))
        self.assertEqual(model.counters()["split_held_0"], FRAG_CAPACITY)

    def test_lanes_admitted_in_ascending_order(self):
        model = WindingCountBuffer()
        fill_slice(model, 0, FRAG_CAPACITY - 1)
        stencil(model, 1, 63, 32, 39, 1, 0x0F, 0xF0)
        self.assertTrue(model.entry(1, 63, 32).split)
        self.assertFalse(model.entry(1, 63, 39).split)
        self.assertEqual(model.counters()["dry_count_0"], 1)

    def test_refused_pixel_takes_majority(self):
        model = WindingCountBuffer()
        fill_slice(model, 0, FRAG_CAPACITY)
        stencil(model, 1, 63, 32, 32, 3, 0x1F, 0x1F)
        stencil(model, 1, 63, 33, 33, 3, 0x0F, 0x0F)
        stencil(model, 1, 63, 34, 34, 0, 0x0F, 0x0F)
        stencil(model, 1, 63, 35, 35, 3, FULL_MASK, FULL_MASK)
        self.assertEqual(model.samples(1, 63, 32), (3,) * 8)
        self.assertEqual(model.samples(1, 63, 33), (0,) * 8)
        self.assertEqual(model.samples(1, 63, 35), (3,) * 8)
        counters = model.counters()
        self.assertEqual(counters["dry_count_0"], 2)
        self.assertEqual(counters["split_held_0"], FRAG_CAPACITY)
        self.assertEqual(counters["dry_count_1"], 0)

    def test_other_slices_keep_their_pools(self):
        model = WindingCountBuffer()
        fill_slice(model, 0, FRAG_CAPACITY)
        stencil(model, 1, 63, 40, 40, 1, 0x0F, 0x0F)
        self.assertTrue(model.entry(1, 63, 40).split)
        self.assertEqual(model.counters()["dry_count_1"], 0)

    def test_split_pixel_updates_when_full(self):
        model = WindingCountBuffer()
        fill_slice(model, 0, FRAG_CAPACITY)
        stencil(model, 0, 0, 0, 0, -1, 0x0F, 0x0F)
        self.assertFalse(model.entry(0, 0, 0).split)
        stencil(model, 0, 0, 1, 1, 2, 0xF0, 0xF0)
        self.assertEqual(model.samples(0, 0, 1), (1,) * 4 + (2,) * 4)
        counters = model.counters()
        self.assertEqual(counters["dry_count_0"], 0)
        self.assertEqual(counters["split_held_0"], FRAG_CAPACITY - 1)


class SpanTest(unittest.TestCase):
    def test_malformed_spans_are_dropped(self):
        model = WindingCountBuffer()
        self.assertEqual(stencil(model, 0, 6, 20, 10, 1), [])
        self.assertEqual(model.push(span_word(STENCIL, 0, 6, 10, 20, inc=1, reserved=1)), [])
        self.assertEqual(model.push(span_word(COVER, 0, 6, 10, 20, reserved=1 << 21)), [])
        self.assertEqual(cover(model, 0, 6, 21, 20), [])
        for x in range(64):
            self.assertEqual(model.samples(0, 6, x), (0,) * 8)
        counters = model.counters()
        self.assertEqual(counters["spans_accepted"], 4)
        self.assertEqual(counters["spans_dropped"], 4)
        self.assertEqual(counters["beats_sent"], 0)

    def test_zero_increment_changes_nothing(self):
        model = WindingCountBuffer()
        stencil(model, 0, 6, 10, 20, 0, 0x0F, 0xF0)
        self.assertEqual(model.samples(0, 6, 10), (0,) * 8)
        counters = model.counters()
        self.assertEqual(counters["spans_accepted"], 1)
        self.assertEqual(counters["spans_dropped"], 0)

    def test_unused_fields_are_ignored(self):
        model = WindingCountBuffer()
        model.push(span_word(STENCIL, 0, 7, 0, 0, inc=1, rule=EVEN_ODD))
        beats = model.push(span_word(COVER, 0, 7, 0, 0, inc=5))
        self.assertEqual(pixel(beats[0], 0), 0xFF)

    def test_counters_saturate(self):
        model = WindingCountBuffer()
        model.slices[2].dry_count = SATURATE_16
        model.spans_dropped = SATURATE_16
        fill_slice(model, 2, FRAG_CAPACITY)
        stencil(model, 1, 63, 48, 48, 1, 0x0F, 0x0F)
        stencil(model, 0, 0, 1, 0, 1)
        self.assertEqual(model.counters()["dry_count_2"], SATURATE_16)
        self.assertEqual(model.counters()["spans_dropped"], SATURATE_16)

    def test_clear_keeps_held_count(self):
        model = WindingCountBuffer()
        stencil(model, 0, 0, 0, 0, -16, 0x0F, 0x0F)
        stencil(model, 0, 0, 1, 0, 1)
        model.clear_counters()
        counters = model.counters()
        self.assertEqual(counters["clamp_count_0"], 0)
        self.assertEqual(counters["spans_dropped"], 0)
        self.assertEqual(counters["spans_accepted"], 0)
        self.assertEqual(counters["split_held_0"], 1)


class ExactnessTest(unittest.TestCase):
    def test_rules_exact_without_clamp_or_dry(self):
        rng = random.Random(5)
        model = WindingCountBuffer()
        exact = ExactBuffer()
        rows = [(tile, y) for tile in range(2) for y in range(4)]
        compared = 0

        for _ in range(3000):
            tile, y = rng.choice(rows)
            first_x = rng.randrange(64)
            last_x = min(63, first_x + rng.randrange(40))
            first_mask = rng.randrange(256)
            last_mask = rng.randrange(256)
            if rng.random() < 0.9:
                inc = rng.choice((1, -1, 1, -1, 2, -2))
                stencil(model, tile, y, first_x, last_x, inc, first_mask, last_mask)
                exact.stencil(tile, y, first_x, last_x, inc, first_mask, last_mask)
                continue
            rule = rng.choice((NON_ZERO, EVEN_ODD))
            beats = cover(model, tile, y, first_x, last_x, rule, first_mask, last_mask)
            expected = exact.cover(tile, y, first_x, last_x, rule, first_mask, last_mask)
            counters = model.counters()
            if any(counters[f"clamp_count_{s}"] for s in range(4)):
                break
            self.assertEqual(beats, expected)
            compared += 1

        self.assertGreater(compared, 200)

    def test_even_odd_exact_through_clamps(self):
        rng = random.Random(6)
        model = WindingCountBuffer()
        exact = ExactBuffer()

        for _ in range(2000):
            y = rng.randrange(2)
            first_x = rng.randrange(64)
            last_x = min(63, first_x + rng.randrange(20))
            first_mask = rng.randrange(256)
            last_mask = rng.randrange(256)
            if rng.random() < 0.9:
                inc = rng.choice((7, -8, 5, -16, 9, 11))
                stencil(model, 0, y, first_x, last_x, inc, first_mask, last_mask)
                exact.stencil(0, y, first_x, last_x, inc, first_mask, last_mask)
                continue
            beats = cover(model, 0, y, first_x, last_x, EVEN_ODD, first_mask, last_mask)
            self.assertEqual(beats, exact.cover(0, y, first_x, last_x, EVEN_ODD, first_mask, last_mask))

        self.assertGreater(sum(model.counters()[f"clamp_count_{s}"] for s in range(4)), 0)


class VectorTest(unittest.TestCase):
    def test_cases_match_model(self):
        cases = gen_cases.CASES_DIR
        for name, build in gen_cases.CASES.items():
            for suffix, text in gen_cases.render(build()).items():
                path = cases / f"{name}.{suffix}"
                with self.subTest(file=path.name):
                    self.assertTrue(path.exists(), f"{path} is missing, run model/gen_cases.py")
                    self.assertEqual(path.read_text(), text)

    def test_pool_case_reaches_capacity(self):
        model = WindingCountBuffer()
        peak = 0
        for word in gen_cases.pool_spans():
            model.push(word)
            peak = max(peak, model.slices[2].held)
        self.assertEqual(peak, FRAG_CAPACITY)
        self.assertGreater(model.counters()["dry_count_2"], 0)

    def test_spans_read_back(self):
        words = gen_cases.directed_spans()
        path = gen_cases.CASES_DIR / "directed.spans.hex"
        self.assertEqual(read_hex(path), words)


if __name__ == "__main__":
    unittest.main()
