"""Flat timing of the top with its tiles from their netlists (python3 flat_timing.py [options])."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "flat timing"
ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KIT_NOISE = "timing group from output port"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def section(lines, begin, end):
    inside = False
    for line in lines:
        if line == end:
            inside = False
        if inside:
            yield line
        if line == begin:
            inside = True


def spef_path(level_build, given, corner):
    """The SPEF named for the corner, else the one that serves both corners."""
    if given:
        return Path(given.format(corner=corner))
    named = level_build / f"final.{corner}.spef"
    return named if named.is_file() else level_build / "final.spef"


def run_session(options, files, mode, corner):
    """One sta session; returns its figures and problems."""
    environment = dict(os.environ, FX_MODE=mode, FX_CORNER=corner,
                       FX_TOP_NETLIST=str(files["top netlist"]), FX_TILE_NETLIST=str(files["tile netlist"]),
                       FX_TOP_SPEF=str(files.get(f"top {corner} SPEF", "")),
                       FX_TILE_SPEF=str(files.get(f"tile {corner} SPEF", "")),
                       FX_IDEAL_CLOCKS="1" if options.ideal_clocks else "0")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["sta", "-no_init", "-threads", str(options.threads), "-exit", str(SCRIPT)],
                            env=environment, cwd=ROOT, capture_output=True, text=True)
    log = options.log_dir / f"flat_timing.{mode}.{corner}.log"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if KIT_NOISE not in line]
    problems = []
    if result.returncode != 0:
        print("\n".join(lines[-10:] + result.stderr.splitlines()[-5:]))
        return None, [f"sta stopped (exit {result.returncode}), see {log}"]

    # Link
    missing = {match.group(1) for line in lines for match in [re.search(r"module (\S+) not found", line)] if match}
    missing = sorted(name for name in missing if not name.startswith(PHYSICAL))
    if missing:
        problems.append(f"cells without a model: {', '.join(missing)}")
    tiles = next((line.split() for line in lines if line.startswith("tiles ")), None)
    if tiles is None or tiles[1] != "8" or tiles[3] != "8":
        problems.append(f"tiles not resolved to the tile netlist ({' '.join(tiles or ['none read'])})")

    # Parasitics
    if not options.no_spef:
        for key in (f"top {corner} SPEF", f"tile {corner} SPEF"):
            spef = str(files[key])
            complaints = [line for line in section(lines, f"begin spef {spef}", f"end spef {spef}")
                          if line.startswith(("Warning", "Error"))]
            if complaints:
                problems.append(f"{len(complaints)} warnings while reading {spef}, first: {complaints[0]}")
        counts = next((line.split() for line in lines if line.startswith("unannotated ")), None)
        partial = next((line.split()[2] for line in lines if line.startswith("partially unannotated ")), "0")
        if counts is None:
            problems.append("no annotation report")
        else:
            print(f"  {mode} {corner}: {counts[1]} unannotated nets, {partial} partially unannotated, "
                  f"{counts[3]} drivers without a load left out")
            if counts[1] != "0" or partial != "0":
                named = [line.split()[2] for line in lines if line.startswith("unannotated driver ")]
                problems.append(f"{counts[1]} unannotated and {partial} partially unannotated nets, e.g. {', '.join(named[:3])}")

    # Figures and paths
    figures = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["figure"] and len(words) == 4:
            figures[words[1]] = (float(words[2]), float(words[3]))
    if set(figures) != {"max", "min"}:
        problems.append("no slack figures")
    paths = {}
    for side in ("max", "min"):
        found = []
        for line in section(lines, f"begin paths {side}", f"end paths {side}"):
            if line.startswith("Startpoint:"):
                found.append([line.split()[1], None, None])
            elif line.startswith("Endpoint:") and found:
                found[-1][1] = line.split()[1]
            elif line.strip().endswith(("(VIOLATED)", "(MET)")) and found:
                found[-1][2] = float(line.split()[0])
        paths[side] = found
    return (figures, paths), problems


def main():
    build = Path(os.environ.get("FX_BUILD", "build/flow"))
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--top-netlist", type=Path, default=build / "frame_extrapolator" / "final.v")
    arguments.add_argument("--tile-netlist", type=Path, default=build / "lane_tile" / "final.v")
    arguments.add_argument("--top-spef", help="may hold {corner}; default the top's final.<corner>.spef or final.spef")
    arguments.add_argument("--tile-spef", help="as --top-spef, for the tile")
    arguments.add_argument("--no-spef", action="store_true", help="development run without parasitics; never passes")
    arguments.add_argument("--ideal-clocks", action="store_true", help="for netlists from before the clock tree")
    arguments.add_argument("--modes", default="func,shift")
    arguments.add_argument("--corners", default="slow,fast")
    arguments.add_argument("--report-only", action="store_true", help="do not fail on negative slack")
    arguments.add_argument("--threads", type=int, default=4)
    arguments.add_argument("--log-dir", type=Path, default=Path("build/checks"))
    options = arguments.parse_args()
    corners = options.corners.split(",")
    modes = options.modes.split(",")

    # Inputs
    files = {"top netlist": options.top_netlist, "tile netlist": options.tile_netlist}
    if not options.no_spef:
        for corner in corners:
            for part, level, given in (("top", "frame_extrapolator", options.top_spef), ("tile", "lane_tile", options.tile_spef)):
                files[f"{part} {corner} SPEF"] = spef_path(build / level, given, corner)
    missing = [f"{key} {path}" for key, path in files.items() if not path.is_file()]
    if missing:
        fail("cannot read " + ", ".join(missing))
    files = {key: path.absolute() for key, path in files.items()}
    options.log_dir.mkdir(parents=True, exist_ok=True)
    print(f"  netlists {files['top netlist']} and {files['tile netlist']}")
    if options.no_spef:
        print("  development run: no SPEF read, wires carry no parasitics")
    if options.ideal_clocks:
        print("  development run: ideal clocks")

    # One session per mode and corner
    results = {}
    problems = []
    for mode in modes:
        for corner in corners:
            result, session_problems = run_session(options, files, mode, corner)
            problems += [f"{mode} {corner}: {problem}" for problem in session_problems]
            if result:
                results[(mode, corner)] = result

    # Figures
    print(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}   ps")
    worst = None
    for (mode, corner), (figures, paths) in results.items():
        if set(figures) != {"max", "min"}:
            continue
        setup, hold = figures["max"], figures["min"]
        print(f"  {mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:12.1f} {hold[0]:10.1f} {hold[1]:12.1f}")
        for slack, kind in ((setup[0], "setup"), (hold[0], "hold")):
            if worst is None or slack < worst[0]:
                worst = (slack, f"{kind} {mode} {corner}")
    for (mode, corner), (figures, paths) in results.items():
        for side, kind in (("max", "setup"), ("min", "hold")):
            for start, end, slack in paths.get(side, []):
                print(f"  across a tile, {kind} {mode} {corner}: {slack} ps from {start} to {end}")
            if not paths.get(side):
                print(f"  across a tile, {kind} {mode} {corner}: no constrained path")

    # Verdict
    if worst is None:
        problems.append("no figures")
    elif worst[0] < 0 and not options.report_only:
        problems.append(f"negative slack, worst {worst[0]:.1f} ps in {worst[1]}")
    if options.no_spef and not options.report_only:
        problems.append("no parasitics read, so the figures are not a result")
    for problem in problems:
        print(f"  {problem}")
    summary = f"worst slack {worst[0]:.1f} ps ({worst[1]}), at least 0" if worst else "no figures"
    if options.report_only and not problems:
        print(f"REPORT {NAME}: {summary}, not judged")
        sys.exit(0)
    if problems:
        more = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
        print(f"FAIL {NAME}: {summary}, {problems[0]}{more}")
        sys.exit(1)
    print(f"PASS {NAME}: {summary}")


main()
