#!/usr/bin/env python3
import re
import sys


def strip(text, ports):
    for port in ports:
        name = re.escape(port)
        text = re.sub(r"\n\s*" + name + r",", "\n", text)
        text = re.sub(r",\s*\n\s*" + name + r"\);", ");", text)
        text = re.sub(r"\n\s*output\s*(\[[^\]]*\])?\s*" + name + r";", "\n", text)
        text = re.sub(r"\n\s*assign\s+" + name + r"(\[\d+\])?\s*=[^;]*;", "\n", text)
        if re.search(r"\b" + name + r"\b", text):
            sys.exit(f"strip_ports: {port} is still named in the netlist")
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
