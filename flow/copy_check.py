"""Registers that exist as copies of one signal must survive synthesis as separate
flip-flops. Yosys merges equal registers unless the flow marks them keep, and a merged
copy leaves its name on the survivor, so the check looks for names that share a bit.

usage: copy_check.py NETLIST.json TOP RTL...
Every name ending in _copy in the RTL files must name a net driven by its own
TRELLIS_FF in the netlist.
"""
import json
import re
import sys


def main(argv):
    netlist, top, sources = argv[1], argv[2], argv[3:]
    expected = set()
    for source in sources:
        expected |= set(re.findall(r"\b(\w+_copy)\b", open(source).read()))
    if not expected:
        print("copy_check: no register copies declared in " + " ".join(sources) + " FAIL")
        return 1

    module = json.load(open(netlist))["modules"][top]
    flop_outputs = set()
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flop_outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    # Every bit of a vector copy counts, since equal bits of one register merge as well.
    found = {}
    for name, net in module["netnames"].items():
        short = name.rsplit(".", 1)[-1]
        if short in expected:
            found.setdefault(short, []).extend(
                ((short, index), bit) for index, bit in enumerate(net["bits"]))

    failed = 0
    owners = {}
    for short in sorted(expected):
        bits = found.get(short)
        if not bits:
            print(f"copy_check: {short} not in the netlist FAIL")
            failed += 1
            continue
        # The same register can carry several names, so a bit is owned by a name and index.
        for owner, bit in bits:
            if bit not in flop_outputs:
                print(f"copy_check: {owner[0]}[{owner[1]}] is not driven by a flip-flop FAIL")
                failed += 1
            elif bit in owners and owners[bit] != owner:
                print(f"copy_check: {owner[0]}[{owner[1]}] merged with "
                      f"{owners[bit][0]}[{owners[bit][1]}] FAIL")
                failed += 1
            owners.setdefault(bit, owner)
    print(f"copy_check: {len(expected)} copies, {len(owners)} separate flip-flops "
          + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
