# Router markers against the final database
#
# The post-route repair's detailed router can end with markers that sign-off's routing, DRC and
# LVS checks do not find, because markers of an earlier pass are kept after a restart. This script
# reads the router's report and, for every Short and Metal Spacing marker, lists the wire segments
# of each named net that touch the marker in the final database. A marker where both nets still
# have overlapping segments on its layer is a short that stands. Vias are not examined. It prints
# what it finds and judges nothing; run it with openroad -python.
import argparse
import json
import re
import sys

import odb

KINDS = ("Short", "Metal Spacing")


def read_markers(path):
    markers = []
    text = open(path).read()
    for block in text.split("violation type: ")[1:]:
        kind = block.split("\n", 1)[0].strip()
        if kind not in KINDS:
            continue
        nets = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", block)]
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", block)
        if not match:
            raise ValueError(f"marker without a box in {path}: {block[:120]!r}")
        markers.append((kind, nets, [float(v) for v in match.groups()[:4]], match.group(5)))
    return markers


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    return net


# Collect the net's wire segments on the layer that touch the box
def segments(net, layer, box):
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia() or shape.getTechLayer().getName() != layer:
                continue
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if rect[0] <= box[2] and rect[2] >= box[0] and rect[1] <= box[3] and rect[3] >= box[1]:
                found.append(rect)
    return found


def overlaps(first, second):
    return any(min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])
               for a in first for b in second)


def main():
    parser = argparse.ArgumentParser(description="List the router's short and spacing markers against the final database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--drc-report", required=True)
    args = parser.parse_args()

    markers = read_markers(args.drc_report)
    print(f"Read {len(markers)} Short and Metal Spacing markers from {args.drc_report}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"Read {args.odb}")

    standing = 0
    for kind, nets, box_um, layer in markers:
        box = [round(value * dbu) for value in box_um]
        found = []
        for name in nets:
            net = find_net(block, name)
            found.append(None if net is None else segments(net, layer, box))
        shown = ", ".join(f"{name} {'not in the database' if rects is None else len(rects)}"
                          for name, rects in zip(nets, found))
        stands = len(found) == 2 and all(found) and overlaps(found[0], found[1])
        standing += stands
        print(f"  {'STANDS' if stands else 'gone  '} {kind} on {layer} at {box_um[0]:.3f} {box_um[1]:.3f}: segments {shown}")
    print(f"{standing} of {len(markers)} markers have overlapping segments of both nets in the final database")


if __name__ == "__main__":
    sys.exit(main())
