# ==========================================================================
# rename_gds_cells.py: a partition's GDS with its own via cells renamed
# ==========================================================================
#
# The GDS merge of the top reads each partition's GDS into the top's layout
# and joins cells of the same name. Both levels stream their generated vias
# as cells named VIA_<via>, and the same name can stand for different
# shapes: the partition's VIA45_1_2_58_58 has a wider M5 pad than the top's,
# and joined they gave every via on the top's M5 straps a 3 nm ledge (the
# deck's M5.AUX.3, "M5 may not bend"). This script writes a copy of the
# partition's GDS in which every VIA_* cell carries the partition's name as
# a prefix. The shapes are the same; only cell names change.
#
# Run with KLayout's Python:
#   $PYTHON_EXE flow/rename_gds_cells.py --top tdx_port IN.gds OUT.gds
# It stops if the top cell is missing or if no cell was renamed.

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the partition's top cell")
    parser.add_argument("--pattern", default="VIA_", help="prefix of the cells to rename")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    if not layout.has_cell(args.top):
        sys.exit(f"rename_gds_cells: no cell {args.top} in {args.source}")
    renamed = 0
    taken = {cell.name for cell in layout.each_cell()}
    for cell in list(layout.each_cell()):
        if cell.name.startswith(args.pattern):
            name = f"{args.top}_{cell.name}"
            if name in taken:
                sys.exit(f"rename_gds_cells: {name} is already a cell of {args.source}")
            cell.name = name
            renamed += 1
    if renamed == 0:
        sys.exit(f"rename_gds_cells: no cell of {args.source} starts with {args.pattern}")
    layout.write(args.target)
    print(f"rename_gds_cells: {renamed} cells renamed into {args.target}")


if __name__ == "__main__":
    main()
