# Macro pin gaps behind M4.S.2

import argparse
import collections
import json
import os
import sys

# Rule of the kit's deck
RULE = "M4.S.2"
LAYER = "M4"
SPACING_UM = 0.040
# Allow 1 nm, since violations.txt rounds marker edges to half a nanometre.
TOLERANCE_UM = 0.001
# Orientations
DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
MIRROR_X = {"R0": False, "MX": False, "MY": True, "R180": True}
MIRROR_Y = {"R0": False, "MY": False, "MX": True, "R180": True}

# Arguments
parser = argparse.ArgumentParser(description="Match signoff's M4.S.2 markers to pin gaps inside macro abstracts")
parser.add_argument("lefs", nargs="+", help="macro LEF files")
parser.add_argument("--database", required=True, help="final database, .odb (under openroad -python) or .def")
parser.add_argument("--violations", required=True, help="signoff's drc/violations.txt")
parser.add_argument("--signoff-report", required=True, help="signoff's report.json of the same run")
arguments = parser.parse_args()
failures = []


# Reporting
def say(text):
    print(f"check_macro_pin_gaps: {text}", flush=True)


def fail(text):
    failures.append(text)
    print(f"check_macro_pin_gaps: FAIL: {text}", flush=True)


def finish():
    if failures:
        say(f"FAIL, {len(failures)} problem{'' if len(failures) == 1 else 's'}")
        sys.exit(1)
    say("PASS")
    sys.exit(0)


def stop(text):
    fail(text)
    finish()


# Collect each macro's pin rectangles on the rule's layer
def read_lefs(paths):
    macros = {}
    for path in paths:
        say(f"reading {path}")
        if not os.path.isfile(path):
            stop(f"macro LEF {path} does not exist")
        macro = pin = layer = section = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "PROPERTYDEFINITIONS":
                    section = "properties"
                elif section == "properties":
                    section = None if words[:2] == ["END", "PROPERTYDEFINITIONS"] else section
                elif keyword == "MACRO":
                    macro = {"size": None, "origin": (0, 0), "shapes": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    section, pin = "pin", words[1]
                elif keyword == "OBS":
                    section = "obs"
                elif keyword == "END" and len(words) > 1 and words[1] == pin:
                    section = pin = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif section == "pin" and layer == LAYER and keyword == "POLYGON":
                    stop(f"{path}:{number}: pin {pin} has a polygon on {LAYER}, which this check does not read")
                elif section == "pin" and layer == LAYER and keyword == "RECT":
                    x1, y1, x2, y2 = (float(word) for word in words[-4:])
                    ox, oy = macro["origin"]
                    macro["shapes"].append((min(x1, x2) + ox, min(y1, y2) + oy, max(x1, x2) + ox, max(y1, y2) + oy, pin))
    for name, macro in macros.items():
        if macro["size"] is None:
            stop(f"macro {name} has no SIZE")
        say(f"  {name}: {len(macro['shapes'])} pin shapes on {LAYER}")
    return macros


# Read macro placements from OpenDB
def read_odb(path, names):
    try:
        import odb
    except ImportError:
        stop(f"{path} is an OpenDB database: run this script under openroad -python")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    instances = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName() not in names:
            continue
        box = instance.getBBox()
        instances.append({"name": instance.getName().replace("\\", ""), "master": master.getName(),
                          "orient": instance.getOrient(), "location": tuple(instance.getLocation()),
                          "bbox": (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                          "master_size": (master.getWidth(), master.getHeight())})
    return dbu, instances


# Read macro placements from the COMPONENTS of a DEF
def read_def(path, names):
    dbu = None
    instances = []
    statement = []
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                statement += words
                if statement[-1] != ";":
                    continue
                if len(statement) > 2 and statement[2] in names:
                    placement = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED")]
                    if not placement:
                        stop(f"component {statement[1]} of {path} is not placed")
                    at = placement[0]
                    instances.append({"name": statement[1].replace("\\", ""), "master": statement[2],
                                      "orient": DEF_ORIENTS.get(statement[at + 5], statement[at + 5]),
                                      "location": (int(statement[at + 2]), int(statement[at + 3]))})
                statement = []
    if dbu is None:
        stop(f"{path} has no UNITS DISTANCE MICRONS")
    return dbu, instances


# Move a macro rectangle onto the die
def place(shape, macro, instance):
    x1, y1, x2, y2, pin = shape
    width, height = macro["size"]
    left, bottom = instance["location"]
    if MIRROR_X[instance["orient"]]:
        x1, x2 = width - x2, width - x1
    if MIRROR_Y[instance["orient"]]:
        y1, y2 = height - y2, height - y1
    return (x1 + left, y1 + bottom, x2 + left, y2 + bottom, pin)


# Find pin pairs that overlap in y and stand closer than the rule in x
def pin_gaps(shapes, spacing):
    gaps = []
    shapes = sorted(shapes, key=lambda shape: shape[1])
    for index, first in enumerate(shapes):
        for second in shapes[index + 1:]:
            if second[1] >= first[3]:
                break
            bottom, top = max(first[1], second[1]), min(first[3], second[3])
            if top <= bottom:
                continue
            left, right = (first, second) if first[2] <= second[0] else (second, first)
            gap = right[0] - left[2]
            if 0 < gap < spacing:
                gaps.append({"left": left, "right": right, "bottom": bottom, "top": top, "gap": gap})
    return gaps


# Read the abstracts and the placements
macros = read_lefs(arguments.lefs)
lef_names = set(macros)
if not os.path.isfile(arguments.database):
    stop(f"database {arguments.database} does not exist")
say(f"reading {arguments.database}")
if arguments.database.endswith(".odb"):
    dbu, instances = read_odb(arguments.database, lef_names)
else:
    dbu, instances = read_def(arguments.database, lef_names)
say(f"  {len(instances)} instances of {', '.join(sorted(lef_names))}")
if not instances:
    stop(f"no instance of {', '.join(sorted(lef_names))} is placed in {arguments.database}")

# Convert the abstracts to database units
for macro in macros.values():
    macro["size"] = tuple(round(value * dbu) for value in macro["size"])
    macro["shapes"] = [tuple(round(value * dbu) for value in shape[:4]) + (shape[4],) for shape in macro["shapes"]]

# Place each instance's pin gaps on the die
# Check the outline against the database too, which proves the location and orientation convention.
edges = []
spacing = round(SPACING_UM * dbu)
for instance in sorted(instances, key=lambda instance: instance["name"]):
    macro = macros[instance["master"]]
    # Stop at a quarter turn, which would make the abstract's M4 pins vertical on the die
    if instance["orient"] not in MIRROR_X:
        stop(f"{instance['name']} is placed {instance['orient']}; only R0, MY, MX and R180 keep {LAYER} gaps horizontal")
    width, height = macro["size"]
    left, bottom = instance["location"]
    if "master_size" in instance and instance["master_size"] != macro["size"]:
        fail(f"{instance['name']}: the database's {instance['master']} is {instance['master_size']}, its LEF {macro['size']}")
    if "bbox" in instance and instance["bbox"] != (left, bottom, left + width, bottom + height):
        fail(f"{instance['name']}: outline {instance['bbox']} in the database, {(left, bottom, left + width, bottom + height)} here")
    gaps = pin_gaps([place(shape, macro, instance) for shape in macro["shapes"]], spacing)
    # Record both facing edges, since the deck marks each edge of a gap as its own marker
    for gap in gaps:
        pair = f"{gap['left'][4]} | {gap['right'][4]}"
        for side in ("left", "right"):
            x = gap[side][2] if side == "left" else gap[side][0]
            edges.append({"instance": instance["name"], "pin": gap[side][4], "pair": pair, "x": x, "key": (pair, gap["bottom"]),
                          "bottom": gap["bottom"], "top": gap["top"], "gap": gap["gap"]})
    say(f"  {instance['name']} {instance['orient']} at {left / dbu:.3f} {bottom / dbu:.3f}: {len(gaps)} pin gaps under {SPACING_UM * 1000:.0f} nm")
say(f"{len(edges) // 2} pin gaps inside the abstracts, {len(edges)} gap edges")

# Read signoff's verdict on drc
say(f"reading {arguments.signoff_report}")
try:
    report = json.load(open(arguments.signoff_report))
except (OSError, ValueError) as error:
    stop(f"cannot read signoff's report: {error}")
drc = report.get("checks", {}).get("drc")
if drc is None or "drc" in report.get("not_run", []):
    stop(f"{arguments.signoff_report} holds no drc check")
# Signoff lists each rule it judged as an item rule/NAME. Markers of other rules are those that stock blocks
# break too, which it only counts.
items = {item.get("name"): item for item in drc.get("items", [])}
if items.get("deck", {}).get("status") != "pass":
    fail("signoff's deck item did not pass, so its markers are incomplete")
judged = {name[len("rule/"):]: item for name, item in items.items() if name.startswith("rule/")}
for rule, item in sorted(judged.items()):
    say(f"  signoff judged {rule}: {item.get('status')}")
    if rule != RULE and item.get("status") != "pass":
        fail(f"signoff judged {rule} as {item.get('status')}, and this check stands in for {RULE} alone")
rule_failed = judged.get(RULE, {}).get("status") == "fail"
judged_count = drc.get("figures", {}).get("drc_violations", {}).get("value")

# Read the markers
say(f"reading {arguments.violations}")
if not os.path.isfile(arguments.violations):
    stop(f"violations file {arguments.violations} does not exist")
markers = []
counts = collections.Counter()
with open(arguments.violations) as violations:
    for number, line in enumerate(violations, 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            x1, y1, x2, y2 = (float(word) for word in words[1:])
        except ValueError:
            stop(f"{arguments.violations}:{number}: cannot parse '{line.rstrip()}'")
        counts[words[0]] += 1
        if words[0] == RULE:
            markers.append((number, x1, y1, x2, y2))
for rule, count in sorted(counts.items()):
    if rule != RULE:
        note = "judged" if rule in judged else "not judged by signoff"
        say(f"  {rule}: {count} markers, {note}")
say(f"  {RULE}: {len(markers)} markers")
if not markers and rule_failed:
    fail(f"signoff failed {RULE} but the violations file holds no {RULE} marker")
if judged_count is not None and sum(counts[rule] for rule in judged) != judged_count:
    fail(f"the violations file holds {sum(counts[rule] for rule in judged)} markers of judged rules, signoff counted {judged_count}")

# Match each marker edge to a gap edge
tolerance = TOLERANCE_UM * dbu + 1e-6
matched = collections.defaultdict(list)
unmatched = []
for number, x1, y1, x2, y2 in markers:
    low, high = sorted((y1 * dbu, y2 * dbu))
    hits = [edge for edge in edges
            if abs(x1 * dbu - edge["x"]) <= tolerance and abs(x2 * dbu - edge["x"]) <= tolerance
            and abs(low - edge["bottom"]) <= tolerance and abs(high - edge["top"]) <= tolerance]
    place_text = f"({x1:g}, {y1:g}) to ({x2:g}, {y2:g})"
    if hits:
        edge = hits[0]
        matched[edge["instance"]].append(edge)
        say(f"  line {number} {place_text}: {edge['instance']} edge of {edge['pin']}, "
            f"{edge['gap'] / dbu * 1000:.0f} nm gap {edge['pair']}")
    else:
        unmatched.append(number)
        fail(f"line {number} {RULE} marker {place_text} is on no pin gap inside a macro abstract")

# Summarise
say("summary")
say(f"  markers read: {len(markers)} of {RULE}")
say(f"  markers matched to abstract gaps: {sum(len(hits) for hits in matched.values())}")
for instance, hits in sorted(matched.items()):
    gaps = {edge["key"] for edge in hits}
    say(f"    {instance}: {len(hits)} markers on {len(gaps)} gaps, pins {' '.join(sorted({edge['pin'] for edge in hits}))}")
say(f"  markers unmatched: {len(unmatched)}")
finish()
