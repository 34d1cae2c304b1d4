#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SHAPES = r"""
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "NONET $name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
            if {![$box isVia]} {
                puts "WIRE $name [[$box getTechLayer] getName] $corners"
                continue
            }
            set via [$box getBlockVia]
            set shapes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
            set cuts 0
            foreach shape $shapes {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                }
            }
            puts "VIA $name $cut_layer $cuts $corners"
        }
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts "WIRE $name [$layer getName] [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]"
        }
    }
}
puts "SHAPES DONE"
"""

BIN_UM = 50.0
MATCH_UM = 2.0


def fail(message):
    print(f"SUPPLY FAIL {message}")
    sys.exit(1)


# TECHNOLOGY
def technology(path):
    """{layer: (type, DC limit)} and {cut: (metal below, metal above)} from the technology LEF."""
    text = Path(path).read_text()
    layers = {}
    order = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, flags=re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, flags=re.M)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, flags=re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers[name] = (kind.group(1), float(limit.group(1)) if limit else None)
        order.append(name)
    cuts = {}
    for index, name in enumerate(order):
        if layers[name][0] == "CUT" and 0 < index < len(order) - 1:
            cuts[name] = (order[index - 1], order[index + 1])
    if not layers:
        fail(f"{path} has no routing or cut layer")
    return layers, cuts


# DATABASE
def shapes(database, nets):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "shapes.tcl"
        script.write_text(SHAPES)
        environment = dict(os.environ, DB=database, NETS=" ".join(nets))
        try:
            command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)]
            result = subprocess.run(command, env=environment,
                                    capture_output=True, text=True, timeout=1800)
        except FileNotFoundError:
            fail("openroad is not installed")
        except subprocess.TimeoutExpired:
            fail(f"openroad ran past 1800 s on {database}")
    lines = result.stdout.splitlines()
    if result.returncode or "SHAPES DONE" not in lines:
        fail(f"openroad could not read {database}")
    wires = {net: {} for net in nets}
    vias = {net: [] for net in nets}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["NONET"]:
            fail(f"{database} has no net {fields[1]}")
        elif fields[:1] == ["WIRE"]:
            wires[fields[1]].setdefault(fields[2], []).append(tuple(map(float, fields[3:7])))
        elif fields[:1] == ["VIA"]:
            vias[fields[1]].append({"cut": fields[2], "cuts": int(fields[3]), "box": tuple(map(float, fields[4:8])),
                                    "current": 0.0})
    return wires, vias


class Bins:
    """Boxes filed by the bins of a coarse grid, to find those around a point."""

    def __init__(self, items, box_of):
        self.bins = {}
        for item in items:
            x0, y0, x1, y1 = box_of(item)
            for i in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
                for j in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                    self.bins.setdefault((i, j), []).append(item)

    def near(self, x, y, box_of):
        """Items whose box holds the point, else the nearest one within MATCH_UM."""
        i, j = int(x // BIN_UM), int(y // BIN_UM)
        candidates = {id(item): item for di in (-1, 0, 1) for dj in (-1, 0, 1) for item in self.bins.get((i + di, j + dj), [])}
        distances = [(distance(box_of(item), x, y), item) for item in candidates.values()]
        holding = [item for gap, item in distances if gap == 0.0]
        if holding:
            return holding
        close = [(gap, item) for gap, item in distances if gap <= MATCH_UM]
        return [min(close, key=lambda entry: entry[0])[1]] if close else []


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


# DROP
def worst_drop(path, nominal):
    worst = (0.0, None)
    rows = 0
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for field in ("Instance", "Voltage", "X location", "Y location"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column {field}")
        for row in reader:
            try:
                drop = abs(float(row["Voltage"]) - nominal)
            except ValueError:
                fail(f"unreadable voltage in {path}: {row}")
            rows += 1
            if drop > worst[0]:
                worst = (drop, row)
    if not rows:
        fail(f"{path} holds no voltage")
    return worst


# CURRENT DENSITY
def densities(path, net_wires, net_vias, layers, cuts, arguments):
    """The worst share of each layer's DC limit at the scaled current, and the segments found on no shape."""
    wire_bins = {layer: Bins(boxes, lambda box: box) for layer, boxes in net_wires.items()}
    via_bins = {}
    for via in net_vias:
        below, above = cuts.get(via["cut"], (None, None))
        via_bins.setdefault((below, above), []).append(via)
    via_bins = {pair: Bins(items, lambda via: via["box"]) for pair, items in via_bins.items()}
    worst = {}
    lost = 0
    segments = 0
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7:
            fail(f"{path} does not have the seven columns of analyze_power_grid's current file")
        for row in reader:
            if len(row) != 7:
                fail(f"unreadable line in {path}: {row}")
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            amperes = abs(float(row[6])) * arguments.scale
            segments += 1
            # The solver's nodes sit near, not always on, the shapes: a segment belongs to the
            # shape that holds its midpoint, else to the nearest within MATCH_UM.
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if layer0 == layer1:
                boxes = wire_bins[layer0].near(x, y, lambda box: box) if layer0 in wire_bins else []
                if not boxes:
                    lost += 1
                    continue
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
                limit = layers[layer0][1]
                if limit is None:
                    fail(f"the technology LEF gives {layer0} no DCCURRENTDENSITY")
                share = 1e3 * amperes / width / limit
                if share > worst.get(layer0, (0.0,))[0]:
                    worst[layer0] = (share, 1e3 * amperes / width, f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide")
            else:
                pair = tuple(sorted((layer0, layer1), key=lambda name: list(layers).index(name)))
                matches = via_bins[pair].near(x, y, lambda via: via["box"]) if pair in via_bins else []
                if not matches:
                    lost += 1
                    continue
                matches[0]["current"] += amperes
    for via in net_vias:
        if via["cuts"] < 1:
            fail(f"a via on {via['cut']} at {via['box'][:2]} has no cut")
        limit = layers[via["cut"]][1]
        if limit is None:
            fail(f"the technology LEF gives {via['cut']} no DCCURRENTDENSITY")
        per_cut = 1e3 * via["current"] / via["cuts"]
        share = per_cut / limit
        if share > worst.get(via["cut"], (0.0,))[0]:
            worst[via["cut"]] = (share, per_cut, f"at ({via['box'][0]:g}, {via['box'][1]:g}), {via['cuts']} cuts")
    return worst, lost, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "IR_DIR", "DB"),
                        help="a level's sign-off IR folder (NET.voltage.csv, NET.current.csv) and its database")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--supply-v", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25, help="peak margin on current and static drop")
    parser.add_argument("--drop-limit-mv", type=float, default=24.0, help="per rail, all levels together")
    parser.add_argument("--density-share", type=float, default=0.70, help="of the LEF's DC limit")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.tech_lef):
        fail(f"{arguments.tech_lef} does not exist")
    for name, folder, database in arguments.level:
        for net in arguments.nets:
            for kind in ("voltage", "current"):
                path = Path(folder) / f"{net}.{kind}.csv"
                if not path.is_file():
                    fail(f"{path} does not exist, so {name} has no IR result for {net}")
        if not os.path.isfile(database):
            fail(f"{database} does not exist")
    layers, cuts = technology(arguments.tech_lef)
    misses = 0

    # STATIC DROP
    # The drops of the levels add, and static drop scales with current.
    for net in arguments.nets:
        nominal = 0.0 if net in arguments.ground else arguments.supply_v
        total = 0.0
        for name, folder, _ in arguments.level:
            drop, row = worst_drop(Path(folder) / f"{net}.voltage.csv", nominal)
            total += drop
            print(f"{name} {net}: worst drop {1e3 * drop:.3f} mV at {row['Instance']} "
                  f"({float(row['X location']):g}, {float(row['Y location']):g})")
        scaled = 1e3 * total * arguments.scale
        print(f"FIGURE ir_drop_{net}_mv {scaled:.3f} (levels together, at {arguments.scale:g}x)")
        if scaled > arguments.drop_limit_mv:
            print(f"MISS {net} drops {scaled:.3f} mV at {arguments.scale:g}x, over {arguments.drop_limit_mv:g} mV")
            misses += 1

    # STRAPS AND VIAS
    for name, folder, database in arguments.level:
        wires, vias = shapes(database, arguments.nets)
        for net in arguments.nets:
            worst, lost, segments = densities(Path(folder) / f"{net}.current.csv", wires[net], vias[net], layers, cuts, arguments)
            if lost:
                print(f"MISS {name} {net}: {lost} of {segments} segments lie on no supply shape of the database")
                misses += 1
            top_share = 0.0
            for layer in layers:
                if layer not in worst:
                    continue
                share, value, where = worst[layer]
                unit = "mA/um" if layers[layer][0] == "ROUTING" else "mA/cut"
                top_share = max(top_share, share)
                print(f"{name} {net} {layer:10s} {value:8.3f} {unit} at {arguments.scale:g}x, {100 * share:5.1f}% of "
                      f"{layers[layer][1]:g} {unit}, {where}")
                if share > arguments.density_share:
                    print(f"MISS {name} {net} {layer} at {100 * share:.1f}% of its DC limit, over {100 * arguments.density_share:.0f}%")
                    misses += 1
            print(f"FIGURE current_density_{name}_{net}_pct {100 * top_share:.1f}")

    if misses:
        fail(f"{misses} {'miss' if misses == 1 else 'misses'} in static drop or current density at {arguments.scale:g}x")
    print(f"SUPPLY PASS drop within {arguments.drop_limit_mv:g} mV per rail and every strap and via within "
          f"{100 * arguments.density_share:.0f}% of its DC limit at {arguments.scale:g}x")


if __name__ == "__main__":
    main()
