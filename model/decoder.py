# List-Viterbi decoder, bit-exact

from dataclasses import dataclass, field

import numpy as np

from model import sc

N = 256
STATES = 16
MODULO = 1024
HALF = 512
GUARD = 320
CANDIDATE_SPREAD = 475
SURVIVOR_SPREAD = 444


class SpreadError(AssertionError):
    pass


class CompareError(AssertionError):
    pass


@dataclass(slots=True)
class Candidate:
    index: int
    parent: int
    valid: bool
    metric: int
    exact: int
    v: int


@dataclass
class Result:
    bits: list
    u: list
    path: int
    metric: int
    decisions: list
    parents: list = field(repr=False)
    largest_spread: int = 0
    guard_drops: int = 0


def ingress(llrs):
    values = np.asarray(llrs, dtype=np.int64)
    if values.shape != (N,):
        raise ValueError(f"expected {N} LLRs, got shape {values.shape}")
    if values.min() < -32 or values.max() > 31:
        raise sc.LlrRangeError("channel LLR is not a 6-bit two's-complement value")

    # Take -32 as -31 like the ingress
    values = np.maximum(values, -sc.LLR_LIMIT)
    sc.check_llrs(values, "channel")
    return values


class Checker:
    """Compares modulo metrics and asserts agreement with the exact ones."""

    def __init__(self):
        self.largest_spread = 0
        self.guard_drops = 0

    def order(self, a, b, bound):
        if not (a.valid and b.valid):
            return a.valid, b.valid
        spread = abs(a.exact - b.exact)
        self.largest_spread = max(self.largest_spread, spread)
        if spread > bound:
            raise SpreadError(f"metric spread {spread} exceeds {bound}")
        a_better = (a.metric - b.metric) % MODULO >= HALF
        b_better = (b.metric - a.metric) % MODULO >= HALF
        if a_better != (a.exact < b.exact) or b_better != (b.exact < a.exact):
            raise CompareError(f"modulo compare of {a.metric} and {b.metric} disagrees with {a.exact} and {b.exact}")
        return a_better, b_better

    def trailing(self, first, second):
        difference = (second.metric - first.metric) % MODULO
        if difference != second.exact - first.exact:
            raise CompareError(f"guard difference {difference} disagrees with {second.exact - first.exact}")
        return difference


def ordered_pick(candidates, surv, checker):
    count = len(candidates)
    beaten_by = [0] * count
    for a in range(count):
        for b in range(a + 1, count):
            a_better, b_better = checker.order(candidates[a], candidates[b], CANDIDATE_SPREAD)
            beaten_by[b] |= a_better << a
            beaten_by[a] |= b_better << b

    # Take the unbeaten candidate of lowest index, then again from the rest
    picked = []
    remaining = (1 << count) - 1
    for _ in range(surv):
        unbeaten = [c for c in range(count) if remaining >> c & 1 and not beaten_by[c] & remaining]
        if not unbeaten:
            raise CompareError("no candidate is unbeaten")
        picked.append(candidates[unbeaten[0]])
        remaining &= ~(1 << unbeaten[0])
    return picked


def trellis_step(i, frozen, bit_llrs, metric, exact, valid, surv, guard, checker):
    paths = STATES * surv
    next_metric = [0] * paths
    next_exact = [0] * paths
    next_valid = [False] * paths
    choices = [0] * paths
    parents = [0] * paths
    child_v = [0] * paths

    for n in range(STATES):
        u = n >> 3

        # Build the candidates of next state n
        candidates = []
        for c in range(2 * surv):
            b, t = divmod(c, surv)
            q = 2 * (n % 8) + b
            parent = surv * q + t
            v = u ^ ((q >> 3) & 1) ^ ((q >> 2) & 1) ^ (q & 1)
            hard = 1 if bit_llrs[parent] < 0 else 0
            penalty = abs(bit_llrs[parent]) if hard != v else 0
            candidates.append(
                Candidate(
                    index=c,
                    parent=parent,
                    valid=valid[parent] and not (frozen and u == 1),
                    metric=(metric[parent] + penalty) % MODULO,
                    exact=exact[parent] + penalty,
                    v=v,
                )
            )

        # Pick the survivors in order
        slots = ordered_pick(candidates, surv, checker)
        slot_valid = [s.valid for s in slots]

        # Apply the spread guard to slot 1
        if surv == 2 and slot_valid[1]:
            if checker.trailing(slots[0], slots[1]) > GUARD and guard:
                slot_valid[1] = False
                checker.guard_drops += 1

        for slot, chosen in enumerate(slots):
            p = surv * n + slot
            next_metric[p] = chosen.metric
            next_exact[p] = chosen.exact
            next_valid[p] = slot_valid[slot]
            choices[p] = chosen.index
            parents[p] = chosen.parent
            child_v[p] = chosen.v

    # Check the whole valid set against the proved bound
    survivors = [next_exact[p] for p in range(paths) if next_valid[p]]
    spread = max(survivors) - min(survivors)
    if spread > SURVIVOR_SPREAD:
        raise SpreadError(f"step {i}: valid metrics spread over {spread}, more than {SURVIVOR_SPREAD}")

    return next_metric, next_exact, next_valid, choices, parents, child_v


def result_search(metric, exact, valid, checker):
    best = None
    for p in range(len(valid)):
        if not valid[p]:
            continue
        current = Candidate(p, p, True, metric[p], exact[p], 0)
        if best is None or checker.order(current, best, SURVIVOR_SPREAD)[0]:
            best = current
    return best.index


def traceback(path, decisions, surv):
    u = [0] * N
    for i in range(N - 1, -1, -1):
        n = path // surv
        u[i] = n >> 3
        c = (decisions[i] >> (surv * path)) & ((1 << surv) - 1)
        b, t = divmod(c, surv)
        path = surv * (2 * (n % 8) + b) + t
    return u


def decode(llrs, mask, surv=2, guard=True):
    if surv not in (1, 2):
        raise ValueError("SURV is 1 or 2")
    mask = np.asarray(mask, dtype=bool)
    paths = STATES * surv
    channel = ingress(llrs)
    tree = sc.PathTree(channel, paths)
    checker = Checker()

    # Start from path 0 alone
    metric = [0] * paths
    exact = [0] * paths
    valid = [p == 0 for p in range(paths)]
    history = np.zeros((paths, N), dtype=np.uint8)
    decisions = []
    parent_log = []

    for i in range(N):
        bit_llrs = tree.bit_llrs(i).tolist()
        metric, exact, valid, choices, parents, child_v = trellis_step(
            i, not mask[i], bit_llrs, metric, exact, valid, surv, guard, checker
        )

        # Record the choices as a decision word
        decisions.append(sum(c << (surv * p) for p, c in enumerate(choices)))
        parent_log.append(np.array(parents))

        # Move every path to its parent's state, then add the bit
        tree.select(parents)
        tree.decide(i, child_v)
        history = history[parents]
        history[:, i] = [p // surv >> 3 for p in range(paths)]

    path = result_search(metric, exact, valid, checker)
    u = traceback(path, decisions, surv)
    if u != history[path].tolist():
        raise AssertionError("traceback disagrees with the path's own bits")

    return Result(
        bits=[u[i] for i in range(N) if mask[i]],
        u=u,
        path=path,
        metric=metric[path],
        decisions=decisions,
        parents=parent_log,
        largest_spread=checker.largest_spread,
        guard_drops=checker.guard_drops,
    )


def output_words(bits):
    words = [0] * max(1, -(-len(bits) // 32))
    for n, bit in enumerate(bits):
        words[n // 32] |= int(bit) << (n % 32)
    return words
