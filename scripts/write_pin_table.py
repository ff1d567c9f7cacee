#!/usr/bin/env python3
# Pin, supply and blockage tables from the abstract

import argparse
import os
import re
import sys
import textwrap

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/write_pin_table.py"
SIDES = ("West", "East", "South", "North")


class TableError(Exception):
    pass


def shown(path):
    real = os.path.realpath(path)
    for root, prefix in ((os.path.realpath(os.path.join(REPO, "build")), "build/"),
                         (os.path.realpath(REPO), "")):
        if real == root or real.startswith(root + os.sep):
            return prefix + os.path.relpath(real, root)
    return os.path.basename(path)


# Read the macro's size, its pins with their shapes and its obstructions
def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise TableError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise TableError(f"{path} gives no SIZE for {name}")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6 or words[5] != ";":
                    raise TableError(f"cannot read the shape '{line.strip()}' of pin {pin}")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not direction or not use or not shapes:
            raise TableError(f"pin {pin} lacks a direction, a use or a shape")
        pins.append({"name": pin, "direction": direction.group(1).lower(), "use": use.group(1), "shapes": shapes})
    if not pins:
        raise TableError(f"{path} holds no pin")

    blockages = []
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise TableError(f"cannot read the blockage '{line.strip()}'")
                blockages.append((layer, tuple(float(value) for value in words[1:5])))
    return name, width, height, pins, blockages


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "West"
    if x1 == width:
        return "East"
    if y0 == 0:
        return "South"
    if y1 == height:
        return "North"
    return None


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# Cut sorted bit indices into runs of consecutive bits
def runs(indices):
    found = []
    for index in sorted(indices):
        if found and index == found[-1][1] + 1:
            found[-1][1] = index
        else:
            found.append([index, index])
    return found


def signal_rows(pins, width, height):
    groups = {}
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise TableError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        layer, box = pin["shapes"][0]
        side = side_of(box, width, height)
        if side is None:
            raise TableError(f"signal pin {pin['name']} does not touch the outline")
        match = re.match(r"^(\w+)\[(\d+)\]$", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        along = (box[1], box[3]) if side in ("West", "East") else (box[0], box[2])
        shape = f"{number(box[2] - box[0])} x {number(box[3] - box[1])}"
        key = (side, layer, bus, pin["direction"], shape)
        groups.setdefault(key, []).append((bit, along))

    rows = []
    for (side, layer, bus, direction, shape), bits in groups.items():
        start = min(along[0] for _, along in bits)
        end = max(along[1] for _, along in bits)
        indices = [bit for bit, _ in bits if bit is not None]
        if indices:
            label = ", ".join(f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]"
                              for low, high in reversed(runs(indices)))
        else:
            label = bus
        rows.append((SIDES.index(side), start, [side, layer, label, direction, str(len(bits)),
                                               f"{number(start)} to {number(end)}", shape]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


def supply_rows(pins, width, height):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            boxes = sorted(box for shape_layer, box in pin["shapes"] if shape_layer == layer)
            widths = {round(box[2] - box[0], 3) for box in boxes}
            spans = {(box[1], box[3]) for box in boxes}
            lefts = [box[0] for box in boxes]
            pitches = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
            if len(widths) != 1 or len(spans) != 1 or len(pitches) > 1:
                raise TableError(f"the {pin['name']} shapes on {layer} are not one regular row of straps")
            span = spans.pop()
            rows.append([pin["name"], pin["use"].lower(), layer, str(len(boxes)), number(widths.pop()),
                         number(pitches.pop()) if pitches else "", f"{number(lefts[0])} to {number(lefts[-1])}",
                         f"{number(span[0])} to {number(span[1])}"])
    if not rows:
        raise TableError("the abstract has no supply pin")
    return rows


def blockage_rows(blockages, width, height):
    by_shape = {}
    for layer, box in blockages:
        by_shape.setdefault(box, []).append(layer)
    rows = []
    for box, layers in by_shape.items():
        whole = box == (0.0, 0.0, width, height)
        rows.append([", ".join(layers), " ".join(number(value) for value in box),
                     "the whole outline" if whole else "part of the outline"])
    return rows


def paragraph(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


# Give the lines of the signal pin, supply pin and blockage parts
def render(lef, run, name, width, height, pins, blockages):
    source = f"This part is written by {SCRIPT} from {shown(lef)} of run {run}."
    signal = paragraph(f"{source} The outline of {name} is {number(width)} x {number(height)} um, with its "
                       "origin at the south-west corner. Spans run along the edge, x on the north and south "
                       "edges and y on the west and east edges. The bits of a bus are spread over its span "
                       "in no fixed order, so take each bit's place from the abstract.")
    signal += list_table(f"Signal pins, run {run}",
                         ["Side", "Layer", "Pins", "Direction", "Count", "Span (um)", "Shape (um)"],
                         signal_rows(pins, width, height), [9, 7, 30, 10, 8, 20, 16])
    supply = paragraph(source)
    supply += list_table(f"Supply pins, run {run}",
                         ["Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "x of the straps (um)", "y (um)"],
                         supply_rows(pins, width, height), [8, 9, 7, 8, 10, 10, 24, 24])
    blocked = paragraph(source)
    rows = blockage_rows(blockages, width, height)
    if rows:
        blocked += list_table(f"Blockages of the abstract, run {run}", ["Layers", "Rectangle (um)", "Covers"],
                              rows, [50, 30, 20])
    else:
        blocked += ["The abstract holds no blockage.", ""]
    return {"signal pin": signal, "supply pin": supply, "blockage": blocked}


# Name a part of the document. The derivative's parts carry its name, so that both products' tables
# can stand in one document.
def part_name(product, name):
    return name if product == "kalinite_dpd" else f"{product} {name}"


def replace_part(text, name, content):
    begin = f".. begin of the {name} part written by {SCRIPT}"
    end = f".. end of the {name} part written by {SCRIPT}"
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise TableError(f"the document lacks exactly one pair of markers for the {name} part")
    head, rest = text.split(begin)
    body = [begin, ".. Written from the abstract, so edit the generator instead.", ""] + content + [end]
    return head + "\n".join(body) + rest.split(end, 1)[1]


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of the integration notes from the abstract")
    parser.add_argument("--lef", required=True, help="abstract of the slice")
    parser.add_argument("--run", required=True, help="name of the run, such as r08")
    parser.add_argument("--product", choices=("kalinite_dpd", "kalinite_dpd_mt2"), default="kalinite_dpd",
                        help="product whose parts of the document are written")
    parser.add_argument("--doc", default=os.path.join(REPO, "doc", "integration.rst"))
    args = parser.parse_args()

    try:
        print(f"Reading {shown(args.lef)}")
        name, width, height, pins, blockages = read_lef(args.lef)
        print(f"  {name}: {len(pins)} pins, {len(blockages)} blockage rectangles")
        parts = render(args.lef, args.run, name, width, height, pins, blockages)
        try:
            with open(args.doc) as handle:
                text = handle.read()
        except OSError as error:
            raise TableError(f"cannot read {args.doc}: {error.strerror}")
        for part, content in parts.items():
            text = replace_part(text, part_name(args.product, part), content)
        with open(args.doc + ".new", "w") as handle:
            handle.write(text)
        os.replace(args.doc + ".new", args.doc)
    except TableError as error:
        print(f"FAIL pin-table: {error}")
        return 1
    print(f"Wrote the pin tables of {shown(args.doc)} for run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
