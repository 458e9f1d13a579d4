#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial)\b")
KNOWN = ("TN", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LF", "LH")


class CoverageError(Exception):
    pass


def read_info(path):
    """Hit count per line for every source file, merged over repeated records."""
    text = Path(path).read_text()
    if not text.strip():
        raise CoverageError(f"{path} is empty")

    lines = {}
    source = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "end_of_record":
            if source is None:
                raise CoverageError(f"{path}:{number}: end_of_record outside a record")
            source = None
            continue
        key, _, value = line.partition(":")
        if key == "SF":
            if source is not None:
                raise CoverageError(f"{path}:{number}: SF inside the record of {source}")
            source = value
            lines.setdefault(source, {})
        elif key == "DA":
            fields = value.split(",")
            if source is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CoverageError(f"{path}:{number}: unparsed line '{line}'")
            hits = lines[source]
            hits[int(fields[0])] = max(hits.get(int(fields[0]), 0), int(fields[1]))
        elif key not in KNOWN:
            raise CoverageError(f"{path}:{number}: unparsed line '{line}'")

    if source is not None:
        raise CoverageError(f"{path} ends inside the record of {source}, truncated")
    return lines


def has_processes(path):
    code = "\n".join(line.split("//")[0] for line in Path(path).read_text().splitlines())
    return PROCEDURAL.search(code) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("filelist", help="RTL file list, one path a line")
    parser.add_argument("--bar", type=float, default=90.0, help="lowest total in percent")
    args = parser.parse_args()

    try:
        lines = read_info(args.info)
        listed = [line.strip() for line in Path(args.filelist).read_text().splitlines() if line.strip()]
        if not listed:
            raise CoverageError(f"{args.filelist} lists no files")

        # Files of the list without a point must be structural, or the bench lost them.
        rtl = sorted(f for f in lines if f.startswith("rtl/") and not f.startswith("rtl/sim/"))
        structural = []
        for source in listed:
            if source in lines:
                continue
            if has_processes(source):
                raise CoverageError(f"{source} has processes but no coverage points")
            structural.append(source)
        if not rtl:
            raise CoverageError(f"{args.info} holds no file under rtl/")
    except (OSError, CoverageError) as error:
        print(f"coverage: error: {error}")
        return 2

    # TABLE
    width = max(len(f) for f in rtl + ["total"])
    print(f"{'file':<{width}}  {'covered':>7}  {'lines':>5}  {'%':>5}")
    covered_total = lines_total = 0
    for source in rtl:
        hits = lines[source]
        covered = sum(1 for count in hits.values() if count > 0)
        covered_total += covered
        lines_total += len(hits)
        share = 100.0 * covered / len(hits) if hits else 100.0
        print(f"{source:<{width}}  {covered:>7}  {len(hits):>5}  {share:>5.1f}")
    for source in structural:
        print(f"{source:<{width}}  {'-':>7}  {'-':>5}  no line points")
    if lines_total == 0:
        print("coverage: error: no line points under rtl/")
        return 2
    total = 100.0 * covered_total / lines_total
    print(f"{'total':<{width}}  {covered_total:>7}  {lines_total:>5}  {total:>5.1f}")

    state = "met" if total >= args.bar else "MISSED"
    print(f"coverage: {total:.1f}% of {lines_total} lines, bar {args.bar:g}%: {state}")
    return 0 if total >= args.bar else 1


if __name__ == "__main__":
    sys.exit(main())
