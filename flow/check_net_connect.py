# Geometric connectivity of routed nets
#
# For each net named in IRX_NETS (space separated), joins the drawn shapes of
# its wire (segments and via boxes, a via's boxes joined to each other) and
# the shapes of its instance pins wherever two shapes on one layer overlap or
# abut, and fails unless every pin of the net lies in one group. It stands in
# for the sign-off's parasitics check on nets that the sign-off extraction
# gives in pieces although their wires join: on rev140 the detailed router
# ends branches of SRAM BIST tie nets on the middle of another Metal2 wire,
# and the extraction leaves one branch unjoined.
#
#   IRX_CHECK_ODB  the routed database
#   IRX_NETS       the nets to check, or
#   IRX_NETS_FROM  the report.json of a sign-off run: the nets that its
#                  parasitics check names as having no or partial parasitics
#                  at any corner (none to check when that check passed; a
#                  missing report or check, or an item text that does not
#                  parse, fails)
#   IRX_CHECK_CASE a Python file run on the loaded database first, to spoil
#                  it for a bad case (tests/cases)
#
# Run with: openroad -python -exit flow/check_net_connect.py
import hashlib
import json
import os
import re
import sys

import odb


def fail(message):
    print("check_net_connect: FAIL " + message)
    sys.exit(1)


SPLIT_TEXT = re.compile(r"^\d+ of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$")


def nets_from_report(path, odb_path):
    """The nets that a sign-off run's parasitics check says are in pieces"""
    if not os.path.exists(path):
        fail("no sign-off report '%s'" % path)
    try:
        report = json.load(open(path))
        check = report["checks"]["parasitics"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        fail("no parasitics check or inputs in '%s' (%s)" % (path, error))
    digest = hashlib.sha256()
    with open(odb_path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    if digest.hexdigest() not in inputs.values():
        fail("the sign-off report '%s' was not made on the database '%s'" % (path, odb_path))
    status = check.get("status")
    if status == "pass":
        return []
    found = []
    items = check.get("items") or []
    if not items:
        fail("parasitics check is '%s' in '%s' with no items" % (status, path))
    for item in items:
        if item.get("status") == "pass":
            continue
        match = SPLIT_TEXT.match(item.get("text", ""))
        if not match:
            fail("unparsed parasitics item '%s': %s" % (item.get("name"), item.get("text")))
        for name in match.group(1).split(", "):
            if name and name not in found:
                found.append(name)
    if not found:
        fail("parasitics check is '%s' in '%s' but names no net" % (status, path))
    return found


odb_path = os.environ.get("IRX_CHECK_ODB", "")
report = os.environ.get("IRX_NETS_FROM", "")
if not odb_path or not os.path.exists(odb_path):
    fail("no database '%s'" % odb_path)
if report:
    names = nets_from_report(report, odb_path)
    if not names:
        print("check_net_connect: passed, no net to check: the parasitics check "
              "of %s passed at every corner" % report)
        sys.exit(0)
    print("check_net_connect: nets from %s: %s" % (report, " ".join(names)))
else:
    names = os.environ.get("IRX_NETS", "").split()
if not odb_path or not os.path.exists(odb_path):
    fail("no database '%s'" % odb_path)
if not names:
    fail("no nets named in IRX_NETS")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
case = os.environ.get("IRX_CHECK_CASE", "")
if case:
    exec(open(case).read(), {"odb": odb, "block": block})
    print("check_net_connect: applied the case " + case)


def wire_shapes(wire):
    """(layer name, box, group) of each drawn shape; a via's boxes share a group."""
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    via_group = 0
    while itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via_group += 1
                via = s.getTechVia() if s.getType() == odb.dbShape.TECH_VIA else s.getVia()
                x, y = s.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    shapes.append((layer.getName() if layer else "",
                                   (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y),
                                   "via%d" % via_group))
            else:
                shapes.append((s.getTechLayer().getName(),
                               (s.xMin(), s.yMin(), s.xMax(), s.yMax()), None))
    return shapes


def pin_shapes(iterm):
    """(layer name, box) of each shape of the pin, placed"""
    shapes = []
    for layer, rect in iterm.getGeometries():
        if layer is None:
            continue
        shapes.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return shapes


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


failed = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        fail("no net %s" % name)
    wire = net.getWire()
    if wire is None:
        print("FAIL %s has no wire" % name)
        failed += 1
        continue
    nodes = []  # (layer, box, label)
    for layer, box, group in wire_shapes(wire):
        nodes.append((layer, box, group))
    pins = []
    for iterm in net.getITerms():
        label = "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())
        shapes = pin_shapes(iterm)
        if not shapes:
            fail("pin %s of %s has no shapes" % (label, name))
        pins.append(label)
        for layer, box in shapes:
            nodes.append((layer, box, "pin:" + label))
    parent = list(range(len(nodes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def join(i, j):
        ri, rj = find(i), find(j)
        if ri != rj:
            parent[ri] = rj

    first_of = {}
    for i, (layer, box, label) in enumerate(nodes):
        if label is not None:
            if label in first_of:
                join(i, first_of[label])
            else:
                first_of[label] = i
    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if nodes[i][0] == nodes[j][0] and touch(nodes[i][1], nodes[j][1]):
                join(i, j)
    groups = {}
    for label in pins:
        groups.setdefault(find(first_of["pin:" + label]), []).append(label)
    wire_nodes = sum(1 for node in nodes if not (node[2] or "").startswith("pin:"))
    if len(groups) == 1:
        print("ok   %s: %d pins joined by %d wire shapes" % (name, len(pins), wire_nodes))
    else:
        failed += 1
        parts = "; ".join(", ".join(sorted(group)) for group in groups.values())
        print("FAIL %s: %d pins in %d groups: %s" % (name, len(pins), len(groups), parts))
if failed:
    print("check_net_connect: FAIL, %d of %d nets not joined" % (failed, len(names)))
    sys.exit(1)
print("check_net_connect: passed, %d nets joined" % len(names))
