#!/usr/bin/env python3
"""Derive the SRAM power addition of one grade's sign-off configuration.

The timer counts each macro's power from its pins' activity, which the peak
access count does not follow (it takes MEN, WEN and REN as independent). The
addition for a macro type is the peak count of one macro less the timer's mean
share of that type in a sign-off run's per-instance power, so that the timer's
share plus the addition is the count at that grade.

    sram_addition.py build/signoff/rim_channel_125/power/instances.tsv

prints the [power.macro_mw] lines and the sum. It fails when a counted macro
type has no instance in the table, or a row cannot be read.
"""
import sys

# Peak access count of one macro, mW, from the slow Liberty energies: two
# writes and two reads of a line buffer and one of each of a forward store per
# 20 ns, every macro busy on every sample.
COUNT_MW = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": 2.141,
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 3.054,
}


def main(path):
    shares = {cell: [] for cell in COUNT_MW}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            if fields[1] in shares:
                shares[fields[1]].append(float(fields[-1]) * 1e3)
    total = 0.0
    lines = []
    for cell, count in COUNT_MW.items():
        if not shares[cell]:
            sys.exit(f"{path}: no instance of {cell}")
        mean = sum(shares[cell]) / len(shares[cell])
        add = round(count - mean, 3)
        total += sum(shares[cell]) + add * len(shares[cell])
        lines.append(f"{cell} = {add:.3f}   # {len(shares[cell])} x timer mean {mean:.4f} mW")
    print("\n".join(lines))
    print(f"# sum {total:.3f} mW against the count "
          f"{sum(COUNT_MW[c] * len(shares[c]) for c in COUNT_MW):.3f} mW")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
