import collections
import re
import sys

# usage: python3 runs/paths-1/classify.py LABEL=over_core_clk.tsv ...
# Sorts the endpoints that flow/path_over.py lists by the cause of their source register
# and prints the table of runs/paths-1. The first rule that matches the source wins.
SEEDS = [tuple(argument.split("=", 1)) for argument in sys.argv[1:]]
RULES = [
    ("block RAM read without output register", r"\.mem\.0\.0$|\.mem$|u_capture\.g_bank\[\d+\]\.u_bank\.selected"),
    ("reset copy", r"^core_rst$|\.rst$"),
    ("calibration comb select (h2)", r"u_calibration\.h2_[iq]"),
    ("scale divisor and step decode", r"u_scale\.(divisor|step)"),
    ("register into a unit far off", r"u_precoder\.pre_(block|req)|u_detector\.(last_block|det_req)|u_handoff\.n_|"
                                     r"u_calibration\.wset_invalidate|u_estimator\.rd_ptr|u_capture\.g_bank\[\d+\]\.u_bank\.read_data|u_regs_core\.sched_type|"
                                     r"u_capture\.rd_step4|u_correction\.set_slot"),
    ("other high-fanout enable or select", r"u_precoder\.(load_round|mant_addr|level0)|u_detector\.(slot_zero|pw_slot|cache_valid)|"
                                           r"u_correction\.(t_shift|s3_shift|emitting|pace|s3_cb)|u_weight_store\.(plan_row|g_reader)|"
                                           r"u_dn_rx\.u_release\.advance|u_calibration\.(capturing|div_load_copy|hand_d3)|u_correction\.pilot_comb"),
    ("deep arithmetic (15 to 38 LUT levels)", r"u_calibration\.(rem|n|hand_mag|d_sum|divisor)_?|u_mult$|u_precoder\.m_s"),
]
def register(pin):
    return re.split(r"_(?:TRELLIS|LUT4|CCU2C|MULT18X18D|DP16KD)", pin.rsplit(".", 1)[0])[0]
table = collections.OrderedDict((name, [0] * len(SEEDS)) for name, _ in RULES)
table["unclassified"] = [0] * len(SEEDS)
totals = [0] * len(SEEDS)
for i, (_, path) in enumerate(SEEDS):
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        source = register(fields[4])
        totals[i] += 1
        for name, pattern in RULES:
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
print("| all endpoints over 10.85 ns | " + " | ".join(str(c) for c in totals) + " |")
