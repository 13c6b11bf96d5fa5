"""Checks of the generated code tables and of the checkers themselves."""

import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "imm_code_pkg.sv"
TABLE = ROOT / "model" / "imm_code_table.py"
GENERATOR = ROOT / "scripts" / "gen_code.py"

LAYERS = 6
COLUMNS = 72
ROW_WEIGHT = 36
COLUMN_WEIGHT = 3
CIRCULANTS = 216
Z = 64
MIN_GAP = 47


def load_table(path=TABLE):
    spec = importlib.util.spec_from_file_location("generated_table", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return list(module.CIRCULANT_COLUMN), list(module.CIRCULANT_SHIFT)


def column_reads(columns):
    reads = {}
    for idx, column in enumerate(columns):
        reads.setdefault(column, []).append(idx)
    return reads


# Checkers

def weight_faults(columns, shifts):
    faults = []
    if len(columns) != CIRCULANTS or len(shifts) != CIRCULANTS:
        faults.append(f"table has {len(columns)} columns and {len(shifts)} shifts")
    for layer in range(LAYERS):
        row = columns[layer * ROW_WEIGHT:(layer + 1) * ROW_WEIGHT]
        if len(set(row)) != ROW_WEIGHT:
            faults.append(f"layer {layer} holds {len(set(row))} distinct columns")
    reads = column_reads(columns)
    for column in range(COLUMNS):
        weight = len(reads.get(column, []))
        if weight != COLUMN_WEIGHT:
            faults.append(f"column {column} has weight {weight}")
    for idx, shift in enumerate(shifts):
        if not 0 <= shift < Z:
            faults.append(f"circulant {idx} has shift {shift}")
    return faults


def gap_faults(columns, min_gap=MIN_GAP):
    faults = []
    for column, times in sorted(column_reads(columns).items()):
        times = sorted(times)
        gaps = [later - earlier for earlier, later in zip(times, times[1:])]
        gaps.append(times[0] + CIRCULANTS - times[-1])
        if min(gaps) < min_gap:
            faults.append(f"column {column} read at {times}, gap {min(gaps)}")
    return faults


def four_cycle_faults(columns, shifts):
    shift_of = {}
    for idx, column in enumerate(columns):
        shift_of[(idx // ROW_WEIGHT, column)] = shifts[idx]
    faults = []
    for first in range(COLUMNS):
        for second in range(first + 1, COLUMNS):
            common = [layer for layer in range(LAYERS)
                      if (layer, first) in shift_of and (layer, second) in shift_of]
            for i, la in enumerate(common):
                for lb in common[i + 1:]:
                    total = (shift_of[(la, first)] - shift_of[(la, second)]
                             + shift_of[(lb, second)] - shift_of[(lb, first)])
                    if total % Z == 0:
                        faults.append(f"4-cycle on columns {first}, {second} in layers {la}, {lb}")
    return faults


def parse_case_function(text, name):
    body = re.search(rf"function automatic logic \[\d+:0\] {name}\(.*?\n(.*?)endfunction", text, re.S)
    if body is None:
        raise AssertionError(f"function {name} not found")
    items = {}
    default = None
    for line in body.group(1).splitlines():
        line = line.strip()
        match = re.fullmatch(rf"\d+'d(\d+): {name} = \d+'d(\d+);", line)
        if match:
            index = int(match.group(1))
            if index in items:
                raise AssertionError(f"{name} lists {index} twice")
            items[index] = int(match.group(2))
            continue
        match = re.fullmatch(rf"default: {name} = \d+'d(\d+);", line)
        if match:
            default = int(match.group(1))
    return items, default


def expected_package_tables(columns, shifts):
    delta = {}
    init_shift = {}
    for column, times in column_reads(columns).items():
        times = sorted(times)
        for n, idx in enumerate(times):
            delta[idx] = (shifts[idx] - shifts[times[n - 1]]) % Z
        init_shift[column] = shifts[times[-1]]
    return dict(enumerate(columns)), delta, init_shift


def package_faults(text, columns, shifts):
    faults = []
    for name, value in (("LAYERS", LAYERS), ("COLUMNS", COLUMNS), ("ROW_WEIGHT", ROW_WEIGHT),
                        ("CIRCULANTS", CIRCULANTS), ("Z", Z)):
        if f"localparam int {name} = {value};" not in text:
            faults.append(f"localparam {name} is not {value}")
    expected = expected_package_tables(columns, shifts)
    for name, table in zip(("circulant_column", "circulant_delta", "column_init_shift"), expected):
        items, default = parse_case_function(text, name)
        if default != 0:
            faults.append(f"{name} has no default arm returning 0")
        if items != table:
            wrong = sorted(set(items) ^ set(table) | {k for k in items if items.get(k) != table.get(k)})
            faults.append(f"{name} differs at {wrong[:8]}")
    return faults


# Committed output

def test_generated_headers():
    for path, marker in ((PACKAGE, "//"), (TABLE, "#")):
        first = path.read_text().splitlines()[0]
        assert first.startswith(f"{marker} Generated by scripts/gen_code.py")
    assert "package imm_code_pkg;" in PACKAGE.read_text()


def test_weights():
    assert weight_faults(*load_table()) == []


def test_read_gap_with_wrap():
    columns, _ = load_table()
    assert gap_faults(columns) == []


def test_no_four_cycles():
    assert four_cycle_faults(*load_table()) == []


def test_package_matches_table():
    assert package_faults(PACKAGE.read_text(), *load_table()) == []


def test_generator_reproduces_output():
    run = subprocess.run([sys.executable, str(GENERATOR), "--check"], capture_output=True, text=True)
    assert run.returncode == 0, run.stderr


# Broken copies

def swap(columns, shifts, a, b):
    columns[a], columns[b] = columns[b], columns[a]
    shifts[a], shifts[b] = shifts[b], shifts[a]


@pytest.mark.parametrize("early, late", [(30, 40), (210, 4)], ids=["inside", "wrap"])
def test_gap_checker_sees_close_reads(early, late):
    columns, shifts = load_table()
    late_layer = late // ROW_WEIGHT
    row = range(late_layer * ROW_WEIGHT, (late_layer + 1) * ROW_WEIGHT)

    # Take the column nearest to early that also sits in the layer of late.
    layer = early // ROW_WEIGHT
    candidates = sorted(range(layer * ROW_WEIGHT, (layer + 1) * ROW_WEIGHT), key=lambda idx: abs(idx - early))
    start = next(idx for idx in candidates if columns[idx] in [columns[k] for k in row])
    column = columns[start]

    columns, shifts = list(columns), list(shifts)
    swap(columns, shifts, next(k for k in row if columns[k] == column), late)
    distance = (late - start) % CIRCULANTS
    assert distance < MIN_GAP

    faults = gap_faults(columns)
    assert any(f"column {column} " in fault and f"gap {distance}" in fault for fault in faults), faults
    assert weight_faults(columns, shifts) == []


def test_four_cycle_checker_sees_cycle():
    columns, shifts = load_table()
    reads = column_reads(columns)
    first, second = 0, None
    layers_first = {idx // ROW_WEIGHT: idx for idx in reads[first]}
    for other in range(1, COLUMNS):
        layers_other = {idx // ROW_WEIGHT: idx for idx in reads[other]}
        common = sorted(set(layers_first) & set(layers_other))
        if len(common) >= 2:
            second = other
            break
    assert second is not None
    la, lb = common[:2]
    shifts = list(shifts)
    shifts[layers_first[lb]] = (shifts[layers_first[la]] - shifts[layers_other[la]]
                                + shifts[layers_other[lb]]) % Z
    faults = four_cycle_faults(columns, shifts)
    assert f"4-cycle on columns {first}, {second} in layers {la}, {lb}" in faults


def test_weight_checker_sees_repeat():
    columns, shifts = load_table()
    columns = list(columns)
    columns[1] = columns[0]
    faults = weight_faults(columns, shifts)
    assert any("layer 0" in fault for fault in faults)
    assert sum("has weight" in fault for fault in faults) == 2


def test_package_checker_sees_edit():
    columns, shifts = load_table()
    text = PACKAGE.read_text()
    target = re.search(r"(8'd5: circulant_delta = 6'd)(\d+);", text)
    changed = (int(target.group(2)) + 1) % Z
    broken = text.replace(target.group(0), f"{target.group(1)}{changed};")
    faults = package_faults(broken, columns, shifts)
    assert faults == ["circulant_delta differs at [5]"]
