#!/usr/bin/env python3
"""Registers whose next state differs between a start netlist and the
synthesis of changed RTL, by simulation of both on shared random values."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402


def expand_buses(cells):
    """Pins that take a concatenation, as one pin a bit, the last net bit 0."""
    for name, (master, pins) in cells.items():
        for pin, net in list(pins.items()):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                del pins[pin]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the layout that the change starts from")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--patterns", type=int, default=98304)
    parser.add_argument("--expect", help="list of the registers that the change is meant to alter")
    parser.add_argument("--guide", help="registers and the value each holds in a fourth block of values, "
                        "for a change whose condition random values do not meet")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, inputs, cells, assigns = eco_cones.parse(args.reference)
    start_ports, start_inputs, start_cells, start_assigns = eco_cones.parse(args.start)
    for path, found in ((args.reference, assigns), (args.start, start_assigns)):
        if found:
            sys.exit(f"FAIL: {path}: assign statements are not handled ({found[0]})")
    expand_buses(cells)
    expand_buses(start_cells)
    functions = eco_cones.liberty_functions(args.liberty)

    # Shared values, a third of them sparse and a third dense, as the cone
    # search uses, so that wide decodes are met
    generator = random.Random(1)
    block = args.patterns // 3
    width = 3 * block

    def pattern():
        words = [generator.getrandbits(block) for _ in range(7)]
        return words[0] | ((words[1] & words[2] & words[3]) << block) | ((words[4] | words[5] | words[6]) << (2 * block))

    # Guided values: the named registers hold one value in the fourth block,
    # and every other value there is uniform
    guide = {}
    if args.guide:
        for line in Path(args.guide).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[1] not in ("0", "1"):
                sys.exit(f"FAIL: {args.guide}: expected REGISTER 0 or 1, found: {line}")
            if words[0] not in cells or words[0] not in start_cells:
                sys.exit(f"FAIL: {args.guide}: no register {words[0]} in both netlists")
            guide[words[0]] = int(words[1])
        plain = pattern
        ones = (1 << block) - 1
        fourth = 3 * block

        def pattern(source=None):
            value = plain()
            if source is not None and source[0] in guide:
                held = guide[source[0]] ^ (source[1] in ("QN", "SN"))
                return value | ((ones if held else 0) << fourth)
            return value | (generator.getrandbits(block) << fourth)

        width += block

    def leaves_of(netlist, netlist_ports):
        found = eco_cones.leaf_nets(netlist, netlist_ports)
        for name, (master, pins) in netlist.items():
            if master.startswith("fake"):
                for pin, net in pins.items():
                    if re.match(r"\w*_out\[", pin):
                        found[net] = (name, pin)
        return found

    sources = {}

    # A value is drawn for every leaf, also one whose source has a value
    def source_value(source):
        return sources.setdefault(source, pattern(source) if guide else pattern())

    reference_leaves = {net: source_value(source) for net, source in sorted(leaves_of(cells, ports).items())}
    start_leaves = {net: source_value(source) for net, source in sorted(leaves_of(start_cells, start_ports).items())}
    for port in sorted(inputs | start_inputs):
        value = source_value(("port", port))
        reference_leaves.setdefault(port, value)
        start_leaves.setdefault(port, value)
    reference_values = eco_cones.simulate(cells, ports, functions, reference_leaves, width)
    start_values = eco_cones.simulate(start_cells, start_ports, functions, start_leaves, width)

    changed = []
    for name, (master, pins) in sorted(cells.items()):
        if not eco_cones.SEQUENTIAL.match(master) or master.startswith(("fake", "ICG")):
            continue
        if name not in start_cells:
            sys.exit(f"FAIL: register {name} of the reference is not in the start netlist")
        start_data = start_cells[name][1].get("D")
        before = start_values.get(start_data, start_leaves.get(start_data))
        after = reference_values.get(pins.get("D"), reference_leaves.get(pins.get("D")))
        if before is None or after is None:
            sys.exit(f"FAIL: {name}: no value on its data pin")
        if before != after:
            changed.append(name)

    Path(args.out).write_text("# Registers whose next state differs, generated by scripts/changed_registers.py\n"
                              + "".join(f"{name}\n" for name in changed))
    print(f"{len(changed)} registers differ: {' '.join(changed)}")
    if args.expect:
        expected = sorted({line.split()[2] for line in Path(args.expect).read_text().splitlines()
                           if line.split() and line.split()[0] in ("data", "drive")})
        if expected != sorted(changed):
            print(f"FAIL: the change alters {sorted(set(changed) - set(expected))} beyond the expected list, "
                  f"and leaves {sorted(set(expected) - set(changed))} of it")
            sys.exit(1)
        print(f"PASS: the {len(changed)} registers are those that the change's bindings name")


if __name__ == "__main__":
    main()
