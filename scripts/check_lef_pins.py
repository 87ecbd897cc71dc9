#!/usr/bin/env python3
"""Pins of the hand-off abstract LEF against the pin shapes and labels of the GDS (make check-views)."""

import argparse
import importlib.util
import os
import re
import sys
from collections import defaultdict
from pathlib import Path


class CheckFailure(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise CheckFailure(f"{path} does not exist")
    return Path(path)


def kit_layers(map_file):
    """LEF layer name to its GDS pin and label layer, from the kit's stream map."""
    pins = {}
    labels = {}
    for line in require(map_file).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purpose, layer, datatype = fields
        if purpose == "PIN,LEFPIN":
            pins[name] = (int(layer), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            labels[purpose[:-4]] = (int(layer), int(datatype))
    if not pins or set(pins) != set(labels):
        raise CheckFailure(f"{map_file} gives no complete pin and label layers")
    return pins, labels


def lef_pins(text, units):
    """{pin: {(layer, (x1, y1, x2, y2))}} in database units, and the macro's name."""
    pins = defaultdict(set)
    macro = None
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "MACRO":
            if macro is not None:
                raise CheckFailure(f"LEF line {number}: more than one macro")
            macro = fields[1]
        elif keyword == "PIN" and macro and pin is None:
            pin = fields[1]
            pins[pin]
        elif keyword == "END" and pin is not None and fields[1:] == [pin]:
            pin = None
        elif pin is not None and keyword == "PORT":
            in_port = True
        elif pin is not None and in_port and keyword == "END":
            in_port = False
            layer = None
        elif in_port and keyword == "LAYER":
            layer = fields[1]
        elif in_port and keyword == "RECT":
            if layer is None or len(fields) != 5:
                raise CheckFailure(f"LEF line {number} cannot be parsed: {line.strip()}")
            try:
                x1, y1, x2, y2 = (round(float(value) * units) for value in fields[1:])
            except ValueError:
                raise CheckFailure(f"LEF line {number} cannot be parsed: {line.strip()}")
            pins[pin].add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif in_port:
            raise CheckFailure(f"LEF line {number} is a pin shape this check does not read: {line.strip()}")
    if macro is None or not pins:
        raise CheckFailure("the LEF holds no macro with pins")
    empty = sorted(name for name, shapes in pins.items() if not shapes)
    if empty:
        raise CheckFailure(f"LEF pins without shapes: {' '.join(empty)}")
    return macro, pins


def gds_pins(gds, macro, pin_layers, label_layers):
    try:
        import klayout.db as db
    except ImportError:
        raise CheckFailure(f"{sys.executable} has no klayout module")

    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(macro)
    if cell is None:
        raise CheckFailure(f"{gds} has no cell {macro}")
    shapes = defaultdict(set)
    labels = defaultdict(list)
    unnamed = []
    for layer_name, (layer, datatype) in pin_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                raise CheckFailure(f"{gds}: a pin shape on {layer_name} is not a rectangle: {shape}")
            box = shape.bbox()
            name = shape.property(1)
            if name is None:
                unnamed.append((layer_name, box))
                continue
            shapes[str(name)].add((layer_name, (box.left, box.bottom, box.right, box.top)))
    for layer_name, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels[text.string].append((layer_name, text.x, text.y))
    # Shapes that the stream writer left without a name take the label inside them.
    for layer_name, box in unnamed:
        inside = {name for name, places in labels.items()
                  for label_layer, x, y in places
                  if label_layer == layer_name and box.contains(db.Point(x, y))}
        if len(inside) != 1:
            raise CheckFailure(f"{gds}: pin shape {box} on {layer_name} has {len(inside)} labels")
        shapes[inside.pop()].add((layer_name, (box.left, box.bottom, box.right, box.top)))
    return shapes, labels


def load_edit(path):
    if not path:
        return None
    # Loading the edit would otherwise leave a __pycache__ in tests/cases.
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("view_edit", require(path))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.edit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--edit", default="")
    arguments = parser.parse_args()

    faults = []
    try:
        lef = require(Path(arguments.views) / "dsrx.lef")
        gds = require(Path(arguments.views) / "dsrx.gds")
        map_file = Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/sg13g2.map"
        pin_layers, label_layers = kit_layers(map_file)
        text = lef.read_text()
        edit = load_edit(arguments.edit)
        if edit:
            text = edit(lef.name, text)
        units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise CheckFailure(f"{lef} gives no database units")
        macro, lef_shapes = lef_pins(text, int(units.group(1)))
        unknown = {layer for shapes in lef_shapes.values() for layer, _ in shapes} - set(pin_layers)
        if unknown:
            raise CheckFailure(f"LEF pin layers not in the kit's map: {' '.join(sorted(unknown))}")
        print(f"check-lef-pins: {lef}{' with ' + arguments.edit if arguments.edit else ''} "
              f"against {gds}, {len(lef_shapes)} pins")
        gds_shapes, labels = gds_pins(gds, macro, pin_layers, label_layers)
    except CheckFailure as error:
        print(f"check-lef-pins: FAIL, {error}")
        return 1

    scale = 1.0 / int(units.group(1))
    for name in sorted(set(lef_shapes) | set(gds_shapes)):
        in_lef = lef_shapes.get(name, set())
        in_gds = gds_shapes.get(name, set())
        if not in_gds:
            faults.append(f"{name}: in the LEF, no pin shape in the GDS")
            continue
        if not in_lef:
            faults.append(f"{name}: pin shape in the GDS, not in the LEF")
            continue
        for layer, box in sorted(in_lef - in_gds):
            faults.append(f"{name}: LEF {layer} {' '.join(f'{v * scale:g}' for v in box)} has no GDS pin shape")
        for layer, box in sorted(in_gds - in_lef):
            faults.append(f"{name}: GDS {layer} {' '.join(f'{v * scale:g}' for v in box)} is not in the LEF")
        labelled = any(layer == label_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for label_layer, x, y in labels.get(name, [])
                       for layer, box in in_lef)
        if not labelled:
            faults.append(f"{name}: no GDS label on any of its LEF rectangles")
    compared = sum(len(shapes) for shapes in lef_shapes.values())
    print(f"check-lef-pins: {len(lef_shapes)} LEF pins with {compared} rectangles, "
          f"{sum(len(shapes) for shapes in gds_shapes.values())} GDS pin shapes")
    for fault in faults[:40]:
        print(f"check-lef-pins: {fault}")
    if faults:
        print(f"check-lef-pins: FAIL, {len(faults)} faults")
        return 1
    print("check-lef-pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
