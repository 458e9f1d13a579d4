import collections
import json
import re
import sys

# usage: python3 runs/core-paths-2/causes.py [--placed placed.json --unit NAME --top N] over_CLOCK.tsv
# Counts the endpoints that flow/path_over.py lists by source register, sink register and
# sink pin. With --placed, the N worst paths of one unit are listed with the sites of
# their source and sink cells.
arguments = sys.argv[1:]
options = {}
while arguments and arguments[0].startswith("--"):
    options[arguments[0]] = arguments[1]
    arguments = arguments[2:]
if len(arguments) != 1:
    raise SystemExit("usage: causes.py [--placed JSON --unit NAME --top N] over_CLOCK.tsv")


def register(pin):
    cell = pin.rsplit(".", 1)[0]
    return re.sub(r"\[\d+\]", "[]", re.split(r"_(?:TRELLIS|LUT4|CCU2C|MULT18X18D|DP16KD)|\$", cell)[0])


rows = []
for line in open(arguments[0]):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 8:
        raise SystemExit(f"causes: unparsed line: {line!r}")
    rows.append(fields)

counts = collections.Counter()
for fields in rows:
    counts[(register(fields[4]), register(fields[5]), fields[5].rsplit(".", 1)[1])] += 1
print(f"{len(rows)} endpoints over the period")
for (source, sink, pin), number in counts.most_common(15):
    print(f"{number:5d}  {source} -> {sink}.{pin}")

if "--placed" in options:
    unit = options["--unit"]
    design = json.load(open(options["--placed"]))
    cells = {}
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if bel:
                cells[name] = bel
    listed = [f for f in rows if unit in f[4] or unit in f[5]][: int(options.get("--top", "5"))]
    if not listed:
        raise SystemExit(f"causes: no endpoint of {unit}")
    for fields in listed:
        source, sink = (pin.rsplit(".", 1)[0] for pin in fields[4:6])
        if source not in cells or sink not in cells:
            raise SystemExit(f"causes: no site for {source} or {sink}")
        print(f"{fields[0]} ns {fields[1]} levels  {register(fields[4])} at {cells[source]} -> "
              f"{register(fields[5])}.{fields[5].rsplit('.', 1)[1]} at {cells[sink]}")
