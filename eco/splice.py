"""Splice of the ECO route into the edited database."""

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

eco = os.environ["ECO_DIR"]
scratch_dir = f"{eco}/scratch"
started = time.time()


def fail(message):
    sys.exit(f"eco splice: {message}")


# Open the edited database, and the scratch session's database beside it
tech = Tech()
design = Design(tech)
design.readDb(f"{eco}/tl1_edit.odb")
block = design.getBlock()
edit_tech = block.getTech()
scratch = odb.dbDatabase.create()
odb.read_db(scratch, f"{scratch_dir}/route_scratch.odb")
scratch_block = scratch.getChip().getBlock()
print(f"eco splice: read {eco}/tl1_edit.odb and {scratch_dir}/route_scratch.odb")

# Read which scratch net carries each changed net's new wiring
routes = []
with open(f"{scratch_dir}/route_nets.txt") as listing:
    for line in listing:
        kind, name, source = line.split()
        routes.append((kind, name, source))
listed = set()
with open(f"{eco}/eco_nets.txt") as listing:
    for line in listing:
        words = line.split()
        if words and not words[0].startswith("#"):
            listed.add(words[1])
if {name for _, name, _ in routes} != listed:
    fail("the scratch session's nets differ from eco_nets.txt; run eco/route.tcl again")


def lengths_by_layer(wire):
    """Wire length in DBU and via count by layer, from the wire's path shapes"""
    figures = {}
    walk = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    walk.begin(wire)
    while walk.getNextPath(path):
        while walk.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                key = via.getName()
                figures[key] = figures.get(key, 0) + 1
            else:
                key = item.getTechLayer().getName()
                figures[key] = figures.get(key, 0) + max(item.getDX(), item.getDY()) - min(item.getDX(), item.getDY())
    return figures


def patch_layers(wire):
    """Layers of the router's patches in a wire, which the path walk leaves out"""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getBottomLayer() if layer.getName() == via.getTopLayer().getName() else via.getTopLayer()
        elif operation == odb.dbWireDecoder.RECT:
            layers.add(layer.getName())
        operation = decoder.next()
    return layers


def find_via(via):
    """The edited database's via of the same name as a scratch via"""
    if isinstance(via, odb.dbTechVia):
        found = edit_tech.findVia(via.getName())
    else:
        found = block.findVia(via.getName())
    if found is None:
        fail(f"via {via.getName()} of the route is not in the edited database")
    return found


def find_iterm(iterm):
    found = block.findInst(iterm.getInst().getName())
    found = found.findITerm(iterm.getMTerm().getName()) if found else None
    if found is None:
        fail(f"pin {iterm.getName()} of the route is not in the edited database")
    return found


def copy_wire(source, target, append):
    """Encode the scratch net's wire into the target net, after its own wire when appending"""
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    encoder = odb.dbWireEncoder()
    if append:
        if target.getWire() is None:
            fail(f"tapped net {target.getName()} has no wire to add its branch to")
        encoder.append(target.getWire())
    else:
        if target.getWire() is not None:
            fail(f"net {target.getName()} is routed whole but still has a wire")
        encoder.begin(odb.dbWire_create(target))
    junctions = {}
    wire_type = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation == odb.dbWireDecoder.PATH:
            wire_type = decoder.getWireType()
            encoder.newPath(edit_tech.findLayer(decoder.getLayer().getName()), wire_type)
        elif operation == odb.dbWireDecoder.JUNCTION:
            wire_type = decoder.getWireType()
            encoder.newPath(junctions[decoder.getJunctionValue()], wire_type)
        elif operation == odb.dbWireDecoder.SHORT:
            wire_type = decoder.getWireType()
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 edit_tech.findLayer(decoder.getLayer().getName()), wire_type)
        elif operation == odb.dbWireDecoder.VWIRE:
            wire_type = decoder.getWireType()
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       edit_tech.findLayer(decoder.getLayer().getName()), wire_type)
        elif operation == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif operation == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif operation == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(find_via(decoder.getTechVia()))
        elif operation == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(find_via(decoder.getVia()))
        elif operation == odb.dbWireDecoder.RECT:
            # getRect takes its corners by reference, which Python cannot pass: read them from the wire's data
            start = decoder.getJunctionId()
            encoder.addRect(*[source.getWire().getData(start + offset) for offset in range(4)])
        elif operation == odb.dbWireDecoder.ITERM:
            encoder.addITerm(find_iterm(decoder.getITerm()))
        elif operation == odb.dbWireDecoder.BTERM:
            term = block.findBTerm(decoder.getBTerm().getName())
            if term is None:
                fail(f"port {decoder.getBTerm().getName()} of the route is not in the edited database")
            encoder.addBTerm(term)
        elif operation == odb.dbWireDecoder.RULE:
            fail(f"the route of {source.getName()} has a non-default rule, which the splice does not copy")
        else:
            fail(f"the route of {source.getName()} holds wire code {operation}, which the splice does not copy")
        operation = decoder.next()
    encoder.end()


# Splice each net's new wiring.
# The wire of a dont_touch net can't be edited, so the mark is taken off for the splice and put back after it.
added = {}
report = []
for kind, name, source_name in routes:
    target = block.findNet(name)
    source = scratch_block.findNet(source_name)
    if target is None or source is None:
        fail(f"net {name} or its route {source_name} is missing")
    if source.getWire() is None:
        fail(f"the router left {source_name} without a wire")
    route_figures = lengths_by_layer(source.getWire())
    before = lengths_by_layer(target.getWire()) if target.getWire() is not None else {}
    guarded = target.isDoNotTouch()
    target.setDoNotTouch(False)
    copy_wire(source, target, kind == "tapped")
    target.setDoNotTouch(guarded)
    after = lengths_by_layer(target.getWire())
    grown = {key: after.get(key, 0) - before.get(key, 0) for key in set(after) | set(before)}
    grown = {key: value for key, value in grown.items() if value}
    if grown != route_figures:
        fail(f"{name}: the spliced wire grew by {grown}, the route has {route_figures}")
    for key, value in route_figures.items():
        added[key] = added.get(key, 0) + value
    report.append((kind, name, route_figures))
    print(f"eco splice: {kind} {name}: {route_figures}")


def pieces(net):
    """Groups of a net's pins that its wire joins, and wire pieces that reach no pin, by touching shapes"""
    shapes = []
    group = 0
    walk, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    walk.begin(net.getWire())
    while walk.getNextPath(path):
        while walk.getNextShape(shape):
            item = shape.shape
            group += 1
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(),
                                   (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), group))
            else:
                shapes.append((item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()), group))
    pins = {}
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        group += 1
        pins[group] = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
        for layer, rect in iterm.getGeometries():
            shapes.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), group))
    parent = list(range(group + 1))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(shapes)):
        layer, a, _ = shapes[first]
        for second in range(first + 1, len(shapes)):
            b = shapes[second][1]
            if shapes[second][0] == layer and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                parent[root(shapes[first][2])] = root(shapes[second][2])
    joined = {}
    for number, pin in pins.items():
        joined.setdefault(root(number), []).append(pin)
    loose = {root(number) for _, _, number in shapes if number not in pins} - set(joined)
    return list(joined.values()), len(loose)


# Trace each changed net from pin to pin through its wire: one group of pins, and no loose piece
for kind, name, _ in routes:
    groups, loose = pieces(block.findNet(name))
    print(f"eco splice: {name} joins its {sum(map(len, groups))} pins in {len(groups)} group(s), {loose} loose pieces")
    if len(groups) != 1 or loose:
        fail(f"{name} is open or has a loose piece after the splice: {groups}, {loose} loose")
spliced_at = time.time()

# Write the routed database and its DEF
design.writeDb(f"{eco}/tl1_routed.odb")
design.evalTclString(f"write_def {eco}/tl1_routed.def")
print(f"eco splice: wrote {eco}/tl1_routed.odb and tl1_routed.def")

# Check each spliced net's new wiring with the router's own checker, in its box with a margin of 2 um.
# Overlapping boxes are merged.
unit = block.getDbUnitsPerMicron()
margin = 2 * unit
boxes = []
for _, _, source_name in routes:
    box = None
    walk, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    walk.begin(scratch_block.findNet(source_name).getWire())
    while walk.getNextPath(path):
        while walk.getNextShape(shape):
            item = shape.shape
            bounds = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
            box = bounds if box is None else (min(box[0], bounds[0]), min(box[1], bounds[1]),
                                              max(box[2], bounds[2]), max(box[3], bounds[3]))
    boxes.append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
merged = True
while merged:
    merged = False
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                boxes[first] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                del boxes[second]
                merged = True
                break
        if merged:
            break
design.evalTclString(f"set_thread_count {os.environ.get('ECO_ROUTE_THREADS', '8')}")


def check(bounds, report):
    """Run the router's checker in a box, in DBU, and give its markers as (type, layer, box in um)"""
    design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, bounds))}}} -output_file {report}")
    text = open(report).read()
    markers = re.findall(r"^violation type: (.*)\n\s*srcs:.*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                         text, re.M)
    if len(markers) != len(re.findall(r"^violation type", text, re.M)):
        fail(f"cannot read every marker in {report}")
    return markers


def repeats(marker, others):
    """Whether a marker of the same kind and layer overlaps the given one"""
    kind, x1, y1, x2, y2, layer = marker
    return any(other[0] == kind and other[5] == layer and float(other[1]) <= float(x2) and float(x1) <= float(other[3])
               and float(other[2]) <= float(y2) and float(y1) <= float(other[4]) for other in others)


# Check each box, then each marker again in a box of its own 2 um wider on each side.
# In a large box the checker marks some M2 wires as spacing and end-of-line errors of a single net. Full-15's
# route, which sign-off passed, had 18 of them around the trial's spare group, and a small box repeated none.
# A marker that its own box does not repeat is listed apart and does not fail the splice.
raw_markers = []
for number, box in enumerate(boxes):
    raw_markers += check(box, f"{scratch_dir}/check_{number}.rpt")
with open(f"{eco}/splice_drc_box.rpt", "w") as listing:
    for kind, x1, y1, x2, y2, layer in raw_markers:
        listing.write(f"{kind} on {layer} at ({x1}, {y1}) - ({x2}, {y2})\n")
markers, dropped = [], []
for number, marker in enumerate(raw_markers):
    kind, x1, y1, x2, y2, layer = marker
    near = [round(float(v) * unit) for v in (x1, y1, x2, y2)]
    near = (near[0] - 2 * unit, near[1] - 2 * unit, near[2] + 2 * unit, near[3] + 2 * unit)
    again = check(near, f"{scratch_dir}/recheck.rpt")
    (markers if repeats(marker, again) else dropped).append(marker)
with open(f"{eco}/splice_drc.rpt", "w") as listing:
    for kind, x1, y1, x2, y2, layer in markers:
        listing.write(f"{kind} on {layer} at ({x1}, {y1}) - ({x2}, {y2})\n")
splice_markers = len(markers)
# Count the router's markers, leaving apart those between a tapped net's held wire and its own branch.
# The two are one net once spliced, so the checker's pass over the spliced layout above judges them.
real_net = {scratch: name for kind, name, scratch in routes}
with open(f"{eco}/route_drc.rpt") as listing:
    route_text = listing.read()
route_sources = re.findall(r"^violation type: .*\n\s*srcs: (.*)$", route_text, re.M)
if len(route_sources) != len(re.findall(r"^violation type", route_text, re.M)):
    fail(f"cannot read the sources of every marker in {eco}/route_drc.rpt")
own_branch = 0
route_markers = 0
for sources in route_sources:
    nets = {real_net.get(source[4:], source[4:]) for source in sources.split() if source.startswith("net:")}
    if len(nets) == 1 and len(sources.split()) > 1:
        own_branch += 1
    else:
        route_markers += 1
checked_at = time.time()

# Give the layers of each rewired net's old wire when the start database is named.
# The route lays M2 to M4 only, so an old shape on M1 or above M4 is a change on that layer.
old_layers = {}
if os.environ.get("ECO_START"):
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, os.environ["ECO_START"])
    start_block = start_db.getChip().getBlock()
    for kind, name, _ in routes:
        old = start_block.findNet(name)
        if kind == "rewired" and old is not None and old.getWire() is not None:
            layers = set(patch_layers(old.getWire()))
            for key in lengths_by_layer(old.getWire()):
                via = edit_tech.findVia(key) or block.findVia(key)
                layers.add(key if via is None else f"via {via.getBottomLayer().getName()}-{via.getTopLayer().getName()}")
            layers = sorted(layers)
            old_layers[name] = layers
            print(f"eco splice: {name} had its old wire on {', '.join(layers)}")

# Write the summary
times = dict(line.split() for line in open(f"{scratch_dir}/route_times.txt"))
with open(f"{eco}/route_summary.txt", "w") as summary:
    summary.write(f"nets routed: {len(routes)} ({', '.join(f'{k} {sum(1 for r in routes if r[0] == k)}' for k in ('new', 'tapped', 'rewired'))})\n")
    for kind, name, figures in report:
        wires = ", ".join(f"{key} {value / unit:.2f} um" for key, value in sorted(figures.items()) if key.startswith("M"))
        vias = ", ".join(f"{key} {value}" for key, value in sorted(figures.items()) if not key.startswith("M"))
        summary.write(f"  {kind} {name}: {wires}; vias {vias}\n")
    summary.write("wire added: " + ", ".join(f"{key} {value / unit:.2f} um" for key, value in sorted(added.items()) if key.startswith("M")) + "\n")
    summary.write("vias added: " + ", ".join(f"{key} {value}" for key, value in sorted(added.items()) if not key.startswith("M")) + "\n")
    for name, layers in old_layers.items():
        outside = [layer for layer in layers if layer in ("M1", "M5", "M6", "M7", "M8", "M9")
                   or layer.split("-")[-1] in ("M5", "M6", "M7", "M8", "M9")]
        summary.write(f"  rewired {name} had its old wire on {', '.join(layers)}"
                      f"{'; outside M2 to M4: ' + ', '.join(outside) if outside else ''}\n")
    summary.write(f"router markers (scratch session, route_drc.rpt): {route_markers}, and {own_branch} between a "
                  "tapped net's held wire and its own branch\n")
    summary.write(f"checker markers on the spliced layout in {len(boxes)} boxes around the new wiring: "
                  f"{splice_markers} (splice_drc.rpt), and {len(dropped)} more that a box of their own did not repeat "
                  f"(splice_drc_box.rpt)\n")
    summary.write(f"time: hold {times['held_s']} s, route {times['route_s']} s on {times['threads']} threads, "
                  f"splice {spliced_at - started:.1f} s, check {checked_at - spliced_at:.1f} s\n")
print(open(f"{eco}/route_summary.txt").read(), end="")
if route_markers or splice_markers:
    fail(f"{route_markers} router and {splice_markers} checker markers, see {eco}/route_drc.rpt and splice_drc.rpt")
