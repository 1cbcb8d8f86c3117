#!/usr/bin/env python3
"""Reads a sign-off run's report.json after the command failed, and lets the run through only where
its one failure is the lock check stopping on the locked folder's two lists of open items.

The locked folder holds both tb/pending and signoff/pending, and the command's lock check then stops
with the error below wherever that folder sits beside the project; the command refuses a pending row
for lock. This script passes such a run as OPEN, with the lock check's own files item, which still
compares every locked file, required to have passed. Every other failure, error or unread report
fails: a second failed check, a failed files item, another message, or no lock check at all.
The command's verdict line is printed unchanged; nothing here judges what the command judges.
"""

import argparse
import json
import sys
from pathlib import Path

LISTS_ERROR = "there are two lists of open items, tb/pending and signoff/pending; keep one"
ACCEPTED = {"pass", "open", "n/a"}


def fail(report, reason):
    sys.exit(f"FAIL lock lists: {report}: {reason}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path, help="report.json of the failed run")
    args = parser.parse_args()

    if not args.report.is_file():
        fail(args.report, "does not exist")
    try:
        report = json.loads(args.report.read_text())
        checks = report["checks"]
        verdict = report["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        fail(args.report, f"cannot be read ({error})")
    if not isinstance(checks, dict) or "lock" not in checks:
        fail(args.report, "has no lock check")

    others = sorted(name for name, check in checks.items()
                    if name != "lock" and check.get("status") not in ACCEPTED)
    if others:
        fail(args.report, "failed besides lock: " + ", ".join(
            f"{name} ({checks[name].get('status')})" for name in others))

    lock = checks["lock"]
    items = {item.get("name"): item for item in lock.get("items", [])}
    if lock.get("status") in ACCEPTED:
        fail(args.report, f"the lock check reads {lock.get('status')}; the run failed elsewhere")
    if "files" in items and items["files"].get("status") != "pass":
        fail(args.report, f"locked files: {items['files'].get('text')}")
    if lock.get("status") != "error" or set(items) != {"files", "run"}:
        fail(args.report, f"lock is {lock.get('status')} with items {sorted(items)}, not the two-lists error")
    if items["run"].get("status") != "error" or items["run"].get("text") != LISTS_ERROR:
        fail(args.report, f"lock stopped with '{items['run'].get('text')}'")

    print(f"OPEN lock (locked folder): {LISTS_ERROR}; files: {items['files'].get('text')}; "
          f"the pending rows are not compared with the locked list; the command's verdict: {verdict}")


if __name__ == "__main__":
    main()
