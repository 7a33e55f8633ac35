#!/usr/bin/env python3
"""Summarise a full path report (scripts/stage_table/dump.tcl) as one row per register group.

A register group is the endpoint register name without its bit indices. Each row gives the worst setup slack of
the group, the bits in it below the bound, and for its worst path: the start register, the cells on the path,
the buffers and inverters among them, and the wire delay (sum of the delays at cell input pins and at the
endpoint pin). Fails when the report holds no path or a line it cannot read.
"""
import re
import sys

def group(name):
    return re.sub(r"\[\d+\]", "", name)

def main(path, time_scale):
    paths = []
    current = None
    with open(path) as f:
        for line in f:
            s = line.rstrip("\n")
            if s.startswith("Startpoint:"):
                current = {"start": s.split()[1], "cells": 0, "buffers": 0, "wire": 0.0, "slack": None,
                           "end": None, "arrival": False}
                paths.append(current)
            elif s.startswith("Endpoint:"):
                current["end"] = s.split()[1]
            elif current is not None and re.match(r"^\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+\S+/\S+\s+\((\S+)\)", s):
                m = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)", s)
                delay, _, inst, pin, cell = m.groups()
                if current["arrival"]:
                    continue
                if pin in ("A", "B", "C", "D", "A1", "A2", "B1", "B2", "A_N", "B_N", "C_N", "D_N", "S", "S0", "S1",
                           "A0", "A3", "C1", "SCD", "SCE", "CI", "RESET_B") or pin.startswith(("A", "B", "I", "D", "S")):
                    # an input pin row carries the wire delay to it
                    if not re.search(r"(_reg|\.Q)$", inst) or pin in ("D", "SCD", "SCE"):
                        current["wire"] += float(delay)
                else:
                    current["cells"] += 1
                    if re.search(r"(buf|inv|BUF|INV)", cell):
                        current["buffers"] += 1
            elif current is not None and s.strip().endswith("data arrival time") and not current["arrival"]:
                current["arrival"] = True
            elif current is not None and "slack (" in s:
                current["slack"] = float(s.split()[0])
    if not paths:
        sys.exit("STAGE_TABLE FAIL: no path in " + path)
    rows = {}
    for p in paths:
        if p["slack"] is None or p["end"] is None:
            sys.exit("STAGE_TABLE FAIL: a path without endpoint or slack in " + path)
        g = group(p["end"])
        r = rows.setdefault(g, {"bits": 0, "worst": None})
        r["bits"] += 1
        if r["worst"] is None or p["slack"] < r["worst"]["slack"]:
            r["worst"] = p
    print(f"{'register':52s} {'bits':>4s} {'slack_ns':>8s} {'cells':>5s} {'bufs':>4s} {'wire_ns':>7s}  start")
    for g, r in sorted(rows.items(), key=lambda kv: kv[1]["worst"]["slack"]):
        w = r["worst"]
        print(f"{g:52s} {r['bits']:4d} {w['slack']/time_scale:8.3f} {w['cells']-1:5d} {w['buffers']:4d} "
              f"{w['wire']/time_scale:7.3f}  {w['start']}")

if __name__ == "__main__":
    main(sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else 1.0)
