"""GDS read back, and its pins against the LEF abstract's.

handoff_gds_pins.py GDS LYT [LEF_PINS TOLERANCE_UM]

With LEF_PINS (name layer x0 y0 x1 y1 per shape, um, from the LEF read back), every LEF
pin shape must have a pin shape on the same layer of the GDS top cell, and the reverse,
with every corner within the tolerance; every label must lie on a shape of its own pin,
and every LEF pin must have a label.
"""

import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_map(lyt):
    text = open(lyt).read()
    found = re.search(r"layer_map\(('[^)]*)\)", text)
    if not found:
        fail(f"no layer map in {lyt}")
    layers = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", found.group(1)):
        layers[name] = (int(layer), int(datatype))
    return layers


def main():
    if len(sys.argv) not in (3, 5):
        fail(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "ecb":
        fail(f"top cells {[cell.name for cell in tops]}, not ecb alone")
    top = tops[0]
    layers = layer_map(sys.argv[2])
    dbu = layout.dbu

    shapes = []
    labels = []
    for name, (layer, datatype) in layers.items():
        if not re.fullmatch(r"M\d+", name):
            continue
        pin = layout.find_layer(layer, layers[f"{name}.PIN"][1])
        label = layout.find_layer(layer, layers[f"{name}.LABEL"][1])
        if pin is not None:
            for shape in top.shapes(pin).each():
                if not shape.is_text():
                    box = shape.dbbox()
                    shapes.append((name, (box.left, box.bottom, box.right, box.top)))
        if label is not None:
            for shape in top.shapes(label).each():
                if shape.is_text():
                    text = shape.dtext
                    labels.append((text.string, name, text.x, text.y))
    box = top.dbbox()
    print(f"GDS read back: top cell ecb, {box.width():.3f} x {box.height():.3f} um, "
          f"database unit {dbu} um, {len(shapes)} pin shapes, {len(labels)} pin labels")
    if not shapes or not labels:
        fail("no pin shapes or labels in the top cell")
    if len(sys.argv) == 3:
        return

    tolerance = float(sys.argv[4])
    lef = []
    for line in open(sys.argv[3]):
        fields = line.split()
        if len(fields) != 6:
            fail(f"unparsed line in {sys.argv[3]}: {line.strip()}")
        lef.append((fields[0].strip("{}"), fields[1], tuple(float(value) for value in fields[2:])))
    if not lef:
        fail(f"no pins in {sys.argv[3]}")

    def same(first, second):
        return all(abs(a - b) <= tolerance for a, b in zip(first, second))

    failures = []
    unmatched = list(shapes)
    for name, layer, rect in lef:
        match = next((shape for shape in unmatched if shape[0] == layer and same(shape[1], rect)), None)
        if match is None:
            failures.append(f"LEF pin {name} on {layer} at {rect} has no GDS pin shape")
        else:
            unmatched.remove(match)
    for layer, rect in unmatched:
        failures.append(f"GDS pin shape on {layer} at {rect} is no LEF pin shape")
    labelled = set()
    for text, layer, x, y in labels:
        inside = [name for name, pin_layer, rect in lef if pin_layer == layer
                  and rect[0] - tolerance <= x <= rect[2] + tolerance
                  and rect[1] - tolerance <= y <= rect[3] + tolerance]
        if text not in inside:
            failures.append(f"GDS label {text} on {layer} at ({x}, {y}) lies on no LEF shape of {text}")
        labelled.add(text)
    for name in sorted({name for name, _, _ in lef} - labelled):
        failures.append(f"LEF pin {name} has no GDS label")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    pins = len({name for name, _, _ in lef})
    if failures:
        fail(f"LEF and GDS pins: {len(failures)} mismatches over {pins} pins (tolerance {tolerance} um)")
    print(f"LEF and GDS pins: {pins} pins, {len(lef)} shapes and {len(labels)} labels agree within {tolerance} um")


main()
