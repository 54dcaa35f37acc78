#!/usr/bin/env python3
"""Cuts the stub of each pin that a fix took off a net wired above M4, and leaves the rest of its wire.

usage: status_trim.py EDITED_DEF TRIMS OUT_DEF

TRIMS holds one Tcl list a line: the net, the pins it lost and the pins it keeps, each as instance, pin and the
pin's box in database units. From each lost pin the wire is cut back to the first junction or kept pin. The cut
must lie below V4, and every end of what is left must sit on a kept pin.
"""

import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^(\s*-\s+(\S+).*?);[ \t]*$", re.M | re.S)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")
METAL = re.compile(r"^M(\d+)$")


class Fault(Exception):
    pass


def tcl_words(text):
    """Splits a Tcl list of plain words and braced lists, one level."""
    words = []
    depth = 0
    current = ""
    for char in text.strip():
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and not depth:
            if current:
                words.append(current)
                current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def pins_of(text):
    pins = []
    for pin in tcl_words(text):
        words = tcl_words(pin)
        if len(words) != 6:
            raise Fault(f"not a pin: {pin}")
        pins.append((words[0], words[1], *[int(word) for word in words[2:]]))
    return pins


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    found = re.match(r"^VIA(\d)(\d)", name)
    if not found:
        raise Fault(f"via {name} of no known layers")
    return int(found[1]), int(found[2])


# WIRE OF ONE NET
# Statements become edges between points on a metal level; a via is an edge between two levels at one point.
def parse(wiring, vias):
    statements = []
    for text in re.split(r"\bNEW\b", wiring):
        text = text.strip()
        if not text:
            continue
        words = text.split(None, 1)
        level = METAL.match(words[0])
        if not level:
            raise Fault(f"statement on no metal layer: {text}")
        level = int(level[1])
        rest = words[1] if len(words) > 1 else ""
        edges = []
        patch = None
        points = []
        at = 0
        previous = None
        while at < len(rest):
            if rest[at].isspace():
                at += 1
                continue
            point = POINT.match(rest, at)
            if point:
                if point[3]:
                    raise Fault(f"point with an extension: {text}")
                x = previous[0] if point[1] == "*" else int(point[1])
                y = previous[1] if point[2] == "*" else int(point[2])
                if previous is not None and points:
                    edges.append(("wire", (level, *previous), (level, x, y)))
                previous = (x, y)
                points.append(previous)
                at = point.end()
                continue
            rect = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest[at:])
            if rect:
                patch = (level, *previous)
                at += rect.end()
                continue
            name = re.match(r"(\S+)", rest[at:])[1]
            low, high = via_layers(name, vias)
            if level not in (low, high) or previous is None:
                raise Fault(f"via {name} off its layers: {text}")
            other = high if level == low else low
            edges.append(("via", (level, *previous), (other, *previous), name))
            level = other
            at += len(name)
        statements.append({"text": text, "edges": edges, "patch": patch})
    return statements


def inside(vertex, pins):
    level, x, y = vertex
    return level <= 2 and any(x0 <= x <= x1 and y0 <= y <= y1 for _, _, x0, y0, x1, y1 in pins)


def trim(name, wiring, lost, kept, vias):
    statements = parse(wiring, vias)

    # Points that lie inside another wire on the same level split it, so that a junction is a vertex.
    vertices = {vertex for statement in statements for edge in statement["edges"] for vertex in edge[1:3]}
    pieces = []
    for index, statement in enumerate(statements):
        for edge in statement["edges"]:
            if edge[0] == "via":
                pieces.append((index, edge))
                continue
            _, start, end = edge
            level = start[0]
            cuts = sorted({vertex for vertex in vertices if vertex[0] == level and vertex not in (start, end)
                           and min(start[1], end[1]) <= vertex[1] <= max(start[1], end[1])
                           and min(start[2], end[2]) <= vertex[2] <= max(start[2], end[2])
                           and (start[1] == end[1] == vertex[1] or start[2] == end[2] == vertex[2])},
                          key=lambda vertex: abs(vertex[1] - start[1]) + abs(vertex[2] - start[2]))
            chain = [start, *cuts, end]
            for first, second in zip(chain, chain[1:]):
                pieces.append((index, ("wire", first, second)))

    degree = {}
    for _, edge in pieces:
        for vertex in edge[1:3]:
            degree[vertex] = degree.get(vertex, 0) + 1
    removed = set()

    def edges_at(vertex):
        return [number for number, (_, edge) in enumerate(pieces) if number not in removed and vertex in edge[1:3]]

    cut = 0
    for vertex in [vertex for vertex, count in degree.items() if count == 1]:
        if not inside(vertex, lost) or inside(vertex, kept):
            continue
        while True:
            around = edges_at(vertex)
            if len(around) != 1:
                break
            number = around[0]
            edge = pieces[number][1]
            top = max(edge[1][0], edge[2][0])
            if top > 4:
                raise Fault(f"{name}: the stub reaches M{top}")
            removed.add(number)
            cut += 1
            vertex = edge[2] if edge[1] == vertex else edge[1]
            if inside(vertex, kept) or len(edges_at(vertex)) != 1:
                break
    if not cut:
        raise Fault(f"{name}: no stub found at the lost pins")

    left = {}
    for number, (_, edge) in enumerate(pieces):
        if number not in removed:
            for vertex in edge[1:3]:
                left[vertex] = left.get(vertex, 0) + 1
    loose = [vertex for vertex, count in left.items() if count == 1 and not inside(vertex, kept)]
    if loose:
        raise Fault(f"{name}: wire ends on no kept pin at {loose[:3]}")

    # The statements again: untouched ones as they were, cut ones piece by piece.
    out = []
    for index, statement in enumerate(statements):
        own = [(number, edge) for number, (where, edge) in enumerate(pieces) if where == index]
        if statement["patch"] and not own:
            if statement["patch"] in left or statement["patch"] not in degree:
                out.append(statement["text"])
            continue
        if all(number not in removed for number, _ in own):
            out.append(statement["text"])
            continue
        if statement["patch"]:
            raise Fault(f"{name}: a cut statement holds a patch: {statement['text']}")
        for number, edge in own:
            if number in removed:
                continue
            if edge[0] == "via":
                out.append(f"M{edge[1][0]} ( {edge[1][1]} {edge[1][2]} ) {edge[3]}")
            else:
                out.append(f"M{edge[1][0]} ( {edge[1][1]} {edge[1][2]} ) ( {edge[2][1]} {edge[2][2]} )")
    return out, cut


def main(argv):
    if len(argv) != 4:
        raise Fault(__doc__.strip().splitlines()[2])
    text = Path(argv[1]).read_text()
    trims = {}
    for line in Path(argv[2]).read_text().splitlines():
        if line.strip():
            words = tcl_words(line)
            if len(words) != 3:
                raise Fault(f"not a trim: {line}")
            trims[words[0]] = (pins_of(words[1]), pins_of(words[2]))

    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;\n(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in ENTRY.finditer(section[1]):
            levels = sorted({int(level) for level in re.findall(r"\bM(\d+)\b", entry[1])})
            if len(levels) == 2:
                vias[entry[2]] = tuple(levels)

    nets = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise Fault("no NETS section")
    done = []

    def edit(entry):
        name = entry[2].replace("\\", "")
        if name not in trims:
            return entry[0]
        at = entry[1].find("+ ROUTED")
        if at < 0:
            raise Fault(f"{name} has no wire")
        head, wiring = entry[1][:at].rstrip(), entry[1][at + len("+ ROUTED"):]
        lost, kept = trims[name]
        for instance, pin, *_ in lost:
            if re.search(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)", head):
                raise Fault(f"{name} still lists {instance} {pin}")
        statements, cut = trim(name, wiring, lost, kept, vias)
        done.append(f"{name}: {cut} pieces cut at {' '.join(f'{instance}/{pin}' for instance, pin, *_ in lost)}")
        return f"{head}\n      + ROUTED " + "\n      NEW ".join(statements) + " ;"

    body = ENTRY.sub(edit, nets[1])
    if len(done) != len(trims):
        raise Fault(f"{len(done)} of {len(trims)} nets to trim found")
    Path(argv[3]).write_text(text[:nets.start(1)] + body + text[nets.end(1):])
    for line in done:
        print(f"status trim: {line}")
    print(f"status trim: {len(done)} nets trimmed")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except Fault as fault:
        sys.exit(f"status trim: FAIL {fault}")
