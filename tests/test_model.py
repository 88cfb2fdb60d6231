import math
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import pcc_model, pipeline, roms, scenarios

import numpy as np
import pytest

# fixed point against the float rendering, in LSB of each signal
RESIDUAL_RMS_LIMIT = 1.0
RESIDUAL_PEAK_LIMIT = 3
DETECTOR_PEAK_LIMIT = 6
POWER_LIMIT = 0.01

# the floor in the power average settles half a step, 128 LSB, below the mean
POWER_FLOOR_BIAS = 128

MODEL = pcc_model.Model()


def float_run(config, symbols, smp_i, smp_q, smp_valid, rolloff=roms.RRC_ROLLOFF):
    """The open-loop datapath in floating point: unrounded pulse, exact trigonometry, no
    saturation. The NCO phases are quantized as in the fixed-point model."""
    scale = roms.rrc_scale(rolloff)
    pulse = [[scale * roms.rrc_pulse(3 + p / 16 - k, rolloff) for k in range(8)] for p in range(16)]
    points = [complex(pcc_model.signed(config.map[v], 8), pcc_model.signed(config.map[v] >> 8, 8))
              for v in symbols]
    taps = config.eq_taps
    weights = [complex(re, im) * 256 for re, im in config.taps]
    count = len(smp_i)
    history = [0j] * taps
    updates = [None] * (pcc_model.LMS_DELAY + 1)
    theta = config.tinit
    psi = config.cinit
    offset = 0
    out = {name: np.zeros(count, dtype=complex) for name in ("y", "echo", "res")}
    err_c = np.zeros(count)
    power = np.zeros(count)
    level = 0.0
    for n in range(count):
        phase = theta >> 28
        x = sum(pulse[phase][k] * points[offset + k] for k in range(8)) / 256
        angle = psi >> 22
        y = x * (2047 / 2048) * complex(math.cos(2 * math.pi * angle / 1024),
                                         math.sin(2 * math.pi * angle / 1024))
        history = [y] + history[:-1]
        echo = sum(weights[t] / 2 ** 22 * history[t] for t in range(taps))
        s = complex(smp_i[n], smp_q[n])
        r = s - echo
        update = None
        if smp_valid[n] and not config.freeze:
            update = [r * history[t].conjugate() / 2 ** config.mu for t in range(taps)]
        updates.append(update)
        late = updates.pop(0)
        if late is not None:
            weights = [weights[t] + late[t] for t in range(taps)]
        err_c[n] = (s * y.conjugate()).imag / 64
        if smp_valid[n]:
            level += (abs(r) ** 2 - level) / 256
        power[n] = level
        out["y"][n], out["echo"][n], out["res"][n] = y, echo, r
        theta += config.tstep
        offset += theta >> 32
        theta &= pcc_model.MASK32
        psi = (psi + config.cfreq) & pcc_model.MASK32
    return out, err_c, power


def run_case(name, eq_taps=3, scenario=None):
    case = scenarios.build(scenario or scenarios.by_name(name), eq_taps)
    trace = MODEL.run(case.config, case.symbols, case.smp_i, case.smp_q, case.smp_valid)
    return case, trace


def read_words(path):
    return [line.strip() for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


# ROMs

def test_rrc_rom_shape():
    rom = roms.load_rrc()
    flat = [tap for phase in rom for tap in phase]
    assert max(abs(tap) for tap in flat) == roms.RRC_PEAK
    assert rom[0][3] == roms.RRC_PEAK
    assert all(-512 <= tap < 512 for tap in flat)
    for p in range(1, 16):
        for k in range(8):
            assert rom[p][k] == rom[16 - p][7 - k]


def test_rom_files_match_generators():
    for name, text in {**roms.rrc_files(), **roms.sin_files()}.items():
        assert (ROOT / name).read_text() == text, name


def test_sine_cosine_from_quarter_table():
    for angle in range(1024):
        cs, sn = MODEL.cos_sin[angle]
        assert cs == roms.round_half_away(2047 * math.cos(2 * math.pi * angle / 1024)), angle
        assert sn == roms.round_half_away(2047 * math.sin(2 * math.pi * angle / 1024)), angle


# fixed point against floating point

@pytest.mark.parametrize("name", ["frozen_ph4", "frozen_ph8", "frozen_ph12", "frozen_walk"])
def test_fixed_point_matches_float(name):
    case, trace = run_case(name)
    reference, err_c, power = float_run(case.config, case.symbols, case.smp_i, case.smp_q,
                                        case.smp_valid)
    valid = case.smp_valid == 1
    residual = trace.res_i + 1j * trace.res_q
    difference = np.abs(residual - reference["res"])[valid]
    assert np.sqrt(np.mean(difference ** 2)) < RESIDUAL_RMS_LIMIT
    assert np.max(difference) < RESIDUAL_PEAK_LIMIT

    instants = (trace.instant == 1) & valid
    assert np.max(np.abs(trace.err_c[instants] - err_c[instants])) < DETECTOR_PEAK_LIMIT
    assert abs((trace.pres[-1] + POWER_FLOOR_BIAS) / power[-1] - 1) < POWER_LIMIT


# closed loops

def test_loops_converge_on_acquire():
    case, trace = run_case("acquire")
    samples = case.scenario.samples
    quarter = slice(samples - samples // 4, samples)

    timing = case.times - (trace.symbol + 3 + trace.theta / 2 ** 32)
    assert abs(case.scenario.timing_offset) > 0.3
    assert abs(np.mean(timing[quarter])) < 0.12
    assert np.std(timing[quarter]) < 0.01

    carrier = (case.truth_phase - trace.psi / 2 ** 32 + 0.5) % 1 - 0.5
    assert abs(carrier[0]) > 0.1
    assert abs(np.mean(carrier[quarter])) < 0.03
    assert np.std(carrier[quarter]) < 0.005

    # the carrier integrator takes up the frequency offset
    offset = case.scenario.frequency_offset * 2 ** 32
    assert abs(np.mean(trace.integ_c[samples // 2:]) - offset) < 0.25 * abs(offset)

    for flag in (trace.tlock, trace.clock):
        assert flag[samples // 2:].all()

    window = slice(samples - samples // 4, samples)
    sample_power = np.sum(case.smp_i[window] ** 2 + case.smp_q[window] ** 2)
    residual_power = np.sum(trace.res_i[window] ** 2 + trace.res_q[window] ** 2)
    assert 10 * np.log10(sample_power / residual_power) > 8.5


# timing detector bias, loops open, echo on its main path alone

DETECTOR_SAMPLES = 6000
PHASE_STEP = 1 / 16


def detector_zero(midpoint, phase):
    """Zero of the mean timing error, in symbols of echo delay, between -1/16 and +1/16."""
    model = pcc_model.Model(midpoint=midpoint)
    means = []
    for offset in (-PHASE_STEP, PHASE_STEP):
        scenario = scenarios.Scenario("detector", DETECTOR_SAMPLES, 100 + phase, tinit=phase << 28,
                                      timing_offset=offset, single_path=True)
        case = scenarios.build(scenario, 2)
        trace = model.run(case.config, case.symbols, case.smp_i, case.smp_q, case.smp_valid)
        instants = np.flatnonzero(trace.instant)[4:]
        assert set(trace.phase[instants].tolist()) == {phase}
        means.append(np.mean(trace.err_t[instants]))
    low, high = means
    assert low < high
    return -PHASE_STEP + 2 * PHASE_STEP * -low / (high - low)


@pytest.mark.parametrize("phase", range(4))
def test_blended_midpoint_zero_on_echo_timing(phase):
    zero = detector_zero("blend", phase)
    assert abs(zero) < PHASE_STEP / 2, "zero at %.4f symbol" % zero


def test_released_midpoint_zero_off_timing():
    # the released rule misses the bar at the latest instant phase
    zero = detector_zero("second", 3)
    assert zero < -PHASE_STEP / 2, "zero at %.4f symbol" % zero


def test_carrier_result_applies_after_latency():
    case = scenarios.build(scenarios.by_name("acquire"), 3)
    trace = MODEL.run(case.config, case.symbols[:400], case.smp_i[:1200], case.smp_q[:1200],
                      case.smp_valid[:1200])
    instants = np.flatnonzero(trace.instant)
    changes = np.flatnonzero(np.diff(trace.cstep)) + 1
    assert len(changes) > 100
    assert set(changes) <= set(instants + pipeline.L_C)
    changes = np.flatnonzero(np.diff(trace.tstep)) + 1
    assert set(changes) <= set(instants + pipeline.L_T)


def test_slip_moves_window_by_one_symbol():
    case = scenarios.build(scenarios.by_name("frozen_ph4"), 3)
    args = (case.config, case.symbols, case.smp_i[:800], case.smp_q[:800], case.smp_valid[:800])
    plain = MODEL.run(*args)
    slipped = MODEL.run(*args, slips=[(300, 1), (500, -1)])
    assert (slipped.symbol[:300] == plain.symbol[:300]).all()
    assert (slipped.symbol[300:500] == plain.symbol[300:500] + 1).all()
    assert (slipped.symbol[500:] == plain.symbol[500:]).all()


# committed vectors

def test_vectors_are_current():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_vectors.py"), "--check"],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    size = sum(path.stat().st_size for path in (ROOT / "tests" / "cases").iterdir())
    assert size < 5_000_000


def test_stop_vectors_are_current():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_stop_vectors.py"), "--check"],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("name", [scenario.name for scenario in scenarios.SCENARIOS])
def test_vectors_replay(name):
    cases = ROOT / "tests" / "cases"
    eq_taps = pcc_model.eq_taps_from_package()

    writes = []
    for word in read_words(cases / (name + "_regs.hex")):
        if word.upper() == "FFFFFFFF00000000":
            break
        writes.append((int(word[:8], 16), int(word[8:], 16)))
    assert writes[-1][0] == pcc_model.ADDR["CTRL"] and writes[-1][1] & pcc_model.CTRL_ENABLE
    config = pcc_model.Config.from_registers(writes, eq_taps)

    symbols = [int(word, 16) for word in read_words(cases / (name + "_sym.hex"))]
    samples = [int(word, 16) for word in read_words(cases / (name + "_smp.hex"))]
    info = [int(word, 16) for word in read_words(cases / (name + "_info.hex"))]
    assert len(symbols) % 8 == 0 and config.delay == len(symbols) == info[0] == info[2]
    assert len(samples) == info[1]

    smp_valid = [word >> 20 & 1 for word in samples]
    smp_i = [pcc_model.signed(word >> 10, 10) for word in samples]
    smp_q = [pcc_model.signed(word, 10) for word in samples]
    trace = MODEL.run(config, symbols, smp_i, smp_q, smp_valid)

    expected = [int(word, 16) for word in read_words(cases / (name + "_res.hex"))]
    produced = [valid << 24 | (i & 0xFFF) << 12 | (q & 0xFFF)
                for valid, i, q in zip(smp_valid, trace.res_i.tolist(), trace.res_q.tolist())]
    assert produced == expected
    assert info[3] == int(trace.tlock[-1]) | int(trace.clock[-1]) << 1
    assert info[5:8] == [int(trace.pres[-1]), int(trace.psmp[-1]), int(np.sum(trace.instant))]


def test_pipeline_file():
    words = [int(word, 16) for word in read_words(ROOT / "tests" / "cases" / "pipeline.hex")]
    assert words == [pipeline.START, pipeline.LAT_RES, pipeline.L_C, pipeline.L_T]
