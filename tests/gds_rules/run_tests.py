"""Runs scripts/check_gds_rules.py on small layouts written here, one clean, one with short-edge gaps
and one with those and a cut out of its metal, and holds its verdicts and counts to what each holds.

Every layout holds two long M2 wires 18 nm apart, which must pass, and a kit cell with an M2 line
end 20 nm from a long edge inside itself, which must not count. Faults: an M2 line end 20 nm from a
long M2 edge and an M9 line end 40 nm from a long M9 edge, both in wires of the top cell; a V8 cut
that sticks 2 nm out of its M9 strap.

With --make, make signoff's own step for one level (make gds-rules-step) then runs on a layout named
as the design's final GDS, with a stack of every metal and cut that the level must draw, once clean
and once with the M2 short-edge gap: the step must pass the first and fail the second."""

import argparse
import os
import subprocess
import sys

import klayout.db as kdb

DBU = 0.00025
LAYERS = {"M2": (20, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}
# the whole stack, as scripts/check_gds_rules.py maps it
STACK_METALS = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0)]
STACK_CUTS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def box(x0, y0, x1, y1):
    return kdb.Box(round(x0 / DBU), round(y0 / DBU), round(x1 / DBU), round(y1 / DBU))


def write_layout(path, faults, cut_fault, top_name="top", stack=False):
    layout = kdb.Layout()
    layout.dbu = DBU
    index = {name: layout.layer(*spec) for name, spec in LAYERS.items()}
    top = layout.create_cell(top_name)
    if stack:
        # a 1 um square on every metal, one over the other, and a 0.1 um cut between each pair
        for spec in STACK_METALS:
            top.shapes(layout.layer(*spec)).insert(box(10.0, 10.0, 11.0, 11.0))
        for spec in STACK_CUTS:
            top.shapes(layout.layer(*spec)).insert(box(10.45, 10.45, 10.55, 10.55))
    kit = layout.create_cell("INVx1_ASAP7_75t_R")
    # inside the kit cell: a long M2 bar and a line end 20 nm above it
    kit.shapes(index["M2"]).insert(box(0.0, 0.0, 0.5, 0.018))
    kit.shapes(index["M2"]).insert(box(0.1, 0.038, 0.118, 0.2))
    top.insert(kdb.CellInstArray(kit.cell_index(), kdb.Trans(kdb.Point(round(5 / DBU), 0))))
    # supply: an M8 bar and an M9 strap joined by V8 cuts
    top.shapes(index["M8"]).insert(box(0.0, 1.0, 2.0, 1.96))
    top.shapes(index["M9"]).insert(box(0.5, 0.0, 1.1, 3.0))
    top.shapes(index["V8"]).insert(box(0.6, 1.2, 0.64, 1.24))
    # signal: a long M2 wire and one that ends under it
    top.shapes(index["M2"]).insert(box(0.0, 5.0, 2.0, 5.018))
    gap = 0.020 if faults else 0.025
    top.shapes(index["M2"]).insert(box(1.0, 5.018 + gap, 1.018, 5.5))
    # two long M2 wires on neighbouring tracks, 18 nm apart, which the rules allow
    top.shapes(index["M2"]).insert(box(0.0, 6.0, 2.0, 6.018))
    top.shapes(index["M2"]).insert(box(0.0, 6.036, 2.0, 6.054))
    # M9: a long strap and the end of a 60 nm wide wire beside it
    m9_gap = 0.040 if faults else 0.043
    top.shapes(index["M9"]).insert(box(3.0, 0.0, 3.6, 3.0))
    top.shapes(index["M9"]).insert(box(3.6 + m9_gap, 1.0, 4.6, 1.06))
    if cut_fault:
        top.shapes(index["V8"]).insert(box(1.078, 1.4, 1.118, 1.44))
    layout.write(path)


def run(script, gds, report):
    return subprocess.run([sys.executable, script, "--gds", gds, "--top", "top", "--report", report,
                           "--required", "M2", "M8", "M9", "V8"], capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--script", default="scripts/check_gds_rules.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--make", help="make command; runs make signoff's gds-rules step on two levels")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []
    cases = {
        "clean": (False, False, 0, ["PASS cuts V8", "PASS gaps M2", "PASS gaps M9", "PASS gds rules"]),
        "gaps": (True, False, 1, ["PASS cuts V8", "FAIL gaps M2:", "FAIL gaps M9:",
                                  "FAIL gds rules: short-edge gaps"]),
        "faults": (True, True, 1, ["FAIL cuts V8: 2 cuts, 1 markers", "FAIL gaps M2:", "1 closer than 25 nm",
                             "smallest 20.0 nm", "FAIL gaps M9:", "smallest 40.0 nm",
                             "FAIL gds rules: cuts outside metal or empty layers and short-edge gaps"]),
    }
    for name, (faults, cut_fault, status, expected) in cases.items():
        gds = os.path.join(args.out, f"{name}.gds")
        write_layout(gds, faults, cut_fault)
        result = run(args.script, gds, os.path.join(args.out, f"{name}.rpt"))
        print(f"== {name}\n{result.stdout}{result.stderr}", end="")
        if result.returncode != status:
            failures.append(f"{name}: exit status {result.returncode}, expected {status}")
        for text in expected:
            if text not in result.stdout:
                failures.append(f"{name}: no '{text}' in the report")
    if args.make:
        # make signoff's step, as it runs for a level whose final GDS lies in CHECK_DIR/final
        for name, faults, status in (("level_clean", False, 0), ("level_gaps", True, 2)):
            level = os.path.abspath(os.path.join(args.out, name))
            os.makedirs(os.path.join(level, "final"), exist_ok=True)
            write_layout(os.path.join(level, "final", "eauze_das.gds"), faults, False, "eauze_das", True)
            result = subprocess.run(args.make.split() + ["--no-print-directory", "gds-rules-step",
                                    f"CHECK_DIR={level}", f"CHECK_NAME=test/{name}/"],
                                    capture_output=True, text=True)
            print(f"== make gds-rules-step on {name}\n{result.stdout}{result.stderr}", end="")
            if result.returncode != status:
                failures.append(f"make gds-rules-step on {name}: exit status {result.returncode}, expected {status}")
    for line in failures:
        print(f"FAIL {line}")
    print("FAIL gds rules tests" if failures else "PASS gds rules tests")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
