#!/usr/bin/env bash
# usage: flow/synth_top.sh OUTDIR [JSON]
# With JSON given, only the checks run, on that netlist.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
json=${2:-$out/mimo_top.json}
mkdir -p "$out"

# SYNTHESIS
# The vendor cells are read as black boxes so that read_slang knows their parameters.
# Yosys's own file leaves out DP16KD, which flow/dp16kd_bb.v declares.
if [ $# -lt 2 ]; then
  cells=$(yosys-config --datdir)/ecp5/cells_bb.v
  test -f "$cells"

  # Register copies are kept apart by flow/copy_keep.ys.
  yosys -q -l "$out/synth.log" -p "
    read_slang -D SYNTHESIS --empty-blackboxes -v $cells -v flow/dp16kd_bb.v -f rtl/files.f --top mimo_top
    script flow/copy_keep.ys
    synth_ecp5 -nowidelut -top mimo_top -json $json
    tee -q -o $out/stat.txt stat
  "
  grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL|IDDRX2F|ODDRX2F)$" "$out/stat.txt"
fi

# REGISTER COPIES
python3 flow/copy_check.py "$json" mimo_top $(cat rtl/files.f)

# RESOURCES AND UNITS
# A unit whose outputs are not wired is removed whole, so every unit file must
# keep flip-flops in the flat netlist. LUT4 counts as nextpnr does: two for a
# CCU2C and six for a TRELLIS_DPR16X4.
python3 - "$json" rtl/files.f <<'PY'
import json, sys
cells = json.load(open(sys.argv[1]))["modules"]["mimo_top"]["cells"]
count, flops = {}, {}
for cell in cells.values():
    kind = cell["type"]
    count[kind] = count.get(kind, 0) + 1
    if kind == "TRELLIS_FF":
        source = cell["attributes"].get("src", "").split("|")[0].split(":")[0]
        flops[source] = flops.get(source, 0) + 1

lut4 = count.get("LUT4", 0) + 2 * count.get("CCU2C", 0) + 6 * count.get("TRELLIS_DPR16X4", 0)
device = {
    "LUT4": (lut4, 83640),
    "TRELLIS_FF": (count.get("TRELLIS_FF", 0), 83640),
    "DP16KD": (count.get("DP16KD", 0), 208),
    "MULT18X18D": (count.get("MULT18X18D", 0), 156),
}
failed = 0
for kind, (used, limit) in device.items():
    ok = used <= limit
    failed += not ok
    print(f"resource {kind}: {used} of {limit} ({100 * used / limit:.0f}%) {'PASS' if ok else 'FAIL'}")

# Files that hold only combinational helpers, I/O cells or instances have no flip-flops of their own.
combinational = {"rtl/link/tx_crc4.sv", "rtl/host/eth_crc32.sv", "rtl/qr/qr_schedule.sv",
                 "rtl/qr/qr_rsqrt_table.sv", "rtl/mac/mac_mult.sv", "rtl/top/clocks.sv",
                 "rtl/top/lvds_rx_lane.sv", "rtl/top/lvds_tx_lane.sv", "rtl/top/lvds_tx_clock.sv",
                 "rtl/top/rgmii_io.sv", "rtl/top/mimo_top.sv", "rtl/link/lane_front.sv",
                 "rtl/common/ebr_ram.sv"}
for line in open(sys.argv[2]):
    source = line.strip()
    if not source or source in combinational:
        continue
    if flops.get(source, 0) == 0:
        print(f"unit {source}: no flip-flops left in the netlist FAIL")
        failed += 1
sys.exit(1 if failed else 0)
PY
