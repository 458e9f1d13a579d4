#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
LVDS_BANKS = {2, 3, 6, 7}
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVDS": "2.5"}
COMPLEMENT = {"A": "B", "C": "D"}
TABLE_COLUMNS = ["Signal", "Pin", "Bank", "PIO", "Pair", "Standard", "VCCIO", "Dir"]


class PinError(Exception):
    pass


# DOCUMENT TABLES

def rst_tables(text):
    """Yield the rows of every simple reStructuredText table in text."""
    lines = text.splitlines()
    i = 0
    while i < len(lines):
        if re.fullmatch(r"=+( +=+)+ *", lines[i]):
            spans = [m.span() for m in re.finditer(r"=+", lines[i])]
            rows = []
            i += 1
            while i < len(lines) and not re.fullmatch(r"=+( +=+)+ *", lines[i]):
                rows.append(lines[i])
                i += 1
            header = rows
            i += 1
            body = []
            while i < len(lines) and not re.fullmatch(r"=+( +=+)+ *", lines[i]):
                body.append(lines[i])
                i += 1
            i += 1

            def cut(line):
                cells = []
                for n, (start, _) in enumerate(spans):
                    end = spans[n + 1][0] if n + 1 < len(spans) else len(line)
                    cells.append(line[start:end].strip())
                return cells

            yield [cut(h) for h in header], [cut(b) for b in body if b.strip()]
        else:
            i += 1


def read_pin_doc(path):
    text = Path(path).read_text()
    pins, banks = None, None
    for header, body in rst_tables(text):
        names = header[0] if header else []
        if names == TABLE_COLUMNS:
            if pins is not None:
                raise PinError(f"{path}: more than one pin table")
            pins = {}
            for row in body:
                signal = row[0].strip("`")
                if signal in pins:
                    raise PinError(f"{path}: {signal} listed twice")
                pins[signal] = dict(zip(TABLE_COLUMNS, row))
        elif names[:2] == ["Bank", "VCCIO"]:
            banks = {int(row[0]): row[1] for row in body}
    if pins is None:
        raise PinError(f"{path}: no pin table with columns {' '.join(TABLE_COLUMNS)}")
    if banks is None:
        raise PinError(f"{path}: no bank table")
    return pins, banks


# CONSTRAINTS

def read_lpf(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    locate, iotype, clocks = {}, {}, set()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)"', statement)
        if match:
            if match[1] in locate:
                raise PinError(f"{path}: {match[1]} located twice")
            locate[match[1]] = match[2]
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', statement)
        if match:
            settings = dict(item.split("=") for item in match[2].split())
            if "IO_TYPE" not in settings:
                raise PinError(f"{path}: IOBUF of {match[1]} has no IO_TYPE")
            iotype[match[1]] = settings["IO_TYPE"]
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" [0-9.]+ MHZ', statement)
        if match:
            if match[1] == "PORT":
                clocks.add(match[2])
            continue
        if re.fullmatch(r"BLOCK \w+", statement):
            continue
        raise PinError(f"{path}: statement not understood: {statement}")
    return locate, iotype, clocks


# DEVICE

def read_iodb(path):
    try:
        data = json.loads(Path(path).read_text())
    except OSError as error:
        raise PinError(f"cannot read the I/O database: {error}") from error
    package = data["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    max_col = max(m["col"] for m in data["pio_metadata"])
    by_location = {(v["row"], v["col"], v["pio"]): pin for pin, v in package.items()}
    device = {}
    for pin, site in package.items():
        row, col, letter = site["row"], site["col"], site["pio"]
        info = meta[(row, col, letter)]
        if col == 0:
            name, side = f"PL{row}{letter}", "left"
        elif col == max_col:
            name, side = f"PR{row}{letter}", "right"
        elif row == 0:
            name, side = f"PT{col}{letter}", "top"
        else:
            name, side = f"PB{col}{letter}", "bottom"
        complement = None
        if letter in COMPLEMENT:
            complement = by_location.get((row, col, COMPLEMENT[letter]))
        device[pin] = {
            "bank": info["bank"], "pio": name, "letter": letter, "side": side,
            "function": info.get("function", ""), "complement": complement,
        }
    return device


# CHECKS

def check(doc_pins, doc_banks, locate, iotype, clocks, device):
    errors = []
    table_ports, lpf_ports = set(doc_pins), set(locate) | set(iotype)

    for port in sorted(lpf_ports - table_ports):
        errors.append(f"{port}: in the constraints but not in the pin table")
    for port in sorted(table_ports - set(locate)):
        errors.append(f"{port}: in the pin table but has no LOCATE")
    for port in sorted(table_ports - set(iotype)):
        errors.append(f"{port}: in the pin table but has no IOBUF IO_TYPE")

    used = {}
    bank_vccio = {}
    for port, row in sorted(doc_pins.items()):
        pin, standard = row["Pin"], row["Standard"]
        if port in locate and locate[port] != pin:
            errors.append(f"{port}: constraint pin {locate[port]}, table pin {pin}")
        if port in iotype and iotype[port] != standard:
            errors.append(f"{port}: constraint IO_TYPE {iotype[port]}, table {standard}")

        site = device.get(pin)
        if site is None:
            errors.append(f"{port}: pin {pin} does not exist in {PACKAGE}")
            continue
        if row["Bank"] != str(site["bank"]):
            errors.append(f"{port}: table bank {row['Bank']}, device bank {site['bank']}")
        if row["PIO"] != site["pio"]:
            errors.append(f"{port}: table PIO {row['PIO']}, device PIO {site['pio']}")

        pins_taken = [pin]
        differential = standard == "LVDS"
        if differential:
            if site["complement"] is None:
                errors.append(f"{port}: LVDS on {pin}, which is not a true pin (A or C)")
            else:
                pins_taken.append(site["complement"])
                complement_pio = device[site["complement"]]["pio"]
                expected = f"{site['complement']} ({complement_pio})"
                if row["Pair"] != expected:
                    errors.append(f"{port}: table pair {row['Pair']}, device pair {expected}")
            if site["bank"] not in LVDS_BANKS:
                errors.append(f"{port}: LVDS in bank {site['bank']}, not on the left or right side")
            if row["Dir"] != "in" and site["letter"] != "A":
                errors.append(f"{port}: LVDS output on {site['pio']}, true outputs are on A pins only")
        elif row["Pair"] != "-":
            errors.append(f"{port}: single-ended port with a pair {row['Pair']}")

        for taken in pins_taken:
            if taken in used:
                errors.append(f"{port}: pin {taken} is also used by {used[taken]}")
            used[taken] = port

        vccio = row["VCCIO"]
        if standard not in STANDARD_VCCIO:
            errors.append(f"{port}: unknown I/O standard {standard}")
        elif STANDARD_VCCIO[standard] != vccio:
            errors.append(f"{port}: {standard} needs VCCIO {STANDARD_VCCIO[standard]}, table {vccio}")
        bank_vccio.setdefault(site["bank"], {}).setdefault(vccio, []).append(port)

        if port in clocks and "PCLK" not in site["function"] and "GPLL" not in site["function"]:
            errors.append(f"{port}: clock on {pin}, which has no PCLK or PLL input function")

    for bank, values in sorted(bank_vccio.items()):
        if len(values) > 1:
            detail = ", ".join(f"{v} V ({values[v][0]})" for v in sorted(values))
            errors.append(f"bank {bank}: more than one VCCIO: {detail}")
        for value in values:
            if doc_banks.get(bank) != value:
                errors.append(f"bank {bank}: bank table VCCIO {doc_banks.get(bank)}, pins need {value}")

    for port in sorted(clocks - table_ports):
        errors.append(f"{port}: FREQUENCY PORT on a port that is not in the pin table")
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Compare an LPF with the frozen pin table and the device I/O database.")
    parser.add_argument("lpf")
    parser.add_argument("pins_doc")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args(argv)
    try:
        doc_pins, doc_banks = read_pin_doc(args.pins_doc)
        locate, iotype, clocks = read_lpf(args.lpf)
        device = read_iodb(args.iodb)
        errors = check(doc_pins, doc_banks, locate, iotype, clocks, device)
    except (PinError, KeyError, ValueError) as error:
        print(f"pincheck: {error}")
        return 2
    for error in errors:
        print(f"pincheck: {error}")
    print(f"pincheck: {len(doc_pins)} ports, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
