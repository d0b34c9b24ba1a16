# Floorplan targets of the placed barrow_vpu: outline, lanes, channels, pins and routing layers
import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff"))
import pin_order  # noqa: E402

parser = argparse.ArgumentParser(description="check the placed top against its floorplan targets")
parser.add_argument("odb")
parser.add_argument("--aspect", type=float, default=1.8, help="height over width")
parser.add_argument("--aspect-tolerance", type=float, default=0.01)
parser.add_argument("--channel-max", type=float, default=12.0, help="um")
parser.add_argument("--signal-layers", required=True, help="the flow's setting, e.g. M2-M7")
parser.add_argument("--clock-layers", required=True)
parser.add_argument("--top-layer", default="M7")
parser.add_argument("--pin-order", default="doc/pin_order.rst", help="the committed pin order section")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def bits(name, count):
    return [f"{name}[{i}]" for i in range(count)]


# Outline
die = block.getDieArea()
aspect = die.dy() / die.dx()
print(f"outline {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {aspect:.4f}")
if abs(aspect / args.aspect - 1) > args.aspect_tolerance:
    fail(f"aspect {aspect:.4f} is off {args.aspect} by more than {100 * args.aspect_tolerance:.0f}%")

# Lanes: row r holds u_lane(2r) in the west column (R0) and u_lane(2r+1) in the east column (MY)
lanes = {}
for inst in block.getInsts():
    match = re.fullmatch(r"u_lane(\d)", inst.getName())
    if match and inst.getMaster().getName() == "vpu_lane":
        lanes[int(match.group(1))] = inst
if sorted(lanes) != list(range(8)):
    fail(f"lanes found: {sorted(lanes)}")
    sys.exit(1)
box = {index: inst.getBBox() for index, inst in lanes.items()}
west_x = {box[i].xMin() for i in range(0, 8, 2)}
east_x = {box[i].xMin() for i in range(1, 8, 2)}
if len(west_x) != 1 or len(east_x) != 1 or max(west_x) >= min(east_x):
    fail(f"lanes are not in two columns (west x {sorted(west_x)}, east x {sorted(east_x)})")
for index, inst in lanes.items():
    expected = "R0" if index % 2 == 0 else "MY"
    if inst.getOrient() != expected:
        fail(f"u_lane{index} is {inst.getOrient()}, expected {expected}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"u_lane{index} is not fixed ({inst.getPlacementStatus()})")
for row in range(4):
    if box[2 * row].yMin() != box[2 * row + 1].yMin():
        fail(f"row {row}: u_lane{2 * row} and u_lane{2 * row + 1} do not share a row")
    if row and box[2 * row].yMin() <= box[2 * row - 2].yMax():
        fail(f"row {row} does not stand above row {row - 1}")

# Channels: the gap above rows 0 to 2, and the band over row 3 (a placement blockage)
row_top = [box[2 * row].yMax() for row in range(4)]
channels = []
for row in range(3):
    channels.append((row_top[row], box[2 * row + 2].yMin()))
# Global route moves the lanes of rows 1 and 3 onto the M4 tracks, by up to one track.
track = block.getDbUnitsPerMicron() * 0.048
band = [b.getBBox() for b in block.getBlockages() if abs(b.getBBox().yMin() - row_top[3]) <= track]
if not band:
    fail("no cell-free band along the south side of the north region")
else:
    channels.append((row_top[3], max(b.yMax() for b in band)))
for row, (y0, y1) in enumerate(channels):
    height = (y1 - y0) / dbu
    print(f"channel above row {row}: {height:.3f} um")
    if height > args.channel_max + 1e-6:
        fail(f"channel above row {row} is {height:.3f} um high, more than {args.channel_max}")
columns = [(box[0].xMin(), box[0].xMax()), (box[1].xMin(), box[1].xMax())]
inside = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    cell = inst.getBBox()
    for row, (y0, y1) in enumerate(channels):
        for x0, x1 in columns:
            if cell.xMin() < x1 and cell.xMax() > x0 and cell.yMin() < y1 and cell.yMax() > y0:
                inside.setdefault(row, []).append(inst.getName())
for row, names in sorted(inside.items()):
    fail(f"channel above row {row} holds {len(names)} cells, e.g. {names[:3]}")

# Pins
# west, south to north: per sample ld I, ld Q, st I, st Q, each from bit 0 up
west_order = []
for sample in range(16):
    west_order += [f"ld_data[{32 * sample + bit}]" for bit in range(32)]
    west_order += [f"st_data[{32 * sample + bit}]" for bit in range(32)]
    # the clock and the load and store handshakes sit between sample 7 and sample 8
    if sample == 7:
        west_order += ["vclk", "ld_valid", "st_valid", "st_ready"]
west_order += ["ops_valid", "ops_ready", *bits("ops_data", 48), "vrst_n"]
ahb = ["hclk", "hrst_n"] + sorted(b.getName() for b in block.getBTerms() if b.getName().startswith("ahb_"))
scan = sorted(b.getName() for b in block.getBTerms() if b.getName().startswith("scan_"))


def pin_box(name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        fail(f"port {name} is missing or not placed")
        return None
    return bterm.getBPins()[0].getBBox()


west_y = []
for name in west_order:
    pin = pin_box(name)
    if pin is None:
        continue
    if pin.xMin() != die.xMin():
        fail(f"{name} is not on the west edge")
    west_y.append((pin.yMin(), name))
out_of_order = [name for (y, name), (y_prev, _) in zip(west_y[1:], west_y[:-1]) if y <= y_prev]
if out_of_order:
    fail(f"{len(out_of_order)} west pins out of order, first {out_of_order[0]}")
north_x = {}
for group, names in (("AHB-Lite", ahb), ("scan", scan)):
    for name in names:
        pin = pin_box(name)
        if pin is None:
            continue
        if pin.yMax() != die.yMax():
            fail(f"{name} is not on the north edge")
        north_x.setdefault(group, []).append(pin.xMin())
if north_x.get("AHB-Lite") and north_x.get("scan") and max(north_x["AHB-Lite"]) >= min(north_x["scan"]):
    fail("AHB-Lite pins are not all west of the scan pins on the north edge")
listed = set(west_order) | set(ahb) | set(scan)
stray = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND") and b.getName() not in listed]
if stray:
    fail(f"ports without a planned edge: {stray[:5]}")
print(f"pins: {len(west_y)} west, {len(north_x.get('AHB-Lite', []))} AHB-Lite and {len(north_x.get('scan', []))} scan north")

# The written pin order: the section in doc/ must be what this layout gives, to the last digit
for problem in pin_order.compare(pin_order.section(block), args.pin_order):
    fail(f"pin order: {problem}")
print(f"pin order: layout compared with {args.pin_order}")

# Routing layers: the flow's settings and what the database holds
db_tech = design.getTech().getDB().getTech()
limit = db_tech.findLayer(args.top_layer).getRoutingLevel()
for kind, setting in (("signal", args.signal_layers), ("clock", args.clock_layers)):
    top = setting.split("-")[-1]
    layer = db_tech.findLayer(top)
    if layer is None or layer.getRoutingLevel() > limit:
        fail(f"{kind} routing setting {setting} reaches above {args.top_layer}")
if block.getMaxRoutingLayer() > limit:
    fail(f"database allows signal routing up to level {block.getMaxRoutingLayer()}, above {args.top_layer}")
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > limit:
            fail(f"net {net.getName()} is routed on {layer.getName()}")
            break
print(f"routing layers: {routed} routed nets read, limit {args.top_layer}")

# SLVT share of the standard cells
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(("FILLER", "TAPCELL", "DECAP"))]
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
print(f"SLVT {slvt} of {len(cells)} cells ({100.0 * slvt / len(cells):.1f}%, at most 25%)")
if slvt > 0.25 * len(cells):
    fail(f"SLVT is {100.0 * slvt / len(cells):.1f}% of the cells, over 25%")

print("check_floorplan_top: " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
sys.exit(1 if failures else 0)
