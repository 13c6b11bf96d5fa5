#!/usr/bin/env python3
"""Generate the monitor's quasi-cyclic code and its circulant schedule.

Writes rtl/imm_code_pkg.sv and model/imm_code_table.py. The output depends only
on SEED, so a second run reproduces both files byte for byte.
"""

import argparse
import random
import sys
from pathlib import Path

SEED = 20240607
LAYERS = 6
COLUMNS = 72
ROW_WEIGHT = 36
COLUMN_WEIGHT = 3
CIRCULANTS = LAYERS * ROW_WEIGHT
Z = 64
MIN_GAP = 47

ROOT = Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "imm_code_pkg.sv"
TABLE_PATH = ROOT / "model" / "imm_code_table.py"


def choose_layers(rng):
    """Return for every block column the sorted tuple of its three layers."""
    remaining = [ROW_WEIGHT] * LAYERS
    layer_sets = []
    for column in range(COLUMNS):
        columns_left = COLUMNS - column
        while True:
            chosen = tuple(sorted(rng.sample(range(LAYERS), COLUMN_WEIGHT)))
            after = [remaining[layer] - (layer in chosen) for layer in range(LAYERS)]
            # Every layer must still fit into the columns that are left.
            if min(after) >= 0 and max(after) <= columns_left - 1:
                break
        remaining = after
        layer_sets.append(chosen)
    return layer_sets


def read_gaps(times):
    """Gaps between the sorted read times of one column, wrap included."""
    times = sorted(times)
    gaps = [times[1] - times[0], times[2] - times[1], times[0] + CIRCULANTS - times[2]]
    return gaps


def column_cost(column, layer_sets, position):
    times = [ROW_WEIGHT * layer + position[layer][column] for layer in layer_sets[column]]
    return sum(max(0, MIN_GAP - gap) for gap in read_gaps(times))


def choose_order(rng, layer_sets):
    """Place the columns of each layer so that every column keeps MIN_GAP between reads."""
    members = [[c for c in range(COLUMNS) if layer in layer_sets[c]] for layer in range(LAYERS)]
    order = []
    for layer in range(LAYERS):
        columns = list(members[layer])
        rng.shuffle(columns)
        order.append(columns)

    position = [dict() for _ in range(LAYERS)]
    for layer in range(LAYERS):
        for k, column in enumerate(order[layer]):
            position[layer][column] = k

    costs = [column_cost(c, layer_sets, position) for c in range(COLUMNS)]
    for step in range(200000):
        violated = [c for c in range(COLUMNS) if costs[c] > 0]
        if not violated:
            return order
        column = rng.choice(violated)
        layer = rng.choice(layer_sets[column])
        k = position[layer][column]
        j = rng.randrange(ROW_WEIGHT)
        if j == k:
            continue
        other = order[layer][j]
        before = costs[column] + costs[other]

        order[layer][k], order[layer][j] = other, column
        position[layer][column], position[layer][other] = j, k
        new_column_cost = column_cost(column, layer_sets, position)
        new_other_cost = column_cost(other, layer_sets, position)

        # Accept sideways moves so the search does not stall on a plateau.
        if new_column_cost + new_other_cost <= before:
            costs[column] = new_column_cost
            costs[other] = new_other_cost
        else:
            order[layer][k], order[layer][j] = column, other
            position[layer][column], position[layer][other] = k, j
    raise RuntimeError("no circulant order meets the read gap")


def choose_shifts(rng, layer_sets):
    """Pick shifts so that no two columns close a 4-cycle over any pair of layers."""
    used = {}
    shift = [[None] * COLUMNS for _ in range(LAYERS)]
    for column in range(COLUMNS):
        layers = layer_sets[column]
        pairs = [(a, b) for i, a in enumerate(layers) for b in layers[i + 1:]]
        for attempt in range(10000):
            values = {layer: rng.randrange(Z) for layer in layers}
            differences = {(a, b): (values[a] - values[b]) % Z for a, b in pairs}
            if all(differences[pair] not in used.setdefault(pair, set()) for pair in pairs):
                break
        else:
            raise RuntimeError(f"no shifts for column {column}")
        for pair in pairs:
            used[pair].add(differences[pair])
        for layer in layers:
            shift[layer][column] = values[layer]
    return shift


def build_schedule(order, shift):
    """Flat circulant tables in processing order."""
    circulant_column = []
    circulant_shift = []
    for layer in range(LAYERS):
        for column in order[layer]:
            circulant_column.append(column)
            circulant_shift.append(shift[layer][column])

    uses = [[] for _ in range(COLUMNS)]
    for idx, column in enumerate(circulant_column):
        uses[column].append(idx)

    circulant_delta = [0] * CIRCULANTS
    column_init_shift = [0] * COLUMNS
    for column in range(COLUMNS):
        reads = uses[column]
        for n, idx in enumerate(reads):
            previous = reads[n - 1]
            circulant_delta[idx] = (circulant_shift[idx] - circulant_shift[previous]) % Z
        column_init_shift[column] = circulant_shift[reads[-1]]
    return circulant_column, circulant_shift, circulant_delta, column_init_shift


def check(circulant_column, circulant_shift):
    """Raise if the schedule breaks the weight, gap or 4-cycle rules."""
    uses = [[] for _ in range(COLUMNS)]
    for idx, column in enumerate(circulant_column):
        uses[column].append(idx)
    for layer in range(LAYERS):
        row = circulant_column[layer * ROW_WEIGHT:(layer + 1) * ROW_WEIGHT]
        if len(set(row)) != ROW_WEIGHT:
            raise RuntimeError(f"layer {layer} repeats a column")
    for column, reads in enumerate(uses):
        if len(reads) != COLUMN_WEIGHT:
            raise RuntimeError(f"column {column} has weight {len(reads)}")
        if min(read_gaps(reads)) < MIN_GAP:
            raise RuntimeError(f"column {column} is read within {min(read_gaps(reads))} cycles")

    shift_of = {}
    for idx, column in enumerate(circulant_column):
        shift_of[(idx // ROW_WEIGHT, column)] = circulant_shift[idx]
    for first in range(COLUMNS):
        for second in range(first + 1, COLUMNS):
            common = [layer for layer in range(LAYERS)
                      if (layer, first) in shift_of and (layer, second) in shift_of]
            for i, la in enumerate(common):
                for lb in common[i + 1:]:
                    total = (shift_of[(la, first)] - shift_of[(la, second)]
                             + shift_of[(lb, second)] - shift_of[(lb, first)])
                    if total % Z == 0:
                        raise RuntimeError(f"4-cycle on columns {first}, {second}")


def case_function(lines, name, result_width, index_width, index_name, values, comment, group=None):
    lines.append(f"  // {comment}")
    lines.append(f"  function automatic logic [{result_width - 1}:0] {name}"
                 f"(input logic [{index_width - 1}:0] {index_name});")
    lines.append(f"    case ({index_name})")
    for index, value in enumerate(values):
        if group and index % group == 0:
            lines.append(f"      // layer {index // group}")
        lines.append(f"      {index_width}'d{index}: {name} = {result_width}'d{value};")
    lines.append(f"      default: {name} = {result_width}'d0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


def package_text(circulant_column, circulant_delta, column_init_shift):
    lines = [
        f"// Generated by scripts/gen_code.py (seed {SEED}); do not edit.",
        "package imm_code_pkg;",
        "",
        f"  localparam int LAYERS = {LAYERS};",
        f"  localparam int COLUMNS = {COLUMNS};",
        f"  localparam int ROW_WEIGHT = {ROW_WEIGHT};",
        f"  localparam int CIRCULANTS = {CIRCULANTS};",
        f"  localparam int Z = {Z};",
        "",
    ]
    case_function(lines, "circulant_column", 7, 8, "idx", circulant_column,
                  "Block column of each circulant", group=ROW_WEIGHT)
    case_function(lines, "circulant_delta", 6, 8, "idx", circulant_delta,
                  "Rotation from the alignment of the column's previous use", group=ROW_WEIGHT)
    case_function(lines, "column_init_shift", 6, 7, "col", column_init_shift,
                  "Shift of the column's last use in an iteration")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def table_text(circulant_column, circulant_shift):
    def rows(values):
        out = []
        for layer in range(LAYERS):
            chunk = values[layer * ROW_WEIGHT:(layer + 1) * ROW_WEIGHT]
            out.append("    " + ", ".join(str(v) for v in chunk) + ",")
        return out

    lines = [
        f"# Generated by scripts/gen_code.py (seed {SEED}); do not edit.",
        "",
        f"LAYERS = {LAYERS}",
        f"COLUMNS = {COLUMNS}",
        f"ROW_WEIGHT = {ROW_WEIGHT}",
        f"CIRCULANTS = {CIRCULANTS}",
        f"Z = {Z}",
        "",
        "# block column of circulant idx = 36 * layer + position",
        "CIRCULANT_COLUMN = (",
        *rows(circulant_column),
        ")",
        "",
        "# shift of circulant idx",
        "CIRCULANT_SHIFT = (",
        *rows(circulant_shift),
        ")",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    args = parser.parse_args()

    rng = random.Random(SEED)
    layer_sets = choose_layers(rng)
    order = choose_order(rng, layer_sets)
    shift = choose_shifts(rng, layer_sets)
    circulant_column, circulant_shift, circulant_delta, column_init_shift = build_schedule(order, shift)
    check(circulant_column, circulant_shift)

    outputs = {
        PACKAGE_PATH: package_text(circulant_column, circulant_delta, column_init_shift),
        TABLE_PATH: table_text(circulant_column, circulant_shift),
    }

    if args.check:
        stale = [path for path, text in outputs.items()
                 if not path.exists() or path.read_text() != text]
        for path in stale:
            print(f"{path.relative_to(ROOT)} differs from the generator's output", file=sys.stderr)
        return 1 if stale else 0

    for path, text in outputs.items():
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
