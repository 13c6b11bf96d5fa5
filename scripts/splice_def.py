#!/usr/bin/env python3
"""Take the wiring of listed nets from a routed scratch DEF into an ECO's DEF."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"FAIL: {message}")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    """Entries of a DEF section, each from its '- name' to its ';'."""
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.S | re.M):
        found[match[1]] = match[0]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the ECO's DEF, whose other nets are kept as they are")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the listed nets routed")
    parser.add_argument("--nets", required=True, help="list of 'net NAME' lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split()[1] for line in Path(args.nets).read_text().splitlines()
             if line.split() and line.split()[0] == "net"]
    base = Path(args.base).read_text()
    routed = Path(args.routed).read_text()

    # Vias that the new wiring uses and the base lacks
    base_vias = section(base, "VIAS")
    routed_vias = entries(section(routed, "VIAS")[2])
    known = entries(base_vias[2])
    added_vias = [text for name, text in routed_vias.items() if name not in known]

    # The listed nets, wiring included, from the scratch DEF
    routed_nets = entries(section(routed, "NETS")[2])
    base_nets_match = section(base, "NETS")
    base_nets = entries(base_nets_match[2])
    body = base_nets_match[2]
    for name in names:
        if name not in base_nets:
            fail(f"net {name} is not in {args.base}")
        if name not in routed_nets or "ROUTED" not in routed_nets[name]:
            fail(f"net {name} has no wiring in {args.routed}")
        pins = lambda text: sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", text.split("+ ROUTED")[0]))
        if pins(base_nets[name]) != pins(routed_nets[name]):
            fail(f"net {name} has other pins in {args.routed}")
        body = body.replace(base_nets[name], routed_nets[name], 1)

    out = base[:base_nets_match.start(2)] + body + base[base_nets_match.end(2):]
    if added_vias:
        vias = section(out, "VIAS")
        count = int(vias[1]) + len(added_vias)
        out = (out[:vias.start()] + f"VIAS {count} ;\n" + vias[2] + "".join(v + "\n" for v in added_vias)
               + "END VIAS\n" + out[vias.end():])
    Path(args.out).write_text(out)
    print(f"spliced {len(names)} nets and {len(added_vias)} vias into {args.out}")


if __name__ == "__main__":
    main()
