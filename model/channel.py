import math
from dataclasses import dataclass

import numpy as np

from model import roms

SATELLITE_SPAN = 16
APSK_RATIO = 2.85
APSK_OUTER = 127


def apsk16_map():
    """16APSK 4+12, outer ring at full 8-bit scale. Entries are {Q, I} words."""
    inner = APSK_OUTER / APSK_RATIO
    points = [inner * np.exp(1j * (math.pi / 4 + k * math.pi / 2)) for k in range(4)]
    points += [APSK_OUTER * np.exp(1j * (math.pi / 12 + k * math.pi / 6)) for k in range(12)]
    words = []
    for point in points:
        i = roms.round_half_away(point.real)
        q = roms.round_half_away(point.imag)
        words.append((i & 0xFF) | (q & 0xFF) << 8)
    return words


def map_points(words):
    out = []
    for word in words:
        i = word & 0xFF
        q = word >> 8 & 0xFF
        out.append(complex(i - 256 if i > 127 else i, q - 256 if q > 127 else q))
    return np.array(out)


def rrc_vector(t, rolloff):
    t = np.asarray(t, dtype=float)
    b = rolloff
    out = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1 / (4 * b)) < 1e-9
    rest = ~(centre | edge)
    tr = t[rest]
    out[rest] = ((np.sin(np.pi * tr * (1 - b)) + 4 * b * tr * np.cos(np.pi * tr * (1 + b)))
                 / (np.pi * tr * (1 - (4 * b * tr) ** 2)))
    out[centre] = roms.rrc_pulse(0.0, b)
    out[edge] = roms.rrc_pulse(1 / (4 * b), b)
    return out


def shaped(points, times, rolloff=roms.RRC_ROLLOFF, span=SATELLITE_SPAN):
    """Sum of points[j] g(t - j) at each time, with the pulse cut at +-span symbols."""
    times = np.asarray(times, dtype=float)
    base = np.floor(times).astype(np.int64)
    out = np.zeros(len(times), dtype=complex)
    for lag in range(-span, span + 1):
        index = base - lag
        ok = (index >= 0) & (index < len(points))
        pulse = rrc_vector(times - index, rolloff)
        out[ok] += points[index[ok]] * pulse[ok]
    return out


@dataclass
class Echo:
    """Satellite echo and downlink impairments, times in symbols, frequencies in cycles a sample."""
    start: float
    rate: float
    frequency: float
    phase: float
    amplitude: float = 110.0
    extra_delay: float = 1.5
    extra_gain: complex = 0.16 * np.exp(1j * 2.1)
    far_level: float = -10.0
    noise_level: float = -20.0


def downlink(points, echo, samples, rng):
    """Returns the clean echo, the far signal plus noise, the echo times and the echo scale."""
    n = np.arange(samples)
    times = echo.start + n * echo.rate / 4
    main = shaped(points, times)
    extra = shaped(points, times - echo.extra_delay * echo.rate / 4)
    scale = echo.amplitude / np.sqrt(np.mean(np.abs(main) ** 2))
    carrier = np.exp(2j * np.pi * (echo.phase + echo.frequency * n))
    clean = scale * carrier * (main + echo.extra_gain * extra)

    # far terminal: QPSK with its own clock and carrier
    far_symbols = (rng.integers(0, 2, samples // 4 + 64) * 2 - 1
                   + 1j * (rng.integers(0, 2, samples // 4 + 64) * 2 - 1))
    far_times = 24 + rng.random() + n * (1 + 37e-6) / 4
    far = shaped(far_symbols, far_times)
    far *= np.exp(2j * np.pi * (rng.random() + 1.3e-3 * n))
    far *= echo.amplitude * 10 ** (echo.far_level / 20) / np.sqrt(np.mean(np.abs(far) ** 2))

    noise = (rng.standard_normal(samples) + 1j * rng.standard_normal(samples)) / np.sqrt(2)
    noise *= echo.amplitude * 10 ** (echo.noise_level / 20)
    return clean, far + noise, times, scale


def quantize(signal, bits=10):
    top = (1 << (bits - 1)) - 1
    i = np.clip(np.round(signal.real), -top - 1, top).astype(np.int64)
    q = np.clip(np.round(signal.imag), -top - 1, top).astype(np.int64)
    return i, q
