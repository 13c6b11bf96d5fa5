#!/usr/bin/env python3
"""Write the testbench case sets under tests/cases from the reference model."""

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from imm_code import Code, CodewordSource, N, Z  # noqa: E402
from imm_model import (BEATS, DEFAULT_SETTING, MAX_ITERATIONS, SETTINGS, Decoder,  # noqa: E402
                       setting_fields)

CASES = ROOT / "tests" / "cases"
AMPLITUDE = 8
RESULT_DIGITS = 74
UNSAT_BITS = 9
UNSAT_BASE = 16


def setting(scale, clip):
    return (clip << 8) | scale


@dataclass
class Codeword:
    tag: int
    llr: np.ndarray
    decisions: np.ndarray
    note: str


@dataclass
class CaseSet:
    name: str
    settings: list
    enable: int
    max_iter: int
    words: list = field(default_factory=list)

    def enabled(self):
        return [s for s in range(SETTINGS) if (self.enable >> s) & 1]


def noisy_llr(word, sigma, rng):
    """BPSK over AWGN, bit 0 sent as +1, quantized to 6 bits."""
    received = 1.0 - 2.0 * word + sigma * rng.standard_normal(N)
    return np.clip(np.round(AMPLITUDE * received), -32, 31).astype(np.int64)


def clean_llr(word, rng, low=10):
    magnitude = rng.integers(low, 32, N)
    return np.where(word == 1, -magnitude, np.minimum(magnitude, 31)).astype(np.int64)


def run_all(decoder, case_set, llr, decisions):
    results = {}
    for s in case_set.enabled():
        scale, clip = setting_fields(case_set.settings[s])
        results[s] = decoder.run(llr, scale, clip, case_set.max_iter, decisions)
    return results


def draw(decoder, source, case_set, rng, sigma, accept, note, tries=300):
    """Draw noisy codewords until accept(results) holds."""
    for _ in range(tries):
        word = source.codeword(rng)
        llr = noisy_llr(word, sigma, rng)
        if accept(run_all(decoder, case_set, llr, word)):
            return Codeword(0, llr, word, note)
    raise RuntimeError(f"{case_set.name}: no codeword for '{note}' at sigma {sigma}")


# Output formats

def llr_line(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (int(value) & 0x3F) << (6 * lane)
    return f"{word:096x}"


def decision_line(bits):
    word = 0
    for lane, bit in enumerate(bits):
        word |= int(bit) << lane
    return f"{word:016x}"


def result_line(result):
    word = result.bin | (int(result.miscorrect) << 5)
    for number, unsatisfied in enumerate(result.unsatisfied):
        word |= unsatisfied << (UNSAT_BASE + UNSAT_BITS * number)
    return f"{word:0{RESULT_DIGITS}x}"


def describe(result):
    text = "fail" if result.bin == 0 else f"{result.bin:2d}"
    if result.miscorrect:
        text += " miscorrect"
    return text


def write_set(decoder, case_set):
    folder = CASES / case_set.name
    folder.mkdir(parents=True, exist_ok=True)
    llr_lines = []
    decision_lines = []
    result_lines = []
    info_lines = [
        f"# {case_set.name}: SETTING_ENABLE 0x{case_set.enable:02x}, MAX_ITER {case_set.max_iter}, "
        + ", ".join(f"s{s} scale {setting_fields(case_set.settings[s])[0]} clip "
                    f"{setting_fields(case_set.settings[s])[1]}" for s in case_set.enabled()),
        "# index tag note, then bin per enabled setting (fail = bin 0); lines of disabled settings in result.hex are 0",
    ]
    summary = []

    for index, codeword in enumerate(case_set.words):
        llr_beats = codeword.llr.reshape(BEATS, Z)
        decision_beats = codeword.decisions.reshape(BEATS, Z)
        llr_lines.extend(llr_line(beat) for beat in llr_beats)
        decision_lines.extend(decision_line(beat) for beat in decision_beats)

        results = run_all(decoder, case_set, codeword.llr, codeword.decisions)
        for s in range(SETTINGS):
            result_lines.append(result_line(results[s]) if s in results else "0" * RESULT_DIGITS)
        bins = "  ".join(f"s{s} {describe(results[s])}" for s in case_set.enabled())
        info_lines.append(f"{index} 0x{codeword.tag:02x} {codeword.note}: {bins}")
        summary.append((index, codeword.note, results))

    settings_lines = [f"{value:08x}" for value in case_set.settings] + [f"{case_set.max_iter:08x}"]
    files = {
        "llr.hex": llr_lines,
        "dec.hex": decision_lines,
        "settings.hex": settings_lines,
        "enable.hex": [f"{case_set.enable:08x}"],
        "result.hex": result_lines,
        "info.txt": info_lines,
    }
    for name, lines in files.items():
        (folder / name).write_text("\n".join(lines) + "\n")
    return summary


# Case sets

def basic_set(decoder, source):
    rng = np.random.default_rng(101)
    settings = [DEFAULT_SETTING] * SETTINGS
    settings[0] = setting(8, 31)
    settings[2] = setting(4, 31)
    settings[5] = setting(8, 5)
    settings[7] = setting(2, 31)
    case_set = CaseSet("basic", settings, enable=0xA5, max_iter=10)

    def fast(results):
        return all(0 < r.bin <= 3 for r in results.values())

    def slow(results):
        return results[0].bin >= 5 and any(r.bin == 0 for r in results.values())

    def mixed(results):
        bins = [r.bin for r in results.values()]
        return bins.count(0) == 2 and all(r.sign_changes[-1] > 0 for r in results.values() if r.bin == 0)

    def failure(results):
        return all(r.bin == 0 for r in results.values())

    def converges(results):
        return all(2 <= r.bin <= 6 for r in results.values())

    words = [
        draw(decoder, source, case_set, rng, 0.36, fast, "fast"),
        draw(decoder, source, case_set, rng, 0.44, slow, "slow"),
        draw(decoder, source, case_set, rng, 0.45, mixed, "fails at two settings"),
        draw(decoder, source, case_set, rng, 0.52, failure, "fails everywhere"),
        draw(decoder, source, case_set, rng, 0.40, converges, "miscorrection"),
        draw(decoder, source, case_set, rng, 0.42, converges, "moderate"),
    ]

    # The main decoder's decisions differ from the codeword in three bits.
    flipped = words[4].decisions.copy()
    flipped[[5, 2000, 4607]] ^= 1
    words[4].decisions = flipped

    for number, codeword in enumerate(words):
        codeword.tag = (0xFD + number) & 0xFF
    case_set.words = words
    return case_set


def workload_set(decoder, source):
    rng = np.random.default_rng(202)
    settings = [setting(8, 31), setting(7, 31), setting(6, 31), setting(5, 31),
                setting(8, 16), setting(8, 10), setting(8, 7), setting(10, 31)]
    case_set = CaseSet("workload", settings, enable=0xFF, max_iter=12)

    def mostly_mid(results):
        return sum(3 <= r.bin <= 8 for r in results.values()) >= 7

    sigmas = [0.40, 0.42, 0.43, 0.44, 0.41, 0.43, 0.44, 0.45]
    case_set.words = [draw(decoder, source, case_set, rng, sigma, mostly_mid, f"sigma {sigma:.2f}")
                      for sigma in sigmas]
    for number, codeword in enumerate(case_set.words):
        codeword.tag = 0x20 + number
    return case_set


def one_weak_error(rng, position):
    """All-zero codeword with strong correct LLRs and one LLR of -1."""
    word = np.zeros(N, dtype=np.uint8)
    llr = clean_llr(word, rng, low=12)
    llr[position] = -1
    return word, llr


def termination_sets():
    rng = np.random.default_rng(303)
    settings = [DEFAULT_SETTING] * SETTINGS
    settings[1] = setting(8, 4)
    sets = []
    for name, max_iter in (("termination", 8), ("termination_max1", 1)):
        case_set = CaseSet(name, list(settings), enable=0x03, max_iter=max_iter)
        sets.append(case_set)

    words = []
    for position, note in ((1234, "one weak error"), (4607, "one weak error, last bit")):
        word, llr = one_weak_error(rng, position)
        words.append(Codeword(0, llr, word, f"{note} at bit {position}"))

    # At clip 4 iteration 2 has only even rows but still flips two signs, so it converges at 3.
    zero = np.zeros(N, dtype=np.uint8)
    llr = np.full(N, 20, dtype=np.int64)
    llr[[629, 2720, 3342]] = [7, -6, -8]
    words.append(Codeword(0, llr, zero, "even rows with sign changes"))

    words.append(Codeword(0, clean_llr(zero, rng, low=12), zero, "clean all-zero"))
    for number, codeword in enumerate(words):
        codeword.tag = 0x40 + number
    for case_set in sets:
        case_set.words = words
    return sets


def short_set(source):
    rng = np.random.default_rng(404)
    settings = [DEFAULT_SETTING] * SETTINGS
    case_set = CaseSet("short", settings, enable=0x01, max_iter=8)

    first = source.codeword(rng)
    second = source.codeword(rng)
    weak = clean_llr(second, rng)
    weak[700] = 1 if second[700] else -1
    case_set.words = [
        Codeword(0x60, clean_llr(first, rng), first, "clean"),
        Codeword(0x61, weak, second, "one weak error at bit 700"),
    ]
    return case_set


def check_expectations(summaries):
    """Stop if a set lost the behaviour it is meant to show."""
    basic = summaries["basic"]
    results = [r for _, _, by_setting in basic for r in by_setting.values()]
    assert any(r.miscorrect for r in results), "basic: no miscorrection"
    assert any(r.bin == 0 and r.sign_changes[-1] > 0 for r in results), "basic: no failure with late sign changes"
    assert any(0 < r.bin <= 3 for r in results) and any(r.bin >= 5 for r in results), "basic: no fast and slow mix"

    for index, _, by_setting in summaries["termination"][:2]:
        assert by_setting[0].bin == 2 and by_setting[0].unsatisfied[0] == 1, f"termination {index}"
    for index, _, by_setting in summaries["termination_max1"][:2]:
        assert by_setting[0].bin == 0, f"termination_max1 {index}"
    deferred = summaries["termination"][2][2][1]
    assert deferred.unsatisfied[1] == 0 and deferred.sign_changes[1] > 0 and deferred.bin == 3, "deferred"
    assert [by_setting[0].bin for _, _, by_setting in summaries["short"]] == [1, 2], "short"


def main():
    code = Code()
    decoder = Decoder(code)
    source = CodewordSource(code)
    case_sets = [basic_set(decoder, source), workload_set(decoder, source),
                 *termination_sets(), short_set(source)]

    summaries = {}
    for case_set in case_sets:
        summaries[case_set.name] = write_set(decoder, case_set)
    check_expectations(summaries)

    for case_set in case_sets:
        print(f"{case_set.name}: MAX_ITER {case_set.max_iter}, settings {case_set.enabled()}")
        for index, note, results in summaries[case_set.name]:
            bins = " ".join(f"s{s}={describe(r)}" for s, r in results.items())
            print(f"  {index} {note}: {bins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
