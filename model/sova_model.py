"""Mamore-SOVA reference model"""

import numpy as np

CODEWORD_BITS = 36864
FIT_WINDOW = 2048
COEFFICIENTS = 21
LINEAR_TERMS = 11
SURVIVOR_DEPTH = 32
RELIABILITY_WINDOW = 16
METRIC_BITS = 18
METRIC_MODULUS = 1 << METRIC_BITS
METRIC_MASK = METRIC_MODULUS - 1
METRIC_HALF = METRIC_MODULUS >> 1
ACCUMULATOR_BITS = 20
ACCUMULATOR_FRACTION = 8
ERROR_POWER_BITS = 34

SAMPLES_PER_BEAT = 4
SOFT_PER_BEAT = 16
CAPTURE_MACRO_SAMPLES = 4096
CAPTURE_LANES = 16
SOFT_LANES = 32
SOFT_MACRO_WORDS = 256

MARKER = 0x5A
PAYLOAD_BITS = 31
KERNEL_PAYLOAD_WORDS = 9
KERNEL_SET_BITS = 252

CAPTURE = 1
PASS = 2
KERNEL_WRITE = 3
KERNEL_READ = 4
CONFIG_WRITE = 5
CONFIG_READ = 6
STATUS_READ = 7

RESET = 0
CAPTURE_DONE = 1
PASS_DONE = 2
KERNEL_DATA = 3
CONFIG_DATA = 4
STATUS = 5
ERROR = 15

BUSY = 1
NO_CAPTURE = 2
NO_DECISIONS = 3
BAD_COMMAND = 4
BAD_HEADER = 5
TRUNCATED = 6

FIT_CTRL = 0
SO_CTRL = 1
MU_SHIFT_RESET = 2
REL_SHIFT_RESET = 9
SCALE_RESET = 0


# Arithmetic helpers

def signed(value, bits):
    """Read the low bits of an integer as a two's complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    """Clamp to the signed range of the given width (sat_n)."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def symbol(bit):
    """Map a written bit to its symbol, 1 to +1 and 0 to -1."""
    return 2 * bit - 1


def state_bits(num_states):
    """Return m for a trellis of 2^m states."""
    if num_states not in (8, 16):
        raise ValueError(f"NUM_STATES must be 8 or 16, not {num_states}")
    return num_states.bit_length() - 1


# Expected samples

def expected_table(coeffs, num_states=16):
    """Expected-sample table T[P] for the 2^(m+1) patterns, in eighths."""
    m = state_bits(num_states)
    h = coeffs[:LINEAR_TERMS]
    g = coeffs[LINEAR_TERMS:]
    table = []
    for pattern in range(1 << (m + 1)):
        a = [symbol((pattern >> (m - i)) & 1) for i in range(m + 1)]
        total = sum(h[i] * a[i] for i in range(m + 1))
        total += sum(g[i] * a[i] * a[i + 1] for i in range(m))
        table.append(saturate(total, 12))
    return table


def tail_bits(num_states):
    """Number of survivor bits that the tail correction reads."""
    return 10 - state_bits(num_states)


def tail(coeffs, num_states, pattern, survivor):
    """Tail correction of one branch from its pattern and the survivor of p_x."""
    m = state_bits(num_states)
    h = coeffs[:LINEAR_TERMS]
    g = coeffs[LINEAR_TERMS:]
    a = [symbol((pattern >> (m - i)) & 1) for i in range(m + 1)]
    a += [symbol((survivor >> (i - m - 1)) & 1) for i in range(m + 1, 11)]
    total = sum(h[i] * a[i] for i in range(m + 1, 11))
    total += sum(g[i] * a[i] * a[i + 1] for i in range(m, 10))
    return total


def branch_metric_table(coeffs, num_states=16):
    """Branch metrics indexed by [sample + 128][(P << tail_bits) | survivor bits]."""
    width = tail_bits(num_states)
    table = expected_table(coeffs, num_states)
    expected = np.empty(2048, dtype=np.int64)
    for pattern, value in enumerate(table):
        for low in range(1 << width):
            expected[(pattern << width) | low] = value + tail(coeffs, num_states, pattern, low)
    samples = np.arange(-128, 128, dtype=np.int64)[:, None]
    error = np.clip((8 * samples - expected[None, :]) >> 2, -128, 127)
    return error * error


# Extrinsic scale

def extrinsic_scale(reliability, scale=SCALE_RESET):
    """Reliability after the SO_CTRL scale field: 1 gives 3/4, 2 gives 1/2, 0 and 3 give 1."""
    if scale == 1:
        return (3 * reliability) >> 2
    if scale == 2:
        return reliability >> 1
    return reliability


def scaled_output(value, scale=SCALE_RESET):
    """A 4-bit soft output with its reliability scaled and its decided bit kept."""
    return (value & 8) | extrinsic_scale(value & 7, scale)


# Detector

class Detector:
    """Soft-output Viterbi detector, one trellis step per call of step()."""

    window = RELIABILITY_WINDOW

    def __init__(self, coeffs, num_states=16, rel_shift=REL_SHIFT_RESET, scale=SCALE_RESET):
        self.rel_shift = rel_shift
        self.scale = scale
        self.tail_width = tail_bits(num_states)
        self.tail_mask = (1 << self.tail_width) - 1
        self.metric_table = branch_metric_table(coeffs, num_states)

        # index the predecessors and patterns of every state
        states = np.arange(num_states, dtype=np.int64)
        self.predecessors = [((states << 1) & (num_states - 1)) | x for x in (0, 1)]
        self.patterns = [((states << 1) | x) << self.tail_width for x in (0, 1)]
        self.window_bits = np.arange(self.window - 1, dtype=np.int64)

        self.metrics = np.zeros(num_states, dtype=np.int64)
        self.survivors = np.zeros(num_states, dtype=np.int64)
        self.reliabilities = np.zeros((num_states, SURVIVOR_DEPTH), dtype=np.int64)
        self.decisions = np.zeros(num_states, dtype=np.int64)
        self.differences = np.zeros(num_states, dtype=np.int64)

    def step(self, sample):
        """Run one trellis step on a signed 8-bit sample."""
        branch = self.metric_table[sample + 128]

        # add
        previous = self.predecessors
        totals = []
        for x in (0, 1):
            index = self.patterns[x] | (self.survivors[previous[x]] & self.tail_mask)
            totals.append((self.metrics[previous[x]] + branch[index]) & METRIC_MASK)

        # compare and select modulo 2^18
        decision = (((totals[1] - totals[0]) & METRIC_MASK) >= METRIC_HALF).astype(np.int64)
        delta = (totals[0] - totals[1]) & METRIC_MASK
        delta = np.where(delta >= METRIC_HALF, delta - METRIC_MODULUS, delta)
        difference = np.abs(delta)
        self.metrics = np.where(decision == 1, totals[1], totals[0])

        # exchange survivors and update reliabilities
        chosen = np.where(decision == 1, previous[1], previous[0])
        survivor_0 = self.survivors[previous[0]]
        survivor_1 = self.survivors[previous[1]]
        differ = (((survivor_0 ^ survivor_1)[:, None] >> self.window_bits) & 1) == 1
        q = np.minimum(7, difference >> self.rel_shift)
        carried = self.reliabilities[chosen]
        reliabilities = np.empty_like(carried)
        reliabilities[:, 0] = q
        window = carried[:, :self.window - 1]
        reliabilities[:, 1:self.window] = np.where(differ, np.minimum(window, q[:, None]), window)
        reliabilities[:, self.window:] = carried[:, self.window - 1:SURVIVOR_DEPTH - 1]
        self.survivors = ((self.survivors[chosen] << 1) | decision) & 0xFFFFFFFF
        self.reliabilities = reliabilities
        self.decisions = decision
        self.differences = difference

    def soft_output(self):
        """Oldest survivor bit of state 0 with its scaled reliability, as {bit, reliability}."""
        bit = int(self.survivors[0] >> (SURVIVOR_DEPTH - 1)) & 1
        return (bit << 3) | extrinsic_scale(int(self.reliabilities[0, SURVIVOR_DEPTH - 1]), self.scale)


def flush_steps(num_states):
    """Steps after the last sample until the last soft output is out (m + 31)."""
    return state_bits(num_states) + SURVIVOR_DEPTH - 1


def detect(samples, coeffs, num_states=16, rel_shift=REL_SHIFT_RESET, detector_class=Detector,
           scale=SCALE_RESET):
    """Detect a codeword of signed 8-bit samples and return its 4-bit soft outputs in order."""
    detector = detector_class(coeffs, num_states, rel_shift, scale)
    length = len(samples)
    latency = flush_steps(num_states)
    padded = [int(y) for y in samples] + [0] * latency
    soft = []
    for k, sample in enumerate(padded):
        detector.step(sample)
        if k >= latency:
            soft.append(detector.soft_output())
    assert len(soft) == length
    return soft


def decisions_of(soft):
    """Hard decisions (bit 3) of a list of soft outputs."""
    return [(value >> 3) & 1 for value in soft]


# Fit

def regressor(decisions, k):
    """The 21 regressor symbols of sample k, with bits of negative index read as 0."""
    def a(n):
        return symbol(decisions[n]) if n >= 0 else -1
    linear = [a(k - i) for i in range(LINEAR_TERMS)]
    quadratic = [a(k - i) * a(k - i - 1) for i in range(COEFFICIENTS - LINEAR_TERMS)]
    return linear + quadratic


def fit(samples, decisions, coeffs, mu_shift=MU_SHIFT_RESET, window=FIT_WINDOW):
    """Delayed LMS fit over the first window samples (2,048 in a pass), returning (fitted set, error power)."""
    delay = 4
    accumulators = [(c << ACCUMULATOR_FRACTION) & ((1 << ACCUMULATOR_BITS) - 1) for c in coeffs]
    regressors = [regressor(decisions, k) for k in range(window)]
    errors = []
    power = 0

    def update(j):
        step = errors[j] >> mu_shift
        for i, x in enumerate(regressors[j]):
            accumulators[i] = (accumulators[i] + x * step) & ((1 << ACCUMULATOR_BITS) - 1)

    for k in range(window):
        if k >= delay:
            update(k - delay)
        current = [signed(w, ACCUMULATOR_BITS) >> ACCUMULATOR_FRACTION for w in accumulators]
        prediction = sum(c * x for c, x in zip(current, regressors[k]))
        error = saturate(8 * samples[k] - prediction, 12)
        errors.append(error)
        power += error * error

    for j in range(max(0, window - delay), window):
        update(j)
    fitted = [signed(w, ACCUMULATOR_BITS) >> ACCUMULATOR_FRACTION for w in accumulators]
    return fitted, power & ((1 << ERROR_POWER_BITS) - 1)


# Memory maps

def capture_location(n):
    """Capture SRAM of sample n as (macro, address, lane); the lane holds bits 8l+7:8l."""
    return n // CAPTURE_MACRO_SAMPLES, (n % CAPTURE_MACRO_SAMPLES) // CAPTURE_LANES, n % CAPTURE_LANES


def capture_words(samples):
    """Contents of the nine capture SRAMs as [macro][address] 128-bit words."""
    macros = [[0] * 256 for _ in range(len(samples) // CAPTURE_MACRO_SAMPLES)]
    for n, y in enumerate(samples):
        macro, address, lane = capture_location(n)
        macros[macro][address] |= (y & 0xFF) << (8 * lane)
    return macros


def soft_location(n):
    """Soft-output SRAM of output n as (word, macro, address, lane); the lane holds bits 4l+3:4l."""
    word = n // SOFT_LANES
    return word, word // SOFT_MACRO_WORDS, word % SOFT_MACRO_WORDS, n % SOFT_LANES


def soft_words(soft):
    """Contents of the five soft-output SRAMs as [macro][address] 128-bit words."""
    macros = [[0] * SOFT_MACRO_WORDS for _ in range(5)]
    for n, value in enumerate(soft):
        _, macro, address, lane = soft_location(n)
        macros[macro][address] |= (value & 0xF) << (4 * lane)
    return macros


def sample_beats(samples):
    """The smp_data beats of a capture, sample 4j in bits 7:0 of beat j."""
    beats = []
    for j in range(0, len(samples), SAMPLES_PER_BEAT):
        word = 0
        for lane, y in enumerate(samples[j:j + SAMPLES_PER_BEAT]):
            word |= (y & 0xFF) << (8 * lane)
        beats.append(word)
    return beats


def beat_samples(beats):
    """Signed samples from smp_data beats."""
    return [signed(beat >> (8 * lane), 8) for beat in beats for lane in range(SAMPLES_PER_BEAT)]


def so_beats(soft):
    """The 64-bit so_data beats of a pass, output 16j in bits 3:0 of beat j."""
    beats = []
    for j in range(0, len(soft), SOFT_PER_BEAT):
        word = 0
        for lane, value in enumerate(soft[j:j + SOFT_PER_BEAT]):
            word |= (value & 0xF) << (4 * lane)
        beats.append(word)
    return beats


# Packets

def parity(word):
    """XOR of all bits of a 32-bit word."""
    return bin(word & 0xFFFFFFFF).count("1") & 1


def header(code, length, fields):
    """Header word for an opcode or status type, payload length and bits 8:1."""
    word = (1 << 31) | (MARKER << 24) | ((code & 0xF) << 20) | ((length & 0xF) << 16)
    word |= (fields & 0xFF) << 1
    return word | parity(word)


def parse_header(word):
    """Split a header into (code, length, fields), or None if the block would reject it."""
    if not (word >> 31) & 1 or ((word >> 24) & 0x7F) != MARKER or parity(word):
        return None
    return (word >> 20) & 0xF, (word >> 16) & 0xF, (word >> 1) & 0xFF


def kernel_word(coeffs):
    """The 256-bit kernel-store word of a coefficient set."""
    word = 0
    for i, c in enumerate(coeffs):
        word |= (c & 0xFFF) << (12 * i)
    return word


def kernel_coeffs(word):
    """The coefficient set held in a kernel-store word or a 252-bit payload set."""
    return [signed(word >> (12 * i), 12) for i in range(COEFFICIENTS)]


def kernel_payload(coeffs):
    """The nine 31-bit payload words that carry a coefficient set."""
    word = kernel_word(coeffs)
    return [(word >> (PAYLOAD_BITS * j)) & ((1 << PAYLOAD_BITS) - 1)
            for j in range(KERNEL_PAYLOAD_WORDS)]


def kernel_unpack(payload):
    """The coefficient set from nine payload words, ignoring payload bits 252 and up."""
    word = 0
    for j, value in enumerate(payload):
        word |= (value & ((1 << PAYLOAD_BITS) - 1)) << (PAYLOAD_BITS * j)
    return kernel_coeffs(word & ((1 << KERNEL_SET_BITS) - 1))


def pass_fields(zone, fit_enable, write_back):
    """Bits 8:1 of a PASS header."""
    return (zone & 0x3F) | (int(bool(fit_enable)) << 6) | (int(bool(write_back)) << 7)


def capture_command():
    """CAPTURE packet."""
    return [header(CAPTURE, 0, 0)]


def pass_command(zone, fit_enable=False, write_back=False):
    """PASS packet."""
    return [header(PASS, 0, pass_fields(zone, fit_enable, write_back))]


def kernel_write_command(zone, coeffs):
    """KERNEL_WRITE packet, header and nine payload words."""
    return [header(KERNEL_WRITE, KERNEL_PAYLOAD_WORDS, zone & 0x3F)] + kernel_payload(coeffs)


def kernel_read_command(zone):
    """KERNEL_READ packet."""
    return [header(KERNEL_READ, 0, zone & 0x3F)]


def config_write_command(register, value):
    """CONFIG_WRITE packet."""
    return [header(CONFIG_WRITE, 1, register & 0x3F), value & 0x7FFFFFFF]


def config_read_command(register):
    """CONFIG_READ packet."""
    return [header(CONFIG_READ, 0, register & 0x3F)]


def status_read_command():
    """STATUS_READ packet."""
    return [header(STATUS_READ, 0, 0)]


def so_ctrl(rel_shift, scale=SCALE_RESET):
    """SO_CTRL register value, with the extrinsic scale field in bits 5:4."""
    return (rel_shift & 0xF) | ((scale & 0x3) << 4)


def fit_ctrl(mu_shift):
    """FIT_CTRL register value."""
    return mu_shift & 0x7


def reset_status():
    """RESET status packet."""
    return [header(RESET, 0, 0)]


def capture_done_status():
    """CAPTURE_DONE status packet."""
    return [header(CAPTURE_DONE, 0, 0)]


def pass_done_status(zone, fit_enable, error_power=0):
    """PASS_DONE status packet with the 34-bit error power (0 without fit)."""
    fields = (zone & 0x3F) | (int(bool(fit_enable)) << 6)
    power = error_power & ((1 << ERROR_POWER_BITS) - 1)
    return [header(PASS_DONE, 2, fields), power & 0x7FFFFFFF, power >> 31]


def kernel_data_status(zone, coeffs):
    """KERNEL_DATA status packet."""
    return [header(KERNEL_DATA, KERNEL_PAYLOAD_WORDS, zone & 0x3F)] + kernel_payload(coeffs)


def config_data_status(register, value):
    """CONFIG_DATA status packet."""
    return [header(CONFIG_DATA, 1, register & 0x3F), value & 0x7FFFFFFF]


def status_flags(capturing=False, captured=False, overflow=False, decisions=False,
                 waiting=False, running=False, draining=False):
    """STATUS flags word."""
    flags = (capturing, captured, overflow, decisions, waiting, running, draining)
    return sum(int(bool(flag)) << bit for bit, flag in enumerate(flags))


def status_status(flags):
    """STATUS status packet."""
    return [header(STATUS, 1, 0), flags & 0x7FFFFFFF]


def error_status(code, opcode=0):
    """ERROR status packet, opcode 0 for BAD_HEADER."""
    return [header(ERROR, 0, (code & 0xF) | ((opcode & 0xF) << 4))]
