#!/usr/bin/env python3
# usage: placed_svg.py PLACED_SVG OUT_SVG, then rsvg-convert -w 800 OUT_SVG -o placed.png
import re
import sys

source, target = sys.argv[1], sys.argv[2]
box = re.compile(r'x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)"')
cells = []
with open(source) as svg:
    for line in svg:
        if 'FF8080' in line:
            cells.append(tuple(float(v) for v in box.search(line).groups()))

# Only the used sites are drawn, enlarged, on the area they cover. Block RAMs and
# multipliers (the tall cells) are blue.
x0 = min(x for x, _, _, _ in cells) - 60
y0 = min(y for _, y, _, _ in cells) - 60
x1 = max(x + w for x, _, w, _ in cells) + 60
y1 = max(y + h for _, y, _, h in cells) + 60
with open(target, 'w') as out:
    out.write('<?xml version="1.0" encoding="UTF-8" standalone="no"?>\n')
    out.write(f'<svg viewBox="{x0} {y0} {x1 - x0} {y1 - y0}" width="{x1 - x0}" '
              f'height="{y1 - y0}" xmlns="http://www.w3.org/2000/svg">\n')
    out.write(f'<rect x="{x0}" y="{y0}" width="{x1 - x0}" height="{y1 - y0}" fill="#fff"/>\n')
    for x, y, w, h in cells:
        grow, colour = (12, '#1040C0') if h > 5 else (4, '#D02020')
        out.write(f'<rect x="{x - grow}" y="{y - grow}" width="{w + 2 * grow}" '
                  f'height="{h + 2 * grow}" fill="{colour}"/>\n')
    out.write('</svg>\n')
print(f'{len(cells)} cells, area {x1 - x0:.0f} x {y1 - y0:.0f}')
