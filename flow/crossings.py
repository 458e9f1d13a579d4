import json
import os
import re
import shutil
import sys
import traceback

# HELD SOURCES
# Registers that a handshake keeps still while the other domain samples them, by RTL
# file and by the name of the register or of its data input. Yosys loses some register
# names in the flat netlist, so the input name is tried as well.
HELD_SOURCES = [
    ("rtl/host/reg_link_host.sv", r"link_(we|addr|wdata)",
     "register request, held by the host until the acknowledge returns"),
    ("rtl/host/reg_link_target.sv", r"link_(status|rdata)|bus_(status|rdata)",
     "register response, held by the target until the next request"),
    ("rtl/store/handoff.sv", r"job_[cwn]|go_(ch|w|num)",
     "QR job fields, held by the handoff until done returns"),
    ("rtl/timing/frame_timing.sv", r"sched_(hold|type)",
     "slot schedule, held until the schedule event is acknowledged"),
    ("rtl/timing/frame_ref.sv", r"mark_(index|synced|missing|resyncs|misses)",
     "frame mark, held for a mark period after its toggle"),
    ("rtl/timing/frame_lane.sv", r"pre_(slot|type)",
     "precoder slot, held from before the freeze event until the next freeze"),
]

# LUT RAM written on one clock and read on another, by the RTL file of the instance and
# the memory name. Memory read registers carry no RTL source, so the file is taken
# from the other flops of the instance.
HELD_STORAGE = [
    ("rtl/common/async_fifo.sv", r"mem", "FIFO storage, read only behind the synchronized write pointer"),
    ("rtl/store/weight_store.sv", r"exp_table|bound_table",
     "exponent and bound tables, read only from a bank that the handoff has published"),
]
LUT_RAM = re.compile(r"^(.*)\.(\w+)\.\d+\.\d+\$DPRAM_COMB\d$")

# Registers at which a crossing takes the state that the other side's reset clears. Each
# is cleared by its own domain's reset alone. The first flop of a synchronizer counts as
# one too. Yosys merges equal reset synchronizers of different crossings, so one cleared
# flop may reach the capture register of each.
CAPTURE_REGISTERS = [
    ("rtl/common/pulse_sync.sv", r"src_busy|dst_pulse", "event crossing outputs"),
    ("rtl/common/async_fifo.sv", r"wr_full|wr_drop", "FIFO full and refused-write flags"),
]

# Storage that a reset of the other side may write into. Both pointers are cleared
# before the reader runs again, and every entry is written again before it is read.
# A FIFO with its output register keeps its blocks in g_ebr, inferred ones in mem.
RESET_WRITABLE = [
    ("rtl/common/async_fifo.sv", r"mem|g_ebr", "FIFO storage, read again only behind the cleared pointers"),
]
STORAGE = re.compile(r"^(.*)\.(\w+)(\.\d+\.\d+(\$DPRAM_COMB\d)?|\.u_ram\.g_block\[\d+\]\.u_ram)$")

# Asynchronous clears released without a synchronizer, because the data input already
# equals the reset value for two destination cycles when the clear lets go.
ASYNC_CLEARS = [
    ("rtl/fault/fault_monitor.sv", r"hard_mute(_lanes)?|unmute_copy",
     "hard mute and its lane copies, payload loads held at zero by the synchronized mute"),
    ("rtl/top/clocks.sv", r"lane_clear_(copy|tx)|lane_request",
     "TX lane clears, released before lane_rst while the payload loads are held at zero "
     "and the lane output stages still hold their reset"),
]

DATA_PINS = ("M", "DI")
CLOCK_CELLS = ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "EHXPLLL")
CLOCK_CONTROLS = ("RST", "STOP", "CE", "SEL", "ALIGNWD", "STDBY")
IOLOGIC_SINKS = ("TXDATA", "TSDATA", "SLIP", "LSR", "CE", "MOVE", "LOADN", "DIRECTION")
EBR_PIN = re.compile(r"^(AD|DI|DO|CE|OCE|WE|CS|RST)([AB])(\d*)$")


def items(mapping):
    # pybind maps and vectors cannot be iterated inside comprehensions
    result = []
    iterator = iter(mapping)
    while True:
        try:
            entry = next(iterator)
        except StopIteration:
            return result
        result.append((entry.first, entry.second) if hasattr(entry, "first") else entry)


def number(value):
    return int(value, 2) if len(value) == 32 and set(value) <= {"0", "1"} else int(value)


def strip_index(name):
    return re.sub(r"\d+$", "", name)


def bare(name):
    return re.sub(r"\[\d+\]$", "", name).split(".")[-1]


# RUN SETTINGS
def command_line():
    with open("/proc/self/cmdline", "rb") as handle:
        words = handle.read().decode().split("\0")
    options = {}
    for position, word in enumerate(words[:-1]):
        if word.startswith("--") and "=" in word:
            options.setdefault(word.split("=")[0], []).append(word.split("=", 1)[1])
        elif word.startswith("-"):
            options.setdefault(word, []).append(words[position + 1])
    return options


def output_dir(options):
    if os.environ.get("CROSSINGS_DIR"):
        return os.environ["CROSSINGS_DIR"]
    for option in ("--report", "-l", "--log"):
        if option in options:
            return os.path.dirname(options[option][0]) or "."
    raise RuntimeError("no --report or -l on the nextpnr command line to place the table")


def clock_periods(options):
    periods = {}
    if os.environ.get("CROSSINGS_CLOCKS"):
        for entry in os.environ["CROSSINGS_CLOCKS"].split():
            name, mhz = entry.split(":")
            periods[name] = 1000.0 / float(mhz)
        return periods, "CROSSINGS_CLOCKS"
    pattern = re.compile(r'^FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ$', re.I)
    for path in options.get("--lpf", []):
        text = "\n".join(re.split(r"#|//", line)[0] for line in open(path))
        for statement in (" ".join(part.split()) for part in text.split(";")):
            if not statement.upper().startswith(("FREQUENCY", "PERIOD")):
                continue
            match = pattern.match(statement)
            if not match:
                raise RuntimeError(f"unparsed clock statement in {path}: {statement}")
            periods[match.group(2)] = 1000.0 / float(match.group(3))
    if not periods:
        raise RuntimeError("no clock frequencies, neither CROSSINGS_CLOCKS nor FREQUENCY lines in an --lpf file")
    return periods, " ".join(options["--lpf"])


# CELL TIMING
# Worst-corner figures from the Trellis speed-grade database that nextpnr is built from,
# so clock-to-out and setup match those in nextpnr's own path reports.
class CellTiming:
    def __init__(self, speed):
        root = os.environ.get("TRELLIS_DB")
        if not root:
            ecppack = shutil.which("ecppack")
            if not ecppack:
                raise RuntimeError("ecppack not found, so the Trellis database cannot be located")
            root = os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis", "database")
        self.path = os.path.normpath(os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json"))
        self.cells = json.load(open(self.path))

    def arcs(self, key):
        if key not in self.cells:
            raise RuntimeError(f"no timing entry {key} in {self.path}")
        return self.cells[key]

    def delay(self, key, from_pin, to_pin, exact=False):
        worst = None
        for arc in self.arcs(key):
            if arc["type"] != "IOPath" or not isinstance(arc["from_pin"], str):
                continue
            source, target = arc["from_pin"], arc["to_pin"]
            if not exact:
                source, target = strip_index(source), strip_index(target)
            if source == from_pin and target == to_pin:
                value = max(arc["rising"][2], arc["falling"][2]) / 1000.0
                worst = value if worst is None else max(worst, value)
        return worst

    def setup(self, key, pin):
        values = [arc["setup"][2] / 1000.0 for arc in self.arcs(key)
                  if arc["type"] == "SetupHold" and isinstance(arc["pin"], str) and strip_index(arc["pin"]) == pin]
        return max(values) if values else None

    def largest(self, key, from_prefix=""):
        values = [max(arc["rising"][2], arc["falling"][2]) / 1000.0 for arc in self.arcs(key)
                  if arc["type"] == "IOPath" and isinstance(arc["from_pin"], str) and arc["from_pin"].startswith(from_prefix)]
        return max(values) if values else None

    def largest_setup(self, key):
        values = [arc["setup"][2] / 1000.0 for arc in self.arcs(key) if arc["type"] == "SetupHold"]
        return max(values) if values else None


# NETLIST
# Each cell becomes clocked sources (outputs), clocked sinks (inputs) and
# combinational arcs. Clock-control inputs of clock cells are listed on their own.
class Netlist:
    def __init__(self, ctx, timing, routed):
        self.timing = timing
        self.cells = dict(items(ctx.cells))
        self.ports = {}
        self.params = {}
        self.files = {}
        self.lines = {}
        for name, cell in self.cells.items():
            self.ports[name] = {port: info.net for port, info in items(cell.ports)}
            self.params[name] = dict(items(cell.params))
            source = str(cell.attrs["src"]).split("|")[0] if "src" in cell.attrs else ""
            match = re.search(r"((rtl|tests)/[^:]*):?(\d*)", source)
            self.files[name] = match.group(1) if match else ""
            self.lines[name] = int(match.group(3)) if match and match.group(3) else 0
        self.instance_files = {}
        for name, file in self.files.items():
            if file:
                self.instance_files.setdefault(name.rsplit(".", 1)[0], set()).add(file)
        self.sources = {}     # (cell, port): (clock net, clock-to-out)
        self.sinks = {}       # (cell, port): (clock net, setup)
        self.arcs = {}        # (cell, output): [(input, delay)]
        self.controls = []    # (cell, port)
        self.unparsed = []
        for name, cell in self.cells.items():
            try:
                self.describe(name, cell.type)
            except RuntimeError as error:
                self.unparsed.append(f"{name} ({cell.type}): {error}")
        self.route = {}
        if routed:
            for net_name, net in items(ctx.nets):
                for user in items(net.users):
                    if user.cell is not None:
                        self.route[(net_name, user.cell.name, user.port)] = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        self.aliases = {}
        for alias, name in items(ctx.net_aliases):
            if alias != name:
                self.aliases.setdefault(name, []).append(alias)

        # A placement written by nextpnr and read back keeps one name a net, so the other
        # names of each bit are taken from the synthesized netlist when it is named.
        if os.environ.get("CROSSINGS_NETLIST"):
            design = json.load(open(os.environ["CROSSINGS_NETLIST"]))
            top = next(module for module in design["modules"].values()
                       if module.get("attributes", {}).get("top"))
            by_bit = {}
            for net_name, net in top["netnames"].items():
                bits = net["bits"]
                for index, bit in enumerate(bits):
                    bit_name = net_name if len(bits) == 1 else f"{net_name}[{index}]"
                    by_bit.setdefault(bit, []).append(bit_name)
            for names in by_bit.values():
                for name in names:
                    known = self.aliases.setdefault(name, [])
                    known += [other for other in names if other != name and other not in known]

    def constant(self, net):
        if net is None:
            return True
        driver = net.driver.cell
        if driver is None or driver.type != "TRELLIS_COMB" or self.params[driver.name].get("MODE", "") != "":
            return False
        return all(self.ports[driver.name].get(pin) is None for pin in "ABCD")

    def names(self, net):
        return [net.name] + self.aliases.get(net.name, []) if net is not None else []

    def describe(self, name, kind):
        ports, params, timing = self.ports[name], self.params[name], self.timing
        used = [port for port, net in ports.items() if net is not None]

        if kind == "TRELLIS_FF":
            clock = ports.get("CLK")
            if clock is None:
                raise RuntimeError("flip-flop without a clock")
            self.sources[(name, "Q")] = (clock, timing.delay("SLOGICB", "CLK", "Q"))
            for pin in ("M", "DI", "CE", "LSR"):
                if ports.get(pin) is not None:
                    self.sinks[(name, pin)] = (clock, timing.setup("SLOGICB", pin) or 0.0)

        elif kind == "TRELLIS_COMB":
            mode = params.get("MODE", "")
            if mode == "RAMW_BLOCK":
                if used:
                    raise RuntimeError("RAMW_BLOCK with connections")
                return
            key = {"": "SLOGICB", "CCU2": "SCCU2C", "DPRAM": "SDPRAME"}.get(mode)
            if key is None:
                raise RuntimeError(f"mode {mode}")
            for output in ("F", "FCO", "OFX"):
                if ports.get(output) is None:
                    continue
                arcs = []
                for pin in ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1", "DI0", "DI1"):
                    if ports.get(pin) is None:
                        continue
                    delay = timing.delay(key, "RAD" if mode == "DPRAM" else pin, output)
                    if delay is None:
                        raise RuntimeError(f"no arc from {pin} to {output}")
                    arcs.append((pin, delay))
                self.arcs[(name, output)] = arcs
            if mode == "DPRAM":
                clock = ports.get("WCK")
                if clock is None:
                    raise RuntimeError("LUT RAM without a write clock")
                self.sources[(name, "F")] = (clock, timing.delay(key, "WCK", "F"))
                for pin in ("WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD"):
                    if ports.get(pin) is not None:
                        self.sinks[(name, pin)] = (clock, timing.setup(key, strip_index(pin)) or 0.0)

        elif kind == "TRELLIS_RAMW":
            for output in [port for port in used if port.startswith(("WADO", "WDO"))]:
                self.arcs[(name, output)] = [
                    (arc["from_pin"], 0.0) for arc in timing.arcs("SRAMWB")
                    if arc["type"] == "IOPath" and arc["to_pin"] == output and ports.get(arc["from_pin"]) is not None]

        elif kind == "DP16KD":
            key = f"DP16KD:REGMODE_A={params.get('REGMODE_A', 'NOREG')},REGMODE_B={params.get('REGMODE_B', 'NOREG')}"
            # At 36 bits the block has one write port (A) and one read port (B), and the
            # data pins of both letters belong to them.
            wide = 36 in (number(params.get("DATA_WIDTH_A", "18")), number(params.get("DATA_WIDTH_B", "18")))
            for pin in used:
                if pin in ("CLKA", "CLKB"):
                    continue
                match = EBR_PIN.match(pin)
                if not match:
                    raise RuntimeError(f"pin {pin}")
                side = match.group(2)
                if wide and match.group(1) in ("DI", "DO"):
                    side = "A" if match.group(1) == "DI" else "B"
                clock = ports.get("CLK" + side)
                if clock is None:
                    if not self.constant(ports[pin]):
                        raise RuntimeError(f"pin {pin} used without CLK{side}")
                    continue
                if match.group(1) == "DO":
                    self.sources[(name, pin)] = (clock, timing.largest(key, "CLK" + side))
                else:
                    self.sinks[(name, pin)] = (clock, timing.setup(key, strip_index(pin)) or 0.0)

        elif kind == "MULT18X18D":
            clocks = {ports[f"CLK{i}"].name: ports[f"CLK{i}"] for i in range(4) if ports.get(f"CLK{i}") is not None}
            inputs = [port for port in used if re.match(r"^(A|B|C)\d+$|^SIGNED|^SOURCE", port)]
            outputs = [port for port in used if re.match(r"^P\d+$", port)]
            registered = {stage: params.get(f"REG_{stage}_CLK", "NONE") != "NONE"
                          for stage in ("INPUTA", "INPUTB", "PIPELINE", "OUTPUT")}
            # A multiplier without registers is combinational, even where the packer has
            # tied its clock pin to the clock of the other multiplier of its block.
            if not clocks or not any(registered.values()):
                delay = timing.largest("MULT18X18D:REGS=NONE")
                for output in outputs:
                    self.arcs[(name, output)] = [(port, delay) for port in inputs]
                return
            if len(clocks) > 1:
                raise RuntimeError("multiplier on more than one clock")
            # Every input and output is taken as registered on the one clock, which
            # places them in the right domain. Paths through the multiplier are not timed.
            clock = list(clocks.values())[0]
            regs = "ALL" if registered["INPUTA"] and registered["OUTPUT"] else \
                "OUTPUT" if registered["OUTPUT"] else "PIPELINE" if registered["PIPELINE"] else "INPUT"
            key = f"MULT18X18D:REGS={regs}"
            for output in outputs:
                self.sources[(name, output)] = (clock, timing.largest(key, "CLK"))
            for port in inputs + [port for port in used if re.match(r"^(CE|RST)\d$", port)]:
                self.sinks[(name, port)] = (clock, timing.largest_setup(key))

        elif kind in ("IOLOGIC", "SIOLOGIC"):
            clock = ports.get("CLK")
            mode = params.get("MODE", "")
            rx_key = {"IDDRXN": "IOLOGIC:MODE=IDDRX2F", "IDDRX1_ODDRX1": "IOLOGIC:MODE=IDDRX1F"}.get(mode)
            tx_key = {"ODDRXN": "IOLOGIC:MODE=ODDRX2F", "IDDRX1_ODDRX1": "IOLOGIC:MODE=ODDRX1F"}.get(mode)
            for pin in used:
                receive, send = pin.startswith("RXDATA"), pin.startswith(IOLOGIC_SINKS)
                if (receive or send) and clock is None and not self.constant(ports[pin]):
                    raise RuntimeError(f"pin {pin} used without CLK")
                if receive:
                    self.sources[(name, pin)] = (clock, timing.delay(rx_key, "CLK", pin, exact=True) if rx_key else None)
                elif send and clock is not None:
                    self.sinks[(name, pin)] = (clock, timing.setup(tx_key, strip_index(pin)) if tx_key else None)

        elif kind in CLOCK_CELLS:
            for pin in used:
                if pin in CLOCK_CONTROLS and not self.constant(ports[pin]):
                    self.controls.append((name, pin))
            # A PLL's lock changes at any time, so it is a source of a clock of its own,
            # and every register that takes it must be a synchronizer.
            if kind == "EHXPLLL" and ports.get("LOCK") is not None:
                self.sources[(name, "LOCK")] = (None, 0.0)

        elif kind != "TRELLIS_IO":
            raise RuntimeError("cell type not handled")

    # A clock is named after its root, the pad port or the PLL or divider output,
    # past the global and edge clock buffers.
    def clock_name(self, net):
        for _ in range(8):
            driver = net.driver.cell
            if driver is None:
                return net.name
            if driver.type == "DCCA":
                net = self.ports[driver.name]["CLKI"]
            elif driver.type == "TRELLIS_ECLKBUF":
                net = self.ports[driver.name]["ECLKI"]
            elif driver.type == "TRELLIS_IO":
                return self.ports[driver.name]["B"].name
            else:
                return net.name
        raise RuntimeError(f"clock buffer chain too long at {net.name}")

    def fanout(self, net):
        return [(user.cell.name, user.port) for user in items(net.users) if user.cell is not None]


# ARRIVALS
# For each net, the latest arrival from every clock domain that reaches it through
# combinational cells. For each source tag (held, clear) the first source found
# without it is kept, so a crossing is recognised only if all its sources agree.
TAGS = ("held", "clear")


class Arrival:
    __slots__ = ("total", "clock_to_out", "route", "logic", "source", "levels", "missing")

    def __init__(self, total, clock_to_out, route, logic, source, levels, missing):
        self.total, self.clock_to_out, self.route, self.logic = total, clock_to_out, route, logic
        self.source, self.levels, self.missing = source, levels, missing

    def later(self, route, logic):
        return Arrival(self.total + route + logic, self.clock_to_out, self.route + route, self.logic + logic,
                       self.source, self.levels + 1, self.missing)


class Analysis:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_names = {}
        self.memo = {}

    def clock(self, net):
        if net.name not in self.clock_names:
            self.clock_names[net.name] = self.netlist.clock_name(net)
        return self.clock_names[net.name]

    def claimed(self, table, cell_name, net):
        netlist = self.netlist
        names = netlist.names(net)
        ports = netlist.ports[cell_name]
        for pin in DATA_PINS:
            names += netlist.names(ports.get(pin))
        for file, pattern, reason in table:
            if netlist.files[cell_name] == file and any(re.fullmatch(pattern, bare(name)) for name in names):
                return reason
        return None

    def source_arrival(self, net):
        netlist = self.netlist
        cell, port = net.driver.cell, net.driver.port
        if cell is None or (cell.name, port) not in netlist.sources:
            return {}
        clock_net, clock_to_out = netlist.sources[(cell.name, port)]
        if clock_net is None:
            source = f"{cell.name}.{port}"
            return {f"async {cell.name}": Arrival(0.0, clock_to_out, 0.0, 0.0, source, 0,
                                                  {tag: source for tag in TAGS})}
        tags = set()
        if cell.type == "TRELLIS_FF":
            tags |= {"held"} if self.claimed(HELD_SOURCES, cell.name, net) else set()
            tags |= {"clear"} if self.claimed(ASYNC_CLEARS, cell.name, net) else set()
        elif cell.type == "TRELLIS_COMB":
            match = LUT_RAM.match(cell.name)
            files = netlist.instance_files.get(match.group(1), set()) if match else set()
            if any(file in files and re.fullmatch(pattern, match.group(2)) for file, pattern, _ in HELD_STORAGE):
                tags.add("held")
        source = f"{cell.name}.{port}"
        missing = {tag: None if tag in tags else source for tag in TAGS}
        return {self.clock(clock_net): Arrival(clock_to_out or 0.0, clock_to_out, 0.0, 0.0, source, 0, missing)}

    def arrival(self, start):
        # depth first without recursion, because carry chains are long
        netlist, memo = self.netlist, self.memo
        stack = [(start, False)]
        visiting = set()
        while stack:
            net, expanded = stack.pop()
            if net.name in memo:
                continue
            cell = net.driver.cell
            arcs = netlist.arcs.get((cell.name, net.driver.port), []) if cell is not None else []
            inputs = [netlist.ports[cell.name][pin] for pin, _ in arcs]
            if not expanded:
                if net.name in visiting:
                    raise RuntimeError(f"combinational loop through {net.name}")
                visiting.add(net.name)
                stack.append((net, True))
                stack.extend((input_net, False) for input_net in inputs
                             if input_net is not None and input_net.name not in memo)
                continue
            result = self.source_arrival(net)
            for (pin, delay), input_net in zip(arcs, inputs):
                if input_net is None:
                    continue
                route = netlist.route.get((input_net.name, cell.name, pin), 0.0)
                for clock, arrival in memo[input_net.name].items():
                    merge(result, clock, arrival.later(route, delay))
            memo[net.name] = result
            visiting.discard(net.name)
        return memo[start.name]


def merge(into, clock, arrival):
    current = into.get(clock)
    if current is None:
        into[clock] = arrival
        return
    missing = {tag: current.missing[tag] or arrival.missing[tag] for tag in TAGS}
    if arrival.total > current.total:
        into[clock] = arrival
    into[clock].missing = missing


# RECOGNITION
def single_source(netlist, net):
    # a clocked source, possibly through LUTs with one live input, which cannot glitch
    for _ in range(4):
        cell = net.driver.cell
        if cell is None:
            return False
        if (cell.name, net.driver.port) in netlist.sources:
            return True
        if cell.type != "TRELLIS_COMB" or netlist.params[cell.name].get("MODE", "") != "":
            return False
        live = [netlist.ports[cell.name][pin] for pin in "ABCD" if not netlist.constant(netlist.ports[cell.name].get(pin))]
        if len(live) != 1:
            return False
        net = live[0]
    return False


def first_synchronizer_flop(netlist, analysis, cell_name, pin, sink_clock):
    ports = netlist.ports[cell_name]
    if pin not in DATA_PINS or not single_source(netlist, ports[pin]) or not netlist.constant(ports.get("CE")):
        return False
    output = ports.get("Q")
    users = netlist.fanout(output) if output is not None else []
    if not users:
        return False
    for user, user_pin in users:
        if netlist.cells[user].type != "TRELLIS_FF" or user_pin not in DATA_PINS:
            return False
        if analysis.clock(netlist.ports[user]["CLK"]) != sink_clock:
            return False
    return True


def reset_synchronizer_flop(netlist, cell_name):
    # a chain of flops on one clock and one asynchronous reset, fed by a constant
    reset = netlist.ports[cell_name]["LSR"].name
    clock = netlist.ports[cell_name]["CLK"].name
    name = cell_name
    for _ in range(6):
        if netlist.params[name].get("SRMODE") != "ASYNC":
            return False
        data = netlist.ports[name].get("M") or netlist.ports[name].get("DI")
        if netlist.constant(data):
            return True
        driver = data.driver.cell
        if driver is None or driver.type != "TRELLIS_FF":
            return False
        driver_reset = netlist.ports[driver.name].get("LSR")
        if driver_reset is None or driver_reset.name != reset or netlist.ports[driver.name]["CLK"].name != clock:
            return False
        name = driver.name
    return False


# RESET HAZARDS
# A flip-flop cleared asynchronously by the reset of another domain changes between the
# edges of its own clock. Flops cleared by the same net are in reset with it, but any
# other register that its output reaches samples the change on its own. One such
# register is the crossing's capture point; two or more can disagree on one edge.
def comb_outputs(netlist):
    outputs = {}
    for (cell_name, output), arcs in netlist.arcs.items():
        net = netlist.ports[cell_name].get(output)
        if net is None:
            continue
        for pin, _ in arcs:
            outputs.setdefault((cell_name, pin), []).append(net)
    return outputs


def flop_sources(netlist, net, memo):
    # flip-flops that reach a net through LUTs
    if net.name in memo:
        return memo[net.name]
    found, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current is None or current.name in seen:
            continue
        seen.add(current.name)
        cell = current.driver.cell
        if cell is None:
            continue
        if cell.type == "TRELLIS_FF":
            found.add(cell.name)
            continue
        for pin, _ in netlist.arcs.get((cell.name, current.driver.port), []):
            stack.append(netlist.ports[cell.name].get(pin))
    memo[net.name] = found
    return found


def reset_writable(netlist, flop, sink):
    match = STORAGE.match(sink)
    if not match or not flop.startswith(match.group(1) + "."):
        return False
    files = netlist.instance_files.get(match.group(1), set())
    return any(file in files and re.fullmatch(pattern, match.group(2)) for file, pattern, _ in RESET_WRITABLE)


def capture_lines(file, pattern):
    # Yosys may drop the register's name, so its always_ff line is taken from the RTL,
    # which is the line that the flip-flop's source attribute gives.
    lines, block = set(), 0
    for number, text in enumerate(open(file), 1):
        if "always_ff" in text:
            block = number
        if block and re.search(rf"\b({pattern})\s*<=", text):
            lines.add(block)
    return lines


def capture_register(netlist, name, cache={}):
    if netlist.cells[name].type != "TRELLIS_FF":
        return False
    names = netlist.names(netlist.ports[name].get("Q"))
    for file, pattern, _ in CAPTURE_REGISTERS:
        if netlist.files[name] != file:
            continue
        if (file, pattern) not in cache:
            cache[(file, pattern)] = capture_lines(file, pattern)
        if netlist.lines[name] in cache[(file, pattern)] or any(re.fullmatch(pattern, bare(other)) for other in names):
            return True
    return False


DOMAIN_RESET_FILE = "rtl/top/reset_sync.sv"


def reset_hazards(netlist, analysis):
    flops = [name for name, cell in netlist.cells.items() if cell.type == "TRELLIS_FF"]
    clock_of = {name: analysis.clock(netlist.ports[name]["CLK"]) for name in flops}
    clears = {name: netlist.ports[name]["LSR"] for name in flops
              if netlist.ports[name].get("LSR") is not None and netlist.params[name].get("SRMODE") == "ASYNC"}
    memo, synchronizer = {}, {}

    def reset_flop(name):
        if name not in synchronizer:
            synchronizer[name] = name in clears and reset_synchronizer_flop(netlist, name)
        return synchronizer[name]

    # A flop is cleared from another domain if its clear comes from a reset synchronizer
    # of another clock, or from a flop that is itself cleared that way. A domain's own
    # reset synchronizer is the exception: its sources (board reset, requests, PLL locks
    # latched on sys_clk) assert it at any time by design, and every register of the
    # domain takes it.
    foreign = {}
    changed = True
    while changed:
        changed = False
        for name, net in clears.items():
            if name in foreign or netlist.files[name] == DOMAIN_RESET_FILE:
                continue
            for source in flop_sources(netlist, net, memo):
                if source in foreign or (reset_flop(source) and clock_of[source] != clock_of[name]):
                    foreign[name] = foreign.get(source, source)
                    changed = True
                    break

    outputs = comb_outputs(netlist)
    hazards = []
    for name, origin in sorted(foreign.items()):
        clock, clear = clock_of[name], clears[name].name
        registers, seen, stack = set(), set(), [netlist.ports[name].get("Q")]
        while stack:
            net = stack.pop()
            if net is None or net.name in seen:
                continue
            seen.add(net.name)
            for user, pin in netlist.fanout(net):
                stack.extend(outputs.get((user, pin), []))
                if (user, pin) not in netlist.sinks or analysis.clock(netlist.sinks[(user, pin)][0]) != clock:
                    continue
                if user in clears and (pin == "LSR" or clears[user].name == clear):
                    continue
                if reset_writable(netlist, name, user):
                    continue
                registers.add(user)
        captures = {user for user in registers if capture_register(netlist, user) or (
            netlist.cells[user].type == "TRELLIS_FF" and any(
                netlist.ports[user].get(pin) is not None and first_synchronizer_flop(netlist, analysis, user, pin, clock)
                for pin in DATA_PINS))}
        if len(registers - captures) + (1 if captures else 0) > 1:
            hazards.append({"flop": name, "file": netlist.files[name], "clock": clock,
                            "origin": origin, "origin_clock": clock_of[origin],
                            "registers": sorted(registers)})
    return hazards


# CHECK
def check(ctx, out_dir, periods, clock_origin, timing, after_route):
    # A netlist given with --run counts as routed only if every net has wires.
    routed = after_route
    if not after_route:
        routed = True
        for _, net in items(ctx.nets):
            users = [user for user in items(net.users) if user.cell is not None]
            if net.driver.cell is not None and users and len(net.wires) == 0:
                routed = False
                break
    netlist = Netlist(ctx, timing, routed)
    analysis = Analysis(netlist)
    problems = [f"unparsed cell {entry}" for entry in netlist.unparsed]

    clocks_seen = {analysis.clock(clock_net) for clock_net, _ in
                   list(netlist.sources.values()) + list(netlist.sinks.values()) if clock_net is not None}
    unknown = sorted(clocks_seen - set(periods))
    problems += [f"unknown clock {clock} (not in {clock_origin})" for clock in unknown]

    rows = []
    for (cell_name, pin), (clock_net, setup) in sorted(netlist.sinks.items()):
        net = netlist.ports[cell_name][pin]
        if netlist.constant(net):
            continue
        sink_clock = analysis.clock(clock_net)
        for source_clock, arrival in sorted(analysis.arrival(net).items()):
            if source_clock == sink_clock:
                continue
            cell_type = netlist.cells[cell_name].type
            if cell_type == "TRELLIS_FF" and first_synchronizer_flop(netlist, analysis, cell_name, pin, sink_clock):
                kind = "sync"
            elif cell_type == "TRELLIS_FF" and pin == "LSR" and reset_synchronizer_flop(netlist, cell_name):
                kind = "reset sync"
            elif cell_type == "TRELLIS_FF" and pin == "LSR" and arrival.missing["clear"] is None:
                kind = "async clear"
            elif cell_type in ("IOLOGIC", "SIOLOGIC") and pin == "LSR":
                kind = "gearbox reset"
            elif arrival.missing["held"] is None:
                kind = "held"
            else:
                kind = "unrecognised"
            route = netlist.route.get((net.name, cell_name, pin), 0.0)
            rows.append({
                "kind": kind, "source_clock": source_clock, "sink_clock": sink_clock,
                "source": arrival.source, "sink": f"{cell_name}.{pin}", "unheld": arrival.missing["held"],
                "clock_to_out": arrival.clock_to_out, "route": arrival.route + route, "logic": arrival.logic,
                "setup": setup, "levels": arrival.levels, "total": arrival.total + route + (setup or 0.0),
                "source_file": netlist.files.get(arrival.source.rsplit(".", 1)[0], ""),
                "sink_file": netlist.files[cell_name], "sink_net": netlist.ports[cell_name].get("Q"),
            })

    # The bits of one synchronized bus may be taken in different destination cycles.
    groups = {}
    for row in rows:
        if row["kind"] == "sync":
            base = re.sub(r"\[\d+\]$", "", row["sink_net"].name)
            groups.setdefault((base, row["source_clock"]), []).append(row)
    for members in groups.values():
        if len(members) > 1:
            for row in members:
                row["kind"] = "sync bus"

    for cell_name, pin in sorted(netlist.controls):
        net = netlist.ports[cell_name][pin]
        route = netlist.route.get((net.name, cell_name, pin), 0.0)
        for source_clock, arrival in sorted(analysis.arrival(net).items()):
            rows.append({
                "kind": "clock control", "source_clock": source_clock, "sink_clock": "",
                "source": arrival.source, "sink": f"{cell_name}.{pin}", "unheld": arrival.missing["held"],
                "clock_to_out": arrival.clock_to_out, "route": arrival.route + route, "logic": arrival.logic,
                "setup": None, "levels": arrival.levels, "total": arrival.total + route,
                "source_file": netlist.files.get(arrival.source.rsplit(".", 1)[0], ""),
                "sink_file": netlist.files[cell_name],
            })

    # BOUNDS
    # A synchronized bus must settle within the faster period, so that no two bits
    # are taken more than one destination cycle apart. A lone synchronized bit, a
    # reset or clear release and a held bus must arrive within the destination period.
    # A gearbox reset changes while its clock is stopped and must arrive within one
    # period of the sequence that drives it.
    for row in rows:
        source_period = periods.get(row["source_clock"])
        sink_period = periods.get(row["sink_clock"])
        bound = None
        if row["kind"] == "sync bus" and source_period and sink_period:
            bound = min(source_period, sink_period)
        elif row["kind"] in ("sync", "reset sync", "async clear", "held"):
            bound = sink_period
        elif row["kind"] == "gearbox reset":
            bound = source_period
        row["bound"] = bound
        row["margin"] = bound - row["total"] if bound is not None and routed else None
        if row["kind"] == "unrecognised" or (row["margin"] is not None and row["margin"] < 0):
            row["result"] = "FAIL"
        elif routed and bound is not None:
            row["result"] = "pass"
        else:
            row["result"] = "listed"

    write_table(out_dir, rows)
    hazards = reset_hazards(netlist, analysis)
    return summary(rows, problems, hazards, periods, clocks_seen, unknown, netlist, routed)


def summary(rows, problems, hazards, periods, clocks_seen, unknown, netlist, routed):
    lines = [f"FAIL  {problem}" for problem in problems]
    unrecognised = [row for row in rows if row["kind"] == "unrecognised"]
    over = [row for row in rows if row["margin"] is not None and row["margin"] < 0]
    for row in unrecognised:
        lines.append(f"FAIL  unrecognised {row['source_clock']} -> {row['sink_clock']}  {row['source']} -> {row['sink']}"
                     f"  (source not held: {row['unheld']})")
    for row in over:
        lines.append(f"FAIL  over bound {row['kind']} {row['source_clock']} -> {row['sink_clock']}  "
                     f"{row['source']} -> {row['sink']}  {row['total']:.2f} ns of {row['bound']:.2f} ns")
    for hazard in hazards:
        shown = ", ".join(hazard["registers"][:3]) + (", ..." if len(hazard["registers"]) > 3 else "")
        lines.append(f"FAIL  reset hazard {hazard['origin_clock']} -> {hazard['clock']}  {hazard['flop']} "
                     f"({hazard['file']}) cleared from {hazard['origin']} feeds {len(hazard['registers'])} "
                     f"registers: {shown}")

    lines.append("clocks: " + ", ".join(f"{clock} {1000.0 / periods[clock]:.2f} MHz" if clock in periods
                                        else f"{clock} unknown" for clock in sorted(clocks_seen)))
    pairs = {}
    for row in rows:
        pairs.setdefault((row["source_clock"], row["sink_clock"] or "clock control"), []).append(row)
    for (source_clock, sink_clock), members in sorted(pairs.items()):
        kinds = ", ".join(sorted({row["kind"] for row in members}))
        bounded = [row for row in members if row["margin"] is not None]
        worst = min(bounded, key=lambda row: row["margin"]) if bounded else None
        text = f"worst {worst['total']:.2f} of {worst['bound']:.2f} ns ({worst['kind']})" if worst else "not bounded"
        lines.append(f"pair {source_clock} -> {sink_clock}: {len(members)} endpoints ({kinds}), {text}")

    counts = {}
    for row in rows:
        counts[row["kind"]] = counts.get(row["kind"], 0) + 1
    lines.append("kinds: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    failed = problems or unrecognised or over or hazards or not routed
    state = "routed" if routed else "not routed, so no bound was checked"
    lines.append(f"crossings: {len(rows)} endpoints ({state}), {len(unrecognised)} unrecognised, {len(over)} over bound, "
                 f"{len(netlist.unparsed)} unparsed cells, {len(unknown)} unknown clocks, {len(hazards)} reset hazards: "
                 f"{'FAIL' if failed else 'PASS'}")
    return lines


def write_table(out_dir, rows):
    columns = ["result", "kind", "source_clock", "sink_clock", "total", "bound", "margin", "clock_to_out",
               "route", "logic", "setup", "levels", "source", "sink", "source_file", "sink_file"]
    order = {"FAIL": 0, "pass": 1, "listed": 2}
    rows.sort(key=lambda row: (order[row["result"]], row["margin"] if row["margin"] is not None else 0.0,
                               row["source_clock"], row["sink_clock"], row["sink"]))
    with open(os.path.join(out_dir, "crossings.csv"), "w") as table:
        table.write(",".join(columns) + "\n")
        for row in rows:
            values = []
            for column in columns:
                value = row.get(column)
                values.append("" if value is None else f"{value:.3f}" if isinstance(value, float)
                              else str(value).replace(",", ";"))
            table.write(",".join(values) + "\n")


# MAIN
# Any error ends in a FAIL line rather than an exception, so that nextpnr still writes
# its report and the flow judges the run from crossings.txt.
def main():
    out_dir = "."
    try:
        options = command_line()
        out_dir = output_dir(options)
        # A netlist given with --run is packed here, unless it was written after packing.
        if "--run" in options and any(cell.type in ("LUT4", "CCU2C") for _, cell in items(ctx.cells)):
            ctx.pack()
        periods, clock_origin = clock_periods(options)
        timing = CellTiming(options.get("--speed", ["6"])[0])
        lines = check(ctx, out_dir, periods, clock_origin, timing, "--run" not in options)
    except Exception:
        lines = traceback.format_exc().splitlines() + ["crossings: checker error: FAIL"]
    with open(os.path.join(out_dir, "crossings.txt"), "w") as result:
        result.write("\n".join(lines) + "\n")
    for line in lines[-40:]:
        print(line)
    sys.stdout.flush()


if __name__ == "__main__":
    main()
