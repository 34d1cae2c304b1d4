#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ("clk_core", "clk_host")


def insertion(path):
    """{clock: {"min": ns, "max": ns}} from the clock tree paths of the block's clock pins."""
    with open(path) as stream:
        text = stream.read()
    found = {}
    starts = [match for match in re.finditer(r'pin\("([^"]+)"\) \{', text)]
    for match, following in zip(starts, starts[1:] + [None]):
        if match.group(1) not in CLOCKS:
            continue
        block = text[match.end():following.start() if following else len(text)]
        for side in ("min", "max"):
            values = re.findall(
                side + r'_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);', block)
            if len(values) == 1:
                found.setdefault(match.group(1), {})[side] = float(values[0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.libs:
        found = insertion(path)
        for clock in CLOCKS:
            sides = found.get(clock, {})
            if set(sides) != {"min", "max"}:
                print(f"{path}: {clock} has no min and max clock tree path")
                failed = True
                continue
            print(f"INSERTION {path} {clock} min {sides['min']:.3f} max {sides['max']:.3f} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
