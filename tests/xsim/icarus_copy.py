#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

# Icarus Verilog 13 takes neither unpacked nor packed array parameters, so a constant table becomes one flat
# vector and every element read becomes a part select. An X or out-of-range index still reads X.
TABLE = re.compile(r"localparam logic \[(\d+):0\] (\w+) \[(\d+)\] = '\{")

# The output pad model drives its pad pin as an inout, which Icarus connects only to a net.
CHIP_OUTPUT = re.compile(r"^(\s*output\s+)logic\b", re.MULTILINE)


def flatten_tables(text, name):
    for match in list(TABLE.finditer(text)):
        width = int(match.group(1)) + 1
        table = match.group(2)
        count = int(match.group(3))
        text = text.replace(match.group(0), f"localparam logic [{count * width - 1}:0] {table} = {{")
        reads = re.compile(rf"\b{table}\[([^\]]+)\]")
        text, uses = reads.subn(lambda read: f"{table}[({count - 1}-({read.group(1)}))*{width} +: {width}]", text)
        print(f"{name}: table {table} ({count} x {width} bits) flattened, {uses} reads")
    return text


def main():
    design = Path(sys.argv[1])
    out = Path(sys.argv[2])
    config = json.loads(design.read_text())
    root = design.parent
    listed = []

    for source in config["files"]:
        text = (root / source).read_text()
        text = flatten_tables(text, source)
        if Path(source).stem == config["top"]:
            text, ports = CHIP_OUTPUT.subn(r"\1wire", text)
            print(f"{source}: {ports} output ports declared as wire")
        target = out / source
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        listed.append(str(target))

    (out / "sources.f").write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
