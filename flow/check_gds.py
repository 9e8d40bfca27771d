# ============================================================================
# check_gds.py
# Hand-off GDS of one level read back in KLayout
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

name = "/".join(args.gds.split("/")[-2:])
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL  {name:<28} {str(error).splitlines()[0]}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    print(f"FAIL  {name:<28} top cells {tops}, wanted {args.top}")
    sys.exit(1)

top = layout.cell(args.top)
used = [info for index, info in zip(layout.layer_indexes(), layout.layer_infos())
        if not top.bbox_per_layer(index).empty()]
print(f"PASS  {name:<28} {layout.cells()} cells, {len(used)} layers, "
      f"top {args.top} {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")
