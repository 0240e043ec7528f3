#!/usr/bin/env python3
# Abstract against stream

import re
import sys

import klayout.db as db

# sky130 stream layers: drawing, pin and label purposes
LAYERS = {
    "li1": (67, 20, 16, 5),
    "met1": (68, 20, 16, 5),
    "met2": (69, 20, 16, 5),
    "met3": (70, 20, 16, 5),
    "met4": (71, 20, 16, 5),
    "met5": (72, 20, 16, 5),
}
KEEP_OUT_UM = 250.0
TOLERANCE_UM = 0.005

failures = []


def report(message):
    print(f"check_layout_view: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


def read_lef(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                rects.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = (use.group(1) if use else "SIGNAL", rects)
    obstructions = {}
    section = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


lef_path, gds_path = sys.argv[1:3]

# Read both views
size, pins, obstructions = read_lef(lef_path)
if size is None:
    fail(f"no SIZE in {lef_path}")
    sys.exit(1)
signal_pins = sum(1 for use, _ in pins.values() if use == "SIGNAL")
supply_ports = sum(len(rects) for use, rects in pins.values() if use in ("POWER", "GROUND"))
report(f"{lef_path}: {size[0]:.3f} x {size[1]:.3f} um, {signal_pins} signal pins, "
       f"{supply_ports} supply pin shapes on {sorted({layer for use, rects in pins.values() if use != 'SIGNAL' for layer, _ in rects})}")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
outline = top.bbox().to_dtype(dbu)
report(f"{gds_path}: top cell {top.name}, {outline.width():.3f} x {outline.height():.3f} um at "
       f"({outline.left:.3f}, {outline.bottom:.3f})")

# Compare the outline
if top.name != "pcc":
    fail(f"top cell is {top.name}, not pcc")
if abs(outline.left) > TOLERANCE_UM or abs(outline.bottom) > TOLERANCE_UM \
        or abs(outline.width() - size[0]) > TOLERANCE_UM or abs(outline.height() - size[1]) > TOLERANCE_UM:
    fail(f"outline {outline} differs from the abstract's SIZE {size[0]} x {size[1]}")

# Collect the stream's pin shapes and labels on the top cell
stream_pins = {}
labels = {}
for layer, (number, _, pin_type, label_type) in LAYERS.items():
    index = layout.find_layer(number, pin_type)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                box = shape.bbox().to_dtype(dbu)
                stream_pins.setdefault(layer, []).append(box)
    index = layout.find_layer(number, label_type)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.dtext
                point = db.DPoint(text.x, text.y)
                labels.setdefault(shape.text_string, []).append((layer, point))


def same_box(box, rect):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip((box.left, box.bottom, box.right, box.top), rect))


# Match every abstract pin shape with a pin shape and label in the stream
matched = 0
for name, (use, rects) in sorted(pins.items()):
    if not rects:
        fail(f"pin {name} has no shape in the abstract")
    for layer, rect in rects:
        if not any(same_box(box, rect) for box in stream_pins.get(layer, [])):
            fail(f"pin {name} on {layer} at {rect} has no pin shape in the stream")
            continue
        # A label may sit on an overlapping shape of the same pin
        group = [other for other_layer, other in rects if other_layer == layer
                 and other[0] <= rect[2] and rect[0] <= other[2] and other[1] <= rect[3] and rect[1] <= other[3]]
        inside = [point for label_layer, point in labels.get(name, []) for other in group
                  if label_layer == layer and other[0] - TOLERANCE_UM <= point.x <= other[2] + TOLERANCE_UM
                  and other[1] - TOLERANCE_UM <= point.y <= other[3] + TOLERANCE_UM]
        if not inside:
            fail(f"pin {name} on {layer} at {rect} has no label {name} in the stream")
            continue
        matched += 1

# Every labelled pin of the stream must be in the abstract
for name in sorted(labels):
    if name not in pins:
        fail(f"the stream labels pin {name}, which the abstract lacks")
# Every pin shape of the stream must be in the abstract
lef_rects = {}
for use, rects in pins.values():
    for layer, rect in rects:
        lef_rects.setdefault(layer, []).append(rect)
extra = [(layer, box) for layer, boxes in stream_pins.items() for box in boxes
         if not any(same_box(box, rect) for rect in lef_rects.get(layer, []))]
for layer, box in extra[:5]:
    fail(f"the stream has a pin shape on {layer} at {box} that the abstract lacks")
if len(extra) > 5:
    fail(f"{len(extra) - 5} more pin shapes of the stream are not in the abstract")
report(f"{matched} abstract pin shapes match the stream's pin shapes and labels; "
       f"{len(labels)} labelled pins in the stream, {len(pins)} in the abstract")

# Check where each signal pin sits on the edge
sides = {}
for name, (use, rects) in pins.items():
    if use != "SIGNAL":
        continue
    for layer, (x1, y1, x2, y2) in rects:
        if x1 <= TOLERANCE_UM:
            side = "west"
        elif x2 >= size[0] - TOLERANCE_UM:
            side = "east"
        elif y1 <= TOLERANCE_UM:
            side = "south"
        elif y2 >= size[1] - TOLERANCE_UM:
            side = "north"
        else:
            fail(f"pin {name} is not on the block edge")
            continue
        sides.setdefault((side, layer), 0)
        sides[(side, layer)] += 1
report("signal pins by edge: " + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items())))

# The keep-out must be obstructed on every routing layer and empty in the stream
keep_out = db.DBox(size[0] - KEEP_OUT_UM, size[1] - KEEP_OUT_UM, size[0], size[1])
for layer, (number, drawing, _, _) in LAYERS.items():
    region = db.Region()
    for rect in obstructions.get(layer, []):
        region.insert(db.Box(*(round(value / dbu) for value in rect)))
    uncovered = db.Region(keep_out.to_itype(dbu)) - region
    if not uncovered.is_empty():
        fail(f"the abstract leaves {uncovered.area() * dbu * dbu:.1f} um2 of the keep-out open on {layer}")
    index = layout.find_layer(number, drawing)
    if index is None:
        continue
    shapes = db.Region(top.begin_shapes_rec_overlapping(index, keep_out.to_itype(dbu)))
    inside = shapes & db.Region(keep_out.to_itype(dbu))
    if not inside.is_empty():
        fail(f"the stream has {inside.count()} {layer} shapes inside the keep-out")
report(f"keep-out {keep_out} obstructed in the abstract and empty in the stream on {', '.join(LAYERS)}")

if failures:
    report(f"FAIL, {len(failures)} differences")
    sys.exit(1)
report("PASS")
