#!/usr/bin/env python3
"""Fan-in cones of the registers that an RTL change alters, as the patch list
of a layout ECO."""

import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")


def parse(path):
    text = Path(path).read_text()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"{path}: no module")
    body = module.group(3)
    ports = set()
    inputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\])?\s*([^;]*);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            bits = [name]
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            ports.update(bits)
            if kind == "input":
                inputs.update(bits)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = (master, {pin: net.strip().lstrip("\\").strip() for pin, net in
                                re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)})
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return ports, inputs, cells, assigns


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin, function in re.findall(
                    r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*\"([^\"]*)\"",
                    body, re.S):
                functions.setdefault(cell.group(1), {})[pin] = function
    return functions


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), function, "eval")


def simulate(cells, ports, functions, leaf_values, width):
    """Values of every combinational net, given each leaf's values."""
    mask = (1 << width) - 1
    values = dict(leaf_values)
    compiled = {}
    pending = []
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master) or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in functions:
            raise SystemExit(f"{master}: no function in the Liberty files")
        pending.append(name)
    drivers = {}
    for name in pending:
        for pin, net in cells[name][1].items():
            if pin in functions[cells[name][0]]:
                drivers[net] = name
    done = set()

    def evaluate(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            master, pins = cells[current]
            waiting = [drivers[net] for pin, net in pins.items()
                       if pin not in functions[master] and net not in values and net in drivers
                       and drivers[net] not in done]
            if waiting:
                stack.extend(waiting)
                continue
            v = {pin: values.get(net, 0) for pin, net in pins.items() if pin not in functions[master]}
            for pin, function in functions[master].items():
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                if pin in pins:
                    values[pins[pin]] = eval(compiled[key], {}, {"v": v}) & mask
            done.add(current)
            stack.pop()

    for name in pending:
        evaluate(name)
    return values


def smt_expression(function, operands):
    """A Liberty function as an SMT-LIB term over the given pin terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = alternation()
            take()
            return term
        return operands[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def alternation():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return alternation()


def prove_equal(candidates, cells, drivers, start_cells, start_drivers, functions, solver):
    """Proves each candidate pair equal or not, over the shared register,
    memory and port sources, with the SMT solver."""
    definitions = []
    defined = set()
    sources = set()

    def source_name(kind, name, pin=""):
        symbol = "s_" + re.sub(r"[^A-Za-z0-9_]", "_", f"{kind}_{name}_{pin}")
        sources.add(symbol)
        return symbol

    def define(prefix, net, netlist, net_drivers):
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = prefix + re.sub(r"[^A-Za-z0-9_]", "_", current)
            if symbol in defined:
                stack.pop()
                continue
            if current not in net_drivers:
                defined.add(symbol)
                definitions.append(f"(define-fun {symbol} () Bool {source_name('port', current)})")
                stack.pop()
                continue
            name, pin = net_drivers[current]
            master, pins = netlist[name]
            if SEQUENTIAL.match(master):
                defined.add(symbol)
                definitions.append(f"(define-fun {symbol} () Bool {source_name('cell', name, pin)})")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in functions[master]}
            missing = [n for n in inputs.values()
                       if prefix + re.sub(r"[^A-Za-z0-9_]", "_", n) not in defined]
            if missing:
                stack.extend(missing)
                continue
            operands = {p: prefix + re.sub(r"[^A-Za-z0-9_]", "_", n) for p, n in inputs.items()}
            term = smt_expression(functions[master][pin], operands)
            defined.add(symbol)
            definitions.append(f"(define-fun {symbol} () Bool {term})")
            stack.pop()

    order = sorted(candidates)
    for net in order:
        define("r_", net, cells, drivers)
        define("d_", candidates[net], start_cells, start_drivers)
    checks = []
    for net in order:
        reference = "r_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
        routed = "d_" + re.sub(r"[^A-Za-z0-9_]", "_", candidates[net])
        checks.append(f"(push 1)(assert (not (= {reference} {routed})))(check-sat)(pop 1)")
    text = "\n".join([f"(declare-const {symbol} Bool)" for symbol in sorted(sources)] + definitions + checks)
    result = subprocess.run([solver, "-in", "-smt2"], input=text, capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(order) or set(answers) - {"sat", "unsat"}:
        raise SystemExit(f"the solver gave no answer for every candidate: {result.stdout[-300:]} {result.stderr[-300:]}")
    return {net: answer == "unsat" for net, answer in zip(order, answers)}


def leaf_nets(cells, ports):
    """Nets driven by registers, memories and input ports, keyed by source."""
    leaves = {}
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if pin in OUTPUTS or (master.startswith("fake") and re.match(r"rd_out|rd_data|Q", pin)):
                    leaves[net] = (name, pin)
    return leaves


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the layout that the ECO starts from")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers whose function changed, as NAME or NAME=NEIGHBOUR for a new one")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--patterns", type=int, default=98304)
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB from its input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, inputs, cells, assigns = parse(args.reference)
    start_ports, start_inputs, start_cells, start_assigns = parse(args.start)
    for path, found in ((args.reference, assigns), (args.start, start_assigns)):
        if found:
            raise SystemExit(f"{path}: assign statements are not handled ({found[0]})")
    port_bases = {port_base(p) for p in inputs}
    functions = liberty_functions(args.liberty)

    # Both netlists on the same random values of every register output,
    # memory output and input port. A third of the patterns have ones at a
    # probability of 1/2, a third at 1/8 and a third at 7/8, so that decodes
    # of a wide address, such as the ID register's, are met too.
    generator = random.Random(1)
    block = args.patterns // 3
    width = 3 * block

    def pattern():
        words = [generator.getrandbits(block) for _ in range(7)]
        sparse = words[1] & words[2] & words[3]
        dense = words[4] | words[5] | words[6]
        return words[0] | (sparse << block) | (dense << (2 * block))

    source_values = {}
    reference_leaves = {}
    for net, source in sorted(leaf_nets(cells, ports).items()):
        reference_leaves[net] = source_values.setdefault(source, pattern())
    start_leaves = {}
    for net, source in sorted(leaf_nets(start_cells, start_ports).items()):
        start_leaves[net] = source_values.setdefault(source, pattern())
    for port in sorted(inputs | start_inputs):
        value = source_values.setdefault(("port", port), pattern())
        reference_leaves.setdefault(port, value)
        start_leaves.setdefault(port, value)
    reference_values = simulate(cells, ports, functions, reference_leaves, width)
    start_values = simulate(start_cells, start_ports, functions, start_leaves, width)
    # Nets that are nearly constant on these patterns are never matched
    rare = 16
    routed_net_of = {}
    for net, value in sorted(start_values.items()):
        ones = bin(value).count("1")
        if net in start_leaves or ones < rare or ones > width - rare:
            continue
        routed_net_of.setdefault(value, net)

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)

    # Registers and their data nets
    lines = []
    roots = []
    for entry in args.registers:
        register, _, neighbour = entry.partition("=")
        matches = [name for name in cells if name.startswith(register + "$") or name == register]
        if len(matches) != 1:
            raise SystemExit(f"{register}: {len(matches)} registers of that name in the reference")
        register = matches[0]
        master, pins = cells[register]
        if neighbour:
            if register in start_cells:
                raise SystemExit(f"{register} is new, but the start netlist has it")
            near = [name for name in start_cells if name.startswith(neighbour + "$")]
            if len(near) != 1:
                raise SystemExit(f"{neighbour}: no single register of that name in the start netlist")
            lines.append(f"register {{{register}}} {master} {{{near[0]}}}")
        elif register not in start_cells:
            raise SystemExit(f"{register} is not in the start netlist")
        lines.append(f"data {{{register}}} {{{pins['D']}}}")
        roots.append(pins["D"])

    # Cones, with candidate matches proven by the solver before use. A
    # rejected candidate's gate is copied, and the trace runs again until it
    # meets no candidate that is not yet decided.
    start_drivers = {}
    for name, (master, cell_pins) in start_cells.items():
        for pin, net in cell_pins.items():
            if pin in OUTPUTS and net:
                start_drivers[net] = (name, pin)
    proven = {}
    while True:
        cone = {}
        leaves = {}
        undecided = {}
        front = list(roots)
        while front:
            net = front.pop()
            if net in cone or net in leaves:
                continue
            if net in drivers:
                name, pin = drivers[net]
                master = cells[name][0]
                if SEQUENTIAL.match(master):
                    leaves[net] = f"leaf {{{net}}} {{{name}}} {pin}"
                    continue
                value = reference_values.get(net)
                if net not in roots and value in routed_net_of:
                    match = routed_net_of[value]
                    if proven.get(net) is True:
                        leaves[net] = f"net {{{net}}} {{{match}}}"
                        continue
                    if net not in proven:
                        undecided[net] = match
                        continue
                cone[net] = name
                for input_pin, input_net in cells[name][1].items():
                    if input_pin not in OUTPUTS:
                        front.append(input_net)
            elif port_base(net) in port_bases:
                leaves[net] = f"port {{{net}}} {{{net}}}"
            else:
                raise SystemExit(f"{net} has no driver in the reference")
        if not undecided:
            break
        results = prove_equal(undecided, cells, drivers, start_cells, start_drivers, functions, args.solver)
        proven.update(results)
        print(f"{sum(results.values())} of {len(results)} candidate nets proven equal")

    for name in sorted(set(cone.values())):
        master, pins = cells[name]
        connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
        lines.append(f"cell {{{name}}} {master} {connections}")
    lines += sorted(leaves.values())

    # One entry a line:
    #   register NAME MASTER NEIGHBOUR   a register that the patch adds
    #   data REGISTER NET                the net that feeds a register's D
    #   cell NAME MASTER PIN NET ...     a cell of a cone
    #   leaf NET INSTANCE PIN            a cone input from a register or memory
    #   port NET PORT                    a cone input from a port
    #   net NET ROUTED_NET               a cone input that the routed netlist has
    Path(args.out).write_text(
        "# Patch list from " + args.reference + ", generated by scripts/eco_cones.py; do not edit\n"
        + "\n".join(lines) + "\n")
    print(f"{len(args.registers)} registers, {len(set(cone.values()))} cone cells, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
