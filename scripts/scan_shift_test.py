#!/usr/bin/env python3
"""Shift test of the scan chains on a netlist written from the layout."""

import argparse
import gzip
import hashlib
import pathlib
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

FLUSH_ONES = 64
TAIL = 64
SPARE_TIED_PINS = ("D", "SI", "SE", "CLK")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"(\d+) (\d+) ([01]) \{([^}]*)\} (\S+) (\S+)$", line.strip())
        if not match:
            fail(f"unreadable chain line: {line}")
        chains.append({"index": int(match[1]), "length": int(match[2]), "inverting": int(match[3]),
                       "clocks": match[4].split(), "first": match[5], "last": match[6]})
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        fail(f"chains in {path} are not numbered 0 to {len(chains) - 1}")
    return chains


def read_ports(netlist_text, top):
    module = re.search(rf"^module {top}\s*\(.*?^endmodule", netlist_text, re.S | re.M)
    if not module:
        fail(f"no module {top} in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module[0], re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return module[0], ports


def read_instances(module):
    instances = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((cell, name, pins))
    return instances


def bare(name):
    return name.strip().lstrip("\\")


def check_spares(instances, spares):
    # A spare flop may only see the tie-low net of its group, or a constant 0
    tied_low = {"1'b0", "1'h0"}
    tied_low.update(pins["L"] for cell, _, pins in instances if cell.startswith("TIELO") and "L" in pins)
    problems = []
    for _, name, pins in spares:
        for pin in SPARE_TIED_PINS:
            net = pins.get(pin)
            if not net:
                problems.append(f"spare flop {bare(name)}: {pin} is not connected")
            elif net not in tied_low:
                problems.append(f"spare flop {bare(name)}: {pin} is on {bare(net)}, not tied low")
    return problems


def middle_flop(flops):
    # The fault case of the own checks holds this flop's SI low at run time.
    if not flops:
        fail("no functional scan flop in the netlist")
    return flops[len(flops) // 2][1]


def cell_models(liberty_files, work, yosys):
    # The clock gate's Liberty has a state table that the reader leaves out,
    # so its model comes with the other models instead.
    script = []
    for number, path in enumerate(liberty_files):
        source = pathlib.Path(path)
        text = gzip.open(source, "rt").read() if source.suffix == ".gz" else source.read_text()
        plain = work / f"cells_{number}.lib"
        plain.write_text(text)
        script.append(f"read_liberty -ignore_miss_func {plain}")
    script.append("delete ICG*")
    script.append(f"write_verilog -noattr {work / 'cells.v'}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(shlex.split(yosys) + ["-q", "-s", str(work / "cells.ys")],
                            capture_output=True, text=True)
    if result.returncode:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("cell models could not be made from Liberty")
    return work / "cells.v"


def stimulus(chains, cycles, seed):
    longest = max(chain["length"] for chain in chains)
    streams = []
    for chain in chains:
        draw = random.Random(seed * 1000 + chain["index"])
        zeros = [0] * (longest + TAIL)
        ones = [1] * FLUSH_ONES
        pattern = [draw.randint(0, 1) for _ in range(cycles - len(zeros) - len(ones))]
        streams.append(zeros + ones + pattern)
    return streams


def testbench(top, ports, chains, cycles, work, broken_flop):
    if broken_flop.startswith("\\"):
        broken_flop += " "
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    count = len(chains)
    lines += [
        f"  logic [{count - 1}:0] stimulus [0:{cycles - 1}];",
        f"  logic [{count - 1}:0] response [0:{cycles - 1}];",
        f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");",
        "",
        "  // Both clocks shift together at 100 MHz",
        "  initial begin",
        "    core_clk = 0;",
        "    forever #5 core_clk = ~core_clk;",
        "  end",
        "  assign axi_clk = core_clk;",
        "",
        "  // Fault case, chosen at run time so that it runs on the same model",
        "  initial",
        '    if ($test$plusargs("tie_si_low"))',
        f"      force dut.{broken_flop}.SI = 1'b0;",
        "",
        "  string stimulus_file;",
        "  string response_file;",
        "",
        "  initial begin",
    ]
    for direction, _, name in ports:
        if direction == "input" and name not in ("core_clk", "axi_clk"):
            lines.append(f"    {name} = '0;")
    lines += [
        "    core_rst_n = 1;",
        "    axi_rst_n = 1;",
        "    scan_mode = 1;",
        "    scan_en = 1;",
        '    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))',
        '      $fatal(1, "+stimulus= and +response= are needed");',
        "    $readmemh(stimulus_file, stimulus);",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge core_clk);",
        "      response[cycle] = scan_out;",
        "      scan_in = stimulus[cycle];",
        "    end",
        "    $writememh(response_file, response);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    text = "\n".join(lines) + "\n"
    path = work / "scan_shift_tb.sv"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="SRAM and clock gate models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="imm")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--spare-prefix", default="spare_",
                        help="instance names of spare flops, which sit in no chain and must be tied low")
    parser.add_argument("--structure-only", action="store_true",
                        help="check the flops against the chain list and stop before the simulation")
    parser.add_argument("--tie-si-low", action="store_true",
                        help="hold the middle scan flop's SI low, a broken chain that must fail")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    netlist_text = pathlib.Path(args.netlist).read_text()
    module, ports = read_ports(netlist_text, args.top)
    names = {name for _, _, name in ports}
    for needed in ("core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"port {needed} missing")
    width = re.search(r"output\s*\[(\d+):0\]\s*scan_out", module)
    if not width or int(width[1]) + 1 != len(chains):
        fail(f"{len(chains)} chains listed, but scan_out has {int(width[1]) + 1 if width else 1} bits")

    # Every scan flop outside the spare groups must sit in a listed chain.
    instances = read_instances(module)
    scan_flops = [instance for instance in instances if instance[0].startswith("SDF")]
    spares = [flop for flop in scan_flops if bare(flop[1]).startswith(args.spare_prefix)]
    flops = [flop for flop in scan_flops if not bare(flop[1]).startswith(args.spare_prefix)]
    listed = sum(chain["length"] for chain in chains)
    if len(flops) != listed:
        fail(f"the netlist has {len(flops)} scan flops outside the spare groups, the chains list {listed}")
    flop_names = {bare(flop[1]) for flop in flops}
    for chain in chains:
        for end in ("first", "last"):
            if chain[end].replace("\\", "") not in flop_names:
                fail(f"chain {chain['index']}: {end} flop {chain[end]} not among the netlist's functional scan flops")

    # Spare flops
    problems = check_spares(instances, spares)
    for problem in problems:
        print(problem)
    if problems:
        broken = len({problem.split(":")[0] for problem in problems})
        fail(f"{broken} of {len(spares)} spare flops have pins that are not tied low")
    print(f"{len(spares)} spare flops checked, {', '.join(SPARE_TIED_PINS)} tied low")
    if args.structure_only:
        print(f"PASS: {len(chains)} chains, {listed} scan flops and {len(spares)} spare flops in the netlist")
        return

    longest = max(chain["length"] for chain in chains)
    cycles = 3 * longest + FLUSH_ONES + 2 * TAIL
    streams = stimulus(chains, cycles, args.seed)
    with open(work / "stimulus.hex", "w") as hex_file:
        for cycle in range(cycles):
            value = sum(streams[chain][cycle] << chain for chain in range(len(chains)))
            hex_file.write(f"{value:02x}\n")

    models = cell_models(args.liberty, work, args.yosys)
    bench = testbench(args.top, ports, chains, cycles, work, middle_flop(flops))
    build = work / "obj_dir"
    binary = build / "Vscan_shift_tb"
    options = ["--binary", "--timing", "-O1", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb"]
    sources = [str(pathlib.Path(source).resolve()) for source in [bench, models, *args.models, args.netlist]]

    # The model is built once for every run on the same inputs, the fault
    # case included. A different simulator starts from an empty folder.
    digest = hashlib.sha256(args.verilator.encode())
    for part in options + sources:
        digest.update(part.encode())
    for source in sources:
        digest.update(pathlib.Path(source).read_bytes())
    stamp = build / "inputs.sha256"
    simulator_file = build / "simulator.txt"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"model in {build} is up to date with its inputs, not rebuilt")
    else:
        if build.exists() and (not simulator_file.exists() or simulator_file.read_text() != args.verilator):
            shutil.rmtree(build)
        stamp.unlink(missing_ok=True)
        command = shlex.split(args.verilator) + options + [
            "--Mdir", str(build), "-j", str(args.jobs), "--build-jobs", str(args.jobs), *sources]
        print(" ".join(command))
        started = time.monotonic()
        result = subprocess.run(command, capture_output=True, text=True)
        (work / "build.log").write_text(result.stdout + result.stderr)
        if result.returncode or not binary.exists():
            print(result.stderr[-3000:])
            fail(f"the netlist did not build, see {work / 'build.log'}")
        print(f"model built in {time.monotonic() - started:.0f} s")
        simulator_file.write_text(args.verilator)
        stamp.write_text(digest.hexdigest())

    case = "_tie_si_low" if args.tie_si_low else ""
    response_path = work / f"response{case}.hex"
    response_path.unlink(missing_ok=True)
    run = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
           f"+stimulus={work / 'stimulus.hex'}", f"+response={response_path}"]
    if args.tie_si_low:
        run.append("+tie_si_low")
        print(f"SI of {bare(middle_flop(flops))} held low")
    started = time.monotonic()
    result = subprocess.run(run, capture_output=True, text=True)
    (work / f"run{case}.log").write_text(result.stdout + result.stderr)
    if result.returncode or not response_path.exists():
        fail(f"the simulation did not finish, see {work / f'run{case}.log'}")
    print(f"simulation ran in {time.monotonic() - started:.1f} s")

    responses = [int(line, 16) for line in response_path.read_text().split() if not line.startswith("//")]
    if len(responses) != cycles:
        fail(f"{len(responses)} responses for {cycles} cycles")

    # A bit shifted in after the falling edge of cycle k leaves the chain's
    # last flop at the falling edge of cycle k + length, inverted once per
    # flop since every scan flop gives QN.
    failed = 0
    print(f"{'chain':>5} {'length':>6} {'inverts':>7} {'checked':>7} {'errors':>6}  first error")
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        errors = []
        for cycle in range(length, cycles):
            expected = streams[index][cycle - length] ^ chain["inverting"]
            seen = (responses[cycle] >> index) & 1
            if seen != expected:
                errors.append(cycle)
        first = f"cycle {errors[0]}" if errors else ""
        print(f"{index:>5} {length:>6} {'yes' if chain['inverting'] else 'no':>7} {cycles - length:>7} {len(errors):>6}  {first}")
        failed += bool(errors)
    if failed:
        fail(f"{failed} of {len(chains)} chains shift wrongly")
    print(f"PASS: {len(chains)} chains, {listed} scan flops, flush and pattern shifted through, "
          f"{len(spares)} spare flops tied low")


if __name__ == "__main__":
    main()
