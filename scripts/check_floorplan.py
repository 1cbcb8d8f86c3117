"""Holds the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib

import odb

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
# outline frozen with the RTL, in um: core origin and size, die size
CORE_ORIGIN_UM = (4.32, 4.32)
CORE_SIZE_UM = (189.756, 118.800)
DIE_SIZE_UM = (198.396, 127.440)
HALO_UM = 1.08
HEIGHT_STEP_UM = 2.16
MIN_CHANNEL_UM = 10.0
BANK_MASTER = "fakeram_256x64"
BANK_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
PIN_EDGES = [
    (r"^desc_", "west", "M4"),
    (r"^fill_", "north", "M5"),
    (r"^res_", "east", "M4"),
    (r"^(cfg_|scan_|clk_|rst_|test_mode$)", "south", "M5"),
]
PLAIN_FLOP = re.compile(r"^(DFFHQN|DFFHQ|DFFLQN|DFFLQ)x")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
ASYNC_FLOP = re.compile(r"^DFFASR")
# Two synchronizer flops in each clock domain are the only ones with an asynchronous reset.
MAX_ASYNC_FLOPS = 4
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)")
# Chains 0 to 14 shift on clk_core and chain 15 on clk_cfg, as the constraints time them.
CHAIN_CLOCKS = ["clk_core"] * 15 + ["clk_cfg"]
SYNC_FIRST_STAGE = re.compile(r"(u_sync_\w*|u_rst_\w*_sync)\.first_stage")
SUPPLY_NETS = ["VDD", "VSS"]
RAIL_LAYER = "M1"
STRAP_LAYERS = ["M8", "M9"]
# Shapes of a via stack between M1 and M9 are short pads; anything longer on M2 to M7 is a strap.
MAX_PAD_UM = 1.0

checks = []
failures = []


def report(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    checks.append(name)
    if not passed:
        failures.append(name)


def load(path):
    # read_db aborts the interpreter on a missing file, so look first.
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def is_tap(master):
    return master.getType() == "CORE_WELLTAP" or master.getType().startswith("ENDCAP")


def bank_windows(block):
    windows = {"u_win_cur": [], "u_win_hist": []}
    for inst in block.getInsts():
        if inst.getMaster().getName() != BANK_MASTER:
            continue
        for window in windows:
            if re.match(rf"^{window}[./]u_bank", inst.getName()):
                windows[window].append(inst)
    for banks in windows.values():
        banks.sort(key=lambda inst: inst.getBBox().xMin())
    return windows


def check_utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_tap(master):
            area += master.getWidth() * master.getHeight()
    utilization = area / (core.dx() * core.dy())
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{100 * utilization:.2f} % of the core at the floorplan, without taps "
           f"(target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.1f})")


def read_outline(path):
    """A level's own outline: the core width and height that its floorplan settings set, in um."""
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set (core_width|core_height|west_band_width) (\d+\.\d+)", line)
            if not match:
                raise RuntimeError(f"{path}:{number}: line not understood: {line}")
            values[match.group(1)] = float(match.group(2))
    if not {"core_width", "core_height"} <= set(values):
        raise RuntimeError(f"{path} sets {sorted(values)}, not core_width and core_height")
    return values["core_width"], values["core_height"]


def check_outline(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    expected_core = [round(value * dbu) for value in CORE_ORIGIN_UM + CORE_SIZE_UM]
    expected_die = [0, 0] + [round(value * dbu) for value in DIE_SIZE_UM]
    frozen = ([core.xMin(), core.yMin(), core.dx(), core.dy()] == expected_core
              and [die.xMin(), die.yMin(), die.dx(), die.dy()] == expected_die)
    # A bank flush with either core edge has its M4 pins on the M4 tracks only when the core height
    # is a whole number of eight-row steps.
    steps = core.dy() / round(HEIGHT_STEP_UM * dbu)
    report(abs(steps - round(steps)) < 1e-9, "height steps",
           f"core height {um(block, core.dy()):.3f} um is {steps:.3f} steps of {HEIGHT_STEP_UM} um")
    report(frozen and contains(die, core), "outline",
           f"core {um(block, core.dx()):.3f} x {um(block, core.dy()):.3f} um at "
           f"({um(block, core.xMin()):.3f}, {um(block, core.yMin()):.3f}), die {um(block, die.dx()):.3f} x "
           f"{um(block, die.dy()):.3f} um (frozen: core {CORE_SIZE_UM[0]} x {CORE_SIZE_UM[1]} at {CORE_ORIGIN_UM}, "
           f"die {DIE_SIZE_UM[0]} x {DIE_SIZE_UM[1]})")


def check_banks(block):
    core = block.getCoreArea()
    windows = bank_windows(block)
    for window, edge in (("u_win_cur", "north"), ("u_win_hist", "south")):
        banks = windows[window]
        if len(banks) != 4:
            report(False, f"banks {window}", f"{len(banks)} banks found, 4 expected")
            continue
        boxes = [inst.getBBox() for inst in banks]
        orientations = [inst.getOrient() for inst in banks]
        flush = all((box.yMax() == core.yMax()) if edge == "north" else (box.yMin() == core.yMin())
                    for box in boxes)
        fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in banks)
        gaps = [um(block, boxes[i + 1].xMin() - boxes[i].xMax()) for i in range(3)]
        # Facing pairs share one wide pin channel, and the pairs stand back to back.
        pairs = gaps[0] >= MIN_CHANNEL_UM and gaps[2] >= MIN_CHANNEL_UM and gaps[1] == 0
        placed = ", ".join(f"{inst.getName()} {inst.getOrient()} at ({um(block, box.xMin()):.3f}, {um(block, box.yMin()):.3f})"
                           for inst, box in zip(banks, boxes))
        report(orientations == BANK_ORIENTATIONS and flush and fixed and pairs, f"banks {window}",
               f"{'flush with the ' + edge + ' core edge' if flush else 'not flush with the ' + edge + ' core edge'}, "
               f"gaps {gaps[0]:.2f} / {gaps[1]:.2f} / {gaps[2]:.2f} um, {placed}")


def check_keepouts(block):
    halo = round(HALO_UM * block.getDbUnitsPerMicron())
    banks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for bank in banks:
            zone = bank.getBBox()
            if (box.xMin() < zone.xMax() + halo and box.xMax() > zone.xMin() - halo
                    and box.yMin() < zone.yMax() + halo and box.yMax() > zone.yMin() - halo):
                intruders.append(f"{inst.getName()} by {bank.getName()}")
                break
    report(not intruders, "keep-outs",
           f"{len(intruders)} cells within {HALO_UM} um of a bank" + (f", first {', '.join(intruders[:3])}" if intruders else ""))

    # Every shared pin channel has the soft blockage that keeps global placement out of it.
    channels = 0
    covered = 0
    for banks_in_row in bank_windows(block).values():
        for left, right in ((0, 1), (2, 3)):
            if len(banks_in_row) != 4:
                continue
            x0 = banks_in_row[left].getBBox().xMax()
            x1 = banks_in_row[right].getBBox().xMin()
            channels += 1
            for blockage in block.getBlockages():
                box = blockage.getBBox()
                if blockage.isSoft() and box.xMin() <= x0 and box.xMax() >= x1:
                    covered += 1
                    break
    report(channels == 4 and covered == channels, "pin channels",
           f"{covered} of {channels} shared pin channels carry a soft placement blockage")


def check_rows(block):
    halo = round(HALO_UM * block.getDbUnitsPerMicron()) - 1
    core = block.getCoreArea()
    banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    sites = set()
    bad = []
    for row in block.getRows():
        sites.add(row.getSite().getName())
        box = row.getBBox()
        if not contains(core, box):
            bad.append(row.getName())
            continue
        for zone in banks:
            if (box.xMin() < zone.xMax() + halo and box.xMax() > zone.xMin() - halo
                    and box.yMin() < zone.yMax() + halo and box.yMax() > zone.yMin() - halo):
                bad.append(row.getName())
                break
    taps = sum(1 for inst in block.getInsts() if is_tap(inst.getMaster()))
    report(not bad and sites == {"asap7sc7p5t"} and taps > 0, "rows",
           f"{len(block.getRows())} rows on {sorted(sites)}, {len(bad)} outside the core or inside a bank halo, {taps} taps")


def pin_edge(block, box):
    die = block.getDieArea()
    edges = []
    if box.xMin() == die.xMin():
        edges.append("west")
    if box.xMax() == die.xMax():
        edges.append("east")
    if box.yMin() == die.yMin():
        edges.append("south")
    if box.yMax() == die.yMax():
        edges.append("north")
    return edges


def check_pins(block, top_layer_number):
    counts = {"west": 0, "north": 0, "east": 0, "south": 0}
    misplaced = []
    cur_banks = bank_windows(block)["u_win_cur"]
    span = (cur_banks[0].getBBox().xMin(), cur_banks[-1].getBBox().xMax()) if cur_banks else None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next(((edge, layer) for pattern, edge, layer in PIN_EDGES if re.match(pattern, name)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if expected is None or not boxes:
            misplaced.append(f"{name} (no rule or no pin)")
            continue
        edge, layer = expected
        box = boxes[0]
        layer_name = box.getTechLayer().getName()
        ok = edge in pin_edge(block, box) and layer_name == layer
        ok = ok and box.getTechLayer().getRoutingLevel() <= top_layer_number
        if edge == "north" and span is not None:
            ok = ok and span[0] <= box.xMin() and box.xMax() <= span[1]
        if ok:
            counts[edge] += 1
        else:
            misplaced.append(f"{name} on {layer_name} at ({um(block, box.xMin()):.3f}, {um(block, box.yMin()):.3f})")
    summary = ", ".join(f"{count} {edge}" for edge, count in counts.items())
    report(not misplaced, "pins", f"{summary}; {len(misplaced)} off their edge or layer"
           + (f", first {', '.join(misplaced[:3])}" if misplaced else ""))


def check_scan(block):
    plain = []
    scan = 0
    asynchronous = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if PLAIN_FLOP.match(master):
            plain.append(inst.getName())
        elif SCAN_FLOP.match(master):
            scan += 1
        elif ASYNC_FLOP.match(master):
            asynchronous.append(inst.getName())
    report(not plain and scan > 0 and len(asynchronous) <= MAX_ASYNC_FLOPS, "scan flops",
           f"{scan} scan flops, {len(plain)} plain flops left, {len(asynchronous)} reset synchronizer flops "
           f"with an asynchronous reset (at most {MAX_ASYNC_FLOPS})" + (f", first plain {', '.join(plain[:3])}" if plain else ""))


def plain_name(name):
    return name.replace("\\", "")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def source(net):
    """The port or cell output behind a net, through buffers, and the number of inverters passed."""
    inversions = 0
    for _ in range(100):
        pin = driver(net) if net is not None else None
        if not isinstance(pin, odb.dbITerm):
            return pin, inversions
        master = pin.getInst().getMaster().getName()
        if not REPEATER.match(master):
            return pin, inversions
        inversions += bool(INVERTER.match(master))
        net = next((iterm.getNet() for iterm in pin.getInst().getITerms() if iterm.isInputSignal()), None)
    return None, inversions


def clock_root(net):
    for _ in range(100):
        pin, _ = source(net)
        if not isinstance(pin, odb.dbITerm) or not CLOCK_GATE.match(pin.getInst().getMaster().getName()):
            return plain_name(pin.getName()) if isinstance(pin, odb.dbBTerm) else None
        net = pin.getInst().findITerm("CLK").getNet()
    return None


def scan_loads(net):
    """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
    inputs = []
    outputs = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and plain_name(bterm.getName()).startswith("scan_out["):
                outputs.append(plain_name(bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                inputs.append(inst)
            elif REPEATER.match(master):
                pending.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal())
    return inputs, outputs


def check_chains(block):
    ports = {plain_name(bterm.getName()): bterm for bterm in block.getBTerms()}
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    on_chain = {}
    problems = []
    lengths = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        start = ports.get(f"scan_in[{chain}]")
        if start is None or f"scan_out[{chain}]" not in ports:
            problems.append(f"chain {chain} has no scan_in or scan_out port")
            lengths.append(0)
            continue
        net = start.getNet()
        flops = []
        while True:
            inputs, outputs = scan_loads(net)
            where = plain_name(flops[-1].getName()) if flops else f"scan_in[{chain}]"
            if len(inputs) + len(outputs) != 1:
                problems.append(f"chain {chain} after {where} reaches {len(inputs)} scan inputs and ports {outputs or 'none'}")
                break
            if outputs:
                if outputs[0] != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {outputs[0]}")
                break
            inst = inputs[0]
            if inst.getName() in on_chain:
                problems.append(f"chain {chain} reaches {plain_name(inst.getName())} again, already on chain {on_chain[inst.getName()]}")
                break
            on_chain[inst.getName()] = chain
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        lengths.append(len(flops))
        if not flops:
            continue
        roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in flops}
        if roots != {clock}:
            problems.append(f"chain {chain} is clocked from {sorted(str(root) for root in roots)}, not {clock} alone")
        last = plain_name(flops[-1].getName())
        if SYNC_FIRST_STAGE.search(last):
            problems.append(f"chain {chain} ends on the synchronizer first stage {last}")
    missing = [plain_name(name) for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {', '.join(missing[:3])}")
    report(not problems, "scan chains",
           f"{len(CHAIN_CLOCKS)} chains of {', '.join(str(length) for length in lengths)} flops, "
           f"{len(on_chain)} of {len(scan_flops)} scan flops stitched; {len(problems)} problems"
           + (f", first {'; '.join(problems[:3])}" if problems else ""))

    # scan enable of every scan flop and clock gate
    wrong = []
    enables = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)):
            continue
        enables += 1
        pin, inversions = source(inst.findITerm("SE").getNet())
        if not isinstance(pin, odb.dbBTerm) or plain_name(pin.getName()) != "scan_en" or inversions % 2:
            wrong.append(plain_name(inst.getName()))
    report("scan_en" in ports and not wrong, "scan enable",
           f"{enables - len(wrong)} of {enables} SE pins of scan flops and clock gates driven from scan_en"
           + (f", first wrong {', '.join(wrong[:3])}" if wrong else ""))


def wire_levels(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            levels.add(decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            levels.add(decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.VIA:
            levels.add(decoder.getVia().getTopLayer().getRoutingLevel())
        opcode = decoder.next()
    return levels


def check_routing_layers(block, top_layer):
    tech = block.getDb().getTech()
    top_number = tech.findLayer(top_layer).getRoutingLevel()
    setting = block.getMaxRoutingLayer()
    setting_name = tech.findRoutingLayer(setting).getName() if setting > 0 else "unset"
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None and max(wire_levels(wire), default=0) > top_number:
            high.add(net.getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > top_number:
                    high.add(net.getName())
    report(0 < setting <= top_number and not high, "routing layers",
           f"placement and global routing up to {setting_name} (limit {top_layer}), "
           f"{len(high)} signal nets with shapes above it")


def check_supply_layers(block, top_supply_layer):
    rails = 0
    straps = {}
    pads = 0
    stray = []
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            stray.append(f"{name} missing")
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                length = um(block, max(box.getDX(), box.getDY()))
                if length <= MAX_PAD_UM:
                    pads += 1
                elif layer == RAIL_LAYER:
                    rails += 1
                elif layer in STRAP_LAYERS:
                    straps[layer] = straps.get(layer, 0) + 1
                else:
                    stray.append(f"{name} {layer} {length:.2f} um")
    pins = set()
    for name in SUPPLY_NETS:
        bterm = block.findBTerm(name)
        if bterm is None:
            stray.append(f"{name} has no pin")
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.add(box.getTechLayer().getName())
    report(not stray and rails > 0 and straps and pins == {top_supply_layer}, "supply layers",
           f"{rails} rails on {RAIL_LAYER}, straps and ring sides "
           + ", ".join(f"{count} on {layer}" for layer, count in sorted(straps.items()))
           + f", {pads} via stack pads, pins on {sorted(pins)} (limit {top_supply_layer}), "
           f"{len(stray)} supply wires on other layers" + (f", first {', '.join(stray[:3])}" if stray else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Run it in OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py")
    parser.add_argument("--floorplan", default="build/flow/floorplan/eauze_das.odb")
    parser.add_argument("--placed", default="build/flow/place/eauze_das.odb")
    parser.add_argument("--limits", default="signoff/eauze_das.limits.toml")
    parser.add_argument("--outline", help="a level's floorplan settings with its own core width and height")
    args = parser.parse_args()

    global CORE_SIZE_UM, DIE_SIZE_UM
    try:
        if args.outline:
            CORE_SIZE_UM = read_outline(args.outline)
            DIE_SIZE_UM = tuple(round(size + 2 * origin, 3) for size, origin in zip(CORE_SIZE_UM, CORE_ORIGIN_UM))
        with open(args.limits, "rb") as handle:
            routing = tomllib.load(handle)["routing"]
        top_layer = routing["top_layer"]
        top_supply_layer = routing["top_supply_layer"]
        floorplan_db, floorplan = load(args.floorplan)
        placed_db, placed = load(args.placed)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL setup: {error}")
        return 1

    top_number = placed.getDb().getTech().findLayer(top_layer).getRoutingLevel()
    check_utilization(floorplan)
    check_outline(placed)
    check_banks(placed)
    check_keepouts(placed)
    check_rows(placed)
    check_pins(placed, top_number)
    check_scan(placed)
    check_chains(placed)
    check_routing_layers(placed, top_layer)
    check_supply_layers(placed, top_supply_layer)

    print(f"{'FAIL' if failures else 'PASS'} floorplan: {len(failures)} of {len(checks)} checks failed"
          + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
