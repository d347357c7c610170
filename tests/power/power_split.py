#!/usr/bin/env python3
"""Split a power table by class and by unit.

Usage: power_split.py INSTANCES.tsv TREE.tsv

INSTANCES.tsv is the per-instance power table of a power run (the sign-off command's power/instances.tsv): an
instance name, its cell and a total in W (or mW). TREE.tsv is the table that
flow/clock_tree_report.tcl writes with TREE_TABLE for the same database: every clk tree cell and sink with its
kind, depth, branch and part. Every instance must fall in exactly one class; an instance of the tree table that
the power table lacks, or a line that does not parse, ends the run with FAIL.
"""
import re
import sys
from collections import defaultdict

UNITS = [
    (r"^u_core[./]g_engine\[\d+\]", "correlator engine"),
    (r"^u_core[./]u_loop", "loop engine"),
    (r"^u_core[./]u_attitude", "attitude engine"),
    (r"^u_core[./]u_crossbar", "crossbar"),
    (r"^u_core[./]u_host_port", "host port"),
    (r"^u_core[./]u_sample_port", "sample port"),
    (r"^u_core[./](g_\w+_bank\[\d+\]|u_bank_\w+)", "banks (wrappers)"),
    (r"^u_core[./]", "core top"),
]


class Failure(Exception):
    pass


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "flow-added or top"


def read_table(path, needed):
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip()]
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in needed if column not in header]
    if missing:
        raise Failure(f"{path}: no column {', '.join(missing)} in {header}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
        rows.append(dict(zip(header, fields)))
    return header, rows


def pick(header, choices, path):
    for choice in choices:
        if choice in header:
            return choice
    raise Failure(f"{path}: none of the columns {choices} in {header}")


def main():
    if len(sys.argv) != 3:
        raise Failure(__doc__.strip().splitlines()[2])
    power_path, tree_path = sys.argv[1:]
    header, power_rows = read_table(power_path, [])
    name_column = pick(header, ["instance", "name", "inst"], power_path)
    master_column = pick(header, ["master", "cell", "ref_name", "lib_cell"], power_path)
    total_column = pick(header, ["total_w", "total_mw"], power_path)
    scale = 1e3 if total_column.endswith("_w") else 1.0
    _, tree_rows = read_table(tree_path, ["instance", "kind", "master", "depth", "branch"])
    tree = {row["instance"]: row for row in tree_rows}

    power = {}
    masters = {}
    for row in power_rows:
        name = row[name_column].replace("\\", "")
        try:
            power[name] = float(row[total_column]) * scale
        except ValueError:
            raise Failure(f"{power_path}: unreadable total '{row[total_column]}' for {name}")
        masters[name] = row[master_column]
    lost = [name for name in tree if name not in power]
    if lost:
        raise Failure(f"{len(lost)} tree instances have no power, such as {lost[0]}")

    classes = defaultdict(float)
    counts = defaultdict(int)
    buffers = defaultdict(float)
    buffer_counts = defaultdict(int)
    branches = defaultdict(float)
    branch_counts = defaultdict(int)
    registers = defaultdict(float)
    register_counts = defaultdict(int)
    logic = defaultdict(float)
    for name, watts in power.items():
        master = masters[name]
        entry = tree.get(name)
        if entry and entry["kind"] == "buffer":
            size = entry["master"].replace("sg13g2_", "")
            key = (int(entry["depth"]), size)
            buffers[key] += watts
            buffer_counts[key] += 1
            branches[entry["branch"]] += watts
            branch_counts[entry["branch"]] += 1
            label = "clock buffers" if not name.startswith("clkload") else "clock dummy loads"
        elif entry and entry["kind"] == "gate":
            label = "clock gates"
        elif entry and entry["kind"] == "register":
            label = "registers on clk"
            key = (unit_of(name), entry["branch"] if entry["branch"] == "free" else "gated")
            registers[key] += watts
            register_counts[key] += 1
        elif entry and entry["kind"] == "bank":
            label = "banks"
        elif re.match(r"^RM_IHPSG13", master):
            label = "banks"
        elif re.match(r"^sg13g2_(IOPad|Corner|Filler|IOFill|Bond)", master, re.I):
            label = "pads"
        elif re.match(r"^sg13g2_s?dfr|^sg13g2_dll|^sg13g2_dfr", master):
            label = "registers on smp_clk, spi_sck or none"
            key = (unit_of(name), "other clocks")
            registers[key] += watts
            register_counts[key] += 1
        else:
            label = "logic"
            logic[unit_of(name)] += watts
        classes[label] += watts
        counts[label] += 1

    total = sum(classes.values())
    print(f"SPLIT total {total:.3f} mW over {len(power)} instances")
    for label in sorted(classes, key=lambda item: -classes[item]):
        print(f"SPLIT class {label:40} {counts[label]:6d} {classes[label]:8.3f} mW {100 * classes[label] / total:5.1f}%")
    for depth, size in sorted(buffers):
        key = (depth, size)
        print(f"SPLIT buffer stage {depth:2d} {size:8} {buffer_counts[key]:5d} {buffers[key]:8.3f} mW")
    sizes = defaultdict(float)
    size_counts = defaultdict(int)
    for (depth, size), watts in buffers.items():
        sizes[size] += watts
        size_counts[size] += buffer_counts[(depth, size)]
    for size in sorted(sizes):
        print(f"SPLIT buffer size {size:8} {size_counts[size]:5d} {sizes[size]:8.3f} mW")
    for branch in sorted(branches, key=lambda item: -branches[item]):
        print(f"SPLIT buffer branch {branch:60} {branch_counts[branch]:5d} {branches[branch]:8.3f} mW")
    for unit, branch in sorted(registers):
        key = (unit, branch)
        print(f"SPLIT registers {unit:22} {branch:13} {register_counts[key]:5d} {registers[key]:8.3f} mW")
    for unit in sorted(logic, key=lambda item: -logic[item]):
        print(f"SPLIT logic {unit:22} {logic[unit]:8.3f} mW")
    print("SPLIT done")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"SPLIT FAIL {error}")
        sys.exit(1)
