import re
import sys

UNIT_PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/|//[^\n]*|\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start  # offset just after the opening brace
        self.end = None  # offset of the closing brace
        self.attributes = {}
        self.spans = {}  # offsets of each simple attribute's value
        self.groups = []


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(2) is not None:
            yield match.group(2)[1:-1], match.start(2), match.end(2), True
        elif match.group(3) is not None:
            yield match.group(3), match.start(3), match.end(3), False
        elif match.group(4) is not None:
            yield match.group(4), match.start(4), match.end(4), False
    if text[position:].strip():
        raise LibertyError(f"unreadable text at offset {position}")


def line_end(text, offset):
    end = text.find("\n", offset)
    return len(text) if end < 0 else end


def parse(text):
    """Returns the library group and the offsets where a simple attribute lacks its semicolon."""
    stream = list(tokens(text))
    missing = []
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of file")
        index += 1
        return stream[index - 1]

    def statement(parent):
        name, start, end, quoted = take()
        if quoted or name in "{}();:,":
            raise LibertyError(f"expected a name at offset {start}, found {name!r}")
        separator = take()
        if separator[0] == ":":
            value = take()
            if value[0] in "{}();:," and not value[3]:
                raise LibertyError(f"no value for {name} at offset {start}")
            # A value ends at its semicolon or, as write_timing_model writes area, at the end of its line.
            if index < len(stream) and stream[index][0] == ";" and not stream[index][3]:
                take()
            elif index < len(stream) and stream[index][1] < line_end(text, value[2]):
                raise LibertyError(f"{name} at offset {start} runs on after its value")
            else:
                missing.append(value[2])
            parent.attributes[name] = value[0]
            parent.spans[name] = (value[1], value[2])
            return
        if separator[0] != "(":
            raise LibertyError(f"expected ':' or '(' after {name} at offset {start}")
        args = []
        while True:
            item = take()
            if item[0] == ")" and not item[3]:
                break
            if item[0] not in ",":
                args.append(item[0])
        if index < len(stream) and stream[index][0] == "{" and not stream[index][3]:
            brace = take()
            group = Group(name, args, brace[2])
            while True:
                if index >= len(stream):
                    raise LibertyError(f"group {name} at offset {start} is not closed")
                if stream[index][0] == "}" and not stream[index][3]:
                    group.end = take()[1]
                    break
                statement(group)
            parent.groups.append(group)
            return
        if index < len(stream) and stream[index][0] == ";" and not stream[index][3]:
            take()
        parent.attributes.setdefault(name, args)

    root = Group("file", [], 0)
    statement(root)
    if index != len(stream):
        raise LibertyError(f"text after the library at offset {stream[index][1]}")
    library = root.groups[0] if root.groups else None
    if library is None or library.kind != "library":
        raise LibertyError("no library group")
    return library, missing


def unit(value, suffix):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([munpf]?)" + suffix, value.strip(), re.I)
    if not match:
        raise LibertyError(f"unit {value!r} is not in {suffix}")
    return float(match.group(1)) * UNIT_PREFIX[match.group(2).lower()]


def main(model_path, figures_path, out_path):
    with open(model_path) as file:
        text = file.read()
    library, missing = parse(text)

    # FIGURES
    leakage = area = None
    clocks = {}
    with open(figures_path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "leakage_w":
                leakage = float(fields[1])
            elif fields and fields[0] == "area_um2":
                area = float(fields[1])
            elif fields and fields[0] == "clock":
                clocks[fields[1]] = (float(fields[2]), float(fields[3]))
    if leakage is None or area is None or not clocks:
        raise LibertyError(f"{figures_path} lacks the leakage, the area or the clocks")

    # UNITS
    attributes = library.attributes
    capacitance_unit = attributes.get("capacitive_load_unit")
    if not isinstance(capacitance_unit, list) or len(capacitance_unit) != 2:
        raise LibertyError("no capacitive_load_unit")
    energy_unit = unit(attributes["voltage_unit"], "v") * float(capacitance_unit[0]) * unit("1" + capacitance_unit[1], "f")
    leakage_unit = unit(attributes["leakage_power_unit"], "w")
    voltage = float(attributes["nom_voltage"]) / unit(attributes["voltage_unit"], "v")

    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the model, expected one")
    cell = cells[0]
    ports = [group for group in cell.groups if group.kind in ("pin", "bus")]
    clock_pins = {group.args[0]: group for group in ports if group.kind == "pin" and group.attributes.get("clock") == "true"}
    for clock in clocks:
        if clock not in clock_pins:
            raise LibertyError(f"clock pin {clock} is not in the model")

    if "area" not in cell.spans:
        raise LibertyError("the cell has no area")

    # EDITS
    # write_timing_model gives the area of the cells that have a Liberty model, which on IHP includes the fill.
    # The block's outline is what a top level places, so it replaces that.
    edits = [(offset, offset, ";") for offset in missing]
    edits.append((*cell.spans["area"], f"{area:.3f}"))
    edits.append((cell_start(text, cell), cell_start(text, cell), f"  voltage_map (VDD, {voltage:g});\n  voltage_map (VSS, 0);\n\n"))
    edits.append((cell.start, cell.start, "\n"
                    f"    cell_leakage_power : {leakage / leakage_unit:.6g};\n"
                    "    pg_pin (VDD) {\n      pg_type : primary_power;\n      voltage_name : VDD;\n    }\n"
                    "    pg_pin (VSS) {\n      pg_type : primary_ground;\n      voltage_name : VSS;\n    }"))
    for group in ports:
        edits.append((group.start, group.start, "\n      related_power_pin : VDD;\n      related_ground_pin : VSS;"))
    # A clock pin takes its domain's dynamic power as energy per edge, half a cycle's each, so that a reader
    # that toggles it twice a period gets the power back.
    for clock, (period, power) in clocks.items():
        energy = power * period / 2 / energy_unit
        end = clock_pins[clock].end
        edits.append((end, end, "  internal_power () {\n"
                        "        related_pg_pin : VDD;\n"
                        f'        rise_power (scalar) {{\n          values ("{energy:.6g}");\n        }}\n'
                        f'        fall_power (scalar) {{\n          values ("{energy:.6g}");\n        }}\n'
                        "      }\n    "))
    for start, end, insert in sorted(edits, key=lambda item: item[0], reverse=True):
        text = text[:start] + insert + text[end:]
    parse(text)

    with open(out_path, "w") as file:
        file.write(text)
    print(f"{out_path}: leakage {leakage * 1e3:.4f} mW, "
          + ", ".join(f"{clock} {power * 1e3:.3f} mW" for clock, (period, power) in clocks.items()))


def cell_start(text, cell):
    start = text.rfind("cell", 0, cell.start)
    return text.rfind("\n", 0, start) + 1


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: views_power.py MODEL.lib FIGURES.txt OUT.lib")
    try:
        main(*sys.argv[1:])
    except (LibertyError, KeyError, ValueError, OSError) as error:
        sys.exit(f"views_power.py: {sys.argv[1]}: {error}")
