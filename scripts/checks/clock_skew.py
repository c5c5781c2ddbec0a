"""Clock insertion delay and skew at the registers (python3 clock_skew.py LEVEL [DATABASE] [--limit CLOCK:CORNER:PS])."""
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import database_path, fail, parser  # noqa: E402

NAME = "clock skew"
ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).resolve().parent / "clock_skew.tcl"
CORNERS = ("slow", "fast")


def run(options, path):
    """Arrivals by clock and corner, and the counts of left-out pins."""
    environment = dict(os.environ, FX_LEVEL=options.level, FX_DATABASE=str(path.absolute()),
                       FX_BUILD=str(Path(os.environ.get("FX_BUILD", ROOT / "build" / "flow")).absolute()))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(options.threads), str(SCRIPT)],
                            env=environment, cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        print("\n".join(lines[-15:] + result.stderr.splitlines()[-5:]))
        fail(NAME, f"OpenROAD stopped (exit {result.returncode})")
    clocks = {}
    counts = {}
    for line in lines:
        words = line.split()
        if line.startswith("parasitics "):
            print(f"  {line}")
        elif words[:1] == ["arrival"] and len(words) == 7:
            clocks[(words[1], words[2])] = (int(words[3]), *map(float, words[4:]))
        elif words[:1] in (["ideal"], ["macros"]) and len(words) == 2:
            counts[words[0]] = int(words[1])
    if "ideal" not in counts:
        fail(NAME, "no arrivals read")
    return clocks, counts


def main():
    arguments = parser(__doc__)
    arguments.add_argument("--limit", action="append", metavar="CLOCK:CORNER:PS",
                           help="largest skew of a clock at a corner; default core_clk:slow:60")
    arguments.add_argument("--threads", type=int, default=4)
    options = arguments.parse_args()
    path = database_path(options.level, options.database)
    if not path.is_file():
        fail(NAME, f"{path} does not exist")
    limits = {}
    for entry in options.limit or ["core_clk:slow:60"]:
        clock, corner, skew = entry.split(":")
        limits[(clock, corner)] = float(skew)

    # Arrivals
    clocks, counts = run(options, path)

    # Table and limits
    problems = []
    for corner in CORNERS:
        if not any(key[1] == corner for key in clocks):
            problems.append(f"no register has a propagated clock at the {corner} corner")
    if counts["ideal"]:
        problems.append(f"{counts['ideal']} register arrivals with an ideal clock")
    print(f"  {'clock':10} {'corner':6} {'registers':>9} {'min ps':>8} {'max ps':>8} {'mean ps':>8} {'skew ps':>8}")
    for (clock, corner), (registers, earliest, latest, mean) in sorted(clocks.items()):
        print(f"  {clock:10} {corner:6} {registers:9d} {earliest:8.1f} {latest:8.1f} {mean:8.1f} {latest - earliest:8.1f}")
    print(f"  {counts.get('macros', 0)} macro clock pins left out")
    summary = []
    for (clock, corner), limit in sorted(limits.items()):
        if (clock, corner) not in clocks:
            problems.append(f"{clock} reaches no register at the {corner} corner")
            continue
        skew = clocks[(clock, corner)][2] - clocks[(clock, corner)][1]
        summary.append(f"{clock} {skew:.1f} ps at {corner}, at most {limit:.0f} ps")
        if skew > limit:
            problems.append(f"{clock} skew {skew:.1f} ps at {corner} over {limit:.0f} ps")
    for problem in problems:
        print(f"  {problem}")
    passed = not problems
    print(("PASS " if passed else "FAIL ") + f"{NAME}: {options.level} {path.name}, " + (", ".join(summary) or "no arrivals"))
    sys.exit(0 if passed else 1)


main()
