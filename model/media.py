"""Synthetic HAMR sector"""

import math

import numpy as np

# Channel at the zone's true density
T50 = 2.2
PEAK = 44.0
PHASE = -2.6
JITTER = 0.06
ERASURE = 0.12
TRANSITION_SHIFT = 0.18
ASYMMETRY = 0.0038
SATURATION = 63.0
NOISE = 2.4

# Zone default, designed for a narrower pulse and a lower amplitude
NOMINAL_T50 = 2.0
NOMINAL_PEAK = 38.0


SPAN = 8
erf = np.vectorize(math.erf)


def step_response(t, t50):
    """Perpendicular transition response, an erf step whose derivative has a half width of t50."""
    return erf(np.asarray(t) * 2.0 * math.sqrt(math.log(2.0)) / t50)


def bit_response(t50, phase, taps=11):
    """Sampled response h_i to the symbol a(k-i), in sample steps."""
    i = np.arange(taps)
    return 0.5 * (step_response(phase + i + 0.5, t50) - step_response(phase + i - 0.5, t50))


def write_bits(rng, count, lead=16, trail=16):
    """Random written bits, with earlier and later track bits around the sector."""
    return rng.integers(0, 2, size=lead + count + trail)


def readback(rng, bits, lead, count):
    """Quantised 8-bit samples of bits lead to lead + count - 1."""
    a = 2.0 * bits - 1.0
    scale = 2.0 * math.sqrt(math.log(2.0)) / T50

    # erode one-bit islands, which weakens their magnetization
    island = np.zeros_like(a)
    island[1:-1] = (a[1:-1] != a[:-2]) & (a[1:-1] != a[2:])
    magnetization = a * (1.0 - ERASURE * island)
    amplitude = 0.5 * (magnetization[1:] - magnetization[:-1])

    # shift transitions that follow a transition one bit earlier, and add jitter
    close = np.zeros_like(amplitude)
    close[1:] = a[1:-1] != a[:-2]
    position = np.arange(len(amplitude)) + 0.5 - TRANSITION_SHIFT * close
    position = position + rng.normal(0.0, JITTER, size=len(amplitude))

    # add settled transitions, then the transitions near each sample instant
    times = np.arange(lead, lead + count) + PHASE
    nearest = np.floor(times).astype(int)
    settled = np.concatenate(([0.0], np.cumsum(2.0 * amplitude)))
    signal = magnetization[0] + settled[nearest - SPAN]
    for offset in range(-SPAN, SPAN):
        n = nearest + offset
        signal = signal + amplitude[n] * (1.0 + erf((times - position[n]) * scale))

    # head asymmetry, preamplifier saturation and electronics noise
    volts = PEAK * signal
    volts = volts + ASYMMETRY * volts * volts
    volts = SATURATION * np.tanh(volts / SATURATION)
    volts = volts + rng.normal(0.0, NOISE, size=count)
    return np.clip(np.rint(volts), -128, 127).astype(int).tolist()


def nominal_coefficients():
    """Zone default set, linear only, from a narrower and weaker pulse than the media has."""
    h = NOMINAL_PEAK * bit_response(NOMINAL_T50, PHASE)
    return [int(round(8 * value)) for value in h] + [0] * 10


def sector(seed, count=36864, lead=16):
    """Return (written bits from bit 0, samples) for one synthetic sector."""
    rng = np.random.default_rng(seed)
    bits = write_bits(rng, count, lead)
    samples = readback(rng, bits, lead, count)
    return bits[lead:lead + count].astype(int).tolist(), samples
