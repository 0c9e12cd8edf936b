#!/usr/bin/env python3
import argparse
import sys

from check_floorplan import Checker, check_chains, number, read_def, read_settings, tcl_words


def plan_numbers(settings):
    """Chain numbers of a scan plan of {clock first count} entries."""
    numbers = []
    for entry in settings.get("rim_scan_plan", []):
        clock, first, count = tcl_words(entry)
        numbers.extend(range(int(first), int(first) + int(count)))
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a level's own flops in its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="the stitching's chain list, for a level whose chains do not start at 0")
    parser.add_argument("--sync", help="synchronizer instances, one a line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    check = Checker()
    if args.chains:
        numbers = sorted(int(line.split()[1]) for line in open(args.chains) if line.startswith("chain "))
        planned = sorted(plan_numbers(settings))
        if numbers != planned:
            check.fail("chain-count", f"{args.chains} lists chains {numbers}, the plan {planned}")
    else:
        numbers = list(range(int(number(settings, "rim_scan_chains"))))
    if not numbers:
        check.fail("chain-count", "no chain to trace")
    sync_prefixes = [line.split()[0] + "." for line in open(args.sync) if line.strip()] if args.sync else []
    check_chains(check, read_def(args.def_file), numbers, int(number(settings, "rim_scan_max_length")), sync_prefixes)

    print(f"{check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
