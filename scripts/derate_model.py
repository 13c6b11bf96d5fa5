#!/usr/bin/env python3
"""Applies the block's derates to the clock-to-output arcs of its timing model.

The model writer derates the setup and hold checks at the inputs but writes
the clock-to-output arcs at nominal delay, so the late arcs are scaled by the
late derate and the early ones (those with an sdf_cond) by the early derate.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"derate_model: {message}")


def design_derates(sdc):
    """Early and late derate of the whole design, equal on cells and nets."""
    found = {}
    for line in open(sdc):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$", line)
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    derates = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "cell_delay")), found.get((side, "net_delay"))
        if cell is None or net is None:
            fail(f"{sdc} sets no {side} derate for the whole design")
        if cell != net:
            fail(f"{sdc} derates {side} cells and nets apart ({cell}, {net}), which one factor can't follow")
        derates[side] = cell
    return derates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("--model", required=True, help="the writer's Liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", required=True, help="comment that replaces the writer's first line")
    args = parser.parse_args()
    derates = design_derates(args.sdc)

    lines = open(args.model).read().split("\n")
    if not re.match(r"^/\*.*\*/$", lines[0]):
        fail(f"{args.model} does not start with the writer's header")
    out = [f"/* {args.header} */"]
    kind = None
    early = False
    scaling = None
    scaled = {"early": 0, "late": 0}
    for number, line in enumerate(lines[1:], 2):
        stripped = line.strip()
        # The writer's own notes give way to ours.
        if re.match(r"^/\*.*\*/$", stripped):
            if "sdf_cond" in stripped:
                out.append(line[:len(line) - len(line.lstrip())] + "/* Early (hold) arcs carry an sdf_cond; the others are late (setup) arcs. */")
            continue
        if stripped.startswith("timing()"):
            kind, early = None, False
        elif stripped.startswith("timing_type :"):
            kind = stripped.split(":", 1)[1].strip(" ;")
        elif stripped.startswith("sdf_cond :"):
            early = True
        elif re.match(r"(cell_rise|cell_fall)\s*\(", stripped):
            if kind is None:
                fail(f"line {number}: delay table before its timing type")
            if kind in ("rising_edge", "falling_edge", "combinational"):
                scaling = "early" if early else "late"
                scaled[scaling] += 1
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                fail(f"line {number}: delay table in an arc of type {kind}")
        if scaling and ("values" in stripped or re.match(r'^"', stripped)):
            factor = derates[scaling]
            line = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                          lambda match: f"{float(match.group(0)) * factor:.2f}".rstrip("0").rstrip("."), line)
        if scaling and stripped.endswith(");"):
            scaling = None
        out.append(line)
    if scaling:
        fail("model ends inside a table")
    if not scaled["late"] or not scaled["early"]:
        fail(f"no clock-to-output tables found to scale ({scaled})")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"derate_model: {scaled['late']} late tables x {derates['late']}, "
          f"{scaled['early']} early tables x {derates['early']} -> {args.out}")


if __name__ == "__main__":
    main()
