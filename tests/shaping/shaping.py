#!/usr/bin/env python3
# Level loop shaping analysis

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

import numpy as np

DEFAULT_RATE = 1228.8
CHANNEL_EDGE = 50e6
SPAN = 16384
FULL_SCALE = 32767
SAMPLES = 40000
SEGMENT = 4096
DWELLS = (0, 1, 2, 3, 4, 8)
CASES = ("workload", "noise", "noise_pauses", "sine32")
PAUSE_PERIOD = 2000
PAUSE_LENGTH = 100

# Acceptance per dwell: the in-band error bound in dB relative to the signal,
# and the saturated samples allowed in the workload and in the two stress
# cases. A dwell of 8 is held to the fb range alone.
BOUNDS = {
    0: (-50.0, 0, 0),
    1: (-50.0, 0, 0),
    2: (-50.0, 0, 0),
    3: (-38.0, 0, 400),
    4: (-32.0, 400, 400),
}
FB_LIMIT = 2 ** 18

# Each pause edge is a full-scale step outside the channel, which the slot
# interpolation cannot follow, so one saturated sample is allowed per edge
PAUSE_EDGES = 2 * (SAMPLES // PAUSE_PERIOD)

ROOT = pathlib.Path(__file__).resolve().parents[2]


def to_int16(values):
    rounded = np.trunc(values + np.where(values < 0, -0.5, 0.5))
    return np.clip(rounded, -32768, 32767).astype(np.int64)


# Stimulus

# The workload, the sine and the pauses are timed in samples, as the bench sends them, so
# they move in frequency with the rate. Only the noise is held to the channel in Hz.
def workload_signal(count, rate):
    # The bench's workload: three tones and low-pass noise at its full scale
    rng = np.random.default_rng(1)
    full_scale = 32768.0
    n = np.arange(count)
    white = (rng.random((count, 4)).sum(axis=1) - 2.0) + 1j * (rng.random((count, 4)).sum(axis=1) - 2.0)
    noise = np.zeros(count, dtype=complex)
    state = 0j
    for index in range(count):
        state = 0.97 * state + 0.017 * full_scale * white[index]
        noise[index] = state
    tones = (0.34 * np.exp(2j * np.pi * 0.0123 * n)
             + 0.24 * np.exp(1j * (2 * np.pi * -0.0271 * n + 1.1))
             + 0.17 * np.exp(1j * (2 * np.pi * 0.0419 * n + 2.3)))
    signal = full_scale * tones + noise
    return to_int16(signal.real), to_int16(signal.imag)


def noise_signal(count, rate):
    # Complex Gaussian noise in the channel, clipped 7.5 dB above its mean power at full scale
    rng = np.random.default_rng(2)
    white = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    spectrum = np.fft.fft(white)
    spectrum[np.abs(np.fft.fftfreq(count, 1.0 / rate)) > CHANNEL_EDGE] = 0.0
    band = np.fft.ifft(spectrum)
    band *= FULL_SCALE * 10.0 ** (-7.5 / 20.0) / np.sqrt(np.mean(np.abs(band) ** 2))
    magnitude = np.abs(band)
    band = np.where(magnitude > FULL_SCALE, band * FULL_SCALE / np.maximum(magnitude, 1.0), band)
    return to_int16(band.real), to_int16(band.imag)


def noise_pauses_signal(count, rate):
    # The noise case with the envelope held at 0 for a stretch of every period
    i, q = noise_signal(count, rate)
    paused = (np.arange(count) % PAUSE_PERIOD) >= PAUSE_PERIOD // 2
    paused &= (np.arange(count) % PAUSE_PERIOD) < PAUSE_PERIOD // 2 + PAUSE_LENGTH
    return np.where(paused, 0, i), np.where(paused, 0, q)


def sine32_signal(count, rate):
    # Envelope from 0 to full scale and back every 32 samples, on the I axis
    n = np.arange(count)
    magnitude = FULL_SCALE * (1.0 - np.cos(2.0 * np.pi * n / 32.0)) / 2.0
    return to_int16(magnitude), np.zeros(count, dtype=np.int64)


SIGNALS = {"workload": workload_signal, "noise": noise_signal, "noise_pauses": noise_pauses_signal,
           "sine32": sine32_signal}


# Figures

def blackman_harris(length):
    angle = 2.0 * np.pi * np.arange(length) / length
    return 0.35875 - 0.48829 * np.cos(angle) + 0.14128 * np.cos(2 * angle) - 0.01168 * np.cos(3 * angle)


def in_band_power(error, rate):
    # Welch average with half-overlapped segments, scaled so that all bins sum to the mean square
    window = blackman_harris(SEGMENT)
    total = np.zeros(SEGMENT)
    segments = 0
    for start in range(0, len(error) - SEGMENT + 1, SEGMENT // 2):
        total += np.abs(np.fft.fft(error[start:start + SEGMENT] * window)) ** 2
        segments += 1
    density = total / segments / np.sum(window ** 2) / SEGMENT
    frequency = np.fft.fftfreq(SEGMENT, 1.0 / rate)
    return density[np.abs(frequency) <= CHANNEL_EDGE].sum()


def figures(rows, rate):
    level = rows[:, 1]
    fb = rows[:, 2]
    slot_envelope = rows[:, 3:7].astype(float)
    residual = rows[:, 7:11].astype(float)
    saturated = rows[:, 11]
    delivered = (level[:, None] * SPAN + residual).mean(axis=1)
    ideal = slot_envelope.mean(axis=1)
    error = delivered - ideal
    signal = np.mean(ideal ** 2)
    return {
        "in_band_db": 10.0 * np.log10(max(in_band_power(error, rate), 1e-30) / signal),
        "total_db": 10.0 * np.log10(max(np.mean(error ** 2), 1e-30) / signal),
        "saturated": int(saturated.sum()),
        "peak_fb": int(np.abs(fb).max()),
    }


# Harness

def build(model, folder):
    print(f"shaping: building the harness on {model}", flush=True)
    log = folder / "build.log"
    command = ["verilator", "--binary", "-j", "4", "-Wno-fatal", "--top-module", "shaping_harness",
               "-Mdir", str(folder / "obj"), str(model), str(ROOT / "tests/shaping/shaping_harness.sv")]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(log.read_text()[-3000:])
        raise RuntimeError("harness build failed")
    return folder / "obj" / "Vshaping_harness"


def run(binary, stimulus, dwell, count):
    result = subprocess.run([str(binary), f"+stimulus={stimulus}", f"+dwell={dwell}"],
                            capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    rows = [line.split()[1:] for line in lines if line.startswith("S ")]
    ends = [line for line in lines if line.startswith("END ")]
    if result.returncode != 0 or len(ends) != 1 or int(ends[0].split()[1]) != count or len(rows) != count:
        raise RuntimeError(f"harness run on {stimulus.name} at dwell {dwell} ended badly "
                           f"(exit {result.returncode}, {len(rows)} of {count} samples)\n{result.stderr[-2000:]}")
    table = np.array(rows, dtype=np.int64)
    if table.shape[1] != 12:
        raise RuntimeError(f"harness printed {table.shape[1]} fields per sample, 12 expected")
    return table


def judge(results):
    passed = 0
    failed = 0
    for (case, dwell), figure in sorted(results.items()):
        checks = [(figure["peak_fb"] < FB_LIMIT, f"peak |fb| {figure['peak_fb']}, limit {FB_LIMIT - 1}")]
        if dwell in BOUNDS:
            bound, workload_saturation, stress_saturation = BOUNDS[dwell]
            allowed = workload_saturation if case == "workload" else stress_saturation
            if case == "noise_pauses":
                allowed = max(allowed, PAUSE_EDGES)
            checks.append((figure["in_band_db"] <= bound,
                           f"in-band error {figure['in_band_db']:.1f} dB, bound {bound:.1f} dB"))
            checks.append((figure["saturated"] <= allowed, f"{figure['saturated']} saturated samples, {allowed} allowed"))
        for good, text in checks:
            verdict = "PASS" if good else "FAIL"
            print(f"{verdict} {case} dwell {dwell}: {text}")
            passed += good
            failed += not good
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="In-band error of the level loop on the reference model")
    parser.add_argument("--model", default=str(ROOT / "model/piedmont_model.sv"))
    parser.add_argument("--build", default=str(ROOT / "build/shaping"))
    parser.add_argument("--rate", type=float, default=DEFAULT_RATE, help="sample rate in MSPS, the clk_dp frequency")
    parser.add_argument("--samples", type=int, default=SAMPLES)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.rate * 1e6 <= 2 * CHANNEL_EDGE:
        parser.error(f"a rate of {arguments.rate} MSPS cannot hold the {2 * CHANNEL_EDGE / 1e6:.0f} MHz channel")
    rate = arguments.rate * 1e6

    folder = pathlib.Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "results.txt").unlink(missing_ok=True)
    print(f"shaping: {arguments.rate:g} MSPS, channel |f| <= {CHANNEL_EDGE / 1e6:g} MHz, "
          f"oversampling {rate / (2 * CHANNEL_EDGE):.2f}", flush=True)
    try:
        binary = build(pathlib.Path(arguments.model), folder)
        stimuli = {}
        for case in CASES:
            i, q = SIGNALS[case](arguments.samples, rate)
            stimuli[case] = folder / f"{case}.txt"
            np.savetxt(stimuli[case], np.column_stack([i, q]), fmt="%d")
            power = np.mean(i.astype(float) ** 2 + q.astype(float) ** 2)
            peak = np.max(i.astype(float) ** 2 + q.astype(float) ** 2)
            print(f"shaping: {case}, {arguments.samples} samples, PAPR {10 * np.log10(peak / power):.2f} dB", flush=True)

        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = {pool.submit(run, binary, stimuli[case], dwell, arguments.samples): (case, dwell)
                    for case in CASES for dwell in DWELLS}
            for job in concurrent.futures.as_completed(jobs):
                case, dwell = jobs[job]
                results[(case, dwell)] = figures(job.result(), rate)
                figure = results[(case, dwell)]
                print(f"shaping: {case} at dwell {dwell}: in-band {figure['in_band_db']:.1f} dB, "
                      f"{figure['saturated']} saturated", flush=True)
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as problem:
        print(f"shaping: {problem}")
        print("shaping: no verdict")
        return 2

    # Table
    report = [f"{'case':12s} {'dwell':>5s} {'in-band dB':>10s} {'total dB':>9s} {'saturated':>9s} {'peak |fb|':>9s}"]
    for case in CASES:
        for dwell in DWELLS:
            figure = results[(case, dwell)]
            report.append(f"{case:12s} {dwell:5d} {figure['in_band_db']:10.1f} {figure['total_db']:9.1f} "
                          f"{figure['saturated']:9d} {figure['peak_fb']:9d}")
    print("\n".join(report))

    passed, failed = judge(results)
    verdict = f"{passed} passed, {failed} failed"
    print(verdict)
    (folder / "results.txt").write_text(f"rate {arguments.rate:g} MSPS\n" + "\n".join(report) + f"\n{verdict}\n")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
