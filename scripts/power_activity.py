"""Simulates bench runs on a database's netlist and writes the activity of each measurement window as SAIF."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "eauze_das"
BENCH_TOP = "eauze_das_tb"
BENCH_INSTANCE = "dut"
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+ |\w+)\s*;", re.M)
SAIF_STATES = ("T0", "T1", "TZ", "TX", "TB", "TC")

# Taps and fillers have no signal pins and no logic model, so they are left out.
WRITE_NETLIST = """
read_db {database}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        incr signals
      }}
    }}
    if {{$signals == 0}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""

# The kit gives its clock gates as a statetable, which Yosys does not read.
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
/*verilator tracing_off*/
  input CLK;
  input ENA;
  input SE;
  reg IQ;
/*verilator tracing_on*/
  output GCLK;
/*verilator tracing_off*/
  always_latch if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""

DUMP_MODULE = """module power_dump;
/*verilator tracing_off*/
  string file;
  real until_ns;
  initial
    if ($value$plusargs("activity=%s", file) && $value$plusargs("activity_until_ns=%f", until_ns)) begin
      $dumpfile(file);
      $dumpvars(0, {top}.{instance}.netlist);
      #(until_ns);
      $finish;
    end
endmodule
"""


def run(command, log, timeout=1800, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True, timeout=timeout,
                                **options)
    if result.returncode != 0:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(keepends=True)[-15:])
        raise RuntimeError(f"{command[0]} failed with exit code {result.returncode}, log {log}\n{tail}")


def write_netlist(database, netlist, log):
    if not Path(database).is_file():
        raise RuntimeError(f"{database} does not exist")
    script = WRITE_NETLIST.format(database=database, netlist=netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit"], log, input=script)


def cell_models(netlist_text, liberty, work):
    masters = {master for master, _ in INSTANCE.findall(netlist_text)}
    library = work / "liberty_cells.v"
    commands = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
    run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {library}"], work / "liberty_cells.log")

    # Only output pins are traced: a load takes the activity of its driver in the power analysis.
    models = []
    found = set()
    for module in re.split(r"(?m)^(?=module )", library.read_text()):
        match = re.match(r"module (\w+)\(", module)
        if not match or match.group(1) not in masters:
            continue
        found.add(match.group(1))
        outputs = set(re.findall(r"^\s*output\s+(\w+);", module, re.M))
        lines = []
        for line in module.splitlines(keepends=True):
            declared = re.match(r"\s*(?:output|wire|reg)\s+(\w+);", line)
            if declared and declared.group(1) in outputs:
                lines += ["/*verilator tracing_on*/\n", line, "/*verilator tracing_off*/\n"]
            else:
                lines.append(line)
            if line.startswith("module "):
                lines.append("/*verilator tracing_off*/\n")
        models.append("".join(lines))
    for name in sorted(masters - found):
        if CLOCK_GATE.match(name):
            models.append(CLOCK_GATE_MODEL.format(name=name))
            found.add(name)
    return masters - found, "\n".join(models)


def traced_netlist(netlist_text):
    # The clock tree names some buffers and their output nets alike, which Verilog forbids in one
    # module. Such a net is renamed, as the power analysis looks nets up by their driving pin.
    text = netlist_text.replace(f"module {DESIGN} (", f"module {DESIGN}_netlist (", 1)
    instances = {name.strip() for _, name in INSTANCE.findall(text)}
    for name in instances & {name.strip() for name in re.findall(r"^\s*wire\s+(\\\S+ |\w+)\s*;", text, re.M)}:
        renamed = f"{name}_net" if not name.startswith("\\") else f"{name}_net "
        text = re.sub(rf"^(\s*wire\s+){re.escape(name)}(\s*;)", rf"\g<1>{renamed}\g<2>", text, flags=re.M)
        text = re.sub(rf"(\.\w+\(){re.escape(name)}(\s*\))", rf"\g<1>{renamed}\g<2>", text)
    # Ports and cell outputs are traced, the nets between them are not.
    first_wire = re.search(r"^\s*wire\s", text, re.M).start()
    first_cell = INSTANCE.search(text).start()
    return (text[:first_wire] + "/*verilator tracing_off*/\n" + text[first_wire:first_cell]
            + "/*verilator tracing_on*/\n" + text[first_cell:])


def wrapper(netlist_text):
    """The design's own bus ports around the netlist, whose ports are buses or single bits."""
    scalars = []
    buses = {}
    vectors = set()
    for direction, msb, lsb, name in PORT.findall(netlist_text):
        name = name.strip()
        match = re.match(r"^\\(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), (direction, []))[1].append(int(match.group(2)))
        elif msb:
            buses[name] = (direction, list(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)))
            vectors.add(name)
        else:
            scalars.append((direction, name))
    ports = [(direction, name, "") for direction, name in scalars]
    ports += [(direction, name, f"[{max(bits)}:{min(bits)}] ") for name, (direction, bits) in buses.items()]

    # Each input is copied by a process of its own rather than aliased. Verilator (5.046) stops
    # with an internal error in V3Localize when a traced signal is an alias of a variable that the
    # bench's forked tasks write, and the copy lands in the same time step.
    lines = [f"module {DESIGN} ({', '.join(name for _, name, _ in ports)});", "/*verilator tracing_off*/"]
    connections = []
    for direction, name, width in ports:
        lines.append(f"  {direction} {width}{name};")
        inner = name
        if direction == "input":
            inner = f"{name}_copy"
            lines.append(f"  logic {width}{inner};")
            lines.append(f"  always @({name}) {inner} <= {name};")
        if name in vectors:
            connections.append(f"    .{name}({inner})")
        elif width:
            for bit in sorted(buses[name][1]):
                connections.append(f"    .\\{name}[{bit}] ({inner}[{bit}])")
        else:
            connections.append(f"    .{name}({inner})")
    lines += ["/*verilator tracing_on*/", f"  {DESIGN}_netlist netlist (", ",\n".join(connections), "  );", "endmodule"]
    return "\n".join(lines) + "\n"


def trace_config(bench_files, model_files):
    """Tracing stays off in the bench and the SRAM model, apart from the design instance and the SRAM outputs."""
    lines = ["`verilator_config"]
    for path in bench_files:
        text = Path(path).read_text().splitlines()
        keep = [number for number, line in enumerate(text, 1) if re.match(rf"\s*{DESIGN}\s+{BENCH_INSTANCE}\b", line)]
        start = 1
        for number in keep:
            if number > start:
                lines.append(f'tracing_off -file "{path}" -lines {start}-{number - 1}')
            start = number + 1
        lines.append(f'tracing_off -file "{path}" -lines {start}-{len(text) + 1}')
    for path in model_files:
        lines.append(f'tracing_off -file "{path}"')
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if re.match(r"\s*output\b", line):
                lines.append(f'tracing_on -file "{path}" -lines {number}')
    return "\n".join(lines) + "\n"


def read_saif(path, scope):
    """Counts of every net under the scope, keyed by instance path and net."""
    counts = {}
    stack = []
    duration = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1])
        elif text == "(NET":
            stack.append(None)
        elif text == ")":
            if stack:
                stack.pop()
        elif text.startswith("(") and stack and stack[-1] is None:
            path_names = [name for name in stack if name is not None]
            if path_names[:len(scope)] != scope:
                continue
            name, rest = text[1:].split(None, 1)
            values = dict(re.findall(r"\((\w+) (\d+)\)", rest))
            counts[(tuple(path_names[len(scope):]), name)] = [int(values[state]) for state in SAIF_STATES]
    if duration is None:
        raise RuntimeError(f"{path} has no DURATION")
    return duration, counts


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_window(start_file, end_file, window_file, scope):
    start_duration, start = read_saif(start_file, scope)
    end_duration, end = read_saif(end_file, scope)
    if not end:
        raise RuntimeError(f"{end_file} holds no nets under {'/'.join(scope)}")
    tree = {}
    for (instances, net), values in end.items():
        before = start.get((instances, net), [0] * len(SAIF_STATES))
        node = tree
        for name in instances:
            node = node.setdefault(name, {})
        node.setdefault(None, []).append((net, [after - first for after, first in zip(values, before)]))

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{DESIGN}")',
             "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {end_duration - start_duration})"]

    def emit(name, node, depth):
        indent = " " * depth
        lines.append(f"{indent}(INSTANCE {escape(name)}")
        if None in node:
            lines.append(f"{indent} (NET")
            for net, values in node[None]:
                states = " ".join(f"({state} {value})" for state, value in zip(SAIF_STATES, values))
                lines.append(f"{indent}  ({escape(net)} {states})")
            lines.append(f"{indent} )")
        for child in sorted(key for key in node if key is not None):
            emit(child, node[child], depth + 1)
        lines.append(f"{indent})")

    emit(DESIGN, tree, 1)
    lines.append(")")
    Path(window_file).write_text("\n".join(lines) + "\n")
    return len(end)


def figures(log):
    text = Path(log).read_text()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise RuntimeError(f"the bench run did not pass on the netlist, log {log}")
    found = dict(re.findall(r"^FIGURE (load_start_ns|load_end_ns) ([\d.]+)$", text, re.M))
    if len(found) != 2:
        raise RuntimeError(f"the run printed no load_start_ns and load_end_ns, log {log}")
    return float(found["load_start_ns"]), float(found["load_end_ns"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--runs", nargs="+", required=True, help="bench tests, each named in design.json")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files for the cell models")
    parser.add_argument("--macro-model", nargs="*", default=["model/fakeram_256x64.sv"])
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design.json that names the bench")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    try:
        design = json.loads(args.design.read_text())
        bench = design["bench"]
        period_ns = design["clocks"][0]["period_ns"]
        runs = {}
        for test in args.runs:
            plusargs = next((entry.split() for entry in bench["plusargs"] if f"+test={test}" in entry.split()), None)
            if plusargs is None:
                raise RuntimeError(f"design.json has no bench run +test={test}")
            runs[test] = plusargs + [f"+period_ns={period_ns}"]
        out = args.out
        work = out / "sim"
        work.mkdir(parents=True, exist_ok=True)

        # netlist and cell models
        netlist = out / f"{DESIGN}.v"
        write_netlist(args.database, netlist, out / "netlist.log")
        netlist_text = netlist.read_text()
        missing, models = cell_models(netlist_text, args.liberty, work)
        for path in args.macro_model:
            missing -= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        if missing:
            raise RuntimeError(f"no simulation model for {', '.join(sorted(missing))}")
        sources = {
            "cells.v": models,
            "netlist.v": traced_netlist(netlist_text),
            "wrapper.v": wrapper(netlist_text),
            "power_dump.sv": DUMP_MODULE.format(top=BENCH_TOP, instance=BENCH_INSTANCE),
            "trace.vlt": trace_config([path for path in bench["files"] if path not in args.macro_model], args.macro_model),
        }
        for name, text in sources.items():
            (work / name).write_text(text)

        # simulator
        binary = work / "obj" / "power_sim"
        run(["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
             "--trace-saif", "--trace-underscore", "-j", str(args.jobs),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
             "-Mdir", str(work / "obj"), "-o", binary.name,
             str(work / "trace.vlt"), str(work / "cells.v"), *args.macro_model,
             str(work / "netlist.v"), str(work / "wrapper.v"),
             *[path for path in bench["files"] if path not in args.macro_model],
             str(work / "power_dump.sv")], work / "verilator.log")

        # The first run finds the window and must pass. Two more dump from time zero to each end of
        # the window, and the window is their difference, so a net's value before it is not counted.
        scope = [BENCH_TOP, BENCH_INSTANCE, "netlist"]
        for test, plusargs in runs.items():
            log = out / f"{test}.log"
            run([str(binary), *plusargs], log, timeout=600)
            start_ns, end_ns = figures(log)
            for edge, until_ns in (("start", start_ns), ("end", end_ns)):
                run([str(binary), *plusargs, f"+activity={out / f'{test}_{edge}.saif'}",
                     f"+activity_until_ns={until_ns}"], out / f"{test}_{edge}.log", timeout=600)
            nets = write_window(out / f"{test}_start.saif", out / f"{test}_end.saif", out / f"{test}.saif", scope)
            print(f"{test}: window {start_ns:.3f} to {end_ns:.3f} ns, {nets} traced pins, {out / f'{test}.saif'}")
    except Exception as error:  # a run that cannot finish leaves no activity
        print(f"power activity failed: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
