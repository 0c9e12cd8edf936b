#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes the design file of a patched copy, naming the copy's files.")
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as stream:
        design = json.load(stream)
    prefix = args.prefix.rstrip("/") + "/"

    # The RTL, its include folders, the bench and the model come from the copy.
    # Stimulus data and the specification stay the project's own.
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design.get("inc", [])]
    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + path for path in design["bench"].get("inc", [])]
    design["model"] = prefix + design["model"]

    missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]] if not os.path.isfile(path)]
    if missing:
        print(f"eco_design: the patched copy lacks {', '.join(missing)}")
        return 1

    with open(args.out + ".new", "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    os.replace(args.out + ".new", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
