#!/usr/bin/env python3
"""Show that the project's own layout checks fail on broken inputs.

Each case writes a broken copy of a layout file, runs the check on it, and
passes only when the check fails for the reason the case names. The check
is first run on the unbroken file, which must pass, so that a check that
fails on everything is caught too.

  floorplan  check_floorplan.py on a placed DEF: a macro moved into the east
             tenth, two south pins swapped, and every cell made SLVT
  clock      clock_report.tcl on the final database: axi_clk's root net
             loaded so that its tree lands late
  scan_enable_slew
             scan_enable_slew.tcl on the final database: the net of the
             scan_en pin loaded so that the tree's first edge is slow
  scan       scan_shift_test.py on the final netlist, in the scan test's own
             folder so that its model is built once: the middle scan flop's
             scan input held low at run time, and before any simulation a
             spare flop clocked by a clock net and a functional flop renamed
             as a spare
  shrink     check_shrink.py and check_floorplan.py with the shrunk revision's
             targets on its final DEF: two east pins swapped, a cell west of
             the eastern fifth moved by a site, a clock buffer resized, a macro
             moved past the base's macro line, and the rows run out to the
             base's core edge
  eco        compare_def.py and check_floorplan.py on a functional ECO's
             final DEF against its start: two east pins swapped, a start cell
             moved by a site, a clock buffer resized, and a macro moved past
             the macro line
  grade      the timing ECO's checks on its final DEF against its start: the
             eco cases, a north pin and a west pin moved by one track, and
             the SLVT share over its limit (every cell made SLVT)
  spare      compare_def.py --spares and check_floorplan.py on a spare-cell
             ECO's final DEF against its start: a start cell moved, a clock
             buffer resized, an added cell that is no spare, a spare left off
             the list, a spare made SLVT, a spare input moved off its tie net,
             fill removed and fill added away from the groups, put-back fill
             left out, a north pin moved, and a spare flop renamed into the
             function (the floorplan arguments must give --chains)
  metal      compare_def.py --metal-only on a metal-only ECO's final DEF
             against its start: a clock buffer resized, a start cell and a
             fill cell moved, a cell added, a rewired cell left off the list,
             an unlisted cell rewired, a listed start cell rewired on a pin
             other than D, a spare input left open, a changed net left off
             the list, and a west pin moved
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAULT CHECK FAILED: {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    return result.returncode, Path(log).read_text()


def expect(name, code, text, expected_code_zero, pattern):
    if expected_code_zero:
        if code != 0:
            fail(f"{name}: the check fails on the unbroken input (exit {code})")
        print(f"ok   {name}: passes on the unbroken input")
        return
    if code == 0:
        fail(f"{name}: the check passed a broken input")
    if not re.search(pattern, text):
        fail(f"{name}: the check failed, but not with /{pattern}/")
    print(f"ok   {name}: fails as expected (/{pattern}/)")


# Floorplan check

def move_macro_east(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = int(die.group(3))
    match = re.search(r"(-\s+\S+\s+fakeregfile_\S+\s+\+\s+(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))", text)
    if not match:
        fail("no register-file macro in the DEF")
    x = east - east // 20
    return text[:match.start(2)] + str(x) + text[match.end(2):]


def swap_south_pins(text):
    pin = r"(-\s+{}\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s*\(\s*)(-?\d+)"
    first = re.search(pin.format("llr_valid"), text)
    second = re.search(pin.format("llr_sof"), text)
    if not first or not second:
        fail("pins llr_valid and llr_sof not found placed in the DEF")
    a, b = first.group(2), second.group(2)
    spans = sorted([(first.start(2), first.end(2), b), (second.start(2), second.end(2), a)], reverse=True)
    for start, end, value in spans:
        text = text[:start] + value + text[end:]
    return text


def make_slvt(text):
    return re.sub(r"(-\s+\S+\s+\w+_ASAP7_75t_)[LR](\s)", r"\1SL\2", text)


def floorplan_cases(args, work):
    checker = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--floorplan-def", args.floorplan_def, "--config", args.config]
    code, text = run(checker + ["--def", args.placed_def], work / "floorplan_good.log")
    expect("floorplan", code, text, True, "")
    placed = Path(args.placed_def).read_text()
    cases = [
        ("floorplan/macro-east", move_macro_east, r"east"),
        ("floorplan/pin-order", swap_south_pins, r"order"),
        ("floorplan/slvt", make_slvt, r"SLVT"),
    ]
    for name, breaker, pattern in cases:
        broken = work / (name.split("/")[1] + ".def")
        broken.write_text(breaker(placed))
        code, text = run(checker + ["--def", str(broken)], work / (broken.stem + ".log"))
        expect(name, code, text, False, pattern)


# Clock report

def clock_cases(args, work):
    results = Path(args.results)
    stage = "6_final"
    broken_stage = "6_fault_clock"
    for suffix in (".odb", ".spef"):
        source = results / (stage + suffix)
        if not source.exists():
            fail(f"{source} is missing")
    env = dict(os.environ)
    command = args.flow_make.split() + ["run", f"RUN_SCRIPT={ROOT}/scripts/clock_report.tcl",
                                        f"CLOCK_STAGE={stage}", "RUN_LOG_NAME_STEM=fault_clock_good"]
    code, text = run(command, work / "clock_good.log", env)
    expect("clock", code, text, True, "")
    # The broken copy: the same layout, with axi_clk arriving at its pin with
    # a slow edge and 60 fF more on the net it drives, which delays that
    # whole tree.
    shutil.copy(results / (stage + ".odb"), results / (broken_stage + ".odb"))
    shutil.copy(results / (stage + ".spef"), results / (broken_stage + ".spef"))
    sdc = (results / (stage + ".sdc")).read_text()
    sdc += "\nset_input_transition 400 [get_ports axi_clk]\n"
    sdc += "set_load 60 [get_nets -of_objects [get_ports axi_clk]]\n"
    (results / (broken_stage + ".sdc")).write_text(sdc)
    command = args.flow_make.split() + ["run", f"RUN_SCRIPT={ROOT}/scripts/clock_report.tcl",
                                        f"CLOCK_STAGE={broken_stage}", "RUN_LOG_NAME_STEM=fault_clock"]
    code, text = run(command, work / "clock_fault.log", env)
    for suffix in (".odb", ".spef", ".sdc"):
        (results / (broken_stage + suffix)).unlink()
    expect("clock/axi-tree-late", code, text, False, r"trees are over")


# Scan enable transition

def scan_enable_slew_cases(args, work):
    results = Path(args.results)
    stage = "6_final"
    broken_stage = "6_fault_slew"
    for suffix in (".odb", ".spef"):
        source = results / (stage + suffix)
        if not source.exists():
            fail(f"{source} is missing")
    command = args.flow_make.split() + ["RUN_LOG_NAME_STEM=fault_slew_good"]
    code, text = run(command, work / "slew_good.log")
    expect("scan_enable_slew", code, text, True, "")
    # The broken copy: the same layout, with 60 fF more on the net that the
    # scan_en pin drives, which slows the edge at the tree's first buffer
    shutil.copy(results / (stage + ".odb"), results / (broken_stage + ".odb"))
    shutil.copy(results / (stage + ".spef"), results / (broken_stage + ".spef"))
    sdc = work / "slew_fault.sdc"
    sdc.write_text(Path(re.search(r"SLEW_SDC=(\S+)", args.flow_make).group(1)).read_text()
                   + "\nset_load 60 [get_nets -of_objects [get_ports scan_en]]\n")
    command = [word for word in args.flow_make.split() if not word.startswith(("SLEW_STAGE=", "SLEW_SDC="))]
    command += [f"SLEW_STAGE={broken_stage}", f"SLEW_SDC={sdc}", "RUN_LOG_NAME_STEM=fault_slew"]
    code, text = run(command, work / "slew_fault.log")
    for suffix in (".odb", ".spef"):
        (results / (broken_stage + suffix)).unlink()
    expect("scan_enable_slew/port-net-loaded", code, text, False, r"scan enable pins are over")


# Scan shift test

SCAN_FLOP = re.compile(r"^(\s*SDF\w+\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.S | re.M)


def scan_flops(text):
    flops = list(SCAN_FLOP.finditer(text))
    spares = [flop for flop in flops if flop.group(2).lstrip("\\").startswith("spare_")]
    functional = [flop for flop in flops if not flop.group(2).lstrip("\\").startswith("spare_")]
    if not functional:
        fail("no functional scan flop in the netlist")
    return functional, spares


def clock_spare_flop(text):
    # The first spare flop's clock pin moves to a functional flop's clock
    # net. A netlist without spare groups gets one, tied low but for its clock.
    functional, spares = scan_flops(text)
    clock = re.search(r"\.CLK\(([^()]+)\)", functional[0].group(4))
    if not clock:
        fail(f"scan flop {functional[0].group(2)} has no clock pin")
    if spares:
        pin = re.search(r"\.CLK\(([^()]*)\)", spares[0].group(4))
        if not pin:
            fail(f"spare flop {spares[0].group(2)} has no clock pin")
        start = spares[0].start(4)
        return text[:start + pin.start(1)] + clock.group(1) + text[start + pin.end(1):]
    top = re.search(r"^module imm\s*\(", text, re.M)
    if not top:
        fail("no module imm in the netlist")
    end = text.index("endmodule", top.end())
    group = (" wire spare_fault_low;\n"
             " TIELOx1_ASAP7_75t_L spare_fault_tielo (.L(spare_fault_low));\n"
             f" SDFHx1_ASAP7_75t_L spare_fault_sdfh (.CLK({clock.group(1)}), .QN(), .D(spare_fault_low),\n"
             "    .SE(spare_fault_low), .SI(spare_fault_low));\n")
    return text[:end] + group + text[end:]


def rename_functional_flop(text):
    # The middle functional flop takes a spare's name, so the count of
    # flops that must sit in chains falls by one.
    functional, _ = scan_flops(text)
    flop = functional[len(functional) // 2]
    name = flop.group(2)
    spare = "\\spare_" + name[1:] if name.startswith("\\") else "spare_" + name
    return text[:flop.start(2)] + spare + text[flop.end(2):]


def scan_cases(args, work):
    # The scan test's own folder, so that every run here uses its model
    tester = [sys.executable, str(ROOT / "scripts" / "scan_shift_test.py"),
              "--chains", args.chains, "--liberty", *args.liberty, "--models", *args.models,
              "--verilator", args.verilator, "--work", str(work)]
    logs = work / "faults"
    logs.mkdir(exist_ok=True)
    code, text = run(tester + ["--netlist", args.netlist], logs / "scan_good.log")
    expect("scan", code, text, True, "")
    code, text = run(tester + ["--netlist", args.netlist, "--tie-si-low"], logs / "si_tied_low.log")
    expect("scan/si-tied-low", code, text, False, r"chains? shift wrongly")

    # Broken copies, refused before any simulation
    netlist = Path(args.netlist).read_text()
    cases = [
        ("scan/spare-clocked", clock_spare_flop, r"spare flop \S+: CLK is on \S+, not tied low"),
        ("scan/flop-named-spare", rename_functional_flop, r"scan flops outside the spare groups"),
    ]
    for name, breaker, pattern in cases:
        broken = logs / (name.split("/")[1] + ".v")
        broken.write_text(breaker(netlist))
        code, text = run(tester + ["--netlist", str(broken), "--structure-only"], logs / (broken.stem + ".log"))
        expect(name, code, text, False, pattern)


# Shrunk revision

def swap_east_pins(text):
    pin = r"(-\s+{}\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s*\(\s*-?\d+\s+)(-?\d+)"
    first = re.search(pin.format("irq"), text)
    second = re.search(pin.format("status_busy"), text)
    if not first or not second:
        fail("pins irq and status_busy not found placed in the DEF")
    a, b = first.group(2), second.group(2)
    spans = sorted([(first.start(2), first.end(2), b), (second.start(2), second.end(2), a)], reverse=True)
    for start, end, value in spans:
        text = text[:start] + value + text[end:]
    return text


def move_west_cell(text):
    # The first logic cell in the west tenth moves one site east.
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+PLACED\s*\(\s*(-?\d+)", text):
        if match.group(2).startswith(("FILLER", "DECAP", "TAPCELL")) or int(match.group(3)) > 30000:
            continue
        return text[:match.start(3)] + str(int(match.group(3)) + 54) + text[match.end(3):]
    fail("no logic cell in the west tenth of the DEF")


def resize_clock_buffer(text):
    match = re.search(r"(-\s+clkbuf_\S+\s+BUFx)(\d+)(_ASAP7)", text)
    if not match:
        fail("no clock buffer in the DEF")
    size = "8" if match.group(2) != "8" else "10"
    return text[:match.start(2)] + size + text[match.end(2):]


def move_macro_past_line(text):
    match = re.search(r"(-\s+\S+\s+fakeregfile_\S+\s+\+\s+(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))", text)
    if not match:
        fail("no register-file macro in the DEF")
    return text[:match.start(2)] + "302000" + text[match.end(2):]


def widen_rows(text, base_core_east):
    # Every row that ends on the new core edge runs on to the base's.
    rows = list(re.finditer(r"^(ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO )(\d+)( BY 1 STEP (\d+) 0)", text, re.M))
    east = max(int(m.group(2)) + int(m.group(3)) * int(m.group(5)) for m in rows)
    for match in reversed(rows):
        x, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5))
        if x + count * step == east:
            text = text[:match.start(3)] + str((base_core_east - x) // step) + text[match.end(3):]
    return text


def shrink_cases(args, work):
    checker = [sys.executable, str(ROOT / "scripts" / "check_shrink.py"), "--base", args.base_def]
    code, text = run(checker + ["--shrunk", args.placed_def], work / "shrink_good.log")
    expect("shrink", code, text, True, "")
    floorplan = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--config", args.config,
                 *args.floorplan_args.split()]
    code, text = run(floorplan + ["--def", args.placed_def], work / "shrink_floorplan_good.log")
    expect("shrink/floorplan", code, text, True, "")
    shrunk = Path(args.placed_def).read_text()
    base_text = Path(args.base_def).read_text()
    base_core_east = max(int(m.group(1)) + int(m.group(2)) * int(m.group(3)) for m in re.finditer(
        r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0", base_text, re.M))
    cases = [
        ("shrink/east-pin-order", checker, swap_east_pins, r"east pins"),
        ("shrink/west-cell-moved", checker, move_west_cell, r"changed west of the line"),
        ("shrink/clock-buffer-resized", checker, resize_clock_buffer, r"clock cell \S+ changed"),
        ("shrink/macro-past-line", floorplan, move_macro_past_line, r"east keep-out"),
        ("shrink/rows-to-base-edge", floorplan, lambda t: widen_rows(t, base_core_east), r"utilization"),
    ]
    for name, command, breaker, pattern in cases:
        broken = work / (name.split("/")[1] + ".def")
        broken.write_text(breaker(shrunk))
        option = "--shrunk" if command is checker else "--def"
        code, text = run(command + [option, str(broken)], work / (broken.stem + ".log"))
        expect(name, code, text, False, pattern)


# Functional ECO

def eco_cases(args, work):
    checker = [sys.executable, str(ROOT / "scripts" / "compare_def.py"), "--before", args.base_def,
               "--cells", *args.change_lists, "--cells-only"]
    code, text = run(checker + ["--after", args.placed_def], work / "eco_good.log")
    expect("eco", code, text, True, "")
    floorplan = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--config", args.config,
                 *args.floorplan_args.split()]
    code, text = run(floorplan + ["--def", args.placed_def], work / "eco_floorplan_good.log")
    expect("eco/floorplan", code, text, True, "")
    layout = Path(args.placed_def).read_text()
    cases = [
        ("eco/east-pin-order", checker, swap_east_pins, r"pin \S+ differs"),
        ("eco/start-cell-moved", checker, move_west_cell, r"cell \S+ differs but is not the step's"),
        ("eco/clock-buffer-resized", checker, resize_clock_buffer, r"cell \S+ differs but is not the step's"),
        ("eco/macro-past-line", floorplan, move_macro_past_line, r"east keep-out"),
    ]
    for name, command, breaker, pattern in cases:
        broken = work / (name.split("/")[1] + ".def")
        broken.write_text(breaker(layout))
        option = "--after" if command is checker else "--def"
        code, text = run(command + [option, str(broken)], work / (broken.stem + ".log"))
        expect(name, code, text, False, pattern)


def move_pin(name, dx, dy):
    def breaker(text):
        pin = re.search(r"(-\s+" + re.escape(name) + r"\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)", text)
        if not pin:
            fail(f"pin {name} not found placed in the DEF")
        x, y = int(pin.group(2)) + dx, int(pin.group(4)) + dy
        return text[:pin.start(2)] + f"{x}{pin.group(3)}{y}" + text[pin.end(4):]
    return breaker


def grade_cases(args, work):
    eco_cases(args, work)
    checker = [sys.executable, str(ROOT / "scripts" / "compare_def.py"), "--before", args.base_def,
               "--cells", *args.change_lists, "--cells-only"]
    floorplan = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--config", args.config,
                 *args.floorplan_args.split()]
    layout = Path(args.placed_def).read_text()
    cases = [
        ("grade/north-pin-moved", checker, move_pin("s_axi_awvalid", 768, 0), r"pin \S+ differs"),
        ("grade/west-pin-moved", checker, move_pin("core_clk", 0, 768), r"pin \S+ differs"),
        ("grade/slvt-share", floorplan, make_slvt, r"SLVT share"),
    ]
    for name, command, breaker, pattern in cases:
        broken = work / (name.split("/")[1] + ".def")
        broken.write_text(breaker(layout))
        option = "--after" if command is checker else "--def"
        code, text = run(command + [option, str(broken)], work / (broken.stem + ".log"))
        expect(name, code, text, False, pattern)


# Spare cells and metal-only changes

SPARE_PREFIX = "spare_"


def read_records(lists, kind):
    records = []
    for body in lists.values():
        for line in body.splitlines():
            words = line.split()
            if words and words[0] == kind:
                records.append(words[1:])
    return records


def drop_list_line(lists, kind, choose=lambda words: True):
    for path, body in lists.items():
        lines = body.splitlines(keepends=True)
        for index, line in enumerate(lines):
            words = line.split()
            if words and words[0] == kind and choose(words[1:]):
                return {**lists, path: "".join(lines[:index] + lines[index + 1:])}
    fail(f"no '{kind}' line to drop in the change lists")


def recount(text, section, delta):
    match = re.search(rf"^{section} (\d+) ;", text, re.M)
    return text[:match.start(1)] + str(int(match.group(1)) + delta) + text[match.end(1):]


def drop_component(text, name):
    match = re.search(r"^\s*- " + re.escape(name) + r" [^;]*;\n", text, re.M)
    if not match:
        fail(f"component {name} not found in the DEF")
    return recount(text[:match.start()] + text[match.end():], "COMPONENTS", -1)


def add_component(text, line):
    at = text.index("\nEND COMPONENTS")
    return recount(text[:at] + "\n" + line + text[at:], "COMPONENTS", 1)


def rename_cell(text, name, new_name):
    return re.sub(r"(?<=[\s(])" + re.escape(name) + r"(?=\s)", lambda _: new_name, text)


def nets_start(text):
    return text.index("\nNETS ")


def net_pin(cell, pin=r"\S+"):
    return re.compile(r"\(\s*" + re.escape(cell) + r"\s+(" + pin + r")\s*\)")


def net_of(text, match):
    entry = text.rfind("\n    - ", nets_start(text), match.start())
    return text[entry:].split()[1]


def net_pins(text, net):
    entry = re.compile(r"^\s*- " + re.escape(net) + r"\s", re.M).search(text, nets_start(text))
    if not entry:
        fail(f"net {net} not found in the DEF")
    body = text[entry.end():text.index(";", entry.end())]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+ ")[0])


def move_net_pin(text, cell, pin, target=None):
    """Take a cell pin off its net, and put it on net target if one is given."""
    match = net_pin(cell, re.escape(pin)).search(text, nets_start(text))
    if not match:
        fail(f"pin {cell} {pin} is on no net of the DEF")
    text = text[:match.start()] + text[match.end():]
    if target is None:
        return text
    entry = re.compile(r"^\s*- " + re.escape(target) + r"\s", re.M).search(text, nets_start(text))
    if not entry:
        fail(f"net {target} not found in the DEF")
    end = text.index(";", entry.end())
    option = text.find("+ ", entry.end(), end)
    at = option if option >= 0 else end
    return text[:at] + f"( {cell} {pin} ) " + text[at:]


def first_net(text, avoid=()):
    for match in re.compile(r"^\s*- (\S+)", re.M).finditer(text, nets_start(text)):
        if match.group(1) not in avoid and not match.group(1).startswith(SPARE_PREFIX):
            return match.group(1)
    fail("no start net in the DEF")


def spare_records(lists):
    spares = read_records(lists, "added")
    if not spares:
        fail("no spare on the change lists")
    return spares


def far_fill(text, lists):
    # The first fill cell with no spare within 20 um along its own row or the
    # rows above and below it
    spares = [(round(float(words[2]) * 1000), round(float(words[3]) * 1000)) for words in spare_records(lists)]
    for match in re.finditer(r"^\s*- (\S+) ((?:FILLER|DECAP)\S*)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+) ;", text, re.M):
        x, y = int(match.group(3)), int(match.group(4))
        if all(abs(spare_y - y) > 300 or abs(spare_x - x) > 20000 for spare_x, spare_y in spares):
            return match
    fail("no fill cell away from the spares")


def remove_far_fill(text, lists):
    return drop_component(text, far_fill(text, lists).group(1)), lists


def add_far_fill(text, lists):
    match = far_fill(text, lists)
    line = f"    - FILLER_FAULT_0 {match.group(2)} + SOURCE DIST + PLACED ( {match.group(3)} {match.group(4)} ) {match.group(5)} ;"
    return add_component(drop_component(text, match.group(1)), line), lists


def drop_put_back_fill(text, lists):
    put = read_records(lists, "fill_added")
    if not put:
        fail("no fill put back on the change lists")
    name = put[0][0]
    return drop_component(text, name), drop_list_line(lists, "fill_added", lambda words: words[0] == name)


def add_other_cell(text, lists):
    name = spare_records(lists)[0][0]
    return rename_cell(text, name, "eco_extra_cell"), drop_list_line(lists, "added", lambda words: words[0] == name)


def unlist_spare(text, lists):
    return text, drop_list_line(lists, "added")


def spare_to_slvt(text, lists):
    name, master = spare_records(lists)[0][:2]
    slvt = master.replace("_75t_L", "_75t_SL")
    text = re.sub(r"(^\s*- " + re.escape(name) + r" )" + re.escape(master), lambda m: m.group(1) + slvt, text,
                  count=1, flags=re.M)
    lists = {path: re.sub(r"^(added " + re.escape(name) + r" )" + re.escape(master), lambda m: m.group(1) + slvt,
                          body, flags=re.M) for path, body in lists.items()}
    return text, lists


def untie_spare_input(text, lists):
    tie = next((words[0] for words in spare_records(lists) if words[1].startswith("TIELO")), None)
    if tie is None:
        fail("no TIELO spare on the change lists")
    match = net_pin(tie).search(text, nets_start(text))
    if not match:
        fail(f"{tie} drives no net")
    tie_net = net_of(text, match)
    cell, pin = next(((c, p) for c, p in net_pins(text, tie_net) if c != tie), (None, None))
    if cell is None:
        fail(f"tie net {tie_net} has no spare input")
    return move_net_pin(text, cell, pin, first_net(text, {tie_net})), lists


def unname_spare_flop(text, lists):
    flop = next((words[0] for words in spare_records(lists) if words[1].startswith("SDF")), None)
    if flop is None:
        fail("no spare flop on the change lists")
    return rename_cell(text, flop, "u_extra_flop"), lists


def rewire_unlisted(text, lists):
    listed = {words[0] for words in read_records(lists, "rewired")}
    for match in re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)").finditer(text, nets_start(text)):
        cell = match.group(1)
        if cell != "PIN" and cell not in listed and not cell.startswith(SPARE_PREFIX) and re.match(r"[A-Za-z_]", cell):
            return move_net_pin(text, cell, match.group(2)), lists
    fail("no unlisted cell on a net")


def rewire_start_pin(text, lists):
    for words in read_records(lists, "rewired"):
        if words[0].startswith(SPARE_PREFIX):
            continue
        for match in net_pin(words[0]).finditer(text, nets_start(text)):
            if match.group(1) != "D":
                return move_net_pin(text, words[0], match.group(1)), lists
    fail("no rewired start cell with a pin other than D on a net")


def open_spare_input(text, lists):
    listed = {words[0] for words in read_records(lists, "rewired")}
    pattern = re.compile(r"\(\s*(" + re.escape(SPARE_PREFIX) + r"\S+)\s+(A|A1|B|B1|D)\s*\)")
    for match in pattern.finditer(text, nets_start(text)):
        if match.group(1) not in listed:
            return move_net_pin(text, match.group(1), match.group(2)), lists
    fail("no unused spare input on a net")


def move_fill(text, lists):
    match = re.search(r"(^\s*- \S+ (?:FILLER|DECAP)\S* [^;]*?\(\s*)(-?\d+)", text, re.M)
    if not match:
        fail("no fill cell in the DEF")
    return text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):], lists


def copy_fill(text, lists):
    match = re.search(r"^\s*- \S+ ((?:FILLER|DECAP)\S*)( [^;]*;)", text, re.M)
    if not match:
        fail("no fill cell in the DEF")
    return add_component(text, f"    - FILLER_FAULT_0 {match.group(1)}{match.group(2)}"), lists


def on_layout(breaker):
    return lambda text, lists: (breaker(text), lists)


def run_list_cases(cases, checker, work, layout, lists):
    # Each broken copy is as large as the layout, so it is removed after its run.
    for name, command, breaker, pattern in cases:
        stem = name.split("/")[1]
        text, broken_lists = breaker(layout, dict(lists))
        broken = work / f"{stem}.def"
        broken.write_text(text)
        if command is checker:
            paths = []
            for index, (path, body) in enumerate(broken_lists.items()):
                copy = work / f"{stem}_{index}_{Path(path).name}"
                copy.write_text(body)
                paths.append(str(copy))
            full = command + ["--after", str(broken), "--cells", *paths]
        else:
            full = command + ["--def", str(broken)]
        code, output = run(full, work / f"{stem}.log")
        broken.unlink()
        expect(name, code, output, False, pattern)


def spare_cases(args, work):
    if "--chains" not in args.floorplan_args:
        fail("the spare cases need --chains in --floorplan-args")
    checker = [sys.executable, str(ROOT / "scripts" / "compare_def.py"), "--before", args.base_def, "--spares",
               *args.compare_args.split()]
    floorplan = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--config", args.config,
                 *args.floorplan_args.split()]
    code, text = run(checker + ["--after", args.placed_def, "--cells", *args.change_lists], work / "spare_good.log")
    expect("spare", code, text, True, "")
    code, text = run(floorplan + ["--def", args.placed_def], work / "spare_floorplan_good.log")
    expect("spare/floorplan", code, text, True, "")
    lists = {path: Path(path).read_text() for path in args.change_lists}
    cases = [
        ("spare/start-cell-moved", checker, on_layout(move_west_cell), r"start cell \S+ changed"),
        ("spare/clock-buffer-resized", checker, on_layout(resize_clock_buffer), r"start cell clkbuf\S* changed"),
        ("spare/not-a-spare", checker, add_other_cell, r"added cell eco_extra_cell \(\S+\) is not a spare"),
        ("spare/spare-unlisted", checker, unlist_spare, r"spare \S+ is not on the list"),
        ("spare/spare-slvt", checker, spare_to_slvt, r"group \S+ is not a spare group"),
        ("spare/input-untied", checker, untie_spare_input, r"input \S+ is on \S+, not on the tie net"),
        ("spare/fill-removed-away", checker, remove_far_fill, r"fill \S+ was removed away from every spare group"),
        ("spare/fill-added-away", checker, add_far_fill, r"fill FILLER_FAULT_0 was added outside the groups' regions"),
        ("spare/fill-not-put-back", checker, drop_put_back_fill, r"were filled at the start and are empty now"),
        ("spare/north-pin-moved", checker, on_layout(move_pin("s_axi_awvalid", 768, 0)), r"pin \S+ differs"),
        ("spare/spare-flop-unnamed", floorplan, unname_spare_flop, r"scan flops of the function, and the chains hold"),
    ]
    run_list_cases(cases, checker, work, Path(args.placed_def).read_text(), lists)


def metal_cases(args, work):
    checker = [sys.executable, str(ROOT / "scripts" / "compare_def.py"), "--before", args.base_def, "--metal-only",
               *args.compare_args.split()]
    code, text = run(checker + ["--after", args.placed_def, "--cells", *args.change_lists], work / "metal_good.log")
    expect("metal", code, text, True, "")
    lists = {path: Path(path).read_text() for path in args.change_lists}
    cases = [
        ("metal/clock-buffer-resized", checker, on_layout(resize_clock_buffer), r"cell clkbuf\S* was resized"),
        ("metal/start-cell-moved", checker, on_layout(move_west_cell), r"cell \S+ was moved"),
        ("metal/fill-moved", checker, move_fill, r"cell FILLER\S* was moved"),
        ("metal/cell-added", checker, copy_fill, r"cell FILLER_FAULT_0 \(\S+\) was added"),
        ("metal/rewired-unlisted", checker, lambda text, lists: (text, drop_list_line(lists, "rewired")),
         r"changed its connections \(.*\) but is not on the list as rewired"),
        ("metal/other-cell-rewired", checker, rewire_unlisted,
         r"changed its connections \(.*\) but is not on the list as rewired"),
        ("metal/start-pin-not-d", checker, rewire_start_pin, r"changed pins \S+, and only D may change"),
        ("metal/spare-input-open", checker, open_spare_input, r"spare \S+ input \S+ is on no net"),
        ("metal/west-pin-moved", checker, on_layout(move_pin("core_clk", 0, 768)), r"pin \S+ differs"),
    ]
    if "--cells-only" not in args.compare_args.split():
        cases.append(("metal/net-unlisted", checker, lambda text, lists: (text, drop_list_line(lists, "net")),
                      r"net \S+ differs but is not the step's"))
    run_list_cases(cases, checker, work, Path(args.placed_def).read_text(), lists)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", choices=["floorplan", "clock", "scan_enable_slew", "scan", "shrink", "eco", "grade",
                                         "spare", "metal"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--placed-def")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--config")
    parser.add_argument("--base-def", help="final DEF of the base (shrink)")
    parser.add_argument("--floorplan-args", default="", help="floorplan check options of the revision (shrink, eco)")
    parser.add_argument("--compare-args", default="", help="further DEF comparison options (spare, metal)")
    parser.add_argument("--change-lists", nargs="*", default=[], help="the ECO's lists of changed cells (eco)")
    parser.add_argument("--results", help="flow results folder (clock)")
    parser.add_argument("--flow-make", help="command that runs a script in the stock flow (clock, scan_enable_slew)")
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    {"floorplan": floorplan_cases, "clock": clock_cases, "scan_enable_slew": scan_enable_slew_cases,
     "scan": scan_cases, "shrink": shrink_cases, "eco": eco_cases, "grade": grade_cases,
     "spare": spare_cases, "metal": metal_cases}[args.case](args, work)
    print(f"FAULT CHECK PASS: {args.case}")


if __name__ == "__main__":
    main()
