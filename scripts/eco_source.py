#!/usr/bin/env python3
"""Copies the design's sources under build/, applies an ECO's patch there, and writes the copy's design.json."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, type=Path)
    parser.add_argument("--copy", nargs="+", required=True, help="files and folders of the checkout to copy")
    parser.add_argument("--out", required=True, type=Path, help="folder of the patched copy")
    parser.add_argument("--design", required=True, type=Path, help="design.json to write for the copy")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for name in args.copy:
        source = Path(name)
        target = args.out / source
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(args.out), "-i", str(args.patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"{args.patch} does not apply")
    rejects = sorted(args.out.rglob("*.rej")) + sorted(args.out.rglob("*.orig"))
    if rejects:
        sys.exit(f"{args.patch} left {', '.join(map(str, rejects))}")

    # Paths in the copy's design.json count from the checkout's root, like the original's. The
    # specification stays the checkout's own.
    design = json.loads((args.out / "design.json").read_text())
    prefix = f"{args.out.as_posix()}/"
    design["files"] = [prefix + path for path in design["files"]]
    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + path for path in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    args.design.parent.mkdir(parents=True, exist_ok=True)
    args.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched copy in {args.out}, {args.design} written")


if __name__ == "__main__":
    main()
