#!/usr/bin/env python3
import os
import re
import sys
import textwrap

BANKS = ["EB0", "EB1", "EB2", "EB3", "CM", "CS1", "CS2", "CS3", "AT"]
CORNERS = ["slow", "fast"]
GROUPS = [
    ("address", "Address"),
    ("data", "Data"),
    ("control", "Control"),
    ("read_data", "Read data"),
    ("request_route", "Request route"),
    ("return_route", "Return route"),
]


def fail(message):
    print(f"bank slack table: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(path, slack, nets, databases):
    corner = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "BANK_SLACK_DB":
            databases.add(fields[1])
        elif fields[0] == "BANK_SLACK" and len(fields) == 11:
            bank, corner, group, check = fields[1:5]
            slack[(bank, corner, group, check)] = {
                "slack": fields[5],
                "timed": int(fields[6]),
                "failing": int(fields[7]),
                "span": float(fields[8]),
                "start": fields[9],
                "end": fields[10],
            }
        elif fields[0] == "BANK_NET" and len(fields) == 5:
            nets[(fields[1], fields[2])] = (float(fields[3]), fields[4])
        elif fields[0] == "BANK_SLACK_DONE":
            return fields[1]
    fail(f"{path} has no BANK_SLACK_DONE line, so the session stopped early")


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


REQUESTERS = ["sample port", "loop engine", "attitude engine", "host port"]
UNITS = {"u_sample_port": "sample port", "u_loop": "loop engine", "u_attitude": "attitude engine",
         "u_host_port": "host port", "u_crossbar": "crossbar"}


# Requester or unit of a register, from its hierarchical name
def owner(name):
    name = name.replace("\\", "")
    match = re.search(r"g_engine\[(\d+)\]", name)
    if match:
        return f"engine {match.group(1)}"
    match = re.search(r"u_crossbar/g_return\[(\d+)\]", name)
    if match:
        requester = int(match.group(1))
        return REQUESTERS[requester] if requester < len(REQUESTERS) else f"engine {requester - len(REQUESTERS)}"
    parts = name.split("/")
    return UNITS.get(parts[1] if parts[0] == "u_core" and len(parts) > 2 else parts[0], parts[0])


def main():
    if len(sys.argv) != 3:
        fail("usage: bank_slack_table.py SLOW_LOG FAST_LOG")
    slack = {}
    nets = {}
    databases = set()
    corners = [read_log(path, slack, nets, databases) for path in sys.argv[1:]]
    if corners != CORNERS:
        fail(f"logs are for corners {corners}, expected {CORNERS}")
    if len(databases) != 1:
        fail(f"logs name databases {sorted(databases)}, expected one")

    for bank in BANKS:
        for corner in CORNERS:
            if (bank, corner) not in nets:
                fail(f"no BANK_NET line for {bank} at the {corner} corner")
            for group, _ in GROUPS:
                for check in ("setup", "hold"):
                    entry = slack.get((bank, corner, group, check))
                    if entry is None or entry["slack"] == "none":
                        fail(f"no timed path for {bank} {group} {check} at the {corner} corner")

    def cell(bank, group, check):
        return " / ".join(f"{float(slack[(bank, corner, group, check)]['slack']):.3f}" for corner in CORNERS)

    header = ["Bank"] + [title for _, title in GROUPS]
    for check in ("setup", "hold"):
        rows = [[bank] + [cell(bank, group, check) for group, _ in GROUPS] for bank in BANKS]
        print(f"{check.capitalize()} slack in ns, slow / fast corner:")
        print()
        print(table(header, rows))
        print()

    rows = []
    for bank in BANKS:
        length, pin = nets[(bank, "slow")]
        request = slack[(bank, "slow", "request_route", "setup")]
        returned = slack[(bank, "slow", "return_route", "setup")]
        rows.append([bank, f"{length:.0f}", pin.split("[")[0], owner(request["start"]), f"{request['span']:.0f}",
                     owner(returned["end"]), f"{returned['span']:.0f}"])
    print(textwrap.fill("Longest routed net on a bank pin, and the two ends of the worst request and return paths at "
                        "the slow corner with their distance (um, centre to centre, Manhattan):", 112))
    print()
    print(table(["Bank", "Longest net", "On pin", "Request from", "Distance", "Return to", "Distance"], rows))
    print()

    timed = sum(entry["timed"] for key, entry in slack.items())
    failing = sum(entry["failing"] for key, entry in slack.items())
    below = "none is" if failing == 0 else f"{failing:,} are"
    print(f"Of the {timed:,} endpoint checks on ``{os.path.basename(databases.pop())}``, {below} below zero.")


main()
