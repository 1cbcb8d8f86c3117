#!/usr/bin/env python3
"""Writes the design.json of a level built from another level's sources with defines of its own."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, type=Path, help="design.json of the sources' level")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define that every tool reads with the sources")
    parser.add_argument("--claim", type=int, help="bench_cycles_per_head that the level claims")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.loads(args.source.read_text())
    defines = dict(design.get("defines") or {})
    for define in args.define:
        name, separator, value = define.partition("=")
        if not separator or not name or not value:
            parser.error(f"define {define!r} is not NAME=VALUE")
        defines[name] = value
    design["defines"] = defines
    if args.claim is not None:
        if design["goal"]["figure"] != "bench_cycles_per_head":
            parser.error(f"the source's goal is {design['goal']['figure']}, not bench_cycles_per_head")
        design["goal"]["claimed"] = args.claim
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out} written from {args.source} with defines {defines}")


if __name__ == "__main__":
    main()
