#!/usr/bin/env python3
# Barwon-BDM burst flow model

import argparse
import itertools
import math
import random
import sys
from collections import namedtuple

PAGES = 6
PAGE_SAMPLES = 1024
ROW_CYCLES_NUMERATOR = 10
ROW_CYCLES_DENOMINATOR = 3
CORE_MHZ = 1000.0 / 12.0
TIMING_TAIL = 64

# Largest guard limit in rows that the search found necessary, for each engine count
GUARD_LIMIT = {2: 211, 3: 144}

Result = namedtuple("Result", [
    "engines", "lengths", "dropped", "busy", "accepted_samples", "pass1_start", "pass2_start",
    "arrival_cycles",
])


def frequency_cycles(samples):
    return math.ceil(samples / 4) + 64


def pass1_cycles(samples):
    return samples + 32


def pass2_cycles(samples):
    return math.ceil(samples / 2) + 32


def row_cycle(row):
    return (row * ROW_CYCLES_NUMERATOR) // ROW_CYCLES_DENOMINATOR


def data_rows(samples):
    return math.ceil(samples / 4)


class Burst:
    def __init__(self, index, samples, header_row):
        self.index = index
        self.samples = samples
        self.header_cycle = row_cycle(header_row)
        self.second_page_cycle = None
        if samples > PAGE_SAMPLES:
            self.second_page_cycle = row_cycle(header_row + 1 + PAGE_SAMPLES // 4)
        self.last_cycle = row_cycle(header_row + data_rows(samples))
        self.pages = []
        self.dropped = False
        self.timing_end = None
        self.frequency_end = None
        self.engine = None
        self.pass1_start = None
        self.pass1_end = None
        self.pass2_start = None
        self.pass2_end = None


# Run the burst flow for one sequence; gaps are idle rows before each burst
def simulate(lengths, engines=2, gaps=None):
    if gaps is None:
        gaps = [0] * len(lengths)

    # Place every burst on the row grid
    bursts = []
    row = 0
    for index, samples in enumerate(lengths):
        row += gaps[index]
        bursts.append(Burst(index, samples, row))
        row += 1 + data_rows(samples)

    free_pages = PAGES
    pending_frees = []
    capture_next = 0
    frequency_busy_until = 0
    frequency_order = []
    engine_queue = []
    engine_free_at = [0] * engines
    engine_burst = [None] * engines
    busy = [0] * engines
    port_free_at = 0
    pass2_waiting = []
    cycle = 0

    while True:
        # Free pages whose time has come
        still_pending = []
        for free_cycle in pending_frees:
            if free_cycle <= cycle:
                free_pages += 1
            else:
                still_pending.append(free_cycle)
        pending_frees = still_pending

        # End second passes
        for engine in range(engines):
            burst = engine_burst[engine]
            if burst is not None and burst.pass2_end is not None and burst.pass2_end <= cycle:
                engine_burst[engine] = None
                engine_free_at[engine] = burst.pass2_end

        # Request the soft-bit port at the end of pass 1
        for engine in range(engines):
            burst = engine_burst[engine]
            if burst is not None and burst.pass1_end <= cycle and burst.pass2_start is None:
                if burst not in pass2_waiting:
                    pass2_waiting.append(burst)

        # Grant the port to the oldest requesting burst
        if pass2_waiting and port_free_at <= cycle:
            pass2_waiting.sort(key=lambda item: item.index)
            burst = pass2_waiting.pop(0)
            burst.pass2_start = cycle
            burst.pass2_end = cycle + pass2_cycles(burst.samples)
            port_free_at = burst.pass2_end
            busy[burst.engine] += pass2_cycles(burst.samples)

        # Capture headers and second pages
        while capture_next < len(bursts):
            burst = bursts[capture_next]
            if burst.header_cycle > cycle:
                break
            if not burst.pages and not burst.dropped:
                if free_pages > 0:
                    free_pages -= 1
                    burst.pages.append(0)
                else:
                    burst.dropped = True
            if burst.dropped:
                capture_next += 1
                continue
            if burst.second_page_cycle is not None and len(burst.pages) == 1:
                if burst.second_page_cycle > cycle:
                    break
                if free_pages > 0:
                    free_pages -= 1
                    burst.pages.append(1)
                else:
                    burst.dropped = True
                    free_pages += 1
                    capture_next += 1
                    continue
            if burst.last_cycle > cycle:
                break
            burst.timing_end = burst.last_cycle + TIMING_TAIL
            frequency_order.append(burst)
            capture_next += 1

        # Run the frequency stage one burst at a time in arrival order
        if frequency_order and frequency_busy_until <= cycle:
            burst = frequency_order[0]
            if burst.timing_end <= cycle:
                frequency_order.pop(0)
                burst.frequency_end = cycle + frequency_cycles(burst.samples)
                frequency_busy_until = burst.frequency_end
                engine_queue.append(burst)

        # Hand the oldest finished burst to the lowest idle engine
        while engine_queue and engine_queue[0].frequency_end <= cycle:
            idle = [e for e in range(engines) if engine_burst[e] is None and engine_free_at[e] <= cycle]
            if not idle:
                break
            burst = engine_queue.pop(0)
            engine = idle[0]
            engine_burst[engine] = burst
            burst.engine = engine
            burst.pass1_start = cycle
            burst.pass1_end = cycle + pass1_cycles(burst.samples)
            busy[engine] += pass1_cycles(burst.samples)

            # Free each page once pass 1 has read its last word
            first_page_end = min(burst.samples, PAGE_SAMPLES)
            pending_frees.append(cycle + first_page_end + 32 + 1)
            if len(burst.pages) == 2:
                pending_frees.append(burst.pass1_end + 1)

        # Find the next cycle at which anything can change
        candidates = []
        candidates.extend(pending_frees)
        for burst in engine_burst:
            if burst is None:
                continue
            if burst.pass2_end is not None:
                candidates.append(burst.pass2_end)
            elif burst.pass1_end > cycle:
                candidates.append(burst.pass1_end)
        if pass2_waiting:
            candidates.append(port_free_at)
        if capture_next < len(bursts):
            burst = bursts[capture_next]
            if not burst.pages:
                candidates.append(burst.header_cycle)
            elif burst.second_page_cycle is not None and len(burst.pages) == 1:
                candidates.append(burst.second_page_cycle)
            else:
                candidates.append(burst.last_cycle)
        if frequency_order:
            candidates.append(max(frequency_busy_until, frequency_order[0].timing_end))
        if engine_queue:
            candidates.append(engine_queue[0].frequency_end)
            candidates.extend(engine_free_at)
        candidates = [value for value in candidates if value > cycle]
        if not candidates:
            break
        cycle = min(candidates)

    accepted = sum(b.samples for b in bursts if not b.dropped)
    return Result(engines, list(lengths), [b.index for b in bursts if b.dropped], busy, accepted,
                  [b.pass1_start for b in bursts], [b.pass2_start for b in bursts], row_cycle(row))


def capacity_msps(result):
    total_busy = sum(result.busy)
    if total_busy == 0:
        return 0.0
    return result.engines * result.accepted_samples * CORE_MHZ / total_busy


def report(name, result):
    busy = " ".join("engine%d=%d" % (e, cycles) for e, cycles in enumerate(result.busy))
    dropped = ",".join(str(index) for index in result.dropped) or "none"
    offered = sum(result.lengths) * CORE_MHZ / result.arrival_cycles
    print("%-24s ENGINES=%d bursts=%d offered=%.1f dropped=%s busy: %s capacity=%.1f Msamples/s"
          % (name, result.engines, len(result.lengths), offered, dropped, busy, capacity_msps(result)))


def dropped(lengths, engines, gaps, index):
    return index in simulate(lengths[:index + 1], engines, gaps[:index + 1]).dropped


# Find the fewest idle rows before each burst that keep it from being dropped
def smallest_gaps(lengths, engines):
    gaps = []
    for index in range(len(lengths)):
        if not dropped(lengths, engines, gaps + [0], index):
            gaps.append(0)
            continue
        high = 1
        while dropped(lengths, engines, gaps + [high], index):
            high *= 2
        low = high // 2
        while high - low > 1:
            middle = (low + high) // 2
            if dropped(lengths, engines, gaps + [middle], index):
                low = middle
            else:
                high = middle
        gaps.append(high)
    return gaps


def constant_gaps(lengths, rows):
    return [0] + [rows] * (len(lengths) - 1)


# Idle rows before a burst of S samples: max(0, limit - S/8)
def guard_gaps(lengths, limit):
    return [0] + [max(0, limit - samples // 8) for samples in lengths[1:]]


PLAN_SEQUENCES = {
    "workload 9 x 2048": [2048] * 9,
    "mixed 2048/1024/1024": [2048, 1024, 1024] * 4,
    "mixed 2048/1536/1536": [2048, 1536, 1536] * 4,
    "alternate 2048/512": [2048, 512] * 6,
    "back-to-back 512": [512] * 200,
    "back-to-back 384": [384] * 200,
    "back-to-back 256": [256] * 200,
    "pool 2048,2048,8x512": [2048, 2048] + [512] * 8,
    "pages 1026,1026,3x256": [1026, 1026, 256, 256, 256],
}


SEARCH_LENGTHS = (256, 512, 768, 1024, 1026, 1280, 1536, 2048)


# List the sequences that the search tries
def search_sequences(trials, seed):
    rng = random.Random(seed)
    sequences = []
    for count in range(2, 6):
        sequences.extend(list(lengths) for lengths in itertools.product(SEARCH_LENGTHS, repeat=count))
    for long_length in (1026, 1536, 2048):
        for short_length in (256, 384, 512):
            for repeat in (1, 2, 3):
                sequences.append([long_length] * repeat + [short_length] * 30)
    sequences.append([256] * 400)
    for _ in range(trials):
        count = rng.randrange(2, 24)
        sequences.append([rng.randrange(128, 1025) * 2 for _ in range(count)])
    return sequences


def drops_with(sequences, engines, rule, parameter):
    failing = []
    for lengths in sequences:
        result = simulate(lengths, engines, rule(lengths, parameter))
        if result.dropped:
            failing.append(lengths)
    return failing


# Find the smallest parameter of a gap rule that clears the failing sequences
def smallest_parameter(failing, engines, rule, high):
    low = -1
    while high - low > 1:
        middle = (low + high) // 2
        if drops_with(failing, engines, rule, middle):
            low = middle
        else:
            high = middle
    return high


# Search for drops at the full lane rate and the gap rules that clear them
def search(engines, trials, seed):
    sequences = search_sequences(trials, seed)
    print("search ENGINES=%d: %d sequences" % (engines, len(sequences)))
    sys.stdout.flush()
    failing = drops_with(sequences, engines, constant_gaps, 0)
    print("search ENGINES=%d: %d sequences drop at the full lane rate" % (engines, len(failing)))
    if not failing:
        return
    shortest = min(failing, key=lambda lengths: (len(lengths), sum(lengths)))
    result = simulate(shortest, engines)
    print("search ENGINES=%d: shortest %s drops burst %s" % (engines, shortest, result.dropped))
    largest = 0
    for lengths in failing:
        largest = max(largest, max(smallest_gaps(lengths, engines)))
    print("search ENGINES=%d: largest single gap needed %d rows (%.0f cycles)"
          % (engines, largest, largest * ROW_CYCLES_NUMERATOR / ROW_CYCLES_DENOMINATOR))
    sys.stdout.flush()

    # Fit each rule on the failing sequences, then check every sequence
    rules = (
        ("constant gap of %d rows", constant_gaps, largest),
        ("gap of max(0, %d - S/8) rows", guard_gaps, largest + 256),
    )
    for text, rule, high in rules:
        parameter = smallest_parameter(failing, engines, rule, high)
        remaining = drops_with(sequences, engines, rule, parameter)
        print("search ENGINES=%d: %s before every burst: %d sequences drop"
              % (engines, text % parameter, len(remaining)))
        sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description="Barwon-BDM burst flow model")
    parser.add_argument("lengths", nargs="*", type=int, help="burst lengths in samples")
    parser.add_argument("--engines", type=int, choices=(2, 3), action="append")
    parser.add_argument("--gap", type=int, default=0, help="idle rows before every burst but the first")
    parser.add_argument("--guard", action="store_true", help="idle rows of max(0, limit - S/8) instead")
    parser.add_argument("--search", type=int, default=0, help="random sequences to add to the search")
    arguments = parser.parse_args()
    engine_counts = arguments.engines or [2, 3]

    # Run the given sequence or the plan's sequences
    if arguments.lengths:
        sequences = {"given": arguments.lengths}
    else:
        sequences = PLAN_SEQUENCES
    for engines in engine_counts:
        for name, lengths in sequences.items():
            if arguments.guard:
                gaps = guard_gaps(lengths, GUARD_LIMIT[engines])
            else:
                gaps = constant_gaps(lengths, arguments.gap)
            result = simulate(lengths, engines, gaps)
            report(name, result)
            if result.dropped:
                needed = smallest_gaps(lengths, engines)
                listed = " ".join("%d:%d" % (k, rows) for k, rows in enumerate(needed) if rows)
                print("%-24s smallest idle rows before burst k (k:rows): %s" % ("", listed))
            sys.stdout.flush()

    # Search for dropping sequences
    if arguments.search:
        for engines in engine_counts:
            search(engines, arguments.search, 1)


if __name__ == "__main__":
    main()
