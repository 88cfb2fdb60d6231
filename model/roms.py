import math
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

RRC_PHASES = 16
RRC_TAPS = 8
RRC_BITS = 10
RRC_PEAK = 384
RRC_ROLLOFF = 0.20

SIN_BITS = 12
SIN_AMPLITUDE = 2047
SIN_DEPTH = 512
SIN_QUARTER = 256


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def rrc_pulse(t, rolloff):
    """Root-raised-cosine pulse of unit symbol period, g(0) = 1 - b + 4 b / pi."""
    b = rolloff
    if abs(t) < 1e-12:
        return 1.0 - b + 4.0 * b / math.pi
    if b > 0 and abs(abs(t) - 1.0 / (4.0 * b)) < 1e-12:
        return b / math.sqrt(2.0) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * b))
                                     + (1 - 2 / math.pi) * math.cos(math.pi / (4 * b)))
    numerator = math.sin(math.pi * t * (1 - b)) + 4 * b * t * math.cos(math.pi * t * (1 + b))
    return numerator / (math.pi * t * (1 - (4 * b * t) ** 2))


def rrc_scale(rolloff=RRC_ROLLOFF):
    peak = max(abs(rrc_pulse(3 + p / RRC_PHASES - k, rolloff))
               for p in range(RRC_PHASES) for k in range(RRC_TAPS))
    return RRC_PEAK / peak


def rrc_rom(rolloff=RRC_ROLLOFF):
    scale = rrc_scale(rolloff)
    return [[round_half_away(scale * rrc_pulse(3 + p / RRC_PHASES - k, rolloff))
             for k in range(RRC_TAPS)] for p in range(RRC_PHASES)]


def sin_rom():
    return [round_half_away(SIN_AMPLITUDE * math.sin(2 * math.pi * index / 1024))
            if index <= SIN_QUARTER else 0 for index in range(SIN_DEPTH)]


def to_hex(value, bits):
    digits = (bits + 3) // 4
    return format(value & ((1 << bits) - 1), "0%dx" % digits)


def from_hex(text, bits):
    value = int(text, 16)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def read_hex(path, bits):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(from_hex(line, bits))
    return values


def load_rrc(path=None):
    flat = read_hex(path or CASES / "rrc_rom.hex", RRC_BITS)
    if len(flat) != RRC_PHASES * RRC_TAPS:
        raise ValueError("rrc_rom.hex holds %d taps, expected %d" % (len(flat), RRC_PHASES * RRC_TAPS))
    return [flat[p * RRC_TAPS:(p + 1) * RRC_TAPS] for p in range(RRC_PHASES)]


def load_sin(path=None):
    table = read_hex(path or CASES / "sin_rom.hex", SIN_BITS)
    if len(table) != SIN_DEPTH:
        raise ValueError("sin_rom.hex holds %d entries, expected %d" % (len(table), SIN_DEPTH))
    return table
