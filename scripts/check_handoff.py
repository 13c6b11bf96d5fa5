#!/usr/bin/env python3
"""Checks one revision's hand-off views and writes the timing-model check."""

import argparse
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
GROUPS = [
    ("core_clk", "input"),
    ("axi_clk", "input"),
    ("core_clk", "output"),
    ("axi_clk", "output"),
]

faults = []


def fault(message):
    faults.append(message)
    print(f"FAIL {message}")


def liberty_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    stack = [("root", "", {}, [])]
    for match in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^()]*)\)\s*;', text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1][2][match.group(5)] = match.group(6).strip()
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return stack[0]


def first_value(group):
    """The first entry of a table group's values."""
    values = group[2].get("values")
    if values is None:
        raise ValueError(f"{group[0]} without values")
    return float(values.strip('"').split(",")[0].strip('" '))


def read_model(path, cell_name):
    """Latest clock-to-output and clock tree delays of the model's cell."""
    root = liberty_groups(open(path).read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError("not one library")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"no cell {cell_name}")
    clock_to_output = {}
    tree = {}
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.append(group)
            pins += [member for member in group[3] if member[0] == "pin"]
    for pin in pins:
        for arc in (group for group in pin[3] if group[0] == "timing"):
            kind = arc[2].get("timing_type")
            tables = {group[0]: group for group in arc[3]}
            if kind == "rising_edge" and "sdf_cond" not in arc[2]:
                latest = max(first_value(tables[name]) for name in ("cell_rise", "cell_fall") if name in tables)
                clock_to_output[pin[1]] = max(latest, clock_to_output.get(pin[1], latest))
            elif kind == "max_clock_tree_path":
                tree[pin[1]] = first_value(tables["cell_rise"])
    return clock_to_output, tree


def read_lef(path, macro):
    text = open(path).read()
    if not re.search(rf"^MACRO {re.escape(macro)}$", text, re.M):
        raise ValueError(f"no MACRO {macro}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        layers = set(re.findall(r"LAYER (\w+) ;", body))
        rectangles = len(re.findall(r"RECT ", body))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", layers, rectangles)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    blocked = re.findall(r"LAYER (\w+) ;", obstruction.group(1)) if obstruction else []
    return pins, blocked


def read_figures(path):
    slacks = {}
    credited = {}
    reference = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["slack"] and len(words) == 6:
                slacks[(words[1], words[2], words[3])] = (float(words[4]), words[5])
            elif words[:1] == ["credited"] and len(words) == 6:
                credited[(words[1], words[2], words[3])] = (float(words[4]), words[5])
            elif words[:1] == ["reference"] and len(words) == 5:
                reference[words[1]] = (float(words[2]), float(words[3]))
            elif words[:1] == ["mean"] and len(words) == 3:
                pass
            else:
                raise ValueError(f"line {number} unread: {line.strip()}")
    return slacks, credited, reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the revision's hand-off folder")
    parser.add_argument("--name", required=True, help="file stem of the revision's views")
    parser.add_argument("--cell", default="imm")
    parser.add_argument("--bound", type=float, required=True, help="largest model-block difference, ps")
    args = parser.parse_args()
    folder = args.dir
    work = os.path.join(folder, "work")

    # Views present
    views = [f"{args.name}.gds", f"{args.name}.v", f"{args.name}.lef", f"{args.name}_pins.txt"]
    views += [f"{args.name}_{corner}.spef" for corner in CORNERS]
    views += [f"{args.name}_{corner}.lib" for corner in CORNERS]
    views += [f"{args.name}_{mode}.sdc" for mode in MODES]
    for view in views:
        path = os.path.join(folder, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault(f"view {view} is missing or empty")
        else:
            print(f"view {view}: {os.path.getsize(path):,} bytes")

    # Abstract: every pin of the plan, supplies as pins on the top layer
    lef = os.path.join(folder, f"{args.name}.lef")
    plan = os.path.join(folder, f"{args.name}_pins.txt")
    if os.path.isfile(lef) and os.path.isfile(plan):
        try:
            pins, blocked = read_lef(lef, args.cell)
            planned = {line.split()[0] for line in open(plan) if not line.startswith("#")} - {"name"}
            if set(pins) != planned:
                fault(f"abstract and pin plan differ in {sorted(set(pins) ^ planned)[:5]}")
            for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
                if supply not in pins:
                    fault(f"abstract has no supply pin {supply}")
                    continue
                kind, layers, rectangles = pins[supply]
                if kind != use or layers != {"M9"}:
                    fault(f"abstract pin {supply} is USE {kind} on {sorted(layers)}")
                else:
                    print(f"abstract: pin {supply}, USE {kind}, {rectangles} shapes on M9")
            print(f"abstract: {len(pins)} pins; obstructions on {' '.join(blocked) or 'no layer'}")
            if not blocked:
                fault("abstract has no obstructions")
        except (OSError, ValueError) as error:
            fault(f"abstract unreadable: {error}")

    # Models: clock-to-output and clock tree must follow the corner
    latest = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{args.name}_{corner}.lib")
        if not os.path.isfile(path):
            continue
        try:
            clock_to_output, tree = read_model(path, args.cell)
        except (OSError, ValueError, KeyError) as error:
            fault(f"model {corner} unreadable: {error}")
            continue
        if not clock_to_output or set(tree) != {"core_clk", "axi_clk"}:
            fault(f"model {corner} has no clock-to-output arcs or clock tree delays")
            continue
        latest[corner] = (max(clock_to_output.values()), tree, clock_to_output)
        print(f"model {corner}: {len(clock_to_output)} outputs, latest clock-to-output "
              f"{latest[corner][0]:.1f} ps, clock tree core_clk {tree['core_clk']:.1f} ps, "
              f"axi_clk {tree['axi_clk']:.1f} ps")
    if len(latest) == len(CORNERS):
        for slower, faster in zip(CORNERS, CORNERS[1:]):
            same = [pin for pin, value in latest[slower][2].items()
                    if abs(value - latest[faster][2].get(pin, -1e9)) < 0.5]
            if latest[slower][0] <= latest[faster][0] or same:
                fault(f"models {slower} and {faster} give the same or reversed clock-to-output "
                      f"({latest[slower][0]:.1f} and {latest[faster][0]:.1f} ps; {len(same)} outputs equal)")

    # Model check
    rows = []
    for corner in CORNERS:
        try:
            block, credited, _ = read_figures(os.path.join(work, f"block_{corner}.txt"))
            model, _, _ = read_figures(os.path.join(work, f"model_{corner}.txt"))
        except (OSError, ValueError) as error:
            fault(f"model check at {corner} has no figures: {error}")
            continue
        for clock, direction in GROUPS:
            for check in ("setup", "hold"):
                key = (clock, direction, check)
                if key not in block or key not in model or key not in credited:
                    fault(f"model check at {corner} lacks {clock} {direction} {check}")
                    continue
                difference = model[key][0] - block[key][0]
                rows.append((corner, clock, direction, check, model[key][0], block[key][0], difference,
                             credited[key][0], block[key][1]))
                if abs(difference) > args.bound:
                    fault(f"model check at {corner}: {clock} {direction} {check} differs by "
                          f"{difference:+.1f} ps (bound {args.bound} ps)")
    width = [6, 8, 6, 5, 9, 9, 10, 9, 24]
    rule = "  ".join("=" * size for size in width)
    lines = [
        f"Timing-model check of {args.name}: worst port slack in the block and with its model in a top (ps)",
        f"Bound on the difference: {args.bound} ps. The block is timed without the credit for clock tree",
        "that a port register shares with the reference register; credited gives its slack with it.",
        "",
        rule,
        "  ".join(f"{title:<{size}}" for title, size in zip(
            ["corner", "clock", "ports", "check", "model", "block", "difference", "credited", "worst port (block)"],
            width)),
        rule,
    ]
    for corner, clock, direction, check, model_slack, block_slack, difference, signed, port in rows:
        lines.append("  ".join([f"{corner:<6}", f"{clock:<8}", f"{direction:<6}", f"{check:<5}",
                                f"{model_slack:9.1f}", f"{block_slack:9.1f}", f"{difference:+10.1f}",
                                f"{signed:9.1f}", f"{port:<24}"]))
    lines.append(rule)
    report = "\n".join(lines) + "\n"
    print(report)
    with open(os.path.join(folder, "model_check.txt"), "w") as out:
        out.write(report)
        for message in faults:
            out.write(f"FAIL {message}\n")
        out.write("HANDOFF FAIL\n" if faults else "HANDOFF PASS\n")

    if faults:
        print(f"HANDOFF FAIL {args.name}: {len(faults)} faults")
        sys.exit(1)
    print(f"HANDOFF PASS {args.name}")


if __name__ == "__main__":
    main()
