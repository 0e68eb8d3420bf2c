"""Seeded backplane channel that feeds ADC words to the lane tile model."""

import numpy as np

SYMBOLS = 32
OVERSAMPLE = 1024
SINC_SPAN = 8
REFLECTION_RANGE = (96, 351)


class Channel:
    """NRZ symbols through a pulse response with ISI and reflections, sampled by a 6-bit ADC.

    The pulse is band-limited: its samples at whole UI are the cursors (amplitude times
    pre, 1, post...), and a reflection is a delayed, scaled copy of the whole pulse.
    Sample n is taken at time n + phase, where phase is the caller's offset plus a drift
    of drift_ppm, so a later phase moves the pre-cursor towards the main cursor. The
    offset can follow the tile's phase code (set_phase_code, code/256 UI).

    amplitude and noise are in ADC LSB. reflections is a list of (delay in UI, gain);
    None draws one or two at random from the seed. pattern, if given, is a list of bits
    (1 for +1) sent over and over instead of random symbols.
    """

    def __init__(self, seed=1, amplitude=12.0, pre=0.12, post=(0.40, 0.12, 0.04),
                 reflections=None, noise=0.6, drift_ppm=0.0, phase=0.0, pattern=None):
        # separate streams, so that bulk and word-by-word use give the same samples
        draw, symbols, noise_stream = np.random.SeedSequence(seed).spawn(3)
        self.rng = np.random.default_rng(draw)
        self.symbol_rng = np.random.default_rng(symbols)
        self.noise_rng = np.random.default_rng(noise_stream)
        self.amplitude = float(amplitude)
        self.noise = float(noise)
        self.drift = drift_ppm * 1e-6
        self.offset = float(phase)
        self.pattern = None if pattern is None else np.array(pattern, dtype=np.int8) & 1
        self.cursors = [pre, 1.0] + list(post)

        if reflections is None:
            count = int(self.rng.integers(1, 3))
            delays = self.rng.choice(np.arange(REFLECTION_RANGE[0] + 4,
                                               REFLECTION_RANGE[1] - 4),
                                     size=count, replace=False)
            reflections = [(int(d), float(self.rng.choice([-1, 1]) * self.rng.uniform(0.08, 0.15)))
                           for d in sorted(delays)]
        for delay, _ in reflections:
            if not REFLECTION_RANGE[0] <= delay <= REFLECTION_RANGE[1]:
                raise ValueError(f"reflection delay {delay} outside 96 .. 351 UI")
        self.reflections = [(int(d), float(g)) for d, g in reflections]

        # lags that carry the pulse: sample n sees symbol n - lag
        first = -1 - SINC_SPAN
        last = len(post) + SINC_SPAN
        lags = set(range(first, last + 1))
        for delay, _ in self.reflections:
            lags.update(range(delay + first, delay + last + 1))
        self.lags = np.array(sorted(lags))
        self.reach = int(self.lags.max())
        self.lead = int(-self.lags.min())

        # pulse on a fine grid, for linear interpolation at any phase
        self.grid_start = float(self.lags.min() - 2)
        span = float(self.lags.max() + 3) - self.grid_start
        times = self.grid_start + np.arange(int(span * OVERSAMPLE) + 2) / OVERSAMPLE
        self.pulse = self._pulse(times)

        # symbol levels with zeros ahead of the first symbol, so sample n reads index n + reach - lag
        self.bits = np.zeros(0, dtype=np.int8)
        self.levels = np.zeros(self.reach)
        self.gather = np.arange(SYMBOLS)[:, None] + self.reach - self.lags[None, :]
        self._extend()
        self.word_index = 0
        self._code = None

    def _pulse(self, times):
        shape = np.zeros_like(times)
        copies = [(0, 1.0)] + self.reflections
        for delay, gain in copies:
            for i, cursor in enumerate(self.cursors):
                offset = times - delay - (i - 1)
                window = np.where(np.abs(offset) < SINC_SPAN,
                                  0.5 + 0.5 * np.cos(np.pi * offset / SINC_SPAN), 0.0)
                shape += gain * cursor * np.sinc(offset) * window
        return self.amplitude * shape

    def pulse_at(self, times):
        """Pulse response at times in UI from the main cursor, in LSB."""
        position = (np.asarray(times, dtype=float) - self.grid_start) * OVERSAMPLE
        index = np.floor(position).astype(np.int64)
        fraction = position - index
        return self.pulse[index] * (1.0 - fraction) + self.pulse[index + 1] * fraction

    def _extend(self, count=4096):
        if self.pattern is not None:
            start = len(self.bits)
            new = self.pattern[(start + np.arange(count)) % len(self.pattern)]
        else:
            new = self.symbol_rng.integers(0, 2, size=count, dtype=np.int8)
        self.bits = np.concatenate([self.bits, new])
        self.levels = np.concatenate([self.levels, 2.0 * new - 1.0])

    def set_phase_code(self, code):
        """Move the sampling offset to code/256 UI, unwrapping the 8-bit code."""
        code &= 0xFF
        if self._code is not None:
            step = (code - self._code + 128) % 256 - 128
            self.offset += step / 256.0
        else:
            self.offset = code / 256.0
        self._code = code

    def phase_at(self, word_index):
        """Sampling phase in UI of the middle of a word, offset plus drift."""
        return self.offset + self.drift * (SYMBOLS * word_index + SYMBOLS / 2)

    def next_word(self):
        """The next ADC word as a 192-bit integer."""
        return self.words(1)[0]

    def words(self, count):
        """The next count ADC words, at the present offset."""
        first = self.word_index
        last_symbol = SYMBOLS * (first + count) + self.lead
        while last_symbol >= len(self.bits):
            self._extend()

        index = np.arange(first, first + count)
        phases = self.offset + self.drift * (SYMBOLS * index + SYMBOLS / 2)
        taps = self.pulse_at(self.lags[None, :] + phases[:, None])

        if count <= 16:
            values = self.levels[SYMBOLS * index[:, None, None] + self.gather[None, :, :]]
            samples = np.einsum("wsl,wl->ws", values, taps)
        else:
            samples = np.zeros((count, SYMBOLS))
            for j, lag in enumerate(self.lags):
                start = SYMBOLS * first + self.reach - lag
                shifted = self.levels[start:start + SYMBOLS * count].reshape(count, SYMBOLS)
                samples += shifted * taps[:, j:j + 1]
        samples += self.noise * self.noise_rng.standard_normal(samples.shape)
        codes = np.clip(np.rint(samples), -32, 31).astype(np.int64)

        self.word_index += count
        return [_pack(row) for row in codes]

    def symbols(self, word_index):
        """Transmitted symbols of a word as a 32-bit decision word (bit s is 1 for +1)."""
        chunk = self.bits[SYMBOLS * word_index:SYMBOLS * (word_index + 1)]
        return int(np.packbits(chunk.astype(np.uint8), bitorder="little").view("<u4")[0])


def _pack(samples):
    fields = (samples & 63).astype(np.uint32).reshape(8, 4)
    triples = fields[:, 0] | (fields[:, 1] << 6) | (fields[:, 2] << 12) | (fields[:, 3] << 18)
    return int.from_bytes(triples.astype("<u4").view(np.uint8).reshape(8, 4)[:, :3].tobytes(),
                          "little")
