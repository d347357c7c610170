import argparse
import os
import random
import re
import sys

# The release 1.1 netlist holds the terms that the change needs (a register read, the address decodes of ID and
# CONTROL, the CONTROL write enable, the bank response that overrides a read), but under names that synthesis
# chose. Every net of the host port is simulated on random register values, with the address and the target
# biased so that the decodes are hit, and a net whose values equal a term, or its complement, is printed.

HOST = "u_core/u_host_port/"
PATTERNS = 1024
TARGET_REGS = 9
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
        cells[match.group(2).lstrip("\\")] = (match.group(1), {pin: net.strip().lstrip("\\") for pin, net in pins})
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def read_functions(path):
    text = open(path).read()
    functions = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
        for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", text[start:end], re.S):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
            if function:
                expression = function.group(1).replace("!", "~").replace("*", " & ").replace("+", " | ")
                expression = re.sub(r"(\w+)'", r"(~\1)", expression)
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Simulator:
    def __init__(self, cells, functions, seed):
        self.cells = cells
        self.functions = functions
        self.mask = (1 << PATTERNS) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.driver = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
            if "dfrbp" in cell or cell.startswith("RM_"):
                for pin, net in pins.items():
                    if pin in ("Q", "Q_N") or pin.startswith("A_DOUT"):
                        self.values[net] = self.random.getrandbits(PATTERNS)
            elif cell == "sg13g2_tielo":
                self.values[pins["L_LO"]] = 0
            elif cell == "sg13g2_tiehi":
                self.values[pins["L_HI"]] = self.mask

    def set_register(self, base, width, patterns):
        for bit in range(width):
            names = [name for name in self.cells if name.startswith(f"{HOST}{base}[{bit}]$")]
            if len(names) != 1:
                sys.exit(f"register {base}[{bit}] matches {len(names)} cells")
            value = sum(1 << index for index, pattern in enumerate(patterns) if pattern >> bit & 1)
            self.values[self.cells[names[0]][1]["Q"]] = value

    def register(self, name):
        names = [cell for cell in self.cells if cell.startswith(f"{HOST}{name}$")]
        if len(names) != 1:
            sys.exit(f"register {name} matches {len(names)} cells")
        return self.net(self.cells[names[0]][1]["Q"])

    def net(self, name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or self.cells[source[0]][0] not in self.functions:
                self.values[current] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            cell, pins = self.cells[source[0]]
            inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.values[net] for pin, net in inputs.items()}
            self.values[current] = eval(self.functions[cell][source[1]], {}, {"v": values}) & self.mask
            stack.pop()
        return self.values[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist of release 1.1")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    simulator = Simulator(cells, read_functions(arguments.liberty), arguments.seed)
    choose = simulator.random.choice
    addresses = [choose([0, 1, 2, 3, 5, 7, simulator.random.getrandbits(5), simulator.random.getrandbits(16)])
                 for _ in range(PATTERNS)]
    targets = [choose([TARGET_REGS, TARGET_REGS, simulator.random.getrandbits(4)]) for _ in range(PATTERNS)]
    simulator.set_register("access_addr", 16, addresses)
    simulator.set_register("frame_target", 4, targets)

    def where(condition):
        return sum(1 << index for index in range(PATTERNS) if condition(index))

    mask = simulator.mask
    go = simulator.register("go")
    write = simulator.register("frame_write")
    bank_ok = simulator.register("core_ok") & simulator.net("u_core/core_rst_n")
    regs = where(lambda index: targets[index] == TARGET_REGS)
    register_read = go & regs & ~write & mask
    terms = {
        "register read": register_read,
        "address is ID": where(lambda index: addresses[index] == 0),
        "address is CONTROL": where(lambda index: addresses[index] == 1),
        "CONTROL write": go & regs & write & where(lambda index: addresses[index] == 1),
        "read overridden by a bank response or the reset status":
            simulator.register("read_wait") & (simulator.net("u_core/rsp_valid[3]") | ~bank_ok & mask),
    }
    terms["register read of ID"] = register_read & terms["address is ID"]

    found = {term: [] for term in terms}
    for net in list(simulator.driver):
        if not net.startswith(HOST):
            continue
        value = simulator.net(net)
        for term, expected in terms.items():
            if value == expected:
                found[term].append(net)
            elif value == ~expected & mask:
                found[term].append("!" + net)
    missing = 0
    for term, expected in terms.items():
        hits = bin(expected).count("1")
        print(f"TERM {term} ({hits} of {PATTERNS} patterns): {' '.join(found[term]) or 'no net'}")
        missing += not found[term] or hits == 0
    print(f"find terms: {len(terms) - missing} of {len(terms)} terms found")
    sys.exit(1 if missing else 0)


main()
