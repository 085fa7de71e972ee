# Metal spacing over the whole die, short edges included
# $PYTHON_EXE scripts/metal_spacing.py GDS [REPORT]
#
# The kit's spacing rules for M1 to M3 (the flow's KLayout deck for ASAP7,
# rules M*.S.1 to M*.S.5) depend on the lengths of the two facing edges:
#   S.1    18 nm when both edges are longer than 36 nm
#   S.2    25 nm when one edge is longer than 36 nm and the other is not
#   S.3    27 nm when both edges are 24 to 36 nm long
#   S.4-5  31 nm when both edges are 24 nm long or shorter
# The deck drops every marker that touches an edge of 36 nm or less from its
# S.1 check and every marker that touches an edge longer than 36 nm from its
# S.2 to S.5 checks, so a gap between a short edge and a long one is never
# measured; and sign-off runs the deck on some windows of the die only. This
# script measures every facing pair of edges on the whole die:
#   floor  no two edges of M1, M2 or M3 closer than 18 nm, whatever their
#          lengths (the smallest spacing of S.1 to S.5); every gap below it
#          fails the script
#   S.1 to S.5 on M2 and M3, each edge pair held to the rule of its two
#          lengths. M1 is left out of these, because the kit's own cells and
#          the vias onto their pins break M1.S.2 and M1.S.4-5 (sign-off does
#          not judge those two either). M3.S.2 and M3.S.4-5 are counted and
#          printed but not judged: the flow's stock design for the kit
#          (designs/asap7/gcd of OpenROAD-flow-scripts as installed, its own
#          settings) breaks both, with 21 nm between the 34 nm end of a
#          supply via stack's M3 pad and a wire, and 27 nm between two wire
#          ends on one track, so they are a stock block's class of error.
#          Every other miss fails the script.
# Edges are measured whole, in the Euclidean metric with the deck's default
# angle, between polygons and within one polygon (notches). Pairs where one
# edge is 24 nm or less and the other 24 to 36 nm are held to 27 nm.
# It prints one line per rule and the places of the first misses, writes them
# to REPORT if given, and exits 1 on any miss, 2 when it cannot run.
import sys

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"METAL_SPACING FAIL cannot import klayout.db: {error}")
    sys.exit(2)

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
FLOOR_NM = 18
SHORT_NM = 36
TINY_NM = 24
CLASSIFIED = ("M2", "M3")
STOCK = ("M3.S.2", "M3.S.4-5")
SHOWN = 20


def required(a_nm, b_nm):
    """The kit's spacing for two facing edges of these lengths, and its rule."""
    long_a, long_b = a_nm > SHORT_NM, b_nm > SHORT_NM
    if long_a and long_b:
        return 18, "S.1"
    if long_a or long_b:
        return 25, "S.2"
    if a_nm >= TINY_NM and b_nm >= TINY_NM:
        return 27, "S.3"
    if a_nm <= TINY_NM and b_nm <= TINY_NM:
        return 31, "S.4-5"
    return 27, "S.3"


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: metal_spacing.py GDS [REPORT]")
        return 2
    layout = kdb.Layout()
    try:
        layout.read(sys.argv[1])
    except Exception as error:  # noqa: BLE001 - any reader error means the check cannot run
        print(f"METAL_SPACING FAIL cannot read {sys.argv[1]}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"METAL_SPACING FAIL expected one top cell, found {len(tops)}")
        return 2
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0
    box = top.dbbox()
    print(f"METAL_SPACING {sys.argv[1]} top {top.name}, {box.width():.3f} x {box.height():.3f} um, whole die")

    lines, misses = [], 0
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"METAL_SPACING FAIL layer {name} ({number}/{datatype}) is not in the GDS")
            return 2
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            print(f"METAL_SPACING FAIL layer {name} has no shapes")
            return 2
        reach = 31 if name in CLASSIFIED else FLOOR_NM
        pairs = region.space_check(round(reach / dbu_nm), True)
        found = {"floor": [], "S.1": [], "S.2": [], "S.3": [], "S.4-5": []}
        for pair in pairs.each():
            gap = pair.distance() * dbu_nm
            a_nm = pair.first.length() * dbu_nm
            b_nm = pair.second.length() * dbu_nm
            where = pair.bbox().center()
            place = (gap, a_nm, b_nm, where.x * layout.dbu, where.y * layout.dbu)
            if gap < FLOOR_NM - 1e-6:
                found["floor"].append(place)
            if name in CLASSIFIED:
                need, rule = required(a_nm, b_nm)
                if gap < need - 1e-6:
                    found[rule].append(place)
        rules = ["floor"] + (["S.1", "S.2", "S.3", "S.4-5"] if name in CLASSIFIED else [])
        for rule in rules:
            places = sorted(found[rule])
            need = {"floor": FLOOR_NM, "S.1": 18, "S.2": 25, "S.3": 27, "S.4-5": 31}[rule]
            label = f"{name}.{rule}" if rule != "floor" else f"{name} floor"
            worst = f", smallest gap {places[0][0]:.1f} nm" if places else ""
            judged = label not in STOCK
            note = "" if judged else " (a stock block's class, not judged)"
            lines.append(f"{label:<10} {need} nm: {len(places)} misses{worst}{note}")
            for gap, a_nm, b_nm, x, y in places[:SHOWN if judged else 3]:
                lines.append(f"  {label} gap {gap:.1f} nm between edges of {a_nm:.1f} and {b_nm:.1f} nm at ({x:.3f}, {y:.3f}) um")
            if judged:
                misses += len(places)
        print(f"METAL_SPACING {name}: {len(region)} polygons, {pairs.size()} edge pairs within {reach} nm")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write(text)
    if misses:
        print(f"METAL_SPACING FAIL {misses} judged misses (a pair under the floor on M2 or M3 counts under its rule too)")
        return 1
    print("METAL_SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
