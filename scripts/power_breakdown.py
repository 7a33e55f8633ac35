#!/usr/bin/env python3
"""usage: power_breakdown.py TABLE [--def FINAL.def] [--out REPORT] -- groups and clock tree levels of the power
table that scripts/power_breakdown.tcl writes, in mW."""
import argparse
import collections
import re
import sys

UNITS = ["u_adc_in", "u_dc_remove", "u_agc", "u_interp", "u_nco", "u_loop_filter", "u_phase_det", "u_freq_det",
         "u_eq", "u_lms_label", "u_slicer", "u_bmu", "u_acs", "u_survivor", "u_frame_sync", "u_stream_out",
         "u_acq_seq", "u_control", "u_reset_sync"]


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "top"


def def_wire_lengths(path, nets):
    """Routed length in um of each named net, from the DEF's NETS section."""
    lengths = {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in nets:
            continue
        total = 0
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    total += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                previous = current
        lengths[name] = total / units
    missing = nets - set(lengths)
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} clock nets not in {path}, such as {sorted(missing)[0]}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = open(args.table).read().splitlines()
    if not lines or not lines[0].startswith("#") or len(lines) < 3:
        sys.exit(f"power_breakdown: {args.table} is not a power table")
    wires = lines[0][2:]
    header = lines[1].split("\t")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"power_breakdown: {args.table}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    by_name = {row["instance"]: row for row in rows}
    # A table whose clock trace found no tree cell or no register comes from a failed trace, not from a block.
    if not any(row["level"] for row in rows) or not any(row["kind"] == "register" for row in rows):
        sys.exit(f"power_breakdown: {args.table} has no traced clock network or no register")

    def mw(row, *keys):
        return sum(float(row[key] or 0) for key in keys) * 1e3

    # GROUPS
    groups = collections.OrderedDict()

    def add(group, value, count=1):
        entry = groups.setdefault(group, [0, 0.0])
        entry[0] += count
        entry[1] += value

    # Each logic cell belongs to the unit of the first register it reaches downstream.
    unit_cache = {}

    def logic_unit(name):
        if name in unit_cache:
            return unit_cache[name]
        seen = {name}
        frontier = [name]
        result = None
        for _ in range(60):
            following = []
            for current in frontier:
                row = by_name.get(current)
                if row is None:
                    continue
                for load in row["fanout_instances"].split(","):
                    if not load or load in seen:
                        continue
                    seen.add(load)
                    load_row = by_name.get(load)
                    if load_row is None:
                        continue
                    if load_row["kind"] == "register":
                        result = unit_of(load)
                        break
                    if load in unit_cache:
                        result = unit_cache[load]
                        break
                    following.append(load)
                if result:
                    break
            if result or not following:
                break
            frontier = following
        unit_cache[name] = result or unit_of(name)
        return unit_cache[name]

    leakage = 0.0
    clock_rows = []
    for row in rows:
        name = row["instance"]
        leakage += mw(row, "leakage_w")
        dynamic = mw(row, "internal_w", "switching_w")
        if row["kind"] == "clock_buffer":
            clock_rows.append(row)
            if name.startswith("clkload"):
                add("clock: dummy loads", dynamic)
            elif name.startswith("clk_skew_"):
                add("clock: useful skew buffers", dynamic)
            elif name.startswith("clk_balance_"):
                add("clock: gated branch delay buffers", dynamic)
            elif name.startswith("delaybuf"):
                add("clock: tree delay buffers", dynamic)
            elif row["cell"].startswith("sg13g2_dlygate"):
                add("clock: delay cells", dynamic)
            else:
                add("clock: tree buffers", dynamic)
        elif row["kind"] == "clock_gate":
            clock_rows.append(row)
            add("clock: clock gates", dynamic)
        elif row["kind"] == "register":
            pin = float(row["clock_pin_w"]) * 1e3
            add("registers: clock pins (internal)", pin)
            add("registers: data (internal and Q nets)", dynamic - pin, 0)
        elif dynamic > 0 or float(row["leakage_w"] or 0) > 0:
            if name.startswith(("place", "rebuffer", "fanout", "split")):
                add("logic: repair buffers", dynamic)
            elif name.startswith("hold"):
                add("logic: hold delay cells", dynamic)
            elif name.startswith(("input", "output")) or name == "scan_en_buffer":
                add("logic: port buffers", dynamic)
            else:
                add(f"logic: {logic_unit(name)}", dynamic)
    add("leakage (all cells)", leakage, 0)
    total = sum(value for _, value in groups.values())

    out = []
    out.append(f"Power at the typical corner with the workload's activity, {wires} wires, mW")
    out.append("")
    out.append(f"{'group':42s} {'cells':>6s} {'mW':>8s} {'share':>6s}")
    clock_total = 0.0
    for group, (count, value) in groups.items():
        if group.startswith("clock"):
            clock_total += value
        out.append(f"{group:42s} {count:6d} {value:8.3f} {100 * value / total:5.1f}%")
    out.append(f"{'clock network (all clock: rows)':42s} {'':6s} {clock_total:8.3f} {100 * clock_total / total:5.1f}%")
    out.append(f"{'total':42s} {len(rows):6d} {total:8.3f}")

    # CLOCK TREE LEVELS
    nets = {row["net"] for row in clock_rows if row["net"]}
    lengths = def_wire_lengths(args.def_file, nets) if args.def_file else None
    length_kind = "routed" if lengths else "half perimeter"
    out.append("")
    out.append(f"Clock network by level below the clock port (wire: {length_kind} length of the cells' output nets)")
    out.append("")
    out.append(f"{'level':>5s} {'cells':>6s} {'cell types':44s} {'fanout':>7s} {'wire um':>9s} {'NDR':>5s} {'mW':>8s}")
    levels = collections.defaultdict(list)
    for row in clock_rows:
        levels[int(row["level"])].append(row)
    wire_total = 0.0
    ndr_total = 0.0
    for level in sorted(levels):
        members = levels[level]
        types = collections.Counter(row["cell"].replace("sg13g2_", "") for row in members)
        type_text = " ".join(f"{cell}:{count}" for cell, count in types.most_common(4))
        if len(types) > 4:
            type_text += " ..."
        driving = [row for row in members if row["net"]]
        fanout = sum(int(row["fanout"]) for row in driving) / max(1, len(driving))
        wire = sum(lengths[row["net"]] if lengths else float(row["box_um"]) for row in driving)
        ndr = sum(lengths[row["net"]] if lengths else float(row["box_um"]) for row in driving if row["ndr"])
        wire_total += wire
        ndr_total += ndr
        power = sum(mw(row, "internal_w", "switching_w") for row in members)
        out.append(f"{level:5d} {len(members):6d} {type_text:44s} {fanout:7.1f} {wire:9.0f} "
                   f"{sum(1 for row in driving if row['ndr']):5d} {power:8.3f}")
    out.append(f"clock wire {wire_total:.0f} um, of which {ndr_total:.0f} um ({100 * ndr_total / max(wire_total, 1):.0f}%) "
               f"under a non-default rule")
    fanouts = [int(row["fanout"]) for row in clock_rows if row["net"]]
    out.append(f"largest clock net fanout {max(fanouts) if fanouts else 0}")

    # REGISTERS CLOCKED WHILE THEY HOLD
    registers = [row for row in rows if row["kind"] == "register"]
    out.append("")
    out.append(f"registers {len(registers)}, clock pins {sum(float(r['clock_pin_w']) for r in registers) * 1e3:.3f} mW")

    text = "\n".join(out) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
