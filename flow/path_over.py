# nextpnr --run script: every endpoint of one clock over its period, one line each, written
# to DIR/over_CLOCK.tsv (total ns, LUT levels, route ns, logic ns, source pin, sink pin,
# source file, sink file), with the timing of flow/path_estimate.py.
#
# usage: PATHS_CLOCK=core_clk nextpnr-ecp5 ... --json placed.json --no-pack --no-place \
#            --no-route -l DIR/log --run flow/path_over.py
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import crossings as cx  # noqa: E402

CLOCK = os.environ.get("PATHS_CLOCK", "core_clk")

options = cx.command_line()
out_dir = cx.output_dir(options)
periods, _ = cx.clock_periods(options)
if CLOCK not in periods:
    raise SystemExit(f"path_over: no period for {CLOCK}")
timing = cx.CellTiming(options.get("--speed", ["6"])[0])
netlist = cx.Netlist(ctx, timing, True)
analysis = cx.Analysis(netlist)
if netlist.unparsed:
    raise SystemExit("path_over: unparsed cells: " + "; ".join(netlist.unparsed[:5]))


def unit(pin):
    cell = pin.rsplit(".", 1)[0]
    return netlist.files.get(cell) or cell.split("_TRELLIS")[0]


rows = []
for (cell, pin), (clock_net, setup) in netlist.sinks.items():
    net = netlist.ports[cell][pin]
    if net is None or net.driver.cell is None or analysis.clock(clock_net) != CLOCK:
        continue
    arrival = analysis.arrival(net).get(CLOCK)
    if arrival is None:
        continue
    route = netlist.route.get((net.name, cell, pin), 0.0)
    total = arrival.total + route + (setup or 0.0)
    if total > periods[CLOCK]:
        sink = f"{cell}.{pin}"
        rows.append((total, arrival.levels, arrival.route + route, arrival.logic, arrival.source, sink,
                     unit(arrival.source), unit(sink)))

with open(os.path.join(out_dir, f"over_{CLOCK}.tsv"), "w") as handle:
    for row in sorted(rows, reverse=True):
        handle.write("%.2f\t%d\t%.2f\t%.2f\t%s\t%s\t%s\t%s\n" % row)
print(f"path_over: {len(rows)} {CLOCK} endpoints over {periods[CLOCK]:.2f} ns")
