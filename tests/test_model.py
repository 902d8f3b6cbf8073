# MLSE reference model tests

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases
import gen_tile_cases
import mlse_model as model

CASES = Path(__file__).resolve().parent / "cases"
LEVELS = [-48, -16, 16, 48]
UNITS = [-3, -1, 1, 3]


def noisy_stream(seed, beats, sigma, colour=0.0):
    rng = np.random.default_rng(seed)
    count = beats * model.LANES
    symbols = rng.integers(0, 4, count)
    white = rng.standard_normal(count + 1)
    noise = sigma * (white[1:] - colour * white[:-1])
    samples = np.clip(np.rint(model.LEVELS[symbols] + noise), -128, 127).astype(np.int64)
    return symbols, samples


def clean_stream(seed, beats):
    rng = np.random.default_rng(seed)
    symbols = rng.integers(0, 4, beats * model.LANES)
    return symbols, model.LEVELS[symbols].copy()


def sent_symbols(symbols, result):
    return symbols[:result.decisions.size].reshape(result.decisions.shape)


def fixed(alpha, p1=0, p2=0):
    return [(0, model.Setting(alpha, p1, p2, False))]


def reference_window(z, seed, alpha, p1, p2, depth):
    """Scalar trellis with whole paths, unbounded metrics and traceback."""
    metric = [min(255, (seed - level) ** 2 >> 2) for level in LEVELS]
    start = metric.index(min(metric))
    paths = [[state] for state in range(4)]
    noises = [[] for _ in range(4)]
    decided = []
    for k in range(256):
        new_metric, new_paths, new_noises = [], [], []
        for state in range(4):
            best = None
            for previous in range(4):
                history = noises[previous]
                noise_1 = history[-1] if k >= 1 else 0
                noise_2 = history[-2] if k >= 2 else 0
                prediction = p1 * noise_1 + p2 * noise_2
                residual_q = (1024 * z[k] - 1024 * LEVELS[state]
                              - 256 * alpha * UNITS[previous] - prediction)
                residual = (residual_q + 512) >> 10
                candidate = metric[previous] + min(255, residual * residual >> 2)
                if best is None or candidate < best[0]:
                    best = (candidate, previous)
            candidate, previous = best
            new_metric.append(candidate)
            new_paths.append(paths[previous] + [state])
            noise = 4 * z[k] - 4 * LEVELS[state] - alpha * UNITS[previous]
            new_noises.append(noises[previous] + [noise])
        metric, paths, noises = new_metric, new_paths, new_noises
        if k >= depth:
            best_state = metric.index(min(metric))
            decided.append(paths[best_state][k - depth + 1])

    errors = []
    for step, symbol in enumerate(decided):
        previous = decided[step - 1] if step else start
        noise = 4 * z[step] - 4 * LEVELS[symbol] - alpha * UNITS[previous]
        errors.append(max(-32, min(31, (noise + 2) >> 2)))
    return decided, errors, metric


# Noise-free input

@pytest.mark.parametrize("depth", model.ALLOWED_DEPTHS)
@pytest.mark.parametrize("alpha, p1, p2", [(0, 0, 0), (32, 77, -26), (60, -100, 90)])
def test_noise_free_gives_sent_symbols(depth, alpha, p1, p2):
    symbols, samples = clean_stream(7, 2400)
    result = model.run(samples, fixed(alpha, p1, p2), depth)
    sent = sent_symbols(symbols, result)
    print(f"D {depth} A {alpha}: {result.windows} windows, "
          f"{np.count_nonzero(result.decisions != sent)} wrong symbols, "
          f"{np.count_nonzero(result.errors)} non-zero errors")

    assert result.windows > 60
    assert np.array_equal(result.decisions, sent)
    assert np.array_equal(result.decisions[:, 0], sent[:, 0])

    # The seed of window 0 is 0, which is no level, so step 0 of the stream
    # carries the post-filter term of a(-1) = -16 and nothing else does.
    errors = result.errors.reshape(-1)
    assert errors[0] == (alpha + 2) >> 2
    assert np.all(errors[1:] == 0)
    assert np.all(result.errors[1:, 0] == 0)


def test_noise_free_block_is_singular():
    _, samples = clean_stream(8, 9500)
    result = model.run(samples, [(0, model.Setting(0, 77, -26, True))])
    print(f"blocks {[(b.r0, b.r1, b.r2, b.singular) for b in result.blocks]}, "
          f"status {result.status()}")
    assert len(result.blocks) == 1
    assert result.blocks[0].singular
    assert result.status() == [2, 0, 0, 1]
    assert np.all(result.p1 == 0) and np.all(result.p2 == 0)


# Windows against a scalar trellis

def test_windows_match_scalar_trellis():
    symbols, samples = noisy_stream(9, 640, 11.0, 0.6)
    depth = 32
    alpha, p1, p2 = 38, 77, -26
    result = model.run(samples, fixed(alpha, p1, p2), depth)
    raw, seeds = model.window_inputs(samples, depth, 0, result.windows)
    z = model.post_filter(raw, seeds, np.full(result.windows, alpha))
    count = np.full(result.windows, 1)
    _, _, metrics = model.run_windows(z, seeds, alpha * count, p1 * count, p2 * count, depth)
    mismatched = 0
    for window in range(result.windows):
        decided, errors, metric = reference_window([int(v) for v in z[window]],
                                                   int(seeds[window]), alpha, p1, p2, depth)
        if (decided != result.decisions[window].tolist()
                or errors != result.errors[window].tolist()
                or [value % 1024 for value in metric] != metrics[window].tolist()):
            mismatched += 1
    wrong = np.count_nonzero(result.decisions != sent_symbols(symbols, result))
    saturated = np.count_nonzero((result.errors == -32) | (result.errors == 31))
    print(f"{result.windows} windows, {mismatched} differ from the scalar trellis, "
          f"{wrong} wrong symbols, {saturated} saturated errors")
    assert result.windows == 22
    assert wrong > 0 and saturated > 0
    assert mismatched == 0


def test_post_filter_hand_values():
    raw = np.array([[-48, 16, 127, -128, 32, 0, -32, 5]])
    seeds = np.array([-128])
    z = model.post_filter(raw, seeds, np.array([63]))
    # Check the extremes and both rounding ties (63 * 32 + 32 and 63 * -32 + 32)
    assert z.tolist() == [[-174, -31, 143, -3, -94, 32, -32, -26]]


@pytest.mark.parametrize("depth", model.ALLOWED_DEPTHS)
def test_window_geometry(depth):
    stride = 256 - depth
    samples = np.arange(3 * stride + 256) % 251 - 125
    raw, seeds = model.window_inputs(samples, depth, 0, 4)
    assert model.window_count(samples.size, depth) == 4
    assert model.window_count(samples.size - 1, depth) == 3
    for window in range(4):
        assert raw[window].tolist() == samples[stride * window:stride * window + 256].tolist()
    assert seeds.tolist() == [0] + [samples[stride * window - 1] for window in (1, 2, 3)]
    assert model.last_window(0, depth) == {24: 282, 32: 292, 40: 303}[depth]
    if depth == 32:
        # Block 6 ends on step 458751, the last payload step of window 2047
        assert model.last_window(6, depth) == 2047


# Cold start of a window (DR-1)

def first_and_rest(equal_start):
    symbols, samples = noisy_stream(5, 28 * 3000 + 4, 6.0)
    result = model.run(samples, fixed(32), 32, equal_start=equal_start)
    wrong = result.decisions != sent_symbols(symbols, result)
    return wrong[:, 0].mean(), wrong[:, 1:].mean(), result.windows


def test_first_payload_symbol_not_worse():
    first, rest, windows = first_and_rest(False)
    print(f"seeded start: first symbol {first:.4f}, other symbols {rest:.4f}, {windows} windows")
    assert rest > 0.005
    assert first < 2 * rest


def test_equal_start_shows_cold_start():
    first, rest, windows = first_and_rest(True)
    print(f"equal start: first symbol {first:.4f}, other symbols {rest:.4f}, {windows} windows")
    assert first > 4 * rest


# Starting metrics (window_start case)

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


def start_case():
    config = read_hex(CASES / "window_start.cfg.hex")
    setting = model.Setting(config[0], model.from_code(config[1], 10), model.from_code(config[2], 10),
                            bool(config[3]))
    samples = model.unpack_beats(read_hex(CASES / "window_start.in.hex"))
    expected = read_hex(CASES / "window_start.out.hex")
    assert len(samples) == 8 * config[4] and len(expected) == config[5]
    return setting, samples, expected


def test_start_flip_hook():
    # Seed every window at -16, so that every survivor of clean data starts in state 1 with metric 0.
    _, samples = clean_stream(17, 200)
    raw, _ = model.window_inputs(samples, 32, 0, 4)
    seeds = np.full(4, -16)
    count = np.full(4, 1)
    z = model.post_filter(raw, seeds, 40 * count)
    plain = model.run_windows(z, seeds, 40 * count, 20 * count, -10 * count, 32)
    flipped = model.run_windows(z, seeds, 40 * count, 20 * count, -10 * count, 32, start_flip=(1, 7))
    assert np.array_equal(plain[0], flipped[0])
    assert np.array_equal(flipped[2], (plain[2] + 128) % 1024)
    with pytest.raises(ValueError):
        model.run_windows(z, seeds, 40 * count, 0 * count, 0 * count, 32, start_flip=(0, 8))
    with pytest.raises(ValueError):
        model.run_windows(z, seeds, 40 * count, 0 * count, 0 * count, 32, start_flip=(4, 0))


def test_window_start_shows_every_flip():
    setting, samples, expected = start_case()
    depth = model.package_depth()
    result = model.run(samples, [(0, setting)], depth)
    assert result.beats().tolist() == expected
    assert setting.alpha != 0 and setting.p1 != 0 and setting.p2 != 0 and not setting.learn
    coverage = gen_cases.tile_coverage(gen_cases.stream_flip_table(samples, setting, depth))
    print(f"{result.windows} windows, {np.count_nonzero(coverage)} of {coverage.size} "
          f"(tile, state, bit) flips change the output")
    assert result.windows >= 2 * gen_cases.TILES
    assert np.all(coverage[:, 0, 1])
    assert coverage.all()


def test_noisy_stream_misses_start_flips():
    # Run the same check on random data of the same length, which must leave flips unseen.
    setting, samples, _ = start_case()
    _, noisy = noisy_stream(18, samples.size // model.LANES, 6.0, 0.6)
    depth = model.package_depth()
    coverage = gen_cases.tile_coverage(gen_cases.stream_flip_table(noisy, setting, depth))
    print(f"random data: {np.count_nonzero(coverage)} of {coverage.size} flips change the output")
    assert not coverage.all()


# Residuals on a half (residual_half case)

def test_half_down_hook():
    # A = 36 puts no residual on a half when p1 = p2 = 0, and A = 34 puts every one there.
    _, samples = noisy_stream(19, 600, 8.0, 0.6)
    for alpha, ties in ((36, False), (34, True)):
        plain = model.run(samples, fixed(alpha), 24)
        down = model.run(samples, fixed(alpha), 24, half_down=True)
        changed = np.count_nonzero(plain.beats() != down.beats())
        print(f"A {alpha}: {changed} beats change when a half rounds down")
        assert (changed > 0) == ties


def test_residual_half_shows_rounding():
    config = read_hex(CASES / "residual_half.cfg.hex")
    setting = model.Setting(config[0], model.from_code(config[1], 10), model.from_code(config[2], 10),
                            bool(config[3]))
    samples = model.unpack_beats(read_hex(CASES / "residual_half.in.hex"))
    expected = read_hex(CASES / "residual_half.out.hex")
    depth = model.package_depth()
    plain = model.run(samples, [(0, setting)], depth)
    down = model.run(samples, [(0, setting)], depth, half_down=True)
    assert plain.beats().tolist() == expected
    words = plain.stride // model.LANES
    changed = np.any(plain.beats().reshape(-1, words) != down.beats().reshape(-1, words), axis=1)
    per_tile = [int(np.count_nonzero(changed[tile::gen_cases.TILES])) for tile in range(gen_cases.TILES)]
    print(f"{plain.windows} windows, changed by tile {per_tile}")
    assert setting.alpha % 4 == 2 and not setting.learn
    assert min(per_tile) >= gen_cases.HALF_WINDOWS


# Windows back to back (back_to_back case)

def case_setting(config):
    return model.Setting(config[0], model.from_code(config[1], 10), model.from_code(config[2], 10), bool(config[3]))


def test_next_seeds_hook():
    # At D = 24 step 231 of window 0 decides -48 with error 31, and +48 when the best state is taken from the
    # starting metrics of seed 31, where state 2 is smallest.
    depth = 24
    stride = model.WINDOW_STEPS - depth
    pattern = gen_cases.period_pattern(gen_cases.PERIOD_STEPS_24, stride)
    samples = pattern[np.arange(stride + model.WINDOW_STEPS) % stride]
    raw, seeds = model.window_inputs(samples, depth, 0, 2)
    alpha = np.full(2, gen_cases.PERIOD_ALPHA_24)
    zero = np.zeros(2, dtype=np.int64)
    z = model.post_filter(raw, seeds, alpha)
    plain = model.run_windows(z, seeds, alpha, zero, zero, depth)
    early = model.run_windows(z, seeds, alpha, zero, zero, depth, next_seeds=np.full(2, seeds[1]))
    last = stride - 1
    assert seeds.tolist() == [0, 31]
    assert np.argmin(model.start_metrics(seeds[1:])[0]) == 2
    assert (model.LEVELS[plain[0][0, last]], plain[1][0, last]) == (-48, 31)
    assert (model.LEVELS[early[0][0, last]], early[1][0, last]) == (48, 31)
    assert np.array_equal(plain[0][:, :last], early[0][:, :last])
    assert np.array_equal(plain[1][:, :last], early[1][:, :last])
    assert np.array_equal(plain[2], early[2])


def test_back_to_back_shows_early_start():
    config = read_hex(CASES / "back_to_back.cfg.hex")
    setting = case_setting(config)
    samples = model.unpack_beats(read_hex(CASES / "back_to_back.in.hex"))
    depth = model.package_depth()
    stride = model.WINDOW_STEPS - depth
    result = model.run(samples, [(0, setting)], depth)
    assert result.beats().tolist() == read_hex(CASES / "back_to_back.out.hex")
    assert np.array_equal(samples[stride:], samples[:-stride])
    assert setting.p1 == 0 and setting.p2 == 0 and not setting.learn
    table = gen_cases.early_start_table(samples, setting, depth)
    print(f"early start changes {np.count_nonzero(table)} of {table.size} windows")
    assert table.size >= 8 * gen_cases.TILES and table.all()


# Commit cases (power_up and commit_merge)

def test_power_up_holds_reset_set():
    config = read_hex(CASES / "power_up.cfg.hex")
    assert case_setting(config) == model.Setting()
    samples = model.unpack_beats(read_hex(CASES / "power_up.in.hex"))
    result = model.run(samples, [(0, model.Setting())], model.package_depth())
    assert result.beats().tolist() == read_hex(CASES / "power_up.out.hex")


def test_commit_merge_sets_differ_in_every_window():
    depth = model.package_depth()
    words = (model.WINDOW_STEPS - depth) // model.LANES
    beats = {}
    for name in ("commit_merge", "commit_merge_b"):
        config = read_hex(CASES / f"{name}.cfg.hex")
        samples = model.unpack_beats(read_hex(CASES / f"{name}.in.hex"))
        result = model.run(samples, [(0, case_setting(config))], depth)
        beats[name] = result.beats()
        assert beats[name].tolist() == read_hex(CASES / f"{name}.out.hex")
    assert read_hex(CASES / "commit_merge.in.hex") == read_hex(CASES / "commit_merge_b.in.hex")
    first = beats["commit_merge"].reshape(-1, words)
    second = beats["commit_merge_b"].reshape(-1, words)
    assert np.all(np.any(first != second, axis=1))


# Levinson solve

@pytest.mark.parametrize("r0, r1, r2", [
    (0, 0, 0),
    (100, 100, 50),
    (100, -100, 0),
    (100, -150, 0),
    (589824, 589824, 589824),
])
def test_levinson_singular(r0, r1, r2):
    assert model.levinson(r0, r1, r2) is None


@pytest.mark.parametrize("r0, r1, r2, expected", [
    # K1 = 65470 clamped to 65280, Q = 995, E1 = 5, M2 = -5, so K2 = -65280
    (1000, 999, 990, (509, -255)),
    # K1 = 0, E1 = 1000, K2 = 65470 clamped to 65280
    (1000, 0, 999, (0, 255)),
    # K1 = -32768, Q = 250, E1 = 750, M2 = -150, K2 = -13107
    (1000, -500, 100, (-154, -51)),
    # K1 = 65535 clamped, Q = 587511, E1 = 2313, M2 = 2295, K2 = 65025
    (589824, 589815, 589806, (2, 254)),
])
def test_levinson_hand_worked(r0, r1, r2, expected):
    assert model.levinson(r0, r1, r2) == expected


def test_levinson_regular_against_normal_equations():
    rng = np.random.default_rng(3)
    checked = 0
    for _ in range(200):
        a1, a2 = rng.uniform(-0.9, 0.9, 2)
        white = rng.standard_normal(65536 + 2) * rng.uniform(2, 9)
        errors = white[2:] + a1 * white[1:-1] + a2 * white[:-2]
        errors = np.clip(np.rint(errors), -32, 31).astype(np.int64)
        r0, r1, r2 = model.correlations(errors)
        solved = model.levinson(r0, r1, r2)
        assert solved is not None
        p = np.linalg.solve([[r0, r1], [r1, r0]], [r1, r2])
        k1 = r1 / r0
        k2 = p[1]
        if max(abs(k1), abs(k2)) >= 65280 / 65536:
            continue
        assert abs(solved[0] - 256 * p[0]) <= 1.0
        assert abs(solved[1] - 256 * p[1]) <= 1.0
        checked += 1
    print(f"{checked} regular blocks within one code of the normal equations")
    assert checked > 150


def test_correlations_stay_in_block():
    errors = np.array([31, 1, -2, 5])
    assert model.correlations(errors) == (961 + 1 + 4 + 25, 31 - 2 - 10, -62 + 5)


# Learned set application

def test_learned_set_applies_at_window():
    _, samples = noisy_stream(11, 9500, 9.0, 0.6)
    learning = model.run(samples, [(0, model.Setting(38, 64, -32, True))], 32)
    assert len(learning.blocks) == 1
    block = learning.blocks[0]
    learned = (block.p1, block.p2)
    print(f"block 0: R {block.r0} {block.r1} {block.r2}, set {learned}, "
          f"last window {block.last_window}, applied from {block.applied_window}")
    assert block.last_window == 292
    assert block.applied_window == 308
    assert learned != (0, 0)
    assert np.all(learning.p1[:308] == 0) and np.all(learning.p1[308:] == learned[0])
    assert np.all(learning.p2[:308] == 0) and np.all(learning.p2[308:] == learned[1])

    def switched(window):
        switches = [(0, model.Setting(38, 0, 0, False)),
                    (window, model.Setting(38, learned[0], learned[1], False))]
        return model.run(samples, switches, 32).beats()

    beats = learning.beats()
    words = 28
    early, exact, late = switched(307), switched(308), switched(309)
    assert np.any(early[307 * words:308 * words] != exact[307 * words:308 * words])
    assert np.any(late[308 * words:309 * words] != exact[308 * words:309 * words])
    assert np.array_equal(beats, exact)
    assert not np.array_equal(beats, early)
    assert not np.array_equal(beats, late)


def test_singular_block_keeps_learned_set():
    # Use A = 0 so that no error of block 1 depends on a noisy sample of block 0
    _, noisy = noisy_stream(12, 8192, 7.0, 0.6)
    _, clean = clean_stream(13, 8800)
    samples = np.concatenate([noisy, clean])
    result = model.run(samples, [(0, model.Setting(0, 0, 0, True))], 32)
    print(f"blocks {[(b.r0, b.singular, b.p1, b.p2) for b in result.blocks]}, "
          f"status {result.status()}")
    assert len(result.blocks) == 2
    first, second = result.blocks
    assert not first.singular and second.singular
    assert second.r0 == 0
    assert result.status() == [2, first.p1 & 1023, first.p2 & 1023, 2]
    assert np.all(result.p1[second.applied_window:] == first.p1)


def test_learned_set_unused_in_fixed_mode():
    _, samples = noisy_stream(11, 9500, 7.0, 0.6)
    result = model.run(samples, fixed(38, 20, -10), 32)
    assert len(result.blocks) == 1 and not result.blocks[0].singular
    assert np.all(result.p1 == 20) and np.all(result.p2 == -10)
    assert result.status()[1:] == [result.blocks[0].p1 & 1023, result.blocks[0].p2 & 1023, 1]


# Schedule of sets

def test_windows_depend_only_on_own_set():
    _, samples = noisy_stream(14, 1200, 7.0, 0.6)
    first = model.Setting(38, 77, -26, False)
    second = model.Setting(20, -51, 38, False)
    before = model.run(samples, [(0, first)], 32).beats()
    after = model.run(samples, [(0, second)], 32).beats()
    mixed = model.run(samples, [(0, first), (17, second)], 32).beats()
    assert not np.array_equal(before, after)
    assert np.array_equal(mixed[:17 * 28], before[:17 * 28])
    assert np.array_equal(mixed[17 * 28:], after[17 * 28:])


# Survivor depth from the package

@pytest.mark.parametrize("depth", model.ALLOWED_DEPTHS)
def test_depth_from_package(tmp_path, monkeypatch, depth):
    text = model.PACKAGE.read_text()
    assert "localparam int SURVIVOR_DEPTH = " in text
    package = tmp_path / "mlse_pkg.sv"
    lines = [f"  localparam int SURVIVOR_DEPTH = {depth};" if "SURVIVOR_DEPTH =" in line else line
             for line in text.splitlines()]
    package.write_text("\n".join(lines) + "\n")
    monkeypatch.setattr(model, "PACKAGE", package)

    symbols, samples = clean_stream(15, 1000)
    result = model.run(samples, fixed(32, 40, -20))
    stride = 256 - depth
    windows = (1000 - 32) // (stride // 8) + 1
    print(f"D {depth}: {result.windows} windows, {result.beats().size} result words")
    assert result.depth == depth
    assert result.windows == windows
    assert result.decisions.shape == (windows, stride)
    assert result.beats().size == windows * stride // 8
    assert np.array_equal(result.decisions, sent_symbols(symbols, result))


@pytest.mark.parametrize("depth", [16, 28, 48])
def test_depth_outside_range_rejected(tmp_path, depth):
    package = tmp_path / "mlse_pkg.sv"
    lines = ["package mlse_pkg;", f"  localparam int SURVIVOR_DEPTH = {depth};", "endpackage"]
    package.write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError):
        model.package_depth(package)


# Beat formats

def test_input_beat_lanes():
    samples = np.array([1, -1, 2, -2, 127, -128, 0, 16])
    beat = model.pack_beats(samples)
    assert beat.tolist() == [0x10_00_80_7F_FE_02_FF_01]
    assert model.unpack_beats(beat).tolist() == samples.tolist()


def test_output_beat_fields():
    decisions = np.array([[0, 1, 2, 3, 0, 0, 0, 3]])
    errors = np.array([[-1, 0, 31, -32, 1, 0, 0, 5]])
    beat = model.output_beats(decisions, errors)
    # Gray codes 00 01 11 10, lane 0 in the lowest bits of each field
    symbol = 0b10_00_00_00_10_11_01_00
    error = 0
    for lane, value in enumerate([0x3F, 0, 0x1F, 0x20, 1, 0, 0, 5]):
        error |= value << (6 * lane)
    assert beat.tolist() == [(symbol << 48) | error]


# Tile cases

def read_tile_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_tile_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


def test_tile_case_fields(tmp_path):
    # Decode the files by the tile's port fields, independently of the generator, and rerun the model.
    gen_tile_cases.generate("gaps", tmp_path, 24)
    windows, depth = read_tile_hex(tmp_path / "tile_gaps.cfg.hex")
    sets = read_tile_hex(tmp_path / "tile_gaps.set.hex")
    words = read_tile_hex(tmp_path / "tile_gaps.in.hex")
    results = read_tile_hex(tmp_path / "tile_gaps.out.hex")
    result_words = (256 - depth) // 8
    assert depth == 24
    assert (len(sets), len(words), len(results)) == (windows, 32 * windows, result_words * windows)

    seeds = np.array([model.from_code(line >> 48, 8) for line in sets])
    alpha = np.array([(line >> 32) & 0x3F for line in sets])
    p1 = np.array([model.from_code(line >> 16, 10) for line in sets])
    p2 = np.array([model.from_code(line, 10) for line in sets])
    z = np.array([[model.from_code(word >> (9 * lane), 9) for lane in range(8)] for word in words])
    decisions, errors, _ = model.run_windows(z.reshape(windows, 256), seeds, alpha, p1, p2, depth)

    gray = [0b00, 0b01, 0b11, 0b10]
    decoded_decisions = []
    decoded_errors = []
    for word in results:
        for lane in range(8):
            field = (word >> (8 * lane)) & 0xFF
            decoded_decisions.append(gray.index(field >> 6))
            decoded_errors.append(model.from_code(field, 6))
    print(f"{windows} windows, {len(results)} result words decoded")
    assert decoded_decisions == decisions.reshape(-1).tolist()
    assert decoded_errors == errors.reshape(-1).tolist()
    assert len(set(seeds.tolist())) > 1 and np.any(decisions != 0) and np.any(errors != 0)
