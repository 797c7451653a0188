# Seeded read-channel generator

from collections import namedtuple

import numpy as np

import itd_model as im

ChannelSector = namedtuple("ChannelSector", "bits samples offset")
EDGE_SAMPLES = 64


def transmit(bits, history, taps, offset, noise, rng):
    bits = np.asarray(bits, dtype=np.int64)
    symbols = 2 * np.concatenate([np.asarray(history, dtype=np.int64), bits]) - 1

    # apply the partial-response target
    levels = np.zeros(len(bits), dtype=np.float64)
    for delay, tap in enumerate(taps):
        levels += tap * symbols[3 - delay:3 - delay + len(bits)]

    # add offset and noise, then quantise
    received = levels + np.asarray(offset, dtype=np.float64)
    if noise > 0:
        received += rng.normal(0.0, noise, len(bits))
    return np.clip(np.floor(received + 0.5), im.SAMPLE_MIN, im.SAMPLE_MAX).astype(np.int64)


class Channel:
    def __init__(self, seed, taps=im.DEFAULT_TAPS, noise=1.0, drift=0.001,
                 drift_limit=6.0, steps=2, step_size=2.0, edge_contrast=False,
                 start_offset=0.0):
        self.rng = np.random.default_rng(seed)
        self.taps = tuple(taps)
        self.noise = noise
        self.drift = drift
        self.drift_limit = drift_limit
        self.steps = steps
        self.step_size = step_size
        self.edge_contrast = edge_contrast
        self.level = float(start_offset)
        self.history = self.rng.integers(0, 2, 3)

    def offsets(self):
        rng = self.rng

        # draw a slow random walk, held inside the drift limit
        walk = self.level + np.cumsum(rng.normal(0.0, self.drift, im.SECTOR_SAMPLES))
        walk = np.clip(walk, -self.drift_limit, self.drift_limit)

        # add steps at segment boundaries, alternately up and down
        sign = rng.choice([-1.0, 1.0])
        for boundary in sorted(rng.integers(1, im.WINDOWS, self.steps)):
            walk[boundary * im.WINDOW_SAMPLES:] += sign * self.step_size
            sign = -sign
        walk = np.clip(walk, -self.drift_limit - self.step_size,
                       self.drift_limit + self.step_size)
        self.level = float(np.clip(walk[-1], -self.drift_limit, self.drift_limit))
        return walk

    def sector(self):
        bits = self.rng.integers(0, 2, im.SECTOR_SAMPLES)

        # drive the two ends of the sector apart
        if self.edge_contrast:
            bits[:EDGE_SAMPLES] = 1
            bits[-EDGE_SAMPLES:] = 0
        offset = self.offsets()
        samples = transmit(bits, self.history, self.taps, offset, self.noise, self.rng)
        self.history = bits[-3:]
        return ChannelSector(bits, samples, offset)
