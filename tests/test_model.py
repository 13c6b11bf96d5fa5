"""Unit tests of the reference model's arithmetic, decoder and sampling rules."""

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from imm_code import Code, CodewordSource, N  # noqa: E402
from imm_model import (BEATS, COUNTER_MAX, Decoder, Histograms, Monitor, check_messages,  # noqa: E402
                       counter_add, effective_max_iter, log_bin, saturate, scaled, stress,
                       two_minimum)


@pytest.fixture(scope="module")
def code():
    return Code()


@pytest.fixture(scope="module")
def source(code):
    return CodewordSource(code)


@pytest.fixture(scope="module")
def decoder(code):
    return Decoder(code)


def clean_llr(word, magnitude=20):
    return np.where(word == 1, -magnitude, magnitude)


# Arithmetic

@pytest.mark.parametrize("llr, scale, clip, expected", [
    (31, 8, 31, 31),
    (-32, 8, 31, -31),
    (-32, 15, 31, -31),
    (20, 12, 31, 30),
    (7, 3, 31, 2),
    (-7, 3, 31, -3),
    (1, 1, 31, 0),
    (-1, 1, 31, -1),
    (31, 8, 5, 5),
    (-9, 8, 5, -5),
    (13, 0, 31, 0),
    (13, 8, 0, 0),
])
def test_stress(llr, scale, clip, expected):
    assert stress(llr, scale, clip) == expected


def test_saturation_is_symmetric():
    assert saturate(-127 - 48, 63) == -63
    assert saturate(64, 63) == 63
    assert saturate(-128, 127) == -127
    assert saturate(63 + 48 + 20, 127) == 127
    assert saturate(-5, 63) == -5


@pytest.mark.parametrize("magnitude, expected", [
    (0, 0), (1, 1), (2, 2), (3, 3), (4, 3), (5, 4), (7, 6), (8, 6), (63, 48),
])
def test_scaled_rounds_up(magnitude, expected):
    assert scaled(magnitude) == expected


def running_update(magnitudes):
    min1, min2, minpos = 63, 63, 0
    for k, m in enumerate(magnitudes):
        if m < min1:
            min2, min1, minpos = min1, m, k
        elif m < min2:
            min2 = m
    return min1, min2, minpos


@pytest.mark.parametrize("magnitudes, expected", [
    ([5, 3, 3, 7], (3, 3, 1)),
    ([2, 9, 9], (2, 9, 0)),
    ([9, 9, 2], (2, 9, 2)),
    ([63, 63, 63], (63, 63, 0)),
    ([4, 4], (4, 4, 0)),
])
def test_two_minimum_ties_keep_first(magnitudes, expected):
    column = np.array(magnitudes)[:, None]
    min1, min2, minpos = two_minimum(column)
    assert (min1[0], min2[0], minpos[0]) == expected
    assert running_update(magnitudes) == expected


def test_two_minimum_matches_running_update():
    rng = np.random.default_rng(3)
    magnitudes = rng.integers(0, 8, (36, 64))
    min1, min2, minpos = two_minimum(magnitudes)
    for lane in range(64):
        assert running_update(list(magnitudes[:, lane])) == (min1[lane], min2[lane], minpos[lane])


def test_check_messages():
    min1, min2, minpos, sign = np.array([3]), np.array([5]), np.array([1]), np.array([True])
    edge_sign = np.array([[True], [False], [False]])
    messages = check_messages(min1, min2, minpos, sign, edge_sign)
    assert list(messages[:, 0]) == [3, -4, -3]


@pytest.mark.parametrize("unsatisfied, expected", [
    (0, 0), (1, 1), (2, 2), (3, 2), (4, 3), (63, 6), (64, 7), (127, 7), (384, 7),
])
def test_log_bin(unsatisfied, expected):
    assert log_bin(unsatisfied) == expected


def test_counter_saturation():
    assert counter_add(COUNTER_MAX - 1) == COUNTER_MAX
    assert counter_add(COUNTER_MAX) == COUNTER_MAX
    assert effective_max_iter(0) == 1
    assert effective_max_iter(32) == 1
    assert effective_max_iter(31) == 31


def test_histogram_saturation(decoder):
    histograms = Histograms()
    result = decoder.run(np.full(N, 20), 8, 31, 8)
    histograms.write_iter_word(3 * 32 + 1, COUNTER_MAX)
    histograms.write_traj_word(3 * 256 + 0 * 8 + 0, COUNTER_MAX - 1)
    histograms.bin_pass(3, result)
    histograms.bin_pass(3, result)
    assert histograms.iter_word(3 * 32 + 1) == COUNTER_MAX
    assert histograms.traj_word(3 * 256) == COUNTER_MAX
    assert histograms.iter_word(2 * 32 + 1) == 0


# Decoder

def test_clean_codeword_converges_at_one(decoder, source):
    word = source.codeword(np.random.default_rng(1))
    result = decoder.run(clean_llr(word), 8, 31, 8, word)
    assert result.bin == 1
    assert result.unsatisfied == [0]
    assert not result.miscorrect
    assert np.array_equal(result.decisions, word)


def test_one_weak_error_converges_at_two(decoder):
    llr = np.full(N, 20)
    llr[1234] = -1
    result = decoder.run(llr, 8, 31, 8, np.zeros(N))
    assert (result.bin, result.unsatisfied, result.sign_changes[0]) == (2, [1, 0], 1)
    assert decoder.run(llr, 8, 31, 1).bin == 0


def test_first_iteration_values(decoder):
    # R_old is 0 and no P is below 20, so each of the three layers adds at least scaled(20) = 15.
    result = decoder.run(np.full(N, 20), 8, 31, 8)
    assert result.bin == 1
    assert result.posterior.min() == 20 + 3 * 15


def test_q_saturates(decoder):
    # Iteration 1 leaves 31 + 3 x 24 = 103, iteration 2 reads Q = sat7(103 - 24) = 63 and writes 63 + 48.
    llr = np.full(N, 31)
    llr[1234] = -1
    result = decoder.run(llr, 8, 31, 8)
    values, counts = np.unique(result.posterior, return_counts=True)
    assert result.bin == 2
    assert values[np.argmax(counts)] == 111


def test_even_rows_with_sign_changes_do_not_converge(decoder):
    llr = np.full(N, 20)
    llr[[629, 2720, 3342]] = [7, -6, -8]
    result = decoder.run(llr, 8, 4, 8, np.zeros(N))
    assert (result.bin, result.unsatisfied, result.sign_changes) == (3, [5, 0, 0], [2, 2, 0])
    assert not result.miscorrect


def test_wrong_input_fails(decoder, code):
    llr = np.random.default_rng(2).integers(-32, 32, N)
    assert code.syndrome(llr < 0).any()
    result = decoder.run(llr, 8, 31, 5)
    assert result.bin == 0
    assert len(result.unsatisfied) == 5
    assert min(result.unsatisfied) > 0


def test_miscorrection(decoder, source):
    word = source.codeword(np.random.default_rng(4))
    decisions = word.copy()
    decisions[17] ^= 1
    assert decoder.run(clean_llr(word), 8, 31, 8, decisions).miscorrect
    assert not decoder.run(clean_llr(word), 8, 31, 8, word).miscorrect


def test_natural_storage_matches_aligned(code, source):
    rng = np.random.default_rng(5)
    word = source.codeword(rng)
    llr = np.clip(np.round(8 * (1.0 - 2.0 * word + 0.44 * rng.standard_normal(N))), -32, 31)
    aligned = Decoder(code, "aligned").run(llr, 8, 31, 12, word)
    natural = Decoder(code, "natural").run(llr, 8, 31, 12, word)
    assert aligned.unsatisfied == natural.unsatisfied
    assert aligned.sign_changes == natural.sign_changes
    assert np.array_equal(aligned.decisions, natural.decisions)
    assert len(aligned.unsatisfied) > 2


def test_committed_termination_results():
    lines = (ROOT / "tests" / "cases" / "termination" / "result.hex").read_text().split()
    word = int(lines[0], 16)
    assert len(lines[0]) == 74
    assert (word & 0x1F, (word >> 5) & 1, (word >> 16) & 0x1FF, (word >> 25) & 0x1FF) == (2, 0, 1, 0)


@pytest.mark.parametrize("name", ["basic", "workload", "termination", "termination_max1", "short"])
def test_committed_cases_match_model(decoder, name):
    folder = ROOT / "tests" / "cases" / name
    llr_lines = (folder / "llr.hex").read_text().split()
    decision_lines = (folder / "dec.hex").read_text().split()
    settings = [int(line, 16) for line in (folder / "settings.hex").read_text().split()]
    enable = int((folder / "enable.hex").read_text(), 16)
    results = (folder / "result.hex").read_text().split()
    assert len(llr_lines) == len(decision_lines) == 72 * len(results) // 8
    assert len(settings) == 9

    for k in range(len(results) // 8):
        llr = []
        decisions = []
        for beat in range(72):
            data = int(llr_lines[72 * k + beat], 16)
            bits = int(decision_lines[72 * k + beat], 16)
            for lane in range(64):
                value = (data >> (6 * lane)) & 0x3F
                llr.append(value - 64 if value >= 32 else value)
                decisions.append((bits >> lane) & 1)
        for s in range(8):
            word = int(results[8 * k + s], 16)
            if not (enable >> s) & 1:
                assert word == 0
                continue
            result = decoder.run(np.array(llr), settings[s] & 0xF, (settings[s] >> 8) & 0x1F,
                                 settings[8], np.array(decisions))
            unsatisfied = [(word >> (16 + 9 * i)) & 0x1FF for i in range(31)]
            assert word & 0x1F == result.bin
            assert (word >> 5) & 1 == result.miscorrect
            assert (word >> 6) & 0x3FF == 0
            assert unsatisfied == result.unsatisfied + [0] * (31 - result.iterations)


# Sampling and pairing

@pytest.fixture
def monitor():
    unit = Monitor()
    unit.sample_interval = 1
    unit.set_enable(True)
    return unit


def test_sample_pairs_with_own_tag(monitor, source):
    word = source.codeword(np.random.default_rng(6))
    monitor.feed_llr(7, clean_llr(word))
    monitor.feed_decisions(6, word)
    monitor.feed_decisions(7, word)
    monitor.run_passes()
    assert (monitor.samples, monitor.drops, monitor.tap_errors) == (1, 0, 0)
    assert [(tag, setting, result.bin) for tag, setting, result in monitor.results] == [(7, 0, 1)]


def test_interval_and_full_slots(monitor):
    monitor.sample_interval = 2
    monitor.set_enable(False)
    monitor.set_enable(True)
    for tag in range(4):
        monitor.feed_llr(tag)
        monitor.feed_decisions(tag)
    assert (monitor.samples, monitor.drops) == (2, 0)
    monitor.feed_llr(4)
    assert monitor.drops == 1


def test_no_capture_while_waiting(monitor):
    monitor.feed_llr(1)
    monitor.feed_llr(2)
    assert monitor.drops == 1
    monitor.feed_decisions(1)
    assert monitor.samples == 1


def test_early_sof_and_extra_beat(monitor):
    monitor.feed_llr(1, beats=40)
    assert (monitor.tap_errors, monitor.drops) == (0, 0)
    monitor.feed_llr(2, beats=75)
    assert (monitor.tap_errors, monitor.drops) == (2, 1)
    monitor.feed_decisions(2)
    assert monitor.samples == 1


def test_waiting_sample_dropped(monitor):
    monitor.feed_llr(10)
    monitor.feed_decisions(11)
    assert monitor.drops == 1

    monitor.feed_llr(11)
    monitor.feed_decisions(11, beats=30)
    monitor.feed_decisions(12)
    assert (monitor.drops, monitor.tap_errors) == (2, 1)

    monitor.feed_llr(12)
    monitor.feed_llr(0)
    assert monitor.drops == 3
    monitor.feed_decisions(12)
    assert monitor.samples == 0


def test_disable_empties_slots(monitor):
    monitor.feed_llr(3)
    monitor.feed_decisions(3)
    monitor.feed_llr(4, beats=10)
    monitor.set_enable(False)
    monitor.set_enable(True)
    monitor.run_passes()
    assert (monitor.samples, monitor.drops, monitor.results) == (1, 0, [])
    monitor.llr_beat(False, 0)
    assert monitor.tap_errors == 0


def last_decision_cycle(monitor, llr_tag):
    """A codeword waits, its decisions come, and an LLR sof with llr_tag comes
    in the cycle of the 72nd decision beat."""
    monitor.feed_llr(20)
    for beat in range(BEATS - 1):
        monitor.cycle(dec=(beat == 0, 20, None))
    monitor.cycle(llr=(True, llr_tag, None), dec=(False, 20, None))


def test_due_start_in_last_decision_beat_dropped(monitor):
    last_decision_cycle(monitor, 21)
    assert (monitor.samples, monitor.drops) == (1, 1)
    assert [slot is None for slot in monitor.slots] == [False, True]
    monitor.llr_beat(True, 22)
    assert monitor.slots[1] is not None


def test_restart_in_last_decision_beat_drops_sample(monitor):
    last_decision_cycle(monitor, 30)
    assert (monitor.samples, monitor.drops) == (0, 1)
    assert (monitor.slots[0].tag, monitor.slots[1]) == (30, None)
