#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Every layer that the strict deck reads, with its rule.
LAYERS = [("Ant.a", "GatPoly"), ("Ant.c", "Cont")] \
    + [("Ant.b", layer) for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")] \
    + [("Ant.d", layer) for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]

# Exit codes: a check that ran and passed, one that ran and failed, and one
# whose results could not be read in full.
PASS, FAIL, BROKEN = 0, 1, 2


def markers(path):
    """The deck's markers by rule, or a reason why the report cannot be read."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return None, f"cannot read {path}: {error}"
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name.strip("'")] = []
    if not any(name.startswith("Ant.b_") for name in rules):
        return None, f"{path} holds no Ant.b rules"

    # Each marker is a gate; a value other than its shape is the ratio when
    # the deck attaches one.
    items = root.find("items")
    for item in [] if items is None else items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in rules:
            return None, f"marker of unknown rule {rule}"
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
    return rules, None


def worst_ratios(path):
    """Worst ratio, rule value and place of each layer from the deck's log."""
    worst = {}
    try:
        with open(path) as log:
            for line in log:
                found = re.search(r"WORST RATIO (\S+) (\S+) ([0-9.]+) of ([0-9.]+) at (\S+) (\S+) um", line)
                if found:
                    rule, layer, ratio, limit, x, y = found.groups()
                    worst[(rule, layer)] = (float(ratio), float(limit), x, y)
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    missing = [f"{rule} {layer}" for rule, layer in LAYERS if (rule, layer) not in worst]
    if missing:
        return None, f"{path} gives no worst ratio for {', '.join(missing)}"
    return worst, None


def gate_counts(path, bar):
    """Gates over the bar on each layer, from the deck's gate list."""
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    if not lines or not lines[0].startswith("# rule layer ratio limit") or not lines[0].endswith(f"bar {bar}"):
        return None, f"{path} is not a gate list at a bar of {bar}"
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            rule, layer, ratio, limit, x, y = words
            if float(ratio) <= bar * float(limit):
                return None, f"{path}:{number} lists a gate under the bar"
            float(x), float(y)
        except ValueError:
            return None, f"{path}:{number} cannot be read: {line}"
        counts[(rule, layer)] = counts.get((rule, layer), 0) + 1
    return counts, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", help="deck log with the worst ratio of each layer")
    parser.add_argument("--gates", help="the deck's list of gates over the bar")
    parser.add_argument("--bar", type=float, default=0.9, help="share of each rule that a ratio may reach")
    arguments = parser.parse_args()

    rules, problem = markers(arguments.report)
    if problem:
        print(f"ANTENNA FAIL {problem}")
        return BROKEN

    failed = 0
    for rule, found in rules.items():
        if not found:
            continue
        failed += len(found)
        known = [ratio for ratio, shape in found if ratio is not None]
        worst = f" worst ratio {max(known):.1f}" if known else ""
        print(f"ANTENNA {rule} {len(found)} markers{worst}")
        for ratio, shape in found[:5]:
            print(f"  {shape[:120]}")
    summary = f"{failed} markers in {len(rules)} rules"

    # RATIOS AGAINST THE BAR
    # Each layer's worst ratio must stay at or under the bar, and the gate
    # list must hold gates on exactly the layers that pass it.
    if arguments.log:
        worst, problem = worst_ratios(arguments.log)
        if problem:
            print(f"ANTENNA FAIL {problem}")
            return BROKEN
        counts = {}
        if arguments.gates:
            counts, problem = gate_counts(arguments.gates, arguments.bar)
            if problem:
                print(f"ANTENNA FAIL {problem}")
                return BROKEN
        layers_over = 0
        for rule, layer in LAYERS:
            ratio, limit, x, y = worst[(rule, layer)]
            above = ratio > arguments.bar * limit
            listed = counts.get((rule, layer), 0)
            if arguments.gates and above != (listed > 0):
                print(f"ANTENNA FAIL {rule}_{layer}: worst ratio {ratio:.2f} but {listed} gates listed over the bar")
                return BROKEN
            layers_over += int(above)
            verdict = "over the bar" if above else "ok"
            gates = f", {listed} gates over the bar" if arguments.gates else ""
            print(f"ANTENNA {rule}_{layer} worst ratio {ratio:.2f} of {limit:g} (bar {arguments.bar * limit:g}) "
                  f"at ({x}, {y}) um {verdict}{gates}")
        failed += layers_over
        summary += f", {layers_over} layers over {arguments.bar:g} of the rule"
        if arguments.gates:
            places = {tuple(line.split()[4:6]) for line in open(arguments.gates).read().splitlines()[1:]}
            summary += f", {len(places)} gates over the bar"
    print(f"ANTENNA {'PASS' if failed == 0 else 'FAIL'} {summary}")
    return PASS if failed == 0 else FAIL


if __name__ == "__main__":
    sys.exit(main())
