#!/usr/bin/env python3
# usage: placement_png.py PLACED_SVG OUT_SVG, then rsvg-convert -w 800 OUT_SVG -o PNG
import re
import sys

source, target = sys.argv[1], sys.argv[2]
header = None
cells = []
with open(source) as svg:
    for line in svg:
        if line.startswith('<svg'):
            header = line
        elif 'FF8080' in line:
            box = re.search(r'x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)"', line)
            cells.append(tuple(float(v) for v in box.groups()))

size = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', header)
width, height = float(size.group(1)), float(size.group(2))

# Placed cells are drawn enlarged, block RAMs (the tall cells) in blue.
with open(target, 'w') as out:
    out.write('<?xml version="1.0" encoding="UTF-8" standalone="no"?>\n' + header)
    out.write('<rect x="0" y="0" width="100%" height="100%" fill="#fff"/>\n')
    out.write(f'<rect x="50" y="50" width="{width - 100}" height="{height - 100}" '
              'stroke="#808080" stroke-width="8" fill="none"/>\n')
    for x, y, w, h in cells:
        grow, colour = (25, '#1040C0') if h > 5 else (8, '#E04040')
        out.write(f'<rect x="{x - grow}" y="{y - grow}" width="{w + 2 * grow}" '
                  f'height="{h + 2 * grow}" fill="{colour}"/>\n')
    out.write('</svg>\n')
