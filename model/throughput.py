#!/usr/bin/env python3
import bisect
import heapq
import random

CORE_NS = 8.695
LANE_NS = 10.0
TONES = 128
LANES = 4
SLOTS = 16
FRAME_US = TONES * LANE_NS / 1000
COUNT_RATE = 2000
PERIOD_US = 1e6 / COUNT_RATE
PULSE_RATE = COUNT_RATE * TONES

ISOLATED_JOB = 16
FETCH_CYCLES = 4
WINDOW_SAMPLES = 24
WINDOW_WORDS = 12

SEED = 2000
TRIALS = 20000
POISSON_PULSES = 500000
JITTER_US = FRAME_US

# A slot is taken at the trigger word (sample 1) and its last sample is
# written 22 frames later. The wait for the arbiter and the fit are allowed
# twice the longest job.
HOLD_FRAMES = WINDOW_SAMPLES - 2
WAIT_AND_FIT_CYCLES = 2 * ISOLATED_JOB

ELASTIC_DEPTH = 64
BOARD_SKEW_WORDS = 12
AVAIL_WORDS = 4
POP_ROUND_TRIP = 4
SYNC_CYCLES = 3
BOUNDARY_HOLD = 20
PAIRING_WINDOW = 20
AT_FRAME_LIMIT = 40
RETRY_WAIT = 48


def core_hz():
    return 1e9 / CORE_NS


def words_in(cycles):
    return cycles * CORE_NS / LANE_NS


def wait_and_fit_us():
    return WAIT_AND_FIT_CYCLES * CORE_NS / 1000


# slot occupancy

def most_windows(starts, hold):
    ordered = sorted(starts)
    wrapped = ordered + [start + PERIOD_US for start in ordered]
    return max(bisect.bisect_left(wrapped, start + hold) - index
               for index, start in enumerate(ordered))


def staggered_lanes(hold, rng):
    worst = 0
    over = 0
    for _ in range(TRIALS):
        starts = [(pixel * PERIOD_US / TONES + rng.uniform(-JITTER_US, JITTER_US)) % PERIOD_US
                  for pixel in range(TONES)]
        windows = most_windows(starts, hold)
        worst = max(worst, windows)
        over += windows > SLOTS
    return worst, over / TRIALS


def random_lanes(hold, rng):
    over = 0
    for _ in range(TRIALS):
        starts = [rng.uniform(0, PERIOD_US) for _ in range(TONES)]
        over += most_windows(starts, hold) > SLOTS
    return over / TRIALS


def erlang_loss(servers, load):
    blocking = 1.0
    for count in range(1, servers + 1):
        blocking = load * blocking / (count + load * blocking)
    return blocking


def poisson_loss(hold, rng):
    busy = []
    now = 0.0
    lost = 0
    for _ in range(POISSON_PULSES):
        now += rng.expovariate(PULSE_RATE / 1e6)
        while busy and busy[0] <= now:
            heapq.heappop(busy)
        if len(busy) < SLOTS:
            heapq.heappush(busy, now + hold)
        else:
            lost += 1
    return lost / POISSON_PULSES


# report

def rows():
    table = []

    def add(item, value):
        table.append((item, value))

    core = core_hz()
    frame_cycles = FRAME_US * 1000 / CORE_NS
    add("words per lane against core cycles",
        f"100 M/s against {core / 1e6:.1f} M/s ({1 - 1e8 / core:.1%} spare)")
    add("core cycles per frame of 128 words",
        f"{frame_cycles:.1f} ({frame_cycles - TONES:.1f} spare)")
    add("pulses per lane", f"{PULSE_RATE:,}/s")

    capture = HOLD_FRAMES * FRAME_US
    hold = capture + wait_and_fit_us()
    rng = random.Random(SEED)
    worst, over = staggered_lanes(hold, rng)
    add(f"trigger to sample 23 ({HOLD_FRAMES} frames)", f"{capture:.2f} us")
    add("wait and fit allowance", f"{WAIT_AND_FIT_CYCLES} cycles ({wait_and_fit_us():.2f} us)")
    add("slot hold", f"{hold:.2f} us")
    add("  slots in use on average", f"{PULSE_RATE * hold / 1e6:.2f} of {SLOTS}")
    add(f"  most slots, staggered with +-{JITTER_US:.2f} us jitter",
        f"{worst} ({over:.1%} of lanes above {SLOTS})")
    add(f"  lanes above {SLOTS} windows, random phases", f"{random_lanes(hold, rng):.1%}")
    add("  pulses lost, Poisson (Erlang B)", f"{erlang_loss(SLOTS, PULSE_RATE * hold / 1e6):.2%}")
    add(f"  pulses lost, Poisson ({POISSON_PULSES:,} simulated)", f"{poisson_loss(hold, rng):.2%}")

    fitter_cycles = LANES * PULSE_RATE * ISOLATED_JOB
    loads = ", ".join(f"{count}: {fitter_cycles / (count * core):.1%}" for count in (1, 2, 3))
    add("fitter load", f"{LANES * PULSE_RATE / 1e6:.3f} M pulses/s x {ISOLATED_JOB} cycles "
        f"= {fitter_cycles / 1e6:.1f} M cycles/s")
    add("  share of fitter cycles by N_FITTERS", loads)
    pair_products = 3 * WINDOW_SAMPLES
    add("piled-up pair, products",
        f"{pair_products}, {pair_products // 2} cycles on two units, "
        f"{2 * (FETCH_CYCLES + WINDOW_WORDS)} with the scaler")
    add("event stream", f"{LANES * PULSE_RATE / core:.2%} of the core cycles")

    unseen = 1 + words_in(SYNC_CYCLES)
    steady = AVAIL_WORDS + unseen
    hold_words = words_in(BOUNDARY_HOLD)
    drain_rate = core - 1e8
    drain_us = hold_words / drain_rate * 1e6
    left = hold_words - TONES * (1 - CORE_NS / LANE_NS)
    at_frame = words_in(AT_FRAME_LIMIT)
    add("board skew", f"{BOARD_SKEW_WORDS} words ({BOARD_SKEW_WORDS * LANE_NS / CORE_NS:.1f} "
        f"core cycles, pairing window {PAIRING_WINDOW})")
    add("words not yet seen by the core side",
        f"{unseen:.1f} (1 lane cycle and {SYNC_CYCLES} core cycles)")
    add("latest lane, steady state",
        f"{steady:.1f} words ({AVAIL_WORDS} for {POP_ROUND_TRIP} pops in flight)")
    add("earliest lane, steady state", f"{steady + BOARD_SKEW_WORDS:.1f} words")
    add(f"boundary hold of {BOUNDARY_HOLD} cycles", f"{hold_words:.1f} words")
    add("earliest lane after a hold",
        f"{steady + BOARD_SKEW_WORDS + hold_words:.1f} of {ELASTIC_DEPTH} words")
    add(f"lane in AT_FRAME for {AT_FRAME_LIMIT} cycles",
        f"{at_frame:.1f} words, {at_frame + unseen:.1f} of {ELASTIC_DEPTH} with those unseen")
    add("backlog drain after a hold",
        f"{drain_us:.2f} us ({drain_us * 1000 / CORE_NS:.0f} cycles), "
        f"{max(left, 0):.1f} words left at the next boundary")
    add("retry wait against AT_FRAME limit", f"{RETRY_WAIT} against {AT_FRAME_LIMIT} cycles")
    return table


def main():
    table = rows()
    width = max(len(item) for item, _ in table)
    print(f"seed {SEED}, {TRIALS:,} lanes per case")
    for item, value in table:
        print(f"{item:<{width}}  {value}")


if __name__ == "__main__":
    main()
