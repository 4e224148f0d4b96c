#!/usr/bin/env python3
import re
import sys


def strip(text, top, names):
    header = re.compile(r"module\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"strip_outputs: no module {top}")
    ports = [port.strip() for port in match.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit(f"strip_outputs: {top} lacks some of {' '.join(names)}")
    text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % name, text, count=1)
        if count != 1:
            sys.exit(f"strip_outputs: no output declaration of {name}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: strip_outputs.py NETLIST COPY TOP PORT...")
    source, copy, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(strip(text, top, sys.argv[4:]))
