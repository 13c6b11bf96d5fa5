#!/usr/bin/env python3
"""Write copies of the kit's SRAM Liberty views with no power of their own."""
# The analysis adds the specification's macro power on top of the Liberty, so the
# copies drop every internal_power group and the leakage figure to avoid counting
# macro power twice.

import argparse
import re
import sys
from pathlib import Path


def strip_power(text):
    out = []
    position = 0
    pattern = re.compile(r"internal_power\s*\(\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise ValueError("unbalanced braces in an internal_power group")
        position = index + 1
    stripped = "".join(out)
    stripped = re.sub(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", stripped)
    return stripped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="source", required=True, help="folder of the kit's Liberty")
    parser.add_argument("--to", dest="target", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    target = Path(args.target)
    target.mkdir(parents=True, exist_ok=True)
    for name in args.macros:
        text = (Path(args.source) / f"{name}.lib").read_text()
        stripped = strip_power(text)
        if "internal_power" in stripped or re.search(r"cell_leakage_power\s*:\s*[1-9]", stripped):
            sys.exit(f"{name}: power left in the stripped view")
        if stripped.count("{") != stripped.count("}"):
            sys.exit(f"{name}: unbalanced view after stripping")
        header = f"/* made by scripts/macro_power_views.py from the kit's {name}.lib: no power tables */\n"
        (target / f"{name}.lib").write_text(header + stripped)


if __name__ == "__main__":
    main()
