import re
import sys

import klayout.db as db

# GDS layer and datatype of each LEF layer, from the kits' KLayout layer maps
LAYERS = {
    "asap7": {
        "pin": {"M4": (40, 251), "M5": (50, 251)},
        "label": [(40, 2), (50, 2), (90, 2)],
        "grid": {"M8": (80, 0), "M9": (90, 0)},
        "free": {},
    },
    "sg13g2": {
        "pin": {"Metal2": (10, 2), "Metal3": (30, 2)},
        "label": [(10, 25), (30, 25), (126, 25)],
        "grid": {"TopMetal1": (126, 0)},
        # TopMetal2 is left to the top level.
        "free": {"TopMetal2": (134, 0)},
    },
}


def lef_pins(path):
    """Pin names and the supply pins' rectangles by layer, from the LEF."""
    names = []
    supplies = {}
    pin = layer = None
    supply = False
    with open(path) as file:
        for line in file:
            if match := re.match(r"\s*PIN (\S+)\s*$", line):
                pin, supply = match.group(1), False
                names.append(pin)
            elif re.match(r"\s*USE (POWER|GROUND) ;", line):
                supply = True
            elif match := re.match(r"\s*LAYER (\S+) ;", line):
                layer = match.group(1)
            elif (match := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)) and pin and supply:
                supplies.setdefault(layer, []).append(tuple(map(float, match.groups())))
            elif re.match(r"\s*OBS\s*$", line):
                pin = None
    return names, supplies


def main(kit, gds, lef):
    layers = LAYERS[kit]
    errors = []
    lines = [f"\nGDS, read back by KLayout {db.__version__}"]

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"GDS top cells: {' '.join(tops)}")
    if tops != ["prml_channel"]:
        errors.append(f"the GDS top cell is {' '.join(tops) or 'missing'}, not prml_channel alone")
        return lines, errors
    top = layout.cell("prml_channel")
    names, supplies = lef_pins(lef)

    # PINS AND LABELS
    for name, (layer, datatype) in layers["pin"].items():
        count = top.shapes(layout.layer(layer, datatype)).size()
        lines.append(f"{name} pin shapes: {count}")
        if not count:
            errors.append(f"no pin shape on {name} ({layer}/{datatype})")
    labels = set()
    for layer, datatype in layers["label"]:
        for shape in top.shapes(layout.layer(layer, datatype)).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    lines.append(f"pin labels: {len(labels)}, LEF pins: {len(names)}")
    for name in sorted(set(names) - labels):
        errors.append(f"LEF pin {name} has no label in the GDS")
    for name in sorted(labels - set(names)):
        errors.append(f"GDS label {name} is no LEF pin")

    # GRID
    # The metal of every grid layer must be exactly the supply pins of the LEF on that layer.
    for name, (layer, datatype) in layers["grid"].items():
        metal = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype))).merged()
        pins = db.Region()
        for box in supplies.get(name, []):
            pins.insert(db.DBox(*box).to_itype(layout.dbu))
        pins.merge()
        differ = (metal ^ pins).count()
        lines.append(f"{name} grid shapes: {metal.count()} merged, {pins.count()} LEF supply pins, {differ} differ")
        if not metal.count():
            errors.append(f"no grid shape on {name} ({layer}/{datatype})")
        if differ:
            errors.append(f"{name} metal and the LEF supply pins differ in {differ} shapes")
    for name, (layer, datatype) in layers["free"].items():
        count = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype))).count()
        lines.append(f"{name} shapes: {count}")
        if count:
            errors.append(f"{count} shapes on {name}, which belongs to the top level")
    return lines, errors


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: read_gds.py KIT GDS LEF REPORT")
    kit, gds, lef, report = sys.argv[1:]
    try:
        lines, errors = main(kit, gds, lef)
    except (RuntimeError, OSError) as error:
        lines, errors = [], [f"{gds}: {error}"]
    lines += [f"ERROR: {error}" for error in errors]
    with open(report, "a") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if errors else 0)
