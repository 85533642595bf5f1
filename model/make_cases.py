import argparse
import random
from pathlib import Path

from tkm_model import LANES, SORT_DEPTH, SCORE_MAX, Query, check_lists, insertion_sort, run_query, window_of

MAGIC = 0x544B4D31
WINDOW = 1024
HEADER_WORDS = 9 + 2 * LANES
CASE_WORDS = 65536


# FILE FORMAT
def case_words(query):
    outcome = run_query(query)
    if outcome.results != insertion_sort(outcome.scores, window_of(query.window_base)):
        raise AssertionError("sorter order differs from the ranking")
    weight_lo = sum(query.weights[lane] << (8 * lane) for lane in range(4))
    weight_hi = sum(query.weights[lane + 4] << (8 * lane) for lane in range(4))
    words = [MAGIC, query.lane_mask, query.window_base, weight_lo, weight_hi, len(outcome.results),
             outcome.dropped_count, outcome.posting_count, int(outcome.saturated)]
    offset = HEADER_WORDS + 2 * len(outcome.results)
    lengths = [len(query.lanes[lane]) for lane in range(LANES)]
    offsets = []
    for lane in range(LANES):
        offsets.append(offset)
        offset += lengths[lane]
    words += lengths + offsets
    for score, document in outcome.results:
        words += [score, document]
    for lane in range(LANES):
        words += [(impact << 24) | document for document, impact in query.lanes[lane]]
    if len(words) > CASE_WORDS:
        raise ValueError("case does not fit the testbench memory")
    return words, outcome


def write_case(directory, name, query):
    check_lists(query)
    words, outcome = case_words(query)
    lines = [f"// model/make_cases.py {name}"] + [f"{word:08x}" for word in words]
    (directory / f"{name}.hex").write_text("\n".join(lines) + "\n")
    return outcome


# LIST BUILDERS
def bernoulli_list(rng, first_window, windows, density, impacts=(1, 255)):
    postings = []
    for document in range(first_window * WINDOW, (first_window + windows) * WINDOW):
        if rng.random() < density:
            postings.append((document, rng.randint(*impacts)))
    return postings


def random_weights(rng, low=1):
    return [rng.randint(low, 255) for _ in range(LANES)]


def decompose(rng, target, weights):
    # Lane 0 carries weight 1 and takes the remainder, so every target up to its reach splits exactly.
    for _ in range(1000):
        parts = {}
        rest = target
        for lane in rng.sample(range(1, LANES), rng.randint(0, 3)):
            impact = rng.randint(0, min(255, rest // weights[lane]))
            if impact:
                parts[lane] = impact
                rest -= impact * weights[lane]
        if rest <= 255:
            if rest:
                parts[0] = rest
            return parts
    raise ValueError(f"cannot split score {target}")


def scored_lists(rng, targets, weights):
    lanes = [[] for _ in range(LANES)]
    for document in sorted(targets):
        for lane, impact in decompose(rng, targets[document], weights).items():
            lanes[lane].append((document, impact))
    return lanes


def fill_empty_lanes(query, document):
    for lane in range(LANES):
        if (query.lane_mask >> lane) & 1 and not query.lanes[lane]:
            query.lanes[lane].append((document, 0))


# WORKLOAD AND PEAK
def workload(rng):
    query = Query(0xFF, 0, random_weights(rng))
    query.lanes = [bernoulli_list(rng, 0, 16, 0.25) for _ in range(LANES)]
    return query


def peak(rng):
    query = Query(0xFF, 0, [255] * LANES)
    query.lanes = [[(8 * step + lane, rng.randint(1, 255)) for step in range(3 * WINDOW // 8)] for lane in range(LANES)]
    return query


def random_query(rng, mask, base_window, windows, density, below_windows=0):
    query = Query(mask, base_window * WINDOW + rng.randint(0, WINDOW - 1), random_weights(rng))
    for lane in range(LANES):
        low = base_window - below_windows
        query.lanes[lane] = bernoulli_list(rng, low, windows + below_windows, density * rng.uniform(0.3, 1.0))
    fill_empty_lanes(query, (base_window + windows) * WINDOW - 1)
    return query


# TIES
def ties_boundary(rng):
    weights = [1, 2, 3, 5, 7, 11, 13, 17]
    documents = rng.sample(range(2 * WINDOW, 5 * WINDOW), 200)
    targets = {}
    for rank, document in enumerate(documents):
        targets[document] = 1500 if rank < 20 else 1200 if rank < 80 else rng.randint(1, 1199)
    query = Query(0xFF, 2 * WINDOW, weights)
    query.lanes = scored_lists(rng, targets, weights)
    fill_empty_lanes(query, 5 * WINDOW - 1)
    return query


def ties_flat(rng):
    weights = [1, 4, 9, 16, 25, 36, 49, 64]
    documents = rng.sample(range(0, 6 * WINDOW), 300)
    query = Query(0xFF, 0, weights)
    query.lanes = scored_lists(rng, {document: 777 for document in documents}, weights)
    fill_empty_lanes(query, 6 * WINDOW - 1)
    return query


# SATURATION AND FORWARDING
def saturation(rng):
    weights = [255, 255, 255, 254, 200, 200, 200, 200]
    base = 7 * WINDOW
    over = base + 40
    with_second_lane = base + 41
    exact = base + 49
    lanes = [[] for _ in range(LANES)]
    lanes[0] = [(over, 255)] * 260 + [(with_second_lane, 255)] * 258 + [(exact, 255)] * 258
    lanes[1] = [(with_second_lane, 255)]
    lanes[2] = [(exact, 3)]
    lanes[3] = [(base + 100 + step, rng.randint(1, 255)) for step in range(40)]
    for lane in range(4, 8):
        # Both documents of one word, repeated back to back on four lanes into one bank.
        word_pair = base + 512 + 5
        lanes[lane] = [(word_pair, rng.randint(1, 255))] * 20 + [(word_pair + 8, rng.randint(1, 255))] * 20
        lanes[lane] += [(base + 600 + 16 * step + lane, rng.randint(1, 255)) for step in range(10)]
    query = Query(0xFF, base, weights)
    query.lanes = lanes
    return query


def saturation_edge(rng):
    weights = [255, 255, 255, 254, 1, 1, 1, 1]
    base = 300 * WINDOW
    document = base + 1000
    lanes = [[] for _ in range(LANES)]
    lanes[0] = [(document, 255)] * 258
    lanes[2] = [(document, 2)]
    lanes[3] = [(document, 1)]
    query = Query(0x0D, base, weights)
    query.lanes = lanes
    return query


# Every bank's adder climbs to saturation on one document and stops short of it on another.
def saturation_banks(rng):
    base = 40 * WINDOW
    lanes = [[] for _ in range(LANES)]
    for lane in range(LANES):
        bank = (lane + 1) % LANES
        lanes[lane] = [(base + 32 * lane + lane, 255)] * 260 + [(base + 512 + 32 * lane + 8 + bank, 255)] * 200
    query = Query(0xFF, base, [255] * LANES)
    query.lanes = lanes
    return query


# Query n puts one document on word n of every bank in window 0 (half 0) and in window 1 (half 1), each hit by two
# lanes, so that 64 queries show every accumulator word in the results. Up to four words before them hold low rising
# scores that all survive the prune, so the sweep waits on the words around the targets while they are valid. Windows
# 2 and 3 reuse both halves with one low posting each, so a word that the sweep of window 0 or 1 left valid shows its
# old score under a document of window 2 or 3, above every filler.
def address_sweep(rng, step):
    lanes = [[] for _ in range(LANES)]
    for window in range(2):
        rank = 64 * window
        for word in range(max(0, step - 4), step):
            for slot in range(2):
                for bank in range(LANES):
                    rank += 1
                    lanes[bank].append((window * WINDOW + 16 * word + 8 * slot + bank, rank))
        for bank in range(LANES):
            slot = (step + window + bank) & 1
            document = window * WINDOW + 16 * step + 8 * slot + bank
            lanes[bank].append((document, rng.randint(100, 255)))
            lanes[(bank + 3) % LANES].append((document, rng.randint(100, 255)))
    for window in (2, 3):
        lanes[0].append((window * WINDOW + 16 * ((step + 32) % 64), 1))
    query = Query(0xFF, 0, [1] * LANES)
    query.lanes = [sorted(lane) for lane in lanes]
    return query


# WINDOWS, BASE AND MASK
def windows_skip(rng):
    base = 3 * WINDOW + 517
    lanes = [[] for _ in range(LANES)]
    lanes[0] = ([(17, 200), (900, 3), (WINDOW + 5, 9)] + [(3 * WINDOW + step, rng.randint(1, 255)) for step in (2, 516, 517, 518)]
                + [(9 * WINDOW + 64, 40), (200 * WINDOW + 1, 7), (16383 * WINDOW + 1022, 90), (0xFFFFFF, 255)])
    lanes[1] = [(0xFFFFFF - 3, 11), (0xFFFFFF, 1)]
    lanes[2] = [(3 * WINDOW + 600, 255), (4 * WINDOW, 255)]
    lanes[3] = [(3 * WINDOW + 700, 0)]
    lanes[4] = [(step * 97, rng.randint(1, 255)) for step in range(30)]
    lanes[5] = bernoulli_list(rng, 3, 3, 0.05, impacts=(1, 20))
    lanes[6] = [(5 * WINDOW + 1, 255)]
    lanes[7] = [(200 * WINDOW + 1, 255), (200 * WINDOW + 2, 255)]
    query = Query(0xBB, base, [3, 5, 7, 9, 11, 13, 15, 17])
    query.lanes = lanes
    return query


def windows_mask_zero(rng):
    query = Query(0x00, 0, random_weights(rng))
    query.lanes = [[(lane * 10, 5)] for lane in range(LANES)]
    return query


def windows_all_dropped(rng):
    query = Query(0x5A, 50 * WINDOW, random_weights(rng))
    query.lanes = [bernoulli_list(rng, 40 + lane, 2, 0.02) or [(40 * WINDOW, 1)] for lane in range(LANES)]
    return query


def windows_zero_score(rng):
    weights = random_weights(rng)
    weights[1] = 0
    query = Query(0x03, 0, weights)
    query.lanes[0] = [(document, 0) for document in range(0, 3 * WINDOW, 37)]
    query.lanes[1] = [(document, rng.randint(1, 255)) for document in range(5, 3 * WINDOW, 41)]
    return query


# THREE WINDOWS LIVE
def live_windows(rng):
    lanes = [[] for _ in range(LANES)]
    lanes[0] = [(document, document >> 2) for document in range(WINDOW)]
    lanes[1] = [(document, (document & 3) + 1) for document in range(WINDOW)]
    lanes[2] = [(WINDOW + 517, 10)] + [(2 * WINDOW + step, impact) for step, impact in
                                         ((1, 4), (64, 3), (300, 4), (777, 2), (1023, 4))]
    query = Query(0x07, 0, [4, 1, 255, 0, 0, 0, 0, 0])
    query.lanes = lanes
    return query


# Window 2 reuses half 0 while lane 6 keeps the prune of window 0 busy, and two lanes hit one word of it.
def window_reuse(rng):
    lanes = [[] for _ in range(LANES)]
    lanes[5] = [(2 * WINDOW + 24, 32), (2 * WINDOW + 34, 25), (2 * WINDOW + 77, 18)]
    lanes[6] = [(81 + 16 * step, 1) for step in range(13)]
    lanes[7] = [(WINDOW + 985, 5), (2 * WINDOW + 77, 55)]
    query = Query(0xE0, 0, [1] * LANES)
    query.lanes = lanes
    return query


# CASE TABLE
def cases():
    table = {
        "workload": (1, workload),
        "peak": (2, peak),
        "backpressure": (3, lambda rng: random_query(rng, 0xFF, 2, 4, 0.12, below_windows=2)),
        "ties_boundary": (4, ties_boundary),
        "ties_flat": (5, ties_flat),
        "saturation": (6, saturation),
        "saturation_edge": (7, saturation_edge),
        "windows_skip": (8, windows_skip),
        "windows_mask_zero": (9, windows_mask_zero),
        "windows_all_dropped": (10, windows_all_dropped),
        "windows_zero_score": (11, windows_zero_score),
        "backtoback_0": (12, lambda rng: random_query(rng, 0xFF, 0, 1, 0.08)),
        "backtoback_1": (13, lambda rng: random_query(rng, 0x7E, 1, 2, 0.05)),
        "backtoback_2": (14, lambda rng: random_query(rng, 0xF3, 12, 1, 0.1)),
        "abort_mid": (15, lambda rng: random_query(rng, 0xFF, 4, 3, 0.1)),
        "abort_drain": (16, lambda rng: random_query(rng, 0xFF, 0, 1, 0.05)),
        "abort_clean": (17, lambda rng: random_query(rng, 0xFF, 4, 2, 0.05)),
        "reset_core": (18, lambda rng: random_query(rng, 0xFF, 8, 3, 0.1)),
        "reset_drain": (19, lambda rng: random_query(rng, 0xEF, 0, 1, 0.06)),
        "reset_clean": (20, lambda rng: random_query(rng, 0xFF, 20, 2, 0.06)),
        "reset_apb": (21, lambda rng: random_query(rng, 0xFF, 1, 3, 0.1)),
        "registers": (22, lambda rng: random_query(rng, 0x3C, 30, 1, 0.05)),
        "live_windows": (23, live_windows),
        "window_reuse": (24, window_reuse),
        "saturation_banks": (25, saturation_banks),
    }
    for step in range(64):
        table[f"sweep_{step:02d}"] = (100 + step, lambda rng, step=step: address_sweep(rng, step))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)
    for name, (seed, build) in cases().items():
        query = build(random.Random(seed))
        outcome = write_case(directory, name, query)
        postings = sum(len(lane) for lane in query.lanes)
        print(f"{name:22s} postings {postings:6d} results {len(outcome.results):2d}"
              f" dropped {outcome.dropped_count:5d} saturated {int(outcome.saturated)}")


if __name__ == "__main__":
    main()
