"""Every output of the handoff must be read by the core, except those that only the store
bench observes.

usage: handoff_outputs.py HANDOFF.sv CORE.sv
"""
import re
import sys

# outputs that the core leaves open on purpose, with the reason
BENCH_ONLY = {
    "det_set_num": "the store bench checks the detector's set number",
    "pre_set_num": "the store bench checks the precoder's set number",
    "qr_set_num": "the store bench checks the number of the job the engine runs",
}


def outputs(path):
    text = open(path).read()
    header = re.search(r"module\s+handoff\s*\((.*?)\);", text, re.S)
    if not header:
        return None
    ports = re.sub(r"//[^\n]*", "", header.group(1))
    return re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", ports)


def connections(path):
    text = open(path).read()
    instance = re.search(r"\bhandoff\s+u_handoff\s*\((.*?)\n\s*\);", text, re.S)
    if not instance:
        return None
    body = re.sub(r"//[^\n]*", "", instance.group(1))
    return {name: expr.strip() for name, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip())
        return 1
    names = outputs(argv[1])
    wired = connections(argv[2])
    if not names or wired is None:
        print("handoff_outputs: port list or u_handoff instance not found FAIL")
        return 1

    failed = 0
    for name in names:
        if name in BENCH_ONLY:
            continue
        if name not in wired:
            print(f"handoff_outputs: {name} is not connected in the core FAIL")
            failed += 1
        elif wired[name] == "":
            print(f"handoff_outputs: {name} is left open in the core FAIL")
            failed += 1
    for name in BENCH_ONLY:
        if name not in names:
            print(f"handoff_outputs: {name} is listed for the bench but is no output FAIL")
            failed += 1
    print(f"handoff_outputs: {len(names)} outputs, {len(BENCH_ONLY)} for the bench only, "
          + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
