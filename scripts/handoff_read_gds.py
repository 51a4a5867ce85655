# Layout read back

import sys

import klayout.db as db

path, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])

# Read the stream and find its one top cell
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"gds_check: FAIL, {path} can't be read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds_check: read {path}, top cells {tops}")

# Compare the top cell's box with the outline
box = layout.top_cells()[0].dbbox() if tops else db.DBox()
print(f"gds_check: box {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), expected {width} x {height} um")
if tops != ["sob"] or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
    print("gds_check: FAIL")
    sys.exit(1)
print("gds_check: PASS")
