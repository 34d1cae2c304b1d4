#!/usr/bin/env python3
import argparse
import re
import sys


def port_timing(path, level):
    """{group: (setup, hold)} from the PORT_TIMING lines of one session; a missing figure is None."""
    figures = {}
    try:
        stream = open(path)
    except OSError as error:
        print(f"{path}: {error.strerror}")
        return figures
    with stream:
        for line in stream:
            words = line.split()
            if len(words) == 9 and words[0] == "PORT_TIMING" and words[1] == level:
                setup, hold = (None if word == "none" else float(word) for word in (words[6], words[8]))
                figures[words[4]] = (setup, hold)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with view_CORNER.txt and flat_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--groups", required=True, help="the PORT_TIMING list of both sessions")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    words = re.findall(r"\{[^}]*\}|\S+", args.groups)
    if not words or len(words) % 3:
        sys.exit(f"--groups is not a list of label, direction and ports: {args.groups}")
    labels = words[0::3]
    rows = []
    faults = []
    for corner in args.corners:
        view = port_timing(f"{args.dir}/view_{corner}.txt", "tsf_top_view")
        flat = port_timing(f"{args.dir}/flat_{corner}.txt", "tsf_top")
        for group in labels:
            cells = [corner, group]
            for index, check in enumerate(("setup", "hold")):
                pair = [figures.get(group, (None, None))[index] for figures in (view, flat)]
                if None in pair:
                    faults.append(f"{corner} {group} {check}: no figure from the "
                                  + " and the ".join(side for side, value in zip(("view", "flat run"), pair)
                                                     if value is None))
                    cells += ["-" if value is None else f"{value:.3f}" for value in pair] + ["-"]
                    continue
                difference = pair[0] - pair[1]
                if abs(difference) > args.tolerance + 1e-9:
                    faults.append(f"{corner} {group} {check}: view {pair[0]:.3f} ns, flat {pair[1]:.3f} ns")
                cells += [f"{pair[0]:.3f}", f"{pair[1]:.3f}", f"{difference:+.3f}"]
            rows.append(cells)

    header = ["Corner", "Ports", "Setup view", "Setup flat", "Difference", "Hold view", "Hold flat", "Difference"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"TOP VIEWS {verdict}: slack in ns, view minus flat, tolerance {args.tolerance:.3f} ns")
    lines += faults
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    if faults:
        sys.exit(text.rstrip())


if __name__ == "__main__":
    main()
