#!/usr/bin/env python3
"""Decoder unit test: runs the unit testbench on each case and compares with the reference model."""

import argparse
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from imm_code import Code, CodewordSource, N  # noqa: E402
from imm_model import COUNTER_MAX, Decoder  # noqa: E402

BUILD = ROOT / "build" / "decoder_unit"
SOURCES = ROOT / "tests" / "unit" / "decoder_tb.f"
DEFAULT_SETTING = (8, 31)


def build(simulator, folder):
    if shutil.which(simulator[0]) is None:
        sys.exit(f"FAIL: {simulator[0]} not found")
    folder.mkdir(parents=True, exist_ok=True)
    command = simulator + ["--binary", "--timing", "--assert", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "--top-module", "decoder_tb", "--Mdir", str(folder / "obj"), "-o", "decoder_tb"]
    command += [str(ROOT / line.strip()) for line in SOURCES.read_text().splitlines() if line.strip()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        sys.exit("FAIL: testbench does not build")
    return folder / "obj" / "decoder_tb"


def noisy_llr(word, rng, sigma, gain):
    """BPSK through white noise, quantized to 6-bit LLRs."""
    received = (1.0 - 2.0 * word) + rng.normal(0.0, sigma, word.size)
    return np.clip(np.round(received * gain), -32, 31).astype(np.int64)


def make_cases(code, quick):
    rng = np.random.default_rng(7)
    zero = np.zeros(N, dtype=np.uint8)
    cases = []

    clean = np.full(N, 8, dtype=np.int64)
    cases.append(dict(name="zero_codeword", llr=clean, decisions=zero, max_iter=8,
                      settings={0: DEFAULT_SETTING}))

    one_error = clean.copy()
    one_error[1000] = -8
    cases.append(dict(name="one_error", llr=one_error, decisions=zero, max_iter=8,
                      settings={0: DEFAULT_SETTING}))
    cases.append(dict(name="one_error_max1", llr=one_error, decisions=zero, max_iter=1,
                      settings={0: DEFAULT_SETTING}))
    cases.append(dict(name="zero_codeword_max0", llr=clean, decisions=zero, max_iter=0,
                      settings={6: DEFAULT_SETTING}))
    cases.append(dict(name="no_setting_enabled", llr=clean, decisions=zero, max_iter=8, settings={}))

    source = CodewordSource(code)
    word = source.codeword(rng)
    llr = noisy_llr(word, rng, 0.42, 5.0)
    cases.append(dict(name="noisy_settings", llr=llr, decisions=word, max_iter=12,
                      settings={0: (8, 31), 2: (4, 12), 5: (15, 20), 7: (2, 6)}))

    cases.append(dict(name="two_samples", llr=llr, decisions=word, max_iter=12, samples=2,
                      settings={1: (8, 31), 4: (5, 14)}))
    cases.append(dict(name="counter_presets", llr=llr, decisions=word, max_iter=12, preset=1,
                      settings={0: (8, 31), 2: (4, 12), 5: (15, 20), 7: (2, 6)}))

    wrong = word.copy()
    wrong[4000] ^= 1
    cases.append(dict(name="miscorrection", llr=llr, decisions=wrong, max_iter=12,
                      settings={1: (8, 31), 3: (12, 31)}))

    wrong = word.copy()
    wrong[64 * 63 + 17] ^= 1
    cases.append(dict(name="miscorrection_odd_column", llr=llr, decisions=wrong, max_iter=12, deny=40,
                      settings={2: (8, 31)}))

    word = source.codeword(rng)
    llr = noisy_llr(word, rng, 0.46, 5.0)
    cases.append(dict(name="heavy_noise_stalls", llr=llr, decisions=word, max_iter=20, deny=30,
                      settings={0: (8, 31), 4: (6, 16)}))

    word = source.codeword(rng)
    llr = noisy_llr(word, rng, 0.42, 5.0)
    settings = {0: (8, 31), 1: (6, 20), 2: (10, 31)}
    cases.append(dict(name="core_reset_in_pass", llr=llr, decisions=word, max_iter=10, reset_at=900,
                      settings=settings))
    cases.append(dict(name="disable_in_pass", llr=llr, decisions=word, max_iter=10, disable_at=900,
                      settings=settings))

    if not quick:
        for index in range(6):
            word = source.codeword(rng)
            sigma = 0.38 + 0.02 * index
            llr = noisy_llr(word, rng, sigma, 5.0)
            cases.append(dict(name=f"random_{index}", llr=llr, decisions=word, max_iter=31, deny=10 * index,
                              settings={setting: (int(rng.integers(1, 16)), int(rng.integers(4, 32)))
                                        for setting in range(8) if rng.integers(0, 2)} or {0: DEFAULT_SETTING}))
    return cases


def expected_events(decoder, case, limit=None):
    """Histogram events of the sample's passes, and the ITER_PAIRS count they leave.

    A pair is counted at the first read of every iteration after the first, so a pass that
    converges before MAX_ITER also counts the iteration it then drops.
    """
    lines = []
    pairs = 0
    max_iter = max(1, case["max_iter"])
    for setting in sorted(case["settings"])[:limit]:
        scale, clip = case["settings"][setting]
        result = decoder.run(case["llr"], scale, clip, case["max_iter"], case["decisions"])
        for iteration, unsatisfied in enumerate(result.unsatisfied, start=1):
            lines.append(f"TRAJ {setting} {iteration} {unsatisfied}")
        lines.append(f"PASS {setting} {result.bin} {int(result.miscorrect)}")
        started = min(result.iterations + 1, max_iter) if result.converged else max_iter
        pairs += started - 1
    return lines, pairs


def write_case(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "llr.hex", "w") as handle:
        for value in case["llr"]:
            handle.write(f"{int(value) & 0x3F:02x}\n")
    with open(folder / "decisions.hex", "w") as handle:
        for value in case["decisions"]:
            handle.write(f"{int(value)}\n")


def run_case(binary, case, build_folder):
    folder = build_folder / "cases" / case["name"]
    write_case(folder, case)
    enabled = sum(1 << setting for setting in case["settings"])
    arguments = [str(binary), f"+case={folder}", f"+max_iter={case['max_iter']}",
                 f"+setting_enable={enabled}", f"+deny={case.get('deny', 0)}",
                 f"+reset_at={case.get('reset_at', 0)}", f"+disable_at={case.get('disable_at', 0)}",
                 f"+preset={case.get('preset', 0)}", f"+samples={case.get('samples', 1)}"]
    for setting, (scale, clip) in case["settings"].items():
        arguments += [f"+scale{setting}={scale}", f"+clip{setting}={clip}"]
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=600)
    (folder / "simulation.log").write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quick", action="store_true", help="only the short cases")
    parser.add_argument("--case", help="run one case by name")
    parser.add_argument("--simulator", default="verilator",
                        help="command that takes Verilator's options and builds the testbench")
    parser.add_argument("--build", type=Path, default=BUILD, help="build and case folder")
    options = parser.parse_args()

    code = Code()
    decoder = Decoder(code)
    folder = options.build.resolve()
    binary = build(shlex.split(options.simulator), folder)
    failures = 0
    for case in make_cases(code, options.quick):
        if options.case and case["name"] != options.case:
            continue
        expected, pairs = expected_events(decoder, case)
        expected = expected * case.get("samples", 1)
        pairs = pairs * case.get("samples", 1)
        result = run_case(binary, case, folder)
        output = result.stdout.splitlines()
        if "RESET" in output:
            output = output[output.index("RESET") + 1:]
        starts = output.count("START")
        if "DISABLE" in output:
            expected, pairs = expected_events(decoder, case, limit=starts)
        seen = [line for line in output if line.startswith(("TRAJ", "PASS"))]
        done = [line for line in output if line.startswith("DONE")]
        problems = []
        if result.returncode != 0 or any(line.startswith(("ERROR", "%Error", "[")) for line in output):
            problems.append("simulation reported an error")
        if not done:
            problems.append("simulation did not finish")
        if seen != expected:
            problems.append("events differ from the model")
        passes = sum(1 for line in expected if line.startswith("PASS"))
        samples = 0 if "DISABLE" in output else case.get("samples", 1)
        cycles = 216 * pairs
        if case.get("preset"):
            cycles = min(COUNTER_MAX, 0xFFFF0000 + cycles)
            pairs = min(COUNTER_MAX, 0xFFFFFFF0 + pairs)
        counters = f"iter_cycles {cycles} iter_pairs {pairs}"
        if done and not done[0].startswith(f"DONE passes {passes} samples {samples} {counters}"):
            problems.append(f"unexpected end: {done[0]}")
        status = "FAIL" if problems else "PASS"
        print(f"{status} {case['name']}: {len(expected)} events" + (f" ({'; '.join(problems)})" if problems else ""))
        if problems:
            failures += 1
            for want, got in zip(expected + [""] * len(seen), seen + [""] * len(expected)):
                if want != got:
                    print(f"    model: {want:24s} rtl: {got}")
                    break
            for line in output:
                if "Assertion" in line or "ERROR" in line or "%Error" in line:
                    print("    " + line)
                    break
        if done:
            print("    " + done[0])
    if failures:
        sys.exit(f"FAIL: {failures} case(s)")
    print("all cases pass")


if __name__ == "__main__":
    main()
