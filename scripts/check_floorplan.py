#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# TARGETS
LANE_UTILIZATION_MAX = 63.0
TOP_CHANNEL_MAX_UM = 12.0
TOP_EDGE_GAP_MAX_UM = 2.0
TOP_SPINE_UM = 170.0
BUS_REACH_UM = 20.0
CHAIN_BALANCE_PCT = 2.0
LANE_LAYER = "M6"
TOP_LAYER = "M7"
LANE_BANK_MASTER = "fakeram7_128x64"
TOP_SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
LATCH_PREFIXES = ("DLL", "DHL")
REPEATER_PREFIXES = ("BUF", "INV", "HB")


class Result:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, ok, rule, detail):
        (self.passes if ok else self.failures).append(f"{rule}: {detail}")


def read_config(path):
    settings = {}
    if not path:
        return settings
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    start = text.find(f"\n{section} ")
    if start < 0:
        return []
    end = text.find(f"\nEND {section}", start)
    body = text[text.find("\n", start + 1):end]
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, float(x) / scale, float(y) / scale, orient)
        else:
            words = statement.split()
            components[words[1]] = (words[2], None, None, None)

    pins = {}
    for statement in def_statements(text, "PINS"):
        if "+ SPECIAL" in statement:
            continue
        name = statement.split()[1]
        layer = re.search(r"LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        if layer and place:
            pins[name] = (layer.group(1), float(place.group(2)) / scale, float(place.group(3)) / scale)
        else:
            pins[name] = (None, None, None)

    nets = {}
    wire_layers = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return die, components, pins, nets, wire_layers


def orient_bbox(x, y, orient, size):
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def side_of(die, x, y, tolerance=0.01):
    if abs(y - die[3]) < tolerance:
        return "north"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    return "inside"


# CHECKS FOR BOTH LEVELS
def check_layers(result, level, settings, pins, wire_layers):
    top = LANE_LAYER if level == "wsu_lane" else TOP_LAYER
    result.check(settings.get("MAX_ROUTING_LAYER") == top, "routing layers",
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected {top}")
    limit = LAYERS.index(top)
    high_pins = [name for name, (layer, _, _) in pins.items() if layer in LAYERS and LAYERS.index(layer) > limit]
    result.check(not high_pins, "pin layers", f"{len(high_pins)} signal pins above {top} {high_pins[:3]}")
    high_wires = [name for name, layers in wire_layers.items()
                  if any(layer in LAYERS and LAYERS.index(layer) > limit for layer in layers)]
    result.check(not high_wires, "wire layers", f"{len(high_wires)} signal nets routed above {top} {high_wires[:3]}")


def check_keepouts(result, settings, components, sizes, macro_masters):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    zones = []
    for name, (master, x, y, orient) in components.items():
        if master in macro_masters and x is not None:
            left, bottom, right, top = orient_bbox(x, y, orient, sizes[master])
            zones.append((left - halo_x, bottom - halo_y, right + halo_x, top + halo_y, name))
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if master in macro_masters or master not in sizes or x is None:
            continue
        box = orient_bbox(x, y, orient, sizes[master])
        for left, bottom, right, top, macro in zones:
            if box[0] < right - 1e-3 and box[2] > left + 1e-3 and box[1] < top - 1e-3 and box[3] > bottom + 1e-3:
                intruders.append(f"{name} at {macro}")
                break
    result.check(not intruders, "keep-outs",
                 f"{len(intruders)} cells inside {halo_x} x {halo_y} um of a macro {intruders[:3]}")


def trace_chains(nets, components, pins):
    pin_net = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net

    # Repair may put buffers and inverters between two stages of a chain, so
    # the search for the next stage passes through them.
    def reachable(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in nets.get(current, []):
                master = components.get(owner, ("",))[0]
                if owner == "PIN":
                    found.append(("port", pin))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", owner))
                elif pin == "D" and master.startswith(LATCH_PREFIXES):
                    found.append(("lockup", owner))
                elif pin == "A" and master.startswith(REPEATER_PREFIXES):
                    queue.append(pin_net.get((owner, "Y")))
        return found

    chains = {}
    for port in pins:
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match:
            continue
        index = int(match.group(1))
        net = pin_net.get(("PIN", port))
        flops = 0
        last_kind = None
        end = None
        visited = set()
        while net is not None:
            found = reachable(net)
            if ("port", f"scan_out[{index}]") in found and flops:
                end = last_kind
                break
            stages = [entry for entry in found if entry[0] in ("flop", "lockup") and entry[1] not in visited]
            if len(stages) != 1:
                break
            kind, owner = stages[0]
            visited.add(owner)
            if kind == "flop":
                flops += 1
            last_kind = kind
            net = pin_net.get((owner, "QN" if kind == "flop" else "Q"))
        if flops:
            chains[index] = (flops, end)
    return chains


def check_chains(result, level, settings, nets, components, pins):
    chains = trace_chains(nets, components, pins)
    expected = int(settings.get("SCAN_CHAIN_COUNT", "0"))
    limit = int(settings.get("SCAN_MAX_LENGTH", "600"))
    result.check(len(chains) == expected, "chain count", f"{len(chains)} chains traced, {expected} set")
    if not chains:
        return
    lengths = [length for length, _ in chains.values()]
    unfinished = [index for index, (_, end) in chains.items() if end is None]
    result.check(not unfinished, "chain ends", f"{len(unfinished)} chains do not reach their scan_out {unfinished[:5]}")
    result.check(max(lengths) <= limit, "chain length", f"longest {max(lengths)} flops, limit {limit}")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    result.check(spread <= CHAIN_BALANCE_PCT, "chain balance",
                 f"{min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart, limit {CHAIN_BALANCE_PCT}%")
    if level == "wsu_lane":
        open_ends = [index for index, (_, end) in chains.items() if end != "lockup"]
        result.check(not open_ends, "chain lockups", f"{len(open_ends)} lane chains end without a lockup latch")


# LANE
def check_lane(result, settings, die, components, pins, sizes):
    core = [float(v) for v in settings.get("CORE_AREA", " ".join(str(v) for v in die)).split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for master, _, _, _ in components.values():
        if master.startswith(PHYSICAL_PREFIXES) or master not in sizes:
            continue
        width, height = sizes[master]
        if master == LANE_BANK_MASTER:
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    result.check(utilization <= LANE_UTILIZATION_MAX, "utilization",
                 f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, banks {macro_area:.0f}),"
                 f" limit {LANE_UTILIZATION_MAX}%")

    banks = sorted((x, y, orient, name) for name, (master, x, y, orient) in components.items()
                   if master == LANE_BANK_MASTER)
    result.check(len(banks) == 10, "bank count", f"{len(banks)} banks")
    if banks:
        rows = {round(y, 3) for _, y, _, _ in banks}
        result.check(len(rows) == 1, "bank row", f"banks stand in {len(rows)} rows")
        expected = ["FN" if index % 2 == 0 else "N" for index in range(len(banks))]
        actual = [orient for _, _, orient, _ in banks]
        result.check(actual == expected, "bank orientation", f"west to east {' '.join(actual)}")
        width, height = sizes[LANE_BANK_MASTER]
        top = max(y for _, y, _, _ in banks) + height
        result.check(die[3] - top <= 20.0, "bank row at outer edge", f"bank tops {die[3] - top:.2f} um below the north edge")

    misplaced = []
    for name, (layer, x, y) in pins.items():
        if x is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = side_of(die, x, y)
        if name.startswith("cap_"):
            if side != "north":
                misplaced.append(f"{name} {side}")
        elif side != "south" or x < die[2] / 4:
            misplaced.append(f"{name} {side} x={x:.1f}")
    result.check(not misplaced, "pin sides", f"{len(misplaced)} pins off their edge {misplaced[:3]}")
    if "clk" in pins and pins["clk"][1] is not None:
        _, x, y = pins["clk"]
        result.check(side_of(die, x, y) == "south" and die[2] - x <= 10.0, "clock pin",
                     f"clk {die[2] - x:.2f} um from the inner corner")


# TOP
LANE_PLACES = {0: ("N", "west", "north"), 1: ("FN", "east", "north"), 2: ("FS", "west", "south"), 3: ("S", "east", "south")}
TOP_EAST = re.compile(r"^(h\w+|irq|tck|trst_n|tms|tdi|tdo\w*|test_mode|scan_\w+)")


def check_top(result, die, components, pins, sizes):
    lanes = {}
    for name, (master, x, y, orient) in components.items():
        if master == "wsu_lane":
            index = int(re.search(r"(\d+)\D*$", name).group(1))
            lanes[index] = orient_bbox(x, y, orient, sizes[master]) + (orient,)
    result.check(sorted(lanes) == [0, 1, 2, 3], "lane count", f"lanes {sorted(lanes)}")
    if sorted(lanes) != [0, 1, 2, 3]:
        return
    for index, (orient, column, row) in LANE_PLACES.items():
        left, bottom, right, top, actual = lanes[index]
        gap = die[3] - top if row == "north" else bottom - die[1]
        result.check(actual == orient, f"lane {index} orientation", f"{actual}, expected {orient}")
        result.check(gap <= TOP_EDGE_GAP_MAX_UM, f"lane {index} edge", f"{gap:.2f} um from the {row} edge")
    channels = [lanes[1][0] - lanes[0][2], lanes[3][0] - lanes[2][2]]
    result.check(max(channels) <= TOP_CHANNEL_MAX_UM and min(channels) > 0, "channel width",
                 f"{channels[0]:.3f} and {channels[1]:.3f} um, limit {TOP_CHANNEL_MAX_UM}")
    spine_bottom = max(lanes[2][3], lanes[3][3])
    spine_top = min(lanes[0][1], lanes[1][1])
    result.check(spine_top - spine_bottom >= TOP_SPINE_UM - 0.01, "spine height",
                 f"{spine_top - spine_bottom:.2f} um, planned {TOP_SPINE_UM}")

    srams = sorted(master for master, _, _, _ in components.values() if master in TOP_SRAM_MASTERS)
    result.check(srams.count(TOP_SRAM_MASTERS[0]) == 5 and srams.count(TOP_SRAM_MASTERS[1]) == 1, "SRAM count",
                 f"{srams.count(TOP_SRAM_MASTERS[0])} library macros and {srams.count(TOP_SRAM_MASTERS[1])} schedule SRAMs")
    turned = [f"{name} {orient}" for name, (master, x, y, orient) in components.items()
              if master in TOP_SRAM_MASTERS and orient not in ("N", "FN", "S", "FS")]
    outside = [name for name, (master, x, y, orient) in components.items()
               if master in TOP_SRAM_MASTERS and not (spine_bottom <= y and y + sizes[master][1] <= spine_top)]
    result.check(not turned, "SRAM orientation", f"{len(turned)} SRAMs turned {turned[:3]}")
    result.check(not outside, "SRAMs in spine", f"{len(outside)} SRAMs outside the spine {outside[:3]}")

    far_stages = []
    for name, (master, x, y, orient) in components.items():
        if x is None or not name.startswith("u_sbus."):
            continue
        width = sizes.get(master, (0.0, 0.0))[0]
        if "stage1_" in name and x + width > die[0] + BUS_REACH_UM:
            far_stages.append(f"{name} at x={x:.1f}")
        elif "stage3_" in name and x < die[2] - BUS_REACH_UM:
            far_stages.append(f"{name} at x={x:.1f}")
    result.check(not far_stages, "bus stages at the pins",
                 f"{len(far_stages)} stage 1 or 3 cells beyond {BUS_REACH_UM} um of their edge {far_stages[:3]}")

    centre = (die[1] + die[3]) / 2
    misplaced = []
    for name, (layer, x, y) in pins.items():
        if x is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = side_of(die, x, y)
        capture = re.match(r"lane(\d)_cap_", name)
        if capture:
            index = int(capture.group(1))
            left, bottom, right, top, _ = lanes[index]
            if side != LANE_PLACES[index][2] or not left <= x <= right:
                misplaced.append(f"{name} {side}")
        elif name.startswith("sbus_in") or name.startswith("slot_"):
            if side != "west" or not spine_bottom <= y <= spine_top:
                misplaced.append(f"{name} {side}")
        elif name in ("clk", "rst_n"):
            if side != "west" or abs(y - centre) > 1.0:
                misplaced.append(f"{name} {side} {y - centre:+.2f} um off the centre line")
        elif name.startswith("sbus_out"):
            if side != "east" or not spine_bottom <= y <= spine_top:
                misplaced.append(f"{name} {side}")
        elif TOP_EAST.match(name):
            if side != "east":
                misplaced.append(f"{name} {side}")
        else:
            misplaced.append(f"{name} has no rule")
    result.check(not misplaced, "pin sides", f"{len(misplaced)} pins off their edge {misplaced[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=["wsu_lane", "kakisa_wsu"])
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the level's flow config.mk")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    arguments = parser.parse_args()

    config = arguments.config or os.path.join(os.path.dirname(__file__), "..", "flow", arguments.level, "config.mk")
    settings = read_config(config)
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(PLATFORM_LEF, "*.lef"))) + arguments.lef)
    die, components, pins, nets, wire_layers = read_def(arguments.def_file)
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})

    result = Result()
    result.check(not missing, "views", f"{len(missing)} masters without a LEF size {missing[:3]}")
    check_layers(result, arguments.level, settings, pins, wire_layers)
    if arguments.level == "wsu_lane":
        check_keepouts(result, settings, components, sizes, {LANE_BANK_MASTER})
        check_lane(result, settings, die, components, pins, sizes)
    else:
        check_keepouts(result, settings, components, sizes, {"wsu_lane", *TOP_SRAM_MASTERS})
        check_top(result, die, components, pins, sizes)
    check_chains(result, arguments.level, settings, nets, components, pins)

    for line in result.passes:
        print(f"pass  {line}")
    for line in result.failures:
        print(f"FAIL  {line}")
    print(f"{len(result.passes)} passed, {len(result.failures)} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
