#!/usr/bin/env python3
# Reset value figures

import argparse
import json
import math
import os
import sys
import time

# Keep numpy on one core
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import block  # noqa: E402
import detect  # noqa: E402
import generate_cases  # noqa: E402
import packets  # noqa: E402
import waveform  # noqa: E402
from arithmetic import to_signed  # noqa: E402
from rotator import advance_phase, increment_to_hz  # noqa: E402

ADJUSTMENTS = [0, 6, 7, 8, 9, 10, 11, 12]
BASE_ADJUSTMENT = 8
SETTLED_SSBS = 24
LOW_SNR_RANGE = (-20.0, -12.0)
RESET_ADJUSTMENTS = [0, 8, 9, 10]
RESET_GAINS = [8, 4]
STORE_LIMIT = 127
STUDY_GAINS = [2, 3, 4, 5, 6, 7, 8, 16]
STUDY_ADJUSTMENTS = [0, 8, 10]
EARLY_SSBS = 8
PULL_IN_HZ = 1.0
EDGE_HZ = 5.0
PROFILE_SSBS = [2, 3, 4, 5, 6, 10, 12, 16, 20]


class FigureError(Exception):
    pass


# Workload conditions

def load_conditions(path):
    try:
        with open(path) as handle:
            params = json.load(handle)
    except (OSError, ValueError) as error:
        raise FigureError(f"cannot read the workload parameters: {error}")
    try:
        beams = [beam for beam in params["beams"] if beam.get("pci") is not None]
        conditions = {
            "seed": int(params["seed"]),
            "period": int(params["period"]),
            "pss_starts": [int(start) for start in params["pss_starts"]],
            "sss_offset": int(params["sss_offset"]),
            "shift": int(params["forgetting_shift"]),
            "loop_enabled": bool(params["loop_enabled"]),
            "gain": int(params["loop_gain"]),
            "adjustment": int(params["sss_shift_adjustment"]),
            "threshold": int(params["threshold"]),
            "samples": int(params["samples"]),
            "pss_rms": float(params["pss_rms"]),
            "noise_rms": float(params["noise_rms"]),
            "snr_low": min(float(beam["snr_db"]) for beam in beams),
            "snr_high": max(float(beam["snr_db"]) for beam in beams),
            "offset_limit": max(abs(float(beam["frequency_hz"])) for beam in beams),
            "tau_limit": max(int(beam["tau"]) for beam in beams),
            "outcome": params["outcome"],
        }
    except (KeyError, TypeError, ValueError) as error:
        raise FigureError(f"workload parameters lack a field: {error!r}")
    if not beams or conditions["noise_rms"] <= 0:
        raise FigureError("workload parameters hold no beam or no noise")
    return conditions


def scenario_for(conditions, beams, ssbs, period=None, pss_starts=None):
    """Build a workload-like scenario of ssbs SSBs per beam from (pci, tau, snr, offset) tuples."""
    scenario = generate_cases.workload()
    scenario.period = period or conditions["period"]
    scenario.pss_starts = list(pss_starts or conditions["pss_starts"])
    scenario.sss_offset = conditions["sss_offset"]
    scenario.shift = conditions["shift"]
    scenario.loop_enabled = conditions["loop_enabled"]
    scenario.gain = conditions["gain"]
    scenario.adjustment = conditions["adjustment"]
    scenario.threshold = conditions["threshold"]
    scenario.amplitude = conditions["pss_rms"]
    scenario.snr_db = 20 * math.log10(conditions["pss_rms"] / conditions["noise_rms"])
    last_sss = max(start + conditions["sss_offset"] + detect.WINDOW for start in scenario.pss_starts)
    scenario.samples = (ssbs - 1) * scenario.period + last_sss + 600
    scenario.beams = []
    for beam, spec in enumerate(beams):
        if spec is None:
            scenario.beams.append(generate_cases.Beam(beam, None))
            continue
        pci, tau, snr, offset = spec
        scenario.beams.append(generate_cases.Beam(beam, pci, tau, snr - scenario.snr_db, offset, "detected"))
    return scenario


def draw_beams(random, conditions, snr_range, offset_limit=None):
    limit = conditions["offset_limit"] if offset_limit is None else offset_limit
    beams = []
    for _ in range(block.BEAMS):
        beams.append((int(random.randint(3 * detect.SSS_IDENTITIES)), int(random.randint(conditions["tau_limit"] + 1)),
                      float(random.uniform(*snr_range)), float(random.uniform(-limit, limit))))
    return beams


# Sample feed

IDLE_RUNS = {}


def idle_runs(model):
    """Return, for each period index, how many samples from it lie outside every beam's PSS and SSS windows."""
    period = model.period()
    key = (period, model.sss_offset, tuple(model.pss_starts))
    if key in IDLE_RUNS:
        return IDLE_RUNS[key]
    busy = np.zeros(period, dtype=bool)
    for start in model.pss_starts:
        busy[(start + np.arange(detect.WINDOW)) % period] = True
        busy[(start + model.sss_offset + np.arange(detect.WINDOW)) % period] = True
    doubled = np.concatenate([busy, busy])
    runs = np.zeros(2 * period + 1, dtype=np.int64)
    for index in range(2 * period - 1, -1, -1):
        runs[index] = 0 if doubled[index] else runs[index + 1] + 1
    IDLE_RUNS[key] = np.minimum(runs[:period], period)
    return IDLE_RUNS[key]


def skip_idle(model, count):
    for beam in range(block.BEAMS):
        model.phases[beam] = advance_phase(model.phases[beam], model.increments[beam] * count)
    model.samples_taken += count
    model.words_taken += count
    model.next_index = (model.next_index + count) % model.period()


def feed(model, samples_i, samples_q, fast=True, start=0, stop=None):
    """Feed samples start to stop of the stream, advancing the phases in one step outside every window."""
    runs = idle_runs(model) if fast else None
    stop = len(samples_i) if stop is None else stop
    n = start
    while n < stop:
        # Skip only with no increment pending, because a skip advances every phase by one increment.
        quiet = model.armed and not model.pending_increments
        if fast and n > 0 and quiet and runs[model.next_index]:
            count = min(int(runs[model.next_index]), stop - n)
            skip_idle(model, count)
            n += count
            continue
        model.take_sample(int(samples_i[n]), int(samples_q[n]), gap=(n == 0))
        n += 1


def build_block(scenario, configure=True, controls=()):
    model = block.Block()
    model.handle_packet(generate_cases.reference())
    if configure:
        for words in scenario.configuration_packets():
            model.handle_packet(words)
    for unit, address, value in controls:
        model.handle_packet(packets.write_packet(unit, address, value))
    return model


# Detect passes

def parse_results(words):
    results = {}
    for position, (_, first, word) in enumerate(words):
        kind, unit, _, _ = packets.split_header(word)
        if not first or kind != packets.RESULT:
            continue
        word1, word2, word3, word4 = [entry[2] for entry in words[position + 1:position + 5]]
        results[unit] = {"valid": bool(word1 >> 25 & 1), "pci": word1 & 0x3FF, "tau": word1 >> 16 & 0x3F,
                         "detected": bool(word1 >> 24 & 1), "rsrp": word2 & 0x3FF,
                         "sinr": to_signed(word2 >> 16, 10), "sss_metric": word3 & 0x3FF,
                         "sss_shift": word3 >> 16 & 0x1F, "ssb_count": word3 >> 24, "increment": word4}
    return results


def detect_pass(model, adjustment):
    """Run one pass over every beam at this adjustment and add the bin figures of each beam."""
    model.handle_packet(packets.write_packet(packets.CORRELATOR, 0x00, adjustment & 63))
    model.trace["beams"] = []
    results = parse_results(model.handle_packet(packets.detect_packet(0xFF)))
    if len(results) != block.BEAMS:
        raise FigureError(f"a detect pass returned {len(results)} results")
    for entry in model.trace["beams"]:
        result = results[entry["beam"]]
        if not result["valid"]:
            raise FigureError(f"beam {entry['beam']} is not valid after the run")
        stored_re = entry["x_re"] >> entry["sss_shift"]
        stored_im = entry["x_im"] >> entry["sss_shift"]
        clamped = (np.abs(stored_re) > STORE_LIMIT) | (np.abs(stored_im) > STORE_LIMIT)
        result["clamped_bins"] = int(clamped.sum())
        result["largest"] = int(max(np.abs(stored_re).max(), np.abs(stored_im).max()))
        wide = detect.sss_metrics(entry["x_re"].astype(float), entry["x_im"].astype(float), entry["n_id2"])
        result["unclamped_pci"] = 3 * int(np.argmax(wide)) + entry["n_id2"]
    return results


def run_group(scenario, random, adjustments, configure=True, controls=()):
    samples_i, samples_q = generate_cases.sample_stream(scenario, random)
    model = build_block(scenario, configure, controls)
    feed(model, samples_i, samples_q)
    return model, {adjustment: detect_pass(model, adjustment) for adjustment in adjustments}


def settled_records(conditions, random, beam_count, snr_range, label):
    records = []
    groups = math.ceil(beam_count / block.BEAMS)
    started = time.time()
    saturation = 0
    for group in range(groups):
        beams = draw_beams(random, conditions, snr_range)
        scenario = scenario_for(conditions, beams, SETTLED_SSBS)
        model, passes = run_group(scenario, np.random.RandomState(random.randint(1 << 31)), ADJUSTMENTS)
        saturation = max(saturation, model.saturation_count)
        for beam, (pci, tau, snr, offset) in enumerate(beams):
            counts = {passes[adjustment][beam]["ssb_count"] for adjustment in ADJUSTMENTS}
            if counts != {SETTLED_SSBS}:
                raise FigureError(f"beam {beam} holds SSB counts {counts}, not {SETTLED_SSBS}")
            records.append({"pci": pci, "snr": snr,
                            "results": {adjustment: passes[adjustment][beam] for adjustment in ADJUSTMENTS}})
        if (group + 1) % 8 == 0 or group + 1 == groups:
            print(f"  {label}: {len(records)} beams, {time.time() - started:.0f} s", flush=True)
    return records[:beam_count], saturation


# Figures

def share(count, total):
    if total <= 0:
        raise FigureError("a share over no beams")
    return f"{count}/{total} ({100.0 * count / total:.1f}%)"


def print_table(records, title):
    total = len(records)
    detected = [record for record in records if record["results"][BASE_ADJUSTMENT]["detected"]]
    if not detected:
        raise FigureError(f"{title}: no beam is detected")
    unclamped_wrong = sum(record["results"][BASE_ADJUSTMENT]["unclamped_pci"] != record["pci"] for record in detected)
    print(f"\n{title}")
    print(f"  beams {total}, detected at +{BASE_ADJUSTMENT} {share(len(detected), total)}, "
          f"unclamped SSS search gives a wrong PCI on {share(unclamped_wrong, len(detected))} of the detected")
    print(f"  differs from +{BASE_ADJUSTMENT} (all beams):")
    print(f"    {'adj':>4} {'PCI':>14} {'SS-RSRP':>14} {'SS-SINR':>14} {'detected':>14} {'any':>14}")
    for adjustment in ADJUSTMENTS:
        fields = {"pci": 0, "rsrp": 0, "sinr": 0, "detected": 0}
        anything = 0
        for record in records:
            base = record["results"][BASE_ADJUSTMENT]
            result = record["results"][adjustment]
            changed = [field for field in fields if result[field] != base[field]]
            for field in changed:
                fields[field] += 1
            anything += bool(changed)
        print(f"    {adjustment:>+4} " + " ".join(f"{share(fields[field], total):>14}" for field in fields)
              + f" {share(anything, total):>14}")
    print("  against the ideal (PCI over detected beams, bins over all beams):")
    print(f"    {'adj':>4} {'PCI != unclamped':>17} {'PCI != true':>14} {'clamped bins':>13} "
          f"{'beams clamped':>16} {'largest median':>15} {'largest max':>12}")
    for adjustment in ADJUSTMENTS:
        results = [record["results"][adjustment] for record in records]
        off_ideal = sum(record["results"][adjustment]["pci"] != record["results"][adjustment]["unclamped_pci"]
                        for record in detected)
        off_true = sum(record["results"][adjustment]["pci"] != record["pci"] for record in detected)
        clamped = np.mean([result["clamped_bins"] for result in results])
        beams_clamped = sum(result["clamped_bins"] > 0 for result in results)
        largest = [result["largest"] for result in results]
        print(f"    {adjustment:>+4} {share(off_ideal, len(detected)):>17} {share(off_true, len(detected)):>14} "
              f"{clamped:>9.1f}/127 {share(beams_clamped, total):>16} {np.median(largest):>15.0f} "
              f"{max(largest):>12}")


def print_arithmetic():
    """Predict the stored bin magnitude of a noise-free beam from the reference taps."""
    r_i, r_q = waveform.reference_taps()
    ratios = []
    for sequence in range(detect.SEQUENCES):
        symbol = waveform.pss_symbol(sequence)
        correlation = abs(np.vdot(r_i[sequence] + 1j * r_q[sequence], symbol))
        ratios.append(max(detect.DFT_COSINE) * detect.WINDOW / correlation)
    print("\nArithmetic")
    print(f"  reference taps: largest component {int(max(np.abs(r_i).max(), np.abs(r_q).max()))}, "
          f"|X| / |C| of a noise-free beam {min(ratios):.3f} to {max(ratios):.3f} (N_ID2 0 to 2)")
    print("  h = floor(e_peak / 2) + a puts 2^h between |C| 2^(a - 15) and |C| 2^(a - 14), so a bin of a "
          "noise-free beam stores |B| from |X|/|C| 2^(14 - a) to twice that:")
    ratio = max(ratios)
    for adjustment in ADJUSTMENTS[1:]:
        low = ratio * 2 ** (14 - adjustment)
        print(f"    {adjustment:>+4}: |B| {low:6.1f} to {2 * low:6.1f}"
              f"{'  (can exceed 127)' if 2 * low > STORE_LIMIT else ''}")
    smallest = math.ceil(15 + math.log2(ratio / STORE_LIMIT))
    print(f"  smallest adjustment that keeps |B| below {STORE_LIMIT}: +{smallest}")


# Cross-checks

def check_workload(conditions, params_path):
    """Reproduce the workload case's results with the skipping feed, and match a plain feed."""
    scenario = generate_cases.workload()
    if scenario.seed != conditions["seed"] or scenario.samples != conditions["samples"]:
        raise FigureError(f"{params_path} does not describe the generator's workload scenario")
    samples_i, samples_q = generate_cases.sample_stream(scenario, np.random.RandomState(scenario.seed))
    outputs = []
    for fast in (True, False):
        model = block.Block()
        for words in scenario.setup:
            model.handle_packet(words)
        feed(model, samples_i, samples_q, fast)
        words = model.handle_packet(packets.detect_packet(0xFF))
        outputs.append((model.buffers, model.phases, model.increments, words, model.trace["beams"]))
    if outputs[0][:4] != outputs[1][:4]:
        raise FigureError("the skipping feed differs from a plain feed on the workload")
    results = parse_results(outputs[0][3])
    clamped = []
    for entry in outputs[0][4]:
        stored_re = entry["x_re"] >> entry["sss_shift"]
        stored_im = entry["x_im"] >> entry["sss_shift"]
        clamped.append(int(((np.abs(stored_re) > STORE_LIMIT) | (np.abs(stored_im) > STORE_LIMIT)).sum()))
    for beam, outcome in conditions["outcome"].items():
        result = results[int(beam)]
        wanted = (outcome["pci"], outcome["detected"], outcome["ss_rsrp"], outcome["ss_sinr"], outcome["sss_shift"])
        found = (result["pci"], result["detected"], result["rsrp"], result["sinr"], result["sss_shift"])
        if wanted != found:
            raise FigureError(f"workload beam {beam}: the model gives {found}, {params_path} holds {wanted}")
    print(f"  workload case reproduced: {len(results)} beams match {os.path.relpath(params_path, REPOSITORY)}")
    print(f"  workload case at its own adjustment +{conditions['adjustment']} and {results[0]['ssb_count']} "
          f"SSBs: clamped bins per beam {clamped}")


def check_reset_feed(conditions):
    reset = block.Block()
    beams = draw_beams(np.random.RandomState(1), conditions, (conditions["snr_low"], conditions["snr_high"]))
    scenario = scenario_for(conditions, beams, 2, reset.period(), reset.pss_starts)
    samples_i, samples_q = generate_cases.sample_stream(scenario, np.random.RandomState(2))
    split = reset.period() + reset.pss_starts[3] + 100
    states = []
    for fast, stops in ((True, [None]), (True, [split, None]), (False, [None])):
        model = build_block(scenario, configure=False)
        start = 0
        for stop in stops:
            feed(model, samples_i, samples_q, fast, start, stop)
            start = stop
        states.append((model.buffers, model.phases, model.increments, model.next_index, model.samples_taken))
    if states[0] != states[2]:
        raise FigureError("the skipping feed differs from a plain feed at the reset period")
    if states[1] != states[2]:
        raise FigureError("a feed split inside an SSB differs from a plain feed at the reset period")
    print(f"  reset period {reset.period()}: skipping feed, whole and split at sample {split}, equals a plain "
          f"feed over 2 SSBs")


# Reset state

def reset_figures(conditions, random, beam_count, noise_count):
    reset = block.Block()
    period = reset.period()
    alias = waveform.SAMPLE_RATE / period
    print("\nDetect pass from reset, only the reference loaded")
    print(f"  reset state: period {period} ({1e3 * period / waveform.SAMPLE_RATE:.0f} ms), PSS starts "
          f"{reset.pss_starts[0]} + 1024 b, SSS offset {reset.sss_offset}, k {reset.shift}, loop "
          f"{'on' if reset.loop_enabled else 'off'}, gain {reset.gain}, adjustment {reset.sss_adjustment}, "
          f"threshold {reset.threshold}, increments 0, armed at index {reset.next_index}")
    one_step = 4096 * (1 << 24) / (65536 * period)
    print(f"  one-step loop gain at this period {one_step:.2f}, reset gain {reset.gain} is "
          f"{reset.gain / one_step:.2f} times that")

    # Run each accumulator setting on the same streams
    settings = [("reset", [])]
    settings += [(f"gain {gain}", [(packets.ACCUMULATOR, 0x00, reset.shift | 1 << 8 | gain << 16)])
                 for gain in RESET_GAINS]
    settings += [("loop off", [(packets.ACCUMULATOR, 0x00, reset.shift | reset.gain << 16)])]
    rows = {name: [] for name, _ in settings}
    started = time.time()
    for group in range(math.ceil(beam_count / block.BEAMS)):
        beams = draw_beams(random, conditions, (conditions["snr_low"], conditions["snr_high"]))
        scenario = scenario_for(conditions, beams, SETTLED_SSBS, period, reset.pss_starts)
        stream_seed = random.randint(1 << 31)
        for name, controls in settings:
            model, passes = run_group(scenario, np.random.RandomState(stream_seed), RESET_ADJUSTMENTS,
                                      configure=False, controls=controls)
            for beam, (pci, tau, snr, offset) in enumerate(beams):
                expected = offset - alias * round(offset / alias)
                reported = increment_to_hz(passes[0][beam]["increment"])
                error = reported - expected
                rows[name].append({"pci": pci, "offset": offset, "reported": reported, "error": error,
                                   "saturation": model.saturation_count,
                                   "passes": {a: passes[a][beam] for a in RESET_ADJUSTMENTS}})
        print(f"  reset state: {len(rows['reset'])} beams, {time.time() - started:.0f} s", flush=True)

    print(f"  {len(rows['reset'])} beams, {SETTLED_SSBS} SSBs each, SNR {conditions['snr_low']:+.0f} to "
          f"{conditions['snr_high']:+.0f} dB, offsets within +-{conditions['offset_limit']:.0f} Hz")
    wrong_heading = "PCI wrong at adj " + "/".join(f"{a:+d}" for a in RESET_ADJUSTMENTS)
    print(f"    {'setting':<9} {'detected':>14} {wrong_heading:>34} "
          f"{'clamped bins at +0':>19} {'SS-RSRP dB':>11} {'SS-SINR dB':>11} {'offset rms Hz':>14} "
          f"{'wrong alias':>12} {'saturation':>11}")
    for name, _ in settings:
        entries = rows[name]
        total = len(entries)
        detected = sum(entry["passes"][0]["detected"] for entry in entries)
        wrong = "/".join(str(sum(entry["passes"][a]["pci"] != entry["pci"] for entry in entries))
                         for a in RESET_ADJUSTMENTS)
        clamped = np.mean([entry["passes"][0]["clamped_bins"] for entry in entries])
        rsrp = np.mean([entry["passes"][0]["rsrp"] for entry in entries]) * 10 * math.log10(2) / 16
        sinr = np.mean([entry["passes"][0]["sinr"] for entry in entries]) * 10 * math.log10(2) / 16
        locked = [entry["error"] for entry in entries if abs(entry["error"]) < alias / 2]
        if not locked and name != "loop off":
            raise FigureError(f"{name}: no beam is on its documented alias")
        offset = f"{math.sqrt(np.mean(np.square(locked))):.2f}" if name != "loop off" else "-"
        aliased = "-" if name == "loop off" else str(total - len(locked))
        saturation = max(entry["saturation"] for entry in entries)
        print(f"    {name:<9} {share(detected, total):>14} {wrong + ' of ' + str(total):>34} {clamped:>15.1f}/127 "
              f"{rsrp:>11.2f} {sinr:>11.2f} {offset:>14} {aliased:>12} {saturation:>11}")

    # List the beams that locked to another alias
    for name, _ in settings[:-1]:
        stray = [f"{entry['offset']:+.1f} Hz as {entry['reported']:+.1f}"
                 for entry in rows[name] if abs(entry["error"]) >= alias / 2]
        if stray:
            print(f"  {name}: offsets reported on another alias: {', '.join(stray)}")

    # Compare the threshold with noise-only buffers
    signal = [entry["passes"][0]["sinr"] for entry in rows["reset"]]
    noise = []
    for group in range(math.ceil(noise_count / block.BEAMS)):
        scenario = scenario_for(conditions, [None] * block.BEAMS, SETTLED_SSBS, period, reset.pss_starts)
        _, passes = run_group(scenario, np.random.RandomState(random.randint(1 << 31)), [0], configure=False)
        noise += [passes[0][beam]["sinr"] for beam in range(block.BEAMS)]
    threshold = reset.threshold
    print(f"  threshold {threshold} ({threshold / 16 * 10 * math.log10(2):.2f} dB): signal beams detected "
          f"{share(sum(value >= threshold for value in signal), len(signal))}, lowest SS-SINR {min(signal)}; "
          f"noise-only beams detected {share(sum(value >= threshold for value in noise), len(noise))}, "
          f"highest SS-SINR {max(noise)}, median {int(np.median(noise))}")



# Loop gain from reset

def increment_history(model):
    """Return, for each beam, the increment that a detect pass would report after each of its SSBs."""
    updates = {beam: [] for beam in range(block.BEAMS)}
    for update in model.trace["loop_updates"]:
        updates[update["beam"]].append((update["sample"], update["new_increment"]))
    history = {beam: [] for beam in range(block.BEAMS)}
    for ssb in model.trace["ssbs"]:
        values = [value for sample, value in updates[ssb["beam"]] if sample <= ssb["sample"]]
        history[ssb["beam"]].append(values[-1] if values else 0)
    return history


def pull_in(reported):
    final = reported[-1]
    return next(count for count in range(1, len(reported) + 1)
                if all(abs(value - final) <= PULL_IN_HZ for value in reported[count - 1:]))


def first_near(reported, expected):
    return next((count for count, value in enumerate(reported, 1) if abs(value - expected) <= PULL_IN_HZ), None)


def loop_records(conditions, random, beam_count, offset_limit):
    reset = block.Block()
    period = reset.period()
    alias = waveform.SAMPLE_RATE / period
    snr_range = (conditions["snr_low"], conditions["snr_high"])
    records = {gain: [] for gain in STUDY_GAINS}
    saturation = 0
    groups = math.ceil(beam_count / block.BEAMS)
    started = time.time()
    for group in range(groups):
        beams = draw_beams(random, conditions, snr_range, offset_limit)
        scenario = scenario_for(conditions, beams, SETTLED_SSBS, period, reset.pss_starts)
        early = scenario_for(conditions, beams, EARLY_SSBS, period, reset.pss_starts).samples
        samples_i, samples_q = generate_cases.sample_stream(scenario, np.random.RandomState(random.randint(1 << 31)))

        # Run every gain on the same stream, with a detect pass after the early and the last SSB
        for gain in STUDY_GAINS:
            control = reset.shift | 1 << 8 | gain << 16
            model = build_block(scenario, configure=False, controls=[(packets.ACCUMULATOR, 0x00, control)])
            passes = {}
            for ssbs, start, stop in ((EARLY_SSBS, 0, early), (SETTLED_SSBS, early, None)):
                feed(model, samples_i, samples_q, start=start, stop=stop)
                if not model.units_idle():
                    raise FigureError(f"gain {gain}: the stream stops inside a busy span after {ssbs} SSBs")
                passes[ssbs] = {adjustment: detect_pass(model, adjustment) for adjustment in STUDY_ADJUSTMENTS}
            saturation = max(saturation, model.saturation_count)
            history = increment_history(model)

            for beam, (pci, tau, snr, offset) in enumerate(beams):
                if len(history[beam]) != SETTLED_SSBS:
                    raise FigureError(f"gain {gain} beam {beam}: {len(history[beam])} SSBs in the trace")
                results = {ssbs: {adjustment: passes[ssbs][adjustment][beam] for adjustment in STUDY_ADJUSTMENTS}
                           for ssbs in passes}
                for ssbs, found in results.items():
                    counts = {result["ssb_count"] for result in found.values()}
                    if counts != {ssbs}:
                        raise FigureError(f"gain {gain} beam {beam} holds SSB counts {counts}, not {ssbs}")
                    if found[0]["increment"] != history[beam][ssbs - 1]:
                        raise FigureError(f"gain {gain} beam {beam}: the loop trace disagrees with the increment "
                                          f"reported after {ssbs} SSBs")
                expected = offset - alias * round(offset / alias)
                reported = [increment_to_hz(value) for value in history[beam]]
                records[gain].append({
                    "offset": offset, "expected": expected, "reported": reported, "pull_in": pull_in(reported),
                    "first_near": first_near(reported, expected),
                    "error": {ssbs: reported[ssbs - 1] - expected for ssbs in passes},
                    "detected": {ssbs: found[0]["detected"] for ssbs, found in results.items()},
                    "pci_wrong": {ssbs: {adjustment: found[adjustment]["pci"] != pci for adjustment in found}
                                  for ssbs, found in results.items()}})
        if (group + 1) % 4 == 0 or group + 1 == groups:
            print(f"  offsets within +-{offset_limit:.0f} Hz: {len(records[STUDY_GAINS[0]])} beams per gain, "
                  f"{time.time() - started:.0f} s", flush=True)
    return records, saturation


def alias_state(entry, ssbs, alias):
    """Return None on the documented alias, "edge" next to the capture range's edge, else "off"."""
    if abs(entry["error"][ssbs]) < alias / 2:
        return None
    return "edge" if abs(entry["reported"][ssbs - 1]) <= alias / 2 + EDGE_HZ else "off"


def print_loop_tables(conditions, records, saturation, offset_limit):
    period = block.Block().period()
    alias = waveform.SAMPLE_RATE / period
    one_step = 4096 * (1 << 24) / (65536 * period)
    total = len(records[STUDY_GAINS[0]])
    print(f"\nLoop gain from reset, offsets within +-{offset_limit:.0f} Hz")
    print(f"  {total} beams per gain, the same streams for every gain, SNR {conditions['snr_low']:+.0f} to "
          f"{conditions['snr_high']:+.0f} dB, saturation count {saturation}")
    print(f"  error: reported offset against the true one folded into +-{alias / 2:.0f} Hz; rms and worst over "
          f"the beams on that alias; wrong alias when {alias / 2:.0f} Hz or more off, of which edge when the "
          f"reported offset is within +-{alias / 2 + EDGE_HZ:.0f} Hz and off when it is beyond")
    print(f"    {'gain':>4} {'/ ' + format(one_step, '.2f'):>6} " + " ".join(
        f"{'rms ' + str(ssbs):>7} {'worst ' + str(ssbs):>8} {'wrong ' + str(ssbs):>8} {'edge':>5} {'off':>4}"
        for ssbs in (EARLY_SSBS, SETTLED_SSBS)))
    figures = {}
    for gain in STUDY_GAINS:
        fields = []
        for ssbs in (EARLY_SSBS, SETTLED_SSBS):
            states = [alias_state(entry, ssbs, alias) for entry in records[gain]]
            locked = [abs(entry["error"][ssbs]) for entry, state in zip(records[gain], states) if state is None]
            if not locked:
                raise FigureError(f"gain {gain}: no beam is on its documented alias after {ssbs} SSBs")
            rms = math.sqrt(np.mean(np.square(locked)))
            figures[gain, ssbs] = {"rms": rms, "worst": max(locked), "wrong": total - len(locked),
                                   "off": states.count("off")}
            fields.append(f"{rms:>7.2f} {max(locked):>8.2f} {total - len(locked):>8} {states.count('edge'):>5} "
                          f"{states.count('off'):>4}")
        print(f"    {gain:>4} {gain / one_step:>6.2f} " + " ".join(fields))

    # Follow the error over the SSBs
    counts = sorted(set(PROFILE_SSBS + [EARLY_SSBS, SETTLED_SSBS]))
    print(f"  rms error in Hz after n SSBs, over the beams on the documented alias after {SETTLED_SSBS} SSBs:")
    print(f"    {'gain':>4} " + " ".join(f"{'n ' + str(count):>6}" for count in counts))
    for gain in STUDY_GAINS:
        kept = [entry for entry in records[gain] if alias_state(entry, SETTLED_SSBS, alias) is None]
        rms = [math.sqrt(np.mean([(entry["reported"][count - 1] - entry["expected"]) ** 2 for entry in kept]))
               for count in counts]
        print(f"    {gain:>4} " + " ".join(f"{value:>6.2f}" for value in rms))

    print(f"  pull-in: SSBs until the reported offset stays within {PULL_IN_HZ:.0f} Hz of its value at "
          f"{SETTLED_SSBS} SSBs, and until it first comes within {PULL_IN_HZ:.0f} Hz of the folded true offset")
    print(f"    {'gain':>4} {'stays median':>13} {'worst':>6} {'still off at ' + str(SETTLED_SSBS - 1):>17} "
          f"{'first median':>13} {'worst':>6} {'never':>6}")
    for gain in STUDY_GAINS:
        counts = [entry["pull_in"] for entry in records[gain]]
        reached = [entry["first_near"] for entry in records[gain] if entry["first_near"] is not None]
        first = f"{np.median(reached):>13g} {max(reached):>6}" if reached else f"{'-':>13} {'-':>6}"
        print(f"    {gain:>4} {np.median(counts):>13g} {max(counts):>6} {counts.count(SETTLED_SSBS):>17} "
              f"{first} {total - len(reached):>6}")

    heading = "/".join(f"{adjustment:+d}" for adjustment in STUDY_ADJUSTMENTS)
    print(f"  detection and PCI errors at SSS shift adjustment {heading}:")
    print(f"    {'gain':>4} " + " ".join(f"{'detected ' + str(ssbs):>16} {'PCI wrong ' + str(ssbs):>14}"
                                         for ssbs in (EARLY_SSBS, SETTLED_SSBS)))
    for gain in STUDY_GAINS:
        fields = []
        for ssbs in (EARLY_SSBS, SETTLED_SSBS):
            detected = sum(entry["detected"][ssbs] for entry in records[gain])
            wrong = "/".join(str(sum(entry["pci_wrong"][ssbs][adjustment] for entry in records[gain]))
                             for adjustment in STUDY_ADJUSTMENTS)
            fields.append(f"{share(detected, total):>16} {wrong:>14}")
        print(f"    {gain:>4} " + " ".join(fields))

    # List the beams on another alias after the last SSB
    for gain in STUDY_GAINS:
        for state in ("edge", "off"):
            stray = [f"{entry['offset']:+.1f} Hz as {entry['reported'][-1]:+.1f}" for entry in records[gain]
                     if alias_state(entry, SETTLED_SSBS, alias) == state]
            if stray:
                print(f"  gain {gain}, {state} after {SETTLED_SSBS} SSBs: {', '.join(stray)}")
    return figures


def print_loop_summary(conditions, narrow, offset_limit):
    period = block.Block().period()
    one_step = 4096 * (1 << 24) / (65536 * period)
    workload_one_step = 4096 * (1 << 24) / (65536 * conditions["period"])
    workload_ratio = conditions["gain"] / workload_one_step
    settled = {gain: narrow[gain, SETTLED_SSBS] for gain in STUDY_GAINS}
    best = min(STUDY_GAINS, key=lambda gain: settled[gain]["rms"])
    print("\nLoop gain summary")
    print(f"  one-step gain {one_step:.2f} at {period} samples; workload gain {conditions['gain']} at "
          f"{conditions['period']} samples, one-step {workload_one_step:.2f}, ratio {workload_ratio:.3f}, "
          f"which is gain {workload_ratio * one_step:.2f} at {period} samples")
    for label, field in (("on a wrong alias", "wrong"), ("off the capture range", "off")):
        clean = [gain for gain in STUDY_GAINS if settled[gain][field] == 0]
        print(f"  offsets within +-{offset_limit:.0f} Hz, {SETTLED_SSBS} SSBs: largest gain with no beam {label} "
              + (f"{max(clean)} (ratio {max(clean) / one_step:.2f})" if clean else "none"))
    print(f"  offsets within +-{offset_limit:.0f} Hz, {SETTLED_SSBS} SSBs: lowest rms error "
          f"{settled[best]['rms']:.2f} Hz at gain {best} (ratio {best / one_step:.2f})")


def main():
    parser = argparse.ArgumentParser(
        description="Figures for the reset values of the SSS shift adjustment and the loop gain.")
    parser.add_argument("--params", default=os.path.join(REPOSITORY, "tests", "cases", "workload", "params.json"),
                        help="workload parameters (default tests/cases/workload/params.json)")
    parser.add_argument("--beams", type=int, default=512, help="settled beams in the workload's SNR range")
    parser.add_argument("--low-beams", type=int, default=256, help="settled beams below the workload's SNR range")
    parser.add_argument("--reset-beams", type=int, default=64, help="beams run from the reset state")
    parser.add_argument("--loop-beams", type=int, default=256,
                        help="beams per loop gain from reset with offsets within the capture range")
    parser.add_argument("--wide-beams", type=int, default=128,
                        help="beams per loop gain from reset with offsets within +-WIDE_LIMIT Hz")
    parser.add_argument("--wide-limit", type=float, default=40.0, help="offset limit of the wide set in Hz")
    parser.add_argument("--seed", type=int, default=2025)
    arguments = parser.parse_args()
    if min(arguments.beams, arguments.low_beams, arguments.reset_beams, arguments.loop_beams,
           arguments.wide_beams) < 1:
        parser.error("every beam count must be at least 1")
    started = time.time()

    try:
        conditions = load_conditions(arguments.params)
        print(f"workload: SNR {conditions['snr_low']:+.0f} to {conditions['snr_high']:+.0f} dB, offsets within "
              f"+-{conditions['offset_limit']:.0f} Hz, tau 0 to {conditions['tau_limit']}, k {conditions['shift']}, "
              f"loop gain {conditions['gain']}, threshold {conditions['threshold']}, period {conditions['period']}")
        k = conditions["shift"]
        settled = 1 - (1 - 2.0 ** -k) ** SETTLED_SSBS
        print(f"settled buffers: {SETTLED_SSBS} SSBs, signal gain {settled:.3f} of its steady state "
              f"({20 * math.log10(settled):.2f} dB)")

        print("\nCross-checks")
        check_workload(conditions, arguments.params)
        check_reset_feed(conditions)

        random = np.random.RandomState(arguments.seed)
        print("\nRuns")
        workload_records, workload_saturation = settled_records(
            conditions, random, arguments.beams, (conditions["snr_low"], conditions["snr_high"]), "workload range")
        low_records, low_saturation = settled_records(conditions, random, arguments.low_beams, LOW_SNR_RANGE,
                                                      "below the range")

        print_arithmetic()
        print_table(workload_records, f"Settled beams, workload range: SNR {conditions['snr_low']:+.0f} to "
                    f"{conditions['snr_high']:+.0f} dB, saturation count {workload_saturation}")
        print_table(low_records, f"Settled beams below the workload range: SNR {LOW_SNR_RANGE[0]:+.0f} to "
                    f"{LOW_SNR_RANGE[1]:+.0f} dB, saturation count {low_saturation}")
        reset_figures(conditions, random, arguments.reset_beams, arguments.reset_beams)

        # Sweep the loop gain from reset
        capture = waveform.SAMPLE_RATE / block.Block().period() / 2
        print(f"\nRuns from reset, loop gains {', '.join(str(gain) for gain in STUDY_GAINS)}")
        limits = [(capture, arguments.loop_beams), (arguments.wide_limit, arguments.wide_beams)]
        runs = [(limit, loop_records(conditions, random, count, limit)) for limit, count in limits]
        figures = [print_loop_tables(conditions, records, saturation, limit)
                   for limit, (records, saturation) in runs]
        print_loop_summary(conditions, figures[0], capture)
    except FigureError as error:
        print(f"FAILED: {error}", file=sys.stderr)
        return 1

    print(f"\ndone in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
