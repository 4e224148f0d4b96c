#!/usr/bin/env python3
"""Holds every top port that meets only lane pins to a buffer inside the lane."""

import argparse
import re
import sys
from collections import defaultdict

BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")


def unescape(name):
    return name.replace("\\", "").strip()


def read_def_nets(path, block_master):
    """Returns the top's ports with the instance pins that their nets reach, and the instances of the block."""
    blocks = set()
    ports = {}
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
                if match and match.group(2) == block_master:
                    blocks.add(unescape(match.group(1)))
            elif section == "nets":
                text.append(stripped)
    if not blocks:
        raise SystemExit(f"no instance of {block_master} in {path}")

    statement = []
    for line in text:
        statement.append(line)
        if line.endswith(";"):
            joined = " ".join(statement)
            statement = []
            head = joined.split("+")[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            port_names = [unescape(pin) for owner, pin in pins if owner == "PIN"]
            loads = [(unescape(owner), unescape(pin)) for owner, pin in pins if owner != "PIN"]
            for port in port_names:
                ports[port] = loads
    return ports, blocks


def read_block_netlist(path, module):
    """Returns the block's port directions and, for each net, the cells on it with their pin and direction."""
    with open(path) as handle:
        source = handle.read()
    found = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", source, re.M)
    if not found:
        raise SystemExit(f"no module {module} in {path}")
    start = found.start()
    end = source.find("endmodule", start)
    body = source[start:end]

    directions = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{name}[{bit}]"] = direction
            else:
                directions[name] = direction

    cells = defaultdict(list)
    for master, instance, connections in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                cells[unescape(net)].append((master, pin))
    return directions, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--block-netlist", required=True, help="the block's final netlist")
    parser.add_argument("--block", default="wsu_lane")
    parser.add_argument("--level", default="kakisa_wsu")
    arguments = parser.parse_args()

    ports, blocks = read_def_nets(arguments.top_def, arguments.block)
    directions, cells = read_block_netlist(arguments.block_netlist, arguments.block)

    reached = 0
    misses = []
    for port, loads in sorted(ports.items()):
        if not loads or any(owner not in blocks for owner, _ in loads):
            continue
        reached += 1
        for owner, pin in loads:
            direction = directions.get(pin)
            on_net = cells.get(pin, [])
            if direction == "input":
                good = bool(on_net) and all(BUFFER_CELL.match(master) for master, _ in on_net)
            elif direction == "output":
                drivers = [master for master, cell_pin in on_net if cell_pin in ("Y", "QN", "Q")]
                good = len(drivers) == 1 and bool(BUFFER_CELL.match(drivers[0]))
            else:
                good = False
            if not good:
                cells_seen = ", ".join(sorted({master for master, _ in on_net})) or "nothing"
                misses.append(f"{port} -> {owner}/{pin} ({direction or 'no such port'}: {cells_seen})")

    if reached == 0:
        print(f"TARGET {arguments.level} lane-port-buffers: no top port meets only {arguments.block} pins: MISS")
        return 1
    verdict = "PASS" if not misses else "MISS"
    print(f"TARGET {arguments.level} lane-port-buffers: {reached} top ports meet only {arguments.block} pins, "
          f"{reached - len(misses)} of them on a pin that a buffer takes or drives inside the block: {verdict}")
    for miss in misses[:20]:
        print(f"  unbuffered: {miss}")
    if len(misses) > 20:
        print(f"  and {len(misses) - 20} more")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
