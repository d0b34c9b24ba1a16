# barrow_vpu floorplan: outline from the lane abstract, lanes, pins, channels and taps
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {env['FLOW_DIR']}/common.tcl")
tcl(f"read_db {env['INPUT']}")

block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def ceil_to(value, step):
    return int(math.ceil(value / step - 1e-9)) * step


def floor_to(value, step):
    return int(math.floor(value / step + 1e-9)) * step


tap_cell = env["TAP_CELL"]
site = db.findMaster(tap_cell).getSite()
site_w = site.getWidth()
row_h = site.getHeight()

# outline from the lane abstract
lanes = {}
for inst in block.getInsts():
    match = re.fullmatch(r"u_lane(\d)", inst.getName())
    if match and inst.getMaster().getName() == "vpu_lane":
        lanes[int(match.group(1))] = inst
if sorted(lanes) != list(range(8)):
    sys.exit(f"floorplan: expected u_lane0..u_lane7 of vpu_lane, found {sorted(lanes)}")
lane_master = lanes[0].getMaster()
lane_w = lane_master.getWidth()
lane_h = lane_master.getHeight()

# Heights are whole rows so that every lane starts on a row boundary.
core_margin = 4 * row_h
south_margin = 8 * row_h
channel_h = floor_to(um(float(env["CHANNEL"])), row_h)
north_logic_h = 75 * row_h
row_pitch = ceil_to(lane_h, row_h) + channel_h
die_h = south_margin + 4 * row_pitch + north_logic_h
die_w = int(round(die_h / float(env["ASPECT"])))

west_strip = um(float(env["WEST_STRIP"]))
east_margin = um(2.0)
core_x0 = core_margin
west_x = core_x0 + ceil_to(west_strip, site_w)
east_x = core_x0 + floor_to(die_w - east_margin - lane_w - core_x0, site_w)
spine_w = east_x - (west_x + lane_w)
if spine_w < um(30):
    sys.exit(f"floorplan: spine only {spine_w / dbu:.2f} um wide")

core_w = floor_to(die_w - 2 * core_margin, site_w)
core_h = floor_to(die_h - 2 * core_margin, row_h)
tcl(f"initialize_floorplan -site {site.getName()} "
    f"-die_area {{0 0 {die_w / dbu} {die_h / dbu}}} "
    f"-core_area {{{core_margin / dbu} {core_margin / dbu} {(core_margin + core_w) / dbu} {(core_margin + core_h) / dbu}}}")
tcl(f"source {env['MAKE_TRACKS']}")

# lanes: row r holds u_lane(2r) west (R0) and u_lane(2r+1) east (MY)
lane_rows = []
for row in range(4):
    y = south_margin + row * row_pitch
    for column, (x, orient) in enumerate(((west_x, "R0"), (east_x, "MY"))):
        inst = lanes[2 * row + column]
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
    lane_rows.append(y)
lane_top = [y + lane_h for y in lane_rows]

# Channels above each row are hard blockages over both lane columns, from the west lane edge to the
# core edge on the east, with the middle of the spine left open for the broadcast and its buffers.
# The fourth is the band along the south side of the north region.
channels = []
spine_open_x0 = west_x + lane_w + um(1.08)
spine_open_x1 = east_x - um(1.08)
for row in range(4):
    y0 = lane_top[row]
    y1 = lane_rows[row + 1] if row < 3 else lane_top[row] + channel_h
    odb.dbBlockage_create(block, west_x, y0, spine_open_x0, y1)
    odb.dbBlockage_create(block, spine_open_x1, y0, core_x0 + core_w, y1)
    channels.append((y0, y1))

# The east margin is too narrow for useful logic.
for row in range(4):
    odb.dbBlockage_create(block, east_x + lane_w, lane_rows[row], core_x0 + core_w, lane_top[row])

# Rows are cut out of the blocked areas as well, because the global placer reads blockages wrongly
# when regions are present and is given none (see the placement script).
keep_out = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
            for b in block.getBlockages()]
for row in list(block.getRows()):
    box = row.getBBox()
    cuts = sorted((x0, x1) for x0, y0, x1, y1 in keep_out if y0 <= box.yMin() and box.yMax() <= y1
                  and x0 < box.xMax() and x1 > box.xMin())
    if not cuts:
        continue
    name, site_master, orient = row.getName(), row.getSite(), row.getOrient()
    spacing = row.getSpacing()
    odb.dbRow.destroy(row)
    start = box.xMin()
    pieces = []
    for x0, x1 in cuts:
        pieces.append((start, x0))
        start = max(start, x1)
    pieces.append((start, box.xMax()))
    for index, (x0, x1) in enumerate(pieces):
        x0 = box.xMin() + ceil_to(x0 - box.xMin(), site_w)
        sites = (x1 - x0) // site_w
        if sites > 0:
            odb.dbRow_create(block, f"{name}_{index}", site_master, x0, box.yMin(), orient, "HORIZONTAL",
                             sites, spacing)
north_y = channels[3][1]

# pins
layer_m4 = tech.getDB().getTech().findLayer("M4")
layer_m5 = tech.getDB().getTech().findLayer("M5")
m4_pitch = layer_m4.getPitchY() or layer_m4.getPitch()
m5_pitch = layer_m5.getPitchX() or layer_m5.getPitch()
pin_depth = um(0.24)
m4_track0 = um(0.012)
m5_track0 = um(0.012)


def on_track(value, origin, pitch):
    return origin + int(round((value - origin) / pitch)) * pitch


def place_pin(name, layer, x0, y0, x1, y1):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"floorplan: no port {name}")
    for old in bterm.getBPins():
        odb.dbBPin.destroy(old)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x0, y0, x1, y1)
    bpin.setPlacementStatus("FIRM")


def west_pin(name, y):
    y = on_track(y, m4_track0, m4_pitch)
    width = layer_m4.getWidth()
    place_pin(name, layer_m4, 0, y - width // 2, pin_depth, y + width // 2)
    return y


def north_pin(name, x):
    x = on_track(x, m5_track0, m5_pitch)
    width = layer_m5.getWidth()
    place_pin(name, layer_m5, x - width // 2, die_h - pin_depth, x + width // 2, die_h)
    return x


def bits(name, count):
    return [f"{name}[{i}]" for i in range(count)]


# West edge, south to north. Each row's four samples share the height beside that row, spread
# over it on whole M4 tracks, so the strip slices, the row channel and the lanes line up.
west_pitch = (row_pitch // 256 // m4_pitch) * m4_pitch
west_order = []
middle_names = ["vclk", "ld_valid", "st_valid", "st_ready"]
for row in range(4):
    y = lane_rows[row] + m4_pitch
    names = []
    for sample in range(4 * row, 4 * row + 4):
        names += [f"ld_data[{32 * sample + bit}]" for bit in range(16)]
        names += [f"ld_data[{32 * sample + 16 + bit}]" for bit in range(16)]
        names += [f"st_data[{32 * sample + bit}]" for bit in range(16)]
        names += [f"st_data[{32 * sample + 16 + bit}]" for bit in range(16)]
    if len(names) * west_pitch > row_pitch:
        sys.exit("floorplan: a row's west pins do not fit beside it")
    for name in names:
        west_pin(name, y)
        west_order.append(name)
        y += west_pitch
    # The clock and the load and store handshakes enter in the middle of the edge, in the gap between
    # sample 7 and sample 8, so that no strip slice lies more than half the edge from them.
    if row == 1:
        middle_pitch = 4 * m4_pitch
        y = y - west_pitch + middle_pitch
        for name in middle_names:
            west_pin(name, y)
            west_order.append(name)
            y += middle_pitch
        if y > lane_rows[2] + m4_pitch - middle_pitch // 2:
            sys.exit("floorplan: the middle pins do not fit between sample 7 and sample 8")

north_names = ["ops_valid", "ops_ready", *bits("ops_data", 48), "vrst_n"]
control_pitch = 6 * m4_pitch
y = north_y + m4_pitch
for name in north_names:
    west_pin(name, y)
    west_order.append(name)
    y += control_pitch
if y > die_h - core_margin:
    sys.exit("floorplan: control pins run past the north end of the west edge")

# North edge: AHB-Lite from the west, scan from the east end of the spine onwards.
ahb_names = ["hclk", "hrst_n", "ahb_hsel", *bits("ahb_haddr", 32), *bits("ahb_htrans", 2), "ahb_hwrite",
             *bits("ahb_hsize", 3), *bits("ahb_hburst", 3), *bits("ahb_hprot", 4), "ahb_hmastlock", "ahb_hready",
             *bits("ahb_hwdata", 32), *bits("ahb_hrdata", 32), "ahb_hreadyout", "ahb_hresp"]
scan_in = sorted((b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in")),
                 key=lambda n: int(re.search(r"\d+", n).group()) if "[" in n else 0)
scan_out = sorted((b.getName() for b in block.getBTerms() if b.getName().startswith("scan_out")),
                  key=lambda n: int(re.search(r"\d+", n).group()) if "[" in n else 0)
scan_names = ["scan_en", "scan_mode", *scan_in, *scan_out]
north_pitch = 6 * m5_pitch
x = west_x
for name in ahb_names:
    north_pin(name, x)
    x += north_pitch
ahb_end = x
x = west_x + lane_w + spine_w // 2
for name in scan_names:
    north_pin(name, x)
    x += north_pitch
if x > die_w - core_margin or ahb_end > west_x + lane_w + spine_w // 2:
    sys.exit("floorplan: north pins overlap or run off the edge")

unplaced = [b.getName() for b in block.getBTerms()
            if b.getSigType() not in ("POWER", "GROUND") and not b.getBPins()]
if unplaced:
    sys.exit(f"floorplan: ports without a place: {unplaced[:10]}")

# West edge capacity on its horizontal pin layers
m6 = tech.getDB().getTech().findLayer("M6")
tracks = (die_h - 2 * core_margin) // m4_pitch + (die_h - 2 * core_margin) // m6.getPitch()
print(f"west edge: {len(west_order)} pins, {tracks} M4+M6 tracks, pitch {west_pitch / dbu:.3f} um "
      f"(samples) and {control_pitch / dbu:.3f} um (control)")

# taps
halo = um(1.08)
tcl(f"tapcell -distance {env['TAP_DISTANCE']} -tapcell_master {tap_cell} -endcap_master {tap_cell} "
    f"-halo_width_x {halo / dbu} -halo_width_y {halo / dbu}")

report_dir = env["REPORT_DIR"]
os.makedirs(report_dir, exist_ok=True)
summary = [
    f"die_um {die_w / dbu:.3f} {die_h / dbu:.3f}",
    f"aspect {die_h / die_w:.4f}",
    f"lane_um {lane_w / dbu:.3f} {lane_h / dbu:.3f}",
    f"west_strip_um {(west_x - core_x0) / dbu:.3f}",
    f"spine_um {spine_w / dbu:.3f}",
    f"channel_um {channel_h / dbu:.3f}",
    f"north_region_um {(die_h - north_y) / dbu:.3f}",
    f"west_pins {len(west_order)} pitch_um {west_pitch / dbu:.3f} control_pitch_um {control_pitch / dbu:.3f}",
    f"west_tracks_m4_m6 {tracks}",
]
with open(os.path.join(report_dir, "floorplan.txt"), "w") as out:
    out.write("\n".join(summary) + "\n")
print("\n".join(summary))

design.writeDb(env["OUTPUT"])
