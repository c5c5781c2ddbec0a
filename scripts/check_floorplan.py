"""Floorplan and scan targets of a placed level (openroad -python -exit scripts/check_floorplan.py LEVEL BUILD [--chains-only])."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb

# Targets of the specification
UTILIZATION = {"lane_tile": 0.62, "frame_extrapolator": 0.56}
UTILIZATION_TOLERANCE = 0.01
# The outline is fixed at RTL freeze, so utilization follows the RTL since,
# up to 3 points above the start (plan, RTL freeze).
UTILIZATION_CEILING = 0.03
DIE_AREA_TOLERANCE_UM2 = 0.1
CHANNEL_LIMIT_UM = 10.0
PIN_CHANNEL_UM = 5.0
TOP_PIN_SIDES = [
    ("axi_rd_", "north"), ("axi_wr_", "north"), ("core_clk", "north"),
    ("dc_", "west"), ("ring_", "west"), ("core_rst_n", "west"),
    ("scan_", "south north"), ("test_mode", "south"),
]
SRAM_PREFIXES = ("fakeram", "fakeregfile")

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def area_um2(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def inside(inner, outer):
    return (inner.xMin() >= outer.xMin() and inner.yMin() >= outer.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def rect(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def level_of(block, name):
    return block.getTech().findLayer(name).getRoutingLevel()


def is_buffer(inst):
    inputs = [i for i in inst.getITerms() if i.isInputSignal()]
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = [i for i in inst.getITerms() if i.isInputSignal()][0].getNet()
        else:
            return None
    return None


def source_flop(iterm):
    """The flop that drives a pin through buffers and inverters, if any."""
    net = iterm.getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.findITerm("CLK") is not None:
            return inst
        if not is_buffer(inst):
            return None
        net = [i for i in inst.getITerms() if i.isInputSignal()][0].getNet()
    return None


def scan_loads(net):
    """SI pins, hardened blocks' scan_in pins and scan outputs reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        found += [bterm for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or (inst.getMaster().isBlock() and pin.startswith("scan_in[")):
                found.append(iterm)
            elif is_buffer(inst) and inst.findITerm("CLK") is None:
                output = [i for i in inst.getITerms() if i.isOutputSignal()][0]
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def trace_chain(block, index, blocks, steps):
    """Path, length in flops and problem of the chain at scan_in[index].

    The path holds (flop, None) for the level's own flops and (instance,
    port) for a hardened block's chain, which counts with the length that
    the block's own database gives it (blocks: master, then port, to length
    and clock).
    """
    path = []
    length = 0
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    while True:
        if net is None:
            return path, length, f"unconnected after {length} flops"
        loads = scan_loads(net)
        if len(loads) != 1:
            return path, length, f"{len(loads)} scan loads after {length} flops"
        load_pin = loads[0]
        if isinstance(load_pin, odb.dbBTerm):
            if load_pin.getName() != f"scan_out[{index}]":
                return path, length, f"ends on {load_pin.getName()}"
            return path, length, None
        inst = load_pin.getInst()
        if inst.getMaster().isBlock():
            port = int(re.fullmatch(r"scan_in\[(\d+)\]", load_pin.getMTerm().getName()).group(1))
            chains = blocks.get(inst.getMaster().getName(), {})
            if port not in chains:
                return path, length, f"enters {inst.getName()} at scan_in[{port}], which holds no known chain"
            path.append((inst, port))
            length += chains[port][0]
            net = inst.findITerm(f"scan_out[{port}]").getNet()
        else:
            path.append((inst, None))
            length += 1
            net = inst.findITerm("QN").getNet()
        if len(path) > steps:
            return path, length, "loops"


def block_chains(path):
    """Chains of a hardened block's own scan database by port, each as (length, clock port), or a problem."""
    if not path.exists():
        return None, f"no database at {path}"
    block = load(path)
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    chains = {}
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        members, length, problem = trace_chain(block, index, {}, len(scan_flops))
        clocks = {clock_port(inst.findITerm("CLK")) for inst, port in members if port is None}
        if problem or any(port is not None for _, port in members) or len(clocks) != 1 or None in clocks:
            return None, f"chain {index} of {path} does not trace: {problem or sorted(map(str, clocks))}"
        chains[index] = (length, clocks.pop())
        index += 1
    if not chains:
        return None, f"{path} has no scan_in port"
    return chains, None


def check_chains(level, build, settings, placed):
    """Every chain from scan_in to scan_out, counted through the hardened blocks it passes."""
    limit = int(settings["scan_chain_limit"])
    scan_flops = [inst for inst in placed.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    domain = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in scan_flops}

    # Chains of the hardened blocks, from their own scan databases
    blocks = {}
    instances = [inst for inst in placed.getInsts()
                 if inst.getMaster().isBlock() and inst.findITerm("scan_in[0]") is not None]
    for master in sorted({inst.getMaster().getName() for inst in instances}):
        chains, problem = block_chains(build.parent / master / "scan.odb")
        check(problem is None, f"{master} chains read from its scan database" + (f": {problem}" if problem else ""))
        if chains:
            blocks[master] = chains
    block_ports = {(inst.getName(), port) for inst in instances
                   for port in blocks.get(inst.getMaster().getName(), {})}

    # Chains at the level's ports
    lengths = []
    chained = 0
    reached = set()
    index = 0
    while placed.findBTerm(f"scan_in[{index}]") is not None:
        path, length, problem = trace_chain(placed, index, blocks, len(scan_flops) + len(block_ports))
        flops = [inst for inst, port in path if port is None]
        passed = [(inst, port) for inst, port in path if port is not None]
        clocks = {domain.get(flop.getName()) for flop in flops}
        for inst, port in passed:
            clocks.add(clock_port(inst.findITerm(blocks[inst.getMaster().getName()][port][1])))
            reached.add((inst.getName(), port))
        through = "".join(f", through {inst.getName()} scan_in[{port}]" for inst, port in passed)
        check(problem is None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]{through}"
              + (f": {problem}" if problem else ""))
        check(length <= limit, f"chain {index} has {length} flops, at most {limit}")
        check(len(clocks) == 1 and None not in clocks, f"chain {index} has one clock, {sorted(map(str, clocks))}")
        if path and path[-1][1] is None:
            last = path[-1][0]
            first_stage = source_flop(last.findITerm("D"))
            check(first_stage is None or domain.get(first_stage.getName()) == domain.get(last.getName()),
                  f"chain {index} does not end on a synchronizer's first stage")
        chained += len(flops)
        lengths.append(length)
        index += 1
    check(len(lengths) > 0 and chained == len(scan_flops), f"{chained} of {len(scan_flops)} own scan flops on {len(lengths)} chains")
    if block_ports:
        check(reached == block_ports, f"{len(reached)} of {len(block_ports)} chains of the hardened blocks reached from the ports")

    # The figure for the run records
    longest = max(lengths, default=0)
    check(len(lengths) > 0 and longest <= limit, f"{level}: longest chain {longest} flops, limit {limit}, chains {len(lengths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(UTILIZATION))
    parser.add_argument("build", help="flow build folder")
    parser.add_argument("--chains-only", action="store_true", help="only the scan chains")
    arguments = parser.parse_args()
    level = arguments.level
    build = Path(arguments.build).resolve() / level
    settings = read_settings(Path("flow") / level / "settings.tcl")
    if not (build / "scan.odb").exists():
        check(False, f"scan database at {build / 'scan.odb'}")
        print(f"check_floorplan: {level}, {len(failures)} failures")
        sys.exit(1)
    placed = load(build / "scan.odb")

    if arguments.chains_only:
        check_chains(level, build, settings, placed)
        print(f"check_floorplan: {level} chains, {len(failures)} failures")
        sys.exit(1 if failures else 0)

    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    floorplan = load(build / "floorplan.odb")
    dbu = placed.getDbUnitsPerMicron()

    # Utilization at the floorplan: standard cells, SRAMs and tile outlines over the core
    used = sum(area_um2(rect(inst), dbu) for inst in floorplan.getInsts())
    core = area_um2(floorplan.getCoreArea(), dbu)
    target = UTILIZATION[level]
    check(target - UTILIZATION_TOLERANCE <= used / core <= target + UTILIZATION_CEILING,
          f"utilization {100 * used / core:.1f}% at the floorplan, target {100 * target:.0f}% "
          f"-{100 * UTILIZATION_TOLERANCE:.0f} to +{100 * UTILIZATION_CEILING:.0f} points")

    # Frozen outline
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    check(len(goals) == 1, f"one die area goal in the limits ({len(goals)} found)")
    if goals:
        die_area = area_um2(floorplan.getDieArea(), dbu)
        check(abs(die_area - goals[0]["max"]) <= DIE_AREA_TOLERANCE_UM2,
              f"die area {die_area:.1f} um2, frozen outline {goals[0]['max']:.1f} um2")

    # Keep-outs
    die = placed.getDieArea()
    core_box = placed.getCoreArea()
    macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in placed.getInsts() if not inst.getMaster().isBlock()]
    outside = [inst.getName() for inst in cells
               if not inside(rect(inst), core_box)]
    check(not outside, f"standard cells inside the core, {len(outside)} outside {outside[:3]}")
    if macros:
        halo = round(float(settings["macro_halo"]) * dbu)
        intruders = set()
        for macro in macros:
            box = rect(macro)
            for inst in cells:
                cell = rect(inst)
                if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                        and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo
                        and not inst.getMaster().getName().startswith("TAPCELL")):
                    intruders.add(f"{inst.getName()} at {macro.getName()}")
        check(not intruders, f"macro halos of {settings['macro_halo']} um free of cells, {len(intruders)} inside {sorted(intruders)[:3]}")
        tiles = sorted((m for m in macros if m.getMaster().getName() == "lane_tile"),
                       key=lambda m: (m.getBBox().yMin(), m.getBBox().xMin()))
        gaps = []
        for left, right in zip(tiles, tiles[1:]):
            if left.getBBox().yMin() == right.getBBox().yMin():
                gaps.append((right.getBBox().xMin() - left.getBBox().xMax()) / dbu)
        check(all(gap <= CHANNEL_LIMIT_UM for gap in gaps),
              f"channels between tiles at most {CHANNEL_LIMIT_UM:.0f} um, widest {max(gaps, default=0):.2f}")

    # Pin sides
    wrong = []
    for bterm in placed.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if level == "lane_tile":
            side = "south"
        else:
            side = next((s for prefix, s in TOP_PIN_SIDES if name.startswith(prefix)), None)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                edges = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                         "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
                if side is None or not any(edges[edge] for edge in side.split()):
                    wrong.append(f"{name} ({side})")
                elif level == "lane_tile" and box.getTechLayer().getName() not in settings["pin_layers"].split():
                    wrong.append(f"{name} ({box.getTechLayer().getName()})")
    check(not wrong, f"signal pins on their edges and layers, {len(wrong)} misplaced {wrong[:3]}")

    # Macro orientation
    wrong = []
    middle = (core_box.yMin() + core_box.yMax()) / 2
    for macro in macros:
        name = macro.getMaster().getName()
        orientation = macro.getOrient()
        if name.startswith(SRAM_PREFIXES):
            expected = "R0"
        elif name == "lane_tile":
            expected = "R0" if macro.getBBox().yMin() > middle else "MX"
        else:
            expected = None
        if orientation != expected:
            wrong.append(f"{macro.getName()} {orientation} (expected {expected})")
    check(not wrong, f"macro orientations (SRAMs R0, north tiles R0, south tiles MX), {len(wrong)} wrong {wrong[:3]}")

    # SRAM pin edges (west in R0) face a logic channel
    blocked = []
    reach = round(PIN_CHANNEL_UM * dbu)
    for sram in (m for m in macros if m.getMaster().getName().startswith(SRAM_PREFIXES)):
        box = rect(sram)
        channel = odb.Rect(box.xMin() - reach, box.yMin(), box.xMin(), box.yMax())
        for other in macros:
            near = rect(other)
            if other != sram and near.xMax() > channel.xMin() and near.xMin() < channel.xMax() \
                    and near.yMax() > channel.yMin() and near.yMin() < channel.yMax():
                blocked.append(f"{sram.getName()} by {other.getName()}")
        if box.xMin() - reach < core_box.xMin():
            blocked.append(f"{sram.getName()} by the core edge")
    check(not blocked, f"SRAM pin edges face {PIN_CHANNEL_UM:.0f} um of channel, {len(blocked)} blocked {blocked[:3]}")

    check_chains(level, build, settings, placed)

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"].get("top_supply_layer", top_layer)
    signal_top = settings["signal_layers"].split("-")[1]
    clock_top = settings["clock_layers"].split("-")[1]
    check(level_of(placed, signal_top) <= level_of(placed, top_layer) and level_of(placed, clock_top) <= level_of(placed, top_layer),
          f"signal and clock layers up to {signal_top} and {clock_top}, limit {top_layer}")
    check(level_of(placed, settings["supply_top_layer"]) <= level_of(placed, supply_layer),
          f"supply layers up to {settings['supply_top_layer']}, limit {supply_layer}")
    pin_layers = {box.getTechLayer().getName() for bterm in placed.getBTerms()
                  if bterm.getSigType() not in ("POWER", "GROUND")
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check(all(level_of(placed, layer) <= level_of(placed, top_layer) for layer in pin_layers),
          f"signal pin layers {sorted(pin_layers)} up to {top_layer}")
    supply_layers = {box.getTechLayer().getName() for net in placed.getNets() if net.isSpecial()
                     for swire in net.getSWires() for box in swire.getWires() if box.getTechLayer() is not None}
    check(all(level_of(placed, layer) <= level_of(placed, settings["supply_top_layer"]) for layer in supply_layers),
          f"grid layers {sorted(supply_layers)} up to {settings['supply_top_layer']}")

    print(f"check_floorplan: {level}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
