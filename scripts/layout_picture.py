#!/usr/bin/env python3
"""usage: layout_picture.py CELLS PNG [PREFIX] -- placed cells coloured by unit, as a small PNG. Cells named
PREFIX_* (an ECO's own) are drawn over the rest in white, each as a square of five pixels so that it can be found."""
import struct
import sys
import zlib

import numpy as np

UNITS = [
    ("u_adc_in", (0, 160, 160)),
    ("u_dc_remove", (0, 200, 200)),
    ("u_agc", (0, 120, 200)),
    ("u_interp", (230, 60, 60)),
    ("u_nco", (255, 140, 140)),
    ("u_loop_filter", (200, 0, 120)),
    ("u_phase_det", (200, 0, 120)),
    ("u_freq_det", (170, 90, 0)),
    ("u_eq", (60, 180, 60)),
    ("u_bmu", (140, 140, 255)),
    ("u_acs", (40, 70, 255)),
    ("u_survivor", (120, 170, 255)),
    ("u_frame_sync", (255, 200, 0)),
    ("u_stream_out", (255, 130, 0)),
    ("u_control", (190, 80, 220)),
]
OTHER = (150, 150, 150)
WIDTH = 640

lines = open(sys.argv[1]).read().split("\n")
die = [int(value) for value in lines[0].split()[1:]]
scale = WIDTH / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = np.full((height, WIDTH, 3), 20, dtype=np.uint8)

for line in lines[1:]:
    fields = line.split()
    if len(fields) < 6 or fields[5] != "CORE":
        continue
    name = fields[0].replace("\\", "")
    colour = next((value for prefix, value in UNITS if name.startswith(prefix + ".")), OTHER)
    x0, y0, x1, y1 = (int(value) for value in fields[1:5])
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = height - int((y1 - die[1]) * scale)
    bottom = max(top + 1, height - int((y0 - die[1]) * scale))
    image[top:bottom, left:right] = colour

if len(sys.argv) > 3:
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 6 or not fields[0].startswith(sys.argv[3] + "_"):
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        column = int(((x0 + x1) / 2 - die[0]) * scale)
        row = height - int(((y0 + y1) / 2 - die[1]) * scale)
        image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (255, 255, 255)

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
open(sys.argv[2], "wb").write(png)
