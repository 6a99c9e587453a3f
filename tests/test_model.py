"""Reference model checks"""

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import media
import sova_model as model


@pytest.fixture(scope="module")
def sector():
    bits, samples = media.sector(2024)
    start = media.nominal_coefficients()
    pass1 = model.detect(samples, start, 16)
    fitted, power = model.fit(samples, model.decisions_of(pass1), start, 2)
    pass2 = model.detect(samples, fitted, 16)
    return {"bits": bits, "samples": samples, "start": start, "pass1": pass1,
            "fitted": fitted, "power": power, "pass2": pass2}


def literal_detect(samples, coeffs, num_states, rel_shift):
    """Detector written line by line from the function description, with no tables."""
    m = num_states.bit_length() - 1
    mask = (1 << 18) - 1
    metrics = [0] * num_states
    survivors = [0] * num_states
    reliabilities = [[0] * 32 for _ in range(num_states)]
    table = model.expected_table(coeffs, num_states)
    soft = []
    padded = list(samples) + [0] * (m + 31)
    for k, y in enumerate(padded):
        new_metrics, new_survivors, new_reliabilities = [], [], []
        for t in range(num_states):
            totals, predecessors = [], []
            for x in (0, 1):
                p = ((t << 1) % num_states) | x
                pattern = (t << 1) | x
                correction = model.tail(coeffs, num_states, pattern, survivors[p])
                error = model.saturate((8 * y - table[pattern] - correction) >> 2, 8)
                totals.append((metrics[p] + error * error) & mask)
                predecessors.append(p)
            d = 1 if ((totals[1] - totals[0]) & mask) >= (1 << 17) else 0
            delta = model.signed(totals[0] - totals[1], 18)
            q = min(7, abs(delta) >> rel_shift)
            chosen = predecessors[d]
            survivor = ((survivors[chosen] << 1) | d) & 0xFFFFFFFF
            reliability = [q]
            for j in range(1, 32):
                carried = reliabilities[chosen][j - 1]
                differ = (survivors[predecessors[0]] >> (j - 1) & 1) != (survivors[predecessors[1]] >> (j - 1) & 1)
                reliability.append(min(carried, q) if j < 16 and differ else carried)
            new_metrics.append(totals[d])
            new_survivors.append(survivor)
            new_reliabilities.append(reliability)
        metrics, survivors, reliabilities = new_metrics, new_survivors, new_reliabilities
        n = k - m - 31
        if 0 <= n < len(samples):
            soft.append(((survivors[0] >> 31) << 3) | reliabilities[0][31])
    return soft


def test_header_parity():
    print("checking header parity and parsing")
    assert model.capture_command() == [0xDA100000]
    for code in range(16):
        for fields in (0, 0x2D, 0x6D, 0xED, 0xFF):
            word = model.header(code, code % 10, fields)
            assert model.parity(word) == 0
            assert model.parse_header(word) == (code, code % 10, fields)
            for bit in (0, 5, 24, 30):
                assert model.parse_header(word ^ (1 << bit)) is None
    assert model.parse_header(0x5A100000) is None


def test_packet_fields():
    print("checking packet fields")
    assert model.pass_command(45, True, False)[0] & 0x1FE == (45 | 0x40) << 1
    assert model.pass_command(45, False, True)[0] & 0x1FE == (45 | 0x80) << 1
    assert model.error_status(model.TRUNCATED, model.PASS)[0] & 0x1FE == (6 | 2 << 4) << 1
    done = model.pass_done_status(3, True, (1 << 34) - 1)
    assert done[1:] == [0x7FFFFFFF, 0x7]
    assert model.parse_header(done[0]) == (model.PASS_DONE, 2, 3 | 0x40)


def test_kernel_payload_round_trip():
    print("checking kernel payload packing")
    rng = random.Random(7)
    sets = [[-2048] * 21, [2047] * 21, [rng.randint(-2048, 2047) for _ in range(21)]]
    for coeffs in sets:
        payload = model.kernel_payload(coeffs)
        assert len(payload) == 9
        assert all(word >> 31 == 0 for word in payload)
        assert payload[8] >> (252 - 8 * 31) == 0
        assert model.kernel_unpack(payload) == coeffs
        assert model.kernel_coeffs(model.kernel_word(coeffs)) == coeffs
    ignored = model.kernel_payload(sets[2])
    ignored[8] |= 0x7FFFFFFF & ~((1 << (252 - 8 * 31)) - 1)
    assert model.kernel_unpack(ignored) == sets[2]
    word = model.kernel_word([1] + [0] * 19 + [-1])
    assert model.kernel_payload([1] + [0] * 19 + [-1])[7] == (word >> 217) & 0x7FFFFFFF


def test_expected_table_symmetry():
    print("checking expected-sample table symmetry")
    rng = random.Random(3)
    for num_states in (8, 16):
        m = model.state_bits(num_states)
        full = (1 << (m + 1)) - 1
        linear = [rng.randint(-300, 300) for _ in range(11)] + [0] * 10
        quadratic = [0] * 11 + [rng.randint(-300, 300) for _ in range(10)]
        linear_table = model.expected_table(linear, num_states)
        quadratic_table = model.expected_table(quadratic, num_states)
        assert len(linear_table) == 2 * num_states
        for pattern in range(full + 1):
            assert linear_table[pattern ^ full] == -linear_table[pattern]
            assert quadratic_table[pattern ^ full] == quadratic_table[pattern]
        assert model.expected_table([2047] * 21, num_states)[full] == 2047
        assert model.expected_table([2047] * 11 + [0] * 10, num_states)[0] == -2048


def test_memory_maps():
    print("checking capture and soft-output maps")
    assert model.capture_location(0) == (0, 0, 0)
    assert model.capture_location(4095) == (0, 255, 15)
    assert model.capture_location(4096 + 17) == (1, 1, 1)
    assert model.capture_location(36863) == (8, 255, 15)
    assert model.soft_location(36863) == (1151, 4, 127, 31)
    assert model.soft_location(8192 + 33) == (257, 1, 1, 1)
    samples = [(-1) ** n * (n % 128) for n in range(64)]
    assert model.beat_samples(model.sample_beats(samples)) == samples
    assert model.sample_beats([1, 2, 3, -1]) == [0xFF030201]
    assert model.so_beats(list(range(16))) == [0xFEDCBA9876543210]


def test_hand_worked_trellis():
    print("checking two hand-worked steps at 8 states")
    coeffs = [64, 0, 0, 32] + [0] * 17
    detector = model.Detector(coeffs, 8, 6)

    # step 0, y = 12: branch metrics 0, 256, 1024 and 2304
    detector.step(12)
    assert detector.metrics.tolist() == [1024] * 4 + [0] * 4
    assert detector.decisions.tolist() == [1] * 8
    assert detector.differences.tolist() == [1280] * 4 + [256] * 4
    assert detector.survivors.tolist() == [1] * 8
    assert detector.reliabilities[:, 0].tolist() == [7] * 4 + [4] * 4

    # step 1, y = -12: states 2 and 3 keep the best path
    detector.step(-12)
    assert detector.metrics[2] == 0 and detector.metrics[3] == 0
    assert detector.decisions[2] == 0 and detector.differences[2] == 256
    assert detector.survivors[2] == 2
    assert detector.reliabilities[2, :3].tolist() == [4, 4, 0]

    # break a tie toward predecessor 0
    detector = model.Detector([0] * 21, 16, 0)
    detector.step(5)
    assert detector.decisions.tolist() == [0] * 16
    assert detector.differences.tolist() == [0] * 16


def test_noiseless_sector_is_exact():
    print("checking a noiseless sector")
    rng = random.Random(11)
    coeffs = [3, 28, 108, 122, 40, 10, 3, 1, 0, -1, 1, -2, -1, 7, 0, -1, 0, 1, 2, -1, -2]
    for num_states in (8, 16):
        bits = [rng.randint(0, 1) for _ in range(600)]
        a = [-1] * 11 + [model.symbol(b) for b in bits]
        samples = []
        for k in range(len(bits)):
            window = a[k + 11 - 10:k + 12][::-1]
            expected = sum(coeffs[i] * window[i] for i in range(11))
            expected += sum(coeffs[11 + i] * window[i] * window[i + 1] for i in range(10))
            samples.append(expected // 8)
        decided = model.decisions_of(model.detect(samples, coeffs, num_states))
        assert decided[:580] == bits[:580]


def dicode_samples(rng, count):
    """Noisy 1 + D samples with long alternating runs, which keep two survivors apart for many steps."""
    bits = []
    while len(bits) < count:
        if rng.random() < 0.5:
            bits += [(len(bits) + i) % 2 for i in range(rng.randint(10, 40))]
        else:
            bits += [rng.randint(0, 1) for _ in range(rng.randint(1, 10))]
    a = [-1] + [model.symbol(b) for b in bits[:count]]
    return [model.saturate(round(8 * (a[k + 1] + a[k]) + rng.gauss(0, 4)), 8) for k in range(count)]


def test_reliability_window():
    print("checking the reliability update window")
    detector = model.Detector([0] * 21, 16, 4)
    detector.metrics[:] = [100, 0] * 8
    detector.survivors[:] = [0, 0xFFFFFFFF] * 8
    detector.reliabilities[:] = 7
    detector.step(0)
    assert detector.decisions.tolist() == [1] * 16
    assert detector.differences.tolist() == [100] * 16
    assert detector.reliabilities[5].tolist() == [6] * 16 + [7] * 16


@pytest.mark.parametrize("num_states", [8, 16])
def test_detector_matches_literal_form(num_states):
    print(f"checking the detector against its literal form at {num_states} states")
    rng = random.Random(num_states)
    _, samples = media.sector(5, count=700)
    start = media.nominal_coefficients()
    cases = [(samples, start, 3), (samples, start, 6),
             (dicode_samples(rng, 400), [64, 64] + [0] * 19, 7),
             ([rng.randint(-128, 127) for _ in range(160)], [rng.randint(-700, 700) for _ in range(21)], 11)]
    for samples, coeffs, rel_shift in cases:
        assert model.detect(samples, coeffs, num_states, rel_shift) == \
            literal_detect(samples, coeffs, num_states, rel_shift)


def test_fit_by_hand():
    print("checking nine fit steps by hand")
    fitted, power = model.fit([1] * 9, [0] * 9, [0] * 21, 0, window=9)
    assert fitted == [-1] * 11 + [0] * 10
    assert power == 4 * 64 + 5 * 9


def test_fit_reduces_error_power(sector):
    print("checking that the fit lowers the error power")
    decisions = model.decisions_of(sector["pass2"])
    _, before = model.fit(sector["samples"], decisions, sector["start"], 7)
    _, after = model.fit(sector["samples"], decisions, sector["fitted"], 7)
    print(f"error power {before} before, {after} after")
    assert after < 0.8 * before


def test_decisions_follow_written_bits(sector):
    print("checking hard decisions against the written bits")
    bits = sector["bits"]
    errors = [sum(d != b for d, b in zip(model.decisions_of(sector[name]), bits)) for name in ("pass1", "pass2")]
    print(f"bit errors: pass 1 {errors[0]}, pass 2 {errors[1]}")
    assert errors[0] < 0.05 * len(bits)
    assert errors[1] < 0.7 * errors[0]


def test_extrinsic_scale():
    print("checking the extrinsic scale of the late change")
    expected = {0: list(range(8)), 1: [0, 0, 1, 2, 3, 3, 4, 5], 2: [0, 0, 1, 1, 2, 2, 3, 3], 3: list(range(8))}
    for scale, reliabilities in expected.items():
        assert [model.extrinsic_scale(r, scale) for r in range(8)] == reliabilities
        for value in range(16):
            assert model.scaled_output(value, scale) == (value & 8) | reliabilities[value & 7]
    assert [model.extrinsic_scale(r) for r in range(8)] == list(range(8))
    assert model.so_ctrl(9) == 9 and model.so_ctrl(11, 1) == 0x1B and model.so_ctrl(9, 3) == 0x39

    # scale only the written outputs, never the reliabilities that the update carries
    _, samples = media.sector(5, count=400)
    start = media.nominal_coefficients()
    for num_states in (8, 16):
        unscaled = model.detect(samples, start, num_states, 8)
        assert model.detect(samples, start, num_states, 8, model.Detector, 0) == unscaled
        assert len(set(value & 7 for value in unscaled)) == 8
        for scale in (1, 2, 3):
            scaled = model.detect(samples, start, num_states, 8, model.Detector, scale)
            assert scaled == [model.scaled_output(value, scale) for value in unscaled]
            assert model.decisions_of(scaled) == model.decisions_of(unscaled)
