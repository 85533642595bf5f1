from dataclasses import dataclass, field

LANES = 8
SORT_DEPTH = 24
WINDOW_BITS = 10
SCORE_MAX = (1 << 24) - 1
DOC_MASK = (1 << 24) - 1


@dataclass
class Query:
    lane_mask: int
    window_base: int
    weights: list
    lanes: list = field(default_factory=lambda: [[] for _ in range(LANES)])


@dataclass
class Outcome:
    results: list
    dropped_count: int
    posting_count: int
    saturated: bool
    scores: dict


def window_of(document):
    return document >> WINDOW_BITS


def lane_enabled(query, lane):
    return (query.lane_mask >> lane) & 1 == 1


def score_documents(query):
    base_window = window_of(query.window_base & DOC_MASK)
    scores = {}
    dropped = 0
    postings = 0
    for lane in range(LANES):
        if not lane_enabled(query, lane):
            continue
        weight = query.weights[lane]
        for document, impact in query.lanes[lane]:
            postings += 1
            if window_of(document) < base_window:
                dropped += 1
                continue
            scores[document] = scores.get(document, 0) + weight * impact
    return scores, dropped, postings


def select_top(scores):
    ranked = sorted(((min(score, SCORE_MAX), document) for document, score in scores.items()),
                    key=lambda entry: (-entry[0], entry[1]))
    return [entry for entry in ranked if entry[0] > 0][:SORT_DEPTH]


def run_query(query):
    scores, dropped, postings = score_documents(query)
    saturated = any(score >= SCORE_MAX for score in scores.values())
    return Outcome(select_top(scores), dropped, postings, saturated, scores)


# CHECKS OF A QUERY
def check_lists(query):
    for lane in range(LANES):
        postings = query.lanes[lane]
        if lane_enabled(query, lane) and not postings:
            raise ValueError(f"enabled lane {lane} has no posting")
        documents = [document for document, _ in postings]
        if documents != sorted(documents):
            raise ValueError(f"lane {lane} is not sorted")
        for document, impact in postings:
            if not 0 <= document <= DOC_MASK or not 0 <= impact <= 255:
                raise ValueError(f"lane {lane} posting out of range")
    for weight in query.weights:
        if not 0 <= weight <= 255:
            raise ValueError("weight out of range")


# SORTER AS THE HARDWARE ORDERS IT
def insertion_sort(scores, base_window):
    entries = []
    threshold = 0
    for document in sorted(scores):
        score = min(scores[document], SCORE_MAX)
        if window_of(document) < base_window or score <= threshold:
            continue
        position = len(entries)
        while position > 0 and entries[position - 1][0] < score:
            position -= 1
        entries.insert(position, (score, document))
        del entries[SORT_DEPTH:]
        threshold = entries[-1][0] if len(entries) == SORT_DEPTH else 0
    return entries
