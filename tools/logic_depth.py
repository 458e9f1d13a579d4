#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

# CELL WEIGHTS
# Levels that a cell adds from its counted inputs to its output. A carry step counts as a
# fraction of a LUT because the chain runs on dedicated wires, and a multiplier without
# registers as three.
LEVELS = {"LUT4": 1.0, "CCU2C": 0.15, "TRELLIS_DPR16X4": 1.0, "MULT18X18D": 3.0,
          "PFUMX": 0.3, "L6MUX21": 0.3}
COUNTED_INPUTS = {"TRELLIS_DPR16X4": re.compile(r"RAD\d$"), "MULT18X18D": re.compile(r"[AB]\d+$")}
RAM_WRITE = re.compile(r"(WAD\d|DI\d|WRE)$")

# Cells whose outputs start a path and whose inputs end one or lead off the chip.
BOUNDARY = {
    "TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_IO", "BB", "IB", "OB", "BBPU", "BBPD", "$_TBUF_",
    "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "DELAYF", "DELAYG", "EHXPLLL", "CLKDIVF",
    "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC", "ALU54B", "USRMCLK", "GSR", "SGSR", "OSCG",
}
FLOP_INPUTS = ("DI", "M", "CE", "LSR")


class NetlistError(Exception):
    pass


def load_module(path, top):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path} is not a JSON netlist: {error}")

    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict):
        raise NetlistError(f"{path} has no modules section, so it is not a Yosys JSON netlist")
    if top not in modules:
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        hint = f" (top module there: {', '.join(tops)})" if tops else ""
        raise NetlistError(f"module {top} is not in {path}{hint}")
    if not modules[top].get("cells"):
        raise NetlistError(f"module {top} in {path} has no cells")
    return modules[top]


def registered(cell, stage):
    return cell["parameters"].get(f"REG_{stage}_CLK", "NONE").strip() not in ("NONE", "")


def unit_of(name):
    """Leading instance names (u_...) of a flattened cell name."""
    parts = []
    for part in name.split(".")[:-1]:
        if not part.startswith("u_"):
            break
        parts.append(part)
    return ".".join(parts) or "(top)"


def short(name, unit):
    return name[len(unit) + 1:] if name.startswith(unit + ".") else name


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        self.depth = {}
        self.previous = {}

        for name, cell in self.cells.items():
            if cell["type"] not in LEVELS and cell["type"] not in BOUNDARY:
                raise NetlistError(f"cell {name} has type {cell['type']}, which is not in the weight table")
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = name

        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int) and len(name) < len(self.names.get(bit, name + " ")):
                    self.names[bit] = name

    def is_logic(self, name):
        cell = self.cells[name]
        if cell["type"] == "MULT18X18D":
            return not (registered(cell, "OUTPUT") or registered(cell, "PIPELINE"))
        return cell["type"] in LEVELS

    def sources(self, name):
        cell = self.cells[name]
        if cell["type"] == "MULT18X18D" and (registered(cell, "INPUTA") or registered(cell, "INPUTB")):
            return
        pattern = COUNTED_INPUTS.get(cell["type"])
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port == "CLK":
                continue
            if pattern and not pattern.match(port):
                continue
            for bit in bits:
                if isinstance(bit, int) and bit in self.driver:
                    yield self.driver[bit]

    def levels(self, start):
        # Depth-first with an explicit stack, because chains in a full card are thousands deep.
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, inputs_done = stack.pop()
            if name in self.depth:
                continue
            if not self.is_logic(name):
                self.depth[name] = 0.0
                continue
            if not inputs_done:
                if name in open_cells:
                    raise NetlistError(f"combinational loop through {name}")
                open_cells.add(name)
                stack.append((name, True))
                stack.extend((source, False) for source in self.sources(name) if source not in self.depth)
                continue
            best, through = 0.0, None
            for source in self.sources(name):
                if through is None or self.depth[source] > best:
                    best, through = self.depth[source], source
            self.depth[name] = best + LEVELS[self.cells[name]["type"]]
            self.previous[name] = through
            open_cells.discard(name)
        return self.depth[start]

    def path(self, last):
        cells = [last]
        while self.is_logic(cells[-1]) and self.previous.get(cells[-1]):
            cells.append(self.previous[cells[-1]])
        return cells[::-1]

    def net_of(self, name, port):
        bits = self.cells[name]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return "constant"
        return self.names.get(bits[0], f"net {bits[0]}")

    def endpoints(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                ports = FLOP_INPUTS
            elif kind in ("DP16KD", "PDPW16KD"):
                ports = [port for port, way in cell["port_directions"].items()
                         if way == "input" and not port.startswith("CLK")]
            elif kind == "TRELLIS_DPR16X4":
                ports = [port for port in cell["connections"] if RAM_WRITE.match(port)]
            elif kind == "MULT18X18D" and registered(cell, "INPUTA"):
                ports = [port for port in cell["connections"] if COUNTED_INPUTS[kind].match(port)]
            else:
                continue
            for port in ports:
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int) and bit in self.driver and self.is_logic(self.driver[bit]):
                        yield self.levels(self.driver[bit]), name, port, self.driver[bit]


def main():
    parser = argparse.ArgumentParser(
        description="Deepest path between registers for each unit of a flat ECP5 netlist from synth_ecp5. "
                    "A unit is the leading run of u_ instance names in a cell name.")
    parser.add_argument("netlist", help="JSON netlist")
    parser.add_argument("min_levels", type=float, help="report paths of at least this many levels")
    parser.add_argument("top", nargs="?", default="mimo_top", help="module to read (default mimo_top)")
    parser.add_argument("--unit", default="", help="only units whose name starts with this")
    parser.add_argument("--per-unit", type=int, default=1, help="paths a unit (default 1)")
    parser.add_argument("--trace", action="store_true", help="list the cells of every path reported")
    args = parser.parse_args()

    try:
        netlist = Netlist(load_module(args.netlist, args.top))
        found = sorted(netlist.endpoints(), key=lambda entry: -entry[0])
    except NetlistError as error:
        sys.exit(f"logic_depth: {error}")

    # DEEPEST PATHS
    reported = defaultdict(int)
    for levels, end, port, last in found:
        if levels < args.min_levels:
            break
        unit = unit_of(end)
        if not unit.startswith(args.unit) or reported[unit] >= args.per_unit:
            continue
        reported[unit] += 1

        path = netlist.path(last)
        origin = "" if unit_of(path[0]) == unit else f" (from {unit_of(path[0])})"
        clock = netlist.net_of(end, "CLK") if "CLK" in netlist.cells[end]["connections"] else "-"
        print(f"{levels:5.1f}  {unit}  {short(end, unit)}.{port}  <-  {short(path[0], unit)}{origin}  [{clock}]")
        if args.trace:
            for cell in path:
                kind = netlist.cells[cell]["type"]
                output = {"LUT4": "Z", "TRELLIS_FF": "Q"}.get(kind)
                net = f"  {netlist.net_of(cell, output)}" if output else ""
                print(f"         {netlist.depth.get(cell, 0.0):5.2f} {kind:16s} {cell}{net}")

    if not reported:
        print(f"no path of {args.min_levels} levels or more")


if __name__ == "__main__":
    main()
