#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Lists the cells of a Liberty file that the spare cells of a layout do not hold.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pattern", default=r"spare_c\d+_", help="names of the spare instances")
    parser.add_argument("--leave-out", nargs="*", default=[], help="spare types that the mapping may not use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", open(args.liberty).read(), flags=re.M)
    spares = set()
    inside = False
    for line in open(args.def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match and re.match(args.pattern, match.group(1)):
                spares.add(match.group(2))
    allowed = spares - set(args.leave_out)
    if not allowed:
        raise SystemExit(f"cell_subset: no spare type of {args.def_path} is left to map onto")
    missing = allowed - set(cells)
    if missing:
        raise SystemExit(f"cell_subset: {', '.join(sorted(missing))} not in {args.liberty}")
    with open(args.out, "w") as out:
        out.write("".join(f"{cell}\n" for cell in sorted(set(cells) - allowed)))
    print(f"CELLS {len(allowed)} spare types to map onto: {' '.join(sorted(allowed))}")


if __name__ == "__main__":
    main()
