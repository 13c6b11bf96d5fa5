#!/usr/bin/env python3
"""Shift test of the scan chains on a netlist written from the layout."""

import argparse
import gzip
import pathlib
import random
import re
import shlex
import subprocess
import sys

FLUSH_ONES = 64
TAIL = 64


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


def testbench(top, ports, chains, cycles, work):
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
        f'    $readmemh("{work / "stimulus.hex"}", stimulus);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge core_clk);",
        "      response[cycle] = scan_out;",
        "      scan_in = stimulus[cycle];",
        "    end",
        f'    $writememh("{work / "response.hex"}", response);',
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

    # Every scan flop of the netlist must sit in a listed chain.
    flops = len(re.findall(r"^\s*SDF\w+\s+\S+\s*\(", module, re.M))
    listed = sum(chain["length"] for chain in chains)
    if flops != listed:
        fail(f"the netlist has {flops} scan flops, the chains list {listed}")
    for chain in chains:
        for end in ("first", "last"):
            if chain[end].replace("\\", "") not in module.replace("\\", ""):
                fail(f"chain {chain['index']}: {end} flop {chain[end]} not in the netlist")

    longest = max(chain["length"] for chain in chains)
    cycles = 3 * longest + FLUSH_ONES + 2 * TAIL
    streams = stimulus(chains, cycles, args.seed)
    with open(work / "stimulus.hex", "w") as hex_file:
        for cycle in range(cycles):
            value = sum(streams[chain][cycle] << chain for chain in range(len(chains)))
            hex_file.write(f"{value:02x}\n")

    models = cell_models(args.liberty, work, args.yosys)
    bench = testbench(args.top, ports, chains, cycles, work)
    response_path = work / "response.hex"
    response_path.unlink(missing_ok=True)
    build = work / "obj_dir"
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "-O1", "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
        "--Mdir", str(build), "-j", str(args.jobs), "--build-jobs", str(args.jobs),
        str(bench), str(models), *args.models, args.netlist]
    print(" ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-3000:])
        fail(f"the netlist did not build, see {work / 'build.log'}")
    result = subprocess.run([str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2",
                             f"+verilator+seed+{args.seed}"], capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode or not response_path.exists():
        fail(f"the simulation did not finish, see {work / 'run.log'}")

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
    print(f"PASS: {len(chains)} chains, {listed} scan flops, flush and pattern shifted through")


if __name__ == "__main__":
    main()
