#!/usr/bin/env python3
"""Excerpt the worst setup and hold paths from a sign-off run's timing reports.

Reads <out>/timing/<mode>/<corner>/setup.rpt and hold.rpt of a sign-off run
and writes, for every mode and corner, the worst path of each path group in
each report (the reports hold the worst few paths of each group), followed by the full text of the paths named with --full
(mode/corner/kind, for example func/SS/setup). A report that is missing or
has no slack line fails the script.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
KINDS = ("setup", "hold")


def paths(report):
    if not report.exists():
        sys.exit(f"missing report {report}")
    blocks = re.split(r"(?m)^(?=Startpoint: )", report.read_text())
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"a path in {report} has no slack line")
        start = re.search(r"^Startpoint: (.*)$", block, re.M).group(1)
        end = re.search(r"^Endpoint: (.*)$", block, re.M).group(1)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        found.append((float(slack.group(1)), start, end, group.group(1) if group else "", block.rstrip()))
    if not found:
        sys.exit(f"no path in {report}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="sign-off output folder")
    parser.add_argument("--full", nargs="*", default=["func/SS/setup", "func/FF/hold"])
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    timing = Path(args.out) / "timing"
    lines = [f"Worst paths by mode, corner and check{': ' + args.title if args.title else ''}",
             "Written by scripts/path_excerpt.py from the sign-off run's timing reports (times in ns).",
             ""]
    full = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in KINDS:
                found = paths(timing / mode / corner / f"{kind}.rpt")
                worst = min(found)
                for group in sorted({path[3] for path in found}):
                    slack, start, end, _, _ = min(path for path in found if path[3] == group)
                    lines.append(f"{mode:5} {corner} {kind:5} {group:10} slack {slack:+.4f}")
                    lines.append(f"      from {start}")
                    lines.append(f"      to   {end}")
                if f"{mode}/{corner}/{kind}" in args.full:
                    full.append((f"{mode} {corner} {kind}", worst[4]))
    for name, block in full:
        lines += ["", f"---- {name}: full path ----", block]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
