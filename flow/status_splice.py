#!/usr/bin/env python3
"""Joins the fix's new wiring into the edited layout.

usage: status_splice.py EDITED_DEF SCRATCH_DEF NETS_LIST OUT_DEF

A new net and a net that lost pins take the scratch route's wiring; a net that gained loads keeps its own and gets
the branch's wiring added. Every other net is left as the edited layout has it.
"""

import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^(\s*-\s+(\S+).*?);[ \t]*$", re.M | re.S)


class Fault(Exception):
    pass


def nets_section(text):
    found = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.M | re.S)
    if not found:
        raise Fault("no NETS section")
    return found


def routing(entry):
    at = entry.find("+ ROUTED")
    return (entry, "") if at < 0 else (entry[:at].rstrip(), entry[at + len("+ ROUTED"):].strip())


def main(argv):
    if len(argv) != 5:
        raise Fault(__doc__.strip().splitlines()[2])
    edited = Path(argv[1]).read_text()
    scratch = Path(argv[2]).read_text()
    changed = {}
    for line in Path(argv[3]).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            changed[words[0].replace("\\", "")] = words[1]

    scratch_routes = {}
    for entry in ENTRY.finditer(nets_section(scratch)[1]):
        name = entry[2].replace("\\", "")
        if name in changed:
            scratch_routes[name] = routing(entry[1])[1]
    missing = [name for name, kind in changed.items() if kind != "lost" and not scratch_routes.get(name)]
    if missing:
        raise Fault(f"no route in the scratch layout for {' '.join(sorted(missing))}")

    section = nets_section(edited)
    joined = 0

    def join(entry):
        nonlocal joined
        name = entry[2].replace("\\", "")
        if name not in changed:
            return entry[0]
        head, own = routing(entry[1])
        new = scratch_routes.get(name, "")
        if changed[name] == "gained":
            if not own:
                raise Fault(f"{name} gained loads but has no wire to branch from")
            wiring = f"{own}\n      NEW {new}"
        else:
            wiring = new
        joined += 1
        if not wiring:
            return f"{head} ;"
        return f"{head}\n      + ROUTED {wiring} ;"

    body = ENTRY.sub(join, section[1])
    if joined != len(changed):
        raise Fault(f"{joined} of {len(changed)} changed nets found in the edited layout")
    Path(argv[4]).write_text(edited[:section.start(1)] + body + edited[section.end(1):])
    print(f"status splice: {joined} nets joined, "
          + ", ".join(f"{sum(kind == k for kind in changed.values())} {k}" for k in ("new", "gained", "lost")))


if __name__ == "__main__":
    try:
        main(sys.argv)
    except Fault as fault:
        sys.exit(f"status splice: FAIL {fault}")
