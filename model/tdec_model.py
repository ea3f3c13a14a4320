# ============================================================
# tdec_model.py  Bit-exact reference model of the engine
# ============================================================

from dataclasses import dataclass

import numpy as np

import lte

WINDOW        = 32
WRITE_LAG     = 20
STATES        = 8
METRIC_FLOOR  = -128
EXTRINSIC_MAX = 127

# ------------------------------------------------------------
# Number formats
# ------------------------------------------------------------


def wrap10(value):
    return ((value + 512) & 1023) - 512


def sat8(value):
    return np.clip(value, -EXTRINSIC_MAX, EXTRINSIC_MAX)


def scale(extrinsic):
    return (3 * extrinsic + 2) // 4


def modulo_max(first, second):
    """Keep the first operand unless wrap10(first - second) is negative."""
    return np.where(wrap10(first - second) < 0, second, first)


# ------------------------------------------------------------
# Trellis tables
# ------------------------------------------------------------

# Branch metrics are looked up by code 2u + p in the table (A + P, A, P, 0).
TRANSITIONS = [(state, bit) + lte.rsc_step(state, bit)
               for bit in (0, 1) for state in range(STATES)]

TRANSITION_FROM = np.array([entry[0] for entry in TRANSITIONS])
TRANSITION_CODE = np.array([2 * entry[1] + entry[3] for entry in TRANSITIONS])
TRANSITION_TO   = np.array([entry[2] for entry in TRANSITIONS])


def _predecessor_tables():
    states = np.zeros((2, STATES), dtype=np.int64)
    codes = np.zeros((2, STATES), dtype=np.int64)
    found = [[] for _ in range(STATES)]
    for state, bit, successor, parity in sorted(TRANSITIONS):
        found[successor].append((state, 2 * bit + parity))
    for successor, entries in enumerate(found):
        for order, (state, code) in enumerate(entries):
            states[order, successor] = state
            codes[order, successor] = code
    return states, codes


PREDECESSOR_STATE, PREDECESSOR_CODE = _predecessor_tables()
SUCCESSOR_STATE = TRANSITION_TO.reshape(2, STATES)
SUCCESSOR_CODE  = TRANSITION_CODE.reshape(2, STATES)

ALPHA_START = np.array([0] + [METRIC_FLOOR] * (STATES - 1), dtype=np.int64)


def branch_table(a_priori, parity):
    return np.array([a_priori + parity, a_priori, parity, 0], dtype=np.int64)


# ------------------------------------------------------------
# Recursions
# ------------------------------------------------------------


def forward_step(alpha, branches):
    candidates = alpha[PREDECESSOR_STATE] + branches[PREDECESSOR_CODE]
    return wrap10(modulo_max(candidates[0], candidates[1]))


def backward_step(beta, branches):
    candidates = beta[SUCCESSOR_STATE] + branches[SUCCESSOR_CODE]
    return wrap10(modulo_max(candidates[0], candidates[1]))


def termination_metrics(tail_pairs):
    """Return beta_K from the three (systematic, parity) pairs of steps K to K + 2."""
    beta = ALPHA_START.copy()
    for systematic, parity in reversed(tail_pairs):
        following = beta.copy()
        for state in range(STATES):
            bit = lte.termination_input(state)
            successor, parity_bit = lte.rsc_step(state, bit)
            branch = (systematic if bit == 0 else 0) + (parity if parity_bit == 0 else 0)
            beta[state] = wrap10(following[successor] + branch)
    return beta


def strongest_state(metrics):
    """Pairwise tree over states 0 to 7, the lower state winning unless it compares lower."""
    survivors = list(range(STATES))
    while len(survivors) > 1:
        pairs = zip(survivors[0::2], survivors[1::2])
        survivors = [high if wrap10(metrics[low] - metrics[high]) < 0 else low
                     for low, high in pairs]
    return survivors[0]


def seed_from(beta):
    relative = wrap10(beta - beta[strongest_state(beta)])
    return np.clip(relative, METRIC_FLOOR, 0)


def a_posteriori(alphas, branches, betas):
    """Lapp for rows of alpha_k, branch tables of step k and beta_(k+1)."""
    forward = wrap10(alphas - alphas[:, :1])
    backward = wrap10(betas - betas[:, :1])
    paths = (forward[:, TRANSITION_FROM] + branches[:, TRANSITION_CODE]
             + backward[:, TRANSITION_TO])
    return paths[:, :STATES].max(axis=1) - paths[:, STATES:].max(axis=1)


# ------------------------------------------------------------
# Metric spread
# ------------------------------------------------------------


def vector_spread(rows):
    """Shortest arc on the modulo-1,024 circle that holds every metric of a row."""
    residues = np.sort(rows & 1023, axis=1)
    gaps = np.diff(residues, axis=1)
    closing = residues[:, 0] + 1024 - residues[:, -1]
    return 1024 - np.maximum(gaps.max(axis=1), closing)


def compare_spread(metrics, branches, states, codes):
    """Distance between the two candidates of every ACS, exact while vector spreads stay below 512."""
    metric_difference = wrap10(metrics[:, states[0]] - metrics[:, states[1]])
    branch_difference = branches[:, codes[0]] - branches[:, codes[1]]
    return np.abs(metric_difference + branch_difference).max(axis=1)


def metric_spreads(alphas, betas, branches):
    return np.concatenate([
        vector_spread(alphas),
        vector_spread(betas[:-1]),
        compare_spread(alphas, branches, PREDECESSOR_STATE, PREDECESSOR_CODE),
        compare_spread(betas[1:], branches, SUCCESSOR_STATE, SUCCESSOR_CODE)])


# ------------------------------------------------------------
# SISO
# ------------------------------------------------------------


class Siso:
    def __init__(self, size, parity, tail_pairs):
        self.size = size
        self.parity = parity
        self.windows = -(-size // WINDOW)
        self.termination = termination_metrics(tail_pairs)
        self.seeds = None
        self.alphas = np.zeros((size, STATES), dtype=np.int64)
        self.a_priori = np.zeros(size, dtype=np.int64)
        self.spread_events = 0
        self.spread_max = 0

    def start_iteration(self):
        self.alpha = ALPHA_START.copy()
        self.next_seeds = np.zeros((self.windows, STATES), dtype=np.int64)

    def finish_iteration(self):
        self.seeds = self.next_seeds

    def forward(self, index, a_priori):
        self.alphas[index] = self.alpha
        self.a_priori[index] = a_priori
        self.alpha = forward_step(self.alpha, branch_table(a_priori, self.parity[index]))

    def window_start(self, window):
        if window == self.windows - 1:
            return self.termination
        if self.seeds is None:
            return np.zeros(STATES, dtype=np.int64)
        return self.seeds[window]

    def backward(self, window):
        """Run the backward pass of one window and return its Lapp in natural order."""
        first = window * WINDOW
        length = min(WINDOW, self.size - first)
        indices = np.arange(first, first + length)
        branches = np.stack([branch_table(self.a_priori[index], self.parity[index])
                             for index in indices])

        betas = np.zeros((length + 1, STATES), dtype=np.int64)
        betas[length] = self.window_start(window)
        for offset in reversed(range(length)):
            betas[offset] = backward_step(betas[offset + 1], branches[offset])

        if window > 0:
            self.next_seeds[window - 1] = seed_from(betas[0])

        alphas = self.alphas[indices]
        spreads = metric_spreads(alphas, betas, branches)
        self.spread_events += int(np.count_nonzero(spreads >= 512))
        self.spread_max = max(self.spread_max, int(spreads.max()))

        return a_posteriori(alphas, branches, betas[1:])


# ------------------------------------------------------------
# Engine
# ------------------------------------------------------------


@dataclass
class DecodeResult:
    bits: np.ndarray
    spread_events: int
    spread_max: int
    same_step: dict


# Issue steps of the extrinsic store requests. A read returns the store as it stands when
# the read is issued, however many steps later its data is used.
def siso2_read_step(index):
    return index


def siso1_read_step(word):
    return 4 * word


def write_step(window, offset, length):
    return WINDOW * (window + 1) + (length - 1 - offset) + WRITE_LAG


# Requests of one step act in this order. The swapped order is kept for the self-test,
# which shows that the order changes decoded results.
STEP_ORDER    = ("siso1_write", "siso1_read", "siso2_read", "siso2_write")
SWAPPED_ORDER = ("siso2_write", "siso1_read", "siso2_read", "siso1_write")


class Engine:
    """One codeblock in an engine, channel given as a (3, K + 4) array of d0, d1, d2."""

    def __init__(self, size, f1, f2, channel, order=STEP_ORDER):
        self.size = size
        self.order = order
        self.permutation = lte.qpp_permutation(size, f1, f2)
        self.systematic = np.asarray(channel[0, :size], dtype=np.int64)

        # Tail pairs in the order of the engine's tail table
        tail = np.asarray(channel[:, size:size + 4], dtype=np.int64).T.reshape(-1)
        pairs = [(int(tail[2 * n]), int(tail[2 * n + 1])) for n in range(6)]
        self.siso1 = Siso(size, np.asarray(channel[1, :size], dtype=np.int64), pairs[:3])
        self.siso2 = Siso(size, np.asarray(channel[2, :size], dtype=np.int64), pairs[3:])

        self.windows = -(-size // WINDOW)
        self.last_length = size - WINDOW * (self.windows - 1)
        self.steps = WINDOW * self.windows + self.last_length + WRITE_LAG

        self.w1 = self.systematic.copy()
        self.e2 = np.zeros(size, dtype=np.int64)
        self.lapp1 = np.zeros(size, dtype=np.int64)

        # Same-step coincidences: a SISO2 read of a word that SISO1 writes in the same step,
        # and a SISO1 read of a word with an E2 field that SISO2 writes in the same step.
        # Only those whose write changes the field can change a result.
        self.same_step = {"w1": 0, "w1_changed": 0, "e2": 0, "e2_changed": 0}

    def decode(self, iterations):
        for _ in range(iterations):
            self.iterate()
        spread_events = self.siso1.spread_events + self.siso2.spread_events
        spread_max = max(self.siso1.spread_max, self.siso2.spread_max)
        return DecodeResult((self.lapp1 < 0).astype(np.int64), spread_events, spread_max,
                            dict(self.same_step))

    def iterate(self):
        self.siso1.start_iteration()
        self.siso2.start_iteration()
        self.write1 = [None] * self.steps
        self.write2 = [None] * self.steps

        for step in range(self.steps):
            reading = step < self.size
            if reading:
                self.count_same_step(step)

            for request in self.order:
                if request == "siso1_write" and self.write1[step] is not None:
                    word, values = self.write1[step]
                    self.w1[4 * word:4 * word + 4] = values
                elif request == "siso1_read" and reading and step == siso1_read_step(step // 4):
                    e2_word = self.e2[step:step + 4].copy()
                elif request == "siso2_read" and reading and step == siso2_read_step(step):
                    w1_read = self.w1[self.permutation[step]]
                elif request == "siso2_write" and self.write2[step] is not None:
                    index, value = self.write2[step]
                    self.e2[index] = value

            # Forward step and window end
            if step < self.size:
                self.siso1.forward(step, self.systematic[step] + e2_word[step % 4])
                self.siso2.forward(step, w1_read)
                if step % WINDOW == WINDOW - 1 or step == self.size - 1:
                    self.schedule_writes(step // WINDOW)

        self.siso1.finish_iteration()
        self.siso2.finish_iteration()

    def count_same_step(self, step):
        write1 = self.write1[step]
        if write1 is not None and self.permutation[step] // 4 == write1[0]:
            self.same_step["w1"] += 1
            if self.w1[self.permutation[step]] != write1[1][self.permutation[step] % 4]:
                self.same_step["w1_changed"] += 1
        write2 = self.write2[step]
        if write2 is not None and step == siso1_read_step(step // 4) and write2[0] // 4 == step // 4:
            self.same_step["e2"] += 1
            if self.e2[write2[0]] != write2[1]:
                self.same_step["e2_changed"] += 1

    def schedule_writes(self, window):
        first = window * WINDOW
        length = min(WINDOW, self.size - first)
        indices = np.arange(first, first + length)

        lapp1 = self.siso1.backward(window)
        lapp2 = self.siso2.backward(window)
        self.lapp1[indices] = lapp1

        extrinsic1 = lapp1 - self.siso1.a_priori[indices]
        extrinsic2 = lapp2 - self.siso2.a_priori[indices]
        w1_values = sat8(self.systematic[indices] + scale(extrinsic1))
        e2_values = sat8(scale(extrinsic2))

        for offset in range(length):
            step = write_step(window, offset, length)
            self.write2[step] = (int(self.permutation[first + offset]), int(e2_values[offset]))
            if offset % 4 == 0:
                self.write1[step] = ((first + offset) // 4, w1_values[offset:offset + 4])


def decode(size, f1, f2, channel, iterations, order=STEP_ORDER):
    return Engine(size, f1, f2, channel, order).decode(iterations)
