# =============================================================================
# mju_model.py - untimed reference model of the merge join unit
# =============================================================================

import argparse
from bisect import bisect_left, bisect_right
from collections import namedtuple

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1

BAND = 0
ASOF = 1

LANES = 4

STATUS_OUTER_ORDER = 1 << 0
STATUS_INNER_ORDER = 1 << 1
STATUS_OVERFLOW = 1 << 2

Record = namedtuple("Record", "key payload last")
Config = namedtuple("Config", "mode before after")
Join = namedtuple("Join", "config outer inner")
Beat = namedtuple("Beat", "last hit data")
Counters = namedtuple("Counters", "outer_drops inner_drops overflows status")

RESET_CONFIG = Config(ASOF, MASK64, 0)


def banks(lanes=LANES):
    return 4 * lanes


def capacity(lanes=LANES):
    return 256 * banks(lanes)


def bounds(config, key):
    lower = max(0, key - config.before)
    if config.mode == ASOF:
        upper = key
    else:
        upper = min(MASK64, key + config.after)
    return lower, upper


def pair_data(outer, inner_key, inner_payload):
    return (outer.key << 192) | (outer.payload << 128) | (inner_key << 64) | inner_payload


# =============================================================================
# Order check
# =============================================================================

def accept_stream(records):
    """Split one stream of a join into accepted records and a drop count.

    The stream ends at its first record with last set, dropped or not.
    """
    accepted = []
    drops = 0
    previous = None
    for record in records:
        if previous is not None and record.key < previous:
            drops += 1
        else:
            accepted.append(record)
            previous = record.key
        if record.last:
            return accepted, drops
    raise ValueError("stream has no record with last set")


# =============================================================================
# Window
# =============================================================================

class Window:
    """Live window [head, tail) in inner arrival order, keys non-decreasing.

    Entries below the lower bound leave only when a full window needs room.
    The hardware evicts them earlier, which changes no result.
    """

    def __init__(self, lanes=LANES):
        self.capacity = capacity(lanes)
        self.banks = banks(lanes)
        self.keys = []
        self.payloads = []
        self.head = 0
        self.overflows = 0

    @property
    def tail(self):
        return len(self.keys)

    @property
    def live(self):
        return self.tail - self.head

    def insert(self, record, lower, mode):
        if self.live == self.capacity:
            self.make_room(lower, mode)
        self.keys.append(record.key)
        self.payloads.append(record.payload)

    def make_room(self, lower, mode):
        # As-of never counts: the record being inserted is newer and no
        # greater than the key, so the oldest entry can never be nearest.
        if mode == ASOF:
            self.head += 1
            return

        self.head = bisect_left(self.keys, lower, self.head)
        if self.live == self.capacity:
            self.head += 1
            self.overflows += 1

    def band_pass(self, lower, upper):
        first = bisect_left(self.keys, lower, self.head)
        end = bisect_right(self.keys, upper, first)
        return [(self.keys[p], self.payloads[p]) for p in range(first, end)]

    def asof_pass(self, lower, upper):
        base = max(self.head, self.tail - self.banks)
        self.head = base
        for p in range(self.tail - 1, base - 1, -1):
            if lower <= self.keys[p] <= upper:
                return self.keys[p], self.payloads[p]
        return None


# =============================================================================
# Unit
# =============================================================================

class MergeJoinUnit:
    """Counters persist across joins and clear only at reset()."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.outer_drops = 0
        self.inner_drops = 0
        self.overflows = 0
        self.status = 0

    @property
    def counters(self):
        return Counters(min(self.outer_drops, MASK32),
                        min(self.inner_drops, MASK32),
                        min(self.overflows, MASK32),
                        self.status)

    def join(self, join):
        config = join.config
        outer, outer_drops = accept_stream(join.outer)
        inner, inner_drops = accept_stream(join.inner)

        self.outer_drops += outer_drops
        self.inner_drops += inner_drops
        if outer_drops:
            self.status |= STATUS_OUTER_ORDER
        if inner_drops:
            self.status |= STATUS_INNER_ORDER

        window = Window(self.lanes)
        beats = []
        next_inner = 0

        for record in outer:
            lower, upper = bounds(config, record.key)

            # insertions before the pass
            while next_inner < len(inner) and inner[next_inner].key <= upper:
                candidate = inner[next_inner]
                next_inner += 1
                if candidate.key >= lower:
                    window.insert(candidate, lower, config.mode)

            # pass
            if config.mode == BAND:
                for key, payload in window.band_pass(lower, upper):
                    beats.append(Beat(0, 1, pair_data(record, key, payload)))
            else:
                nearest = window.asof_pass(lower, upper)
                if nearest is None:
                    beats.append(Beat(0, 0, pair_data(record, 0, 0)))
                else:
                    beats.append(Beat(0, 1, pair_data(record, *nearest)))

        beats.append(Beat(1, 0, 0))

        self.overflows += window.overflows
        if window.overflows:
            self.status |= STATUS_OVERFLOW
        return beats


def run_case(joins, lanes=LANES):
    """Beats of a case from reset, and the counters at its end."""
    unit = MergeJoinUnit(lanes)
    beats = []
    for join in joins:
        beats.extend(unit.join(join))
    return beats, unit.counters


# =============================================================================
# Sustained as-of workload
# =============================================================================

Sustained = namedtuple("Sustained", "in_range live insertions cycles slots compare_rate")


def sustained_asof(outer_keys, inner_keys, before, lanes=LANES, settle=None):
    """Ideal figures of an as-of join fed one record a cycle on each stream.

    Each pass is one step over min(B, in-range entries), with eviction taken
    as perfect, and takes one cycle or one cycle per insertion it waits for.
    A bank serves one live comparison or insertion write a cycle, so a pass
    uses min(B x cycles, live + insertions) slots. A lagging head can only
    raise the live count toward B, so the rate is a floor for that case.
    compare_rate is slots over LANES x cycles from pass `settle` onward
    (default 2 x B, past the fill).
    """
    bank_count = banks(lanes)
    config = Config(ASOF, before, 0)
    if settle is None:
        settle = 2 * bank_count

    inner = sorted(inner_keys)
    inserted = []
    next_inner = 0
    in_range = []
    live = []
    insertions = []
    cycles = []
    slots = []

    for key in outer_keys:
        lower, upper = bounds(config, key)
        count = 0
        while next_inner < len(inner) and inner[next_inner] <= upper:
            if inner[next_inner] >= lower:
                inserted.append(inner[next_inner])
                count += 1
            next_inner += 1

        entries = len(inserted) - bisect_left(inserted, lower)
        pass_live = min(bank_count, entries)
        pass_cycles = max(1, count)

        in_range.append(entries)
        live.append(pass_live)
        insertions.append(count)
        cycles.append(pass_cycles)
        slots.append(min(bank_count * pass_cycles, pass_live + count))

    steady_slots = sum(slots[settle:])
    steady_cycles = sum(cycles[settle:])
    if steady_cycles == 0:
        raise ValueError("workload too short to settle")
    rate = steady_slots / (lanes * steady_cycles)
    return Sustained(in_range, live, insertions, cycles, slots, rate)


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="sustained as-of figures for keys 0 to N - 1 on both streams")
    parser.add_argument("--records", type=int, default=1000)
    parser.add_argument("--in-range", type=int, default=16, help="inner records in [lower, key]")
    parser.add_argument("--lanes", type=int, default=LANES)
    arguments = parser.parse_args()

    keys = range(arguments.records)
    figures = sustained_asof(keys, keys, arguments.in_range - 1, arguments.lanes)
    print("live per pass   %d" % figures.live[-1])
    print("slots per pass  %d" % figures.slots[-1])
    print("compare_rate    %.4f" % figures.compare_rate)


if __name__ == "__main__":
    main()
