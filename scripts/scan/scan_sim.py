"""Scan shift simulation of one level's gate-level netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

import cell_models

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PERIOD_NS = 10
RESET_CYCLES = 4
MARGIN_CYCLES = 64
PEEK_CYCLES = 32
MINIMUM_WINDOW = 32


class ScanError(Exception):
    pass


def log(message):
    print(message, flush=True)


# Inputs

def default_netlist(build, level):
    """The final netlist when the flow has written it, else the scan stage's database."""
    final = os.path.join(build, level, "final.v")
    database = os.path.join(build, level, "scan.odb")

    # The flow rebuilds a stage when its inputs' content changes, not their
    # dates, so file dates say nothing about which run a netlist came from.
    # A netlist from another run than the chain list fails the shift itself.
    if os.path.exists(final):
        return final
    log(f"{level}: no final.v yet; using scan.odb")
    return database


def netlist_from(source, work, name):
    """A Verilog netlist for source, written by OpenROAD when source is a database."""
    if not os.path.exists(source):
        raise ScanError(f"no netlist or database at {source}")
    if source.endswith(".v"):
        return source
    if not source.endswith(".odb"):
        raise ScanError(f"{source} is neither a netlist (.v) nor a database (.odb)")
    netlist = os.path.join(work, f"{name}.v")
    environment = dict(os.environ, FX_DATABASE=os.path.abspath(source), FX_NETLIST=netlist)
    result = subprocess.run(
        ["openroad", "-exit", "-no_init", "-threads", "4", os.path.join(SCRIPTS, "..", "..", "flow", "write_netlist.tcl")],
        env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise ScanError(f"OpenROAD could not write a netlist from {source}:\n{result.stdout}{result.stderr}")
    return netlist


def chain_limit(path):
    """scan_chain_limit of a level's settings."""
    if not os.path.exists(path):
        raise ScanError(f"no settings at {path}")
    with open(path) as handle:
        match = re.search(r"^set\s+scan_chain_limit\s+(\d+)\s*$", handle.read(), re.M)
    if not match:
        raise ScanError(f"{path} sets no scan_chain_limit")
    return int(match.group(1))


def read_chains(path):
    """Chains of scan_chains.txt as a dictionary from port index to (clock, flops)."""
    if not os.path.exists(path):
        raise ScanError(f"no chain list at {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain scan_in\[(\d+)\] to scan_out\[(\d+)\] clock (\S+) flops (\d+)", line)
            if header:
                port_in, port_out, clock, count = header.groups()
                if port_in != port_out:
                    raise ScanError(f"{path}: chain from scan_in[{port_in}] ends at scan_out[{port_out}]")
                current = int(port_in)
                chains[current] = {"clock": clock, "count": int(count), "flops": []}
            elif line.strip():
                if current is None:
                    raise ScanError(f"{path}: flop listed before any chain")
                chains[current]["flops"].append(line.strip())
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            raise ScanError(f"{path}: chain {index} lists {len(chain['flops'])} flops, "
                            f"its header says {chain['count']}")
    if not chains:
        raise ScanError(f"{path} lists no chain")
    return chains


def read_netlist(path, module):
    """Ports of the module, the masters it uses and its instances by master."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + module + r"\b", text, re.M)
    if not start:
        raise ScanError(f"{path} has no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances.setdefault(master, []).append(name.lstrip("\\"))
    return ports, instances


# Verilog names
# The database escapes brackets in flattened names, and the netlist writes
# the same names as escaped identifiers.

def verilog_name(database_name):
    name = database_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Chain table

def level_chains(level, top_chains, tile_chains, tile_instances, scan_width):
    """Every scan port of the level with its expected flops as hierarchical paths."""
    table = {}
    for index, chain in top_chains.items():
        table[index] = {"clock": chain["clock"],
                        "paths": [("", flop) for flop in chain["flops"]]}
    if tile_chains is not None:
        tile_width = len(tile_chains)
        if sorted(tile_chains) != list(range(tile_width)):
            raise ScanError("the tile's chain list does not cover its scan ports 0 to "
                            f"{tile_width - 1}")
        for lane, instance in sorted(tile_instances.items()):
            for chain_index, chain in tile_chains.items():
                index = lane * tile_width + chain_index
                if index in table:
                    raise ScanError(f"scan port {index} is both a top chain and lane {lane}'s "
                                    f"chain {chain_index}")
                table[index] = {"clock": chain["clock"],
                                "paths": [(instance, flop) for flop in chain["flops"]]}
    uncovered = sorted(set(range(scan_width)) - set(table))
    if uncovered:
        raise ScanError(f"{level}: no chain listed for scan ports {uncovered}")
    extra = sorted(set(table) - set(range(scan_width)))
    if extra:
        raise ScanError(f"{level}: chains listed for ports {extra} beyond scan_in[{scan_width - 1}:0]")
    return table


def check_listed(chains, instances, netlist):
    names = set()
    for members in instances.values():
        names.update(members)
    missing = [flop for chain in chains.values() for flop in chain["flops"]
               if flop.replace("\\", "") not in names]
    if missing:
        raise ScanError(f"{netlist} lacks {len(missing)} of the listed flops, first {missing[0]}")


def tile_lanes(instances):
    lanes = {}
    for name in instances.get("lane_tile", []):
        match = re.search(r"\[(\d+)\]", name)
        if not match:
            raise ScanError(f"cannot tell the lane of the tile instance {name}")
        lanes[int(match.group(1))] = name
    if sorted(lanes) != list(range(len(lanes))):
        raise ScanError(f"tile instances do not form lanes 0 to {len(lanes) - 1}: {sorted(lanes)}")
    return lanes


# Testbench

def testbench(level, ports, table, cycles, seed):
    scan_width = dict((name, width) for _, name, width in ports)["scan_in"]
    clocks = [name for direction, name, _ in ports if direction == "input" and name.endswith("_clk")]
    resets = [name for direction, name, _ in ports if direction == "input" and name.endswith("_rst_n")]
    for index, chain in table.items():
        if chain["clock"] not in clocks:
            raise ScanError(f"chain {index} runs on {chain['clock']}, which is no clock input")
    words = (scan_width + 63) // 64
    half = PERIOD_NS / 2
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
    ]
    for clock in clocks:
        lines.append(f"  reg {clock} = 1'b0;")
    for reset in resets:
        lines.append(f"  reg {reset} = 1'b0;")
    lines += [
        f"  reg [{scan_width - 1}:0] scan_in = '0;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        f"  reg [{64 * words - 1}:0] pattern;",
        f"  reg [63:0] state = 64'h9e3779b97f4a7c15 ^ 64'd{seed};",
        "  integer cycle;",
        "  integer word;",
        "  integer trace;",
        "  integer peek;",
        "",
        "  // Clocks in phase at the shift period",
    ]
    for clock in clocks:
        lines.append(f"  always #{half:g} {clock} = ~{clock};")
    lines += ["", f"  {level} dut ("]
    connections = []
    for direction, name, width in ports:
        if name in clocks or name in resets or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in ("scan_en", "test_mode"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    # Peek of every listed flop, scan_in end first
    lines.append("  task write_peek;")
    lines.append("    begin")
    for index in sorted(table):
        references = []
        for instance, flop in table[index]["paths"]:
            path = "dut."
            if instance:
                path += verilog_name(instance) + "."
            references.append(path + verilog_name(flop) + ".QN")
        lines.append(f'      $fwrite(peek, "{index} %b\\n", {{')
        lines.append(",\n".join("        " + reference for reference in references))
        lines.append("      });")
    lines += ["    end", "  endtask", ""]

    lines += [
        "  initial begin",
        '    trace = $fopen("trace.txt", "w");',
        '    peek = $fopen("peek.txt", "w");',
        "",
        "    // Reset, then release",
        f"    repeat ({RESET_CYCLES}) @(negedge {clocks[0]});",
    ]
    for reset in resets:
        lines.append(f"    {reset} = 1'b1;")
    lines += [
        f"    repeat ({RESET_CYCLES}) @(negedge {clocks[0]});",
        "",
        "    // Shift a new pattern bit into every chain each cycle",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      if (cycle > 0) @(negedge {clocks[0]});",
        f"      for (word = 0; word < {words}; word = word + 1) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 7);",
        "        state = state ^ (state << 17);",
        "        pattern[word * 64 +: 64] = state;",
        "      end",
        f"      scan_in = pattern[{scan_width - 1}:0];",
        f"      #{PERIOD_NS / 4:g};",
        '      $fwrite(trace, "%b %b\\n", scan_in, scan_out);',
        f"      if (cycle >= {cycles - PEEK_CYCLES}) begin",
        '        $fwrite(peek, "cycle %0d\\n", cycle);',
        "        write_peek;",
        "      end",
        "    end",
        "",
        "    $fclose(trace);",
        "    $fclose(peek);",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# Simulation

def simulate(simulator, work, sources, threads):
    start = time.time()
    if simulator == "icarus":
        build = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources
        run = ["vvp", "-n", "scan_shift.vvp"]
    else:
        build = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                 "--Mdir", "obj_dir", "-o", "scan_shift"] + sources
        run = [os.path.join("obj_dir", "scan_shift")]
    with open(os.path.join(work, "build.log"), "w") as handle:
        result = subprocess.run(build, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    built = time.time()
    if result.returncode != 0:
        raise ScanError(f"{simulator} could not build the simulation, see {work}/build.log")
    with open(os.path.join(work, "run.log"), "w") as handle:
        result = subprocess.run(run, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    finished = time.time()
    with open(os.path.join(work, "run.log")) as handle:
        output = handle.read()
    if result.returncode != 0 or "shift done" not in output:
        raise ScanError(f"the simulation did not finish, see {work}/run.log")
    return built - start, finished - built


# Checks

def read_trace(path, scan_width):
    inputs = []
    outputs = []
    with open(path) as handle:
        for line in handle:
            applied, observed = line.split()
            if len(applied) != scan_width or len(observed) != scan_width:
                raise ScanError(f"{path}: a line does not hold {scan_width} bits")
            inputs.append(applied[::-1])
            outputs.append(observed[::-1])
    return inputs, outputs


def expected_bit(inputs, cycle, index, position):
    """The value after position inverting flops, for the bit applied position cycles earlier."""
    applied = inputs[cycle - position][index]
    if position % 2 == 0:
        return applied
    return "1" if applied == "0" else "0"


def seen_length(inputs, outputs, index, cycles):
    """The first delay and polarity under which scan_out repeats scan_in exactly."""
    sent = [inputs[cycle][index] for cycle in range(cycles)]
    received = [outputs[cycle][index] for cycle in range(cycles)]
    for delay in range(0, cycles - MINIMUM_WINDOW + 1):
        for inverted in (False, True):
            matches = True
            for cycle in range(delay, cycles):
                bit = sent[cycle - delay]
                if inverted:
                    bit = "1" if bit == "0" else "0"
                if received[cycle] != bit:
                    matches = False
                    break
            if matches:
                return delay, inverted
    return None, None


def read_peeks(path):
    peeks = []
    cycle = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "cycle":
                cycle = int(fields[1])
            else:
                peeks.append((cycle, int(fields[0]), fields[1]))
    return peeks


def check(table, inputs, outputs, peeks):
    cycles = len(inputs)
    results = {}
    for index in sorted(table):
        length = len(table[index]["paths"])
        mismatches = 0
        compared = 0
        for cycle in range(length, cycles):
            compared += 1
            if outputs[cycle][index] != expected_bit(inputs, cycle, index, length):
                mismatches += 1
        delay, inverted = seen_length(inputs, outputs, index, cycles)
        results[index] = {"length": length, "compared": compared, "mismatches": mismatches,
                          "seen": delay, "inverted": inverted, "misplaced": set(), "peeked": 0}
    for cycle, index, bits in peeks:
        result = results[index]
        if len(bits) != result["length"]:
            raise ScanError(f"peek of chain {index} holds {len(bits)} bits, not {result['length']}")
        result["peeked"] += 1
        for position, bit in enumerate(bits, start=1):
            if bit != expected_bit(inputs, cycle, index, position):
                result["misplaced"].add(position)
    return results


def report(level, table, results, limit, path):
    failures = []
    lines = []
    for index in sorted(results):
        result = results[index]
        expected_inverted = result["length"] % 2 == 1
        if result["seen"] is None:
            seen = "none"
        else:
            seen = str(result["seen"]) + (" inverted" if result["inverted"] else "")
        problems = []
        if result["length"] > limit:
            problems.append(f"{result['length']} flops, over the limit of {limit}")
        if result["mismatches"]:
            problems.append(f"{result['mismatches']} of {result['compared']} scan_out bits wrong")
        if result["seen"] != result["length"] or result["inverted"] != expected_inverted:
            problems.append(f"seen length {seen}, expected {result['length']}"
                            + (" inverted" if expected_inverted else ""))
        if result["peeked"] != PEEK_CYCLES:
            problems.append(f"{result['peeked']} peeks, expected {PEEK_CYCLES}")
        if result["misplaced"]:
            positions = sorted(result["misplaced"])
            names = [table[index]["paths"][position - 1][1] for position in positions[:4]]
            problems.append(f"{len(positions)} flops off their listed place, first at positions "
                            f"{positions[:4]} ({', '.join(names)})")
        status = "FAIL" if problems else "ok"
        lines.append(f"{status:4} chain {index:3} clock {table[index]['clock']:8} flops "
                     f"{result['length']:3} seen {seen}" + ("" if not problems else ": " + "; ".join(problems)))
        if problems:
            failures.append(lines[-1])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    flops = sum(result["length"] for result in results.values())
    mismatches = sum(result["mismatches"] for result in results.values())
    wrong_length = sum(1 for result in results.values()
                       if result["seen"] != result["length"]
                       or result["inverted"] != (result["length"] % 2 == 1))
    misplaced = sum(len(result["misplaced"]) for result in results.values())
    over = sum(1 for result in results.values() if result["length"] > limit)
    for line in failures[:20]:
        log(line)
    if len(failures) > 20:
        log(f"... {len(failures) - 20} more failing chains in {path}")
    log(f"{level}: chains checked {len(results)}, flops {flops}, mismatches {mismatches}, "
        f"length errors {wrong_length}, misplaced flops {misplaced}, over the limit {over}")
    longest = max(result["length"] for result in results.values())
    log(f"{level}: longest chain {longest} flops, limit {limit}, chains {len(results)}")
    return not failures


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("lane_tile", "frame_extrapolator"))
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "flow"),
                        help="flow build folder")
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb) of the level; "
                        "default final.v, else scan.odb")
    parser.add_argument("--chains", help="the level's scan_chains.txt")
    parser.add_argument("--tile-netlist", help="netlist or database of lane_tile for the top")
    parser.add_argument("--tile-chains", help="lane_tile's scan_chains.txt for the top")
    parser.add_argument("--settings", help="settings with the chain limit; default flow/<level>/settings.tcl")
    parser.add_argument("--work", help="folder for the run; default build/scan/<level>")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    level = arguments.level
    build = os.path.abspath(arguments.build)
    work = os.path.abspath(arguments.work or os.path.join(REPOSITORY, "build", "scan", level))
    os.makedirs(work, exist_ok=True)
    for stale in ("trace.txt", "peek.txt", "chains.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    started = time.time()

    try:
        limit = chain_limit(arguments.settings or os.path.join(REPOSITORY, "flow", level, "settings.tcl"))
        netlist_source = arguments.netlist or default_netlist(build, level)
        netlist = netlist_from(netlist_source, work, level)
        chains = read_chains(arguments.chains or os.path.join(build, level, "scan_chains.txt"))
        ports, instances = read_netlist(netlist, level)
        check_listed(chains, instances, netlist)
        widths = dict((name, width) for _, name, width in ports)
        if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
            raise ScanError(f"{netlist}: scan_in and scan_out missing or of unequal width")
        sources = [netlist]
        masters = set(instances)
        tile_chains = None
        lanes = {}
        log(f"{level}: netlist {netlist_source}")

        # The top's tiles run on the tile's own netlist
        if "lane_tile" in instances:
            tile_source = arguments.tile_netlist or default_netlist(build, "lane_tile")
            tile_netlist = netlist_from(tile_source, work, "lane_tile")
            tile_chains = read_chains(arguments.tile_chains or os.path.join(build, "lane_tile", "scan_chains.txt"))
            _, tile_instances = read_netlist(tile_netlist, "lane_tile")
            check_listed(tile_chains, tile_instances, tile_netlist)
            lanes = tile_lanes(instances)
            masters |= set(tile_instances)
            masters.discard("lane_tile")
            sources.append(tile_netlist)
            log(f"{level}: tile netlist {tile_source}, {len(lanes)} lanes")

        table = level_chains(level, chains, tile_chains, lanes, widths["scan_in"])

        # Cells: the kit's clock gate model, SRAM models, the rest from Liberty
        provided = {}
        for path in [os.path.join(REPOSITORY, "tb", "cells", "ICGx1_ASAP7_75t_L.v")] + \
                sorted(os.path.join(REPOSITORY, "macros", name) for name in os.listdir(os.path.join(REPOSITORY, "macros"))):
            if path.endswith(".v"):
                provided[os.path.splitext(os.path.basename(path))[0]] = path
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        models = os.path.join(work, "cells.v")
        cell_models.write_models(masters, cell_models.slow_corner_libraries(flow_home), provided, models)
        sources += [models] + sorted(provided[name] for name in masters & set(provided))

        longest = max(len(chain["paths"]) for chain in table.values())
        cycles = longest + MARGIN_CYCLES
        with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
            handle.write(testbench(level, ports, table, cycles, arguments.seed))
        sources = ["scan_shift_tb.v"] + sources
        log(f"{level}: {len(table)} chains, longest {longest}, {cycles} shift cycles, {arguments.simulator}")

        build_time, run_time = simulate(arguments.simulator, work, sources, arguments.threads)
        inputs, outputs = read_trace(os.path.join(work, "trace.txt"), widths["scan_in"])
        if len(inputs) != cycles:
            raise ScanError(f"the trace holds {len(inputs)} cycles, not {cycles}")
        results = check(table, inputs, outputs, read_peeks(os.path.join(work, "peek.txt")))
        passed = report(level, table, results, limit, os.path.join(work, "chains.txt"))
    except (ScanError, RuntimeError, OSError) as error:
        log(f"{level}: scan shift could not run: {error}")
        log(f"{level}: FAIL")
        return 2

    log(f"{level}: build {build_time:.0f} s, run {run_time:.0f} s, total {time.time() - started:.0f} s")
    log(f"{level}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
