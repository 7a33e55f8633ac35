#!/usr/bin/env python3
"""Compare the routed wires of two DEF files net by net (runs eco2-1 and eco-route-probe-1).

usage: def_net_diff.py BEFORE.def AFTER.def [X_UM Y_UM]

Prints how many nets have other wires, how many of them are clock nets (name holds clk or clock) and carry a
non-default rule, and, given a point in um (for example the new cells of an ECO), how far the nearest changed
segment of each net lies from it. Fails when a file has no NETS section.
"""
import collections
import re
import sys


def nets(path):
    result, inside, current, parts = {}, False, None, []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            current, parts = text.split()[1], [text]
        else:
            parts.append(text)
        if text.endswith(";") and current is not None:
            result[current] = " ".join(parts)
            current = None
    if not result:
        sys.exit("no NETS section in %s" % path)
    return result


def units(path):
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return float(match.group(1))
    sys.exit("no UNITS in %s" % path)


def segments(text):
    start = text.find("+ ROUTED")
    if start < 0:
        return set()
    return set(part.strip() for part in text[start + 8:].split("NEW") if part.strip())


def points(segment, unit):
    segment = re.sub(r"RECT \([^)]*\) \([^)]*\)", "", segment)
    result, last_x, last_y = [], None, None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)", segment):
        x = last_x if x == "*" else float(x)
        y = last_y if y == "*" else float(y)
        last_x, last_y = x, y
        result.append((x / unit, y / unit))
    return result


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    before, after = nets(sys.argv[1]), nets(sys.argv[2])
    unit = units(sys.argv[2])
    changed = [name for name in after if name in before and segments(before[name]) != segments(after[name])]
    new = [name for name in after if name not in before]
    clock = [name for name in changed if "clk" in name or "clock" in name]
    ndr = [name for name in changed if "NONDEFAULTRULE" in after[name]]
    print("nets with other wires %d, new nets %d, clock nets among the changed %d, with a non-default rule %d"
          % (len(changed), len(new), len(clock), len(ndr)))
    if len(sys.argv) == 5:
        x0, y0 = float(sys.argv[3]), float(sys.argv[4])
        bins, far, far_clock = collections.Counter(), 0, 0
        for name in changed:
            moved = segments(before[name]) ^ segments(after[name])
            found = [p for s in moved for p in points(s, unit)]
            if not found:
                continue
            distance = min(((x - x0) ** 2 + (y - y0) ** 2) ** 0.5 for x, y in found)
            bins[int(distance // 50) * 50] += 1
            if distance > 50:
                far += 1
                far_clock += name in clock
        print("nearest changed segment from (%g, %g) um, nets per 50 um: %s" % (x0, y0, sorted(bins.items())))
        print("farther than 50 um: %d, clock nets among them %d" % (far, far_clock))


main()
