#!/usr/bin/env python3
"""Whether two GDS files hold the same layout, apart from their dates.

Two runs that rebuild a layout from the same inputs write GDS files that
differ in the library and structure dates of the GDS header. This script
reads both files with KLayout and compares cells, shapes, instances,
properties and layers with ``LayoutDiff``. It prints one line and exits 0
when they are the same, 1 when they differ, and 2 when a file cannot be
read. The run records use it to show that a run rebuilt another's layout.

    $PYTHON_EXE scripts/gds_equal.py A.gds B.gds
"""
import sys

try:
    import klayout.db as db
except ImportError as error:  # no KLayout module: the comparison cannot run
    print(f"gds_equal: FAIL: {error}", file=sys.stderr)
    sys.exit(2)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises RuntimeError on a bad file
        print(f"gds_equal: FAIL: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(2)
    if layout.cells() == 0:
        print(f"gds_equal: FAIL: {path} holds no cell", file=sys.stderr)
        sys.exit(2)
    return layout


def main():
    if len(sys.argv) != 3:
        print("usage: gds_equal.py A.gds B.gds", file=sys.stderr)
        sys.exit(2)
    first, second = read(sys.argv[1]), read(sys.argv[2])
    same = db.LayoutDiff().compare(first, second, db.LayoutDiff.Silent)
    verdict = "SAME" if same else "DIFFERENT"
    print(f"gds_equal: {verdict}: {sys.argv[1]} {sys.argv[2]} "
          f"({first.cells()} and {second.cells()} cells)")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
