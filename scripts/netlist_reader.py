import os
import re
from pathlib import Path

MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class NetlistFault(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # in declaration order
        self.direction = {}             # port -> input, output
        self.width = {}                 # bus -> (msb, lsb) for ports and wires
        self.instances = {}             # name -> (master, {pin: [net bits, most significant first]})
        self.aliases = []               # pairs of nets that an assign joins

    def bits(self, port):
        """The net names of a port, least significant bit first."""
        if port not in self.width:
            return [port]
        msb, lsb = self.width[port]
        step = 1 if msb >= lsb else -1
        return [f"{port}[{i}]" for i in range(lsb, msb + step, step)]


def read_netlists(paths):
    """Modules of structural Verilog files, by name."""
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistFault(f"missing file {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            end = tokens.index("endmodule", position)
            module = parse_module(tokens[position + 1:end], path)
            modules[module.name] = module
            position = end + 1
    return modules


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)


def parse_range(tokens, at):
    """A range [msb:lsb] at tokens[at]; returns it and the index after it."""
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        if close == at + 4 and tokens[at + 2] == ":":
            return (int(tokens[at + 1]), int(tokens[at + 3])), close + 1
        raise NetlistFault(f"unread range {' '.join(tokens[at:close + 1])}")
    return None, at


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_module(tokens, path):
    body = list(statements(tokens))
    header = body[0]
    module = Module(name_of(header[0]))
    for statement in body[1:]:
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            at = 1
            if at < len(statement) and statement[at] in ("wire", "logic", "reg"):
                at += 1
            span, at = parse_range(statement, at)
            for token in statement[at:]:
                if token == ",":
                    continue
                name = name_of(token)
                if span:
                    module.width[name] = span
                if keyword != "wire":
                    module.ports.append(name)
                    module.direction[name] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            left = expression(module, statement[1:equals])
            right = expression(module, statement[equals + 1:])
            if len(left) != len(right):
                raise NetlistFault(f"{path}: {module.name}: assign of unequal widths")
            module.aliases += list(zip(left, right))
        else:
            parse_instance(module, statement, path)
    return module


def parse_instance(module, statement, path):
    master = name_of(statement[0])
    at = 1
    if statement[at] == "#":
        depth = 0
        at += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[at], 0)
            at += 1
            if depth == 0:
                break
    name = name_of(statement[at])
    if statement[at + 1] != "(" or statement[-1] != ")":
        raise NetlistFault(f"{path}: {module.name}: unread statement at {name}")
    pins = {}
    inner = statement[at + 2:-1]
    position = 0
    while position < len(inner):
        if inner[position] == ",":
            position += 1
            continue
        if inner[position] != "." or inner[position + 2] != "(":
            raise NetlistFault(f"{path}: {module.name}: {name} connects by order, which is not read")
        pin = name_of(inner[position + 1])
        depth = 0
        close = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(inner[close], 0)
            if depth == 0:
                break
            close += 1
        pins[pin] = expression(module, inner[position + 3:close])
        position = close + 1
    module.instances[name] = (master, pins)


def expression(module, tokens):
    """Net bits of an expression, most significant first; constants as 0 and 1."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression(module, part)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return bits + expression(module, part)
    first = tokens[0]
    constant = re.fullmatch(r"(\d+)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", first)
    if constant:
        width, base, digits = int(constant[1]), constant[2].lower(), constant[3].replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xXzZ]", digits) else 0
        return [str((value >> i) & 1) for i in reversed(range(width))]
    name = name_of(first)
    if len(tokens) == 1:
        if name in module.width:
            return list(reversed(module.bits(name)))
        return [name]
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    raise NetlistFault(f"{module.name}: unread expression {' '.join(tokens)}")


# The kit models the thresholds of one flavour only, so the others get copies
# with their own module names, and without the primitives, which are shared.
def cell_models(folder):
    files = sorted(MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    copies = []
    for flavour in ("L", "SL"):
        text = "".join(re.sub(r"^primitive\b.*?^endprimitive\b", "", path.read_text(), flags=re.M | re.S) for path in files)
        copy = folder / f"cells_{flavour}.v"
        copy.write_text(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
        copies.append(copy)
    return [str(path) for path in files] + [str(path) for path in copies]
