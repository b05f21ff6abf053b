#!/usr/bin/env python3
# Test case generator

import argparse
import filecmp
import json
import math
import os
import sys
import tempfile

import numpy as np

import block
import detect
import packets
import waveform
from arithmetic import to_signed
from rotator import increment_to_hz

GENERATOR = "model/generate_cases.py"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
STANDARD_STARTS = [128 + 1024 * b for b in range(block.BEAMS)]
SSS_OFFSET = 548
META_WORDS = 8


# Scenario description

class Beam:
    def __init__(self, beam, pci=None, tau=0, level_db=0.0, frequency=0.0, expect=None):
        self.beam = beam
        self.pci = pci
        self.tau = tau
        self.level_db = level_db
        self.frequency = frequency
        self.expect = expect

    def describe(self, amplitude, noise_rms):
        entry = {"beam": self.beam, "pci": self.pci}
        if self.pci is not None:
            rms = amplitude * 10 ** (self.level_db / 20)
            entry.update({
                "n_id1": self.pci // 3, "n_id2": self.pci % 3, "tau": self.tau,
                "pss_rms": round(rms, 3), "frequency_hz": self.frequency,
                "snr_db": round(20 * math.log10(rms / noise_rms), 2) if noise_rms else None,
            })
        entry["intended"] = self.expect
        return entry


class Scenario:
    def __init__(self, name, description, seed, review):
        self.name = name
        self.description = description
        self.seed = seed
        self.review = review
        self.period = 9216
        self.pss_starts = list(STANDARD_STARTS)
        self.sss_offset = SSS_OFFSET
        self.shift = 3
        self.loop_enabled = True
        self.gain = 40
        self.adjustment = 8
        self.threshold = 53
        self.increments = {}
        self.amplitude = 400.0
        self.snr_db = 0.0
        self.samples = 0
        self.beams = []
        self.tone = None
        self.setup = []
        self.final = []

    def noise_rms(self):
        if self.snr_db is None:
            return 0.0
        return self.amplitude / 10 ** (self.snr_db / 20)

    def configuration_packets(self):
        words = [packets.write_packet(packets.ROTATOR, 0x11, self.period - 1),
                 packets.write_packet(packets.ROTATOR, 0x10, self.sss_offset)]
        for beam, start in enumerate(self.pss_starts):
            words.append(packets.write_packet(packets.ROTATOR, 0x08 + beam, start))
        for beam, increment in sorted(self.increments.items()):
            words.append(packets.write_packet(packets.ROTATOR, beam, increment))
        control = self.shift | (int(self.loop_enabled) << 8) | (self.gain << 16)
        words.append(packets.write_packet(packets.ACCUMULATOR, 0x00, control))
        words.append(packets.write_packet(packets.CORRELATOR, 0x00, self.adjustment & 63))
        words.append(packets.write_packet(packets.CORRELATOR, 0x02, self.threshold & 0x3FF))
        return words


def reference():
    return packets.reference_packet(waveform.reference_words())


# Scenarios

def workload():
    scenario = Scenario("workload", "eight beams with distinct PCIs over three periods, loop enabled, "
                        "status and register reads, then a detect pass over every beam", 1001, ["R1", "R2", "R6"])
    scenario.samples = 2 * scenario.period + 8704
    scenario.beams = [
        Beam(0, 17, 2, 0.0, 3.0, "detected"),
        Beam(1, 101, 37, -3.0, -6.0, "detected"),
        Beam(2, 222, 0, 0.0, 12.0, "detected"),
        Beam(3, 334, 13, -6.0, -25.0, "detected"),
        Beam(4, 501, 37, 0.0, 40.0, "detected"),
        Beam(5, 620, 2, 2.0, -2.0, "detected"),
        Beam(6, 777, 5, -1.0, 18.0, "detected"),
        Beam(7, 1006, 24, 0.0, -40.0, "detected"),
    ]
    scenario.setup = [reference()] + scenario.configuration_packets()
    scenario.final = ([packets.status_packet(), packets.read_packet(packets.ROTATOR, 0x12)]
                      + [packets.read_packet(packets.ROTATOR, beam) for beam in range(block.BEAMS)]
                      + [packets.read_packet(packets.ACCUMULATOR, 0x01)]
                      + [packets.read_packet(packets.ACCUMULATOR, 0x08 + beam) for beam in range(block.BEAMS)]
                      + [packets.detect_packet(0xFF)])
    return scenario


def frequency():
    scenario = Scenario("frequency", "eight beams with offsets up to 20 Hz, k = 0 and a loop gain near "
                        "the one-step value, reads of every increment and phase", 2002, ["R6"])
    scenario.shift = 0
    scenario.gain = 91
    scenario.snr_db = 15.0
    scenario.samples = 4 * scenario.period + 8704
    offsets = [-20.0, -14.5, -8.0, -2.0, 3.5, 9.0, 14.0, 20.0]
    taus = [0, 3, 7, 1, 12, 4, 9, 2]
    pcis = [3, 250, 407, 512, 688, 802, 95, 1000]
    scenario.beams = [Beam(b, pcis[b], taus[b], 0.0, offsets[b], "detected" if b in (0, 7) else "not in the pass")
                      for b in range(block.BEAMS)]
    scenario.setup = [reference()] + scenario.configuration_packets()
    scenario.final = ([packets.read_packet(packets.ROTATOR, beam) for beam in range(block.BEAMS)]
                      + [packets.read_packet(packets.ROTATOR, 0x18 + beam) for beam in range(block.BEAMS)]
                      + [packets.read_packet(packets.ROTATOR, 0x12), packets.detect_packet(0x81)])
    return scenario


def saturation():
    scenario = Scenario("saturation", "full-scale 960 kHz tone removed by beam 0's increment, k = 4, "
                        "every beam window on beam 0's, saturation count and status", 3003, ["R8"])
    scenario.period = 1024
    scenario.pss_starts = [64] * block.BEAMS
    scenario.shift = 4
    scenario.gain = 16
    scenario.increments = {0: 1 << 21}
    scenario.snr_db = None
    scenario.samples = 21 * scenario.period + 960
    scenario.tone = {"frequency_hz": waveform.SAMPLE_RATE / 8, "amplitude": 2896.0}
    scenario.setup = scenario.configuration_packets()
    scenario.final = [packets.status_packet(),
                      packets.read_packet(packets.ACCUMULATOR, 0x02),
                      packets.read_packet(packets.ACCUMULATOR, 0x01),
                      packets.read_packet(packets.ACCUMULATOR, 0x08),
                      packets.read_packet(packets.ACCUMULATOR, 0x09),
                      packets.read_packet(packets.ACCUMULATOR, 0x00),
                      packets.read_packet(packets.ROTATOR, 0x00)]
    return scenario


def early_pass():
    scenario = Scenario("early_pass", "malformed packets and a refused detect before the reference, then a "
                        "pass after one period's first four SSBs, with one beam cleared", 4004, ["R4"])
    scenario.samples = 4100
    scenario.beams = [
        Beam(0, 45, 3, 0.0, 5.0, "detected"),
        Beam(1, 310, 0, 0.0, -9.0, "cleared"),
        Beam(2, None, expect="valid, not detected"),
        Beam(3, 903, 19, -2.0, 15.0, "detected"),
    ]
    scenario.setup = ([[packets.header(6)], packets.read_packet(packets.ROTATOR, 0x13),
                       packets.detect_packet(0xFF), reference()]
                      + scenario.configuration_packets())
    scenario.final = [packets.status_packet(),
                      packets.read_packet(packets.ACCUMULATOR, 0x01),
                      packets.write_packet(packets.ACCUMULATOR, 0x01, 0x02),
                      packets.read_packet(packets.ACCUMULATOR, 0x01),
                      packets.read_packet(packets.ACCUMULATOR, 0x08),
                      packets.read_packet(packets.ACCUMULATOR, 0x09),
                      packets.read_packet(packets.CORRELATOR, 0x01),
                      packets.detect_packet(0xFF)]
    return scenario


def dft_offset():
    scenario = Scenario("dft_offset", "two beams with timing offsets 2 and 37, one SSB each, "
                        "two one-beam detect passes", 5005, ["R2"])
    scenario.snr_db = 3.0
    scenario.threshold = 48
    scenario.samples = 2000
    scenario.beams = [
        Beam(0, 500, 2, 0.0, 0.0, "detected"),
        Beam(1, 141, 37, 0.0, 0.0, "detected"),
    ]
    scenario.setup = [reference()] + scenario.configuration_packets()
    scenario.final = [packets.read_packet(packets.CORRELATOR, 0x02),
                      packets.detect_packet(0x01), packets.detect_packet(0x02)]
    return scenario


def reset_values():
    scenario = workload()
    scenario.name = "reset_values"
    scenario.description = ("the workload with every correlator and accumulator setting written at its release 1.2 "
                            "reset value, and reads of those registers before the detect pass")
    scenario.review = []
    scenario.gain = 3
    scenario.adjustment = 10
    scenario.setup = [reference()] + scenario.configuration_packets()
    scenario.final = (scenario.final[:-1]
                      + [packets.read_packet(packets.ACCUMULATOR, 0x00), packets.read_packet(packets.CORRELATOR, 0x00),
                         packets.read_packet(packets.CORRELATOR, 0x02)]
                      + scenario.final[-1:])
    return scenario


SCENARIOS = [workload, frequency, saturation, early_pass, dft_offset, reset_values]


# Sample stream

def sample_stream(scenario, random):
    stream = np.zeros(scenario.samples, dtype=complex)
    periods = math.ceil(scenario.samples / scenario.period) + 1
    for spec in scenario.beams:
        if spec.pci is None:
            continue
        burst = waveform.ssb_burst(spec.pci // 3, spec.pci % 3, random)
        start = scenario.pss_starts[spec.beam] + spec.tau - waveform.CYCLIC_PREFIX
        starts = [p * scenario.period + start for p in range(periods)]
        phase = random.uniform(0, 2 * math.pi)
        rms = scenario.amplitude * 10 ** (spec.level_db / 20)
        waveform.add_beam(stream, starts, burst, rms, spec.frequency, phase)
    if scenario.tone:
        n = np.arange(scenario.samples)
        stream += scenario.tone["amplitude"] * np.exp(2j * math.pi * scenario.tone["frequency_hz"]
                                                      * n / waveform.SAMPLE_RATE)
    if scenario.noise_rms():
        waveform.add_noise(stream, scenario.noise_rms(), random)
    return waveform.quantize(stream)


# Model run

def run_model(scenario, samples_i, samples_q):
    """Return the block, the packets in as (sample index, words) and the expected words out."""
    model = block.Block()
    schedule = [(0, words) for words in scenario.setup]
    schedule += [(scenario.samples, words) for words in scenario.final]
    expected = []

    # Process the setup packets before any sample
    for _, words in schedule[:len(scenario.setup)]:
        expected += model.handle_packet(words)

    # Feed samples, marking the first word after reset as the FIFO does
    for n in range(scenario.samples):
        model.take_sample(int(samples_i[n]), int(samples_q[n]), gap=(n == 0))

    # Process the final packets once the units are idle
    if not model.units_idle():
        raise SystemExit(f"{scenario.name}: the stream ends inside a busy span, so final accesses would wait")
    for _, words in schedule[len(scenario.setup):]:
        expected += model.handle_packet(words)
    return model, schedule, expected


# Expectations

def beam_outcomes(model):
    outcomes = {}
    for entry in model.trace["beams"]:
        outcome = {"valid": entry["valid"], "ssb_count": entry["ssb_count"],
                   "increment": to_signed(entry["increment"], 24),
                   "offset_hz": round(increment_to_hz(entry["increment"]), 3)}
        if entry["valid"]:
            outcome.update({"pci": entry["pci"], "n_id2": entry["n_id2"], "tau": entry["tau"],
                            "detected": bool(entry["detected"]), "ss_rsrp": entry["rsrp"],
                            "ss_sinr": entry["sinr"], "sss_shift": entry["sss_shift"],
                            "sss_metric": entry["sss_metric"]})
        outcomes[entry["beam"]] = outcome
    return outcomes


def check_beams(scenario, outcomes):
    for spec in scenario.beams:
        outcome = outcomes.get(spec.beam)
        if spec.expect == "not in the pass":
            if outcome is not None:
                raise SystemExit(f"{scenario.name}: beam {spec.beam} should not be in the pass")
            continue
        if outcome is None:
            raise SystemExit(f"{scenario.name}: beam {spec.beam} was not reported")
        if spec.expect == "detected":
            if not (outcome["valid"] and outcome["detected"]
                    and outcome["pci"] == spec.pci and outcome["tau"] == spec.tau):
                raise SystemExit(f"{scenario.name}: beam {spec.beam} should be detected with PCI {spec.pci} "
                                 f"and tau {spec.tau}, the model gives {outcome}")
        elif spec.expect == "valid, not detected":
            if not outcome["valid"] or outcome["detected"]:
                raise SystemExit(f"{scenario.name}: beam {spec.beam} should be valid and not detected, "
                                 f"the model gives {outcome}")
        elif spec.expect == "cleared":
            if outcome["valid"]:
                raise SystemExit(f"{scenario.name}: beam {spec.beam} should be reported invalid")


def check_frequency(scenario, model):
    for spec in scenario.beams:
        wanted = spec.frequency * (1 << 24) / waveform.SAMPLE_RATE
        got = to_signed(model.increments[spec.beam], 24)
        if abs(got - wanted) > 3:
            raise SystemExit(f"{scenario.name}: beam {spec.beam} increment {got} did not converge to {wanted:.1f}")


def check_saturation(scenario, model):
    if model.saturation_count == 0:
        raise SystemExit(f"{scenario.name}: the accumulator never saturated")
    if model.valid_flags() != 0x01:
        raise SystemExit(f"{scenario.name}: overlapped beams should stay invalid, flags {model.valid_flags():#x}")


def check_timing_needed(scenario, model):
    """Show that reading the SSS window from tau = 0 would lose the PCI."""
    entries = {entry["beam"]: entry for entry in model.trace["beams"] if entry["valid"]}
    without = {}
    for spec in scenario.beams:
        entry = entries[spec.beam]
        pss_i, pss_q, sss_i, sss_q = entry["buffer"]
        x_re, x_im = detect.sss_dft(sss_i, sss_q, 0)
        b_re, b_im = detect.bin_store(x_re, x_im, entry["sss_shift"])
        n_id1, _ = detect.sss_best(detect.sss_metrics(b_re, b_im, entry["n_id2"]))
        pci = 3 * n_id1 + entry["n_id2"]
        if pci == spec.pci:
            raise SystemExit(f"{scenario.name}: beam {spec.beam} finds its PCI even from tau = 0")
        without[spec.beam] = pci
    return without


def check_refused(scenario, expected):
    refused = [word for mask, first, word in expected if word == 0x1FF]
    if len(refused) != 1:
        raise SystemExit(f"{scenario.name}: expected one refused pass end")


def check_scenario(scenario, model, expected, outcomes):
    check_beams(scenario, outcomes)
    extra = {}
    if scenario.name == "frequency":
        check_frequency(scenario, model)
    if scenario.name == "saturation":
        check_saturation(scenario, model)
    if scenario.name == "dft_offset":
        extra["pci_if_sss_read_from_zero"] = check_timing_needed(scenario, model)
    if scenario.name == "early_pass":
        check_refused(scenario, expected)
    return extra


# Files

def comment(scenario):
    return f"// Generated by {GENERATOR} (scenario {scenario.name}); do not edit, regenerate instead.\n"


def write_hex(path, scenario, values, digits):
    with open(path, "w") as handle:
        handle.write(comment(scenario))
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def packet_in_values(schedule):
    values = []
    for index, words in schedule:
        for n, word in enumerate(words):
            values.append((index << 40) | ((1 if n == 0 else 0) << 32) | word)
    return values


def parameters(scenario, model, outcomes, extra):
    noise = scenario.noise_rms()
    result = {
        "generator": GENERATOR,
        "note": "generated file, do not edit",
        "scenario": scenario.name,
        "description": scenario.description,
        "seed": scenario.seed,
        "design_review_cases": scenario.review,
        "samples": scenario.samples,
        "period": scenario.period,
        "pss_starts": scenario.pss_starts,
        "sss_offset": scenario.sss_offset,
        "forgetting_shift": scenario.shift,
        "loop_enabled": scenario.loop_enabled,
        "loop_gain": scenario.gain,
        "sss_shift_adjustment": scenario.adjustment,
        "threshold": scenario.threshold,
        "initial_increments": {str(beam): value for beam, value in sorted(scenario.increments.items())},
        "pss_rms": scenario.amplitude if scenario.beams else None,
        "noise_rms": round(noise, 3),
        "snr_db": scenario.snr_db,
        "tone": scenario.tone,
        "signal": "PSS at window sample tau (after its 18-sample prefix), PBCH, SSS 548 samples after the PSS",
        "beams": [spec.describe(scenario.amplitude, noise) for spec in scenario.beams],
        "outcome": {str(beam): outcome for beam, outcome in sorted(outcomes.items())},
        "final_state": {
            "increments": [to_signed(value, 24) for value in model.increments],
            "phases": list(model.phases),
            "valid_flags": model.valid_flags(),
            "ssb_counts": list(model.ssb_counts),
            "saturation_count": model.saturation_count,
            "next_index": model.next_index,
        },
    }
    result.update(extra)
    return result


def write_case(folder, scenario, samples_i, samples_q, schedule, expected, params):
    os.makedirs(folder, exist_ok=True)
    packet_values = packet_in_values(schedule)
    meta = [scenario.samples, len(packet_values), len(expected), scenario.period - 1, block.LANES]
    meta += [0] * (META_WORDS - len(meta))
    write_hex(os.path.join(folder, "meta.hex"), scenario, meta, 8)
    sample_values = [((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF) for i, q in zip(samples_i, samples_q)]
    write_hex(os.path.join(folder, "samples.hex"), scenario, sample_values, 6)
    write_hex(os.path.join(folder, "packets_in.hex"), scenario, packet_values, 16)
    out_values = [(mask << 64) | (first << 32) | word for mask, first, word in expected]
    write_hex(os.path.join(folder, "expected_out.hex"), scenario, out_values, 24)
    with open(os.path.join(folder, "params.json"), "w") as handle:
        json.dump(params, handle, indent=2)
        handle.write("\n")


# Debug dump

def plain(value):
    if isinstance(value, np.ndarray):
        return value.tolist()
    if isinstance(value, (np.integer,)):
        return int(value)
    if isinstance(value, (np.bool_,)):
        return bool(value)
    if isinstance(value, dict):
        return {str(key): plain(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [plain(item) for item in value]
    return value


def write_dump(folder, scenario, model):
    os.makedirs(folder, exist_ok=True)
    beams = []
    for entry in model.trace["beams"]:
        entry = dict(entry)
        if "buffer" in entry:
            pss_i, pss_q, sss_i, sss_q = entry.pop("buffer")
            entry["buffer_i"] = np.concatenate([pss_i, sss_i])
            entry["buffer_q"] = np.concatenate([pss_q, sss_q])
        beams.append(entry)
    dump = {"scenario": scenario.name, "ssbs": model.trace["ssbs"], "loop_updates": model.trace["loop_updates"],
            "passes": model.trace["passes"], "beams": beams,
            "increments": model.increments, "phases": model.phases, "valid_flags": model.valid_flags(),
            "ssb_counts": model.ssb_counts, "saturation_count": model.saturation_count,
            "final_buffers": model.buffers}
    path = os.path.join(folder, f"{scenario.name}.json")
    with open(path, "w") as handle:
        json.dump(plain(dump), handle)
    print(f"  debug dump {path}")


# Report

def report(scenario, outcomes, expected, extra):
    print(f"scenario {scenario.name}: {scenario.description}")
    print(f"  samples {scenario.samples}, period {scenario.period}, k {scenario.shift}, "
          f"loop {'on' if scenario.loop_enabled else 'off'}, gain {scenario.gain}, "
          f"SSS shift adjustment {scenario.adjustment}, threshold {scenario.threshold}, SNR {scenario.snr_db} dB")
    for spec in scenario.beams:
        print(f"  beam {spec.beam}: PCI {spec.pci}, tau {spec.tau}, level {spec.level_db} dB, "
              f"offset {spec.frequency} Hz, intended {spec.expect}")
    for beam, outcome in sorted(outcomes.items()):
        if outcome["valid"]:
            print(f"  result beam {beam}: PCI {outcome['pci']}, tau {outcome['tau']}, "
                  f"detected {int(outcome['detected'])}, SS-SINR {outcome['ss_sinr']} "
                  f"({outcome['ss_sinr'] / 5.315:.1f} dB), SS-RSRP {outcome['ss_rsrp']}, "
                  f"SSS shift {outcome['sss_shift']}, increment {outcome['increment']} "
                  f"({outcome['offset_hz']} Hz), SSB count {outcome['ssb_count']}")
        else:
            print(f"  result beam {beam}: not valid, detected 0, SSB count {outcome['ssb_count']}")
    for key, value in extra.items():
        print(f"  {key}: {value}")
    print(f"  expected packet-out words {len(expected)}")


# Generation

def generate(folder, names, dump=None):
    for make in SCENARIOS:
        scenario = make()
        if names and scenario.name not in names:
            continue
        random = np.random.RandomState(scenario.seed)
        samples_i, samples_q = sample_stream(scenario, random)
        model, schedule, expected = run_model(scenario, samples_i, samples_q)
        outcomes = beam_outcomes(model)
        extra = check_scenario(scenario, model, expected, outcomes)
        report(scenario, outcomes, expected, extra)
        params = parameters(scenario, model, outcomes, extra)
        write_case(os.path.join(folder, scenario.name), scenario, samples_i, samples_q, schedule, expected, params)
        if dump:
            write_dump(dump, scenario, model)


def compare(generated, committed, names):
    differences = 0
    for make in SCENARIOS:
        name = make().name
        if names and name not in names:
            continue
        fresh = os.path.join(generated, name)
        stored = os.path.join(committed, name)
        fresh_files = sorted(os.listdir(fresh))
        stored_files = sorted(os.listdir(stored)) if os.path.isdir(stored) else []
        for file in sorted(set(fresh_files) | set(stored_files)):
            if file not in stored_files or file not in fresh_files:
                print(f"  {name}/{file}: present on one side only")
                differences += 1
            elif not filecmp.cmp(os.path.join(fresh, file), os.path.join(stored, file), shallow=False):
                print(f"  {name}/{file}: differs")
                differences += 1
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases from the reference model.")
    parser.add_argument("scenarios", nargs="*", help="scenarios to write (default: all)")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--dump", metavar="FOLDER", help="write intermediate values as JSON into FOLDER")
    parser.add_argument("--output", metavar="FOLDER", default=CASES, help="cases folder (default tests/cases)")
    arguments = parser.parse_args()

    known = [make().name for make in SCENARIOS]
    unknown = [name for name in arguments.scenarios if name not in known]
    if unknown:
        parser.error(f"unknown scenario {', '.join(unknown)}; known: {', '.join(known)}")

    if not arguments.check:
        generate(arguments.output, arguments.scenarios, arguments.dump)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(folder, arguments.scenarios, arguments.dump)
        differences = compare(folder, arguments.output, arguments.scenarios)
    if differences:
        print(f"check failed: {differences} file(s) differ from {arguments.output}")
        return 1
    print(f"check passed: {arguments.output} matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
