#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", help="deck log with the worst ratio of each layer")
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA FAIL cannot read {arguments.report}: {error}")
        return 1

    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name.strip("'")] = []
    if not any(name.startswith("Ant.b_") for name in rules):
        print(f"ANTENNA FAIL {arguments.report} holds no Ant.b rules")
        return 1

    # MARKERS
    # Each marker is a gate; a value other than its shape is the ratio when
    # the deck attaches one.
    items = root.find("items")
    for item in [] if items is None else items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in rules:
            print(f"ANTENNA FAIL marker of unknown rule {rule}")
            return 1
        ratios = []
        shape = ""
        for value in item.iter("value"):
            text = value.text or ""
            number = re.fullmatch(r"(?:float|int|real)?:?\s*([-+0-9.eE]+)", text.strip())
            if number:
                ratios.append(float(number.group(1)))
            elif not shape:
                shape = text
        rules[rule].append((max(ratios) if ratios else None, shape))

    total = 0
    for rule, markers in rules.items():
        if not markers:
            continue
        total += len(markers)
        known = [ratio for ratio, shape in markers if ratio is not None]
        worst = f" worst ratio {max(known):.1f}" if known else ""
        print(f"ANTENNA {rule} {len(markers)} markers{worst}")
        for ratio, shape in markers[:5]:
            print(f"  {shape[:120]}")
    if arguments.log:
        worst = []
        try:
            with open(arguments.log) as log:
                for line in log:
                    found = re.search(r"WORST RATIO (\S+) ([0-9.]+) at (\S+) (\S+) um", line)
                    if found:
                        worst.append(found.groups())
        except OSError as error:
            print(f"ANTENNA FAIL cannot read {arguments.log}: {error}")
            return 1
        if not worst:
            print(f"ANTENNA FAIL {arguments.log} gives no worst ratio")
            return 1
        for layer, ratio, x, y in worst:
            print(f"ANTENNA worst cumulative ratio to {layer} {ratio} at ({x}, {y}) um")
    print(f"ANTENNA {'PASS' if total == 0 else 'FAIL'} {total} markers in {len(rules)} rules")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
