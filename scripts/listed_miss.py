#!/usr/bin/env python3
"""Passes a failed own check only where signoff/pending lists its keys and the log fails exactly as listed."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--key", required=True, action="append",
                        help="row of the pending list, a key without a colon; repeated for each listed target")
    parser.add_argument("--log", required=True, type=Path, help="log of the failed check")
    parser.add_argument("--fails", required=True, help="the log's last line when only the listed target is missed")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    rows = {}
    if args.pending.is_file():
        for line in args.pending.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    for key in args.key:
        if ":" in key:
            sys.exit(f"FAIL {key}: a row of the sign-off command, not of an own check")
        if key not in rows:
            sys.exit(f"FAIL {key}: not listed in {args.pending}")
    keys = ", ".join(args.key)
    if not args.log.is_file():
        sys.exit(f"FAIL {keys}: {args.log} does not exist")
    lines = [line for line in args.log.read_text(errors="replace").splitlines() if line.strip()]
    if not lines or lines[-1].strip() != args.fails:
        last = lines[-1].strip() if lines else "(empty)"
        sys.exit(f"FAIL {keys}: {args.log} ends with '{last}', not the listed miss '{args.fails}'")
    for key in args.key:
        print(f"OPEN {key} (listed): {rows[key]}")


if __name__ == "__main__":
    main()
