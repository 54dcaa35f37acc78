#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import NetlistFault, read_netlists  # noqa: E402

SPECIAL = re.compile(r"([][])")


# A bit's state: value, time of its last change, time at 0, at 1 and unknown,
# and its toggles between 0 and 1.
VALUE, SINCE, T0, T1, TX, TC = range(6)


def change(bit, value, time):
    elapsed = time - bit[SINCE]
    old = bit[VALUE]
    if old == "0":
        bit[T0] += elapsed
        if value == "1":
            bit[TC] += 1
    elif old == "1":
        bit[T1] += elapsed
        if value == "0":
            bit[TC] += 1
    else:
        bit[TX] += elapsed
    bit[VALUE] = value
    bit[SINCE] = time


def read_vcd(path, scope):
    """Per-bit durations and toggles of every net under a scope, by scope below it and net bit name."""
    variables = {}                    # code -> [(scope, name, width, lsb)]
    stack, start, time = [], None, None
    bits = {}                         # code -> bit states, least significant first
    with open(path) as handle:
        for line in handle:
            first = line[0] if line else ""
            if first in "01xzXZ":
                word = bits.get(line[1:].rstrip())
                if word is not None:
                    change(word[0], "x" if first in "xzXZ" else first, time)
                continue
            if first == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                    bits = {code: [["x", start, 0, 0, 0, 0] for _ in range(entries[0][2])]
                            for code, entries in variables.items()}
                continue
            if first in "bB":
                value, code = line[1:].split()
                word = bits.get(code)
                if word is not None:
                    value = value.lower().replace("z", "x")
                    value = value.rjust(len(word), "0" if value[0] == "1" else value[0])
                    width = len(word)
                    for i in range(width):
                        change(word[i], value[width - 1 - i], time)
                continue
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                words = line.split()
                width, code, name = int(words[2]), words[3], words[4]
                lsb = 0
                if len(words) > 6 and words[5].startswith("["):
                    span = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                    lsb = int(span[2]) if span[2] is not None else int(span[1])
                path_here = ".".join(stack)
                if path_here == scope or path_here.startswith(scope + "."):
                    inner = path_here[len(scope) + 1:]
                    variables.setdefault(code, []).append((inner, name, width, lsb))
    if start is None:
        raise NetlistFault(f"{path}: no value changes")
    for word in bits.values():
        for bit in word:
            change(bit, bit[VALUE], time)
    nets = {}
    for code, entries in variables.items():
        for inner, name, width, lsb in entries:
            for i in range(width):
                nets[inner, name if width == 1 else f"{name}[{lsb + i}]"] = bits[code][i]
    return nets, time - start


def escape(name):
    return SPECIAL.sub(r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Activity of every cell pin from a VCD of a netlist's nets, as SAIF.")
    parser.add_argument("top", help="the design's top module")
    parser.add_argument("netlists", nargs="+", help="netlists of the top and of the blocks it holds")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the top's scope in the VCD, dotted (tb.dut)")
    parser.add_argument("--saif", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        nets, duration = read_vcd(args.vcd, args.scope)
    except (NetlistFault, OSError) as fault:
        print(f"FAIL {fault}")
        return 1

    counts = {"pins": 0, "found": 0}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{args.top}")',
             '(DATE "")', '(VENDOR "")', '(PROGRAM_NAME "vcd_to_saif")', '(VERSION "1")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    scopes = args.scope.split(".")
    for name in scopes:
        lines.append(f"(INSTANCE {escape(name)}")

    def entry(pin, bit):
        return f"({escape(pin)} (T0 {bit[T0]}) (T1 {bit[T1]}) (TX {bit[TX]}) (TC {bit[TC]}) (IG 0))"

    def constant(value):
        return [value, 0, duration if value == "0" else 0, duration if value == "1" else 0, 0, 0]

    def walk(module, inner, depth):
        for instance, (master, pins) in module.instances.items():
            if master in modules:
                lines.append(f"{'  ' * depth}(INSTANCE {escape(instance)}")
                walk(modules[master], f"{inner}.{instance}" if inner else instance, depth + 1)
                lines.append(f"{'  ' * depth})")
                continue
            rows = []
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits))]
                for pin_bit, net in zip(names, reversed(bits)):
                    counts["pins"] += 1
                    bit = constant(net) if net in ("0", "1") else nets.get((inner, net))
                    if bit is not None:
                        counts["found"] += 1
                        rows.append(entry(pin_bit, bit))
            if rows:
                lines.append(f"{'  ' * depth}(INSTANCE {escape(instance)}")
                lines.append(f"{'  ' * depth}  (NET")
                lines.extend(f"{'  ' * depth}    {row}" for row in rows)
                lines.append(f"{'  ' * depth}  )")
                lines.append(f"{'  ' * depth})")

    top = modules[args.top]
    walk(top, "", len(scopes))
    rows = []
    for port in top.ports:
        for bit_name in top.bits(port):
            counts["pins"] += 1
            bit = nets.get(("", bit_name))
            if bit is not None:
                counts["found"] += 1
                rows.append(entry(bit_name, bit))
    if rows:
        lines.append(f"{'  ' * len(scopes)}(NET")
        lines.extend(f"{'  ' * len(scopes)}  {row}" for row in rows)
        lines.append(f"{'  ' * len(scopes)})")
    lines += [")"] * len(scopes) + [")"]
    Path(args.saif).write_text("\n".join(lines) + "\n")
    share = 100.0 * counts["found"] / max(counts["pins"], 1)
    print(f"{args.saif}: {counts['found']} of {counts['pins']} cell pins and ports with activity ({share:.1f}%), "
          f"{duration / 1000:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
