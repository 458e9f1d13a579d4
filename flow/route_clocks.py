# nextpnr pre-route script: put the card's clock constraints back on a design that was
# read back from the placer's JSON.
#
# nextpnr 0.11 does not apply the constraint file's FREQUENCY lines to the promoted clock
# nets of a design read back after placement, so without this script the routing runs at
# its default 12 MHz target and is not timing-driven (runs/full-4). ROUTE_CLOCK_SCALE
# scales every target (default 1.0). The clock check judges the routed Fmax against the
# unscaled frequencies whatever the scale.
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from card_clocks import REQUIRED, base_name  # noqa: E402

scale = float(os.environ.get("ROUTE_CLOCK_SCALE", "1.0"))
found = {clock: [] for clock in REQUIRED}
for name, net in ctx.nets:
    clock = base_name(name)
    if clock in REQUIRED and net.driver.cell is not None:
        found[clock].append(name)

missing = [clock for clock, names in found.items() if not names]
if missing:
    raise SystemExit(f"route_clocks: no net for clock {', '.join(missing)}")
for clock, names in found.items():
    for name in names:
        ctx.addClock(name, REQUIRED[clock] * scale)
        print(f"route_clocks: {name} at {REQUIRED[clock] * scale:.3f} MHz")
