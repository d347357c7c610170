#!/usr/bin/env python3
"""Signal routing layers of a routed DEF."""
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
TOP_VIAS = re.compile(r"\bTopVia\d")


def main(def_path):
    layer_of = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
    in_nets = False
    nets = 0
    segments = 0
    offending = {}
    name = None
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped == "END NETS":
                in_nets = False
                continue
            if not in_nets:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                nets += 1
            for layer in layer_of.findall(stripped):
                segments += 1
                if layer not in ALLOWED:
                    offending.setdefault(name, set()).add(layer)
            for via in TOP_VIAS.findall(stripped):
                offending.setdefault(name, set()).add(via)

    if nets == 0 or segments == 0:
        print(f"FAIL no routed signal nets read from {def_path}")
        return 1
    for net, layers in sorted(offending.items())[:20]:
        print(f"FAIL {net} routed on {', '.join(sorted(layers))}")
    print(f"signal layers: {nets} nets, {segments} routed segments, {len(offending)} nets outside Metal1 to Metal5")
    return 1 if offending else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
