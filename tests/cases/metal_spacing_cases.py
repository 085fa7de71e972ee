# Failing and passing inputs of signoff/metal_spacing.drc (make deck-cases)
# $PYTHON_EXE tests/cases/metal_spacing_cases.py FOLDER
#
# FOLDER/metal_spacing_short_edge.gds holds the M3 pad of a supply via stack
# (90 x 28 nm, so its sides are short edges) 9 nm from a long M3 wire, a gap
# that the flow's deck does not measure because it touches an edge of 36 nm or
# less. FOLDER/metal_spacing_on_track.gds holds the same pad with the wire on
# the next track but one, 18 nm away, and must pass. Both also carry an M1 and
# an M2 shape. The files are generated here and not committed.
import os
import sys

import klayout.db as kdb


def write(path, wire_gap_nm):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_spacing_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(kdb.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))

    box(19, 0, 0, 18, 400)      # M1 wire
    box(20, 100, 0, 500, 18)    # M2 rail
    box(30, 1000, 986, 1090, 1014)   # M3 pad of a via stack, 90 x 28 nm
    left = 1090 + wire_gap_nm
    box(30, left, 0, left + 18, 2000)  # long M3 wire beside it
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "metal_spacing_short_edge.gds"), 9)
write(os.path.join(folder, "metal_spacing_on_track.gds"), 18)
print(f"wrote {folder}/metal_spacing_short_edge.gds and metal_spacing_on_track.gds")
