#!/usr/bin/env python3
"""Hold repair at the fast corner, judged one corner and one mode in a session, as sign-off judges.

Each round runs flow/hold_alone.tcl: ROLE judge at the fast corner in each mode lists the endpoints
under the margin, their data-path cells with a slower flavour and the endpoint's hold with each cell
changed alone; ROLE room at the slow corner in each mode reads the setup slack at each candidate's
output pin, as it is and with the cell changed alone. Each endpoint then takes the candidates with the
most hold gained per ps of setup lost, as long as the room left after them stays at least the guard in
every mode, until their gains cover the miss; flow/eco_flavour.tcl makes the changes. Rounds go on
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
        if fields[0] not in ("endpoint", "cell", "room", "worst"):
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
    parser.add_argument("--guard", type=float, default=25.0, help="setup room (ps) left at the slow corner")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    modes = dict(item.split("=", 1) for item in args.mode)
    libs = {"ff": os.environ["FAST_LIBS"], "ss": os.environ["SLOW_LIBS"]}
    work = args.out / "rounds"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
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
            worst = rows(result, "worst")
            if len(worst) != 1:
                sys.exit(f"FAIL hold alone: {result}: no worst hold slack")
            lines.append(f"round {round_number}: worst hold {float(worst[0][0]):+.2f} ps at ff in {mode}")
            for endpoint, slack in rows(result, "endpoint"):
                endpoints[endpoint] = min(float(slack), endpoints.get(endpoint, float("inf")))
            for endpoint, cell, master, slower, pin, trial in rows(result, "cell"):
                gain = float(trial) - endpoints[endpoint]
                known = candidates.setdefault(endpoint, {}).get(pin)
                candidates[endpoint][pin] = (cell, master, slower, min(gain, known[3]) if known else gain)
        for endpoint, slack in sorted(endpoints.items(), key=lambda item: item[1]):
            lines.append(f"round {round_number}: {endpoint} {slack:+.2f} ps at ff")
        left = endpoints
        if not endpoints:
            lines.append(f"round {round_number}: no endpoint under {args.margin} ps at ff in any mode")
            break
        if round_number > args.rounds:
            lines.append(f"round {round_number}: rounds spent")
            break

        # setup room at the slow corner, each mode alone, as it is and after each change
        pins = sorted({(pin, cells[pin][2]) for cells in candidates.values() for pin in cells})
        if not pins:
            lines.append(f"round {round_number}: no cell with a slower flavour on these paths")
            break
        pin_file = work / f"r{round_number}_candidates.tsv"
        pin_file.write_text("".join(f"pin\t{pin}\t{slower}\n" for pin, slower in pins))
        room = {}
        for mode, sdc in modes.items():
            result = work / f"r{round_number}_room_{mode}.tsv"
            session(args, work / f"r{round_number}_room_{mode}.log", ROLE="room", CORNER="ss", MODE=mode,
                    CORNER_LIBS=libs["ss"], INPUT_DB=db, SPEF=args.spef, MODE_SDC=sdc,
                    CANDIDATES=pin_file, RESULT=result)
            read = rows(result, "room")
            if len(read) != len(pins):
                sys.exit(f"FAIL hold alone: {result}: {len(read)} setup slacks for {len(pins)} pins")
            for pin, slack, trial in read:
                before, after = room.get(pin, (float("inf"), float("inf")))
                room[pin] = (min(float(slack), before), min(float(trial), after))

        # For each endpoint, the best gain per ps of setup first. Each change taken counts its setup
        # cost against every later candidate of the endpoint, as their paths may share it.
        changes = {}
        for endpoint, slack in sorted(endpoints.items(), key=lambda item: item[1]):
            needed = args.margin - slack
            ranked = []
            for pin, (cell, master, slower, gain) in candidates.get(endpoint, {}).items():
                before, after = room[pin]
                cost = max(before - after, 0.01)
                if gain > 0:
                    ranked.append((gain / cost, pin, cell, master, slower, gain, cost, after))
            ranked.sort(reverse=True)
            spent = 0.0
            gained = 0.0
            for ratio, pin, cell, master, slower, gain, cost, after in ranked:
                if cell in changes or after - spent < args.guard:
                    continue
                changes[cell] = slower
                spent += cost
                gained += gain
                lines.append(f"round {round_number}: {endpoint}: {cell} from {master} to {slower} "
                             f"(hold {gain:+.2f} ps at ff, setup {-cost:+.2f} ps at ss, "
                             f"{after:+.1f} ps of setup room left)")
                if gained >= needed:
                    break
            if gained == 0.0:
                lines.append(f"round {round_number}: {endpoint}: no change leaves {args.guard} ps of setup room")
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
