#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAINS = 4
WINDOW = 1024                                           # shift cycles compared after the chain is flushed
MARGIN = 512                                            # extra cycles, so a longer chain is still measured
SEED = 20251

# Cells given a clock-to-output delay in the simulation copy (tests/scan/scan_cells.v)
DELAYED_CELLS = {"sg13g2_sdfrbpq_1": "delayed_sdfrbpq_1", "sg13g2_sdfrbpq_2": "delayed_sdfrbpq_2"}

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]*)\s*\)")
WIRE = re.compile(r"^\s*wire\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*;", re.M)


def net_name(token):
    return token.strip().lstrip("\\") if token.startswith("\\") else token.strip()


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def is_scan_flop(cell):
    return re.match(r"sg13g2_sdf", cell) is not None


def is_latch(cell):
    return re.match(r"sg13g2_dl[hl]", cell) is not None


# NETLIST
class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            cell, token, body = match.groups()
            if cell in ("module", "input", "output", "wire"):
                continue
            name = net_name(token)
            pins = {}
            if not cell.startswith("RM_"):
                for pin, net in PIN.findall(body):
                    if net and not re.match(r"\d+'b", net):
                        pins[pin] = net_name(net)
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def scan_flops(self):
        return sorted(name for name, cell in self.cells.items() if is_scan_flop(cell))

    def pad(self, prefix, index):
        name = f"u_pad_{prefix}_{index}"
        if name not in self.cells:
            raise SystemExit(f"FAIL netlist: pad {name} is missing")
        return name

    # Follows a net back through buffers and inverters to the cell that makes it.
    def source(self, net):
        inverted = False
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            inst, _ = self.driver[net]
            cell = self.cells[inst]
            if not (is_buffer(cell) or is_inverter(cell)):
                return inst, inverted
            inverted ^= is_inverter(cell)
            net = self.pins[inst].get("A")
        return None, inverted

    # The clock as test mode sets it up: clock gates pass the clock and the clock muxes select A1.
    def clock_source(self, net):
        inverted = False
        for _ in range(64):
            inst, flipped = self.source(net)
            inverted ^= flipped
            if inst is None:
                return "undriven", inverted
            cell = self.cells[inst]
            if cell.startswith("sg13g2_slgcp"):
                net = self.pins[inst].get("CLK")
            elif cell.startswith("sg13g2_mux2") and self.source(self.pins[inst].get("S"))[0] == "u_pad_test_mode":
                net = self.pins[inst].get("A1")
            else:
                return inst, inverted
        return "a clock loop", inverted

    # Every scan input, lockup latch input or scan output pad reached from a net through buffers and inverters.
    def scan_loads(self, net):
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                cell = self.cells[inst]
                if pin == "SCD":
                    found.append((inst, inverted))
                elif pin == "D" and is_latch(cell):
                    found.append((inst, inverted))
                elif pin == "c2p" and inst.startswith("u_pad_scan_out_"):
                    found.append((inst, inverted))
                elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                    output = self.pins[inst].get("X", self.pins[inst].get("Y"))
                    if output:
                        queue.append((output, inverted ^ is_inverter(cell)))
        return found

    def element_edge(self, inst):
        pins = self.pins[inst]
        if "GATE_N" in pins:
            source, inverted = self.clock_source(pins["GATE_N"])
            return ("latch_high" if inverted else "latch_low"), source
        source, inverted = self.clock_source(pins.get("CLK"))
        return ("falling" if inverted else "rising"), source


# CHAIN WALK
def walk_from(netlist, net, limit):
    path = []
    faults = []
    visited = set()
    inverted = False
    while len(path) <= limit:
        loads = netlist.scan_loads(net)
        ends = [load for load in loads if load[0].startswith("u_pad_scan_out_")]
        steps = [load for load in loads if not load[0].startswith("u_pad_scan_out_")]
        if len(loads) > 1:
            names = ", ".join(load[0] for load in loads)
            faults.append(f"{path[-1] if path else 'scan input'} feeds {len(loads)} scan inputs ({names})")
        if ends and not steps:
            return path, faults, ends[0][0], inverted ^ ends[0][1]
        if not steps:
            faults.append(f"chain stops after {path[-1] if path else 'the scan input pad'}")
            return path, faults, None, inverted

        # A fork keeps the branch that still reaches a scan output pad
        choice = steps[0]
        if len(loads) > 1:
            for step in steps:
                branch = walk_from(netlist, netlist.pins[step[0]].get("Q"), limit - len(path))
                if branch[2] is not None:
                    choice = step
                    break
            else:
                if ends:
                    return path, faults, ends[0][0], inverted ^ ends[0][1]
        inst, flipped = choice
        if inst in visited:
            faults.append(f"loop at {inst}")
            return path, faults, None, inverted
        visited.add(inst)
        path.append(inst)
        inverted ^= flipped
        net = netlist.pins[inst].get("Q")
    faults.append("chain longer than the netlist has scan flops")
    return path, faults, None, inverted


# Shift cycles from a bit applied after clock edge 0 to the cycle in which scan_out shows it, counted in half
# cycles (rising edges even, falling edges odd). A latch is transparent during its open phase.
def shift_cycles(edges):
    time = 0
    for edge in edges:
        if edge == "rising":
            time = time + 2 - time % 2
        elif edge == "falling":
            time = time + 1 + time % 2
        elif edge == "latch_low":
            time = time + (1 - time % 2)
        elif edge == "latch_high":
            time = time + time % 2
    return time // 2


def walk(netlist):
    flops = set(netlist.scan_flops())
    chains = []
    for chain in range(CHAINS):
        scan_in = netlist.pad("scan_in", chain)
        path, faults, end, inverted = walk_from(netlist, netlist.pins[scan_in].get("p2c"), len(flops) + 8)
        if end is not None and end != f"u_pad_scan_out_{chain}":
            faults.append(f"chain ends on {end}")
        edges = []
        sources = set()
        for inst in path:
            edge, source = netlist.element_edge(inst)
            edges.append(edge)
            sources.add(source)
        sources.discard("u_pad_clk")
        if sources:
            faults.append("clocked in test mode from " + ", ".join(sorted(sources)) + " instead of clk")
        chains.append({
            "chain": chain,
            "flops": sum(1 for inst in path if inst in flops),
            "lockups": sum(1 for inst in path if is_latch(netlist.cells[inst])),
            "falling": edges.count("falling"),
            "inverted": inverted,
            "cycles": shift_cycles(edges) if end is not None else None,
            "faults": faults,
            "path": path,
        })
    on_chain = set()
    for chain in chains:
        on_chain.update(inst for inst in chain["path"] if inst in flops)
    return {"scan_flops": len(flops), "unchained": sorted(flops - on_chain), "chains": chains}


# SIMULATION COPY
def simulation_copy(netlist, path):
    text = netlist.text

    # Instances and nets share one name space in Verilog, so a net named like an instance is renamed
    instances = set(netlist.cells)
    clashes = [token for token in WIRE.findall(text) if net_name(token) in instances]
    for token in clashes:
        name = net_name(token)
        if token.startswith("\\"):
            pattern = re.escape("\\" + name) + r"\s"
            renamed = f"\\{name}_net "
        else:
            pattern = r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])(?=\s*[;)])"
            renamed = f"{name}_net"
        text = re.sub(r"(\(\s*|wire\s+)" + pattern, lambda match: match.group(1) + renamed, text)

    missing = sorted({cell for cell in netlist.cells.values() if is_scan_flop(cell) and cell not in DELAYED_CELLS})
    if missing:
        raise SystemExit("FAIL netlist: no delayed simulation model for " + ", ".join(missing))
    cell_pattern = re.compile(r"^(\s*)(" + "|".join(DELAYED_CELLS) + r")(\s)", re.M)
    text = cell_pattern.sub(lambda match: match.group(1) + DELAYED_CELLS[match.group(2)] + match.group(3), text)
    Path(path).write_text(text)
    return [net_name(token) for token in clashes]


# Random runs of 1 to 15 equal bits. A bit in eight changes, a quarter of what a random bit stream would toggle,
# which more than halves the simulation time, and a lost or doubled bit still breaks every later transition.
def stimulus(cycles):
    generator = random.Random(SEED)
    streams = []
    for _ in range(CHAINS):
        stream = ""
        bit = generator.choice("01")
        while len(stream) < cycles:
            stream += bit * generator.randint(1, 15)
            bit = "1" if bit == "0" else "0"
        streams.append(stream[:cycles])
    return ["".join(streams[chain][cycle] for chain in reversed(range(CHAINS))) for cycle in range(cycles)]


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    result = walk(netlist)
    longest = max([chain["cycles"] or 0 for chain in result["chains"]] + [len(result["unchained"])])
    result["cycles"] = longest + WINDOW + MARGIN
    result["renamed"] = simulation_copy(netlist, out / "netlist.v")
    Path(out / "stimulus.mem").write_text("\n".join(stimulus(result["cycles"])) + "\n")
    Path(out / "chains.json").write_text(json.dumps(result, indent=1) + "\n")
    for name in result["renamed"]:
        print(f"INFO net {name} renamed in the simulation copy, because an instance has the same name")
    print(f"INFO {result['scan_flops']} scan flops, {result['cycles']} shift cycles")


# PLANTED FAULTS
# Chain 1 loses a flop from its scan path, which the walk sees. One flop of chain 2 has its scan enable tied low,
# which only the simulation sees. Chains 0 and 3 stay intact.
def plant(arguments):
    netlist = Netlist(arguments.netlist)
    chains = walk(netlist)["chains"]
    edits = []

    flops = [inst for inst in chains[1]["path"] if is_scan_flop(netlist.cells[inst])]
    skipped = flops[1000]
    follower = flops[1001]
    start, end = netlist.spans[skipped]
    scan_input = re.search(r"\.SCD\(\s*(\\\S+\s|[^()\s]*)\s*\)", netlist.text[start:end]).group(1)
    edits.append((follower, "SCD", scan_input))
    flops = [inst for inst in chains[2]["path"] if is_scan_flop(netlist.cells[inst])]
    stuck = flops[1200]
    edits.append((stuck, "SCE", "1'b0"))

    text = netlist.text
    for inst, pin, value in sorted(edits, key=lambda edit: netlist.spans[edit[0]][0], reverse=True):
        start, end = netlist.spans[inst]
        block = re.sub(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda match: f".{pin}({value})",
                       text[start:end])
        text = text[:start] + block + text[end:]
    Path(arguments.faulty).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.faulty).write_text(text)
    print(f"INFO chain 1: {follower} takes its scan input from ahead of {skipped}")
    print(f"INFO chain 2: {stuck} has its scan enable tied low")


# SHIFT CHECK
def measure(applied, seen):
    total = len(applied)
    for delay in range(total - WINDOW + 1):
        if seen[delay:] == applied[:total - delay]:
            return delay
    return None


def check(arguments):
    out = Path(arguments.out)
    result = json.loads((out / "chains.json").read_text())
    applied = (out / "stimulus.mem").read_text().split()
    trace_lines = (out / "trace.txt").read_text().split("\n") if (out / "trace.txt").exists() else []
    trace = [line.split() for line in trace_lines if line.strip()]
    failed = 0

    if len(trace) != result["cycles"]:
        print(f"FAIL simulation: {len(trace)} of {result['cycles']} shift cycles traced")
        failed += 1
        trace = []

    # The stimulus and trace strings are MSB first, so chain k is character 3 - k
    for chain in result["chains"]:
        index = chain["chain"]
        column = CHAINS - 1 - index
        stream_in = "".join(row[column] for row in applied)
        stream_out = "".join(row[1][column] for row in trace)
        if chain["inverted"]:
            stream_in = stream_in.translate(str.maketrans("01", "10"))
        reasons = list(chain["faults"])
        measured = measure(stream_in, stream_out) if trace else None
        expected = chain["cycles"]
        if measured is None:
            reasons.append("scan_out shows no delayed copy of the scan_in sequence")
        elif measured != expected:
            reasons.append("simulated length differs from the netlist")
        flushed = expected if expected is not None else (measured or 0)
        unknown = [cycle for cycle in range(flushed, len(stream_out)) if stream_out[cycle] not in "01"]
        if unknown:
            reasons.append(f"X or Z at scan_out[{index}] in {len(unknown)} cycles after the flush, "
                           f"first in cycle {unknown[0]}")
        status = "FAIL" if reasons else "PASS"
        failed += bool(reasons)
        measured_text = "none" if measured is None else str(measured)
        expected_text = "none" if expected is None else str(expected)
        line = (f"{status} chain {index}: scan_in[{index}] to scan_out[{index}], flops {chain['flops']}, "
                f"lockup latches {chain['lockups']}, falling-edge flops {chain['falling']}, "
                f"shift cycles {expected_text} in the netlist and {measured_text} simulated")
        print(line + ("" if not reasons else " (" + "; ".join(reasons) + ")"))

    unchained = result["unchained"]
    if unchained:
        failed += 1
        print(f"FAIL coverage: {len(unchained)} of {result['scan_flops']} scan flops on no chain, "
              f"first {unchained[0]}")
    else:
        print(f"PASS coverage: all {result['scan_flops']} scan flops on a chain")

    if failed:
        print(f"scan sim: failed, {failed} FAIL lines")
        return 1
    print(f"scan sim: all {CHAINS} chains passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("netlist")
    command.add_argument("out")
    command = commands.add_parser("plant")
    command.add_argument("netlist")
    command.add_argument("faulty")
    command = commands.add_parser("check")
    command.add_argument("out")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    if arguments.command == "plant":
        plant(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
