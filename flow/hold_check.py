"""Count the hold (min-delay) violations in a nextpnr routing log.

usage: python3 flow/hold_check.py PNR_LOG

nextpnr 0.11 runs a min-delay analysis with clock skew after routing and prints
'N Hold/min time violations' followed by one 'Hold/min time violation for' block a path,
and prints nothing about hold when it finds none. It gives no worst hold slack, so the
figure is the number of violating paths. A log without 'Routing complete.' and a final
Fmax line after it has no final timing analysis, and fails the check.
tests/hold/ has a shift register whose clock, left off the global network, makes nextpnr
report hold violations, so the check is seen to fail (make hold-selftest).
"""
import re
import sys

lines = open(sys.argv[1], errors="replace").read().splitlines()
done = [i for i, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
if not done:
    print("hold: no 'Routing complete.' in the log, so no final timing analysis: FAIL")
    sys.exit(1)
after = lines[done[-1]:]
if not any("Max frequency for clock" in line for line in after):
    print("hold: no Fmax line after routing, so the final timing analysis is missing: FAIL")
    sys.exit(1)
paths = sum(1 for line in after if "Hold/min time violation for" in line)
summary = [int(m.group(1)) for line in after for m in [re.search(r"(\d+) Hold/min time violations", line)] if m]
count = max([paths] + summary)
print(f"hold: {count} hold/min-delay violations after routing: {'PASS' if count == 0 else 'FAIL'}")
sys.exit(1 if count else 0)
