#!/usr/bin/env python3
# usage: tools/unit_sizes.py NETLIST.json [--markdown]
# Cells go to units by the instance path in their names, which synth_ecp5 builds from the
# nets they drive, and LUT4 counts as nextpnr does (two a CCU2C, six a TRELLIS_DPR16X4).
# Cells whose names carry no unit instance are counted as glue of the level that holds them.
import json
import sys

# ROWS OF THE ESTIMATE
# name, LUT4, DP16KD, MULT18X18D estimated, instance prefixes
ROWS = [
    ("Radio link, lane deskew, antenna alignment (2)", 3600, 16, 0,
     ["u_core.u_rx_link.", "u_core.u_tx_link.", "g_rx[", "g_tx[", "u_tx_clock."]),
    ("Pilot estimator, double-buffered channel store", 4200, 38, 0,
     ["u_core.u_estimator.", "u_core.u_chan_store."]),
    ("QR-MMSE systolic weight engine", 16000, 10, 40, ["u_core.u_qr."]),
    ("Weight store, global power scaling", 2200, 38, 4,
     ["u_core.u_weight_store.", "u_core.u_scale.", "u_core.u_handoff."]),
    ("Complex MAC array, 16x6 per subcarrier", 10000, 4, 54,
     ["u_core.u_detector.", "u_core.u_precoder."]),
    ("Reciprocity calibration, downlink correction", 3000, 4, 12,
     ["u_core.u_calibration.", "u_core.u_correction.", "u_core.u_mute_soft."]),
    ("User link with QAM mapper (2)", 2600, 6, 0,
     ["u_core.u_up_tx.", "u_core.u_dn_rx.", "g_up[", "g_dn[", "u_up_clock."]),
    ("Symbol snapshot capture", 1200, 25, 0, ["u_core.u_capture."]),
    ("Ethernet host port, registers, frame timing", 4000, 6, 0,
     ["u_core.u_host.", "u_core.u_regs_", "u_core.u_timing.", "u_core.u_toggle_",
      "u_core.u_ref_missing.", "u_core.u_led.", "u_rgmii."]),
]
UNESTIMATED = [
    ("Clocks and domain resets", ["u_clocks."]),
    ("Core glue between units", ["u_core."]),
    ("Top level", [""]),
]
KINDS = ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def weight(kind):
    return {"LUT4": ("LUT4", 1), "CCU2C": ("LUT4", 2), "TRELLIS_DPR16X4": ("LUT4", 6),
            "TRELLIS_FF": ("TRELLIS_FF", 1), "DP16KD": ("DP16KD", 1),
            "MULT18X18D": ("MULT18X18D", 1)}.get(kind)


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: tools/unit_sizes.py NETLIST.json [--markdown]")
    design = json.load(open(sys.argv[1]))
    if "mimo_top" not in design.get("modules", {}):
        raise SystemExit("unit_sizes: no module mimo_top in %s" % sys.argv[1])
    cells = design["modules"]["mimo_top"]["cells"]

    groups = [(name, prefixes) for name, _, _, _, prefixes in ROWS] + UNESTIMATED
    totals = {name: dict.fromkeys(KINDS, 0) for name, _ in groups}
    whole = dict.fromkeys(KINDS, 0)
    for cell_name, cell in cells.items():
        counted = weight(cell["type"])
        if counted is None:
            continue
        kind, amount = counted
        whole[kind] += amount
        for name, prefixes in groups:
            if any(cell_name.startswith(prefix) for prefix in prefixes):
                totals[name][kind] += amount
                break

    empty = [name for name, _, _, _, _ in ROWS if totals[name]["LUT4"] == 0]
    markdown = "--markdown" in sys.argv
    if markdown:
        print("| Unit | LUT4 | estimate | DP16KD | estimate | MULT18X18D | estimate | flip-flops |")
        print("|---|---|---|---|---|---|---|---|")
    for name, lut4, ebr, mult, _ in ROWS:
        size = totals[name]
        if markdown:
            print(f"| {name} | {size['LUT4']:,} | {lut4:,} | {size['DP16KD']} | {ebr} | "
                  f"{size['MULT18X18D']} | {mult} | {size['TRELLIS_FF']:,} |")
        else:
            print(f"unit {name}: LUT4 {size['LUT4']} of {lut4}, DP16KD {size['DP16KD']} of {ebr}, "
                  f"MULT18X18D {size['MULT18X18D']} of {mult}, flip-flops {size['TRELLIS_FF']}")
    for name, _ in UNESTIMATED:
        size = totals[name]
        if markdown:
            print(f"| {name} | {size['LUT4']:,} | | {size['DP16KD']} | | {size['MULT18X18D']} | | "
                  f"{size['TRELLIS_FF']:,} |")
        else:
            print(f"other {name}: LUT4 {size['LUT4']}, DP16KD {size['DP16KD']}, "
                  f"MULT18X18D {size['MULT18X18D']}, flip-flops {size['TRELLIS_FF']}")
    estimate = [sum(row[i] for row in ROWS) for i in (1, 2, 3)]
    if markdown:
        print(f"| Card | {whole['LUT4']:,} | {estimate[0]:,} | {whole['DP16KD']} | {estimate[1]} | "
              f"{whole['MULT18X18D']} | {estimate[2]} | {whole['TRELLIS_FF']:,} |")
        print(f"| Free on the LFE5U-85F | {DEVICE['LUT4'] - whole['LUT4']:,} | | "
              f"{DEVICE['DP16KD'] - whole['DP16KD']} | | {DEVICE['MULT18X18D'] - whole['MULT18X18D']} | | "
              f"{DEVICE['TRELLIS_FF'] - whole['TRELLIS_FF']:,} |")
    else:
        print(f"card: LUT4 {whole['LUT4']} of {estimate[0]}, DP16KD {whole['DP16KD']} of {estimate[1]}, "
              f"MULT18X18D {whole['MULT18X18D']} of {estimate[2]}, flip-flops {whole['TRELLIS_FF']}")
        print("free: " + ", ".join(f"{kind} {DEVICE[kind] - whole[kind]}" for kind in KINDS))
    for name in empty:
        print(f"unit {name}: no cells FAIL")
    sys.exit(1 if empty else 0)


if __name__ == "__main__":
    main()
