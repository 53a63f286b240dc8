# Lane stimulus

import numpy as np

from eom_model import PRBS_TAPS


def prbs_bits(pattern, count, seed=1):
    n, m = PRBS_TAPS[pattern]
    state = seed & ((1 << n) - 1) or 1
    bits = np.empty(count, dtype=np.uint8)
    for index in range(count):
        bit = ((state >> (m - 1)) ^ (state >> (n - 1))) & 1
        state = ((state << 1) | bit) & ((1 << n) - 1)
        bits[index] = bit
    return bits


class Lane:
    """Serial lane seen through a slicer at 16 samples per UI.

    Times are in transmitter UIs. Jitter values are in UIs, and the slicer threshold is
    given as a code, with the signal crossing level at ``crossing`` and the swing reaching
    ``swing`` codes above and below it.
    """

    def __init__(self, seed, pattern=5, user_pattern=None, prbs_seed=None, rj=0.05, dj=0.0,
                 dj_period=97.3, isi=0.0, rise=0.3, crossing=0x7C, swing=48, ppm=0.0,
                 ssc_ppm=0.0, ssc_period_words=2000, phase=0.0, ber=0.0):
        self.random = np.random.default_rng(seed)
        self.pattern = pattern
        self.user_pattern = None if user_pattern is None else np.array(user_pattern, dtype=np.uint8)
        self.prbs_seed = prbs_seed if prbs_seed is not None else int(self.random.integers(1, 1 << 31))
        self.rj = rj
        self.dj = dj
        self.dj_period = dj_period
        self.isi = isi
        self.rise = rise
        self.crossing = crossing
        self.swing = swing
        self.ppm = ppm
        self.ssc_ppm = ssc_ppm
        self.ssc_period = ssc_period_words * 128
        self.tau = phase
        self.ber = ber
        self.errors = np.random.default_rng([seed, 1]) if ber else None
        self.sample_index = 0
        self.bits = np.zeros(0, dtype=np.uint8)
        self.clean = np.zeros(0, dtype=np.uint8)
        self.edges = np.zeros(0)

    # extend bits and edge times
    def ensure(self, count):
        have = len(self.bits)
        if count <= have:
            return
        extra = max(count - have, 4096)
        if self.user_pattern is not None:
            start = have % len(self.user_pattern)
            repeats = (start + extra) // len(self.user_pattern) + 2
            new_bits = np.tile(self.user_pattern, repeats)[start:start + extra]
        elif have == 0:
            new_bits = prbs_bits(self.pattern, extra, self.prbs_seed)
        else:
            new_bits = self.continue_prbs(extra)
        self.clean = np.concatenate([self.clean, new_bits])

        # Flip data bits at the lane's error rate, after the pattern so that it continues
        if self.ber:
            new_bits = new_bits ^ (self.errors.random(extra) < self.ber).astype(np.uint8)
        bits = np.concatenate([self.bits, new_bits])
        index = np.arange(have, have + extra)
        jitter = np.clip(self.random.normal(0.0, self.rj, extra), -0.3, 0.3)
        jitter += self.dj * np.sin(2 * np.pi * index / self.dj_period)
        if self.isi:
            run = np.ones(extra)
            for back in range(2, 5):
                same = np.zeros(extra, dtype=bool)
                valid = index - back >= 0
                previous = bits[np.maximum(index - 1, 0)]
                earlier = bits[np.maximum(index - back, 0)]
                same[valid] = earlier[valid] == previous[valid]
                run += np.where(same & (run == back - 1), 1, 0)
            jitter += self.isi * (run - 2.5) / 1.5
        self.bits = bits
        self.edges = np.concatenate([self.edges, index + jitter])

    # Send another user pattern from the first UI that no word has sampled yet
    def switch_pattern(self, user_pattern):
        keep = int(self.tau) + 2
        self.bits = self.bits[:keep]
        self.clean = self.clean[:keep]
        self.edges = self.edges[:keep]
        self.user_pattern = np.array(user_pattern, dtype=np.uint8)

    def continue_prbs(self, count):
        n, m = PRBS_TAPS[self.pattern]
        tail = self.clean[-n:]
        state = 0
        for bit in tail:
            state = (state << 1) | int(bit)
        out = np.empty(count, dtype=np.uint8)
        mask = (1 << n) - 1
        for index in range(count):
            bit = ((state >> (m - 1)) ^ (state >> (n - 1))) & 1
            state = ((state << 1) | bit) & mask
            out[index] = bit
        return out

    # slicer output for a run of words at one code
    def words(self, count, code):
        samples = count * 128
        j = self.sample_index + np.arange(samples)
        offset = -self.ppm * 1e-6
        if self.ssc_ppm:
            position = (j % self.ssc_period) / self.ssc_period
            triangle = 1 - np.abs(2 * position - 1)
            offset = offset - self.ssc_ppm * 1e-6 * triangle
        steps = (1 + offset) / 16.0 * np.ones(samples)
        tau = self.tau + np.concatenate([[0.0], np.cumsum(steps)[:-1]])
        self.tau = float(tau[-1] + steps[-1])
        self.sample_index += samples

        threshold = code - self.crossing
        if threshold <= -self.swing:
            values = np.ones(samples, dtype=np.uint8)
        elif threshold >= self.swing:
            values = np.zeros(samples, dtype=np.uint8)
        else:
            shift = threshold / self.swing * self.rise / 2
            self.ensure(int(tau[-1]) + 8)
            k = np.floor(tau).astype(np.int64)
            k = np.maximum(k, 1)
            bits = self.bits

            def edge_time(index):
                rising = (bits[index - 1] == 0) & (bits[index] == 1)
                falling = (bits[index - 1] == 1) & (bits[index] == 0)
                return self.edges[index] + shift * rising - shift * falling

            here = edge_time(k)
            after = edge_time(k + 1)
            values = bits[k].copy()
            values = np.where(tau < here, bits[k - 1], values)
            values = np.where(tau >= after, bits[k + 1], values)
            values = values.astype(np.uint8)

        packed = np.packbits(values.reshape(count, 128), axis=1, bitorder='little')
        return [int.from_bytes(row.tobytes(), 'little') for row in packed]
