"""Summarises flow/common/pin_list.tcl's list by edge: pins, layers, first and last centre
and the pitch, as in the Integration notes, section Pins.

python3 flow/common/pin_table.py LIST > TABLE; stops on a line it cannot read, on a pin
that touches no die edge, and on an empty list."""
import re
import sys
from collections import defaultdict


def main(path):
    die = None
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = re.match(r"# pins of \S+ in \S+, die ([\d.]+) x ([\d.]+) um$", line)
            if match:
                die = (float(match.group(1)), float(match.group(2)))
                continue
            if line.startswith("#") or not line:
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"pin_table: cannot read line {number}: {line}")
            name, layer = fields[0], fields[1]
            x, y, w, h = (float(v) for v in fields[2:])
            pins.append((name, layer, x, y, w, h))
    if die is None or not pins:
        sys.exit("pin_table: no die line or no pin in " + path)
    edges = defaultdict(list)
    for name, layer, x, y, w, h in pins:
        if x - w / 2 <= 0.001:
            edges["west"].append((y, name, layer, x))
        elif x + w / 2 >= die[0] - 0.001:
            edges["east"].append((y, name, layer, x))
        elif y + h / 2 >= die[1] - 0.001:
            edges["north"].append((x, name, layer, y))
        elif y - h / 2 <= 0.001:
            edges["south"].append((x, name, layer, y))
        else:
            sys.exit(f"pin_table: {name} touches no edge of the {die[0]} x {die[1]} um die")
    print(f"die {die[0]:.2f} x {die[1]:.2f} um, {len(pins)} signal pins")
    for edge in ("west", "east", "north", "south"):
        rows = sorted(edges[edge])
        if not rows:
            print(f"{edge}: none")
            continue
        places = [r[0] for r in rows]
        steps = sorted({round(b - a, 3) for a, b in zip(places, places[1:])})
        layers = sorted({r[2] for r in rows})
        fixed = sorted({round(r[3], 3) for r in rows})
        print(f"{edge}: {len(rows)} pins at {'x' if edge in ('west', 'east') else 'y'} "
              f"{', '.join(f'{v:.2f}' for v in fixed)}, layers {', '.join(layers)}, "
              f"centres {places[0]:.2f} to {places[-1]:.2f} um, steps {', '.join(f'{s:.2f}' for s in steps)} um")
        for place, name, layer, _ in rows:
            print(f"  {place:9.2f}  {layer:7s} {name}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py LIST")
    main(sys.argv[1])
