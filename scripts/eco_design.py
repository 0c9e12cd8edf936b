#!/usr/bin/env python3
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Writes the design file of a patched copy.")
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
