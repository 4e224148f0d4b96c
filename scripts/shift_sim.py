#!/usr/bin/env python3
import argparse
import re
import sys

PERIOD_NS = 10.0
STROBE_NS = 4.0       # outputs are read in the low phase, before the rising edge at 5 ns
DRIVE_NS = 1.0        # scan_in changes 1 ns into the cycle
EXTRA_CYCLES = 64

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class Failure:
    def __init__(self):
        self.count = 0

    def report(self, text):
        self.count += 1
        print(f"SHIFT SIM MISS {text}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def read_netlist(paths, top):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            modules[net_name(match.group(1))] = match.group(2)
    if top not in modules:
        raise SystemExit(f"shift_sim: no module {top} in {' '.join(paths)}")
    return modules


def parse_module(body):
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[net_name(name)] = (direction, width)
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins + " "):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit + " ") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net_name(net)
        instances[net_name(name)] = (master, connections)
    assigns = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    return ports, instances, assigns


class Graph:
    """Drivers of nets, for walking a scan path back through buffers and inverters."""

    def __init__(self, instances, assigns):
        self.instances = instances
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK") or pin.startswith("scan_out") or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
        self.assigns = assigns

    def back(self, net):
        """Walk from a net to the first cell that is not a buffer or an inverter."""
        inversions = 0
        for _ in range(64):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.driver:
                return net, None, inversions
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if master.startswith(BUFFERS) or master.startswith(INVERTERS):
                inversions += master.startswith(INVERTERS)
                net = self.instances[name][1]["A"]
                continue
            return net, (name, pin), inversions
        return net, None, inversions

    def clock_port(self, net):
        """The port that clocks a net, through tree buffers, inverters and clock gates."""
        for _ in range(64):
            net, cell, _ = self.back(net)
            if cell is None:
                return net
            master, pins = self.instances[cell[0]]
            if not master.startswith("ICG"):
                return None
            net = pins["CLK"]
        return None


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 6:
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]),
                               "lockups": int(words[5]), "elements": []})
            elif words[0] == "flop" and len(words) == 4 and chains:
                chains[-1]["elements"].append(("flop", words[1].replace("\\", ""), words[3], words[2]))
            elif words[0] == "lockup" and len(words) == 3 and chains:
                chains[-1]["elements"].append(("lockup", words[1], None, words[2]))
            else:
                raise SystemExit(f"shift_sim: {path}:{number}: line not understood: {line.strip()}")
    if not chains:
        raise SystemExit(f"shift_sim: no chain in {path}")
    return chains


def read_modes(path):
    holds = {}
    clocks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] != "shift":
                continue
            if words[1] == "clock" and len(words) == 4:
                clocks.append(words[2])
            elif words[1] == "pulse" and len(words) == 3:
                if words[2] != "all":
                    raise SystemExit(f"shift_sim: {path}:{number}: shift must pulse every clock together")
            elif len(words) == 3 and words[2] in ("0", "1"):
                holds[words[1]] = int(words[2])
            else:
                raise SystemExit(f"shift_sim: {path}:{number}: line not understood: {line.strip()}")
    if holds.get("scan_en") != 1 or holds.get("test_mode") != 1 or not clocks:
        raise SystemExit(f"shift_sim: {path} does not give shift with test_mode, scan_en and a clock")
    return holds, clocks


# EXPECTED ARRIVAL
# Times are (ns, order) pairs, where order 1 means just after the edge at that time. The clock is low in the
# first half of each cycle and rises at 5 ns.
def first_edge(start, offset):
    time = start[0]
    cycle = (time - offset) // PERIOD_NS
    edge = offset + cycle * PERIOD_NS
    if (edge, 0) < start:
        edge += PERIOD_NS
    return edge


def first_open(start, low):
    time = start[0]
    phase = time % PERIOD_NS
    if (phase < PERIOD_NS / 2) == low:
        return start
    return (time - phase + (PERIOD_NS if low else PERIOD_NS / 2), 1)


def expected_arrival(kinds):
    """Cycles from a bit driven on scan_in to the strobe that reads it on scan_out, and its inversion."""
    start = (DRIVE_NS, 0)
    inverted = 0
    for kind in kinds:
        if kind == "rise":
            start = (first_edge(start, PERIOD_NS / 2), 1)
            inverted ^= 1
        elif kind == "fall":
            start = (first_edge(start, 0.0), 1)
            inverted ^= 1
        elif kind == "latch_low":
            start = first_open(start, True)
        elif kind == "latch_high":
            start = first_open(start, False)
        else:
            raise ValueError(kind)
    cycle = 0
    while (cycle * PERIOD_NS + STROBE_NS, 0) < start:
        cycle += 1
    return cycle, inverted


# STRUCTURE
def check_chain(chain, graph, failure):
    """Walks the stitched chain from scan_out back to scan_in and returns the element kinds in order, and the
    inverters passed."""
    instances = graph.instances
    kinds = []
    inverters = 0
    elements = chain["elements"]
    flops = [element for element in elements if element[0] == "flop"]
    if len(flops) != chain["length"]:
        failure.report(f"chain {chain['index']}: definition lists {len(flops)} flops, header says {chain['length']}")
    lockups = [element for element in elements if element[0] == "lockup"]
    if len(lockups) != chain["lockups"]:
        failure.report(f"chain {chain['index']}: definition lists {len(lockups)} lockups, header says "
                       f"{chain['lockups']}")
    chain_domains = {name: domain for kind, name, _, domain in elements if kind == "flop"}

    # A chain that changes clock domain passes a lockup latch first.
    previous = None
    for kind, name, _, domain in elements:
        if kind == "flop" and previous is not None and previous[0] == "flop" and previous[2] != domain:
            failure.report(f"chain {chain['index']}: no lockup latch between {previous[1]} ({previous[2]}) and "
                           f"{name} ({domain})")
        previous = (kind, name, domain)

    # Walk from the scan output back to the input, one element at a time. Repair may put buffers and
    # inverter pairs between two elements. An odd count there would turn the bit that the definition expects.
    net, cell, inversions = graph.back(chain["out"])
    odd = [chain["out"]] if inversions % 2 else []
    inverters += inversions
    for kind, name, edge, _ in reversed(elements):
        if cell is None or cell[0] != name:
            found = cell[0] if cell else f"net {net}"
            failure.report(f"chain {chain['index']}: {kind} {name} expected where the walk from scan_out "
                           f"reached {found}")
            return None, inverters
        master, pins = instances[name]
        if kind == "lockup":
            if not master.startswith(("DLL", "DHL")):
                failure.report(f"chain {chain['index']}: lockup {name} is a {master}, not a latch")
                return None, inverters
            kinds.append("latch_low" if master.startswith("DLL") else "latch_high")
            net = pins["D"]
        else:
            if not master.startswith(("SDFH", "SDFL")):
                failure.report(f"chain {chain['index']}: flop {name} is a {master}, not a scan flop")
                return None, inverters
            enable, enable_cell, enable_inversions = graph.back(pins.get("SE", ""))
            if enable_cell is not None or enable != "scan_en" or enable_inversions % 2:
                failure.report(f"chain {chain['index']}: the scan enable of flop {name} does not come from scan_en")
            domain = graph.clock_port(pins.get("CLK", ""))
            if domain != chain_domains[name]:
                failure.report(f"chain {chain['index']}: flop {name} is clocked from {domain}, the definition "
                               f"says {chain_domains[name]}")
            kinds.append(edge)
            net = pins["SI"]
        net, cell, inversions = graph.back(net)
        if inversions % 2:
            odd.append(name)
        inverters += inversions
    if cell is not None or net != chain["in"]:
        failure.report(f"chain {chain['index']}: first flop is not fed from {chain['in']} (reached "
                       f"{cell[0] if cell else net})")
        return None, inverters
    if odd:
        failure.report(f"chain {chain['index']}: an odd number of inverters before {len(odd)} elements, "
                       f"first {odd[0]}")
    kinds.reverse()
    return kinds, inverters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--lane-chains")
    parser.add_argument("--lane-module", default="wsu_lane")
    parser.add_argument("--bench", required=True)
    arguments = parser.parse_args()

    failure = Failure()
    modules = read_netlist(arguments.netlist, arguments.top)
    ports, instances, assigns = parse_module(modules[arguments.top])
    graph = Graph(instances, assigns)
    chains = read_chains(arguments.chains)
    holds, clocks = read_modes(arguments.modes)

    # Chains of this level
    rows = []
    lockup_total = 0
    pairs = 0
    for chain in chains:
        kinds, inverters = check_chain(chain, graph, failure)
        lockup_total += chain["lockups"]
        if kinds is None:
            continue
        pairs += inverters // 2
        latency, inverted = expected_arrival(kinds)
        rows.append((chain["out"], chain["in"], latency, inverted, chain["length"], f"chain {chain['index']}"))
    lockups = [name for name, (master, _) in instances.items()
               if name.startswith("scan_lockup_") and master.startswith(("DLL", "DHL"))]
    print(f"SHIFT SIM structure: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
          f"{lockup_total} lockup latches in the definition, {len(lockups)} in the netlist, {pairs} inverter pairs")
    if len(lockups) != lockup_total:
        failure.report(f"{len(lockups)} lockup latches in the netlist, {lockup_total} in the definition")

    # Lane chains reach their own top pins through the lane instances.
    if arguments.lane_chains:
        lane_chains = read_chains(arguments.lane_chains)
        lane_body = modules.get(arguments.lane_module)
        if lane_body is None:
            raise SystemExit(f"shift_sim: no module {arguments.lane_module} among the netlists")
        _, lane_instances, lane_assigns = parse_module(lane_body)
        lane_graph = Graph(lane_instances, lane_assigns)
        lane_kinds = {}
        for chain in lane_chains:
            kinds, _ = check_chain(chain, lane_graph, failure)
            if kinds is not None:
                lane_kinds[chain["index"]] = (kinds, chain["length"])
        lanes = sorted(name for name, (master, _) in instances.items() if master == arguments.lane_module)
        lane_outputs = {}
        for port in scan_out_nets(ports):
            _, cell, inversions = graph.back(port)
            if cell is not None and cell[0] in lanes:
                lane_outputs[cell] = (port, inversions)
        for lane in lanes:
            pins = instances[lane][1]
            for index, (kinds, length) in lane_kinds.items():
                lane_in = pins.get(f"scan_in[{index}]")
                if lane_in is None:
                    failure.report(f"{lane}: scan_in[{index}] is not connected")
                    continue
                in_net, in_cell, in_inversions = graph.back(lane_in)
                out_port, out_inversions = lane_outputs.get((lane, f"scan_out[{index}]"), (None, 0))
                if in_cell is not None or not in_net.startswith("scan_in[") or out_port is None:
                    failure.report(f"{lane}: chain {index} does not run from a scan_in pin to a scan_out pin")
                    continue
                if in_inversions % 2 or out_inversions % 2:
                    failure.report(f"{lane}: chain {index} has an odd number of inverters at the top")
                latency, inverted = expected_arrival(kinds)
                rows.append((out_port, in_net, latency, inverted, length, f"{lane} chain {index}"))
        print(f"SHIFT SIM structure: {len(lanes)} lanes of {len(lane_chains)} chains")

    if not rows:
        failure.report("no chain could be traced")
    write_bench(arguments, ports, holds, clocks, rows)
    print(f"SHIFT SIM bench: {len(rows)} chains, {max((row[2] for row in rows), default=0)} cycles at most")
    if failure.count:
        print(f"SHIFT SIM FAIL structure: {failure.count} misses")
        return 1
    print("SHIFT SIM structure PASS")
    return 0


def scan_out_nets(ports):
    _, width = ports.get("scan_out", ("output", 0))
    return [f"scan_out[{bit}]" for bit in range(width)]


# BENCH
def write_bench(arguments, ports, holds, clocks, rows):
    cycles = max((row[2] for row in rows), default=0) + EXTRA_CYCLES
    lines = ["`timescale 1ns / 1ps", "", "module shift_sim_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(rows)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = holds.get(name, 0)
            lines.append(f"  logic {vector}{name} = {width}'d{value};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")
    lines.append("  logic tester_clock = 1'b0;")
    lines.append(f"  always #{PERIOD_NS / 2:.1f} tester_clock = ~tester_clock;")
    for clock in clocks:
        lines.append(f"  assign {clock} = tester_clock;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines.append(f"  {arguments.top} dut (\n{connections}\n  );")
    lines.append("")
    lines.append(f"  int latency [CHAINS] = '{{{', '.join(str(row[2]) for row in rows)}}};")
    lines.append(f"  bit inverted [CHAINS] = '{{{', '.join(str(row[3]) for row in rows)}}};")
    lines.append(f"  int flops [CHAINS] = '{{{', '.join(str(row[4]) for row in rows)}}};")
    labels = ", ".join(f'"{row[5]}"' for row in rows)
    lines.append(f"  string labels [CHAINS] = '{{{labels}}};")
    lines.append("  logic pattern [CHAINS][CYCLES];")
    lines.append("  logic observed [CHAINS][CYCLES];")
    lines.append("")
    lines.append("  task automatic drive(input int cycle);")
    for index, row in enumerate(rows):
        lines.append(f"    {row[1]} = pattern[{index}][cycle];")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic strobe(input int cycle);")
    for index, row in enumerate(rows):
        lines.append(f"    observed[{index}][cycle] = {row[0]};")
    lines.append("  endtask")
    lines.append("")
    lines.append("  function automatic int misses(input int chain, input int delay, input bit flip);")
    lines.append("    int count = 0;")
    lines.append("    for (int cycle = delay; cycle < CYCLES; cycle++) begin")
    lines.append("      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ flip)) begin")
    lines.append("        count++;")
    lines.append("      end")
    lines.append("    end")
    lines.append("    return count;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    int failed = 0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("        pattern[chain][cycle] = $urandom_range(1, 0);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append(f"      #{DRIVE_NS:.1f};")
    lines.append("      drive(cycle);")
    lines.append(f"      #{STROBE_NS - DRIVE_NS:.1f};")
    lines.append("      strobe(cycle);")
    lines.append(f"      #{PERIOD_NS - STROBE_NS:.1f};")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      int wrong = misses(chain, latency[chain], inverted[chain]);")
    lines.append("      if (wrong == 0) begin")
    lines.append('        $display("SHIFT SIM %s: %0d flops, arrives after %0d cycles%s", labels[chain], flops[chain],')
    lines.append('                 latency[chain], inverted[chain] ? " inverted" : "");')
    lines.append("      end else begin")
    lines.append("        int found = -1;")
    lines.append("        bit found_flip = 0;")
    lines.append("        for (int delay = 0; delay < CYCLES - 16 && found < 0; delay++) begin")
    lines.append("          for (int flip = 0; flip < 2; flip++) begin")
    lines.append("            if (found < 0 && misses(chain, delay, flip) == 0) begin")
    lines.append("              found = delay;")
    lines.append("              found_flip = flip;")
    lines.append("            end")
    lines.append("          end")
    lines.append("        end")
    lines.append('        $display("SHIFT SIM MISS %s: %0d flops, %0d of %0d bits wrong after %0d cycles%s, seen after %0d%s",')
    lines.append('                 labels[chain], flops[chain], wrong,')
    lines.append('                 CYCLES - latency[chain], latency[chain], inverted[chain] ? " inverted" : "",')
    lines.append('                 found, found_flip ? " inverted" : "");')
    lines.append("        failed++;")
    lines.append("      end")
    lines.append("    end")
    lines.append("    if (failed > 0) begin")
    lines.append('      $error("SHIFT SIM FAIL: %0d of %0d chains", failed, CHAINS);')
    lines.append("    end else begin")
    lines.append('      $display("SHIFT SIM PASS: %0d chains", CHAINS);')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
