#!/usr/bin/env python3

import argparse
import re
import shutil
import sys
from pathlib import Path

# The timer reads a SPEF node "name:3" as pin 3 of an instance when an
# instance of that name exists, so a net named like an instance (a clock
# buffer named after its own output net) loses its wires. The copies rename
# such instances, in the netlist and in the SPEF's name map alike.
SUFFIX = "_instance"


def main():
    parser = argparse.ArgumentParser(description="Copy a level's netlist and SPEF for timing, renaming instances named like nets.")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("out_netlist")
    parser.add_argument("out_spef")
    args = parser.parse_args()

    for path in (args.netlist, args.spef):
        if not Path(path).is_file():
            print(f"FAIL missing file {path}")
            return 1
    netlist = Path(args.netlist).read_text()
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+);", netlist, re.M))
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_][\w$]*)\s*\(", netlist, re.M))
    clashes = sorted(nets & instances)
    if not clashes:
        shutil.copyfile(args.netlist, args.out_netlist)
        shutil.copyfile(args.spef, args.out_spef)
        return 0

    for name in clashes:
        netlist = re.sub(rf"^(\s*[A-Za-z_]\w*\s+){re.escape(name)}(\s*\()", rf"\g<1>{name}{SUFFIX}\2", netlist, flags=re.M)
    Path(args.out_netlist).write_text(netlist)

    spef = Path(args.spef).read_text()
    net_codes = set(re.findall(r"^\*D_NET\s+(\*\d+)\s", spef, re.M))
    renamed = []
    for name in clashes:
        codes = re.findall(rf"^(\*\d+) {re.escape(name)}$", spef, re.M)
        instance_codes = [code for code in codes if code not in net_codes]
        if len(instance_codes) != 1:
            print(f"FAIL {args.spef}: {name} cannot be told apart from its net in the name map")
            return 1
        spef = re.sub(rf"^{re.escape(instance_codes[0])} {re.escape(name)}$", f"{instance_codes[0]} {name}{SUFFIX}", spef,
                      flags=re.M)
        renamed.append(name)
    Path(args.out_spef).write_text(spef)
    print(f"NOTE {args.netlist}: instances named like their nets, renamed in the copies: {', '.join(renamed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
