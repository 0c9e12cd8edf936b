#!/usr/bin/env python3
import argparse
import pathlib
import re


# Copies SystemVerilog sources with every module and package that they define
# renamed by a prefix, so that two releases of the design can be loaded into
# one simulation. Names defined elsewhere, such as library cells, are kept,
# and so are those given with --keep.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep", action="append", default=[])
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    texts = {source: pathlib.Path(source).read_text() for source in args.sources}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M))
    names.difference_update(args.keep)
    if not names:
        raise SystemExit("no module or package found")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source, text in texts.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        (out / pathlib.Path(source).name).write_text(renamed)
    print(f"{len(texts)} files, {len(names)} names prefixed with {args.prefix}")


if __name__ == "__main__":
    main()
