#!/usr/bin/env python3
"""Planted-fault table: draw rows, apply them to copies of the tree, and run the checks that must catch them."""

import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "mutants", "table.csv")
CHECKS = os.path.join(ROOT, "mutants", "checks.txt")
FIELDS = ["id", "file", "line", "operator", "old", "new", "text", "status", "note"]

# FAULT OPERATORS
# Each operator turns one line into a faulty one, or returns None where it does not apply.
RTL_OPERATORS = {
    "eq_to_ne": (r"(?<![=!<>])==(?!=)", "!="),
    "ne_to_eq": (r"!=(?!=)", "=="),
    "plus_to_minus": (r"(?<=[\w)\]]) \+ (?=[\w(])", " - "),
    "minus_to_plus": (r"(?<=[\w)\]]) - (?=[\w(])", " + "),
    "land_to_lor": (r"&&", "||"),
    "lor_to_land": (r"\|\|", "&&"),
    "not_dropped": (r"!(?=[\w(])(?!=)", ""),
    "const_plus_one": (None, None),
}
CONSTRAINT_OPERATORS = {
    "pin_moved": (None, None),
    "io_type_changed": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
}


def apply_operator(op, text, rng=None, ctx=None):
    """Return (old, new) substrings for this operator on this line, or None."""
    if op == "const_plus_one":
        # decimal constants in expressions, not widths or ranges
        for m in re.finditer(r"(?<![\w'\[:.])(\d+)(?![\w'\]:.])", text):
            if "[" in text[max(0, m.start() - 1):m.start()]:
                continue
            value = int(m.group(1))
            if value < 2:
                continue
            return m.group(0), str(value + 1)
        return None
    if op == "pin_moved":
        m = re.search(r'SITE\s+"(\w+)"', text)
        if not m or ctx is None:
            return None
        used = ctx["used_sites"]
        spare = sorted(s for s in ctx["all_sites"] if s not in used)
        if not spare:
            return None
        site = (rng or random).choice(spare)
        return m.group(0), 'SITE "%s"' % site
    pattern, repl = (RTL_OPERATORS.get(op) or CONSTRAINT_OPERATORS.get(op))
    m = re.search(pattern, text)
    if not m:
        return None
    return m.group(0), repl


def code_part(line):
    return line.split("//")[0] if not line.lstrip().startswith("#") else ""


def candidate_lines(path):
    with open(os.path.join(ROOT, path)) as f:
        lines = f.read().split("\n")
    out = []
    for number, line in enumerate(lines, 1):
        body = code_part(line) if path.endswith(".sv") else line
        if not body.strip():
            continue
        if path.endswith(".sv") and re.match(r"\s*(module|input|output|inout|parameter|localparam|`|import)", body):
            continue
        out.append((number, line))
    return out


def package_sites():
    import json
    path = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
    with open(path) as f:
        db = json.load(f)
    return set(db["packages"]["CABGA554"].keys())


def draw(args):
    rng = random.Random(args.seed)
    rows = read_table()
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    rtl_files = sorted(
        os.path.relpath(os.path.join(d, f), ROOT)
        for d, _, fs in os.walk(os.path.join(ROOT, "rtl"))
        for f in fs
        if f.endswith(".sv") and "/sim/" not in os.path.join(d, f) + "/"
    )
    lpf = "constraints/mimo.lpf"
    new_rows = []

    def add(path, op_names):
        lines = candidate_lines(path)
        rng.shuffle(lines)
        ctx = None
        if path == lpf:
            text = open(os.path.join(ROOT, lpf)).read()
            ctx = {"used_sites": set(re.findall(r'SITE\s+"(\w+)"', text)), "all_sites": package_sites()}
        for number, line in lines:
            ops = list(op_names)
            rng.shuffle(ops)
            for op in ops:
                hit = apply_operator(op, code_part(line) if path.endswith(".sv") else line, rng, ctx)
                if hit:
                    return dict(id=str(next_id + len(new_rows)), file=path, line=str(number), operator=op,
                                old=hit[0], new=hit[1], text=line.strip(), status="active", note="")
        return None

    row = add(lpf, CONSTRAINT_OPERATORS)
    if row:
        new_rows.append(row)
    while len(new_rows) < args.count:
        row = add(rng.choice(rtl_files), RTL_OPERATORS)
        if row and not any(r["file"] == row["file"] and r["line"] == row["line"] for r in rows + new_rows):
            new_rows.append(row)
    write_table(rows + new_rows)
    for r in new_rows:
        print("drew %s: %s:%s %s %r -> %r" % (r["id"], r["file"], r["line"], r["operator"], r["old"], r["new"]))


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as f:
        return list(csv.DictReader(f))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as f:
        w = csv.DictWriter(f, fieldnames=FIELDS)
        w.writeheader()
        w.writerows(rows)


def locate(row, tree):
    """Find the row's line in the tree, following it if it moved or was rewritten."""
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return None, None
    lines = open(path).read().split("\n")
    exact = [i for i, l in enumerate(lines) if l.strip() == row["text"]]
    if exact:
        want = int(row["line"]) - 1
        return path, min(exact, key=lambda i: abs(i - want))
    scored = [(difflib.SequenceMatcher(None, l.strip(), row["text"]).ratio(), i)
              for i, l in enumerate(lines) if row["old"] in l]
    scored.sort(reverse=True)
    if scored and scored[0][0] >= 0.6:
        return path, scored[0][1]
    return path, None


def checks_for(path):
    best, targets = "", []
    with open(CHECKS) as f:
        for line in f:
            line = line.split("#")[0].strip()
            if not line:
                continue
            prefix, rest = line.split(":", 1)
            prefix = prefix.strip()
            if path.startswith(prefix) and len(prefix) > len(best):
                best, targets = prefix, rest.split()
    return targets


def baseline_passed(folder, targets):
    """Targets must have passed on the clean tree, or a failure proves nothing."""
    bad = []
    for target in targets:
        path = os.path.join(folder, target + ".status")
        if not os.path.exists(path) or open(path).read().split()[0] != "0":
            bad.append(target)
    return bad


def run(args):
    rows = [r for r in read_table() if r["status"] == "active"]
    if not rows:
        print("mutants: table has no active rows")
        return 1
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    base = os.path.join(ROOT, "build", "mutants")
    caught = missed = 0
    for row in rows:
        tree = os.path.join(base, row["id"])
        shutil.rmtree(tree, ignore_errors=True)
        for rel in files:
            dst = os.path.join(tree, rel)
            os.makedirs(os.path.dirname(dst), exist_ok=True)
            if os.path.isfile(os.path.join(ROOT, rel)):
                shutil.copy2(os.path.join(ROOT, rel), dst)
        os.makedirs(os.path.join(tree, "build"), exist_ok=True)
        path, index = locate(row, tree)
        if index is None:
            print("MISS  %s: line not found in %s (table row needs attention)" % (row["id"], row["file"]))
            missed += 1
            continue
        lines = open(path).read().split("\n")
        if row["old"] not in lines[index]:
            print("MISS  %s: fault text %r not on the line" % (row["id"], row["old"]))
            missed += 1
            continue
        lines[index] = lines[index].replace(row["old"], row["new"], 1)
        open(path, "w").write("\n".join(lines))
        targets = checks_for(row["file"])
        if not targets:
            print("MISS  %s: no checks listed for %s" % (row["id"], row["file"]))
            missed += 1
            continue
        unproven = baseline_passed(args.baseline, targets)
        if unproven:
            print("MISS  %s: %s did not pass on the clean tree" % (row["id"], " ".join(unproven)))
            missed += 1
            continue
        log = os.path.join(base, row["id"] + ".log")
        with open(log, "w") as f:
            rc = subprocess.run(["make", "--no-print-directory", "-k"] + targets, cwd=tree,
                                stdout=f, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        if rc != 0:
            print("CAUGHT %s: %s:%d %s by %s" % (row["id"], row["file"], index + 1, row["operator"], " ".join(targets)))
            caught += 1
        else:
            print("MISS  %s: %s:%d %s passed %s (log %s)" % (row["id"], row["file"], index + 1, row["operator"], " ".join(targets), log))
            missed += 1
    print("mutants: %d passed, %d failed" % (caught, missed))
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="cmd", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, default=3)
    d.add_argument("--seed", type=int, required=True)
    r = sub.add_parser("run")
    r.add_argument("--timeout", type=int, default=900)
    r.add_argument("--baseline", required=True, help="status folder of the clean run (build/checks)")
    args = parser.parse_args()
    sys.exit(draw(args) if args.cmd == "draw" else run(args))


if __name__ == "__main__":
    main()
