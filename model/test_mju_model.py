# =============================================================================
# test_mju_model.py - unit tests of the reference model
# =============================================================================

import os
import random
import subprocess
import sys
import tempfile
import unittest

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..")
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "tests"))

import mju_model as mju
from mju_model import ASOF, BAND, MASK32, MASK64, Config, Join, Record

import gen_cases


def stream(keys, tag=0):
    records = []
    for index, key in enumerate(keys):
        last = 1 if index == len(keys) - 1 else 0
        records.append(Record(key, (tag << 32) | index, last))
    return records


def join(mode, before, after, outer_keys, inner_keys):
    return Join(Config(mode, before, after), stream(outer_keys, 0xA), stream(inner_keys, 0xB))


def split(beat):
    return (beat.data >> 192, (beat.data >> 128) & MASK64,
            (beat.data >> 64) & MASK64, beat.data & MASK64)


# =============================================================================
# Naive oracle
# =============================================================================

def oracle(joins):
    """Results with an unbounded window and no eviction at all."""
    beats = []
    for item in joins:
        outer, _ = mju.accept_stream(item.outer)
        inner, _ = mju.accept_stream(item.inner)
        for record in outer:
            lower, upper = mju.bounds(item.config, record.key)
            matches = [r for r in inner if lower <= r.key <= upper]
            if item.config.mode == BAND:
                ordered = sorted(range(len(matches)), key=lambda i: (matches[i].key, i))
                for i in ordered:
                    beats.append(mju.Beat(0, 1, mju.pair_data(record, matches[i].key, matches[i].payload)))
            elif matches:
                best = max(range(len(matches)), key=lambda i: (matches[i].key, i))
                beats.append(mju.Beat(0, 1, mju.pair_data(record, matches[best].key, matches[best].payload)))
            else:
                beats.append(mju.Beat(0, 0, mju.pair_data(record, 0, 0)))
        beats.append(mju.Beat(1, 0, 0))
    return beats


# =============================================================================
# Bounds and order check
# =============================================================================

class BoundsTest(unittest.TestCase):

    def test_band_saturates_low_and_high(self):
        config = Config(BAND, 100, 100)
        self.assertEqual(mju.bounds(config, 5), (0, 105))
        self.assertEqual(mju.bounds(config, MASK64 - 5), (MASK64 - 105, MASK64))

    def test_full_range(self):
        config = Config(BAND, MASK64, MASK64)
        self.assertEqual(mju.bounds(config, 0), (0, MASK64))
        self.assertEqual(mju.bounds(config, MASK64), (0, MASK64))

    def test_asof_upper_is_key(self):
        config = Config(ASOF, 10, 999)
        self.assertEqual(mju.bounds(config, 50), (40, 50))
        self.assertEqual(mju.bounds(mju.RESET_CONFIG, 50), (0, 50))


class OrderTest(unittest.TestCase):

    def test_drops_against_last_accepted(self):
        records = stream([10, 20, 15, 20, 19, 30])
        accepted, drops = mju.accept_stream(records)
        self.assertEqual([r.key for r in accepted], [10, 20, 20, 30])
        self.assertEqual(drops, 2)

    def test_dropped_last_ends_stream(self):
        records = stream([10, 20, 15]) + stream([1, 2])
        accepted, drops = mju.accept_stream(records)
        self.assertEqual([r.key for r in accepted], [10, 20])
        self.assertEqual(drops, 1)

    def test_stream_without_last_is_refused(self):
        with self.assertRaises(ValueError):
            mju.accept_stream([Record(1, 0, 0)])


# =============================================================================
# Results
# =============================================================================

class BandTest(unittest.TestCase):

    def test_equal_keys_leave_in_arrival_order(self):
        beats, _ = mju.run_case([join(BAND, 0, 0, [7], [5, 7, 7, 7, 9])])
        self.assertEqual([split(b)[3] & 0xFF for b in beats[:-1]], [1, 2, 3])
        self.assertEqual(beats[-1], mju.Beat(1, 0, 0))

    def test_no_match_gives_no_beat(self):
        beats, _ = mju.run_case([join(BAND, 1, 1, [10, 20], [0, 15, 30])])
        self.assertEqual(beats, [mju.Beat(1, 0, 0)])

    def test_data_layout(self):
        beats, _ = mju.run_case([join(BAND, 0, 0, [3], [3])])
        self.assertEqual(split(beats[0]), (3, 0xA << 32, 3, 0xB << 32))
        self.assertEqual(beats[0].hit, 1)


class AsofTest(unittest.TestCase):

    def test_last_arrival_wins(self):
        beats, _ = mju.run_case([join(ASOF, MASK64, 0, [8], [1, 6, 6, 6, 9])])
        self.assertEqual(split(beats[0])[2:], (6, (0xB << 32) | 3))

    def test_lookback_miss_has_zero_inner(self):
        beats, _ = mju.run_case([join(ASOF, 2, 0, [8, 10], [1, 6, 9])])
        self.assertEqual(beats[0].hit, 1)
        self.assertEqual(split(beats[0])[2], 6)
        self.assertEqual(beats[1].hit, 1)
        beats, _ = mju.run_case([join(ASOF, 1, 0, [8], [1, 6, 9])])
        self.assertEqual(beats[0].hit, 0)
        self.assertEqual(split(beats[0])[2:], (0, 0))
        self.assertEqual(split(beats[0])[0], 8)

    def test_full_window_never_overflows(self):
        beats, counters = mju.run_case([join(ASOF, MASK64, 0, [5000], range(6000))])
        self.assertEqual(split(beats[0])[2], 5000)
        self.assertEqual(counters, mju.Counters(0, 0, 0, 0))


class EndOfJoinTest(unittest.TestCase):

    def test_dropped_last_outer_still_ends_join(self):
        beats, counters = mju.run_case([join(ASOF, MASK64, 0, [10, 20, 15], [5])])
        self.assertEqual([b.last for b in beats], [0, 0, 1])
        self.assertEqual(counters.outer_drops, 1)
        self.assertEqual(counters.status, mju.STATUS_OUTER_ORDER)

    def test_order_check_restarts_per_join(self):
        joins = [join(BAND, 0, 0, [50], [50, 40]), join(BAND, 0, 0, [1], [1])]
        beats, counters = mju.run_case(joins)
        self.assertEqual(len(beats), 4)
        self.assertEqual(counters, mju.Counters(0, 1, 0, mju.STATUS_INNER_ORDER))

    def test_inner_after_outer_end_is_still_checked(self):
        _, counters = mju.run_case([join(BAND, 0, 0, [1], [1, 5, 3, 7])])
        self.assertEqual(counters.inner_drops, 1)


# =============================================================================
# Window capacity
# =============================================================================

class OverflowTest(unittest.TestCase):

    def test_oldest_evicted_when_nothing_is_below_lower(self):
        beats, counters = mju.run_case([join(BAND, 0, 5000, [0], range(5001))])
        self.assertEqual(counters.overflows, 5001 - 4096)
        self.assertEqual(counters.status, mju.STATUS_OVERFLOW)
        self.assertEqual(split(beats[0])[2], 905)
        self.assertEqual(len(beats), 4097)

    def test_entries_below_lower_go_first(self):
        beats, counters = mju.run_case([join(BAND, 0, 4095, [0, 4000], range(4200))])
        self.assertEqual(counters.overflows, 0)
        self.assertEqual(len(beats), 4096 + 200 + 1)

    def test_mixed_eviction(self):
        _, counters = mju.run_case([join(BAND, 0, 5000, [0, 2000, 9900], range(10000))])
        self.assertEqual(counters.overflows, 905 + 905)

    def test_capacity_follows_lanes(self):
        _, counters = mju.run_case([join(BAND, 0, 4000, [0], range(4001))], lanes=3)
        self.assertEqual(counters.overflows, 4001 - 3072)


class CounterTest(unittest.TestCase):

    def test_counters_add_across_joins(self):
        joins = [join(BAND, 0, 0, [5, 4], [1, 0]), join(ASOF, 0, 0, [5, 4], [3])]
        _, counters = mju.run_case(joins)
        self.assertEqual(counters, mju.Counters(2, 1, 0, 3))

    def test_counters_saturate(self):
        unit = mju.MergeJoinUnit()
        unit.outer_drops = MASK32
        unit.join(join(BAND, 0, 0, [5, 4], [1]))
        self.assertEqual(unit.counters.outer_drops, MASK32)
        unit.reset()
        self.assertEqual(unit.counters, mju.Counters(0, 0, 0, 0))


# =============================================================================
# Random joins against the oracle
# =============================================================================

class OracleTest(unittest.TestCase):

    def random_join(self, rng, mode):
        def keys():
            count = rng.randrange(1, 50)
            values = sorted(rng.randrange(300) for _ in range(count))
            for i in range(1, count):
                if rng.random() < 0.1:
                    values[i] = rng.randrange(300)
            return values
        before = rng.choice([0, 1, 3, 17, MASK64])
        after = rng.choice([0, 1, 5, 40, MASK64])
        return join(mode, before, after, keys(), keys())

    def test_random_joins(self):
        rng = random.Random(7)
        for _ in range(400):
            joins = [self.random_join(rng, rng.choice([BAND, ASOF])) for _ in range(3)]
            beats, _ = mju.run_case(joins)
            self.assertEqual(beats, oracle(joins))

    def test_long_asof_matches_oracle(self):
        rng = random.Random(3)
        inner = sorted(rng.randrange(20000) for _ in range(6000))
        outer = sorted(rng.randrange(20000) for _ in range(300))
        for before in (MASK64, 50):
            joins = [join(ASOF, before, 0, outer, inner)]
            self.assertEqual(mju.run_case(joins)[0], oracle(joins))


# =============================================================================
# Sustained workload
# =============================================================================

class SustainedTest(unittest.TestCase):

    def test_live_counts(self):
        keys = list(range(300))
        for in_range, live in ((15, 15), (16, 16), (32, 16)):
            figures = mju.sustained_asof(keys, keys, in_range - 1)
            self.assertEqual(figures.in_range[-1], in_range)
            self.assertEqual(figures.live[-1], live)
            self.assertEqual(figures.compare_rate, 4.0)

    def test_short_lookback_is_slower(self):
        keys = list(range(300))
        figures = mju.sustained_asof(keys, keys, 3)
        self.assertEqual(figures.live[-1], 4)
        self.assertEqual(figures.compare_rate, 5 / 4)

    def test_gaps_in_inner_stream(self):
        inner = list(range(0, 600, 2))
        outer = list(range(600))
        figures = mju.sustained_asof(outer, inner, 7)
        self.assertEqual(figures.live[-2:], [4, 4])
        self.assertEqual(figures.insertions[-2:], [1, 0])
        self.assertEqual(figures.compare_rate, 9 / 8)


# =============================================================================
# Case file
# =============================================================================

class CaseFileTest(unittest.TestCase):

    def test_words(self):
        mem, table = gen_cases.build_all()
        words = [line for line in mem.splitlines() if not line.startswith("//")]
        for line in words:
            self.assertRegex(line, r"^[0-9a-f]{68}$")
        self.assertEqual(words[-1], "ff" + "0" * 66)
        self.assertEqual(sum(1 for w in words if w.startswith("00")), len(table))

    def test_runs_cover_every_start(self):
        for period in (4, 16):
            keys, _ = gen_cases.equal_key_runs(period)
            seen = set()
            start = 0
            while start < len(keys):
                end = start
                while end < len(keys) and keys[end] == keys[start]:
                    end += 1
                seen.add((end - start, start % period))
                start = end
            wanted = {(length, s) for length in range(2, 10) for s in range(period)}
            self.assertTrue(wanted <= seen)

    def test_check_fails_on_a_changed_file(self):
        script = os.path.join(ROOT, "tests", "gen_cases.py")
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, script, "--out", scratch], check=True,
                           stdout=subprocess.DEVNULL)
            good = subprocess.run([sys.executable, script, "--check", "--out", scratch],
                                  stdout=subprocess.DEVNULL)
            self.assertEqual(good.returncode, 0)
            with open(os.path.join(scratch, "directed.mem"), "a") as handle:
                handle.write("// extra\n")
            bad = subprocess.run([sys.executable, script, "--check", "--out", scratch],
                                 stdout=subprocess.DEVNULL)
            self.assertEqual(bad.returncode, 1)


if __name__ == "__main__":
    unittest.main()
