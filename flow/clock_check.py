"""Judge every fabric clock of a routed card against its required frequency.

usage: python3 flow/clock_check.py REPORT_JSON

The routing step's own constraints may be scaled or missing (flow/route_clocks.py), so
the achieved Fmax in nextpnr's report is compared with the table in flow/card_clocks.py.
A clock missing from the report, or a clock in the report that is not in the table,
fails the check.
"""
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from card_clocks import REQUIRED, base_name  # noqa: E402

fmax = json.load(open(sys.argv[1]))["fmax"]
failed = 0
for clock, mhz in REQUIRED.items():
    entry = [v for k, v in fmax.items() if base_name(k) == clock]
    if not entry:
        print(f"clock {clock}: missing from the report")
        failed += 1
        continue
    achieved = entry[0]["achieved"]
    ok = achieved >= mhz
    failed += not ok
    print(f"clock {clock}: {achieved:.2f} MHz against {mhz:.2f} MHz {'PASS' if ok else 'FAIL'}")
for clock in fmax:
    if base_name(clock) not in REQUIRED:
        print(f"clock {clock}: not in the required list")
        failed += 1
sys.exit(1 if failed else 0)
