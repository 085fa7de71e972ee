# Horizontal wires across a vertical cut, from the global routing guides, and the
# registers that drive the long ones
# openroad -python -exit scripts/wire_sources.py DB GUIDES X_UM [Y_MAX_UM]
import collections
import re
import sys

import odb

database, guides, cut = sys.argv[1], sys.argv[2], float(sys.argv[3])
y_max = float(sys.argv[4]) if len(sys.argv) > 4 else 86.0
long_span = 50.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
x_cut, y_cut = cut * dbu, y_max * dbu

# Guides that cross the cut on a horizontal layer
crossings = {}
spans = {}
name, boxes = None, []
with open(guides) as handle:
    for line in handle:
        fields = line.split()
        if fields == ["("]:
            boxes = []
        elif fields == [")"]:
            count = sum(1 for x0, y0, x1, y1, layer in boxes
                        if layer in ("M2", "M4", "M6") and x0 < x_cut < x1 and y1 <= y_cut)
            if count:
                xs = [box[0] for box in boxes] + [box[2] for box in boxes]
                crossings[name] = count
                spans[name] = (max(xs) - min(xs)) / dbu
        elif len(fields) == 5:
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        elif len(fields) == 1:
            name = fields[0]
        else:
            sys.exit(f"WIRE_SOURCES FAIL unparsed line in {guides}: {line.strip()}")
if not crossings:
    sys.exit(f"WIRE_SOURCES FAIL no guide crosses x = {cut} um")

print(f"WIRE_SOURCES {len(crossings)} nets, {sum(crossings.values())} horizontal track crossings "
      f"at x = {cut} um below y = {y_max} um")
classes = collections.Counter()
for net, count in crossings.items():
    span = spans[net]
    label = next(text for limit, text in ((20, "under 20"), (50, "20 to 50"), (100, "50 to 100"),
                                          (200, "100 to 200"), (1e9, "200 or more")) if span < limit)
    classes[label] += count
print("crossings by the net's span (um): " + ", ".join(f"{key} {value}" for key, value in classes.items()))


# Driving register of a net, through combinational cells
def pattern(text):
    text = text.replace("\\", "")
    text = re.sub(r"\[\d+\]", "[]", text)
    text = re.sub(r"\$_.*", "", text)
    return re.sub(r"g_ways\[\]\.g_sets\[\]\.u_entry", "entry", text)


def source(net, depth=0):
    driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is None:
        return "port " + pattern(net.getName())
    master = driver.getMaster()
    if master.isSequential() or master.isBlock():
        return pattern(driver.getName())
    if depth >= 8:
        return "logic 8 or more cells deep"
    for iterm in driver.getITerms():
        below = iterm.getNet()
        if iterm.isInputSignal() and below is not None and below.getSigType() not in ("POWER", "GROUND"):
            found = source(below, depth + 1)
            if not found.startswith("logic"):
                return found
    return "logic 8 or more cells deep"


sources = collections.Counter()
for net_name, span in spans.items():
    if span < long_span:
        continue
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"WIRE_SOURCES FAIL net {net_name} of the guides is not in {database}")
    sources[source(net)] += 1
print(f"nets of {long_span:.0f} um or more across the cut: {sum(sources.values())}, by driving register (first 20):")
for key, value in sources.most_common(20):
    print(f"  {value:5d} {key}")
