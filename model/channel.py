# Transmitter, channel and front end

import math

import numpy as np

UNIT = 32


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(math.pi * rolloff * t) / safe
    limit = (math.pi / 4.0) * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(singular, limit, value)


class Transmitter:

    def __init__(self, pairs, seed):
        rng = np.random.default_rng(seed)
        levels = np.array([-3, -1, 1, 3])
        self.s1 = levels[rng.integers(0, 4, pairs)] + 1j * levels[rng.integers(0, 4, pairs)]
        self.s2 = levels[rng.integers(0, 4, pairs)] + 1j * levels[rng.integers(0, 4, pairs)]

    # map pairs onto both polarizations
    def polarizations(self):
        x = np.empty(2 * len(self.s1), dtype=complex)
        y = np.empty_like(x)
        x[0::2] = self.s1
        x[1::2] = -np.conj(self.s2)
        y[0::2] = self.s2
        y[1::2] = np.conj(self.s1)
        return x, y


class Channel:

    def __init__(self, h1=1.0, h2=0.0, snr_db=None, delay=0.0, delay_steps=(), drift=0.0,
                 carrier_offset=0.0, phase_deg=0.0, phase_steps=(), rolloff=0.2, span=8, seed=0):
        self.h1 = complex(h1)
        self.h2 = complex(h2)
        self.snr_db = snr_db
        self.delay = delay
        self.delay_steps = list(delay_steps)
        self.drift = drift
        self.carrier_offset = carrier_offset
        self.phase_deg = phase_deg
        self.phase_steps = list(phase_steps)
        self.rolloff = rolloff
        self.span = span
        self.seed = seed

    def event_pairs(self):
        return sorted({pair for pair, _ in self.phase_steps} | {pair for pair, _ in self.delay_steps})

    def describe(self):
        parts = [
            f"h1={self.h1.real:+.3f}{self.h1.imag:+.3f}j",
            f"h2={self.h2.real:+.3f}{self.h2.imag:+.3f}j",
            "snr_db=" + ("none" if self.snr_db is None else f"{self.snr_db:g}"),
            f"delay_symbols={self.delay:g}",
            f"carrier_cycles_per_symbol={self.carrier_offset:g}",
            f"phase_deg={self.phase_deg:g}",
        ]
        if self.drift:
            parts.append(f"drift_symbols_per_symbol={self.drift:g}")
        for pair, step in self.phase_steps:
            parts.append(f"phase_step_deg={step:g}@pair{pair}")
        for pair, step in self.delay_steps:
            parts.append(f"delay_step_symbols={step:g}@pair{pair}")
        parts.append(f"rolloff={self.rolloff:g}")
        return " ".join(parts)


class FrontEnd:

    def __init__(self, channel, transmitter):
        self.channel = channel
        x, y = transmitter.polarizations()
        self.stream = channel.h1 * x + channel.h2 * y
        count = len(self.stream)
        index = np.arange(count)

        # set carrier phase and delay per sample
        phase = 2 * math.pi * channel.carrier_offset * index + math.radians(channel.phase_deg)
        for pair, step in channel.phase_steps:
            phase[2 * pair:] += math.radians(step)
        self.rotation = np.exp(1j * phase)
        delay = channel.delay + channel.drift * index
        for pair, step in channel.delay_steps:
            delay[2 * pair:] += step
        self.delay = delay

        # draw the sample noise
        if channel.snr_db is None:
            self.noise = np.zeros(count, dtype=complex)
        else:
            rng = np.random.default_rng(channel.seed + 7919)
            power = 10.0 * (abs(channel.h1) ** 2 + abs(channel.h2) ** 2)
            sigma = math.sqrt(power / 10 ** (channel.snr_db / 10) / 2)
            self.noise = sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        self.offsets = np.arange(-channel.span + 1, channel.span + 1)

    # interpolate samples at offset mu
    def samples(self, js, mu):
        js = np.asarray(js)
        times = js + mu - self.delay[js]
        base = np.floor(times).astype(int)
        taps = base[:, None] + self.offsets[None, :]
        weights = raised_cosine(times[:, None] - taps, self.channel.rolloff)
        inside = (taps >= 0) & (taps < len(self.stream))
        values = np.where(inside, self.stream[np.clip(taps, 0, len(self.stream) - 1)], 0.0)
        clean = (weights * values).sum(axis=1)
        return clean * self.rotation[js] + self.noise[js]


def quantize(values):
    codes_i = np.clip(np.floor(np.real(values) * UNIT + 0.5), -128, 127).astype(int)
    codes_q = np.clip(np.floor(np.imag(values) * UNIT + 0.5), -128, 127).astype(int)
    return codes_i, codes_q
