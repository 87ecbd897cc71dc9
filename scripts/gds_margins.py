"""Distance of a block's GDS shapes from its die edge, by layer.

Prints, for each layer, the smallest distance of any shape from the die box's
edges within a strip along each edge, which gives the keep-out that the block
needs around it. Metal shapes that touch a pin shape of their layer are counted
apart from the rest, since pins and the wires onto them reach the edge by
design. The die box is read from the abstract LEF (its SIZE) and placed at the
origin, as the flow writes it.

    $PYTHON_EXE scripts/gds_margins.py --gds build/run8/final.gds --lef build/run8/views/dsrx.lef

Exits 1 if the GDS or LEF cannot be read, the top cell is not found, or a
layer that every block has (Activ, Metal1, TopMetal1) holds no shape at all.
"""

import argparse
import re
import sys

import klayout.db as kdb

# IHP SG13G2 layer numbers (drawing, pin), from the kit's layer properties
LAYERS = [
    ("Activ", (1, 0), None),
    ("GatPoly", (5, 0), None),
    ("NWell", (31, 0), None),
    ("Metal1", (8, 0), (8, 2)),
    ("Metal2", (10, 0), (10, 2)),
    ("Metal3", (30, 0), (30, 2)),
    ("Metal4", (50, 0), (50, 2)),
    ("Metal5", (67, 0), (67, 2)),
    ("TopMetal1", (126, 0), (126, 2)),
    ("TopMetal2", (134, 0), (134, 2)),
]
REQUIRED = ("Activ", "Metal1", "TopMetal1")


def die_size(lef_path):
    with open(lef_path) as lef:
        text = lef.read()
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not match:
        raise ValueError(f"{lef_path}: no SIZE line")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="dsrx")
    parser.add_argument("--strip", type=float, default=25.0, help="strip width in um")
    args = parser.parse_args()

    width, height = die_size(args.lef)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_margins: no top cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    die = kdb.Box(0, 0, round(width / dbu), round(height / dbu))
    strip = round(args.strip / dbu)
    edges = {
        "west": kdb.Box(die.left, die.bottom, die.left + strip, die.top),
        "east": kdb.Box(die.right - strip, die.bottom, die.right, die.top),
        "south": kdb.Box(die.left, die.bottom, die.right, die.bottom + strip),
        "north": kdb.Box(die.left, die.top - strip, die.right, die.top),
    }

    def distance(box, edge):
        return {
            "west": box.left - die.left,
            "east": die.right - box.right,
            "south": box.bottom - die.bottom,
            "north": die.top - box.top,
        }[edge]

    status = 0
    print(f"gds_margins: die {width:.2f} x {height:.2f} um, strips {args.strip:.1f} um wide")
    for name, drawing, pin in LAYERS:
        drawing_index = layout.find_layer(*drawing)
        pin_index = layout.find_layer(*pin) if pin else None
        if drawing_index is None:
            if name in REQUIRED:
                print(f"gds_margins: {name} {drawing[0]}/{drawing[1]} holds no shape")
                status = 1
            else:
                print(f"gds_margins: {name} none in the layout")
            continue
        figures = {"other": None, "pin": None}
        for edge, box in edges.items():
            shapes = kdb.Region(top.begin_shapes_rec_touching(drawing_index, box))
            pins = kdb.Region()
            if pin_index is not None:
                pins = kdb.Region(top.begin_shapes_rec_touching(pin_index, box))
            on_pins = shapes.interacting(pins) if not pins.is_empty() else kdb.Region()
            others = shapes.not_interacting(pins) if not pins.is_empty() else shapes
            for kind, region in (("other", others), ("pin", on_pins)):
                for polygon in region.each():
                    gap = distance(polygon.bbox(), edge) * dbu
                    if figures[kind] is None or gap < figures[kind][0]:
                        figures[kind] = (gap, edge)
        for kind, label in (("other", "shapes"), ("pin", "pins and the metal on them")):
            if kind == "pin" and pin_index is None:
                continue
            figure = figures[kind]
            if figure is None:
                print(f"gds_margins: {name} {label}: none within {args.strip:.1f} um of the edge")
            else:
                print(f"gds_margins: {name} {label}: {figure[0]:.3f} um from the {figure[1]} edge")
    return status


if __name__ == "__main__":
    sys.exit(main())
