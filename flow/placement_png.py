#!/usr/bin/env python3
# usage: flow/placement_png.py PLACED_SVG OUT_PNG
import re
import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
box = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                 r'stroke="#([0-9A-F]{6})" fill="([#\w]+)"')

# SITES
# nextpnr draws every bel as a rectangle, used ones filled. Block RAM and multiplier
# bels are the tall ones.
sites = []
with open(source) as svg:
    for line in svg:
        match = box.match(line)
        if not match:
            continue
        x, y, w, h = (float(v) for v in match.groups()[:4])
        sites.append((x, y, h > 5, match.group(6) != 'none'))
if not sites:
    sys.exit(f'{source}: no placement rectangles found')

# TILES
# A tile is 50 units of the drawing. Each tile is drawn as a square whose red level is
# the share of its logic sites in use, and tiles holding a used RAM or multiplier are blue.
tile = 50.0
columns = int(max(x for x, _, _, _ in sites) // tile) + 1
rows = int(max(y for _, y, _, _ in sites) // tile) + 1
total = [[0] * columns for _ in range(rows)]
used = [[0] * columns for _ in range(rows)]
block = [[False] * columns for _ in range(rows)]
for x, y, tall, filled in sites:
    row, column = int(y // tile), int(x // tile)
    if tall:
        block[row][column] |= filled
    else:
        total[row][column] += 1
        used[row][column] += filled

scale = 6
pixels = []
for row in range(rows):
    line = bytearray()
    for column in range(columns):
        if block[row][column]:
            colour = (16, 64, 192)
        elif total[row][column]:
            share = used[row][column] / total[row][column]
            fade = int(255 * (1 - share))
            colour = (255, fade, fade)
        else:
            colour = (235, 235, 235)
        line += bytes(colour) * scale
    pixels += [bytes(line)] * scale

# PNG
def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

width, height = columns * scale, rows * scale
raw = b''.join(b'\x00' + line for line in pixels)
with open(target, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n')
    out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    out.write(chunk(b'IEND', b''))
logic = sum(map(sum, total))
print(f'{sum(map(sum, used))} of {logic} logic sites used, {width} x {height} pixels')
