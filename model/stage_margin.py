import argparse
import sys
import time

import numpy as np

WORD = 32
FRAME = 32
SLOT_SPACING = 8
READ_SLOT = 4
BUFFER_WORDS = 3
DELAY_MIN = 44
SKIP_BOUND = 24
NEVER = 1 << 30

# per delay depth: counts from the read slot to the first usable count, ring words, longest delay in range,
# and the specification's shortest and longest constant delays and skip margin
DEPTHS = {
    2048: {"read_latency": 4, "ring_words": 64, "delay_max": 2047, "claims": (40, 2116, 29)},
    4096: {"read_latency": 5, "ring_words": 128, "delay_max": 4095, "claims": (41, 4164, 28)},
}
READ_LATENCY = DEPTHS[2048]["read_latency"]
RING_WORDS = DEPTHS[2048]["ring_words"]
DELAY_MAX = DEPTHS[2048]["delay_max"]

UNDERFLOW = 1
EVICTED = 2
OVERWRITTEN = 3
KIND_NAMES = {0: "none", UNDERFLOW: "underflow", EVICTED: "evicted",
              OVERWRITTEN: "ring overwrite"}

CASE_FIELDS = ("k", "start_delay", "start", "holds", "num", "den", "skips",
               "fault", "end")


def ceil_div(a, b):
    return -((-a) // b)


def make_cases(k, start_delay, start, holds, num, den, skips, range_faults):
    """Trajectories: constant delay, holds every 2 counts from start, then
    skips every num/den counts (at least 2), at most skips of them, then
    constant again. The delay range faults end the samples when enabled."""
    size = np.broadcast(k, start_delay, start, holds, num, den, skips).size
    cases = {}
    for name, value in (("k", k), ("start_delay", start_delay),
                        ("start", start), ("holds", holds), ("num", num),
                        ("den", den), ("skips", skips)):
        cases[name] = np.broadcast_to(np.asarray(value, dtype=np.int32),
                                      (size,)).copy()
    skip_start = cases["start"] + 2 * cases["holds"]
    top = cases["start_delay"] + cases["holds"]

    # first faulted count from the delay range
    fault = np.full(size, NEVER, dtype=np.int32)
    if range_faults:
        high = top > DELAY_MAX
        hold_index = DELAY_MAX - cases["start_delay"]
        fault = np.where(high, cases["start"] + 2 * hold_index + 1, fault)
        needed = top - (DELAY_MIN - 1)
        low = cases["skips"] >= needed
        low_count = skip_start + ((needed - 1) * cases["num"]) // cases["den"] + 1
        fault = np.where(low, np.minimum(fault, low_count), fault)
        fault = np.where(cases["start_delay"] < DELAY_MIN, 0, fault)
    cases["fault"] = fault

    # simulate until the read position has run four frames past the last change
    last_skip = skip_start + ((cases["skips"] - 1) * cases["num"]) // cases["den"]
    last_change = np.where(cases["skips"] > 0, last_skip,
                           cases["start"] + 2 * cases["holds"])
    final_delay = top - cases["skips"]
    cases["end"] = np.maximum(last_change, final_delay) + 4 * FRAME
    return cases


def delay_at(cases, n):
    held = np.clip(ceil_div(n - cases["start"], 2), 0, cases["holds"])
    skip_start = cases["start"] + 2 * cases["holds"]
    skipped = np.clip(ceil_div((n - skip_start) * cases["den"], cases["num"]),
                      0, cases["skips"])
    return cases["start_delay"] + held - skipped, skipped


def word_of(position, k):
    return (position - SLOT_SPACING * k) // WORD


def first_underflow(cases, low, high, landed):
    counts = low[:, None] + np.arange(FRAME + 1)[None, :]
    sub = {name: cases[name][:, None] for name in CASE_FIELDS}
    delay, _ = delay_at(sub, counts)
    position = counts - delay
    bad = ((counts <= high[:, None]) & (position >= 0)
           & (word_of(position, sub["k"]) >= landed[:, None]))
    return counts[np.arange(len(low)), np.argmax(bad, axis=1)]


def simulate(cases, chunk=1 << 17):
    """Run the fetch rule; returns first failing count (or -1), the skips
    below the running maximum at that count and the kind of failure."""
    size = cases["k"].size
    fail_count = np.full(size, -1, dtype=np.int32)
    fail_skips = np.full(size, -1, dtype=np.int32)
    fail_kind = np.zeros(size, dtype=np.int32)
    for begin in range(0, size, chunk):
        part = {name: cases[name][begin:begin + chunk] for name in CASE_FIELDS}
        count, skips, kind = _simulate_part(part)
        fail_count[begin:begin + chunk] = count
        fail_skips[begin:begin + chunk] = skips
        fail_kind[begin:begin + chunk] = kind
    return fail_count, fail_skips, fail_kind


def _simulate_part(cases):
    size = cases["k"].size
    fail_count = np.full(size, -1, dtype=np.int32)
    fail_skips = np.full(size, -1, dtype=np.int32)
    fail_kind = np.zeros(size, dtype=np.int32)
    index = np.arange(size)
    live = dict(cases)
    k = live["k"]
    fetch_index = np.where(k == 0, 0, -1)

    def record(where, count, kind):
        _, skipped = delay_at({name: live[name][where] for name in CASE_FIELDS},
                              count)
        fail_count[index[where]] = count
        fail_skips[index[where]] = skipped
        fail_kind[index[where]] = kind

    # samples needed before the first word lands
    high = np.minimum(SLOT_SPACING * k + READ_SLOT + READ_LATENCY - 1,
                      live["fault"] - 1)
    delay, _ = delay_at(live, high)
    early = (high >= 0) & (high - delay >= 0)
    if early.any():
        where = np.flatnonzero(early)
        sub = {name: live[name][where] for name in CASE_FIELDS}
        count = first_underflow(sub, np.zeros(where.size, dtype=np.int32),
                                high[where], fetch_index[where])
        record(where, count, UNDERFLOW)
    done = early.copy()

    frame = 0
    while index.size:
        keep = ~done
        if not keep.all():
            index = index[keep]
            live = {name: live[name][keep] for name in CASE_FIELDS}
            fetch_index = fetch_index[keep]
            if not index.size:
                break
        k = live["k"]

        # read slot: fetch when written and when the buffer has room
        slot = FRAME * frame + SLOT_SPACING * k + READ_SLOT
        delay, _ = delay_at(live, slot)
        room = fetch_index <= word_of(slot - delay, k) + 2
        fetch = (fetch_index <= frame - 1) & room
        overwritten = (fetch & (frame >= fetch_index + RING_WORDS + 1)
                       & (slot < live["fault"]))
        fetch_index = fetch_index + fetch
        done = np.zeros(index.size, dtype=bool)
        if overwritten.any():
            where = np.flatnonzero(overwritten)
            record(where, slot[where], OVERWRITTEN)
            done |= overwritten

        # counts served by the words landed so far
        low = slot + READ_LATENCY
        high = np.minimum(low + FRAME - 1, live["fault"] - 1)
        delay, _ = delay_at(live, high)
        needed = (high >= low) & (high - delay >= 0) & ~done
        underflow = needed & (word_of(high - delay, k) >= fetch_index)
        if underflow.any():
            where = np.flatnonzero(underflow)
            sub = {name: live[name][where] for name in CASE_FIELDS}
            count = first_underflow(sub, low[where], high[where],
                                    fetch_index[where])
            record(where, count, UNDERFLOW)
            done |= underflow
        delay, _ = delay_at(live, low)
        first = np.maximum(low - delay, 0)
        evicted = (needed & ~underflow
                   & (word_of(first, k) < fetch_index - BUFFER_WORDS))
        if evicted.any():
            where = np.flatnonzero(evicted)
            record(where, low[where], EVICTED)
            done |= evicted

        done |= (low > live["end"]) | (low >= live["fault"])
        frame += 1
    return fail_count, fail_skips, fail_kind


def constant_delays(limit):
    """Per delay, whether the stage serves it with no failure at all k."""
    delays = np.arange(limit)
    k = np.repeat(np.arange(4), limit)
    cases = make_cases(k, np.tile(delays, 4), 0, 0, 2, 1, 0, range_faults=False)
    fail_count, _, fail_kind = simulate(cases)
    good = (fail_count < 0).reshape(4, limit).all(axis=0)
    kinds = fail_kind.reshape(4, limit)
    return good, kinds


def longest_run(good):
    best = (0, -1)
    start = None
    for delay, ok in enumerate(list(good) + [False]):
        if ok and start is None:
            start = delay
        elif not ok and start is not None:
            if delay - start > best[1] - best[0] + 1:
                best = (start, delay - 1)
            start = None
    return best


def skip_grid():
    delays = np.concatenate([np.arange(DELAY_MIN, 301),
                             np.arange(301, DELAY_MAX, 11), [DELAY_MAX]])
    phases = np.arange(FRAME)
    holds = np.array([0, 1, 2, 5, 16])
    rates = [(2, 1), (5, 2), (3, 1), (7, 2), (4, 1), (5, 1), (6, 1), (8, 1),
             (11, 1), (16, 1), (23, 1), (32, 1), (33, 1), (64, 1)]
    return delays, phases, holds, rates


def skip_cases(delays, phases, holds, num, den, skips):
    k, delay, phase, hold = np.meshgrid(np.arange(4), delays, phases, holds,
                                        indexing="ij")
    k = k.ravel()
    delay = delay.ravel()
    phase = phase.ravel()
    hold = hold.ravel()

    # skips from the line start, and from a full buffer well into the line
    settled = FRAME * ceil_div(delay + 4 * FRAME, FRAME)
    start = np.concatenate([phase, settled + phase])
    both = (np.tile(k, 2), np.tile(delay, 2), start, np.tile(hold, 2))
    return make_cases(both[0], both[1], both[2], both[3], num, den, skips,
                      range_faults=True)


def skip_margin(skip_limit):
    """Largest number of skips below the running maximum that never
    underflows, with the case that sets it."""
    delays, phases, holds, rates = skip_grid()
    worst = None
    total = 0
    for num, den in rates:
        cases = skip_cases(delays, phases, holds, num, den, skip_limit)
        total += cases["k"].size
        _, fail_skips, fail_kind = simulate(cases)
        if (fail_kind == OVERWRITTEN).any() or (fail_kind == EVICTED).any():
            raise RuntimeError("unexpected ring or buffer failure")

        # stop the skips one short of the failure, then keep the delay
        safe = np.where(fail_kind == UNDERFLOW, fail_skips - 1, skip_limit)
        retry = np.flatnonzero(fail_kind == UNDERFLOW)
        while retry.size:
            sub = {name: cases[name][retry] for name in CASE_FIELDS}
            variant = make_cases(sub["k"], sub["start_delay"], sub["start"],
                                 sub["holds"], sub["num"], sub["den"],
                                 safe[retry], range_faults=True)
            _, _, kind = simulate(variant)
            retry = retry[kind == UNDERFLOW]
            safe[retry] -= 1
        least = int(safe.min())
        if worst is None or least < worst[0]:
            at = int(np.argmin(safe))
            worst = (least, {name: int(cases[name][at])
                             for name in ("k", "start_delay", "start",
                                          "holds", "num", "den")})
    return worst, total


def check_fewer_skips(margin, samples, seed=1):
    """Every number of skips up to the margin is safe on random cases."""
    delays, phases, holds, rates = skip_grid()
    rng = np.random.default_rng(seed)
    rate = np.array(rates)[rng.integers(len(rates), size=samples)]
    k = rng.integers(4, size=samples)
    delay = rng.choice(delays, size=samples)
    hold = rng.choice(holds, size=samples)
    settled = FRAME * ceil_div(delay + 4 * FRAME, FRAME)
    start = np.where(rng.integers(2, size=samples) == 0, 0, settled)
    start = start + rng.integers(FRAME, size=samples)
    skips = rng.integers(margin + 1, size=samples)
    cases = make_cases(k, delay, start, hold, rate[:, 0], rate[:, 1], skips,
                       range_faults=True)
    fail_count, _, _ = simulate(cases)
    return int((fail_count >= 0).sum())


def set_depth(depth):
    global READ_LATENCY, RING_WORDS, DELAY_MAX
    READ_LATENCY = DEPTHS[depth]["read_latency"]
    RING_WORDS = DEPTHS[depth]["ring_words"]
    DELAY_MAX = DEPTHS[depth]["delay_max"]


def main():
    parser = argparse.ArgumentParser(description="Staging margins of the fetch rule at one delay depth.")
    parser.add_argument("--depth", type=int, default=2048, choices=sorted(DEPTHS),
                        help="delay samples per channel: 2048 for release 2.0, 4096 for the derivative")
    arguments = parser.parse_args()
    set_depth(arguments.depth)

    began = time.time()
    good, kinds = constant_delays(WORD * RING_WORDS + 252)
    shortest, longest = longest_run(good)
    failing_long = kinds[:, longest + 1] if longest + 1 < good.size else None
    (margin, worst), total = skip_margin(skip_limit=48)
    unsafe = check_fewer_skips(margin, samples=200000)

    claims = DEPTHS[arguments.depth]["claims"]
    rows = [
        ("shortest constant delay", claims[0], shortest),
        ("longest constant delay", claims[1], longest),
        ("skips below running maximum", claims[2], margin),
    ]
    print("delay depth %d samples: ring of %d words, a word read in slot count n_r usable from n_r + %d, "
          "delays %d to %d" % (arguments.depth, RING_WORDS, READ_LATENCY, DELAY_MIN, DELAY_MAX))
    print("%-30s %14s %8s" % ("figure", "specification", "found"))
    for name, claim, found in rows:
        print("%-30s %14d %8d" % (name, claim, found))
    print()
    print("skip cases simulated: %d" % total)
    print("skip bound of the specification: %d, samples in hand: %d"
          % (SKIP_BOUND, margin - SKIP_BOUND))
    print("worst skip case: channel position %(k)d, start delay %(start_delay)d, "
          "first change at count %(start)d, %(holds)d holds, one skip every "
          "%(num)d/%(den)d counts" % worst)
    if failing_long is not None:
        print("failure one past the longest delay, channel positions 0 to 3: %s"
              % ", ".join(KIND_NAMES[int(kind)] for kind in failing_long))
    failing_short = kinds[:, shortest - 1]
    print("failure one below the shortest delay, channel positions 0 to 3: %s"
          % ", ".join(KIND_NAMES[int(kind)] for kind in failing_short))
    print("random cases with at most that many skips that fail: %d of 200000"
          % unsafe)
    print("run time %.0f s" % (time.time() - began))
    mismatch = [name for name, claim, found in rows if claim != found]
    if mismatch:
        print("differs from the specification: %s" % ", ".join(mismatch))
    print("longest delay in range %d, samples in hand %d" % (DELAY_MAX, longest - DELAY_MAX))
    return 0


if __name__ == "__main__":
    sys.exit(main())
