#!/usr/bin/env python3
"""Idle, quarter-load and full-load power of the frame extrapolator at TT."""

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

RUNS = ("idle", "quarter", "workload")
LABELS = {"idle": "idle", "quarter": "quarter", "workload": "full"}
SCOPE = "fx_power_dump/bench/dut"
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
THREADS = 4

# Window markers that the testbench prints for each run
WINDOWS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "quarter": ("steady_start_ns", "steady_end_ns"),
    "workload": ("steady_start_ns", "steady_end_ns"),
}

# Both activity files of a window open this long before it starts
LEAD_NS = 10.0

# Enable pins of each SRAM model, for the access rate
SRAM_ENABLES = {
    "fakeram_256x128": ("ce_in",),
    "fakeram7_64x256": ("ce_in",),
    "fakeregfile_64x64": ("ren_in", "wen_in"),
}

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
    "-O1", "-j", str(THREADS), "--build-jobs", str(THREADS),
    "--output-split", "20000", "--output-split-cfuncs", "2000",
    "--top-module", "fx_power_dump", "-o", "sim",
]


class PowerError(Exception):
    pass


def log(message):
    print(message, flush=True)


def run(command, log_path, environment=None):
    with open(log_path, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    with open(log_path) as output:
        text = output.read()
    if result.returncode != 0:
        raise PowerError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), "
                         f"see {log_path}")
    return text


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def up_to_date(stamp, key, outputs):
    if not all(os.path.exists(path) for path in outputs + [stamp]):
        return False
    with open(stamp) as text:
        return text.read() == key


# Design views

def level_view(level, stage, flow, views, netlist=None):
    """Netlist, parasitics and clock state of one level."""
    folder = os.path.join(flow, level)
    if stage == "final":
        view = {"netlist": netlist or os.path.join(folder, "final.v"),
                "spef": os.path.join(folder, "final.spef"), "stage": stage,
                "parasitics": "extracted", "propagated": True}
        for path in (view["netlist"], view["spef"]):
            if not os.path.exists(path):
                raise PowerError(f"{level}: {path} missing")
        return view

    database = os.path.join(folder, f"{stage}.odb")
    if not os.path.exists(database):
        raise PowerError(f"{level}: {database} missing")
    os.makedirs(views, exist_ok=True)
    written = os.path.join(views, f"{level}.v")
    spef = os.path.join(views, f"{level}.spef")
    stamp = os.path.join(views, f"{level}.sha256")
    key = digest([database, "scripts/power/netlist.tcl"])
    if not up_to_date(stamp, key, [written, spef]):
        log(f"{level}: netlist and placement parasitics from {database}")
        environment = dict(os.environ, FX_LEVEL=level, FX_BUILD=os.path.abspath(flow),
                           FX_POWER_DB=database, FX_POWER_NETLIST=written, FX_POWER_SPEF=spef)
        run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), "scripts/power/netlist.tcl"],
            os.path.join(views, f"{level}.log"), environment)
        with open(stamp, "w") as output:
            output.write(key)
    return {"netlist": netlist or written, "spef": spef, "stage": stage,
            "parasitics": "placement estimate", "propagated": False}


def check_netlists(top, tile):
    with open(tile) as text:
        if not re.search(r"^module lane_tile\b", text.read(), re.M):
            raise PowerError(f"{tile} defines no module lane_tile")
    with open(top) as text:
        body = text.read()
    if not re.search(r"^module frame_extrapolator\b", body, re.M):
        raise PowerError(f"{top} defines no module frame_extrapolator")
    if re.search(r"^module lane_tile\b", body, re.M):
        raise PowerError(f"{top} defines lane_tile itself")
    count = len(re.findall(r"^\s*lane_tile\s+\S+\s*\(", body, re.M))
    if count != 8:
        raise PowerError(f"{top} has {count} lane_tile instances, not 8")
    return {name.lstrip("\\"): kind for kind, name in re.findall(
        r"^\s*(" + "|".join(SRAM_ENABLES) + r")\s+(\S+)\s*\(", body, re.M)}


# Simulation

def build_simulation(work, sources):
    folder = os.path.join(work, "sim")
    binary = os.path.join(folder, "obj", "sim")
    stamp = os.path.join(folder, "inputs.sha256")
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", os.path.join(folder, "obj")] + sources
    key = digest(sources, " ".join(command))
    if up_to_date(stamp, key, [binary]):
        log("netlist simulation: up to date")
        return binary
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    log(f"netlist simulation: building from {len(sources)} files")
    started = time.time()
    run(command, os.path.join(folder, "build.log"))
    if not os.path.exists(binary):
        raise PowerError(f"the simulation was not built, see {folder}/build.log")
    with open(stamp, "w") as output:
        output.write(key)
    log(f"netlist simulation: built in {time.time() - started:.0f} s")
    return binary


def bench_run(binary, period, name, log_path, extra=()):
    command = [binary, f"+test={name}", f"+period_ns={period}"] + list(extra)
    return run(command, log_path)


def full_run(binary, period, work, name):
    """The whole bench run on the netlists, and the window it prints."""
    text = bench_run(binary, period, name, os.path.join(work, "activity", f"{name}.bench.log"))
    errors = re.findall(r"^ERROR.*$", text, re.M)
    if errors or not re.search(r"^BENCH PASS$", text, re.M):
        raise PowerError(f"{name}: the netlist run did not pass the bench:\n  "
                         + "\n  ".join(errors[:5] or ["no BENCH PASS"]))
    marks = {key: float(value) for key, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    start, end = (marks.get(key) for key in WINDOWS[name])
    if start is None or end is None:
        raise PowerError(f"{name}: the bench printed no {' or '.join(WINDOWS[name])}")
    return {"start": start, "end": end, "figures": marks}


def stop_probe(text, name):
    found = re.search(r"^POWER stop (\S+) ns cycle (\d+) beats (\d+) reads (\d+) "
                      r"mismatches (\d+) errors (\d+)$", text, re.M)
    if not found:
        raise PowerError(f"{name}: an activity run stopped without its probe line")
    stop, cycle, beats, reads, mismatches, errors = found.groups()
    if int(mismatches) or int(errors):
        raise PowerError(f"{name}: {mismatches} mismatches and {errors} errors by {stop} ns")
    return {"cycle": int(cycle), "beats": int(beats), "reads": int(reads)}


def dump_run(binary, period, work, name, window, stop):
    folder = os.path.join(work, "activity")
    dump = os.path.join(folder, f"{name}.{stop}.saif")
    stop_ns = window["start"] if stop == "start" else window["end"]
    text = bench_run(binary, period, name, os.path.join(folder, f"{name}.{stop}.log"),
                     [f"+power_dump={dump}", f"+power_open_ns={window['start'] - LEAD_NS}",
                      f"+power_stop_ns={stop_ns}"])
    if not os.path.exists(dump):
        raise PowerError(f"{name}: no activity file {dump}")
    return dump, stop_probe(text, f"{name} ({stop})")


NET = re.compile(r"^(\s*)\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
INSTANCE = re.compile(r"^(\s*)\(INSTANCE (\S+)$")


def in_scope(path):
    return path == SCOPE or path.startswith(SCOPE + "/")


def window_activity(before, after, output, window_ps, macros):
    """Writes the activity of the window (after less before) of the leaf cells and ports.

    Returns the toggles of the core clock port and the high time of each SRAM pin.
    """
    lines = []
    stack = []
    in_net = False
    block = None
    clock_toggles = None
    sram_high = {}
    with open(before) as first, open(after) as second:
        for line_before, line_after in zip(first, second, strict=True):
            if line_after.startswith("(DURATION "):
                lines.append(f"(DURATION {window_ps})\n")
                continue
            net = NET.match(line_after)
            if net:
                before_net = NET.match(line_before)
                if not in_net or not before_net or before_net.group(2) != net.group(2):
                    raise PowerError(f"{before} and {after} differ in structure")
                high = int(net.group(3)) - int(before_net.group(3))
                toggles = int(net.group(4)) - int(before_net.group(4))
                if high < 0 or toggles < 0 or high > window_ps:
                    raise PowerError(f"{after}: {net.group(2)} has less activity than in {before}")
                path = "/".join(stack)
                if path == SCOPE and net.group(2) == "core_clk":
                    clock_toggles = toggles
                if "/".join(stack[:-1]) == SCOPE and stack[-1] in macros:
                    sram_high.setdefault(stack[-1], {})[net.group(2)] = high
                lines.append(f"{net.group(1)}({net.group(2)} (T0 {window_ps - high}) (T1 {high}) "
                             f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                continue

            if line_before != line_after:
                raise PowerError(f"{before} and {after} differ in structure")
            stripped = line_after.strip()
            if in_net and stripped != ")":
                raise PowerError(f"{after}: unparsed line {stripped}")
            instance = INSTANCE.match(line_after)
            if instance:
                # The nets of a scope with instances below it would annotate
                # hierarchical pins, which the pin count of the annotation
                # report leaves out, so only the leaf cells and the ports keep theirs.
                if block is not None and block[1] == len(stack) and "/".join(stack) != SCOPE:
                    del lines[block[0]:]
                block = None
                stack.append(instance.group(2))
                # Brackets in an instance name are escaped as in the netlist reader
                name = re.sub(r"([\[\]])", r"\\\1", instance.group(2))
                lines.append(f"{instance.group(1)}(INSTANCE {name}\n")
            elif stripped == "(NET":
                in_net = True
                block = (len(lines), len(stack))
                lines.append(line_after)
            elif stripped == ")" and in_net:
                in_net = False
                lines.append(line_after)
                if not in_scope("/".join(stack)):
                    del lines[block[0]:]
                    block = None
            elif stripped == ")":
                if stack:
                    stack.pop()
                block = None
                lines.append(line_after)
            else:
                lines.append(line_after)
    if stack or in_net:
        raise PowerError(f"{after} ends inside a scope")
    lines = without_slashed_names(lines)
    with open(output, "w") as result:
        result.writelines(lines)
    return clock_toggles, sram_high


def without_slashed_names(lines):
    """The activity lines less every net and instance whose name holds a '/'.

    A module kept in the netlist (the splat banks' key compare) leaves names
    such as u_key_compare/_088_ in the flattened netlist, and OpenSTA's
    read_saif stops at the first of them (run top-14), escaped or not. Such
    nets and cells go unannotated, and the annotated share counts them.
    """
    kept = []
    skip_depth = 0
    for line in lines:
        depth_change = line.count("(") - line.count(")")
        if skip_depth:
            skip_depth += depth_change
            continue
        instance = INSTANCE.match(line)
        net = NET.match(line.rstrip("\n"))
        if instance and "/" in instance.group(2):
            skip_depth = depth_change
            continue
        if net and "/" in net.group(2):
            continue
        kept.append(line)
    if skip_depth:
        raise PowerError("activity ends inside a left-out instance")
    return kept


def activity_runs(binary, period, work, macros, only=None):
    """Window activity of each run, from the full bench runs and two activity runs each."""
    folder = os.path.join(work, "activity")
    os.makedirs(folder, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        windows = dict(zip(RUNS, pool.map(lambda name: full_run(binary, period, work, name), RUNS)))
        for name in RUNS:
            window = windows[name]
            log(f"{name}: bench passed on the netlists, window {window['start']:.1f} to "
                f"{window['end']:.1f} ns")
        jobs = {(name, stop): pool.submit(dump_run, binary, period, work, name, windows[name], stop)
                for name in RUNS for stop in ("start", "end")}
        dumps = {key: job.result() for key, job in jobs.items()}

    results = {}
    for name in RUNS:
        window = windows[name]
        (before, at_start), (after, at_end) = dumps[(name, "start")], dumps[(name, "end")]
        window_ps = round((window["end"] - window["start"]) * 1000)
        saif = os.path.join(folder, f"{name}.saif")
        clock_toggles, sram_high = window_activity(before, after, saif, window_ps, macros)
        os.remove(before)
        os.remove(after)

        # The window must hold the clock and the traffic of its run
        cycles = at_end["cycle"] - at_start["cycle"]
        if cycles < 100 or clock_toggles is None or abs(clock_toggles - 2 * cycles) > 2:
            raise PowerError(f"{name}: core_clk toggles {clock_toggles} times in a window "
                             f"of {cycles} cycles")
        beats = at_end["beats"] - at_start["beats"]
        reads = at_end["reads"] - at_start["reads"]
        if name == "idle" and (beats or reads):
            raise PowerError(f"idle: {beats} beats and {reads} reads in the idle window")
        if name != "idle" and beats <= 0:
            raise PowerError(f"{name}: no beat written in the window")
        results[name] = {"saif": saif, "window_ns": window["end"] - window["start"],
                         "cycles": cycles, "beats": beats, "reads": reads,
                         "figures": window["figures"],
                         "sram": {instance: {pin: high / window_ps for pin, high in pins.items()}
                                  for instance, pins in sram_high.items()}}
    return results


# Power

def groups_of(text, name, log_path):
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not row:
            raise PowerError(f"{name}: no {group} row in {log_path}")
        groups[group] = [float(value) * 1000.0 for value in row.groups()]
    return groups


def report_power(work, name, saif, top, tile):
    log_path = os.path.join(work, "power", f"{name}.log")
    environment = dict(os.environ,
                       FX_POWER_TOP_NETLIST=top["netlist"], FX_POWER_TILE_NETLIST=tile["netlist"],
                       FX_POWER_TOP_SPEF=top["spef"], FX_POWER_TILE_SPEF=tile["spef"],
                       FX_POWER_PROPAGATED="1" if top["propagated"] else "0",
                       FX_POWER_SCOPE=SCOPE, FX_POWER_ACTIVITY=saif)
    text = run(["sta", "-no_init", "-exit", "-threads", "1", "scripts/power/power.tcl"],
               log_path, environment)
    result = {"log": log_path}

    tiles = re.findall(r"^POWER tile (\S+) cells (\d+)$", text, re.M)
    result["tiles"] = len(tiles)
    tile_power = {}
    number = r"[-+0-9.e]+"
    for row in re.finditer(rf"^\s*{number}\s+{number}\s+{number}\s+({number}) (\S+)$", text, re.M):
        tile_power[row.group(2).replace("\\", "")] = float(row.group(1)) * 1000.0
    result["empty_tiles"] = [tile_name for tile_name, count in tiles
                             if int(count) == 0 or tile_power.get(tile_name, 0.0) <= 0.0]
    result["in_tiles"] = sum(tile_power.get(tile_name, 0.0) for tile_name, _ in tiles)

    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not unannotated:
        raise PowerError(f"{name}: no annotation summary in {log_path}")
    count = int(annotated.group(1)) if annotated else 0
    total = count + int(unannotated.group(1))
    if total == 0 or total > 1 << 40:
        raise PowerError(f"{name}: annotation summary out of range in {log_path}")
    result["annotated"] = count / total

    groups = groups_of(text, name, log_path)
    cells = [sum(groups[group][index] for group in ("Sequential", "Combinational", "Clock"))
             for index in range(4)]
    # OpenSTA sums the total in single precision, so it strays from the sum
    # of the groups by a few parts in 10,000.
    if abs(groups["Total"][3] - groups["Macro"][3] - cells[3]) > 1e-3 * max(groups["Total"][3], 1e-9):
        raise PowerError(f"{name}: power groups do not add up in {log_path}")
    result["internal"], result["switching"], result["leakage"], result["cells"] = cells
    result["clock"] = groups["Clock"][3]
    result["macro_liberty"] = groups["Macro"][3]

    # Root nets of ideal clocks, as their load over the period times the supply squared
    roots = re.findall(r"^POWER clock (\S+) period (\S+)\n(?:.*\n)*? Total capacitance: (?:\S+-)?(\S+)$",
                       text, re.M)
    if not top["propagated"] and len(roots) != 2:
        raise PowerError(f"{name}: no clock root loads in {log_path}")
    result["roots_ff_per_ps"] = sum(float(load) / float(period) for _, period, load in roots)

    # Cells for the breakdown by unit
    result["outputs"] = {found.group(1): found.group(2).split()
                         for found in re.finditer(r"^POWER outputs (\S+) ?(.*)$", text, re.M)}
    cell_rows = re.finditer(rf"^POWER cell (\S+) (\S+) ([01]) ({number})$", text, re.M)
    result["cell_power"] = {found.group(1).replace("\\", ""): (found.group(2), found.group(3) == "1",
                                                               float(found.group(4)) * 1000.0)
                            for found in cell_rows}
    result["tile_parts"] = {found.group(1).replace("\\", ""): (float(found.group(2)) * 1000.0,
                                                                float(found.group(3)) * 1000.0)
                            for found in re.finditer(rf"^POWER tile_parts (\S+) ({number}) ({number})$",
                                                     text, re.M)}
    if not result["cell_power"] or len(result["tile_parts"]) != len(tiles):
        raise PowerError(f"{name}: no power by cell in {log_path}")
    return result


def supply_volts(flow_home):
    library = cell_models.typical_libraries(flow_home)[0]
    with gzip.open(library, "rt") if library.endswith(".gz") else open(library) as text:
        found = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text.read())
    if not found:
        raise PowerError(f"no nom_voltage in {library}")
    return float(found.group(1))


def sram_estimate(activity, macros, macro_mw):
    """SRAM power of each run, from each macro's figure at full load and its enable duty."""
    full = activity["workload"]["sram"]
    if set(full) != set(macros):
        raise PowerError(f"{len(full)} of the {len(macros)} SRAMs found in the activity")
    estimate = {}
    for name, result in activity.items():
        total = 0.0
        for instance, kind in macros.items():
            enables = SRAM_ENABLES[kind]
            duty = sum(result["sram"][instance][pin] for pin in enables)
            full_duty = sum(full[instance][pin] for pin in enables)
            total += macro_mw[kind] * (duty / full_duty if full_duty > 0 else 0.0)
        estimate[name] = total
    return estimate


# Power by unit

def netlist_graph(path):
    """Cell types, pin nets and output ports of the top netlist."""
    with open(path) as text:
        body = text.read()
    module = re.search(r"^module frame_extrapolator\b.*?;(.*?)^endmodule", body, re.M | re.S)
    if not module:
        raise PowerError(f"{path} defines no module frame_extrapolator")
    outputs = set()
    ports = set()
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([^;]+);",
                                       module.group(1), re.M):
        for name in names.split(","):
            ports.add(name.strip().lstrip("\\"))
            if direction == "output":
                outputs.add(name.strip().lstrip("\\"))
    cells = {}
    for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", module.group(1), re.M | re.S):
        if cell.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", cell.group(3)):
            pins[pin] = [net.strip().lstrip("\\") for net in re.split(r",\s*", nets.strip("{} \n")) if net.strip()]
        cells[cell.group(2).lstrip("\\")] = (cell.group(1), pins)
    return cells, outputs, ports


# Names that the flow gives to the cells and nets it adds
FLOW_NAMES = re.compile(r"^(_\d+_|net\d|wire\d|input\d|output\d|hold\d|rebuffer|split|clknet|clkbuf|clkload|"
                        r"place\d|max_length|max_cap|load_slew|fanout|delaychain|balance|gate_clone|sram_clock|tie)")


def named_unit(name, kind, output_nets, ports):
    """The unit that a cell's name or its output's name gives, or None for names of the flow's own."""
    if kind == "lane_tile":
        return "into the tiles"
    labels = [name] + [net for net in output_nets if re.sub(r"\[\d+\]$", "", net) not in ports]
    for label in labels:
        if "." in label:
            return re.sub(r"\[\d+\]", "", label.split(".")[0])
    for label in labels:
        if "$" in label or not FLOW_NAMES.match(label) and re.match(r"^[a-z][a-z0-9_]*(\[\d+\])?$", label):
            return "frame_extrapolator registers"
    return None


def net_key(net, output_ports):
    """A net, or the port that it is a bit of."""
    base = re.sub(r"\[\d+\]$", "", net)
    return base if base in output_ports else net


def unit_power(result, graph):
    """Power of each unit of the top (mW): cells by name, the rest by the cells they drive."""
    cells, output_ports, ports = graph
    macros = set(SRAM_ENABLES)
    units = {}
    loads = {}
    for name, (kind, pins) in cells.items():
        outputs = result["outputs"].get(kind, [])
        unit = named_unit(name, kind, [net for pin in outputs for net in pins.get(pin, [])], ports)
        if unit:
            units[name] = unit
        for pin, nets in pins.items():
            if pin not in outputs:
                for net in nets:
                    loads.setdefault(net_key(net, output_ports), []).append(name)
    for port in output_ports:
        loads.setdefault(port, []).append("output port")
    units["output port"] = "output ports"

    # A cell without a unit of its own takes the unit that most of its loads
    # have, repeated until nothing changes, so a cone of logic goes with the
    # registers that it feeds.
    pending = [name for name in cells if name not in units]
    while pending:
        left = []
        for name in pending:
            kind, pins = cells[name]
            found = {}
            for pin in result["outputs"].get(kind, []):
                for net in pins.get(pin, []):
                    for load in loads.get(net_key(net, output_ports), []):
                        if load in units:
                            found[units[load]] = found.get(units[load], 0) + 1
            if found:
                units[name] = max(sorted(found), key=found.get)
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left

    rows = {}
    for name, (kind, clock, power) in result["cell_power"].items():
        if kind in macros:
            continue
        if clock:
            unit = "clock network, top"
        else:
            unit = units.get(name, "driving no unit")
        rows[unit] = rows.get(unit, 0.0) + power
    tile_clock = sum(clock for clock, _ in result["tile_parts"].values())
    rows["clock network, in the tiles"] = tile_clock
    rows["lane tiles, other cells"] = sum(other for _, other in result["tile_parts"].values())
    return rows


def breakdown_lines(results, graph, root_mw):
    """The quarter-load figure by unit, with full load beside it."""
    quarter = unit_power(results["quarter"], graph)
    full = unit_power(results["workload"], graph)
    if root_mw:
        quarter["clock network, top"] = quarter.get("clock network, top", 0.0) + root_mw
        full["clock network, top"] = full.get("clock network, top", 0.0) + root_mw
    failures = []
    for name, rows in (("quarter", quarter), ("workload", full)):
        total = sum(rows.values())
        if abs(total - results[name]["judged"]) > 1e-3 * max(results[name]["judged"], 1e-9):
            failures.append(f"{name}: the units add up to {total:.3f} mW, not {results[name]['judged']:.3f}")
    figure = results["quarter"]["judged"]
    tiles = results["quarter"]["tile_parts"]
    lines = ["Quarter load by unit (top units by instance name, with the logic that feeds their "
             "registers; the tiles' own clock gates and tree under the clock network)",
             f"  {'unit':34}{'quarter mW':>11}{'share':>8}{'full mW':>10}"]
    for unit in sorted(quarter, key=quarter.get, reverse=True):
        lines.append(f"  {unit:34}{quarter[unit]:11.3f}{quarter[unit] / figure:8.1%}{full.get(unit, 0.0):10.3f}")
    lines.append(f"  {'total':34}{sum(quarter.values()):11.3f}{'':8}{sum(full.values()):10.3f}")
    lines.append("  Each tile at quarter load, clock network and other cells (mW): " + ", ".join(
        f"{re.sub(r'[.].*', '', name)} {clock:.3f} and {other:.3f}" for name, (clock, other) in sorted(tiles.items())))
    return lines, failures


CLOCK_KINDS = (
    ("balance chains", r"^clock_balance_\d+_buffer$"),
    ("tile clock repeaters", r"^tile_clock_\d+_buffer$"),
    ("macro clock buffers", r"^macro_clock_\d+_buffer$"),
    ("leaf buffers", r"^clkbuf_leaf_"),
    ("trunk buffers", r"^clkbuf_.*_(core|ring)_clk$"),
    ("gated subtree buffers", r"^clkbuf_"),
    ("gate clones", r"_clone_\d+$"),
    ("tree dummy loads", r"^clkload"),
)


def clock_kind_lines(results):
    """The top's clock network by kind of cell, from the cell names that the flow gives."""
    rows = {}
    for name in RUNS:
        for cell, (kind, clock, power) in results[name]["cell_power"].items():
            if not clock:
                continue
            label = next((label for label, pattern in CLOCK_KINDS if re.search(pattern, cell)),
                         "clock gates" if kind.startswith("ICG") else "other cells")
            if label == "gate clones" and not kind.startswith("ICG"):
                label = "other cells"
            counts, powers = rows.setdefault(label, ({}, {}))
            counts[name] = counts.get(name, 0) + 1
            powers[name] = powers.get(name, 0.0) + power
    lines = ["Clock network of the top by kind of cell (mW)",
             f"  {'kind':26}{'cells':>7}" + "".join(f"{name:>10}" for name in RUNS)]
    for label in sorted(rows, key=lambda label: -rows[label][1].get("quarter", 0.0)):
        counts, powers = rows[label]
        lines.append(f"  {label:26}{max(counts.values()):>7}" +
                     "".join(f"{powers.get(name, 0.0):10.3f}" for name in RUNS))
    return lines


def signoff_power(record):
    """Sign-off's own workload power of each level (mW), from its recorded runs."""
    figures = {}
    with open(record) as text:
        for line in text:
            words = line.strip().split(",")
            if len(words) == 3 and words[1] == "power_mw":
                figures[words[0]] = float(words[2])
    missing = [level for level in ("frame_extrapolator", "lane_tile") if level not in figures]
    if missing:
        raise PowerError(f"{record} has no power_mw of {' or '.join(missing)}")
    return figures


def reconciliation_lines(results, activity, macros, macro_mw, sram, signoff, clocks, views_used):
    """The full-load figure beside sign-off's workload power, part by part."""
    full = results["workload"]
    tiles = full["in_tiles"]
    top_cells = full["judged"] - tiles
    liberty = full["macro_liberty"]
    stated = sum(macro_mw[kind] for kind in macros.values())
    counts = {kind: list(macros.values()).count(kind) for kind in macro_mw}
    signoff_tiles = 8 * signoff["lane_tile"]
    signoff_rest = signoff["frame_extrapolator"] - signoff_tiles - stated
    window = activity["workload"]
    if window["cycles"]:
        source = (f"the activity of the workload run's steady state ({window['window_ns']:.1f} ns, "
                  f"{window['cycles']} cycles), simulated on the netlists in Verilator")
    else:
        source = "the activity of the given file, not simulated"
    duty = f"{sram['workload']:.3f}" if sram else "none"
    return [
        "Full load against sign-off's workload power (mW)",
        f"  {'part':38}{'this check':>11}{'sign-off':>10}",
        f"  {'top standard cells':38}{top_cells:11.3f}{'':>10}",
        f"  {'SRAMs, Liberty clock-pin power':38}{liberty:11.3f}{'':>10}",
        f"  {'both together':38}{top_cells + liberty:11.3f}{signoff_rest:10.3f}",
        f"  {'eight lane tiles':38}{tiles:11.3f}{signoff_tiles:10.3f}",
        f"  {'SRAMs at their stated figures':38}{duty:>11}{stated:10.3f}",
        f"  {'judged here, and sign-off total':38}{full['judged']:11.3f}{signoff['frame_extrapolator']:10.3f}",
        f"  This check judges the top's and the tiles' standard cells ({views_used}, {clocks}, "
        f"{full['clock']:.3f} mW of it in the clock network), at TT with the SRAMs' typical views, "
        f"with {source}. The SRAM rows are printed only for comparison.",
        f"  Sign-off's {signoff['frame_extrapolator']:.3f} mW is its power check of the top (run record), "
        "at TT on the top's final netlist and extracted parasitics with the activity of the whole "
        "workload run, including configuration, pipeline fill and drain. It counts each tile at its "
        f"own run's {signoff['lane_tile']:.3f} mW (lane 0 of the same workload) and adds each SRAM's "
        "stated figure (" + ", ".join(f"{count} x {macro_mw[kind]:g} mW for {kind}"
                                      for kind, count in counts.items()) + ").",
        f"  Its remaining {signoff_rest:.3f} mW is derived, not reported: it holds the top's cells and, "
        "by its size, the SRAMs' Liberty power as well. The macro_power_mw figure of sign-off's "
        "report settles that part.",
    ]


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", help="the flow's output folder")
    parser.add_argument("--work", default="build/power", help="output folder")
    parser.add_argument("--stage", choices=("final", "scan", "place"),
                        default="final",
                        help="final netlists and extracted parasitics, or a placed database "
                        "with placement estimates for development (default final)")
    parser.add_argument("--views", help="folder of the netlists written from the placed "
                        "databases (default WORK/netlist)")
    parser.add_argument("--tile-stage", choices=("final", "scan", "place"),
                        help="stage of the tile, when it differs from the top's")
    parser.add_argument("--tile-netlist", help="netlist of lane_tile in place of the stage's own")
    parser.add_argument("--activity", metavar="SAIF",
                        help="judge every run on this activity file instead of simulating; "
                        "the run then fails, since the bench is not checked")
    parser.add_argument("--min-annotated", type=float, default=0.98,
                        help="least share of pins annotated from the activity")
    parser.add_argument("--signoff-record", default="runs/signoff.csv",
                        help="sign-off's recorded figures, whose workload power the full load is set against")
    arguments = parser.parse_args()
    started = time.time()
    signoff = signoff_power(arguments.signoff_record)

    work = os.path.abspath(arguments.work)
    os.makedirs(os.path.join(work, "power"), exist_ok=True)
    if os.path.exists(os.path.join(work, "power.txt")):
        os.remove(os.path.join(work, "power.txt"))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with open("designs/frame_extrapolator.json") as text:
        design = json.load(text)
    period = design["clocks"][0]["period_ns"]
    with open("signoff/frame_extrapolator.limits.toml", "rb") as text:
        macro_mw = tomllib.load(text)["power"]["macro_mw"]

    # Design views
    views = os.path.abspath(arguments.views or os.path.join(work, "netlist"))
    top = level_view("frame_extrapolator", arguments.stage, arguments.flow, views)
    tile_stage = arguments.tile_stage or arguments.stage
    tile = level_view("lane_tile", tile_stage, arguments.flow, views, arguments.tile_netlist)
    # A tile with its clock tree inside a top without one keeps ideal clocks,
    # since the top's clock port would otherwise drive every sink at once.
    top["propagated"] = tile["propagated"] = top["propagated"] and tile["propagated"]
    for level, view in (("frame_extrapolator", top), ("lane_tile", tile)):
        log(f"{level}: {view['netlist']}, {view['parasitics']} {view['spef']}")
    macros = check_netlists(top["netlist"], tile["netlist"])
    if len(macros) != 22:
        raise PowerError(f"{top['netlist']} has {len(macros)} SRAMs, not 22")

    # Activity of the netlists in each run's window
    if arguments.activity:
        activity = {name: {"saif": arguments.activity, "window_ns": 0.0, "cycles": 0,
                           "beats": 0, "reads": 0, "sram": {}} for name in RUNS}
        sram = None
        log(f"activity of every run from {arguments.activity}, not simulated")
    else:
        models = os.path.join(work, "sim_cells.v")
        cell_models.write_models([top["netlist"], tile["netlist"]], flow_home, models)
        sources = [models] + [os.path.join("macros", f"{kind}.v") for kind in SRAM_ENABLES] + \
            [tile["netlist"], top["netlist"]] + design["bench"]["files"] + \
            ["scripts/power/fx_power_dump.sv"]
        binary = build_simulation(work, sources)
        activity = activity_runs(binary, period, work, macros)
        sram = sram_estimate(activity, macros, macro_mw)

    # Power at TT, the three runs side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = {name: pool.submit(report_power, work, name, activity[name]["saif"], top, tile)
                for name in RUNS}
        results = {name: jobs[name].result() for name in RUNS}

    # Root clock nets of ideal clocks, the same in every run
    root_mw = 0.0
    if not top["propagated"]:
        volts = supply_volts(flow_home)
        root_mw = results["workload"]["roots_ff_per_ps"] * volts * volts
    for result in results.values():
        result["judged"] = result["cells"] + root_mw
    graph = netlist_graph(top["netlist"])

    failures = []
    if arguments.activity:
        failures.append("the activity was given, not simulated, so the bench was not checked")
    for name in RUNS:
        result = results[name]
        if result["annotated"] < arguments.min_annotated:
            failures.append(f"{name}: {result['annotated']:.2%} of pins annotated, "
                            f"below {arguments.min_annotated:.0%}")
        if result["tiles"] != 8 or result["empty_tiles"]:
            failures.append(f"{name}: {result['tiles']} tiles linked, "
                            f"{len(result['empty_tiles'])} of them without cells")
    full = results["workload"]["judged"]
    if full <= 0:
        failures.append("no power at full load")
        full = float("nan")
    shares = {name: results[name]["judged"] / full for name in RUNS}
    if not shares["idle"] <= IDLE_LIMIT:
        failures.append(f"idle at {shares['idle']:.1%} of full load, limit {IDLE_LIMIT:.0%}")
    if not shares["quarter"] <= QUARTER_LIMIT:
        failures.append(f"quarter load at {shares['quarter']:.1%} of full load, "
                        f"limit {QUARTER_LIMIT:.0%}")

    clocks = "propagated clocks" if top["propagated"] else "ideal clocks"
    if top["stage"] == tile["stage"]:
        views_used = f"{top['stage']} netlists with {top['parasitics']} parasitics"
    else:
        views_used = (f"{top['stage']} top with {top['parasitics']} parasitics, "
                      f"{tile['stage']} tiles with {tile['parasitics']} parasitics")
    units, unit_failures = breakdown_lines(results, graph, root_mw)
    failures.extend(unit_failures)
    lines = [
        f"Standard-cell power at TT of the top and its eight tiles, {views_used}, {clocks}",
        "",
        f"{'run':<10}{'window ns':>10}{'cycles':>8}{'cells mW':>10}{'in tiles':>10}"
        f"{'internal':>10}{'switching':>11}{'leakage':>9}{'clock':>8}{'of full':>9}{'annotated':>11}",
    ]
    for name in RUNS:
        result = results[name]
        lines.append(f"{name:<10}{activity[name]['window_ns']:>10.1f}{activity[name]['cycles']:>8}"
                     f"{result['judged']:>10.3f}{result['in_tiles']:>10.3f}"
                     f"{result['internal']:>10.3f}{result['switching']:>11.3f}"
                     f"{result['leakage']:>9.3f}{result['clock']:>8.3f}{shares[name]:>9.1%}"
                     f"{result['annotated']:>11.2%}")
    lines.append("")
    if root_mw:
        lines.append(f"The root clock nets hang on the clock ports, which report_power leaves out. "
                     f"Their load switches {root_mw:.3f} mW at {volts} V in every run, and the "
                     f"cells column includes it.")
    if sram is not None:
        lines.append("Every run passed the bench on the netlists, at "
                     f"{activity['workload']['figures'].get('cycles_per_tile', 0):.1f} cycles per tile "
                     f"at full load and {activity['quarter']['figures'].get('quarter_cycles_per_tile', 0):.1f} "
                     "at quarter load.")
        lines.append("SRAM estimate, not judged: each macro at its full-load figure from the "
                     "[power] table of the limits, scaled by its enable duty against the workload "
                     "run. Clock edges into an idle macro are not counted.")
        lines.append("  " + ", ".join(f"{name} {sram[name]:.2f} mW" for name in RUNS))
        lines.append("The SRAM Liberty views charge their clock-pin energy on every edge whatever "
                     "the enables (" + ", ".join(f"{results[name]['macro_liberty']:.1f}"
                                                 for name in RUNS) + " mW), so that figure is "
                     "left out.")
    lines.append("")
    lines.extend(units)
    lines.append("")
    lines.extend(clock_kind_lines(results))
    lines.append("")
    lines.extend(reconciliation_lines(results, activity, macros, macro_mw, sram, signoff, clocks, views_used))
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    for name in RUNS:
        lines.append(f"FIGURE power_{LABELS[name]}_mw {results[name]['judged']:.3f}")
    lines.append(f"FIGURE power_idle_share {shares['idle']:.4f}")
    lines.append(f"FIGURE power_quarter_share {shares['quarter']:.4f}")
    lines.append(f"power: {time.time() - started:.0f} s")
    lines.append("POWER FAIL" if failures else "POWER PASS")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(work, "power.txt"), "w") as output:
        output.write(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, RuntimeError, OSError, KeyError, ValueError,
            subprocess.SubprocessError) as error:
        print(f"power: {error}")
        print("POWER FAIL")
        sys.exit(1)
