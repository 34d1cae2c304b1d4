#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("TM2 FAIL the klayout module is missing: run this script with $PYTHON_EXE")
    sys.exit(1)

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 20.0


def fail(message):
    print(f"TM2 FAIL {message}")
    sys.exit(1)


def load(arguments):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if arguments.def_file:
        config = options.lefdef_config
        config.map_file = arguments.map
        config.lef_files = arguments.lef
        config.read_lef_with_def = False
        config.paths_relative_to_cwd = True
        source = arguments.def_file
    else:
        source = arguments.gds
    for path in [source] + (arguments.lef if arguments.def_file else []) + ([arguments.map] if arguments.def_file else []):
        if not path or not os.path.isfile(path):
            fail(f"{path} does not exist")
    try:
        layout.read(source, options)
    except RuntimeError as error:
        fail(f"KLayout cannot read {source}: {error}")
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        fail(f"{source} has no cell {arguments.top}")
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="with --def: the technology LEF, then the cells' and macros'")
    parser.add_argument("--map", help="with --def: the layer map of the platform")
    parser.add_argument("--top")
    arguments = parser.parse_args()
    if arguments.def_file and not (arguments.lef and arguments.map):
        fail("--def needs --lef and --map")

    layout, top = load(arguments)
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{top.name} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
    unit = 1.0 / layout.dbu

    # WIDE LINES
    # As in the kit's deck: the parts of TopMetal2 that survive a shrink and regrow by half the
    # width are wider than 5 um, and every other TopMetal2 edge facing one of them over more
    # than 50 um of run must keep 5 um.
    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    if metal.is_empty():
        fail(f"{top.name} has no TopMetal2 shape")
    half = round(WIDTH_UM / 2 * unit)
    wide = metal.sized(-half).sized(half)
    print(f"{top.name}: {metal.count()} TopMetal2 polygons, {wide.count()} of them wider than {WIDTH_UM:g} um")

    # Unshielded, because a wide line shields itself in both regions and the pairs of two wide
    # lines would be lost. A line standing between two others needs 6 um, so no false pair
    # under 5 um can pass through it.
    run = round(RUN_UM * unit) + 1
    pairs = metal.separation_check(wide, round(SEARCH_UM * unit), False, db.Metrics.Projection, None, run, None, False)
    closest = None
    violations = []
    seen = set()
    for pair in pairs.each():
        # Two wide lines give each pair twice, once from either side.
        if str(pair.bbox()) in seen:
            continue
        seen.add(str(pair.bbox()))
        distance = pair.distance() / unit
        if closest is None or distance < closest[0]:
            closest = (distance, pair)
        if distance < SPACE_UM:
            violations.append((distance, pair))
    if closest is None:
        print(f"no TopMetal2 edge lies within {SEARCH_UM:g} um of a wide line over more than {RUN_UM:g} um")
        print(f"FIGURE tm2_wide_space_um {SEARCH_UM:g} (or more)")
    else:
        distance, pair = closest
        box = pair.bbox()
        print(f"FIGURE tm2_wide_space_um {distance:.3f}")
        print(f"closest at ({box.left / unit:.2f}, {box.bottom / unit:.2f}) to ({box.right / unit:.2f}, {box.top / unit:.2f}) um")
    for distance, pair in sorted(violations, key=lambda item: item[0])[:10]:
        box = pair.bbox()
        print(f"MISS {distance:.3f} um at ({box.left / unit:.2f}, {box.bottom / unit:.2f}) to "
              f"({box.right / unit:.2f}, {box.top / unit:.2f}) um")
    if violations:
        places = "place" if len(violations) == 1 else "places"
        fail(f"TopMetal2 lines closer than {SPACE_UM:g} um beside a line wider than {WIDTH_UM:g} um for over "
             f"{RUN_UM:g} um at {len(violations)} {places} (TM2.bR)")
    print(f"TM2 PASS TopMetal2 keeps {SPACE_UM:g} um beside lines wider than {WIDTH_UM:g} um (TM2.bR)")


if __name__ == "__main__":
    main()
