# Router markers against sign-off's DRC windows

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

# Stream numbers of V1 to V9 in the kit's layer map
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}
# Marker types that the reroute stage acts on when two nets meet (REROUTE_MARKER_TYPES)
ACTED_TYPES = ("Short", "Metal Spacing")
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
EPSILON = 1e-6

# Arguments
parser = argparse.ArgumentParser(description="Place the router checker's markers against sign-off's DRC windows")
parser.add_argument("report", help="checker report, as check_drc writes it or as the splice lists it")
parser.add_argument("--database", required=True, help="database of the checked layout, .odb")
parser.add_argument("--drc", required=True, help="sign-off's drc folder, with window*.gds and violations.txt")
parser.add_argument("--log", help="reroute stage log: sort the markers as the stage did and keep its other markers")
parser.add_argument("--before-database", help="database before a metal ECO, to find the ECO's new wiring")
parser.add_argument("--eco-nets", help="the ECO's eco_nets.txt, needed with --before-database")
parser.add_argument("--route-summary", help="the ECO's route_summary.txt, whose wire added the new wiring must equal")
parser.add_argument("--earlier-report", help="checker report of the earlier level, to find markers that predate")
parser.add_argument("--earlier-drc", help="sign-off's drc folder of the earlier level, for deck markers that predate")
parser.add_argument("--trace", action="store_true", help="print one line for each marker")
parser.add_argument("--window-um", type=float, default=10.0, help="pitch that sets the window grid's columns and rows")
parser.add_argument("--margin-um", type=float, default=0.6, help="margin of shapes around each window")
parser.add_argument("--place-um", type=float, default=0.05, help="largest gap between the boxes of one place")
parser.add_argument("--region-um", type=float, default=3.99, help="pitch of the checker's region grid")
arguments = parser.parse_args()


# Reporting
def say(text):
    print(f"route_markers: {text}", flush=True)


def stop(text):
    print(f"route_markers: FAIL: {text}", flush=True)
    sys.exit(1)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        stop(f"{what} {path} does not exist")
    return path


# Box tests in um, edges included
def touches(a, b):
    return a[0] <= b[2] + EPSILON and b[0] <= a[2] + EPSILON and a[1] <= b[3] + EPSILON and b[1] <= a[3] + EPSILON


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def inside(a, b):
    return a[0] >= b[0] - EPSILON and a[1] >= b[1] - EPSILON and a[2] <= b[2] + EPSILON and a[3] <= b[3] + EPSILON


def grown(box, size):
    return (box[0] - size, box[1] - size, box[2] + size, box[3] + size)


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3], 0.0)


class Buckets:
    """Boxes binned on a square grid, for touch queries"""

    def __init__(self, pitch):
        self.pitch = pitch
        self.entries = []
        self.bins = collections.defaultdict(list)

    def keys(self, box):
        for column in range(math.floor(box[0] / self.pitch), math.floor(box[2] / self.pitch) + 1):
            for row in range(math.floor(box[1] / self.pitch), math.floor(box[3] / self.pitch) + 1):
                yield column, row

    def add(self, box, item):
        self.entries.append((box, item))
        for key in self.keys(box):
            self.bins[key].append(len(self.entries) - 1)

    def touching(self, box):
        found = set()
        for key in self.keys(box):
            found.update(index for index in self.bins.get(key, ()) if touches(box, self.entries[index][0]))
        return [self.entries[index] for index in sorted(found)]


# Parse a checker report, in either of its two forms
MARKER_TYPE = re.compile(r"^violation type: (.+?)\s*$")
MARKER_SOURCES = re.compile(r"^\s+srcs:(.*)$")
MARKER_BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$")
LISTED_MARKER = re.compile(r"^(.+?) on (\S+) at \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)\s*$")
SOURCE = re.compile(r"^(\w+):(\S+)$")


def read_report(path):
    markers = []
    pending = None
    with open(need_file(path, "checker report")) as listing:
        for number, line in enumerate(listing, 1):
            where = f"{path} line {number}"
            if not line.strip():
                continue
            match = MARKER_TYPE.match(line)
            if match:
                if pending is not None:
                    stop(f"{where}: marker of line {pending['line']} has no bbox line")
                pending = {"type": match.group(1), "line": number, "sources": None}
                continue
            match = MARKER_SOURCES.match(line)
            if match:
                if pending is None or pending["sources"] is not None:
                    stop(f"{where}: srcs line outside a marker: {line.rstrip()}")
                sources = []
                for token in match.group(1).split():
                    parsed = SOURCE.match(token)
                    if not parsed:
                        stop(f"{where}: cannot read source {token!r}")
                    sources.append((parsed.group(1), parsed.group(2)))
                pending["sources"] = sources
                continue
            match = MARKER_BOX.match(line)
            if match:
                if pending is None or pending["sources"] is None:
                    stop(f"{where}: bbox line outside a marker: {line.rstrip()}")
                box = tuple(float(value) for value in match.groups()[:4])
                markers.append(dict(pending, box=box, layer=match.group(5)))
                pending = None
                continue
            match = LISTED_MARKER.match(line)
            if match and pending is None:
                box = tuple(float(value) for value in match.groups()[2:6])
                markers.append({"type": match.group(1), "line": number, "sources": None, "box": box,
                                "layer": match.group(2)})
                continue
            stop(f"{where}: cannot parse {line.rstrip()!r}")
    if pending is not None:
        stop(f"{path}: marker of line {pending['line']} ends without a bbox line")
    for marker in markers:
        if marker["box"][0] > marker["box"][2] or marker["box"][1] > marker["box"][3]:
            stop(f"{path} line {marker['line']}: box {marker['box']} is inverted")
    return markers


markers = read_report(arguments.report)
say(f"read {len(markers)} markers from {arguments.report}")
if not markers:
    stop(f"{arguments.report} holds no marker")

# Read sign-off's windows, deck markers and judged rules
drc = arguments.drc.rstrip("/")
if not os.path.isdir(drc):
    stop(f"drc folder {drc} does not exist")
signoff_report = need_file(os.path.join(os.path.dirname(drc), "report.json"), "sign-off report")
violations_path = need_file(os.path.join(drc, "violations.txt"), "deck markers")
window_files = sorted(glob.glob(os.path.join(drc, "window*.gds")),
                      key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or -1))
if not window_files:
    stop(f"no window*.gds in {drc}")
with open(signoff_report) as source:
    checks = json.load(source).get("checks", {})
drc_check = checks.get("drc")
if not drc_check:
    stop(f"{signoff_report} has no drc check")
counted = None
for note in drc_check.get("notes", []):
    found = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
    if found:
        counted = (int(found.group(1)), int(found.group(2)))
if counted is None:
    stop(f"{signoff_report} does not say on how many windows the deck ran")
judged_rules = {item["name"][5:] for item in drc_check.get("items", []) if item.get("name", "").startswith("rule/")}


def read_violations(path):
    found = []
    with open(need_file(path, "deck markers")) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 5:
                    raise ValueError
                found.append((words[0], tuple(float(value) for value in words[1:])))
            except ValueError:
                stop(f"{path} line {number}: cannot parse {line.rstrip()!r}")
    return found


deck = read_violations(violations_path)
say(f"read {len(deck)} deck markers in {len({rule for rule, _ in deck})} rules, "
    f"{len(judged_rules)} judged ({', '.join(sorted(judged_rules)) or 'none'}), the others stock")

# Open the database
import odb  # noqa: E402

need_file(arguments.database, "database")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
if block is None:
    stop(f"{arguments.database} has no block")
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
die = (die.xMin() / unit, die.yMin() / unit, die.xMax() / unit, die.yMax() / unit)
say(f"read {arguments.database}, die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um")


def um_box(item, x=0, y=0):
    return ((item.xMin() + x) / unit, (item.yMin() + y) / unit, (item.xMax() + x) / unit, (item.yMax() + y) / unit)


# Lay the window grid over the die
columns = math.ceil((die[2] - die[0]) / arguments.window_um - EPSILON)
rows = math.ceil((die[3] - die[1]) / arguments.window_um - EPSILON)
cell_width = (die[2] - die[0]) / columns
cell_height = (die[3] - die[1]) / rows
if columns * rows != counted[1]:
    stop(f"a grid of {columns} by {rows} cells is not the {counted[1]} windows that sign-off names")
say(f"window grid {columns} columns by {rows} rows, {cell_width:.3f} by {cell_height:.3f} um")


def cell_box(column, row):
    return (die[0] + column * cell_width, die[1] + row * cell_height,
            die[0] + (column + 1) * cell_width, die[1] + (row + 1) * cell_height)


# Place each window file on the grid cell of its via shapes' extent
import klayout.db as kdb  # noqa: E402

windows = {}
for path in window_files:
    number = int(re.sub(r"\D", "", os.path.basename(path)))
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    extent = kdb.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            extent += top.bbox_per_layer(index)
    if extent.empty():
        stop(f"{path} holds no via shape")
    extent = (extent.left * layout.dbu, extent.bottom * layout.dbu, extent.right * layout.dbu, extent.top * layout.dbu)
    column = math.floor(((extent[0] + extent[2]) / 2 - die[0]) / cell_width)
    row = math.floor(((extent[1] + extent[3]) / 2 - die[1]) / cell_height)
    box = cell_box(column, row)
    # Accept shapes that reach past the margin, as large supply vias do, and windows at the die's edge, which
    # hold fewer vias, but no extent that spans two cells
    common = (max(extent[0], box[0]), max(extent[1], box[1]), min(extent[2], box[2]), min(extent[3], box[3]))
    share = max(common[2] - common[0], 0) * max(common[3] - common[1], 0) / (cell_width * cell_height)
    if not inside(extent, grown(box, 2 * arguments.margin_um)) or share < 0.5:
        stop(f"{path}: via extent {tuple(round(v, 3) for v in extent)} does not fit grid cell ({column}, {row})")
    if (column, row) in windows.values():
        stop(f"{path} falls on cell ({column}, {row}) of another window")
    windows[number] = (column, row)
if len(windows) != counted[0]:
    stop(f"{len(windows)} window files, but sign-off says the deck ran on {counted[0]}")
window_boxes = {number: cell_box(*place) for number, place in windows.items()}
say(f"placed {len(windows)} windows: " + ", ".join(f"{n} {windows[n]}" for n in sorted(windows)))


def window_of(box, straddle=False):
    """The window that holds a box whole, or None; with straddle, also a box that windows side by side hold"""
    for number, cell in window_boxes.items():
        if inside(box, cell):
            return number
    if not straddle:
        return None
    corners = [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
    holders = []
    for x, y in corners:
        holder = [n for n, cell in window_boxes.items() if inside((x, y, x, y), cell)]
        if not holder:
            return None
        holders.append(holder[0])
    return min(holders)


def margin_of(box):
    for number, cell in window_boxes.items():
        if inside(box, grown(cell, arguments.margin_um)):
            return number
    return None


# Hold the deck's markers to the windows
deck_index = Buckets(1.0)
deck_inside = deck_across = deck_margin = 0
deck_by_window = collections.Counter()
for rule, box in deck:
    deck_index.add(box, (rule, box))
    number = window_of(box)
    if number is not None:
        deck_inside += 1
        deck_by_window[number] += 1
    elif window_of(box, straddle=True) is not None:
        deck_across += 1
    elif margin_of(box) is not None:
        deck_margin += 1
    else:
        stop(f"deck marker {rule} at {box} lies in no window or margin; a window is misplaced")
say(f"deck markers: {deck_inside} inside one window, {deck_across} across two windows side by side, "
    f"{deck_margin} in a window's {arguments.margin_um} um margin")

# Index macros, fill and tap cells, and the supply grid
macros = []
fill_index = Buckets(2.0)
cell_index = Buckets(2.0)
for instance in block.getInsts():
    master = instance.getMaster()
    box = um_box(instance.getBBox())
    if master.isBlock():
        macros.append((instance.getName(), box))
    elif master.getName().startswith(FILL_PREFIXES):
        fill_index.add(box, instance.getName())
    else:
        cell_index.add(box, instance)
supply_nets = set()
supply_index = collections.defaultdict(lambda: Buckets(2.0))
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    supply_nets.add(net.getName())
    for swire in net.getSWires():
        for item in swire.getWires():
            if item.isVia():
                via = item.getTechVia() or item.getBlockVia()
                x, y = item.getViaXY()
                for shape in via.getBoxes():
                    supply_index[shape.getTechLayer().getName()].add(um_box(shape, x, y), net.getName())
            else:
                supply_index[item.getTechLayer().getName()].add(um_box(item), net.getName())
say(f"indexed {len(macros)} macros and the supply nets {', '.join(sorted(supply_nets))}")


def wire_shapes(wire):
    """Segments, via shapes and patches of a wire as (layer, box in um, kind, length in um, key)"""
    shapes = []
    walk, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    walk.begin(wire)
    while walk.getNextPath(path):
        while walk.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer() is not None:
                        shapes.append((part.getTechLayer().getName(), um_box(part, x, y), "via", 0.0,
                                       ("via", via.getName(), x, y)))
            else:
                length = (max(item.getDX(), item.getDY()) - min(item.getDX(), item.getDY())) / unit
                shapes.append((item.getTechLayer().getName(), um_box(item), "segment", length,
                               ("segment", item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(),
                                item.yMax())))
    # Add the router's patches, which the path walk leaves out; their corners are offsets from the last point
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = 0
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif operation == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif operation == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getBottomLayer() if layer.getName() == via.getTopLayer().getName() else via.getTopLayer()
        elif operation == odb.dbWireDecoder.RECT:
            start = decoder.getJunctionId()
            offsets = [wire.getData(start + index) for index in range(4)]
            rect = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            box = (min(rect[0], rect[2]) / unit, min(rect[1], rect[3]) / unit, max(rect[0], rect[2]) / unit,
                   max(rect[1], rect[3]) / unit)
            shapes.append((layer.getName(), box, "patch", 0.0, ("patch", layer.getName()) + rect))
        operation = decoder.next()
    return shapes


# Find the ECO's new wiring as the shapes of the changed nets that the earlier database lacks
eco_shapes = []
eco_kinds = {}
if arguments.before_database:
    need_file(arguments.before_database, "database before the ECO")
    with open(need_file(arguments.eco_nets, "ECO net list")) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2 or words[0] not in ("new", "tapped", "rewired"):
                stop(f"{arguments.eco_nets} line {number}: cannot parse {line.rstrip()!r}")
            eco_kinds[words[1]] = words[0]
    before = odb.dbDatabase.create()
    odb.read_db(before, arguments.before_database)
    before_block = before.getChip().getBlock()
    say(f"read {arguments.before_database} and {len(eco_kinds)} changed nets from {arguments.eco_nets}")
    added = collections.Counter()
    for name, kind in eco_kinds.items():
        net = block.findNet(name)
        if net is None:
            stop(f"changed net {name} is not in {arguments.database}")
        if net.getWire() is None:
            stop(f"changed net {name} has no wire in {arguments.database}")
        # Take a rewired net's whole wire as new, since the ECO took its old wire off and routed it again, even where
        # the router chose the same shapes; a tapped net keeps its wire and gains a branch
        old = before_block.findNet(name)
        held = collections.Counter()
        if kind == "tapped" and old is not None and old.getWire() is not None:
            held.update(shape[4] for shape in wire_shapes(old.getWire()))
        for shape in wire_shapes(net.getWire()):
            if held[shape[4]] > 0:
                held[shape[4]] -= 1
                continue
            eco_shapes.append((shape[0], shape[1], shape[2], shape[3], name))
            if shape[2] == "segment":
                added[shape[0]] += shape[3]
            # Count each via by its cut, since the route's vias have a single cut
            elif shape[2] == "via" and shape[0].startswith("V"):
                added[shape[4][1]] += 1
    say("new wiring: " + ", ".join(f"{key} {added[key]:.2f} um" for key in sorted(added) if re.match(r"M\d+$", key))
        + "; vias " + ", ".join(f"{key} {added[key]}" for key in sorted(added) if not re.match(r"M\d+$", key)))
    if arguments.route_summary:
        with open(need_file(arguments.route_summary, "ECO route summary")) as listing:
            line = next((text for text in listing if text.startswith("wire added:")), None)
        if line is None:
            stop(f"{arguments.route_summary} has no wire added line")
        expected = {layer: float(value) for layer, value in re.findall(r"(M\d+) ([\d.]+) um", line)}
        for layer in set(expected) | {key for key in added if re.match(r"M\d+$", key)}:
            if abs(expected.get(layer, 0.0) - added.get(layer, 0.0)) > 0.01:
                stop(f"new wiring on {layer} is {added.get(layer, 0.0):.2f} um, the route summary says "
                     f"{expected.get(layer, 0.0):.2f} um")
        with open(arguments.route_summary) as listing:
            via_line = next((text for text in listing if text.startswith("vias added:")), "")
        for name, value in re.findall(r"(\S+) (\d+)(?:,|$)", via_line.strip()[len("vias added:"):]):
            if added.get(name, 0) != int(value):
                stop(f"{added.get(name, 0)} new {name}, the route summary says {value}")
        say(f"new wiring equals the route summary's {line.strip()}, {via_line.strip()}")

# Index the signal wiring and pins near the markers, for markers without sources and for the ECO's wiring
near = None
for marker in markers:
    box = grown(marker["box"], 1.0)
    near = box if near is None else (min(near[0], box[0]), min(near[1], box[1]), max(near[2], box[2]),
                                     max(near[3], box[3]))
wiring_index = collections.defaultdict(lambda: Buckets(1.0))
unsourced = [marker for marker in markers if marker["sources"] is None]
if unsourced or eco_shapes:
    shapes_read = 0
    eco_keys = collections.Counter((name, layer, box) for layer, box, kind, length, name in eco_shapes)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for layer, box, kind, length, key in wire_shapes(net.getWire()):
            if eco_keys[(net.getName(), layer, box)] > 0:
                eco_keys[(net.getName(), layer, box)] -= 1
            elif touches(box, near):
                wiring_index[layer].add(box, ("wire", net.getName()))
                shapes_read += 1
    for layer, box, kind, length, name in eco_shapes:
        wiring_index[layer].add(box, ("eco", name))
    for box, instance in cell_index.touching(near):
        for iterm in instance.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for layer, rect in iterm.getGeometries():
                shape_box = um_box(rect)
                if touches(shape_box, near):
                    wiring_index[layer.getName()].add(shape_box, ("pin", net.getName(), iterm.getName()))
    say(f"indexed {shapes_read} wire shapes and the cell pins near the markers")


# Place each marker
def find_net(name):
    """A net by the checker's name, whose brackets may or may not carry a backslash"""
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


def find_instance(name):
    return block.findInst(name) or block.findInst(name.replace("\\", ""))


def classify(marker):
    box, layer = marker["box"], marker["layer"]
    sources = marker["sources"]
    if sources is None:
        found = wiring_index[layer].touching(box)
        names = sorted({item[1] for _, item in found})
        sources = [("net", name) for name in names]
        sources += [("net", name) for name in sorted({item for _, item in supply_index[layer].touching(box)})]
        sources += [("inst", name) for name, outline in macros if overlaps(box, outline)]
        marker["derived"] = True
    nets = sorted({name for kind, name in sources if kind == "net"})
    instances = sorted({name for kind, name in sources if kind == "inst"})
    for name in nets:
        if find_net(name) is None:
            stop(f"line {marker['line']}: net {name} is not in {arguments.database}")
    signal = [name for name in nets if name not in supply_nets]
    marker["nets"] = [name.replace("\\", "") for name in signal]
    marker["instances"] = [name.replace("\\", "") for name in instances]
    marker["clock"] = any(find_net(name).getSigType() == "CLOCK" for name in signal)
    # Count a marker that names a macro with those inside it, since the checker's box of a pin marker can end on the
    # macro's outline
    in_macro = [name for name, outline in macros if overlaps(box, outline)
                or name in marker["instances"] or name.replace("\\", "") in marker["instances"]]
    if in_macro:
        marker["class"] = ("sram", layer)
    elif len(signal) < len(nets) or supply_index[layer].touching(box):
        marker["class"] = ("supply", layer)
    elif any(find_instance(name) is not None and find_instance(name).getMaster().getName().startswith(FILL_PREFIXES)
             for name in instances) or (layer == "M1" and any(overlaps(box, other)
                                                              for other, _ in fill_index.touching(box))):
        marker["class"] = ("fill", layer)
    else:
        marker["class"] = ("one net" if len(signal) == 1 else "two nets", layer)
    return marker


# Sort the markers as the reroute stage does, and keep its other markers
if arguments.log:
    with open(need_file(arguments.log, "stage log")) as listing:
        summary = next((line for line in listing if re.match(r"reroute: \d+ shorts", line)), None)
    if summary is None:
        stop(f"{arguments.log} has no reroute summary line")
    expected = [int(value) for value in re.findall(r"\d+", summary)[:3]]
    acted, supply_in_macro, other = [], [], []
    for marker in markers:
        if marker["sources"] is None:
            stop(f"line {marker['line']}: the stage's sort needs each marker's sources")
        names = sorted({f"net:{name}" for kind, name in marker["sources"] if kind == "net"})
        if len(names) < 2 or marker["type"] not in ACTED_TYPES:
            other.append(marker)
        elif any(name[4:] in supply_nets for name in names) and any(overlaps(marker["box"], box) for _, box in macros):
            supply_in_macro.append(marker)
        else:
            acted.append(marker)
    counts = [len(acted), len(supply_in_macro), len(other)]
    if counts != expected:
        stop(f"sorted {counts[0]} acted, {counts[1]} in an SRAM, {counts[2]} other; the log says {expected}")
    say(f"sorted as the stage: {counts[0]} acted on, {counts[1]} between a pin and a supply inside an SRAM, "
        f"{counts[2]} other, as {arguments.log} says")
    markers = other

for marker in markers:
    classify(marker)

# Hold each marker to the windows and to the deck
for marker in markers:
    marker["window"] = window_of(marker["box"])
    marker["margin"] = None if marker["window"] is not None else margin_of(marker["box"])
    marker["deck"] = {item for _, item in deck_index.touching(marker["box"])}
    region = arguments.region_um
    marker["region_nm"] = 1000 * min(min(abs(value - region * round(value / region)) for value in marker["box"][0::2]),
                                     min(abs(value - region * round(value / region)) for value in marker["box"][1::2]))
    if eco_shapes:
        found = wiring_index[marker["layer"]].touching(marker["box"])
        marker["on_eco"] = sorted({item[1] for _, item in found if item[0] == "eco"})
        marker["on_held"] = sorted({item[1] for _, item in found if item[0] == "wire"})

# Group the markers into places
parent = list(range(len(markers)))


def root(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


place_index = Buckets(1.0)
for number, marker in enumerate(markers):
    for other, item in place_index.touching(grown(marker["box"], arguments.place_um)):
        if gap(other, marker["box"]) <= arguments.place_um + EPSILON:
            parent[root(number)] = root(item)
    place_index.add(marker["box"], number)
groups = collections.defaultdict(list)
for number in range(len(markers)):
    groups[root(number)].append(number)
places = sorted(groups.values(), key=lambda members: (min(markers[n]["box"][0] for n in members),
                                                      min(markers[n]["box"][1] for n in members)))
for number, members in enumerate(places, 1):
    found = set().union(*(markers[n]["deck"] for n in members))
    for n in members:
        markers[n]["place"] = number
        markers[n]["place_deck"] = found
say(f"{len(markers)} markers on {len(places)} places within {arguments.place_um * 1000:.0f} nm")


def rules_text(found):
    if not found:
        return "nothing"
    rules = collections.Counter(rule for rule, _ in found)
    return ", ".join(f"{rule} x{count}{'' if rule in judged_rules else ' (stock)'}"
                     for rule, count in sorted(rules.items()))


# Print the class table
CLASS_ORDER = {"sram": 0, "supply": 1, "fill": 2, "one net": 3, "two nets": 4}
table = collections.defaultdict(lambda: collections.Counter())
rules_by_class = collections.defaultdict(collections.Counter)
for marker in markers:
    row = table[marker["class"]]
    row["markers"] += 1
    rules_by_class[marker["class"]][marker["type"]] += 1
    if marker["window"] is not None:
        row["in a window"] += 1
        row["deck found" if marker["place_deck"] else "deck nothing"] += 1
    else:
        row["outside"] += 1
        if marker["margin"] is not None:
            row["in a margin"] += 1
columns_shown = ["markers", "in a window", "deck found", "deck nothing", "outside", "in a margin"]
print()
print(f"{'class':<10} {'layer':<6}" + "".join(f"{name:>14}" for name in columns_shown) + "  rules")
totals = collections.Counter()
for key in sorted(table, key=lambda key: (CLASS_ORDER[key[0]], key[1])):
    totals.update(table[key])
    rules = ", ".join(f"{name} {count}" for name, count in rules_by_class[key].most_common())
    print(f"{key[0]:<10} {key[1]:<6}" + "".join(f"{table[key][name]:>14}" for name in columns_shown) + f"  {rules}")
print(f"{'total':<17}" + "".join(f"{totals[name]:>14}" for name in columns_shown))
for kind in CLASS_ORDER:
    if not any(key[0] == kind for key in table):
        print(f"{kind:<10} {'any':<6}" + "".join(f"{0:>14}" for _ in columns_shown))
print()
found_places = [members for members in places
                if markers[members[0]]["place_deck"] and any(markers[n]["window"] is not None for n in members)]
say(f"{totals['markers']} markers, {totals['in a window']} in a window, {totals['outside']} outside every window "
    f"({totals['in a margin']} in a margin)")
say(f"deck found something at {totals['deck found']} markers in windows on {len(found_places)} places, "
    f"nothing at {totals['deck nothing']}")
say(f"{sum(1 for m in markers if m['clock'])} markers on clock nets, "
    f"{sum(1 for m in markers if len(m['nets']) == 1)} on one signal net, "
    f"{sum(1 for m in markers if len(m['nets']) == 1 and m['instances'])} of them with a macro, "
    f"farthest {max(m['region_nm'] for m in markers):.0f} nm from the {arguments.region_um} um region grid")
if any(marker.get("derived") for marker in markers):
    say(f"{sum(1 for m in markers if m.get('derived'))} markers had no sources; their nets are the wires, pins and "
        f"supply shapes that touch their box on their layer")

# Print the findings of each place
print()
print(f"{'place':>5} {'x um':>8} {'y um':>8} {'markers':>7}  {'class':<9} {'layers':<6} {'window':<10} deck  nets")
for number, members in enumerate(places, 1):
    group = [markers[n] for n in members]
    x = sum((m["box"][0] + m["box"][2]) / 2 for m in group) / len(group)
    y = sum((m["box"][1] + m["box"][3]) / 2 for m in group) / len(group)
    kinds = "/".join(sorted({m["class"][0] for m in group}, key=CLASS_ORDER.get))
    layers = ",".join(sorted({m["layer"] for m in group}))
    held = sorted({m["window"] for m in group if m["window"] is not None})
    margins = sorted({m["margin"] for m in group if m["margin"] is not None})
    where = (f"w{','.join(map(str, held))}" if held else f"margin {','.join(map(str, margins))}" if margins
             else "none")
    nets = sorted({name for m in group for name in m["nets"]} | {name for m in group for name in m["instances"]})
    print(f"{number:>5} {x:>8.3f} {y:>8.3f} {len(group):>7}  {kinds:<9} {layers:<6} {where:<10} "
          f"{rules_text(group[0]['place_deck'])}  {' '.join(nets)}")

# Report the ECO's new wiring in the windows
if eco_shapes:
    print()
    bounds = None
    for layer, box, kind, length, name in eco_shapes:
        bounds = box if bounds is None else (min(bounds[0], box[0]), min(bounds[1], box[1]), max(bounds[2], box[2]),
                                             max(bounds[3], box[3]))
    say(f"new wiring spans ({bounds[0]:.3f}, {bounds[1]:.3f}) to ({bounds[2]:.3f}, {bounds[3]:.3f}), "
        f"{len(eco_shapes)} shapes")
    covered = collections.defaultdict(collections.Counter)
    covered_nets = collections.defaultdict(set)
    deck_on_eco = collections.defaultdict(set)
    deck_nets = collections.defaultdict(set)
    for layer, box, kind, length, name in eco_shapes:
        for number, cell in window_boxes.items():
            if not touches(box, cell):
                continue
            if kind == "segment":
                # Clip the centre line, since the segment's box carries half a width of extension at each end
                width = min(box[2] - box[0], box[3] - box[1])
                line = grown(box, -width / 2)
                clipped = (max(line[0], cell[0]), max(line[1], cell[1]), min(line[2], cell[2]), min(line[3], cell[3]))
                inner = max(clipped[2] - clipped[0], clipped[3] - clipped[1])
                if clipped[0] <= clipped[2] + EPSILON and clipped[1] <= clipped[3] + EPSILON and inner > 0:
                    covered[number][layer] += inner
                    covered_nets[number].add(name)
            elif kind == "via" and layer.startswith("V") and inside(box, cell):
                covered[number]["via " + layer] += 1
            for _, item in deck_index.touching(box):
                if touches(item[1], cell):
                    deck_on_eco[number].add(item)
                    deck_nets[item].add(f"{eco_kinds[name]} {name} {layer}")
    total = collections.Counter()
    for layer, box, kind, length, name in eco_shapes:
        if kind == "segment":
            total[layer] += length
    if not covered:
        say("no window holds any of the new wiring")
    for number in sorted(covered):
        lengths = ", ".join(f"{layer} {covered[number][layer]:.2f} um" for layer in sorted(covered[number])
                            if not layer.startswith("via "))
        inner = sum(value for key, value in covered[number].items() if not key.startswith("via "))
        share = inner / sum(total.values())
        cell = window_boxes[number]
        vias = ", ".join(f"{key[4:]} {covered[number][key]}" for key in sorted(covered[number])
                         if key.startswith("via "))
        say(f"window {number} {windows[number]} ({cell[0]:.3f}, {cell[1]:.3f}) to ({cell[2]:.3f}, {cell[3]:.3f}): "
            f"{lengths} ({100 * share:.1f}% of the new wire), via cuts {vias or 'none'}, of "
            f"{len(covered_nets[number])} nets; deck markers on the new shapes: {rules_text(deck_on_eco[number])}; "
            f"deck markers in the window: {deck_by_window[number]}")
        for rule, box in sorted(deck_on_eco[number]):
            say("  {} at ({:.4f}, {:.4f}) - ({:.4f}, {:.4f}) on ".format(rule, *box)
                + ", ".join(sorted(deck_nets[(rule, box)])))
    if arguments.earlier_drc:
        earlier_deck = collections.Counter(read_violations(os.path.join(arguments.earlier_drc, "violations.txt")))
        now_deck = collections.Counter(deck)
        say(f"deck markers against {arguments.earlier_drc}: {sum((now_deck - earlier_deck).values())} new, "
            f"{sum((earlier_deck - now_deck).values())} gone, {sum((now_deck & earlier_deck).values())} in both")
        on_eco = set().union(*deck_on_eco.values()) if deck_on_eco else set()
        say(f"of the {len(on_eco)} deck markers on the new shapes, {sum(1 for item in on_eco if earlier_deck[item])} "
            f"are in the earlier level's markers too")
    inside_length = sum(value for number in covered for key, value in covered[number].items()
                        if not key.startswith("via "))
    by_layer = ", ".join(f"{layer} {sum(covered[n][layer] for n in covered):.2f} of {total[layer]:.2f}"
                         for layer in sorted(total))
    nets_covered = set().union(*covered_nets.values()) if covered_nets else set()
    say(f"windows hold {inside_length:.2f} um of the {sum(total.values()):.2f} um of new wire ({by_layer}), "
        f"on {len(nets_covered)} of the {len(eco_kinds)} changed nets")
    eco_box = grown(bounds, 2.0)
    touching = ", ".join(str(n) for n in sorted(window_boxes) if touches(window_boxes[n], eco_box)) or "none"
    say(f"the new wiring's box with 2 um: ({eco_box[0]:.3f}, {eco_box[1]:.3f}) to ({eco_box[2]:.3f}, "
        f"{eco_box[3]:.3f}), windows touching it: {touching}")

# Compare with the earlier level's report
def marker_key(marker):
    return (marker["type"], marker["layer"]) + tuple(round(value, 4) for value in marker["box"])


if arguments.earlier_report:
    earlier = read_report(arguments.earlier_report)
    say(f"read {len(earlier)} markers from {arguments.earlier_report}")
    earlier_keys = {marker_key(marker) for marker in earlier}
    for marker in markers:
        if marker_key(marker) in earlier_keys:
            marker["earlier"] = "same"
        elif any(other["layer"] == marker["layer"] and gap(other["box"], marker["box"]) <= arguments.place_um + EPSILON
                 for other in earlier):
            marker["earlier"] = "near"
        else:
            marker["earlier"] = "new"
    counts = collections.Counter(marker["earlier"] for marker in markers)
    say(f"against the earlier report: {counts['same']} the same marker, {counts['near']} only at the same place, "
        f"{counts['new']} new")
    if eco_shapes:
        # List the earlier markers inside the new wiring's box that this report lacks
        now_keys = {marker_key(marker) for marker in markers}
        in_box = [marker for marker in earlier if inside(marker["box"], eco_box)]
        missing = [marker for marker in in_box if marker_key(marker) not in now_keys]
        say(f"the earlier report has {len(in_box)} markers inside the new wiring's box, "
            f"{len(in_box) - len(missing)} of them repeated here")
        for marker in missing:
            names = " ".join(name.replace("\\", "") for _, name in marker["sources"] or ())
            say(f"  not repeated: line {marker['line']} {marker['type']} on {marker['layer']} at "
                "({:.4f}, {:.4f}) - ({:.4f}, {:.4f}) ".format(*marker["box"]) + names)

# Print one line for each marker
if arguments.trace:
    print()
    print(f"{'line':>5} {'place':>5} {'layer':<5} {'type':<22} {'box um':<40} {'class':<9} {'grid nm':>7} "
          f"{'wiring':<7} {'earlier':<7} {'window':<9} deck  nets")
    for marker in sorted(markers, key=lambda m: m["line"]):
        box = "({:.4f}, {:.4f}) - ({:.4f}, {:.4f})".format(*marker["box"])
        wiring = ("held" if not marker.get("on_eco") else "eco" if not marker.get("on_held")
                  else "both") if eco_shapes else "-"
        where = (f"w{marker['window']}" if marker["window"] is not None
                 else f"margin {marker['margin']}" if marker["margin"] is not None else "none")
        nets = " ".join(marker["nets"] + marker["instances"])
        print(f"{marker['line']:>5} {marker['place']:>5} {marker['layer']:<5} {marker['type']:<22} {box:<40} "
              f"{marker['class'][0]:<9} {marker['region_nm']:>7.0f} {wiring:<7} {marker.get('earlier', '-'):<7} "
              f"{where:<9} {rules_text(marker['place_deck'])}  {nets}")
say("done")
