import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from supply_limits import Bins, shapes, technology  # noqa: E402

PLOT_WIDTH = 900
PLOT_HEIGHT = 720
BIN_PIXELS = 4
MARGIN = 60
BAR_WIDTH = 24
TITLE_HEIGHT = 70
CHARACTER_PIXELS = 11.5
FONT_SIZE = "2"
STEPS = 64

# Viridis, sampled at five points
ANCHORS = [(0x44, 0x01, 0x54), (0x3b, 0x52, 0x8b), (0x21, 0x91, 0x8c), (0x5e, 0xc9, 0x62), (0xfd, 0xe7, 0x25)]


def fail(message):
    print(f"HANDOFF FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def readable(*paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} does not exist")


# SIGN-OFF RUN
def signoff_report(folder):
    try:
        return json.loads(read_text(Path(folder) / "report.json"))
    except json.JSONDecodeError as error:
        fail(f"{folder}/report.json is not JSON: {error}")


def signoff_config(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def checked_database(report, config, database, folder):
    """The hash that the sign-off run recorded for its database must be that of the one handed off."""
    name = config.get("files", {}).get("odb")
    recorded = report.get("inputs", {}).get(name)
    if not name or not recorded:
        fail(f"{folder}/report.json records no hash for the database [files] odb = {name!r}")
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        fail(f"{database} is not the database that the sign-off run in {folder} checked ({name}, sha256 {recorded[:12]})")
    return recorded


def die_area(path):
    """Die outline in um from the header of the DEF that the sign-off run exported."""
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match and units:
                return tuple(int(value) / units for value in match.groups())
            if line.startswith(("ROW", "COMPONENTS")):
                break
    fail(f"{path} has no UNITS and rectangular DIEAREA lines before its rows")


# DROP
def drop_points(path, nominal, scale):
    points = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for field in ("Instance", "Voltage", "X location", "Y location"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column {field}")
        for row in reader:
            try:
                drop = 1e3 * abs(float(row["Voltage"]) - nominal) * scale
                points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
            except (TypeError, ValueError):
                fail(f"unreadable line {reader.line_num} in {path}")
    if not points:
        fail(f"{path} holds no voltage")
    return points


# CURRENT DENSITY
def density_points(path, wires, vias, layers, cuts, scale):
    """Share of the DC limit of every wire segment and via, matched to the shapes as the supply check does."""
    wire_bins = {layer: Bins(boxes, lambda box: box) for layer, boxes in wires.items()}
    groups = {}
    for via in vias:
        groups.setdefault(cuts.get(via["cut"], (None, None)), []).append(via)
    via_bins = {pair: Bins(items, lambda via: via["box"]) for pair, items in groups.items()}
    order = list(layers)
    points = []
    lost = 0
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7:
            fail(f"{path} does not have the seven columns of analyze_power_grid's current file")
        for row in reader:
            try:
                layer0, layer1 = row[0], row[3]
                x = (float(row[1]) + float(row[4])) / 2
                y = (float(row[2]) + float(row[5])) / 2
                amperes = abs(float(row[6])) * scale
            except (IndexError, ValueError):
                fail(f"unreadable line {reader.line_num} in {path}")
            if layer0 == layer1:
                boxes = wire_bins[layer0].near(x, y, lambda box: box) if layer0 in wire_bins else []
                if not boxes:
                    lost += 1
                    continue
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
                limit = layers[layer0][1]
                if limit is None:
                    fail(f"the technology LEF gives {layer0} no DCCURRENTDENSITY")
                points.append((x, y, 100e3 * amperes / width / limit, layer0))
                continue
            if layer0 not in layers or layer1 not in layers:
                fail(f"line {reader.line_num} of {path} names a layer that the technology LEF lacks")
            pair = tuple(sorted((layer0, layer1), key=order.index))
            matches = via_bins[pair].near(x, y, lambda via: via["box"]) if pair in via_bins else []
            if not matches:
                lost += 1
                continue
            matches[0]["current"] += amperes
    for via in vias:
        limit = layers[via["cut"]][1]
        if via["cuts"] < 1 or limit is None:
            fail(f"a via on {via['cut']} at {via['box'][:2]} has no cut or no DC limit")
        box = via["box"]
        points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 100e3 * via["current"] / via["cuts"] / limit, via["cut"]))
    return points, lost


# PICTURE
def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(ANCHORS) - 1)
    index = min(int(position), len(ANCHORS) - 2)
    weight = position - index
    low, high = ANCHORS[index], ANCHORS[index + 1]
    red, green, blue = (round(a + (b - a) * weight) for a, b in zip(low, high))
    return (red << 16) | (green << 8) | blue


def scale_top(value):
    """A round top of the colour scale at or above the value, with round quarters."""
    if value <= 0:
        return 1.0
    power = 1.0
    while power * 10 <= value:
        power *= 10
    while power > value:
        power /= 10
    return next(step * power for step in (1, 1.2, 1.6, 2, 2.4, 3, 4, 5, 6, 8, 10) if step * power >= value)


def draw(path, die, points, title, note, unit):
    x0, y0, x1, y1 = die
    zoom = min(PLOT_WIDTH / (x1 - x0), PLOT_HEIGHT / (y1 - y0))
    plot_width, plot_height = round((x1 - x0) * zoom), round((y1 - y0) * zoom)
    columns, rows = max(plot_width // BIN_PIXELS, 1), max(plot_height // BIN_PIXELS, 1)

    # Worst value of each bin
    worst = {}
    for x, y, value, _ in points:
        column = min(max(int((x - x0) / (x1 - x0) * columns), 0), columns - 1)
        row = min(max(int((y - y0) / (y1 - y0) * rows), 0), rows - 1)
        if value > worst.get((column, row), -1.0):
            worst[(column, row)] = value
    top = scale_top(max(worst.values()))

    # Frame in pixels, y upwards
    text_width = CHARACTER_PIXELS * max(len(title), len(note)) + MARGIN + 20
    width = round(max(MARGIN + plot_width + 3 * BAR_WIDTH + 6 * CHARACTER_PIXELS + MARGIN // 2, text_width))
    height = MARGIN // 2 + plot_height + TITLE_HEIGHT + MARGIN // 2
    left, bottom = MARGIN, MARGIN // 2 + 10
    layout = db.Layout()
    layout.dbu = 0.01
    cell = layout.create_cell("MAP")

    # Colour steps, then black ink, outlines and labels. A label's frame colour marks its
    # origin with a dot, so the label layer has a white frame.
    styles = [(colour((step + 0.5) / STEPS), colour((step + 0.5) / STEPS), 0) for step in range(STEPS)]
    styles += [(0x000000, 0x000000, 0), (0x000000, 0x000000, 1), (0x000000, 0xffffff, 0)]
    layers = [layout.layer(index, 0) for index in range(len(styles))]
    ink, outline, labels = layers[STEPS:]

    def text(string, x, y, horizontal=db.HAlign.HAlignLeft, vertical=db.VAlign.VAlignCenter):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign, label.valign = horizontal, vertical
        cell.shapes(labels).insert(label)

    for (column, row), value in worst.items():
        step = min(int(value / top * STEPS), STEPS - 1)
        cell.shapes(layers[step]).insert(db.DBox(
            left + plot_width * column / columns, bottom + plot_height * row / rows,
            left + plot_width * (column + 1) / columns, bottom + plot_height * (row + 1) / rows))
    cell.shapes(outline).insert(db.DBox(left, bottom, left + plot_width, bottom + plot_height))

    # Colour scale
    bar = left + plot_width + BAR_WIDTH
    for step in range(STEPS):
        cell.shapes(layers[step]).insert(db.DBox(bar, bottom + plot_height * step / STEPS,
                                                 bar + BAR_WIDTH, bottom + plot_height * (step + 1) / STEPS))
    cell.shapes(outline).insert(db.DBox(bar, bottom, bar + BAR_WIDTH, bottom + plot_height))
    for tick in range(5):
        level = bottom + plot_height * tick / 4
        cell.shapes(ink).insert(db.DBox(bar + BAR_WIDTH, level - 0.5, bar + BAR_WIDTH + 5, level + 0.5))
        text(f"{top * tick / 4:g}", bar + BAR_WIDTH + 8, level)
    text(unit, bar, bottom + plot_height + 8, vertical=db.VAlign.VAlignBottom)

    # Titles and corners
    text(title, left, height - 24)
    text(note, left, height - 46)
    text(f"({x0:g}, {y0:g})", left, bottom - 6, vertical=db.VAlign.VAlignTop)
    text(f"({x1:g}, {y1:g}) um", left + plot_width, bottom - 6, db.HAlign.HAlignRight, db.VAlign.VAlignTop)

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-color", "#000000"), ("text-font", "0"), ("default-font-size", FONT_SIZE),
                       ("apply-text-trans", "false"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, (fill, frame, dither) in zip(layers, styles):
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color, properties.frame_color, properties.dither_pattern = fill, frame, dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(str(path), width, height, 1, 1, 0, db.DBox(0, 0, width, height), False)
    if not Path(path).is_file():
        fail(f"KLayout wrote no {path}")


def maps(arguments):
    folder = Path(arguments.signoff)
    rail = arguments.rail
    readable(arguments.database, arguments.tech_lef, folder / "layout" / "final.def",
             folder / "ir" / f"{rail}.voltage.csv", folder / "ir" / f"{rail}.current.csv")
    report = signoff_report(folder)
    config = signoff_config(arguments.config)
    checked_database(report, config, arguments.database, folder)
    die = die_area(folder / "layout" / "final.def")
    scale = arguments.scale
    nominal = 0.0 if rail in arguments.ground else arguments.supply_v
    where = f"{arguments.level} {rail}"

    points = drop_points(folder / "ir" / f"{rail}.voltage.csv", nominal, scale)
    x, y, value, instance = max(points, key=lambda point: point[2])
    print(f"{where}: worst drop {value:.3f} mV at {scale:g}x at {instance} ({x:g}, {y:g})")
    draw(arguments.drop, die, points, f"{where}: static IR drop at {scale:g}x peak current",
         f"drop from {nominal:g} V, worst {value:.3f} mV at {instance} ({x:g}, {y:g})", "mV")

    layers, cuts = technology(arguments.tech_lef)
    wires, vias = shapes(arguments.database, [rail])
    points, lost = density_points(folder / "ir" / f"{rail}.current.csv", wires[rail], vias[rail], layers, cuts, scale)
    if not points:
        fail(f"no segment of {folder}/ir/{rail}.current.csv lies on a shape of {rail}")
    x, y, value, layer = max(points, key=lambda point: point[2])
    print(f"{where}: worst current density {value:.1f}% of the DC limit at {scale:g}x on {layer} ({x:g}, {y:g})")
    note = f"share of the LEF's DCCURRENTDENSITY limit, worst {value:.1f}% on {layer} at ({x:g}, {y:g})"
    if lost:
        print(f"{where}: {lost} segments lie on no supply shape and are not drawn")
        note += f", {lost} segments on no shape left out"
    draw(arguments.density, die, points, f"{where}: current density at {scale:g}x peak current", note, "% of limit")


# ACTIVITY
def matched(pattern, text, path):
    match = re.search(pattern, text, flags=re.M)
    if not match:
        fail(f"{path} has no line matching {pattern}")
    return match


def window_end(value, run_log, text):
    """A number, or the name of a figure that the workload run prints."""
    if isinstance(value, (int, float)):
        return float(value)
    return float(matched(rf"^FIGURE {re.escape(value)} ([-\d.eE+]+)$", text, run_log).group(1))


def check_power(report, folder):
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{folder}/report.json has no power check")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    for name in ("annotated", "total"):
        if name not in items:
            fail(f"the power check in {folder}/report.json has no item {name}")
    annotated = matched(r"^([\d.]+) % \(at least [\d.]+\), of (\d+) pins$", items["annotated"], f"{folder}/report.json")
    total = matched(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", items["total"], f"{folder}/report.json")
    figure = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(f"the power check in {folder}/report.json has no figure power_mw")
    notes = " ".join(check.get("notes", []))
    counted = matched(r"activity is counted from ([\d.]+) to ([\d.]+) ns", notes, f"{folder}/report.json")
    return check.get("status"), annotated, total, float(figure), counted


def activity(arguments):
    folder = Path(arguments.signoff)
    readable(arguments.database)
    report = signoff_report(folder)
    config = signoff_config(arguments.config)
    digest = checked_database(report, config, arguments.database, folder)
    if "version" not in report:
        fail(f"{folder}/report.json gives no version of the sign-off command")
    power = config.get("power", {})
    for key in ("workload", "from_ns", "to_ns"):
        if key not in power:
            fail(f"{arguments.config} has no power.{key}")

    # Window
    run_log = folder / "activity" / "run.log"
    run_text = read_text(run_log)
    start = window_end(power["from_ns"], run_log, run_text)
    end = window_end(power["to_ns"], run_log, run_text)
    if end <= start:
        fail(f"the power window of {arguments.config} ends at {end:g} ns, before its start at {start:g} ns")
    run_command = read_text(folder / "activity" / "run.log.cmd").strip()
    given = matched(r"\+so_from_ns=([\d.]+) \+so_to_ns=([\d.]+)", run_command, f"{folder}/activity/run.log.cmd")
    status, annotated, total, power_mw, counted = check_power(report, folder)
    for source, first, last in (("run.log.cmd", given.group(1), given.group(2)), ("report.json", counted.group(1), counted.group(2))):
        if (float(first), float(last)) != (start, end):
            fail(f"{source} of {folder} counts activity from {first} to {last} ns, not over the window {start:g} to {end:g} ns")

    # Pins and power
    pins = int(matched(r"^PINS (\d+)$", read_text(folder / "power" / "power.log"), f"{folder}/power/power.log").group(1))
    left = len(read_text(folder / "power" / "unannotated.txt").split())
    share = 100.0 * (pins - left) / pins if pins else 0.0
    if pins != int(annotated.group(2)) or abs(share - float(annotated.group(1))) > 0.5:
        fail(f"{folder}/power counts {pins - left} of {pins} pins annotated, and the report {annotated.group(0)!r}")
    commands = [("activity", run_command), ("power", read_text(folder / "power" / "power.log.cmd").strip())]
    solved = []
    for rail in arguments.rails:
        log = folder / "ir" / f"{rail}.log"
        watts = float(matched(r"^Total power\s*:\s*([-\d.eE+]+) W$", read_text(log), log).group(1))
        if abs(1e3 * watts - power_mw) > 0.01 * power_mw:
            fail(f"{log} solved {rail} for {watts:g} W, not for the {power_mw:.2f} mW of the power check")
        solved.append(f"{rail} {watts:.3g} W")
        commands.append((f"IR {rail}", read_text(folder / "ir" / f"{rail}.log.cmd").strip()))

    lines = [
        f"{arguments.level}: activity behind the IR-drop and current-density maps",
        "",
        f"Power window    {start:g} to {end:g} ns ({end - start:g} ns) of the run {power['workload']}, "
        f"power.from_ns = {json.dumps(power['from_ns'])} and power.to_ns = {json.dumps(power['to_ns'])}",
        f"Total power     {power_mw:.2f} mW, mode {total.group(3)}, corner {total.group(4)} (power check {status})",
        f"Annotated pins  {share:.1f}% of {pins}",
        f"IR runs         {', '.join(solved)}, drawn at {arguments.scale:g}x",
        f"Layout          {arguments.database}, sha256 {digest[:16]}, as signed off",
        f"Sign-off        signoff {report['version']}, results in {folder}",
        "",
        "Notes of the power check",
    ]
    lines += [f"- {note}" for note in report["checks"]["power"].get("notes", [])]
    lines += ["", "Commands of the sign-off steps"]
    lines += [f"{name:15s} {command}" for name, command in commands]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:8]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("maps", help="IR-drop and current-density pictures of one rail")
    drawing.add_argument("--level", required=True)
    drawing.add_argument("--rail", required=True)
    drawing.add_argument("--signoff", required=True, help="the level's sign-off results (report.json, ir, layout)")
    drawing.add_argument("--config", required=True, help="the level's sign-off configuration")
    drawing.add_argument("--database", required=True, help="the routed database handed off")
    drawing.add_argument("--tech-lef", required=True)
    drawing.add_argument("--scale", type=float, default=1.25)
    drawing.add_argument("--supply-v", type=float, default=1.2)
    drawing.add_argument("--ground", nargs="+", default=["VSS"])
    drawing.add_argument("--drop", required=True, help="picture of the static drop")
    drawing.add_argument("--density", required=True, help="picture of the current density")

    window = commands.add_parser("activity", help="the power window and activity behind the maps")
    window.add_argument("--level", required=True)
    window.add_argument("--signoff", required=True)
    window.add_argument("--config", required=True)
    window.add_argument("--database", required=True)
    window.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    window.add_argument("--scale", type=float, default=1.25)
    window.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "maps":
        maps(arguments)
    else:
        activity(arguments)


if __name__ == "__main__":
    main()
