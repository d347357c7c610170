#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

SMALL_BITS = 8                                          # smaller groups go into a remainder per instance
TOP_HOLDERS = 40
TOP_IDLE = 20
GATE_CELL = "sg13g2_slgcp_1"
MUX_CELL = "sg13g2_mux2_2"
PAD_CELL = "sg13g2_IOPadIn"

# Yosys lowers case tables without a write port to ROMs. They are logic, not registers.
ROM_REASON = "constant table without a write port, mapped to logic"


class Failure(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path, top):
        with open(path) as file:
            design = json.load(file)
        if top not in design["modules"]:
            raise Failure(f"{path} has no module {top}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = defaultdict(list)                  # bit -> [(wire, index)]
        self.wires = {}
        for name, wire in module["netnames"].items():
            if wire.get("hide_name"):
                continue
            self.wires[name] = wire["bits"]
            for index, bit in enumerate(wire["bits"]):
                self.names[bit].append((name, index))
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = (name, cell["type"], pin)

    def register_name(self, bit):
        # The register sits in the deepest module of the wires that carry it.
        choices = self.names.get(bit)
        if not choices:
            return None
        return min(choices, key=lambda item: (-item[0].count("."), item[0], item[1]))

    def net_names(self, bit):
        return sorted({name for name, _ in self.names.get(bit, [])}, key=lambda name: (len(name), name))

    def bit_name(self, bit):
        # A one-bit wire if there is one, else a bit of a vector.
        choices = self.names.get(bit, [])
        single = sorted(name for name, _ in choices if len(self.wires[name]) == 1)
        if single:
            return single[0], 0
        if choices:
            return min(choices)
        return None, None

    def clock_branch(self, bit):
        """Chip clock port of a clock bit, and the clock gates between them, outermost first."""
        if isinstance(bit, str):
            raise Failure(f"clock tied to constant {bit}")
        for port, info in self.ports.items():
            if bit in info["bits"]:
                return port, ()
        if bit not in self.driver:
            raise Failure(f"clock net {self.net_names(bit)[:1]} has no driver")
        cell, kind, _ = self.driver[bit]
        connections = self.cells[cell]["connections"]
        if kind == GATE_CELL:
            root, chain = self.clock_branch(connections["CLK"][0])
            return root, chain + (cell.rsplit(".", 1)[0],)
        if kind == MUX_CELL:
            # Functional mode selects input A0. Scan shift runs every branch on clk.
            return self.clock_branch(connections["A0"][0])
        if kind in ("$buf", "$pos"):
            return self.clock_branch(connections["A"][0])
        if kind == PAD_CELL:
            return self.clock_branch(connections["pad"][0])
        raise Failure(f"clock net {self.net_names(bit)[:1]} is driven by {kind} {cell}")


def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


# REGISTERS
class Group:
    def __init__(self, root, chain, instance, name):
        self.root = root
        self.chain = chain
        self.gate = chain[-1] if chain else None
        self.instance = instance
        self.name = name
        self.offsets = set()
        self.copies = 1
        self.memory = False
        self.falling = False
        self.load = None
        self.clocked = None
        self.enable = None

    @property
    def branch(self):
        if self.falling:
            return f"{self.gate or self.root} falling"
        return self.gate or self.root

    @property
    def bits(self):
        return len(self.offsets) * self.copies

    def waveform_names(self):
        path = f"{self.instance}.{self.name}" if self.instance else self.name
        if self.memory:
            return [f"{path}[{index}]" for index in range(self.copies)]
        return [path]


def split_path(path):
    instance, _, name = path.rpartition(".")
    return instance, name


def find_registers(netlist):
    groups = {}
    excluded = []
    for cell_name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind.startswith("$mem"):
            memory_id = cell["parameters"]["MEMID"].lstrip("\\")
            if parameter(cell, "WR_PORTS") == 0:
                excluded.append((cell.get("attributes", {}).get("src", memory_id), ROM_REASON))
                continue
            clock = cell["connections"]["WR_CLK"][0]
            root, chain = netlist.clock_branch(clock)
            instance, name = split_path(memory_id)
            group = Group(root, chain, instance, name)
            group.memory = True
            group.copies = parameter(cell, "SIZE")
            group.offsets = set(range(parameter(cell, "WIDTH")))
            groups[(chain, root, False, memory_id)] = group
            continue
        if "latch" in kind:
            raise Failure(f"latch {cell_name} in the RTL")
        if "dff" not in kind:
            continue
        clock = cell["connections"]["CLK"][0]
        falling = parameter(cell, "CLK_POLARITY") == 0
        root, chain = netlist.clock_branch(clock)
        for bit in cell["connections"]["Q"]:
            wire, index = netlist.register_name(bit) or (None, None)
            if wire is None:
                raise Failure(f"{cell_name} drives a bit without a name")
            key = (chain, root, falling, wire)
            if key not in groups:
                groups[key] = Group(root, chain, *split_path(wire))
                groups[key].falling = falling
            groups[key].offsets.add(index)
    return list(groups.values()), excluded


def find_gates(netlist):
    gates = []
    for cell_name, cell in netlist.cells.items():
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        root, chain = netlist.clock_branch(connections["CLK"][0])
        gates.append({
            "path": cell_name.rsplit(".", 1)[0],
            "cell": cell_name,
            "root": root,
            "parent": chain[-1] if chain else root,
        })
    return sorted(gates, key=lambda gate: gate["path"])


def find_enables(netlist, groups):
    """Load condition of every flop after opt_dff, keyed by register wire and bit."""
    flops = {}
    for cell in netlist.cells.values():
        if "dff" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            flops[bit] = cell
    conditions = {}
    for group in groups:
        # Conditions count rising edges only.
        if group.memory or group.falling:
            continue
        path = f"{group.instance}.{group.name}" if group.instance else group.name
        bits = netlist.wires.get(path)
        for offset in group.offsets:
            cell = flops.get(bits[offset]) if bits else None
            if cell is None:
                continue
            clock_name, clock_index = netlist.bit_name(cell["connections"]["CLK"][0])
            if clock_index is None or clock_index != 0 or len(netlist.wires[clock_name]) != 1:
                raise Failure(f"no one-bit net for the clock of {path}")
            if "EN" in cell["connections"]:
                enable = cell["connections"]["EN"][0]
                if isinstance(enable, str):
                    raise Failure(f"constant enable on {path}")
                enable_name, enable_index = netlist.bit_name(enable)
                active_low = parameter(cell, "EN_POLARITY") == 0
                conditions[(path, offset)] = (clock_name, ((enable_name, enable_index),), active_low)
            else:
                conditions[(path, offset)] = (clock_name, (), False)
    return conditions


# WAVEFORM
class Condition:
    """Counts the edges of a clock at which an OR of bits, seen just before the edge, is true."""

    def __init__(self, clock, members, active_low):
        self.clock = clock
        self.members = members
        self.active_low = active_low
        self.values = [False] * len(members)
        self.state = False
        self.since = 0
        self.count = 0


def read_waveform(path, prefix, signals, clocks, conditions, window):
    codes = {}
    start, stop = window
    with open(path, errors="replace") as file:
        scope = []
        for line in file:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "$scope":
                scope.append(tokens[2])
            elif tokens[0] == "$upscope":
                scope.pop()
            elif tokens[0] == "$var":
                full = ".".join(scope + [tokens[4]])
                if full.startswith(prefix):
                    codes.setdefault(full[len(prefix):], tokens[3])
            elif tokens[0] == "$enddefinitions":
                break
        else:
            raise Failure(f"{path} has no $enddefinitions")

        missing = [name for name in signals if name not in codes]
        unknown = [name for name in clocks if name not in codes]
        for condition in conditions:
            unknown += [name for name, _ in condition.members if name not in codes]
        signal_codes = {codes[name] for name in signals if name in codes}
        clock_codes = {codes[name] for name in clocks if name in codes}
        member_codes = defaultdict(list)
        for condition in conditions:
            for position, (name, bit) in enumerate(condition.members):
                if name in codes:
                    member_codes[codes[name]].append((condition, position, bit))
        watched = signal_codes | set(clock_codes) | set(member_codes)

        last = {}
        changes = defaultdict(int)
        edges = defaultdict(int)
        block = []
        time = 0
        end = 0
        inside = start <= 0 < stop

        def settle():
            # Clock edges first, so that a condition counts its value from before the edge.
            for code, value in block:
                if code in clock_codes and value == "1" and inside:
                    edges[code] += 1
            touched = set()
            for code, value in block:
                for condition, position, bit in member_codes.get(code, ()):
                    level = value[-1 - bit] if bit < len(value) else "0"
                    condition.values[position] = level == "1"
                    touched.add(condition)
            for condition in touched:
                state = any(condition.values) != condition.active_low
                if state == condition.state:
                    continue
                clock = codes[condition.clock]
                if condition.state:
                    condition.count += edges[clock] - condition.since
                else:
                    condition.since = edges[clock]
                condition.state = state
            block.clear()

        for line in file:
            head = line[0]
            if head == "#":
                settle()
                time = int(line[1:])
                inside = start <= time < stop
                if inside:
                    end = time
                continue
            if head == "b" or head == "r":
                value, code = line[1:].split()
            elif head in "01xzXZ":
                value, code = head, line[1:].rstrip("\n")
            elif head == "$" or not line.strip():
                continue
            else:
                raise Failure(f"{path}: unparsed line {line.strip()[:60]}")
            if code not in watched:
                continue
            if last.get(code) == value:
                continue
            if code in last and code in signal_codes and inside:
                changes[code] += 1
            last[code] = value
            block.append((code, value))
        settle()

    for condition in conditions:
        if condition.state:
            condition.count += edges[codes[condition.clock]] - condition.since
    return {
        "missing": sorted(set(missing)),
        "unknown": sorted(set(unknown)),
        "changes": {name: changes[codes[name]] for name in signals if name in codes},
        "edges": {name: edges[codes[name]] for name in clocks if name in codes},
        "end": end,
    }


def timescale_ps(path):
    with open(path, errors="replace") as file:
        text = ""
        for line in file:
            text += line
            if "$end" in line and "$timescale" in text:
                break
            if len(text) > 4096:
                break
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s", text)
    if not match:
        raise Failure(f"{path} has no timescale")
    factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * factor


# REPORT
def print_groups(groups, figure):
    print(f"  {'register':58} {'width':>5} {'copies':>6} {'load':>7} {'enable':>7} {'clocked':>7} {'figure':>7}  branch")
    for group in groups:
        enable = "" if group.enable is None else f"{group.enable:.4f}"
        path = f"{group.instance}.{group.name}"
        print(f"  {path:58} {len(group.offsets):5d} {group.copies:6d} {group.load:7.4f} {enable:>7} "
              f"{group.clocked:7.4f} {figure(group):7.1f}  {group.branch}")


def gate_family(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="Yosys JSON after proc, flatten and memory_collect")
    parser.add_argument("--enables", help="Yosys JSON after opt_dff and autoname, as simulated for the enables")
    parser.add_argument("--waveform", required=True, help="VCD of the RTL run")
    parser.add_argument("--enable-waveform", help="VCD of the run of the --enables netlist")
    parser.add_argument("--scope", default="trace_top.bench.dut", help="scope of the chip in both waveforms")
    parser.add_argument("--top", default="durazno_chip")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"), help="count only this window")
    parser.add_argument("--brief", action="store_true", help="leave out the list of holding registers")
    arguments = parser.parse_args()
    prefix = arguments.scope + "."

    # REGISTER LIST
    netlist = Netlist(arguments.registers, arguments.top)
    groups, excluded = find_registers(netlist)
    gates = find_gates(netlist)
    if not groups:
        raise Failure("no register in the Yosys list")
    roots = sorted({group.root for group in groups})
    if arguments.clock not in roots:
        raise Failure(f"no register on {arguments.clock}")

    # RTL WAVEFORM
    signals = [name for group in groups for name in group.waveform_names()]
    clocks = set(roots)
    gate_conditions = []
    # A gate behind another gate samples its enable on the edges of the clock that it gates.
    for gate in gates:
        clocks.add(f"{gate['cell']}.GCLK")
        clocks.add(f"{gate['cell']}.CLK")
        members = ((f"{gate['cell']}.GATE", 0), (f"{gate['cell']}.SCE", 0))
        gate_conditions.append(Condition(f"{gate['cell']}.CLK", members, False))
    scale = timescale_ps(arguments.waveform)
    window = (0, float("inf"))
    if arguments.window:
        window = tuple(value * 1000 / scale for value in arguments.window)
        if window[0] >= window[1]:
            raise Failure(f"empty window {arguments.window}")
    rtl = read_waveform(arguments.waveform, prefix, signals, clocks, gate_conditions, window)
    if rtl["missing"] or rtl["unknown"]:
        raise Failure("not in the waveform: " + " ".join(rtl["missing"] + rtl["unknown"]))
    for root in roots:
        if rtl["edges"][root] == 0:
            raise Failure(f"no rising edge of {root} in the waveform")
    cycles = rtl["edges"][arguments.clock]

    cells = {gate["path"]: gate["cell"] for gate in gates}
    for group in groups:
        counts = [rtl["changes"][name] for name in group.waveform_names()]
        group.load = sum(counts) / len(counts) / rtl["edges"][group.root]
        group.clocked = 1.0
        if group.gate:
            group.clocked = rtl["edges"][f"{cells[group.gate]}.GCLK"] / rtl["edges"][group.root]

    # ENABLES
    enable_run = None
    if arguments.enables and arguments.enable_waveform:
        enable_netlist = Netlist(arguments.enables, arguments.top)
        conditions = find_enables(enable_netlist, groups)
        unique = {}
        for key, (clock, members, active_low) in conditions.items():
            unique.setdefault((clock, members, active_low), Condition(clock, members, active_low))
        enable_clocks = {clock for clock, _, _ in unique} | set(roots)
        # The netlist run also gives every register's load count, which must equal the RTL run's.
        if timescale_ps(arguments.enable_waveform) != scale:
            raise Failure("the two waveforms have different timescales")
        enable_run = read_waveform(arguments.enable_waveform, prefix, signals, enable_clocks, list(unique.values()),
                                   window)
        # Registers that nothing reads are gone from the netlist, so only the others are compared.
        if enable_run["unknown"]:
            raise Failure("not in the enable waveform: " + " ".join(enable_run["unknown"][:20]))
        if enable_run["edges"][arguments.clock] != cycles:
            raise Failure(f"the netlist run has {enable_run['edges'][arguments.clock]} clk edges, the RTL run {cycles}")
        compared = [name for name in signals if name in enable_run["changes"]]
        enable_run["compared"] = len(compared)
        enable_run["differ"] = [name for name in compared if enable_run["changes"][name] != rtl["changes"][name]]
        for group in groups:
            if group.memory or group.falling:
                continue
            path = f"{group.instance}.{group.name}" if group.instance else group.name
            fractions = []
            for offset in group.offsets:
                if (path, offset) not in conditions:
                    continue
                condition = unique[conditions[(path, offset)]]
                if condition.members:
                    count = condition.count
                else:
                    count = enable_run["edges"][condition.clock]
                fractions.append(count / enable_run["edges"][group.root])
            if fractions:
                group.enable = sum(fractions) / len(fractions)

    # TABLE
    rows = []
    remainders = defaultdict(lambda: [0, 0.0, 0, 0.0])    # bits, bit-weighted load, groups, clocked
    for group in groups:
        if group.bits >= SMALL_BITS:
            rows.append(group)
            continue
        # Generate scopes (g_*) fold into the module instance (u_*) that holds them.
        parts = group.instance.split(".")
        while parts and not parts[-1].startswith("u_"):
            parts.pop()
        remainder = remainders[(group.branch, group.root, ".".join(parts))]
        remainder[0] += group.bits
        remainder[1] += group.bits * group.load
        remainder[2] += 1
        remainder[3] = group.clocked

    table = arguments.tsv + ".part"
    with open(table, "w") as file:
        file.write("branch\tinstance\tregister\twidth\tcopies\tload_fraction\tenable_fraction\tclock_fraction\n")
        for group in sorted(rows, key=lambda group: (group.branch, group.instance, group.name)):
            enable = "" if group.enable is None else f"{group.enable:.4f}"
            file.write(f"{group.branch}\t{group.instance}\t{group.name}\t{len(group.offsets)}\t{group.copies}\t"
                       f"{group.load:.4f}\t{enable}\t{group.clocked:.4f}\n")
        for (branch, _, instance), (bits, weighted, count, clocked) in sorted(remainders.items()):
            file.write(f"{branch}\t{instance}\t({count} groups under {SMALL_BITS} bits)\t{bits}\t1\t"
                       f"{weighted / bits:.4f}\t\t{clocked:.4f}\n")

    # SUMMARY
    first_ns = window[0] * scale / 1000 if arguments.window else 0.0
    length_ns = rtl["end"] * scale / 1000 - first_ns
    if arguments.window:
        length_ns = (window[1] - window[0]) * scale / 1000
    print(f"run: {cycles} {arguments.clock} cycles, {length_ns:.1f} ns from {first_ns:.1f} ns")
    for root in roots:
        if root != arguments.clock:
            print(f"run: {rtl['edges'][root]} {root} cycles")
    print(f"registers: {len(groups)} groups, {sum(group.bits for group in groups)} flop bits, "
          f"{len(rows)} groups of {SMALL_BITS} bits or more; {len(excluded)} excluded")
    for name, reason in excluded:
        print(f"  excluded the ROM at {name}: {reason}")

    print()
    print("clock gates: open is the fraction of the edges of its input clock at which GATE or SCE was true just")
    print("before the edge, passed the fraction of clk edges that reach its output; bits are the flop bits behind it,")
    print("and own the bits with no further gate")
    print(f"  {'gate':58} {'input':>12} {'open':>7} {'passed':>7} {'bits':>6} {'own':>6}")
    own_bits = defaultdict(int)
    all_bits = defaultdict(int)
    for group in groups:
        own_bits[group.gate] += group.bits
        for gate in group.chain:
            all_bits[gate] += group.bits
    for gate, condition in zip(gates, gate_conditions):
        edges = rtl["edges"][f"{gate['cell']}.GCLK"]
        if edges != condition.count:
            raise Failure(f"{gate['path']}: {edges} gated edges, but the gate was open at {condition.count}")
        input_edges = rtl["edges"][f"{gate['cell']}.CLK"]
        open_fraction = condition.count / input_edges if input_edges else 0.0
        parent = gate["parent"].rsplit(".", 1)[-1]
        print(f"  {gate['path']:58} {parent:>12.12} {open_fraction:7.4f} {edges / rtl['edges'][gate['root']]:7.4f} "
              f"{all_bits[gate['path']]:6d} {own_bits[gate['path']]:6d}")

    print()
    print("branches: flop bits by the first gate after the clock port, the bits of them behind a further gate, and")
    print("their bit-weighted load fraction")
    families = defaultdict(lambda: [0, 0, 0.0, set()])
    for group in groups:
        key = (group.root, gate_family(group.chain[0]) if group.chain else "(free)")
        families[key][0] += group.bits
        if len(group.chain) > 1:
            families[key][1] += group.bits
        families[key][2] += group.bits * group.load
        if group.chain:
            families[key][3].add(group.chain[0])
    print(f"  {'clock':8} {'branch':58} {'gates':>5} {'bits':>6} {'nested':>6} {'load':>7}")
    for root in roots:
        total = [0, 0.0]
        for (family_root, family), (bits, nested, weighted, members) in sorted(families.items()):
            if family_root != root:
                continue
            print(f"  {root:8} {family:58} {len(members):5d} {bits:6d} {nested:6d} {weighted / bits:7.4f}")
            total[0] += bits
            total[1] += weighted
        print(f"  {root:8} {'(all)':58} {'':5} {total[0]:6d} {'':6} {total[1] / total[0]:7.4f}")

    print()
    if enable_run is None:
        print("enables: not measured")
    else:
        known = sum(1 for group in rows if group.enable is not None)
        print(f"enables: {known} of {len(rows)} listed groups; the others are memories or have no flop left "
              f"after opt_clean")
        print(f"netlist run: {enable_run['edges'][arguments.clock]} clk cycles, {len(enable_run['differ'])} of "
              f"{enable_run['compared']} register signals load a different number of times than in the RTL run")
        for name in enable_run["differ"][:10]:
            print(f"  differs: {name}")
        if enable_run["differ"]:
            raise Failure("the netlist run does not load the registers as the RTL run does")
    os.replace(table, arguments.tsv)
    if arguments.brief:
        print(f"table: {arguments.tsv}")
        return
    print()
    print(f"top {TOP_HOLDERS} groups by holding flop bits, bits x copies x (1 - load)")
    print_groups(sorted(groups, key=lambda group: -group.bits * (1 - group.load))[:TOP_HOLDERS],
                 lambda group: group.bits * (1 - group.load))

    # The clock edges that a flop takes without loading are the ones that gating can still save.
    print()
    print(f"top {TOP_IDLE} groups on {arguments.clock} by flop bits clocked without loading, "
          f"bits x copies x (clocked - load)")
    core = [group for group in groups if group.root == arguments.clock]
    print_groups(sorted(core, key=lambda group: -group.bits * (group.clocked - group.load))[:TOP_IDLE],
                 lambda group: group.bits * (group.clocked - group.load))

    print(f"table: {arguments.tsv}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
