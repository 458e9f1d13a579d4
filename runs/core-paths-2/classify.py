import collections
import re
import sys

# usage: python3 runs/core-paths-2/classify.py core_clk|qr_clk LABEL=over_CLOCK.tsv ...
# Sorts the endpoints that flow/path_over.py lists by their source register, first rule
# that matches, and prints the table of runs/core-paths-2.
RULES = {
    "core_clk": [
        ("detector unit reset into output words and queue flags", r"^u_core\.u_detector\.rst$"),
        ("detector loader decision into the queue flags", r"u_detector\.(start_taken|ld_done_seen|settling)$"),
        ("detector queue write enables", r"u_detector\.(pw_valid|slot_seen)$"),
        ("calibration divider", r"u_calibration\.(rem_[iq]|divisor|n_q|u_mult\.u_mult)$"),
        ("calibration unit reset into bound_hit", r"^u_core\.u_calibration\.rst$"),
        ("requests and set state into the weight store's readers",
         r"u_precoder\.pre_block$|u_detector\.(last_block|det_req)$|u_handoff\.n_(det|pre)_valid$|"
         r"u_calibration\.wset_invalidate$"),
        ("core_rst", r"^core_rst$"),
        ("weight store's block RAM reads, row and error count", r"^u_core\.u_weight_store\."),
        ("channel store write address", r"u_estimator\.wr_pair$|^u_core\.u_chan_store\.wr_"),
        ("down link release", r"^u_core\.u_dn_rx\."),
        ("other (precoder, scale, capture, correction, calibration, RX link)",
         r"^u_core\.u_(precoder|scale|capture|correction|calibration|rx_link)\."),
    ],
    "qr_clk": [
        ("weight store bound merge", r"u_weight_store\.t_antenna\[\]$"),
        ("QR read address into the channel store's enables", r"u_qr\.ch_rd_addr$"),
        ("QR fresh flag into the row source", r"u_qr\.fresh\[\]$"),
        ("QR engine, other", r"^u_core\.u_qr\."),
    ],
}
clock = sys.argv[1]
if clock not in RULES:
    raise SystemExit(f"classify: no rules for {clock}")
SEEDS = [tuple(argument.split("=", 1)) for argument in sys.argv[2:]]


def register(pin):
    cell = pin.rsplit(".", 1)[0]
    return re.sub(r"\[\d+\]", "[]", re.split(r"_(?:TRELLIS|LUT4|CCU2C|MULT18X18D|DP16KD)|\$", cell)[0])


table = collections.OrderedDict((name, [0] * len(SEEDS)) for name, _ in RULES[clock])
table["unclassified"] = [0] * len(SEEDS)
totals = [0] * len(SEEDS)
for i, (_, path) in enumerate(SEEDS):
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            raise SystemExit(f"classify: unparsed line in {path}: {line!r}")
        source = register(fields[4])
        totals[i] += 1
        for name, pattern in RULES[clock]:
            if re.search(pattern, source):
                table[name][i] += 1
                break
        else:
            table["unclassified"][i] += 1
            print("unclassified:", source, "->", fields[5], file=sys.stderr)
print("| Cause | " + " | ".join(label for label, _ in SEEDS) + " |")
print("|---|" + "---|" * len(SEEDS))
for name, counts in table.items():
    print(f"| {name} | " + " | ".join(str(c) for c in counts) + " |")
print(f"| all {clock} endpoints over the period | " + " | ".join(str(c) for c in totals) + " |")
