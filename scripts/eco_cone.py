#!/usr/bin/env python3
"""Functional patch of an ECO: which registers change, and one gate for each.

The frozen and the patched RTL are synthesised by the same script. Both netlists and the frozen
final netlist are simulated with the same random register states, macro outputs and port inputs
(registers and macros matched by instance name, the test inputs held), 4,096 vectors at once. A
register whose next state differs between the two synthesised netlists has changed. For each one,
every net of the final netlist is tried as the second input of a two-input cell whose first input
is the register's present D net, and the pairs that give the new next state on every vector are
written out for the layout stage, which picks the nearest. Registers whose next state equals a
frozen one in every vector are taken as unchanged; sign-off's equivalence check proves the result.
"""

import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "ff": None, "area": 0.0, "clock_gate": False}
    area = re.search(r"\n\s*area\s*:\s*([\d.]+)", body)
    if area:
        cell["area"] = float(area.group(1))
    if re.search(r"clock_gating_integrated_cell", body):
        cell["clock_gate"] = True
    ff = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if ff:
        ff_body = block_at(body, ff.end() - 1)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body)
        cell["ff"] = (ff.group(1), ff.group(2), next_state.group(1) if next_state else None)
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        pin_body = block_at(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction.group(1) == "output":
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            cell["outputs"][pin] = function.group(1) if function else None
    return cell


def compile_function(expression, pins):
    """Liberty Boolean expression to a Python expression over dict v (unmasked ints)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()']|\d", expression)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "1":
            out.append("-1")
        elif token == "0":
            out.append("0")
        elif token == "'":
            raise ValueError("postfix complement in " + expression)
        else:
            out.append("v[%r]" % token)
    return compile(" ".join(out), expression, "eval")


# Verilog netlists as written by Yosys and OpenROAD

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{},;.:=]|\S")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return TOKEN.findall(text)


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    tokens = tokens_of(path)
    position = 0
    ports = {}
    instances = {}
    assigns = []
    in_top = False
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            in_top = strip_name(tokens[position + 1]) == top
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            in_top = False
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                if token in ("input", "output"):
                    ports[strip_name(word)] = (token, width)
            position = end + 1
            continue
        if token == "assign":
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            split = words.index("=")
            assigns.append((words[:split], words[split + 1:]))
            position = end + 1
            continue
        # cell instance: TYPE NAME ( .PIN(NET), ... );
        master = token
        name = strip_name(tokens[position + 1])
        position += 2
        assert tokens[position] == "(", (master, name, tokens[position])
        end = tokens.index(";", position)
        words = tokens[position + 1:end - 1]
        pins = {}
        index = 0
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                start = index + 3
                stop = start
                while True:
                    if words[stop] == "(":
                        depth += 1
                    elif words[stop] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    stop += 1
                pins[pin] = net_of(words[start:stop])
                index = stop + 1
            else:
                index += 1
        instances[name] = (master, pins)
        position = end + 1
    return ports, instances, assigns


def net_of(words):
    if not words:
        return None
    if len(words) == 1:
        return strip_name(words[0])
    if len(words) == 4 and words[1] == "[":
        return "%s[%s]" % (strip_name(words[0]), words[2])
    if words[0] == "{" and words[-1] == "}":
        parts = []
        current = []
        for word in words[1:-1]:
            if word == ",":
                parts.append(net_of(current))
                current = []
            else:
                current.append(word)
        parts.append(net_of(current))
        return parts
    raise ValueError("unsupported connection " + " ".join(words))


def constant_of(net):
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return MASK
    return None


class Simulation:
    """Values of every net of one netlist under shared random sources."""

    def __init__(self, path, top, library, sources, held):
        self.ports, self.instances, assigns = read_netlist(path, top)
        self.library = library
        self.sources = sources
        self.held = held
        self.drivers = {}
        self.aliases = {}
        self.flops = {}
        self.values = {}
        self.compiled = {}
        for left, right in assigns:
            self.aliases[net_of(left)] = net_of(right)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                if master.startswith("fakeram"):
                    for pin, net in pins.items():
                        if not pin.startswith("rd_out") or not net:
                            continue
                        bits = net if isinstance(net, list) else [net]
                        for index, bit in enumerate(reversed(bits)):
                            self.drivers[bit] = ("source", "%s/%s[%d]" % (name, pin, index))
                    continue
                raise KeyError("no Liberty view of " + master)
            if cell["ff"] is not None:
                self.flops[name] = (master, pins)
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if not net:
                    continue
                if cell["ff"] is not None:
                    self.drivers[net] = ("flop", name, pin)
                elif cell["clock_gate"] or function is None:
                    self.drivers[net] = ("source", "%s/%s" % (name, pin))
                else:
                    self.drivers[net] = ("cell", name, pin)

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(WIDTH)
        return self.sources[key]

    def bit_names(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = 1 if high >= low else -1
        return ["%s[%d]" % (port, bit) for bit in range(low, high + step, step)]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = constant_of(current)
            if constant is not None:
                self.values[current] = constant
                stack.pop()
                continue
            if current in self.aliases:
                target = self.aliases[current]
                if target in self.values:
                    self.values[current] = self.values[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            driver = self.drivers.get(current)
            if driver is None:
                port = re.sub(r"\[\d+\]$", "", current)
                if current in self.held:
                    self.values[current] = MASK if self.held[current] else 0
                elif port in self.ports and self.ports[port][0] == "input":
                    self.values[current] = self.source("port:" + current)
                else:
                    raise KeyError("undriven net " + current)
                stack.pop()
                continue
            if driver[0] == "source":
                self.values[current] = self.source("pin:" + driver[1])
                stack.pop()
                continue
            if driver[0] == "flop":
                master, pins = self.flops[driver[1]]
                state = self.source("flop:" + driver[1])
                variable, complement, _ = self.library[master]["ff"]
                function = self.library[master]["outputs"][driver[2]].strip()
                if function == variable:
                    self.values[current] = state
                elif function == complement:
                    self.values[current] = MASK ^ state
                else:
                    raise ValueError("flop output %s of %s" % (function, master))
                stack.pop()
                continue
            master, pins = self.instances[driver[1]]
            cell = self.library[master]
            missing = [pins[pin] for pin in cell["inputs"] if pins.get(pin) and pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: self.values[pins[pin]] if pins.get(pin) else 0 for pin in cell["inputs"]}
            key = (master, driver[2])
            if key not in self.compiled:
                self.compiled[key] = compile_function(cell["outputs"][driver[2]], cell["inputs"])
            self.values[current] = eval(self.compiled[key], {}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[net]

    def next_state(self, flop):
        """Value that the flop stores, as its D pin under the held test inputs."""
        master, pins = self.flops[flop]
        _, _, expression = self.library[master]["ff"]
        cell = self.library[master]
        inputs = {}
        for pin in cell["inputs"]:
            net = pins.get(pin)
            inputs[pin] = self.value(net) if net else 0
        return eval(compile_function(expression, cell["inputs"]), {}, {"v": inputs}) & MASK


def two_input_cells(library, allowed):
    cells = []
    for name, cell in library.items():
        if cell["ff"] is not None or cell["clock_gate"] or len(cell["inputs"]) != 2 or len(cell["outputs"]) != 1:
            continue
        if not re.match(allowed, name):
            continue
        pin, function = next(iter(cell["outputs"].items()))
        if function is None:
            continue
        cells.append((name, cell["inputs"], pin, compile_function(function, cell["inputs"]), cell["area"]))
    return sorted(cells, key=lambda item: item[4])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synth-before", required=True)
    parser.add_argument("--synth-after", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--top", default="eauze_das")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--cells", default=r"^(AND2|OR2|NAND2|NOR2|XOR2|XNOR2)x\d_ASAP7_75t_R$")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    args = parser.parse_args()
    random.seed(args.seed)

    library = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    sources = {}
    before = Simulation(args.synth_before, args.top, library, sources, held)
    after = Simulation(args.synth_after, args.top, library, sources, held)
    final = Simulation(args.final, args.top, library, sources, held)

    lines = []
    status = 0
    only_before = sorted(set(before.flops) - set(after.flops))
    only_after = sorted(set(after.flops) - set(before.flops))
    lines.append("registers: %d before, %d after, %d in the final netlist"
                 % (len(before.flops), len(after.flops), len(final.flops)))
    for name in only_before:
        lines.append("register only before: " + name)
    for name in only_after:
        lines.append("register only after: " + name)
    if only_after:
        status = 1

    # The frozen final netlist must agree with its own synthesis, or the simulation is wrong.
    disagreeing = [name for name in before.flops
                   if name in final.flops and final.next_state(name) != before.next_state(name)]
    lines.append("final netlist against its synthesis: %d of %d registers differ"
                 % (len(disagreeing), len(before.flops)))
    for name in disagreeing:
        lines.append("  differs from its synthesis: " + name)
    missing_in_final = [name for name in before.flops if name not in final.flops]
    for name in missing_in_final:
        lines.append("  not in the final netlist: " + name)
    if disagreeing or missing_in_final:
        status = 1

    changed = []
    for name in sorted(set(before.flops) & set(after.flops)):
        old = before.next_state(name)
        new = after.next_state(name)
        if old != new:
            changed.append(name)
            lines.append("changed register: %s (%d of %d vectors differ)"
                         % (name, bin(old ^ new).count("1"), WIDTH))
    lines.append("changed registers: %d" % len(changed))
    if not changed:
        status = 1

    # every net of the final netlist, for the divisor search
    nets = set(final.drivers) | set(final.aliases)
    for port in final.ports:
        if final.ports[port][0] == "input":
            nets.update(final.bit_names(port))
    for net in nets:
        final.value(net)
    candidates = two_input_cells(library, args.cells)
    patch = []
    for name in changed:
        master, pins = final.flops[name]
        data_net = pins["D"]
        old = final.value(data_net)
        target = after.next_state(name)
        # The flop of the new netlist stores !D or D as its Liberty says; the target is its D value.
        _, _, expression = library[after.flops[name][0]]["ff"]
        if expression.strip().startswith("!"):
            target = MASK ^ target
        found = []
        for net in sorted(nets):
            if net in (data_net,) or constant_of(net) is not None:
                continue
            divisor = final.values[net]
            for cell_name, inputs, output, function, area in candidates:
                for first, second in ((inputs[0], inputs[1]), (inputs[1], inputs[0])):
                    value = eval(function, {}, {"v": {first: old, second: divisor}}) & MASK
                    if value == target:
                        found.append((area, cell_name, first, second, output, net))
                        break
        lines.append("%s: D net %s, %d single-gate patches" % (name, data_net, len(found)))
        for area, cell_name, first, second, output, net in found[:12]:
            lines.append("  %s %s=%s %s=%s" % (cell_name, first, data_net, second, net))
        if not found:
            lines.append("  no single-gate patch: the cone must be copied")
            status = 1
        for area, cell_name, first, second, output, net in found:
            patch.append("%s\t%s\t%s\t%s\t%s\t%s\t%s" % (name, data_net, cell_name, first, second, output, net))

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.patch, "w") as handle:
        handle.write("# register\tD net\tcell\tpin on D net\tpin on divisor\toutput\tdivisor net\n")
        handle.write("\n".join(patch) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return status


if __name__ == "__main__":
    sys.exit(main())
