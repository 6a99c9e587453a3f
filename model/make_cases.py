#!/usr/bin/env python3
"""Test vectors for the sova block"""

import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import media
import sova_model as model

SIZES = (16, 8)

# Synthetic sector
SEED = 2024
ZONE = 45
MU_SHIFT = model.MU_SHIFT_RESET
REL_SHIFT_PASS1B = 11

# Corner-case capture
STRESS_SEED = 7
STRESS_ZONE = 18
EXTREME_ZONE = 63
STRESS_REL_SHIFT = 7
STRESS2_REL_SHIFT = 10
STRESS_MU_SHIFT = 3
STRESS_SET = [224, 224, 0, 0, 0, 6, -5, 4, -3, 2, -1, 700, 700, 700, -700, 40, -30, 20, -10, 5, -3]
EXTREME_SET = [1200 if i % 2 == 0 else -1200 for i in range(model.COEFFICIENTS)]

# Extrinsic scale of the late change, as SO_CTRL bits 5:4
WORKLOAD_SCALES = (1, 2, 3)
COMMANDS_SCALE_A = 2
COMMANDS_REL_SHIFT_DURING_A = REL_SHIFT_PASS1B
COMMANDS_SCALE_DURING_A = 1
COMMANDS_SCALE_DURING_B = 3


def write_hex(path, words, digits):
    """Write one value a line in plain hex for $readmemh."""
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))
    print(f"  wrote {path.name} ({len(words)} lines)")


def timed(label, function, *args):
    """Run a step and report its time."""
    start = time.perf_counter()
    result = function(*args)
    print(f"  {label}: {time.perf_counter() - start:.2f} s")
    return result


def bit_errors(soft, bits):
    """Count decided bits that differ from the written bits."""
    return sum(d != b for d, b in zip(model.decisions_of(soft), bits))


def rst_table(header, body):
    """A simple reStructuredText table."""
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in body]
    return "\n".join(lines + [rule])


def words(packet):
    """Packet words as plain hex."""
    return " ".join(f"{word:08x}" for word in packet)


def stress_sector(seed):
    """Corner-case samples: noisy 1 + D segments, long alternating runs, full-scale noise and silence."""
    rng = np.random.default_rng(seed)
    samples = []
    previous = -1
    while len(samples) < model.CODEWORD_BITS:
        kind = rng.integers(4)
        length = int(rng.integers(16, 160))
        if kind == 3:
            samples += [int(y) for y in rng.integers(-128, 128, size=length)]
            continue
        if kind == 2:
            samples += [0] * length
            continue
        for n in range(length):
            bit = n % 2 if kind == 0 and rng.random() > 0.02 else int(rng.integers(2))
            a = model.symbol(bit)
            samples.append(model.saturate(int(round(28 * (a + previous) + rng.normal(0.0, 6.0))), 8))
            previous = a
    return samples[:model.CODEWORD_BITS]


class NarrowDetector(model.Detector):
    window = model.RELIABILITY_WINDOW - 1


class WideDetector(model.Detector):
    window = model.RELIABILITY_WINDOW + 1


def main_packets():
    """Command packets of the synthetic-sector sequence, by name."""
    start = media.nominal_coefficients()
    return {
        "capture": model.capture_command(),
        "kernel_write": model.kernel_write_command(ZONE, start),
        "pass1": model.pass_command(ZONE, fit_enable=False, write_back=False),
        "config_pass1b": model.config_write_command(model.SO_CTRL, model.so_ctrl(REL_SHIFT_PASS1B)),
        "pass1b": model.pass_command(ZONE, fit_enable=False, write_back=False),
        "config_pass2": (model.config_write_command(model.SO_CTRL, model.so_ctrl(model.REL_SHIFT_RESET))
                         + model.config_write_command(model.FIT_CTRL, model.fit_ctrl(MU_SHIFT))),
        "pass2": model.pass_command(ZONE, fit_enable=True, write_back=True),
        "kernel_read": model.kernel_read_command(ZONE),
    }


def stress_packets():
    """Command packets of the corner-case sequence, by name."""
    return {
        "capture": model.capture_command(),
        "kernel_write": (model.kernel_write_command(STRESS_ZONE, STRESS_SET)
                         + model.kernel_write_command(EXTREME_ZONE, EXTREME_SET)),
        "config_stress1": model.config_write_command(model.SO_CTRL, model.so_ctrl(STRESS_REL_SHIFT)),
        "stress1": model.pass_command(STRESS_ZONE, fit_enable=False, write_back=False),
        "config_stress2": (model.config_write_command(model.SO_CTRL, model.so_ctrl(STRESS2_REL_SHIFT))
                           + model.config_write_command(model.FIT_CTRL, model.fit_ctrl(STRESS_MU_SHIFT))),
        "stress2": model.pass_command(EXTREME_ZONE, fit_enable=True, write_back=True),
        "kernel_read": model.kernel_read_command(EXTREME_ZONE),
    }


def make_main(folder, num_states, bits, samples):
    """Write the synthetic-sector vectors of one trellis size and return its figures."""
    start = media.nominal_coefficients()
    packets = main_packets()
    figures = {}

    # capture, zone set and configuration
    write_hex(folder / "samples.hex", model.sample_beats(samples), 8)
    write_hex(folder / "kernel_write.hex", packets["kernel_write"], 8)
    write_hex(folder / "config.hex", packets["config_pass1b"] + packets["config_pass2"], 8)

    # pass 1, no fit, reset rel_shift
    pass1 = timed("pass 1 detect", model.detect, samples, start, num_states, model.REL_SHIFT_RESET)
    write_hex(folder / "pass1_so.hex", model.so_beats(pass1), 16)
    write_hex(folder / "pass1_done.hex", model.pass_done_status(ZONE, False), 8)
    figures["pass1_bit_errors"] = bit_errors(pass1, bits)

    # pass 1b, no fit, larger rel_shift
    pass1b = timed("pass 1b detect", model.detect, samples, start, num_states, REL_SHIFT_PASS1B)
    write_hex(folder / "pass1b_so.hex", model.so_beats(pass1b), 16)
    write_hex(folder / "pass1b_done.hex", model.pass_done_status(ZONE, False), 8)
    if model.decisions_of(pass1b) != model.decisions_of(pass1):
        raise RuntimeError("rel_shift changed a hard decision")

    # pass 2, fit against the decisions of pass 1b and write back
    fitted, power = timed("pass 2 fit", model.fit, samples, model.decisions_of(pass1b), start, MU_SHIFT)
    pass2 = timed("pass 2 detect", model.detect, samples, fitted, num_states, model.REL_SHIFT_RESET)
    write_hex(folder / "pass2_so.hex", model.so_beats(pass2), 16)
    write_hex(folder / "pass2_done.hex", model.pass_done_status(ZONE, True, power), 8)
    write_hex(folder / "pass2_kernel.hex", model.kernel_data_status(ZONE, fitted), 8)
    figures["pass2_bit_errors"] = bit_errors(pass2, bits)
    figures["error_power"] = power
    figures["fitted"] = fitted
    figures["pass1_decisions"] = model.decisions_of(pass1)
    figures["pass2_decisions"] = model.decisions_of(pass2)

    count = model.CODEWORD_BITS
    print(f"  bit errors: pass 1 {figures['pass1_bit_errors']} ({figures['pass1_bit_errors'] / count:.2e}), "
          f"pass 2 {figures['pass2_bit_errors']} ({figures['pass2_bit_errors'] / count:.2e}); "
          f"error power {power}")
    return figures


def make_stress(folder, num_states, samples):
    """Write the corner-case vectors of one trellis size and return what they reach."""
    packets = stress_packets()
    figures = {}

    # capture, zone sets and configuration
    write_hex(folder / "stress_samples.hex", model.sample_beats(samples), 8)
    write_hex(folder / "stress_kernel_write.hex", packets["kernel_write"], 8)
    write_hex(folder / "stress_config.hex", packets["config_stress1"] + packets["config_stress2"], 8)

    # stress pass 1, saturating table and long survivor divergence
    stress1 = timed("stress pass 1 detect", model.detect, samples, STRESS_SET, num_states, STRESS_REL_SHIFT)
    write_hex(folder / "stress1_so.hex", model.so_beats(stress1), 16)
    write_hex(folder / "stress1_done.hex", model.pass_done_status(STRESS_ZONE, False), 8)
    table = model.expected_table(STRESS_SET, num_states)
    figures["stress1_saturated_entries"] = sum(abs(value) >= 2047 for value in table)
    for name, detector in (("narrow", NarrowDetector), ("wide", WideDetector)):
        other = model.detect(samples, STRESS_SET, num_states, STRESS_REL_SHIFT, detector)
        figures[f"stress1_{name}_window_changes"] = sum(x != y for x, y in zip(other, stress1))

    # stress pass 2, fit from an extreme set with saturated errors
    fitted, power = timed("stress pass 2 fit", model.fit,
                          samples, model.decisions_of(stress1), EXTREME_SET, STRESS_MU_SHIFT)
    stress2 = timed("stress pass 2 detect", model.detect, samples, fitted, num_states, STRESS2_REL_SHIFT)
    write_hex(folder / "stress2_so.hex", model.so_beats(stress2), 16)
    write_hex(folder / "stress2_done.hex", model.pass_done_status(EXTREME_ZONE, True, power), 8)
    write_hex(folder / "stress2_kernel.hex", model.kernel_data_status(EXTREME_ZONE, fitted), 8)
    figures["stress2_error_power"] = power
    figures["stress2_saturated_entries"] = sum(abs(value) >= 2047
                                               for value in model.expected_table(fitted, num_states))
    figures["stress2_fitted"] = fitted
    figures["reliability_values"] = len(set(value & 7 for value in stress1 + stress2))

    # require the corners that the capture is there for
    if not figures["stress1_saturated_entries"] or not figures["stress2_saturated_entries"]:
        raise RuntimeError("corner-case sets do not saturate the expected-sample table")
    if not figures["stress1_narrow_window_changes"] or not figures["stress1_wide_window_changes"]:
        raise RuntimeError("corner-case capture does not reach the edge of the reliability window")
    if power >> 31 == 0:
        raise RuntimeError("corner-case error power stays below 2^31")
    print(f"  corners: saturated table entries {figures['stress1_saturated_entries']} and "
          f"{figures['stress2_saturated_entries']}, outputs changed by a window of 15 or 17: "
          f"{figures['stress1_narrow_window_changes']} and {figures['stress1_wide_window_changes']}, "
          f"error power {power}")
    return figures


def workload_scale_packets():
    """CONFIG_WRITE packets before the scaled passes of the workload, and their PASS."""
    configs = [model.config_write_command(model.SO_CTRL, model.so_ctrl(model.REL_SHIFT_RESET, scale))
               for scale in WORKLOAD_SCALES]
    return configs, model.pass_command(ZONE, fit_enable=True, write_back=False)


def commands_scale_packets():
    """CONFIG_WRITE packets before pass A, during pass A and with pass B waiting."""
    values = (model.so_ctrl(model.REL_SHIFT_RESET, COMMANDS_SCALE_A),
              model.so_ctrl(COMMANDS_REL_SHIFT_DURING_A, COMMANDS_SCALE_DURING_A),
              model.so_ctrl(model.REL_SHIFT_RESET, COMMANDS_SCALE_DURING_B))
    return [model.config_write_command(model.SO_CTRL, value) for value in values]


def make_eco(folder, num_states, samples, figures):
    """Write the extrinsic-scale vectors of one trellis size and return their figures."""
    start = media.nominal_coefficients()
    fitted = figures["fitted"]
    eco = {}

    # workload passes 3 to 5, each fitted from the zone's set against the pass before
    configs, pass_packet = workload_scale_packets()
    write_hex(folder / "workload_config.hex", [word for packet in configs for word in packet], 8)
    decisions = figures["pass2_decisions"]
    eco["workload_powers"] = []
    for number, scale in enumerate(WORKLOAD_SCALES, start=3):
        fit_set, power = timed(f"workload pass {number} fit", model.fit, samples, decisions, fitted, MU_SHIFT)
        soft = timed(f"workload pass {number} detect, scale {scale}", model.detect,
                     samples, fit_set, num_states, model.REL_SHIFT_RESET, model.Detector, scale)
        write_hex(folder / f"workload_pass{number}_so.hex", model.so_beats(soft), 16)
        write_hex(folder / f"workload_pass{number}_done.hex", model.pass_done_status(ZONE, True, power), 8)
        unscaled = model.detect(samples, fit_set, num_states, model.REL_SHIFT_RESET)
        if soft != [model.scaled_output(value, scale) for value in unscaled]:
            raise RuntimeError(f"scale {scale} changed more than the reliabilities")
        eco["workload_powers"].append(power)
        eco[f"workload_pass{number}_changed"] = sum(x != y for x, y in zip(soft, unscaled))
        decisions = model.decisions_of(soft)

    # commands passes A to C, each taking the scale written before its PASS
    write_hex(folder / "commands_config.hex", [word for packet in commands_scale_packets() for word in packet], 8)
    pass_a = timed("commands pass A detect", model.detect, samples, start, num_states,
                   model.REL_SHIFT_RESET, model.Detector, COMMANDS_SCALE_A)
    fit_set, power = model.fit(samples, figures["pass1_decisions"], start, MU_SHIFT)
    if fit_set != fitted or power != figures["error_power"]:
        raise RuntimeError("pass B does not fit the set of pass 2")
    pass_b = timed("commands pass B detect", model.detect, samples, fitted, num_states,
                   COMMANDS_REL_SHIFT_DURING_A, model.Detector, COMMANDS_SCALE_DURING_A)
    pass_c = timed("commands pass C detect", model.detect, samples, fitted, num_states,
                   model.REL_SHIFT_RESET, model.Detector, COMMANDS_SCALE_DURING_B)
    for name, soft in (("a", pass_a), ("b", pass_b), ("c", pass_c)):
        write_hex(folder / f"commands_{name}_so.hex", model.so_beats(soft), 16)
    eco["commands_a_changed"] = sum(x != model.scaled_output(x, COMMANDS_SCALE_A) for x in pass_a)

    print(f"  scale: workload error powers {' '.join(str(p) for p in eco['workload_powers'])}, "
          f"outputs changed by the scale in passes 3 to 5: {eco['workload_pass3_changed']} "
          f"{eco['workload_pass4_changed']} {eco['workload_pass5_changed']}")
    return eco


def write_eco_params(folder, num_states, eco):
    """Write the extrinsic-scale parameters as name and value pairs."""
    configs, pass_packet = workload_scale_packets()
    lines = [f"num_states {num_states}", f"zone {ZONE}", f"workload_pass_header {pass_packet[0]:08x}"]
    for number, (scale, config) in enumerate(zip(WORKLOAD_SCALES, configs), start=3):
        lines.append(f"workload_pass{number}_so_ctrl {config[1]:02x}")
        lines.append(f"workload_pass{number}_scale {scale}")
    for number, power in enumerate(eco["workload_powers"], start=3):
        lines.append(f"workload_pass{number}_error_power {power}")
    for name, packet in zip(("commands_before_a", "commands_during_a", "commands_during_b"),
                            commands_scale_packets()):
        lines.append(f"{name}_so_ctrl {packet[1]:02x}")
    (folder / "params.txt").write_text("\n".join(lines) + "\n")
    print("  wrote params.txt")


def write_params(folder, num_states, figures):
    """Write the sequence parameters as name and value pairs."""
    main = main_packets()
    stress = stress_packets()
    lines = [
        f"num_states {num_states}",
        f"zone {ZONE}",
        f"mu_shift {MU_SHIFT}",
        f"rel_shift_pass1 {model.REL_SHIFT_RESET}",
        f"rel_shift_pass1b {REL_SHIFT_PASS1B}",
        f"rel_shift_pass2 {model.REL_SHIFT_RESET}",
        f"error_power {figures['error_power']}",
        f"pass1_bit_errors {figures['pass1_bit_errors']}",
        f"pass2_bit_errors {figures['pass2_bit_errors']}",
        f"capture_header {main['capture'][0]:08x}",
        f"pass1_header {main['pass1'][0]:08x}",
        f"pass1b_header {main['pass1b'][0]:08x}",
        f"pass2_header {main['pass2'][0]:08x}",
        f"kernel_read_header {main['kernel_read'][0]:08x}",
        f"reset_status {model.reset_status()[0]:08x}",
        f"capture_done_status {model.capture_done_status()[0]:08x}",
        f"stress_zone {STRESS_ZONE}",
        f"extreme_zone {EXTREME_ZONE}",
        f"stress_rel_shift1 {STRESS_REL_SHIFT}",
        f"stress_rel_shift2 {STRESS2_REL_SHIFT}",
        f"stress_mu_shift {STRESS_MU_SHIFT}",
        f"stress_error_power {figures['stress2_error_power']}",
        f"stress1_header {stress['stress1'][0]:08x}",
        f"stress2_header {stress['stress2'][0]:08x}",
        f"stress_kernel_read_header {stress['kernel_read'][0]:08x}",
    ]
    (folder / "params.txt").write_text("\n".join(lines) + "\n")
    print("  wrote params.txt")


def readme(results):
    """Provenance, sequences and figures of the vectors."""
    main = main_packets()
    stress = stress_packets()
    start = media.nominal_coefficients()
    count = model.CODEWORD_BITS

    main_rows = [
        ("zone", f"{ZONE}"),
        ("starting set (h_0..h_10, g_0..g_9)", " ".join(str(c) for c in start)),
        ("``CAPTURE``", f"``{words(main['capture'])}``"),
        ("``KERNEL_WRITE`` header", f"``{main['kernel_write'][0]:08x}``"),
        ("pass 1 and 1b ``PASS`` (no fit)", f"``{words(main['pass1'])}``"),
        ("``CONFIG_WRITE`` before pass 1b", f"``{words(main['config_pass1b'])}`` (``SO_CTRL`` = {REL_SHIFT_PASS1B})"),
        ("``CONFIG_WRITE`` before pass 2",
         f"``{words(main['config_pass2'][:2])}`` (``SO_CTRL`` = {model.REL_SHIFT_RESET}), "
         f"``{words(main['config_pass2'][2:])}`` (``FIT_CTRL`` = {MU_SHIFT})"),
        ("pass 2 ``PASS`` (fit, write-back)", f"``{words(main['pass2'])}``"),
        ("``KERNEL_READ``", f"``{words(main['kernel_read'])}``"),
    ]
    stress_rows = [
        ("zones", f"{STRESS_ZONE} (stress pass 1), {EXTREME_ZONE} (stress pass 2)"),
        (f"zone {STRESS_ZONE} set", " ".join(str(c) for c in STRESS_SET)),
        (f"zone {EXTREME_ZONE} set", " ".join(str(c) for c in EXTREME_SET)),
        ("``CONFIG_WRITE`` before stress pass 1",
         f"``{words(stress['config_stress1'])}`` (``SO_CTRL`` = {STRESS_REL_SHIFT})"),
        ("stress pass 1 ``PASS`` (no fit)", f"``{words(stress['stress1'])}``"),
        ("``CONFIG_WRITE`` before stress pass 2",
         f"``{words(stress['config_stress2'][:2])}`` (``SO_CTRL`` = {STRESS2_REL_SHIFT}), "
         f"``{words(stress['config_stress2'][2:])}`` (``FIT_CTRL`` = {STRESS_MU_SHIFT})"),
        ("stress pass 2 ``PASS`` (fit, write-back)", f"``{words(stress['stress2'])}``"),
        ("``KERNEL_READ``", f"``{words(stress['kernel_read'])}``"),
    ]
    main_figures = []
    stress_figures = []
    for num_states, figures in results:
        main_figures.append((
            f"{num_states}",
            f"{figures['pass1_bit_errors']} ({figures['pass1_bit_errors'] / count:.2e})",
            f"{figures['pass2_bit_errors']} ({figures['pass2_bit_errors'] / count:.2e})",
            f"{figures['error_power']}",
            " ".join(str(c) for c in figures["fitted"]),
        ))
        stress_figures.append((
            f"{num_states}",
            f"{figures['stress1_saturated_entries']}, {figures['stress2_saturated_entries']}",
            f"{figures['stress1_narrow_window_changes']}, {figures['stress1_wide_window_changes']}",
            f"{figures['stress2_error_power']}",
            " ".join(str(c) for c in figures["stress2_fitted"]),
        ))
    files = [
        ("``samples.hex``", "9,216 ``smp_data`` beats of the synthetic sector, 32 bits"),
        ("``kernel_write.hex``", "``KERNEL_WRITE`` packet, header and 9 payload words"),
        ("``config.hex``", "three ``CONFIG_WRITE`` packets, 2 words each"),
        ("``pass1_so.hex``, ``pass1b_so.hex``, ``pass2_so.hex``", "2,304 expected ``so_data`` beats, 64 bits"),
        ("``pass1_done.hex``, ``pass1b_done.hex``, ``pass2_done.hex``", "expected ``PASS_DONE`` packet, 3 words"),
        ("``pass2_kernel.hex``", "expected ``KERNEL_DATA`` packet after pass 2, 10 words"),
        ("``stress_samples.hex``", "9,216 ``smp_data`` beats of the corner-case capture"),
        ("``stress_kernel_write.hex``", "two ``KERNEL_WRITE`` packets, 10 words each"),
        ("``stress_config.hex``", "three ``CONFIG_WRITE`` packets, 2 words each"),
        ("``stress1_so.hex``, ``stress2_so.hex``", "2,304 expected ``so_data`` beats, 64 bits"),
        ("``stress1_done.hex``, ``stress2_done.hex``", "expected ``PASS_DONE`` packet, 3 words"),
        ("``stress2_kernel.hex``", "expected ``KERNEL_DATA`` packet after stress pass 2, 10 words"),
        ("``params.txt``", "zones, shifts, header words and figures as name and value pairs"),
    ]

    configs, scale_pass = workload_scale_packets()
    commands_configs = commands_scale_packets()
    eco_rows = [
        ("workload ``PASS`` (fit, no write-back)", f"``{words(scale_pass)}``"),
    ]
    for number, (scale, config) in enumerate(zip(WORKLOAD_SCALES, configs), start=3):
        eco_rows.append((f"``CONFIG_WRITE`` before workload pass {number}",
                         f"``{words(config)}`` (``SO_CTRL`` = {config[1]}, scale field {scale})"))
    for label, config in zip(("before pass A", "during pass A", "with pass B waiting"), commands_configs):
        eco_rows.append((f"``CONFIG_WRITE`` {label}",
                         f"``{words(config)}`` (``SO_CTRL`` = {config[1]}, scale field {config[1] >> 4})"))
    eco_files = [
        ("``workload_config.hex``", "three ``CONFIG_WRITE`` packets, one before each of workload passes 3 to 5"),
        ("``workload_pass3_so.hex`` to ``workload_pass5_so.hex``", "2,304 expected ``so_data`` beats, 64 bits"),
        ("``workload_pass3_done.hex`` to ``workload_pass5_done.hex``", "expected ``PASS_DONE`` packet, 3 words"),
        ("``commands_config.hex``", "three ``CONFIG_WRITE`` packets of run ``commands``, 2 words each"),
        ("``commands_a_so.hex`` to ``commands_c_so.hex``", "2,304 expected ``so_data`` beats of passes A to C"),
        ("``params.txt``", "header words, register values and error powers as name and value pairs"),
    ]
    eco_figures = []
    for num_states, figures in results:
        eco_figures.append((
            f"{num_states}",
            " ".join(str(power) for power in figures["workload_powers"]),
            ", ".join(str(figures[f"workload_pass{number}_changed"]) for number in (3, 4, 5)),
            f"{figures['commands_a_changed']}",
        ))

    return f""".. Generated by model/make_cases.py. Do not edit: run the generator again.

Test vectors
============

These vectors are generated by ``model/make_cases.py`` from the reference
model in ``model/sova_model.py`` and must not be edited by hand. Run
``python3 model/make_cases.py`` to write them again. The generator uses
fixed seeds, so the files come out the same on every run. Folder ``s16``
holds the vectors for ``NUM_STATES`` = 16 and ``s8`` those for 8. Both
use the same captures and commands. Every file holds one value a line in
plain hex, as ``$readmemh`` reads it.

Synthetic sector
----------------

The sector is one codeword of random written bits (seed {SEED}) read
through a second-order media model: an erf transition response, partial
erasure of one-bit islands, a transition shift after a close transition,
transition jitter, head asymmetry, a tanh preamplifier saturation and
electronics noise, quantised to signed 8 bits. The zone's starting set
is a linear model of a narrower and weaker pulse than the media has, so
it is deliberately off, and pass 2 fits it with ``mu_shift`` = {MU_SHIFT}.
The sequence writes ``FIT_CTRL`` with that value before pass 2, so it
does not depend on what an earlier test left there.

Run these steps after reset:

1. ``CAPTURE``, then the 9,216 beats of ``samples.hex``.
2. ``KERNEL_WRITE`` of ``kernel_write.hex``.
3. Pass 1, a ``PASS`` without fit. Expect ``pass1_so.hex`` and ``pass1_done.hex``.
4. The first ``CONFIG_WRITE`` of ``config.hex`` (words 0 and 1), then pass 1b, the
   same ``PASS`` again. Expect ``pass1b_so.hex`` and ``pass1b_done.hex``.
5. The other two ``CONFIG_WRITE`` packets (words 2 to 5), then pass 2, a ``PASS``
   with fit and write-back. Expect ``pass2_so.hex`` and ``pass2_done.hex``.
6. ``KERNEL_READ`` of the zone. Expect ``pass2_kernel.hex``.

Pass 2 fits against the decisions of pass 1b, which equal those of pass 1
because ``rel_shift`` changes only reliabilities.

{rst_table(("item", "value"), main_rows)}

Corner-case capture
-------------------

The second capture (seed {STRESS_SEED}) mixes noisy 1 + D segments, long
alternating runs, full-scale random samples and silence. Its passes
reach what the sector does not: expected-sample entries clamped by
``sat_12``, errors clamped by ``sat_8`` and by the fit's ``sat_12``, an
error power above 2^31, and survivors that stay apart long enough for
the edge of the 16-decision reliability window to change outputs.

Run these steps after the sector's, or after reset:

1. ``CAPTURE``, then the 9,216 beats of ``stress_samples.hex``.
2. Both ``KERNEL_WRITE`` packets of ``stress_kernel_write.hex``.
3. The first ``CONFIG_WRITE`` of ``stress_config.hex``, then stress pass 1, a ``PASS``
   without fit. Expect ``stress1_so.hex`` and ``stress1_done.hex``.
4. The other two ``CONFIG_WRITE`` packets, then stress pass 2, a ``PASS`` with fit and
   write-back. Expect ``stress2_so.hex`` and ``stress2_done.hex``.
5. ``KERNEL_READ`` of zone {EXTREME_ZONE}. Expect ``stress2_kernel.hex``.

{rst_table(("item", "value"), stress_rows)}

Files
-----

{rst_table(("file", "contents"), files)}

Figures
-------

Bit errors are counted against the written bits over the 36,864 bits of
the synthetic sector. The error power is the one that ``PASS_DONE``
returns for pass 2.

{rst_table(("NUM_STATES", "pass 1 bit errors", "pass 2 bit errors", "error power", "fitted set"),
           main_figures)}

For the corner-case capture, the table gives the clamped entries of the
expected-sample table in each stress pass, the soft outputs of stress
pass 1 that would change if the reliability window were 15 or 17
decisions, and the error power and fitted set of stress pass 2.

{rst_table(("NUM_STATES", "clamped entries", "window changes", "error power", "fitted set"),
           stress_figures)}

Extrinsic scale
---------------

The late change scales the reliability of every soft output by the
``SO_CTRL`` field in bits 5:4 before it is written: field 1 gives
floor(3r/4), field 2 gives floor(r/2), and fields 0 and 3 leave r as it
is. The decided bit is never scaled. A pass takes the field as it was
when its ``PASS`` command was accepted. Folders ``eco/s16`` and ``eco/s8``
hold the vectors of the ECO's testbench on the synthetic sector, which
extend two runs of the frozen testbench.

Run ``workload`` continues after its ``KERNEL_READ`` with three passes,
each a ``PASS`` with fit and without write-back of zone {ZONE}, so each
fits the zone's set from pass 2 against the decisions of the pass
before it. Before each pass, one ``CONFIG_WRITE`` of
``workload_config.hex`` keeps ``rel_shift`` = {model.REL_SHIFT_RESET} and sets the
scale field to {", ".join(str(scale) for scale in WORKLOAD_SCALES[:-1])} and {WORKLOAD_SCALES[-1]} in turn.
Expect ``workload_passN_so.hex`` and ``workload_passN_done.hex`` for
passes 3 to 5, and then ``pass2_kernel.hex`` again from a ``KERNEL_READ``.

Run ``commands`` writes the first packet of ``commands_config.hex`` in
place of its ``SO_CTRL`` write during the capture, the second in place
of the write during pass A, and the third in place of the write while
pass B waits. It drops the ``SO_CTRL`` write before pass B, so pass B
runs with the value written during pass A, and it adds pass C, a
``PASS`` without fit of zone {ZONE} after pass B, which runs with the value
written while pass B waited. Pass A expects ``commands_a_so.hex`` and
``pass1_done.hex``, pass B ``commands_b_so.hex`` and ``pass2_done.hex``,
and pass C ``commands_c_so.hex`` and ``pass1_done.hex``. Pass C has
field 3, so its outputs equal ``pass2_so.hex``.

{rst_table(("item", "value"), eco_rows)}

{rst_table(("file", "contents"), eco_files)}

The table gives the error powers of workload passes 3 to 5, the soft
outputs that the scale changes in each, and those that it changes in
pass A of run ``commands``.

{rst_table(("NUM_STATES", "error powers", "outputs scaled", "pass A scaled"), eco_figures)}
"""


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the sova block.")
    default = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", type=pathlib.Path, default=default, help="folder for s16/, s8/ and eco/")
    arguments = parser.parse_args()
    begin = time.perf_counter()

    # generate both captures
    print(f"synthetic sector: seed {SEED}, {model.CODEWORD_BITS} bits")
    bits, samples = timed("media model", media.sector, SEED, model.CODEWORD_BITS)
    print(f"corner-case capture: seed {STRESS_SEED}")
    stress_samples = timed("corner-case samples", stress_sector, STRESS_SEED)

    # write each trellis size
    results = []
    for num_states in SIZES:
        print(f"NUM_STATES {num_states}")
        folder = arguments.out / f"s{num_states}"
        folder.mkdir(parents=True, exist_ok=True)
        figures = make_main(folder, num_states, bits, samples)
        figures.update(make_stress(folder, num_states, stress_samples))
        write_params(folder, num_states, figures)
        print(f"NUM_STATES {num_states}, extrinsic scale")
        eco_folder = arguments.out / "eco" / f"s{num_states}"
        eco_folder.mkdir(parents=True, exist_ok=True)
        eco = make_eco(eco_folder, num_states, samples, figures)
        write_eco_params(eco_folder, num_states, eco)
        figures.update(eco)
        results.append((num_states, figures))

    (arguments.out / "README.rst").write_text(readme(results))
    print(f"wrote {arguments.out / 'README.rst'}")
    print(f"done in {time.perf_counter() - begin:.1f} s")


if __name__ == "__main__":
    main()
