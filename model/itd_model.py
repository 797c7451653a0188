# itd detector reference model

from collections import namedtuple

import numpy as np

# sizes
SECTOR_SAMPLES = 36864
WINDOW_SAMPLES = 32
WINDOWS = 1152
WARMUP = 16
WINDOW_SPAN = WARMUP + WINDOW_SAMPLES + WARMUP
SAMPLES_PER_BUFFER_WORD = 6
SAMPLES_PER_ADC_WORD = 4
BUFFER_WORDS = 6144
ADC_WORDS = 9216
LLRS_PER_BEAT = 8
BEATS = 4608
LLRS_PER_STORE_WORD = 7
STORE_WORDS_PER_WINDOW = 5
SAMPLE_MACROS = 3
LLR_BANKS = 3
SEGMENTS_PER_MESSAGE_WORD = 5
MESSAGE_WORDS = 231
MESSAGE_SLOT_BITS = 51
STATES = 8
OFFSET_STATES = 8

# configuration defaults
DEFAULT_TAPS = (4, 12, 8, 2)
DEFAULT_SPACING = 2
DEFAULT_ITERATIONS = 2

# arithmetic limits
SAMPLE_MIN = -32
SAMPLE_MAX = 31
BRANCH_LIMIT = 63
LLR_MIN = -16
LLR_MAX = 15
SOFT_LIMIT = 8
RESIDUAL_MIN = -32
RESIDUAL_MAX = 31
TAU = 2
COST_LIMIT = 31
MESSAGE_LIMIT = 31
ESTIMATE_ORDER = (4, 3, 5, 2, 6, 1, 7, 0)

# beats and commands
DROP_BEAT = (1 << 41) | (1 << 40)
MARKER_BEAT = DROP_BEAT | 1
OPCODE_TAPS = 1
OPCODE_SPACING = 2
OPCODE_ITERATIONS = 3
OPCODE_RESYNC = 4

SectorResult = namedtuple(
    "SectorResult", "llrs carried stats1 R G estimates stats2")


# two's complement fields
def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(field, bits):
    field = int(field) & ((1 << bits) - 1)
    if field >> (bits - 1):
        return field - (1 << bits)
    return field


# trellis tables
NEXT_STATE = np.array([[4 * a + (p >> 1) for a in range(2)] for p in range(STATES)])
PREDECESSOR0 = np.array([2 * (s % 4) for s in range(STATES)])
PREDECESSOR1 = PREDECESSOR0 + 1
INPUT_BIT = np.array([s >> 2 for s in range(STATES)])


def expected_levels(taps):
    levels = np.zeros((STATES, 2), dtype=np.int64)
    for p in range(STATES):
        for a in range(2):
            bits = (a, (p >> 2) & 1, (p >> 1) & 1, p & 1)
            levels[p, a] = sum(g * (2 * b - 1) for g, b in zip(taps, bits))
    return levels


def branch_metrics(corrected, taps):
    corrected = np.asarray(corrected, dtype=np.int64)
    distance = np.abs(corrected[..., None, None] - expected_levels(taps))
    return np.minimum(distance, BRANCH_LIMIT)


def forward_step(alpha, metrics):
    via0 = alpha[:, PREDECESSOR0] + metrics[:, PREDECESSOR0, INPUT_BIT]
    via1 = alpha[:, PREDECESSOR1] + metrics[:, PREDECESSOR1, INPUT_BIT]
    return np.minimum(via0, via1)


def backward_step(beta, metrics):
    via0 = metrics[:, :, 0] + beta[:, NEXT_STATE[:, 0]]
    via1 = metrics[:, :, 1] + beta[:, NEXT_STATE[:, 1]]
    return np.minimum(via0, via1)


def segment_statistics(window_samples, llrs, taps):
    samples = np.asarray(window_samples, dtype=np.int64).reshape(-1, WINDOW_SAMPLES)
    soft = np.clip(np.asarray(llrs, dtype=np.int64).reshape(-1, WINDOW_SAMPLES),
                   -SOFT_LIMIT, SOFT_LIMIT)

    # zero soft symbols ahead of the window
    padded = np.concatenate([np.zeros((soft.shape[0], 3), dtype=np.int64), soft], axis=1)
    expected = np.zeros_like(samples)
    for delay, tap in enumerate(taps):
        expected += tap * padded[:, 3 - delay:3 - delay + WINDOW_SAMPLES]

    residual = np.clip((8 * samples - expected) >> 3, RESIDUAL_MIN, RESIDUAL_MAX)
    return residual.sum(axis=1)


def detect_windows(samples64, taps, d_prev, d_cur, d_next, first, last):
    samples = np.asarray(samples64, dtype=np.int64).reshape(-1, WINDOW_SPAN)
    count = samples.shape[0]

    def column(value, dtype=np.int64):
        return np.broadcast_to(np.asarray(value, dtype=dtype), (count,))

    # correct every sample by its segment's offset
    offsets = np.concatenate([
        np.repeat(column(d_prev)[:, None], WARMUP, axis=1),
        np.repeat(column(d_cur)[:, None], WINDOW_SAMPLES, axis=1),
        np.repeat(column(d_next)[:, None], WARMUP, axis=1)], axis=1)
    metrics = branch_metrics(samples - offsets, taps)

    # run the forward warm-up
    alpha = np.zeros((count, STATES), dtype=np.int64)
    for k in range(WARMUP):
        alpha = forward_step(alpha, metrics[:, k])
    alpha[column(first, bool)] = 0

    # run the forward recursion, keeping the metrics ahead of each sample
    alphas = np.empty((count, WINDOW_SAMPLES, STATES), dtype=np.int64)
    for k in range(WINDOW_SAMPLES):
        alphas[:, k] = alpha
        alpha = forward_step(alpha, metrics[:, WARMUP + k])

    # run the backward warm-up
    beta = np.zeros((count, STATES), dtype=np.int64)
    for k in range(WINDOW_SPAN - 1, WARMUP + WINDOW_SAMPLES - 1, -1):
        beta = backward_step(beta, metrics[:, k])
    beta[column(last, bool)] = 0

    # run the backward recursion and combine
    lambdas = np.empty((count, WINDOW_SAMPLES), dtype=np.int64)
    for k in range(WINDOW_SAMPLES - 1, -1, -1):
        step = metrics[:, WARMUP + k]
        total = alphas[:, k, :, None] + step + beta[:, NEXT_STATE]
        best = total.min(axis=1)
        lambdas[:, k] = best[:, 0] - best[:, 1]
        beta = backward_step(beta, step)

    llrs = np.clip(lambdas >> 2, LLR_MIN, LLR_MAX)
    stats = segment_statistics(samples[:, WARMUP:WARMUP + WINDOW_SAMPLES], llrs, taps)
    return llrs, stats


def detect_window(samples64, taps, d_prev, d_cur, d_next, first, last):
    llrs, stats = detect_windows([list(samples64)], taps, d_prev, d_cur, d_next,
                                 bool(first), bool(last))
    return [int(value) for value in llrs[0]], int(stats[0])


# sector windows
def window_samples(samples, w):
    samples = np.asarray(samples, dtype=np.int64)
    start = w * WINDOW_SAMPLES - WARMUP
    result = np.zeros(WINDOW_SPAN, dtype=np.int64)
    low = max(start, 0)
    high = min(start + WINDOW_SPAN, SECTOR_SAMPLES)
    result[low - start:high - start] = samples[low:high]
    return result


def sector_windows(samples):
    samples = np.asarray(samples, dtype=np.int64)
    assert samples.shape == (SECTOR_SAMPLES,)
    padded = np.zeros(SECTOR_SAMPLES + 2 * WARMUP, dtype=np.int64)
    padded[WARMUP:WARMUP + SECTOR_SAMPLES] = samples
    index = (np.arange(WINDOWS)[:, None] * WINDOW_SAMPLES) + np.arange(WINDOW_SPAN)
    return padded[index]


def window_offsets(estimates, w):
    d_cur = int(estimates[w])
    d_prev = int(estimates[w - 1]) if w > 0 else d_cur
    d_next = int(estimates[w + 1]) if w < WINDOWS - 1 else d_cur
    return d_prev, d_cur, d_next


def window_words(w):
    start = w * WINDOW_SAMPLES - (0 if w == 0 else WARMUP)
    end = w * WINDOW_SAMPLES + WINDOW_SAMPLES - 1 + (0 if w == WINDOWS - 1 else WARMUP)
    return start // SAMPLES_PER_BUFFER_WORD, end // SAMPLES_PER_BUFFER_WORD


def processing_order(iterations, iteration):
    if iterations == 2 and iteration == 1:
        return list(range(WINDOWS - 1, -1, -1))
    return list(range(WINDOWS))


def engine_of(i, engines):
    return i % engines


def detect_pass(samples, taps, estimates):
    estimates = np.broadcast_to(np.asarray(estimates, dtype=np.int64), (WINDOWS,))
    d_prev = np.concatenate([estimates[:1], estimates[:-1]])
    d_next = np.concatenate([estimates[1:], estimates[-1:]])
    first = np.arange(WINDOWS) == 0
    last = np.arange(WINDOWS) == WINDOWS - 1
    llrs, stats = detect_windows(sector_windows(samples), taps, d_prev, estimates,
                                 d_next, first, last)
    return llrs.reshape(SECTOR_SAMPLES), stats


# offset smoother
def offset_levels(spacing):
    return (np.arange(OFFSET_STATES) - 4) * spacing


def observation_costs(stats, spacing):
    stats = np.asarray(stats, dtype=np.int64)
    distance = np.abs(stats[..., None] - 32 * offset_levels(spacing))
    return np.minimum(distance >> 4, COST_LIMIT)


def normalise(values):
    values = np.asarray(values, dtype=np.int64)
    return np.minimum(values - values.min(), MESSAGE_LIMIT)


def neighbour_minimum(values):
    result = values.copy()
    result[1:] = np.minimum(result[1:], values[:-1] + TAU)
    result[:-1] = np.minimum(result[:-1], values[1:] + TAU)
    return result


def smoother_pass1(stats, spacing):
    costs = observation_costs(stats, spacing)
    messages = np.zeros((WINDOWS, OFFSET_STATES), dtype=np.int64)
    messages[WINDOWS - 1] = normalise(costs[WINDOWS - 1])
    for n in range(WINDOWS - 2, -1, -1):
        messages[n] = normalise(costs[n] + neighbour_minimum(messages[n + 1]))
    return messages


def estimate_index(posterior):
    best = ESTIMATE_ORDER[0]
    for j in ESTIMATE_ORDER[1:]:
        if posterior[j] < posterior[best]:
            best = j
    return best


def smoother_pass2(stats, messages, spacing):
    costs = observation_costs(stats, spacing)
    levels = offset_levels(spacing)
    forward = np.zeros((WINDOWS, OFFSET_STATES), dtype=np.int64)
    estimates = []
    for n in range(WINDOWS):
        if n > 0:
            forward[n] = normalise(neighbour_minimum(forward[n - 1] + costs[n - 1]))
        posterior = forward[n] + np.asarray(messages[n])
        estimates.append(int(levels[estimate_index(posterior)]))
    return forward, estimates


def detect_sector(samples, taps=DEFAULT_TAPS, spacing=DEFAULT_SPACING,
                  iterations=DEFAULT_ITERATIONS, carried=0):
    assert iterations in (1, 2)
    samples = np.asarray(samples, dtype=np.int64)
    assert samples.min() >= SAMPLE_MIN and samples.max() <= SAMPLE_MAX

    # detect with the carried offset
    llrs, stats1 = detect_pass(samples, taps, carried)
    if iterations == 1:
        return SectorResult(llrs, carried, stats1, None, None, None, None)

    # smooth and detect again
    messages = smoother_pass1(stats1, spacing)
    forward, estimates = smoother_pass2(stats1, messages, spacing)
    llrs, stats2 = detect_pass(samples, taps, estimates)
    return SectorResult(llrs, estimates[-1], stats1, messages, forward,
                        np.array(estimates), stats2)


# sample words
def pack_fields(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * index)
    return word


def unpack_fields(word, bits, count):
    return [to_signed(word >> (bits * index), bits) for index in range(count)]


def adc_words(samples):
    samples = [int(value) for value in samples]
    assert len(samples) % SAMPLES_PER_ADC_WORD == 0
    return [pack_fields(samples[i:i + SAMPLES_PER_ADC_WORD], 6)
            for i in range(0, len(samples), SAMPLES_PER_ADC_WORD)]


def buffer_words(samples):
    samples = [int(value) for value in samples]
    assert len(samples) % SAMPLES_PER_BUFFER_WORD == 0
    return [pack_fields(samples[i:i + SAMPLES_PER_BUFFER_WORD], 6)
            for i in range(0, len(samples), SAMPLES_PER_BUFFER_WORD)]


def buffer_location(v):
    return v % SAMPLE_MACROS, v // SAMPLE_MACROS


# LLR store words
def llr_store_words(llrs32):
    llrs32 = [int(value) for value in llrs32]
    assert len(llrs32) == WINDOW_SAMPLES
    return [pack_fields(llrs32[i:i + LLRS_PER_STORE_WORD], 5)
            for i in range(0, WINDOW_SAMPLES, LLRS_PER_STORE_WORD)]


def llr_store_location(w, i):
    g = STORE_WORDS_PER_WINDOW * w + i
    return g % LLR_BANKS, g // LLR_BANKS


# forward-message words
def message_slot(messages8, stat):
    return pack_fields(messages8, 5) | (to_unsigned(stat, 11) << 40)


def message_words(messages, stats):
    words = [0] * MESSAGE_WORDS
    for n in range(WINDOWS):
        slot = n % SEGMENTS_PER_MESSAGE_WORD
        words[n // SEGMENTS_PER_MESSAGE_WORD] |= (
            message_slot(messages[n], stats[n]) << (MESSAGE_SLOT_BITS * slot))
    return words


# LLR beats
def beats_of_sector(llrs):
    llrs = [int(value) for value in llrs]
    assert len(llrs) == SECTOR_SAMPLES
    beats = [pack_fields(llrs[i:i + LLRS_PER_BEAT], 5)
             for i in range(0, SECTOR_SAMPLES, LLRS_PER_BEAT)]
    beats[-1] |= 1 << 40
    return beats


def unpack_beat(beat):
    return (beat >> 41) & 1, (beat >> 40) & 1, unpack_fields(beat, 5, LLRS_PER_BEAT)


# command words
def taps_field(taps):
    return pack_fields(taps, 5)


def taps_command(taps):
    return (OPCODE_TAPS << 28) | taps_field(taps)


def spacing_command(spacing):
    return (OPCODE_SPACING << 28) | (spacing & 7)


def iterations_command(count):
    return (OPCODE_ITERATIONS << 28) | (count & 3)


def resync_command():
    return OPCODE_RESYNC << 28


def ignored_command(opcode, payload=0):
    assert opcode not in (OPCODE_TAPS, OPCODE_SPACING, OPCODE_ITERATIONS, OPCODE_RESYNC)
    return ((opcode & 15) << 28) | (payload & ((1 << 28) - 1))


# engine window command
WINDOW_COMMAND_FIELDS = (
    ("window", 11), ("group", 1), ("write_llr", 1), ("stats", 1), ("llr_sector", 2),
    ("first", 1), ("last", 1), ("taps", 20), ("d_prev", 6), ("d_cur", 6), ("d_next", 6))


def window_command(window, group, write_llr, stats, llr_sector, first, last, taps,
                   d_prev, d_cur, d_next):
    values = dict(window=window, group=group, write_llr=write_llr, stats=stats,
                  llr_sector=llr_sector, first=first, last=last,
                  taps=taps_field(taps), d_prev=d_prev, d_cur=d_cur, d_next=d_next)
    word = 0
    for name, bits in WINDOW_COMMAND_FIELDS:
        word = (word << bits) | to_unsigned(int(values[name]), bits)
    return word
