#!/usr/bin/env python3
import re
import subprocess
import sys
import textwrap
from pathlib import Path

BANKS = ["EB0", "EB1", "EB2", "EB3", "CM", "CS1", "CS2", "CS3", "AT"]
REQUESTERS = ["sample port", "loop engine", "attitude engine", "host port"]
CYCLES_PER_SAMPLE = 12.5  # 102.4 MHz core clock over 8.192 MSa/s

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"latency table: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        fail(f"{path} does not end in BENCH PASS")
    return lines


def figure(lines, name, path):
    for line in lines:
        match = re.fullmatch(rf"FIGURE {name} (\S+)", line)
        if match:
            return match.group(1)
    fail(f"{path} has no FIGURE {name}")


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def commit():
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        fail("cannot read the commit")
    sources = ["rtl", "tb", "tests/cases", "design.json"]
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"] + sources,
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with uncommitted changes to the RTL or testbench" if changed else "")


def main():
    if len(sys.argv) != 3:
        fail("usage: latency_table.py LATENCY_LOG WORKLOAD_LOG")
    latency_path, workload_path = sys.argv[1:]

    # READ LATENCY
    latency_lines = read_log(latency_path)
    words = {}
    for line in latency_lines:
        match = re.search(r"READ_LATENCY requester (\d+): ([0-9a-fA-F]{9})$", line)
        if match:
            words[int(match.group(1))] = int(match.group(2), 16)
    engines = len(words) - len(REQUESTERS)
    if engines < 1 or sorted(words) != list(range(len(words))):
        fail(f"{latency_path} gives READ_LATENCY for requesters {sorted(words)}")
    names = REQUESTERS + [f"engine {e}" for e in range(engines)]
    rows = []
    worst = 0
    for requester, name in enumerate(names):
        cells = []
        for bank in range(len(BANKS)):
            cycles = (words[requester] >> (4 * bank)) & 0xF
            cells.append(str(cycles) if cycles else "no read")
            worst = max(worst, cycles)
        rows.append([name] + cells)
    if str(worst) != figure(latency_lines, "read_latency_max", latency_path):
        fail(f"largest latency {worst} differs from FIGURE read_latency_max")

    # AIDING DELAY
    workload_lines = read_log(workload_path)
    aiding = int(figure(workload_lines, "aiding_epochs", workload_path))
    meta = {}
    for line in (ROOT / "tests/cases/workload/meta.memh").read_text().splitlines():
        match = re.fullmatch(r"([0-9a-fA-F]+)\s*//\s*(\w+)", line.strip())
        if match:
            meta[match.group(2)] = int(match.group(1), 16)
    if "EPOCH_LEN" not in meta:
        fail("the workload case gives no EPOCH_LEN")
    epoch_len = meta["EPOCH_LEN"]
    cycles = aiding * epoch_len * CYCLES_PER_SAMPLE

    count = ["no", "one", "two", "three"][engines] if engines < 4 else str(engines)
    plural = "s" if engines > 1 else ""
    lead = (f"Testbench tests ``latency`` and ``workload`` at commit {commit()}, with {count} correlator "
            f"engine{plural}. Read latency in cycles, the largest over the reads granted in their first cycle:")
    print(textwrap.fill(lead, 112))
    print()
    print(table(["Requester"] + BANKS, rows))
    print()
    print(table(["Figure", "Measured", "Bound"], [
        ["read latency, largest", f"{worst} cycles", "at most 5 cycles"],
        ["aiding delay", f"{aiding} epochs ({cycles:,.0f} cycles at {epoch_len:,} samples)", "at most 2 epochs"],
    ]))


main()
