# nextpnr --run script: the worst register-to-register paths of every clock of a placed
# or routed design, for finding the paths to fix before the design is routed.
#
# usage: nextpnr-ecp5 ... --json placed.json --no-pack --no-place --no-route -l DIR/log \
#            --run flow/path_estimate.py        (writes DIR/paths.txt)
#
# Net delays are nextpnr's own (getNetinfoRouteDelay: the routed delay of a routed net,
# the placer's estimate otherwise) and cell delays come from the Trellis speed-grade
# database through the timing graph of flow/crossings.py, so clock-to-out, setup and
# logic match nextpnr's path reports. Paths through a registered multiplier are not
# timed, as in the crossing check. Only paths whose source and sink share a clock are
# listed. An estimate, not a sign-off figure: nextpnr's own analysis after routing is.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import crossings as cx  # noqa: E402

WORST = int(os.environ.get("PATHS_WORST", "12"))
TRACE = int(os.environ.get("PATHS_TRACE", "0"))    # worst paths a clock traced cell by cell

options = cx.command_line()
out_dir = cx.output_dir(options)
periods, _ = cx.clock_periods(options)
timing = cx.CellTiming(options.get("--speed", ["6"])[0])
netlist = cx.Netlist(ctx, timing, True)
analysis = cx.Analysis(netlist)
if netlist.unparsed:
    raise SystemExit("path_estimate: unparsed cells: " + "; ".join(netlist.unparsed[:5]))

by_clock = {}
for (cell, pin), (clock_net, setup) in netlist.sinks.items():
    net = netlist.ports[cell][pin]
    if net is None or net.driver.cell is None:
        continue
    clock = analysis.clock(clock_net)
    arrival = analysis.arrival(net).get(clock)
    if arrival is None:
        continue
    route = netlist.route.get((net.name, cell, pin), 0.0)
    total = arrival.total + route + (setup or 0.0)
    by_clock.setdefault(clock, []).append(
        (total, arrival.levels, arrival.route + route, arrival.logic, arrival.source, f"{cell}.{pin}"))

def location(cell_name):
    """The tile (x, y) of a placed cell, or None for a cell without a bel."""
    bel = ctx.cells[cell_name].bel
    return tuple(int(part[1:]) for part in str(bel).split("/")[0:2]) if bel is not None else None


def tile(cell_name):
    place = location(cell_name)
    return f"(X{place[0]},Y{place[1]})" if place else "(?,?)"


def trace(clock, net):
    """The worst path into net, driver by driver, as (pin, arrival, location) lines."""
    steps = []
    for _ in range(400):
        cell = net.driver.cell
        arrival = analysis.memo.get(net.name, {}).get(clock)
        if cell is None or arrival is None:
            break
        steps.append(f"      {arrival.total:6.2f}  {cell.name}.{net.driver.port} {tile(cell.name)}")
        arcs = netlist.arcs.get((cell.name, net.driver.port), [])
        best = None
        for pin, delay in arcs:
            source = netlist.ports[cell.name].get(pin)
            if source is None:
                continue
            before = analysis.memo.get(source.name, {}).get(clock)
            if before is None:
                continue
            total = before.total + netlist.route.get((source.name, cell.name, pin), 0.0) + delay
            if best is None or total > best[0]:
                best = (total, source)
        if best is None:
            break
        net = best[1]
    return list(reversed(steps))


def register(pin):
    """The RTL register of a cell pin: the cell name up to its first mapped-cell suffix."""
    return re.split(r"_(?:TRELLIS|LUT4|CCU2C|MULT18X18D|DP16KD)", pin.rsplit(".", 1)[0])[0]


def unit(pin):
    """The RTL file of a cell, from its source attribute: Yosys names many flip-flops after
    a net of another unit, so the cell name is not a reliable guide."""
    cell = pin.rsplit(".", 1)[0]
    return netlist.files.get(cell) or cell.split("_TRELLIS")[0]


lines = []
for clock in sorted(by_clock):
    rows = sorted(by_clock[clock], reverse=True)
    period = periods.get(clock)
    target = f"{1000.0 / period:.2f} MHz required" if period else "no required frequency"
    lines.append(f"clock {clock}: {len(rows)} endpoints, worst {rows[0][0]:.2f} ns = "
                 f"{1000.0 / rows[0][0]:.2f} MHz, {target}")
    seen = set()
    shown = 0
    for total, levels, route, logic, source, sink in rows:
        key = (register(source), register(sink))
        if key in seen:
            continue
        seen.add(key)
        lines.append(f"  {total:6.2f} ns  {levels:2d} levels  route {route:5.2f}  logic {logic:5.2f}  {source} -> {sink}"
                     f"  [{unit(source)} -> {unit(sink)}]")
        if shown < TRACE:
            cell, pin = sink.rsplit(".", 1)
            lines += trace(clock, netlist.ports[cell][pin])
            lines.append(f"      {total:6.2f}  {sink} {tile(cell)}")
        shown += 1
        if shown == WORST:
            break
    if period:
        over = {}
        for total, _, _, _, source, sink in rows:
            if total > period:
                pair = (unit(source), unit(sink))
                over[pair] = over.get(pair, 0) + 1
        for (source_unit, sink_unit), count in sorted(over.items(), key=lambda item: -item[1])[:WORST]:
            lines.append(f"  over {1000.0 / period:.2f} MHz: {count:6d} endpoints  {source_unit} -> {sink_unit}")
        # How far the endpoints lie beyond the period, and in which instance of the core
        # they end (the cell name up to its second level), to tell a few bad paths from a
        # placement that misses everywhere.
        bands = [1.0, 1.1, 1.25, 1.5, 2.0]
        counts = [sum(1 for row in rows if row[0] > period * band) for band in bands]
        lines.append("  endpoints beyond " + ", ".join(
            f"{band:.2f}x the period: {count}" for band, count in zip(bands, counts)))
        by_instance = {}
        for total, _, _, _, _, sink in rows:
            if total > period:
                instance = ".".join(sink.split(".")[:2])
                by_instance[instance] = by_instance.get(instance, 0) + 1
        lines.append("  over the period by instance: " + ", ".join(
            f"{name} {count}" for name, count in sorted(by_instance.items(), key=lambda item: -item[1])[:WORST]))
# SPREAD OF EACH UNIT
# Cells of each RTL file: the mean Manhattan distance in tiles from their centroid, and
# the width and height that hold the middle 80% of them in x and in y. A file with several
# instances (a FIFO, a synchronizer) is spread by its instances, not by its placement.
places = {}
for cell_name in netlist.cells:
    file = netlist.files.get(cell_name)
    place = location(cell_name)
    if file and place:
        places.setdefault(file, []).append(place)
lines.append("spread: cells, mean distance from the centroid, 80% width x height (tiles)")
for file, points in sorted(places.items(), key=lambda item: -len(item[1])):
    if len(points) < 50:
        continue
    xs, ys = sorted(p[0] for p in points), sorted(p[1] for p in points)
    centre_x, centre_y = sum(xs) / len(xs), sum(ys) / len(ys)
    mean = sum(abs(x - centre_x) + abs(y - centre_y) for x, y in points) / len(points)
    lo, hi = len(xs) // 10, len(xs) - 1 - len(xs) // 10
    lines.append(f"  {file:32s} {len(points):6d} cells  {mean:5.1f}  {xs[hi] - xs[lo]:3d} x {ys[hi] - ys[lo]:3d}")

# FLOORPLAN
# Where each instance of the core landed: the centroid of its cells and the box that holds
# the middle 80% of them in x and in y, with its block RAMs and multipliers. Yosys names
# many cells after a net of another unit, so a cell goes to the instance of its RTL file
# where only one instance uses that file, and by its name otherwise.
OWNER = {"rtl/qr/": "u_qr", "rtl/mac/mac_detector.sv": "u_detector",
         "rtl/mac/mac_precoder.sv": "u_precoder", "rtl/mac/mac_calibration.sv": "u_calibration",
         "rtl/mac/mac_correction.sv": "u_correction", "rtl/mac/mac_scale.sv": "u_scale",
         "rtl/link/rx_link.sv": "u_rx_link", "rtl/link/tx_link.sv": "u_tx_link",
         "rtl/link/up_tx.sv": "u_up_tx", "rtl/link/dn_rx": "u_dn_rx",
         "rtl/store/weight_store.sv": "u_weight_store", "rtl/store/chan_store.sv": "u_chan_store",
         "rtl/store/handoff.sv": "u_handoff", "rtl/est/": "u_estimator", "rtl/capture/": "u_capture",
         "rtl/host/": "u_host", "rtl/timing/": "u_timing", "rtl/regs/regs_core.sv": "u_regs_core",
         "rtl/regs/regs_qr.sv": "u_regs_qr", "rtl/regs/regs_lane.sv": "u_regs_lane",
         "rtl/regs/regs_rx.sv": "u_regs_rx", "rtl/regs/regs_dn.sv": "u_regs_dn"}
instances = {}
for cell_name in netlist.cells:
    place = location(cell_name)
    parts = cell_name.split(".")
    file = netlist.files.get(cell_name) or ""
    owner = next((name for prefix, name in OWNER.items() if file.startswith(prefix)), None)
    if owner is None and parts[0] == "u_core" and len(parts) > 2:
        owner = parts[1]
    if place and owner:
        entry = instances.setdefault(owner, {"points": [], "ebr": 0, "mult": 0})
        entry["points"].append(place)
        kind = ctx.cells[cell_name].type
        entry["ebr"] += kind == "DP16KD"
        entry["mult"] += kind == "MULT18X18D"
lines.append("floorplan: instance, cells, centroid, 80% box x0-x1 y0-y1, DP16KD, MULT18X18D")
for name, entry in sorted(instances.items(), key=lambda item: -len(item[1]["points"])):
    points = entry["points"]
    if len(points) < 50:
        continue
    xs, ys = sorted(p[0] for p in points), sorted(p[1] for p in points)
    lo, hi = len(xs) // 10, len(xs) - 1 - len(xs) // 10
    lines.append(f"  {name:18s} {len(points):6d}  ({sum(xs) / len(xs):5.1f},{sum(ys) / len(ys):5.1f})"
                 f"  x {xs[lo]:3d}-{xs[hi]:3d}  y {ys[lo]:3d}-{ys[hi]:3d}  {entry['ebr']:3d} {entry['mult']:3d}")

with open(os.path.join(out_dir, "paths.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
