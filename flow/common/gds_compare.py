#!/usr/bin/env python3
"""Compare two GDS files by their contents, with KLayout's LayoutDiff.

Two GDS files written from the same database differ in a few bytes (the cells' dates), so
md5sum cannot show that two builds drew the same layout. LayoutDiff compares the cells, their
shapes on every layer, their instances and the text labels.

    gds_compare.py A.gds B.gds

Prints one line, "GDS SAME" or "GDS DIFFERENT", with the cell counts, and exits 0 only when
the layouts are the same. A file that cannot be read exits 2.
"""

import sys

import klayout.db as db


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[0])
        print('usage: gds_compare.py A.gds B.gds')
        return 2
    layouts = []
    for path in argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f'GDS UNREADABLE {path}: {error}')
            return 2
        layouts.append(layout)
    same = db.LayoutDiff().compare(layouts[0], layouts[1], 0)
    verdict = 'SAME' if same else 'DIFFERENT'
    print(f'GDS {verdict} {argv[1]} ({layouts[0].cells()} cells) and {argv[2]} ({layouts[1].cells()} cells)')
    return 0 if same else 1


if __name__ == '__main__':
    sys.exit(main(sys.argv))
