import re, sys
src, dst = sys.argv[1], sys.argv[2]
keep=[]; xs=[]; ys=[]; tiles=[]
pat=re.compile(r'x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)"')
with open(src) as f:
    for line in f:
        m=pat.search(line)
        if not m: continue
        x,y,w,h=map(float,m.groups())
        if 'stroke="#FF3030"' in line:
            xs+=[x,x+w]; ys+=[y,y+h]
            keep.append(f'<rect x="{x-2.5}" y="{y-2.5}" width="{w+5}" height="{h+5}" stroke="none" fill="#D02020"/>\n')
        elif 'stroke="#C0C0C0"' in line:
            tiles.append((x,y,w,h,line))
x0,x1,y0,y1=min(xs)-60,max(xs)+60,min(ys)-60,max(ys)+60
tl=[l for (x,y,w,h,l) in tiles if x<=x1 and x+w>=x0 and y<=y1 and y+h>=y0]
with open(dst,'w') as f:
    f.write(f'<?xml version="1.0" encoding="UTF-8" standalone="no"?>\n<svg viewBox="{x0} {y0} {x1-x0} {y1-y0}" width="{x1-x0}" height="{y1-y0}" xmlns="http://www.w3.org/2000/svg">\n<rect x="{x0}" y="{y0}" width="{x1-x0}" height="{y1-y0}" stroke="#fff" fill="#fff"/>\n')
    f.writelines(tl); f.writelines(keep); f.write('</svg>\n')
print(round(x0),round(x1),round(y0),round(y1),len(keep))
