#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

SHAPES = r"""
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "DIE [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "NONET $name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(LAYER)} continue
            puts "SHAPE $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $::env(LAYER)} continue
                puts "SHAPE $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
            }
        }
    }
}
puts "SHAPES DONE"
"""


def fail(message):
    print(f"TAPS FAIL {message}")
    sys.exit(1)


def power_sources(path):
    """power.sources of a sign-off configuration and the files that it includes."""
    found = {}
    pending = [Path(path)]
    while pending:
        current = pending.pop()
        if not current.is_file():
            fail(f"{current} does not exist")
        with open(current, "rb") as stream:
            config = tomllib.load(stream)
        found.update(config.get("power", {}).get("sources", {}))
        include = config.get("include", [])
        pending += [Path(item) for item in ([include] if isinstance(include, str) else include)]
    return found


def database_shapes(arguments):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "shapes.tcl"
        script.write_text(SHAPES)
        environment = dict(os.environ, DB=arguments.db, NETS=" ".join(arguments.nets), LAYER=arguments.layer)
        try:
            command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)]
            result = subprocess.run(command, env=environment,
                                    capture_output=True, text=True, timeout=600)
        except FileNotFoundError:
            fail("openroad is not installed")
        except subprocess.TimeoutExpired:
            fail("openroad ran past 600 s")
    lines = result.stdout.splitlines()
    if result.returncode or "SHAPES DONE" not in lines:
        fail(f"openroad could not read {arguments.db}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    die = None
    shapes = {net: [] for net in arguments.nets}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["DIE"]:
            die = tuple(float(value) for value in fields[1:])
        elif fields[:1] == ["NONET"]:
            fail(f"{arguments.db} has no net {fields[1]}")
        elif fields[:1] == ["SHAPE"]:
            shapes[fields[1]].append(tuple(float(value) for value in fields[2:]))
    return die, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--db", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--shares", nargs="+", type=float, default=[0.25, 0.50, 0.75])
    parser.add_argument("--tolerance-um", type=float, default=2.0, help="of a tap from its share of the width")
    parser.add_argument("--edge-reach-um", type=float, default=60.0, help="of a tap's strap from its edge")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.db):
        fail(f"{arguments.db} does not exist")

    sources = power_sources(arguments.config)
    die, shapes = database_shapes(arguments)
    x0, y0, x1, y1 = die
    width = x1 - x0
    print(f"die {width:.2f} x {y1 - y0:.2f} um, taps expected at x = "
          + ", ".join(f"{x0 + share * width:.2f}" for share in arguments.shares))
    misses = 0

    def miss(message):
        nonlocal misses
        misses += 1
        print(f"MISS {message}")

    for net in arguments.nets:
        # STRAPS AT THE EDGES
        straps = shapes[net]
        if not straps:
            fail(f"{net} has no {arguments.layer} shape")
        edges = {"south": min(straps, key=lambda box: box[1] - y0), "north": min(straps, key=lambda box: y1 - box[3])}
        for side, box in edges.items():
            reach = box[1] - y0 if side == "south" else y1 - box[3]
            covered = all(box[0] <= x0 + share * width <= box[2] for share in arguments.shares)
            print(f"{net} {side} strap y {box[1]:.2f} to {box[3]:.2f} um, {reach:.2f} um from the edge, "
                  f"x {box[0]:.2f} to {box[2]:.2f} um")
            if reach > arguments.edge_reach_um:
                miss(f"{net}'s {side} {arguments.layer} strap is {reach:.2f} um from the edge")
            if not covered:
                miss(f"{net}'s {side} {arguments.layer} strap does not reach every tap position")

        # TAPS
        points = sources.get(net)
        if not points:
            miss(f"{arguments.config} gives {net} no power.sources")
            continue
        if len(points) != 2 * len(arguments.shares):
            miss(f"{net} has {len(points)} sources, not {2 * len(arguments.shares)}")
        found = {"south": [], "north": []}
        for point in points:
            if len(point) != 3:
                fail(f"source {point} of {net} is not [layer, x, y]")
            layer, x, y = point[0], float(point[1]), float(point[2])
            side = "south" if y - y0 < y1 - y else "north"
            under = [box for box in straps if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            share = (x - x0) / width
            print(f"{net} tap {layer} ({x:.2f}, {y:.2f}) um: {side}, {100 * share:.2f}% of the width")
            if layer != arguments.layer:
                miss(f"{net} tap at ({x:.2f}, {y:.2f}) is on {layer}, not {arguments.layer}")
            if not under:
                miss(f"{net} tap at ({x:.2f}, {y:.2f}) lies on no {arguments.layer} shape of {net}")
            elif edges[side] not in under:
                miss(f"{net} tap at ({x:.2f}, {y:.2f}) is not on the {side} edge strap")
            found[side].append(x)
        for side, xs in found.items():
            for share in arguments.shares:
                nominal = x0 + share * width
                near = [x for x in xs if abs(x - nominal) <= arguments.tolerance_um]
                if len(near) != 1:
                    miss(f"{net} has {len(near)} {side} taps within {arguments.tolerance_um:g} um of "
                         f"{100 * share:.0f}% ({nominal:.2f} um)")
    print(f"FIGURE tap_misses {misses}")
    if misses:
        fail(f"{misses} {'miss' if misses == 1 else 'misses'} among the taps of {', '.join(arguments.nets)}")
    print(f"TAPS PASS {2 * len(arguments.shares)} taps per rail at "
          + ", ".join(f"{100 * share:.0f}" for share in arguments.shares) + "% of the north and south edges")


if __name__ == "__main__":
    main()
