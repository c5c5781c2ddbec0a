"""Utilization over the core (openroad -python -exit -no_init utilization.py LEVEL [DATABASE] [--limit PERCENT])."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import database_path, fail, load_block, parser, verdict  # noqa: E402

NAME = "utilization"
START = {"lane_tile": 62.0, "frame_extrapolator": 56.0}

# We allow 13 to 14 points over the starting figures for the clock tree, hold
# buffers and repair, and a design that needs more has outgrown a floorplan
# that was sized from its cell area.
FINAL_LIMIT = {"lane_tile": 75.0, "frame_extrapolator": 70.0}

SPACERS = ("FILLER", "DECAP")


def main():
    arguments = parser(__doc__)
    arguments.add_argument("--limit", type=float, help="largest utilization in percent")
    options = arguments.parse_args()
    limit = options.limit if options.limit is not None else FINAL_LIMIT[options.level]
    path = database_path(options.level, options.database)
    block = load_block(NAME, path)
    dbu = block.getDbUnitsPerMicron()

    # Areas
    # Taps and end caps count as standard cells, as at the floorplan. Fill and
    # decap cells only occupy what is left and are left out.
    cell_area = 0.0
    macro_area = 0.0
    spacers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.getType() == "CORE_SPACER" or master.getName().startswith(SPACERS):
            spacers += 1
        else:
            cell_area += area
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0 or cell_area <= 0:
        fail(NAME, f"{path} has no core area or no standard cells")

    print(f"  core {core_area:.1f} um2, standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"{spacers} fill and decap cells left out")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    verdict(NAME, utilization <= limit,
            f"{options.level} {path.name}, {utilization:.1f}% (start {START[options.level]:.0f}%), at most {limit:.0f}%")


main()
