"""Hold the placed lane and the flow's settings to the floorplan and scan targets (openroad -python)."""

import argparse
import re
import sys
import tomllib

import odb


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def layer_range(text):
    low, high = text.split("-")
    return layer_number(low), layer_number(high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--utilization", type=float, required=True, help="target, as a fraction")
    parser.add_argument("--tolerance", type=float, default=3.0, help="points of utilization")
    parser.add_argument("--placed", help="the placed database, when odb is a later stage: the target holds there")
    parser.add_argument("--growth", type=float, default=2.0, help="points that utilization may grow after placement")
    parser.add_argument("--signal-layers", required=True, help="the flow's signal routing layers, e.g. M2-M6")
    parser.add_argument("--clock-layers", required=True, help="the flow's clock routing layers")
    parser.add_argument("--macro-halo", type=float, required=True, help="keep-out around each macro, um")
    parser.add_argument("--tap-distance", type=float, default=30.0, help="kit's tap distance along a well, um")
    parser.add_argument("--limits", default="signoff/vpu_lane.limits.toml")
    parser.add_argument("--orientation", default="MY", help="macro orientation on the west (outer) edge")
    args = parser.parse_args()

    failures = []
    notes = []

    database = odb.dbDatabase.create()
    database = odb.read_db(database, args.odb)
    if database is None:
        sys.exit(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    def um(value):
        return value / dbu

    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]

    # Utilization: cells, taps and macros over the core, at placement and at this stage
    def utilization_of(chip_block):
        used = 0
        for inst in chip_block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
                continue
            used += master.getWidth() * master.getHeight()
        area = chip_block.getCoreArea()
        return 100.0 * used / (area.dx() * area.dy())

    utilization = utilization_of(block)
    target = 100.0 * args.utilization
    placed = utilization
    if args.placed:
        placed_database = odb.read_db(odb.dbDatabase.create(), args.placed)
        if placed_database is None:
            sys.exit(f"cannot read {args.placed}")
        placed = utilization_of(placed_database.getChip().getBlock())
        notes.append(f"utilization {placed:.1f}% placed, {utilization:.1f}% here (growth {utilization - placed:+.1f} points)")
        if utilization - placed > args.growth:
            failures.append(f"utilization grew {utilization - placed:.1f} points after placement, more than {args.growth}")
    notes.append(f"utilization {placed:.1f}% at placement (target {target:.0f}%, core {um(core.dx()):.3f} x {um(core.dy()):.3f} um)")
    if abs(placed - target) > args.tolerance:
        failures.append(f"utilization {placed:.1f}% at placement is off the target {target:.0f}% by more than {args.tolerance} points")

    # SLVT share of the standard cells
    logic = [inst for inst in cells if not inst.getMaster().getName().startswith(("FILLER", "TAPCELL", "DECAP"))]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    notes.append(f"SLVT {slvt} of {len(logic)} cells ({100.0 * slvt / len(logic):.1f}%, at most 25%)")
    if slvt > 0.25 * len(logic):
        failures.append(f"SLVT is {100.0 * slvt / len(logic):.1f}% of the cells, over 25%")

    # Macros on the outer edge, pins inward
    if not macros:
        failures.append("no macro in the design")
    for macro in macros:
        box = macro.getBBox()
        name = macro.getName()
        if macro.getOrient() != args.orientation:
            failures.append(f"macro {name} is {macro.getOrient()}, not {args.orientation}")
        if box.xMin() != core.xMin():
            failures.append(f"macro {name} stands at x = {um(box.xMin()):.3f} um, not on the west core edge ({um(core.xMin()):.3f} um)")
        if box.yMin() < core.yMin() or box.yMax() > core.yMax() or box.xMax() > core.xMax():
            failures.append(f"macro {name} leaves the core")
        if not macro.isFixed():
            failures.append(f"macro {name} is not fixed")
        pin_sides = set()
        for mterm in macro.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for iterm in macro.getITerms():
                if iterm.getMTerm().getName() == mterm.getName():
                    pin = iterm.getBBox()
                    pin_sides.add("east" if pin.xMax() == box.xMax() else "west" if pin.xMin() == box.xMin() else "inside")
                    break
        if pin_sides != {"east"}:
            failures.append(f"macro {name} has pins facing {sorted(pin_sides)}, not only east (inward)")

    # Cells inside macro keep-outs
    halo = round(args.macro_halo * dbu)
    keepouts = []
    for macro in macros:
        box = macro.getBBox()
        keepouts.append((macro.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in cells:
        if not inst.isPlaced():
            failures.append(f"cell {inst.getName()} is not placed")
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} in the keep-out of {name}")
    if intruders:
        failures.append(f"{len(intruders)} cells inside macro keep-outs, e.g. {intruders[0]}")

    # Pin sides
    north_ports = re.compile(r"^(ld_data|st_data)\[\d+\]$")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        placed = [pin.getBBox() for pin in bterm.getBPins()]
        if not placed:
            failures.append(f"port {name} has no pin")
            continue
        box = placed[0]
        if box.yMax() == die.yMax():
            side = "north"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMin() == die.yMin():
            side = "south"
        else:
            side = "west"
        expected = "north" if north_ports.match(name) else "east"
        if side != expected:
            failures.append(f"port {name} is on the {side} edge, not the {expected}")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                number = layer_number(shape.getTechLayer().getName())
                if not 2 <= number <= 6:
                    failures.append(f"port {name} is on {shape.getTechLayer().getName()}, outside M2 to M6")

    # Routing layers in the settings against the partition's limit
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    top_layer = limits.get("routing", {}).get("top_layer", "M6")
    for label, text in (("signal", args.signal_layers), ("clock", args.clock_layers)):
        low, high = layer_range(text)
        if high > layer_number(top_layer):
            failures.append(f"the flow routes {label} nets up to M{high}, above the limit {top_layer}")
    notes.append(f"routing layers: signal {args.signal_layers}, clock {args.clock_layers}, limit {top_layer}")

    # Taps within the kit's distance along both wells of each cell
    rows = {}
    for inst in cells:
        if inst.getMaster().getType() == "CORE_WELLTAP":
            box = inst.getBBox()
            rows.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) / 2)
    row_height = cells[0].getMaster().getHeight() if cells else 0
    reach = args.tap_distance * dbu
    far = 0
    for inst in cells:
        if inst.getMaster().getType() == "CORE_WELLTAP":
            continue
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        for neighbour in (box.yMin() - row_height, box.yMin() + row_height):
            taps = rows.get(box.yMin(), []) + rows.get(neighbour, [])
            if not taps or min(abs(centre - tap) for tap in taps) > reach:
                far += 1
                break
    if far:
        failures.append(f"{far} cells lie beyond {args.tap_distance} um of a tap along one of their wells")

    # Scan: every flop a scan flop, its enable and every clock gate's test pin on scan_en
    def source_port(net, depth=0):
        if net is None or depth > 64:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                master = iterm.getInst().getMaster().getName()
                if master.startswith(("BUF", "HB")):
                    for other in iterm.getInst().getITerms():
                        if other.isInputSignal():
                            return source_port(other.getNet(), depth + 1)
        return None

    plain = [inst.getName() for inst in cells if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
    if plain:
        failures.append(f"{len(plain)} flops without scan, e.g. {plain[0]}")
    scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
    gates = [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]
    enables = {}
    for inst in scan_flops + gates:
        net = inst.findITerm("SE").getNet()
        if net is None:
            port = None
        else:
            if net.getName() not in enables:
                enables[net.getName()] = source_port(net)
            port = enables[net.getName()]
        if port != "scan_en":
            failures.append(f"{inst.getName()} has its SE on {port}, not scan_en")
            break
    notes.append(f"scan: {len(scan_flops)} scan flops, {len(gates)} clock gates, {len(plain)} plain flops")

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
