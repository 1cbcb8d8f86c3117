#!/usr/bin/env python3
"""Hold repair at the fast corner, judged one corner and one mode in a session, as sign-off judges.

Each round runs flow/hold_alone.tcl: ROLE judge at the fast corner in each mode lists the endpoints
under the margin and their data-path cells; ROLE room at the slow corner in each mode reads the setup
slack at each candidate's output pin; each endpoint then gets its candidate with the most setup room
(at least the guard in every mode) one flavour slower; flow/eco_flavour.tcl makes the changes. Rounds go on
until no endpoint is under the margin, no candidate is left, or the rounds run out. The database is
written whatever is left, with the report; a session that fails, or a result that can't be read,
fails the stage.
"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent.parent / "flow"
TCL = FLOW / "hold_alone.tcl"
FLAVOUR_TCL = FLOW / "eco_flavour.tcl"


def session(args, log, script=TCL, **env):
    """One openroad session of flow/hold_alone.tcl, or of the script given; its output goes to the log."""
    environment = dict(os.environ)
    environment.update({key: str(value) for key, value in env.items()})
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(script)],
                                env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace")
    if status != 0 or "Error" in text:
        sys.exit(f"FAIL hold alone: session {Path(script).name} {env.get('ROLE', '')} {env.get('CORNER', '')} "
                 f"{env.get('MODE', '')} failed (exit {status}), log {log}")
    return text


def rows(path, kind):
    found = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] not in ("endpoint", "cell", "room"):
            sys.exit(f"FAIL hold alone: {path}: line not read: {line!r}")
        if fields[0] == kind:
            found.append(fields[1:])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, type=Path, help="the ECO stage's database")
    parser.add_argument("--spef", required=True, type=Path, help="its extraction")
    parser.add_argument("--mode", required=True, action="append", help="NAME=SDC, once for each mode")
    parser.add_argument("--out", required=True, type=Path, help="stage folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--margin", type=float, default=3.0, help="hold margin (ps) at the fast corner")
    parser.add_argument("--guard", type=float, default=50.0, help="setup room (ps) at the slow corner")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    modes = dict(item.split("=", 1) for item in args.mode)
    libs = {"ff": os.environ["FAST_LIBS"], "ss": os.environ["SLOW_LIBS"]}
    work = args.out / "rounds"
    work.mkdir(parents=True, exist_ok=True)
    report_dir = args.out / "reports"
    report_dir.mkdir(parents=True, exist_ok=True)
    lines = [f"hold alone: margin {args.margin} ps at ff, setup guard {args.guard} ps at ss, "
             f"modes {', '.join(modes)}, each judged in a session of its own"]

    db = args.db
    made = []
    left = None
    for round_number in range(1, args.rounds + 2):
        # judge at the fast corner, each mode alone
        endpoints = {}
        candidates = {}
        for mode, sdc in modes.items():
            result = work / f"r{round_number}_judge_{mode}.tsv"
            session(args, work / f"r{round_number}_judge_{mode}.log", ROLE="judge", CORNER="ff", MODE=mode,
                    CORNER_LIBS=libs["ff"], INPUT_DB=db, SPEF=args.spef, MODE_SDC=sdc,
                    HOLD_MARGIN=args.margin, RESULT=result)
            for endpoint, slack in rows(result, "endpoint"):
                endpoints[endpoint] = min(float(slack), endpoints.get(endpoint, float("inf")))
            for endpoint, cell, master, slower, pin in rows(result, "cell"):
                candidates.setdefault(endpoint, {})[pin] = (cell, master, slower)
        for endpoint, slack in sorted(endpoints.items(), key=lambda item: item[1]):
            lines.append(f"round {round_number}: {endpoint} {slack:+.2f} ps at ff")
        left = endpoints
        if not endpoints:
            lines.append(f"round {round_number}: no endpoint under {args.margin} ps at ff in any mode")
            break
        if round_number > args.rounds:
            lines.append(f"round {round_number}: rounds spent")
            break

        # setup room at the slow corner, each mode alone
        pins = sorted({pin for cells in candidates.values() for pin in cells})
        if not pins:
            lines.append(f"round {round_number}: no cell with a slower flavour on these paths")
            break
        pin_file = work / f"r{round_number}_candidates.tsv"
        pin_file.write_text("".join(f"pin\t{pin}\n" for pin in pins))
        room = {}
        for mode, sdc in modes.items():
            result = work / f"r{round_number}_room_{mode}.tsv"
            session(args, work / f"r{round_number}_room_{mode}.log", ROLE="room", CORNER="ss", MODE=mode,
                    CORNER_LIBS=libs["ss"], INPUT_DB=db, SPEF=args.spef, MODE_SDC=sdc,
                    CANDIDATES=pin_file, RESULT=result)
            read = rows(result, "room")
            if len(read) != len(pins):
                sys.exit(f"FAIL hold alone: {result}: {len(read)} setup slacks for {len(pins)} pins")
            for pin, slack in read:
                room[pin] = min(float(slack), room.get(pin, float("inf")))

        # one change for each endpoint, the cell with the most setup room
        changes = {}
        for endpoint, slack in sorted(endpoints.items(), key=lambda item: item[1]):
            best = None
            for pin, (cell, master, slower) in candidates.get(endpoint, {}).items():
                if cell in changes or room[pin] < args.guard:
                    continue
                if best is None or room[pin] > room[best[0]]:
                    best = (pin, cell, master, slower)
            if best is None:
                lines.append(f"round {round_number}: {endpoint}: no cell left with {args.guard} ps of setup room")
                continue
            pin, cell, master, slower = best
            changes[cell] = slower
            lines.append(f"round {round_number}: {endpoint}: {cell} from {master} to {slower} "
                         f"({room[pin]:+.1f} ps of setup room at ss)")
        if not changes:
            break
        change_file = work / f"r{round_number}_changes.tcl"
        change_file.write_text("# flavour changes, written by scripts/hold_alone.py: instance, new master\n"
                               + "".join(f"{{{cell}}} {master}\n" for cell, master in changes.items()))
        apply_dir = work / f"r{round_number}"
        session(args, work / f"r{round_number}_apply.log", script=FLAVOUR_TCL, INPUT_DB=db,
                FLAVOUR_CHANGES=change_file, OUT_DIR=apply_dir)
        next_db = apply_dir / f"{args.design}.odb"
        made.extend(changes.items())
        db = next_db

    shutil.copyfile(db, args.out / f"{args.design}.odb")
    with open(args.out / "flavour_changes.tsv", "w") as out:
        out.write("# flavour changes of the hold stage, written by scripts/hold_alone.py: instance, new master\n")
        out.writelines(f"{cell}\t{master}\n" for cell, master in made)
    worst = min(left.values()) if left else None
    summary = (f"hold alone: {len(made)} flavour changes; " +
               (f"worst hold at ff under the margin {worst:+.2f} ps" if left else
                f"no endpoint under {args.margin} ps at ff"))
    lines.append(summary)
    (report_dir / "hold_alone.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
