import re
import sys


def read_names(path):
    with open(path) as names:
        return [line.strip() for line in names if line.strip()]


# The DEF, like the database, keeps bus brackets escaped.
def def_name(name):
    if "\\[" in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def routed_lengths(def_path, wanted, dbu):
    lengths = {}
    current = None
    with open(def_path) as layout:
        in_nets = False
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in wanted else None
                if current:
                    lengths[current] = {}
            if current is None:
                continue
            segment = re.search(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", line)
            if not segment:
                continue
            layer = segment.group(1)
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment.group(2))
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[current][layer] = lengths[current].get(layer, 0) + abs(nx - x) + abs(ny - y)
                x, y = nx, ny
    return {name: {layer: value / dbu for layer, value in layers.items()} for name, layers in lengths.items()}


def main():
    def_path, list_path = sys.argv[1:3]
    names = read_names(list_path)
    wanted = {def_name(name): name for name in names}
    with open(def_path) as layout:
        head = layout.read(4000)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    lengths = routed_lengths(def_path, set(wanted), dbu)
    missing = 0
    for key, name in wanted.items():
        if key not in lengths or not lengths[key]:
            print(f"FAIL {name} has no routed wire in the DEF")
            missing += 1
            continue
        layers = lengths[key]
        detail = " ".join(f"{layer}={value:.1f}" for layer, value in sorted(layers.items()))
        print(f"LENGTH {name} {sum(layers.values()):.1f} um {detail}")
    print(f"net lengths: {len(wanted) - missing} of {len(wanted)} nets routed")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
