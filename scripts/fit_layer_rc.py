import argparse
import re

import numpy


def routed_lengths(def_path, layers):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    lengths = {}
    for statement in nets.split(";")[1:]:
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        total = dict.fromkeys(layers, 0.0)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            layer = segment.split()[0]
            if layer not in total:
                continue
            x_last = y_last = None
            for x, y in point.findall(segment):
                x = x_last if x == "*" else float(x)
                y = y_last if y == "*" else float(y)
                if x_last is not None:
                    total[layer] += (abs(x - x_last) + abs(y - y_last)) / units
                x_last, y_last = x, y
        lengths[name.group(1).replace("\\", "")] = total
    return lengths


# Total capacitance and the sum of resistances of each net
def extracted(spef_path):
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    unit = None
    for line in open(spef_path):
        if line.startswith("*C_UNIT"):
            _, scale, name = line.split()
            if name != "PF":
                raise SystemExit(f"{spef_path}: capacitance unit {name}, not PF")
            unit = float(scale)
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif section == "names" and re.match(r"\*\d+\s", line):
            index, name = line.split(None, 1)
            names[index] = name.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            _, index, total = line.split()
            net = names.get(index, index)
            if unit is None:
                raise SystemExit(f"{spef_path}: no *C_UNIT before the first net")
            capacitance[net] = float(total) * unit
            resistance[net] = 0.0
            section = "net"
        elif line.startswith("*RES"):
            section = "resistance"
        elif line.startswith("*"):
            section = None if line.startswith("*END") else "net"
        elif section == "resistance" and line.strip():
            resistance[net] += float(line.split()[-1])
    return capacitance, resistance


parser = argparse.ArgumentParser(description="Least-squares fit of per-micron wire resistance and capacitance "
                                             "of each routing layer to an extracted SPEF")
parser.add_argument("def_file")
parser.add_argument("spef_file")
parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5")
parser.add_argument("--min-length", type=float, default=5.0, help="shortest routed net that is used, in um")
arguments = parser.parse_args()

layers = arguments.layers.split()
lengths = routed_lengths(arguments.def_file, layers)
capacitance, resistance = extracted(arguments.spef_file)
nets = [name for name, total in lengths.items()
        if name in capacitance and sum(total.values()) >= arguments.min_length]
matrix = numpy.array([[lengths[name][layer] for layer in layers] for name in nets])
capacitance_fit = numpy.linalg.lstsq(matrix, numpy.array([capacitance[name] for name in nets]), rcond=None)[0]
resistance_fit = numpy.linalg.lstsq(matrix, numpy.array([resistance[name] for name in nets]), rcond=None)[0]

# Capacitance is scaled by the SPEF's *C_UNIT to pF, resistance is taken as ohm; set_layer_rc wants kohm per um on IHP.
print(f"# {len(nets)} nets, routed um per layer: "
      + " ".join(f"{layer} {length:.0f}" for layer, length in zip(layers, matrix.sum(axis=0))))
for layer, wire_resistance, wire_capacitance in zip(layers, resistance_fit, capacitance_fit):
    print(f"set_layer_rc -layer {layer} -resistance {wire_resistance / 1000:.3e} -capacitance {wire_capacitance:.3e}")
weights = matrix.sum(axis=0) / matrix.sum()
print(f"set_wire_rc -resistance {(resistance_fit * weights).sum() / 1000:.3e} "
      f"-capacitance {(capacitance_fit * weights).sum():.3e}")
