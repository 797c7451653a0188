# Reference model self-tests

import os
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import channel  # noqa: E402
import engine_vectors  # noqa: E402
import itd_model as im  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


# ten-bit metric arithmetic as the engine does it
def wrap(value):
    return value & 1023


def signed10(value):
    value &= 1023
    return value - 1024 if value >= 512 else value


def modular_min(first, second):
    return second if signed10(second - first) < 0 else first


def clamp(value, low, high):
    return max(low, min(high, value))


def slow_window(samples64, taps, d_prev, d_cur, d_next, first, last):
    def level(p, a):
        bits = (a, (p >> 2) & 1, (p >> 1) & 1, p & 1)
        return sum(tap * (2 * bit - 1) for tap, bit in zip(taps, bits))

    def metric(k, p, a):
        offset = d_prev if k < 16 else (d_cur if k < 48 else d_next)
        return min(abs(samples64[k] - offset - level(p, a)), 63)

    def forward(alpha, k):
        result = []
        for state in range(8):
            a = state >> 2
            p0 = 2 * (state % 4)
            result.append(modular_min(wrap(alpha[p0] + metric(k, p0, a)),
                                      wrap(alpha[p0 + 1] + metric(k, p0 + 1, a))))
        return result

    def backward(beta, k):
        return [modular_min(wrap(metric(k, p, 0) + beta[p >> 1]),
                            wrap(metric(k, p, 1) + beta[4 + (p >> 1)]))
                for p in range(8)]

    # run the forward side
    alpha = [0] * 8
    if not first:
        for k in range(16):
            alpha = forward(alpha, k)
    alphas = []
    for k in range(16, 48):
        alphas.append(alpha)
        alpha = forward(alpha, k)

    # run the backward side and combine
    beta = [0] * 8
    if not last:
        for k in range(63, 47, -1):
            beta = backward(beta, k)
    llrs = [0] * 32
    for k in range(47, 15, -1):
        best = []
        for a in (0, 1):
            candidate = None
            for p in range(8):
                value = wrap(alphas[k - 16][p] + metric(k, p, a) + beta[4 * a + (p >> 1)])
                candidate = value if candidate is None else modular_min(candidate, value)
            best.append(candidate)
        llrs[k - 16] = clamp(signed10(best[0] - best[1]) >> 2, -16, 15)
        beta = backward(beta, k)

    # form the segment statistic in eleven bits
    soft = [clamp(value, -8, 8) for value in llrs]
    total = 0
    for k in range(32):
        expected = sum(taps[i] * soft[k - i] for i in range(4) if k - i >= 0)
        total += clamp((8 * samples64[16 + k] - expected) // 8, -32, 31)
    return llrs, im.to_signed(total, 11)


def slow_smoother(stats, spacing):
    levels = [(j - 4) * spacing for j in range(8)]

    def costs(stat):
        return [min(abs(stat - 32 * level) >> 4, 31) for level in levels]

    def normalise(values):
        low = min(values)
        return [min(value - low, 31) for value in values]

    def best_move(values, j):
        return min(values[i] + 2 * abs(i - j) for i in (j - 1, j, j + 1) if 0 <= i < 8)

    # run the backward pass
    messages = [None] * 1152
    messages[1151] = normalise(costs(stats[1151]))
    for n in range(1150, -1, -1):
        cost = costs(stats[n])
        messages[n] = normalise([cost[j] + best_move(messages[n + 1], j) for j in range(8)])

    # run the forward pass and pick estimates
    forward = [0] * 8
    estimates = []
    for n in range(1152):
        if n > 0:
            cost = costs(stats[n - 1])
            total = [forward[i] + cost[i] for i in range(8)]
            forward = normalise([best_move(total, j) for j in range(8)])
        posterior = [forward[j] + messages[n][j] for j in range(8)]
        index = 4
        for j in (3, 5, 2, 6, 1, 7, 0):
            if posterior[j] < posterior[index]:
                index = j
        estimates.append(levels[index])
    return messages, estimates


def random_taps(rng):
    return tuple(int(value) for value in rng.integers(-16, 16, 4))


# compare against the ten-bit arithmetic
def test_modulo_arithmetic_random():
    rng = np.random.default_rng(11)
    count = 0
    for trial in range(150):
        taps = random_taps(rng)
        samples = [int(value) for value in rng.integers(-32, 32, 64)]
        offsets = [int(value) for value in rng.integers(-32, 32, 3)]
        first = trial % 5 == 1
        last = trial % 7 == 2
        fast = im.detect_window(samples, taps, *offsets, first, last)
        assert fast == slow_window(samples, taps, *offsets, first, last), trial
        count += 1
    print(f"matched {count} random windows")


def test_modulo_arithmetic_extreme():
    rng = np.random.default_rng(12)
    tap_sets = [(-16, -16, -16, -16), (15, 15, 15, 15), (-16, 15, -16, 15),
                (15, -16, 15, -16), (0, 0, 0, 0), (-16, 0, 0, 15)]
    sample_sets = [[-32] * 64, [31] * 64, [-32, 31] * 32, [31, 31, -32, -32] * 16,
                   [int(value) for value in rng.choice([-32, 31], 64)]]
    offset_sets = [(-32, -32, -32), (31, 31, 31), (-32, 31, -32), (31, -32, 31), (0, 0, 0)]
    count = 0
    for taps in tap_sets:
        for samples in sample_sets:
            for offsets in offset_sets:
                for first, last in ((False, False), (True, False), (False, True)):
                    fast = im.detect_window(samples, taps, *offsets, first, last)
                    slow = slow_window(samples, taps, *offsets, first, last)
                    assert fast == slow, (taps, samples[:4], offsets, first, last)
                    count += 1
    print(f"matched {count} extreme windows")


def test_modulo_arithmetic_channel_windows():
    source = channel.Channel(21, noise=2.0, edge_contrast=True).sector()
    rng = np.random.default_rng(13)
    windows = [0, 1, 2, im.WINDOWS - 2, im.WINDOWS - 1] + [int(w) for w in
                                                            rng.integers(0, im.WINDOWS, 40)]
    result = im.detect_sector(source.samples, im.DEFAULT_TAPS, 2, 2, 2)
    for w in windows:
        offsets = im.window_offsets(result.estimates, w)
        samples = [int(value) for value in im.window_samples(source.samples, w)]
        llrs, stat = slow_window(samples, im.DEFAULT_TAPS, *offsets, w == 0,
                                 w == im.WINDOWS - 1)
        assert llrs == list(result.llrs[32 * w:32 * w + 32]), w
        assert stat == result.stats2[w], w
    print(f"matched {len(windows)} sector windows")


# noiseless channel
@pytest.mark.parametrize("iterations", [1, 2])
def test_noiseless_signs(iterations):
    source = channel.Channel(31, noise=0.0, drift=0.0, steps=0).sector()
    result = im.detect_sector(source.samples, im.DEFAULT_TAPS, 2, iterations, 0)
    inner = slice(8, im.SECTOR_SAMPLES - 8)
    decided = (result.llrs[inner] > 0).astype(int)
    assert np.all(result.llrs[inner] != 0)
    assert np.array_equal(decided, source.bits[inner])
    print(f"{im.SECTOR_SAMPLES - 16} signs correct, iteration count {iterations}")


# offset tracking
@pytest.mark.parametrize("noise", [0.0, 1.0])
def test_smoother_tracks_step(noise):
    spacing = 2
    step_window = 500
    offset = np.full(im.SECTOR_SAMPLES, -2.0)
    offset[step_window * im.WINDOW_SAMPLES:] = 2.0
    rng = np.random.default_rng(41)
    bits = rng.integers(0, 2, im.SECTOR_SAMPLES)
    samples = channel.transmit(bits, [0, 1, 1], im.DEFAULT_TAPS, offset, noise, rng)
    result = im.detect_sector(samples, im.DEFAULT_TAPS, spacing, 2, 0)

    truth = offset.reshape(im.WINDOWS, im.WINDOW_SAMPLES)[:, 0].astype(int)
    error = np.abs(result.estimates - truth)
    assert error.max() <= spacing
    away = np.abs(np.arange(im.WINDOWS) - step_window) > 3
    exact = np.mean(error[away] == 0)
    assert exact > 0.95
    assert result.carried == 2
    print(f"step tracked, largest error {error.max()}, exact away from the step {exact:.4f}")


def test_carried_offset_rule():
    source = channel.Channel(51, noise=1.0).sector()
    single = im.detect_sector(source.samples, im.DEFAULT_TAPS, 3, 1, -6)
    double = im.detect_sector(source.samples, im.DEFAULT_TAPS, 3, 2, -6)
    assert single.carried == -6
    assert double.carried == double.estimates[-1]
    assert np.array_equal(single.stats1, double.stats1)

    # iteration one uses the carried offset everywhere
    llrs, stats = im.detect_windows(im.sector_windows(source.samples), im.DEFAULT_TAPS,
                                    -6, -6, -6, np.arange(im.WINDOWS) == 0,
                                    np.arange(im.WINDOWS) == im.WINDOWS - 1)
    assert np.array_equal(llrs.reshape(-1), single.llrs)
    assert np.array_equal(stats, single.stats1)


def test_sector_matches_single_windows():
    source = channel.Channel(61, noise=1.5).sector()
    result = im.detect_sector(source.samples, (3, 10, 9, -3), 1, 2, 1)
    for w in (0, 1, 575, 1150, 1151):
        llrs, stat = im.detect_window(im.window_samples(source.samples, w), (3, 10, 9, -3),
                                      *im.window_offsets(result.estimates, w),
                                      w == 0, w == im.WINDOWS - 1)
        assert llrs == list(result.llrs[32 * w:32 * w + 32])
        assert stat == result.stats2[w]


# sector edges
def test_edge_fetch_range():
    ranges = [im.window_words(w) for w in range(im.WINDOWS)]
    assert ranges[0][0] == 0
    assert ranges[-1][1] == im.BUFFER_WORDS - 1
    assert all(0 <= low <= high < im.BUFFER_WORDS for low, high in ranges)
    assert ranges[1][0] == (32 - 16) // 6
    assert ranges[-2][1] == (32 * 1150 + 47) // 6


def test_edge_windows_ignore_outer_warmup():
    rng = np.random.default_rng(71)
    samples = [int(value) for value in rng.integers(-32, 32, 64)]
    for first, last, outer in ((True, False, range(0, 16)), (False, True, range(48, 64))):
        reference = im.detect_window(samples, im.DEFAULT_TAPS, 5, -3, 7, first, last)
        changed = list(samples)
        for k in outer:
            changed[k] = -32 if changed[k] > 0 else 31
        d_prev, d_next = (-20, 7) if first else (5, 20)
        assert im.detect_window(changed, im.DEFAULT_TAPS, d_prev, -3, d_next,
                                first, last) == reference


def test_edge_windows_do_not_wrap():
    source = channel.Channel(81, noise=1.0, edge_contrast=True).sector()
    result = im.detect_sector(source.samples, im.DEFAULT_TAPS, 2, 1, 0)
    edge = 32 * (im.WINDOWS - 1)

    # change each end and look at the far edge window
    for changed_range, kept in ((slice(-16, None), slice(0, 32)),
                                (slice(0, 16), slice(edge, None))):
        changed = source.samples.copy()
        changed[changed_range] = -changed[changed_range] - 1
        other = im.detect_sector(changed, im.DEFAULT_TAPS, 2, 1, 0)
        assert np.array_equal(result.llrs[kept], other.llrs[kept])

    # check that a wrapped warm-up would show
    wrapped = np.concatenate([source.samples[-16:], source.samples[:48]])
    llrs, _ = im.detect_window(wrapped, im.DEFAULT_TAPS, 0, 0, 0, False, False)
    assert llrs != list(result.llrs[:32])
    wrapped = np.concatenate([source.samples[edge - 16:], source.samples[:16]])
    llrs, _ = im.detect_window(wrapped, im.DEFAULT_TAPS, 0, 0, 0, False, False)
    assert llrs != list(result.llrs[edge:])


# offset smoother
@pytest.mark.parametrize("spacing", range(8))
def test_smoother_matches_definition(spacing):
    rng = np.random.default_rng(100 + spacing)
    drawn = rng.integers(-1024, 993, im.WINDOWS)
    walk = np.clip(np.cumsum(rng.integers(-40, 41, im.WINDOWS)), -1024, 992)
    for stats in (drawn, walk, np.zeros(im.WINDOWS, dtype=int)):
        messages, estimates = slow_smoother([int(value) for value in stats], spacing)
        fast = im.smoother_pass1(stats, spacing)
        assert np.array_equal(fast, np.array(messages))
        _, fast_estimates = im.smoother_pass2(stats, fast, spacing)
        assert fast_estimates == estimates
    print(f"smoother matched for spacing {spacing}")


def test_estimate_tie_order():
    assert im.estimate_index([0] * 8) == 4
    assert im.estimate_index([5, 5, 5, 1, 5, 1, 5, 5]) == 3
    assert im.estimate_index([5, 5, 1, 5, 5, 5, 1, 5]) == 2
    assert im.estimate_index([1, 5, 5, 5, 5, 5, 5, 1]) == 7
    assert im.estimate_index([1, 5, 5, 5, 5, 5, 5, 5]) == 0


# words and commands
def test_sample_words():
    assert im.adc_words([1, 2, 3, -1]) == [1 | 2 << 6 | 3 << 12 | 63 << 18]
    assert im.buffer_words([-32, 0, 0, 0, 0, 31]) == [32 | 31 << 30]
    assert im.buffer_location(7) == (1, 2)
    samples = np.random.default_rng(5).integers(-32, 32, im.SECTOR_SAMPLES)
    assert len(im.adc_words(samples)) == im.ADC_WORDS
    assert len(im.buffer_words(samples)) == im.BUFFER_WORDS


def test_llr_words():
    llrs = list(range(-16, 16))
    words = im.llr_store_words(llrs)
    assert len(words) == 5
    assert words[0] & 31 == 16
    assert words[4] >> 20 == 0
    assert im.unpack_fields(words[4], 5, 4) == llrs[28:32]
    assert im.llr_store_location(0, 4) == (1, 1)
    assert im.llr_store_location(1151, 4) == (2, 1919)


def test_message_words():
    messages = np.tile(np.arange(8), (im.WINDOWS, 1))
    stats = np.full(im.WINDOWS, -1024)
    words = im.message_words(messages, stats)
    assert len(words) == im.MESSAGE_WORDS
    slot = im.message_slot(range(8), -1024)
    assert slot == sum(j << (5 * j) for j in range(8)) | (1 << 50)
    assert words[0] == sum(slot << (51 * t) for t in range(5))
    assert words[230] == slot | slot << 51
    assert all(word >> 255 == 0 for word in words)


def test_beats():
    llrs = np.resize(np.arange(-16, 16), im.SECTOR_SAMPLES)
    beats = im.beats_of_sector(llrs)
    assert len(beats) == im.BEATS
    assert [im.unpack_beat(beat)[:2] for beat in (beats[0], beats[-1])] == [(0, 0), (0, 1)]
    assert im.unpack_beat(beats[1])[2] == list(range(-8, 0))
    assert im.DROP_BEAT == 0x30000000000
    assert im.MARKER_BEAT == 0x30000000001


def test_commands():
    assert im.taps_command((4, 12, 8, 2)) == 0x10000000 | 4 | 12 << 5 | 8 << 10 | 2 << 15
    assert im.taps_command((-1, 0, 0, -16)) == 0x10000000 | 31 | 16 << 15
    assert im.spacing_command(7) == 0x20000007
    assert im.iterations_command(1) == 0x30000001
    assert im.resync_command() == 0x40000000
    assert im.ignored_command(9, 5) == 0x90000005
    word = im.window_command(1151, 1, 1, 0, 3, 0, 1, (-16, 0, 0, 0), -32, 31, -1)
    assert word >> 45 == 1151
    assert (word >> 44) & 1 == 1
    assert (word >> 40) & 3 == 3
    assert (word >> 38) & 3 == 1
    assert (word >> 18) & 0xFFFFF == 16
    assert [(word >> shift) & 63 for shift in (12, 6, 0)] == [32, 31, 63]


# generated unit vectors
def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == engine_vectors.HEADER
    return [int(line, 16) for line in lines[1:]]


def test_vectors_are_current(tmp_path):
    engine_vectors.main(str(tmp_path))
    for unit in ("engine", "smoother"):
        names = sorted(os.listdir(tmp_path / unit))
        assert names == sorted(os.listdir(os.path.join(CASES, unit)))
        for name in names:
            with open(tmp_path / unit / name) as fresh, \
                    open(os.path.join(CASES, unit, name)) as kept:
                assert fresh.read() == kept.read(), (unit, name)
    print("engine and smoother vectors match their generator")


def test_engine_vectors_from_buffer_words():
    folder = os.path.join(CASES, "engine")
    buffer = read_hex(os.path.join(folder, "buffer.hex"))
    commands = read_hex(os.path.join(folder, "commands.hex"))
    words = read_hex(os.path.join(folder, "llr.hex"))
    stats = read_hex(os.path.join(folder, "stat.hex"))
    assert read_hex(os.path.join(folder, "count.hex")) == [len(commands)]
    assert len(buffer) == 2 * im.BUFFER_WORDS
    assert len(words) == 5 * len(commands) and len(stats) == len(commands)

    for index, packed in enumerate(commands):
        fields = {}
        for name, bits in reversed(im.WINDOW_COMMAND_FIELDS):
            fields[name] = packed & ((1 << bits) - 1)
            packed >>= bits
        w = fields["window"]
        taps = im.unpack_fields(fields["taps"], 5, 4)
        offsets = [im.to_signed(fields[name], 6) for name in ("d_prev", "d_cur", "d_next")]
        assert fields["first"] == (w == 0) and fields["last"] == (w == im.WINDOWS - 1)

        # fetch the window's words as the engine does
        low, high = im.window_words(w)
        base = fields["group"] * im.BUFFER_WORDS
        fetched = []
        for v in range(low, high + 1):
            fetched.extend(im.unpack_fields(buffer[base + v], 6, 6))
        start = 32 * w - 16
        samples = [fetched[k - 6 * low] if 6 * low <= k <= 6 * high + 5 else 0
                   for k in range(start, start + 64)]
        llrs, stat = im.detect_window(samples, taps, *offsets, fields["first"], fields["last"])
        assert im.llr_store_words(llrs) == words[5 * index:5 * index + 5], index
        assert im.to_unsigned(stat, 11) == stats[index], index
    print(f"checked {len(commands)} engine commands from the buffer words")


def test_smoother_vectors():
    folder = os.path.join(CASES, "smoother")
    count = read_hex(os.path.join(folder, "count.hex"))[0]
    spacings = read_hex(os.path.join(folder, "spacing.hex"))
    stats = read_hex(os.path.join(folder, "stats.hex"))
    messages = read_hex(os.path.join(folder, "messages.hex"))
    estimates = read_hex(os.path.join(folder, "estimates.hex"))
    assert len(spacings) == count and len(stats) == count * im.WINDOWS

    for sector, spacing in enumerate(spacings):
        ordered = stats[sector * im.WINDOWS:(sector + 1) * im.WINDOWS]
        by_window = [im.to_signed(value, 11) for value in reversed(ordered)]
        expected_messages, expected_estimates = slow_smoother(by_window, spacing)
        for n in range(im.WINDOWS):
            word = messages[sector * im.MESSAGE_WORDS + n // 5]
            slot = (word >> (51 * (n % 5))) & ((1 << 51) - 1)
            assert [(slot >> (5 * j)) & 31 for j in range(8)] == expected_messages[n]
            assert im.to_signed(slot >> 40, 11) == by_window[n]
        kept = estimates[sector * im.WINDOWS:(sector + 1) * im.WINDOWS]
        assert [im.to_signed(value, 6) for value in kept] == expected_estimates
    print(f"checked {count} smoother sectors")


def test_sector_speed():
    samples = channel.Channel(91).sector().samples
    start = time.perf_counter()
    im.detect_sector(samples, im.DEFAULT_TAPS, 2, 2, 0)
    elapsed = time.perf_counter() - start
    print(f"two-iteration sector in {elapsed:.2f} s")
    assert elapsed < 5.0
