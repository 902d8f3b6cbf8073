"""MLSE detector reference model

The expected output covers every window whose 256 samples all lie inside the
input: window w needs input beats S/8 * w to S/8 * w + 31, and its S/8 result
words are output beats S/8 * w to S/8 * w + S/8 - 1. Later windows never run
in the block, so their payload is not part of the expected output, and error
blocks count only when all their 65,536 errors are in that output.
"""

import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

WINDOW_STEPS = 256
LANES = 8
BLOCK_STEPS = 65536
APPLY_DELAY = 16
ALLOWED_DEPTHS = (24, 32, 40)

LEVELS = np.array([-48, -16, 16, 48], dtype=np.int64)
UNITS = np.array([-3, -1, 1, 3], dtype=np.int64)
GRAY = np.array([0b00, 0b01, 0b11, 0b10], dtype=np.int64)

ALPHA_BITS = 6
COEF_BITS = 10
ERROR_BITS = 6
METRIC_MASK = 1023
METRIC_HALF = 512
BRANCH_MAX = 255
ERROR_MIN = -32
ERROR_MAX = 31
REFLECTION_ONE = 1 << 16
REFLECTION_LIMIT = 65280

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mlse_pkg.sv"


def package_depth(path=None):
    """Return SURVIVOR_DEPTH as the RTL package sets it."""
    if path is None:
        path = PACKAGE
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+SURVIVOR_DEPTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"SURVIVOR_DEPTH not found in {path}")
    depth = int(match.group(1))
    if depth not in ALLOWED_DEPTHS:
        raise ValueError(f"SURVIVOR_DEPTH {depth} is not one of {ALLOWED_DEPTHS}")
    return depth


def to_code(value, bits):
    return int(value) & ((1 << bits) - 1)


def from_code(code, bits):
    code = int(code) & ((1 << bits) - 1)
    return code - (1 << bits) if code >> (bits - 1) else code


@dataclass(frozen=True)
class Setting:
    """One committed set: alpha code, signed p1 and p2 codes, learn mode."""

    alpha: int = 0
    p1: int = 0
    p2: int = 0
    learn: bool = False

    def __post_init__(self):
        if not 0 <= self.alpha < (1 << ALPHA_BITS):
            raise ValueError(f"alpha code {self.alpha} out of range")
        for value in (self.p1, self.p2):
            if not -(1 << (COEF_BITS - 1)) <= value < (1 << (COEF_BITS - 1)):
                raise ValueError(f"coefficient code {value} out of range")


@dataclass
class Block:
    index: int
    r0: int
    r1: int
    r2: int
    singular: bool
    p1: int
    p2: int
    last_window: int
    applied_window: int


@dataclass
class Result:
    depth: int
    decisions: np.ndarray
    errors: np.ndarray
    alpha: np.ndarray
    p1: np.ndarray
    p2: np.ndarray
    blocks: list = field(default_factory=list)

    @property
    def windows(self):
        return self.decisions.shape[0]

    @property
    def stride(self):
        return WINDOW_STEPS - self.depth

    def beats(self):
        return output_beats(self.decisions, self.errors)

    def status(self):
        """STATUS[1:0], LEARNED_P1, LEARNED_P2 and BLOCK_COUNT after the stream."""
        singular = any(block.singular for block in self.blocks)
        learned = (0, 0)
        for block in self.blocks:
            if not block.singular:
                learned = (block.p1, block.p2)
        return [
            int(singular) << 1,
            to_code(learned[0], COEF_BITS),
            to_code(learned[1], COEF_BITS),
            len(self.blocks) & 0xFFFF,
        ]


# Stream and beats

def unpack_beats(beats):
    beats = np.asarray(beats, dtype=np.uint64)
    shifts = np.arange(LANES, dtype=np.uint64) * np.uint64(8)
    lanes = (beats[:, None] >> shifts[None, :]) & np.uint64(0xFF)
    lanes = lanes.astype(np.int64)
    lanes = np.where(lanes >= 128, lanes - 256, lanes)
    return lanes.reshape(-1)


def pack_beats(samples):
    samples = np.asarray(samples, dtype=np.int64)
    if samples.size % LANES:
        raise ValueError("the stream must fill whole beats")
    if samples.min(initial=0) < -128 or samples.max(initial=0) > 127:
        raise ValueError("samples must be signed 8-bit")
    codes = (samples & 0xFF).astype(np.uint64).reshape(-1, LANES)
    shifts = np.arange(LANES, dtype=np.uint64) * np.uint64(8)
    return np.bitwise_or.reduce(codes << shifts[None, :], axis=1)


def output_beats(decisions, errors):
    symbols = GRAY[decisions.reshape(-1, LANES)]
    error_codes = errors.reshape(-1, LANES) & ((1 << ERROR_BITS) - 1)
    beats = np.zeros(symbols.shape[0], dtype=np.uint64)
    for lane in range(LANES):
        beats |= symbols[:, lane].astype(np.uint64) << np.uint64(48 + 2 * lane)
        beats |= error_codes[:, lane].astype(np.uint64) << np.uint64(ERROR_BITS * lane)
    return beats


def window_count(samples, depth):
    stride = WINDOW_STEPS - depth
    if samples < WINDOW_STEPS:
        return 0
    return (samples - WINDOW_STEPS) // stride + 1


def last_window(block, depth):
    """Window whose payload holds the last step of the block, we(b)."""
    return (BLOCK_STEPS * (block + 1) - 1) // (WINDOW_STEPS - depth)


def window_inputs(samples, depth, first, stop):
    stride = WINDOW_STEPS - depth
    samples = np.asarray(samples, dtype=np.int64)
    starts = np.arange(first, stop) * stride
    raw = samples[starts[:, None] + np.arange(WINDOW_STEPS)[None, :]]
    seeds = np.where(starts > 0, samples[np.maximum(starts - 1, 0)], 0)
    return raw, seeds


# Schedule of committed sets

def expand_schedule(switches, windows):
    """Per-window alpha, p1, p2 and learn from (first window, Setting) pairs."""
    switches = sorted(switches, key=lambda item: item[0])
    if not switches or switches[0][0] != 0:
        raise ValueError("the schedule must give the set of window 0")
    alpha = np.zeros(windows, dtype=np.int64)
    p1 = np.zeros(windows, dtype=np.int64)
    p2 = np.zeros(windows, dtype=np.int64)
    learn = np.zeros(windows, dtype=bool)
    for first, setting in switches:
        alpha[first:] = setting.alpha
        p1[first:] = setting.p1
        p2[first:] = setting.p2
        learn[first:] = setting.learn
    return alpha, p1, p2, learn


# Window arithmetic

def post_filter(raw, seeds, alpha):
    previous = np.concatenate([seeds[:, None], raw[:, :-1]], axis=1)
    return raw + ((alpha[:, None] * previous + 32) >> 6)


def start_metrics(seeds):
    distance = seeds[:, None] - LEVELS[None, :]
    return np.minimum(BRANCH_MAX, (distance * distance) >> 2)


def nearest_level(seeds):
    """Index of the level nearest each seed, lowest index among equally near ones."""
    return np.argmin(np.abs(seeds[:, None] - LEVELS[None, :]), axis=-1)


def modulo_argmin(metrics):
    """Index of the smallest metric along the last axis, modulo 1024, lowest index on ties."""
    difference = (metrics - metrics[..., :1]) & METRIC_MASK
    signed = np.where(difference >= METRIC_HALF, difference - (METRIC_MASK + 1), difference)
    return np.argmin(signed, axis=-1)


def run_windows(z, seeds, alpha, p1, p2, depth, equal_start=False, start_flip=None, half_down=False,
                next_seeds=None):
    """Payload decisions (symbol index) and errors, and the last path metrics.

    equal_start, start_flip, half_down and next_seeds are test hooks and stay
    off in the block's own arithmetic. equal_start starts every state from 0.
    start_flip = (state, bit) inverts one bit of the 8-bit starting metric of
    one state in every window, as a fault in a tile would. half_down rounds a
    residual that lies exactly on a half down instead of up. next_seeds gives
    each window the seed of the window after it on its tile, and the best
    state after step 255 is then taken from that window's starting metrics,
    as a tile that loads them one step early would.
    """
    count = z.shape[0]
    stride = WINDOW_STEPS - depth
    rows = np.arange(count)

    # Start the trellis from the seed
    if equal_start:
        metrics = np.zeros((count, 4), dtype=np.int64)
    else:
        metrics = start_metrics(seeds)
    if start_flip is not None:
        state, bit = start_flip
        if not (0 <= state < 4 and 0 <= bit < 8):
            raise ValueError(f"start_flip {start_flip} is not a state and a bit of the metric")
        metrics = metrics.copy()
        metrics[:, state] ^= 1 << bit
    first_previous = nearest_level(seeds)
    half = 511 if half_down else 512

    survivors = np.zeros((count, 4, depth), dtype=np.int64)
    decisions_1 = np.zeros((count, 4), dtype=np.int64)
    decisions_2 = np.zeros((count, 4), dtype=np.int64)
    decided = np.zeros((count, stride), dtype=np.int64)

    a = alpha[:, None]
    level_4 = 4 * LEVELS[None, :]
    branch_level = 1024 * LEVELS[None, :, None]
    branch_isi = 256 * alpha[:, None, None] * UNITS[None, None, :]

    for k in range(WINDOW_STEPS):
        # Predict the noise along each survivor
        if k == 0:
            prediction = np.zeros((count, 4), dtype=np.int64)
        else:
            second = decisions_1
            noise_1 = 4 * z[:, k - 1:k] - level_4 - a * UNITS[second]
            prediction = p1[:, None] * noise_1
            if k >= 2:
                third = np.take_along_axis(decisions_2, second, axis=1)
                noise_2 = 4 * z[:, k - 2:k - 1] - 4 * LEVELS[second] - a * UNITS[third]
                prediction = prediction + p2[:, None] * noise_2

        # Compute branch metrics, axes (window, state, predecessor)
        residual_q = 1024 * z[:, k, None, None] - branch_level - branch_isi - prediction[:, None, :]
        residual = (residual_q + half) >> 10
        branch = np.minimum(BRANCH_MAX, (residual * residual) >> 2)

        # Add, compare, select
        candidates = (metrics[:, None, :] + branch) & METRIC_MASK
        choice = modulo_argmin(candidates)
        metrics = np.take_along_axis(candidates, choice[:, :, None], axis=2)[:, :, 0]

        # Exchange survivors
        moved = survivors[rows[:, None], choice, :depth - 1]
        survivors = np.concatenate([choice[:, :, None], moved], axis=2)
        decisions_2 = decisions_1
        decisions_1 = choice

        # Read the decision of step k - D
        if k >= depth:
            if next_seeds is not None and k == WINDOW_STEPS - 1:
                best = modulo_argmin(start_metrics(np.asarray(next_seeds, dtype=np.int64)))
            else:
                best = modulo_argmin(metrics)
            decided[:, k - depth] = survivors[rows, best, depth - 1]

    # Compute output errors from the decided symbols
    previous = np.concatenate([first_previous[:, None], decided[:, :-1]], axis=1)
    noise = 4 * z[:, :stride] - 4 * LEVELS[decided] - a * UNITS[previous]
    errors = np.clip((noise + 2) >> 2, ERROR_MIN, ERROR_MAX)
    return decided, errors, metrics


# Coefficient unit

def correlations(errors):
    e = np.asarray(errors, dtype=np.int64)
    r0 = int(np.dot(e, e))
    r1 = int(np.dot(e[1:], e[:-1]))
    r2 = int(np.dot(e[2:], e[:-2]))
    return r0, r1, r2


def sign(value):
    return -1 if value < 0 else 1


def clamp(value, limit):
    return max(-limit, min(limit, value))


def levinson(r0, r1, r2):
    """Order-2 predictor codes (p1, p2), or None when the block is singular."""
    if r0 == 0 or abs(r1) >= r0:
        return None
    k1 = sign(r1) * ((abs(r1) * REFLECTION_ONE) // r0)
    k1 = clamp(k1, REFLECTION_LIMIT)
    q = (k1 * r1) >> 16
    e1 = r0 - q
    m2 = r2 - q
    if abs(m2) >= e1:
        k2 = sign(m2) * REFLECTION_LIMIT
    else:
        k2 = sign(m2) * ((abs(m2) * REFLECTION_ONE) // e1)
    k2 = clamp(k2, REFLECTION_LIMIT)
    p1 = (k1 * (REFLECTION_ONE - k2) + (1 << 23)) >> 24
    p2 = (k2 + 128) >> 8
    return p1, p2


# Whole block

def run(samples, switches, depth=None, equal_start=False, start_flip=None, half_down=False):
    """Run the stream of raw samples through the block.

    switches lists (first window, Setting) pairs of the committed sets. In
    learn mode a window uses the learned set applied at its index, which is
    the set of block b from window we(b) + 16 on. equal_start, start_flip and
    half_down are the test hooks of run_windows.
    """
    if depth is None:
        depth = package_depth()
    if depth not in ALLOWED_DEPTHS:
        raise ValueError(f"depth {depth} is not one of {ALLOWED_DEPTHS}")
    stride = WINDOW_STEPS - depth
    samples = np.asarray(samples, dtype=np.int64)
    windows = window_count(samples.size, depth)
    alpha, committed_p1, committed_p2, learn = expand_schedule(switches, windows)

    decisions = np.zeros((windows, stride), dtype=np.int64)
    errors = np.zeros((windows, stride), dtype=np.int64)
    p1 = np.zeros(windows, dtype=np.int64)
    p2 = np.zeros(windows, dtype=np.int64)
    blocks = []
    learned = (0, 0)
    complete = windows * stride // BLOCK_STEPS

    def run_chunk(first, stop):
        if first >= stop:
            return
        chunk = slice(first, stop)
        p1[chunk] = np.where(learn[chunk], learned[0], committed_p1[chunk])
        p2[chunk] = np.where(learn[chunk], learned[1], committed_p2[chunk])
        raw, seeds = window_inputs(samples, depth, first, stop)
        z = post_filter(raw, seeds, alpha[chunk])
        decisions[chunk], errors[chunk], _ = run_windows(
            z, seeds, alpha[chunk], p1[chunk], p2[chunk], depth, equal_start, start_flip, half_down)

    # Run up to each application window, then solve the block that ended
    first = 0
    for index in range(complete):
        last = last_window(index, depth)
        stop = min(windows, last + APPLY_DELAY)
        run_chunk(first, stop)
        first = max(first, stop)
        stream = errors.reshape(-1)[index * BLOCK_STEPS:(index + 1) * BLOCK_STEPS]
        r0, r1, r2 = correlations(stream)
        solved = levinson(r0, r1, r2)
        if solved is not None:
            learned = solved
        blocks.append(Block(index, r0, r1, r2, solved is None, learned[0], learned[1],
                            last, last + APPLY_DELAY))
    run_chunk(first, windows)

    return Result(depth, decisions, errors, alpha, p1, p2, blocks)
