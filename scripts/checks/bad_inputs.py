"""Broken copies of a tile database, netlist and SPEF on which every check must fail (openroad -python -exit -no_init bad_inputs.py)."""
import argparse
import re
import sys
from pathlib import Path

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def ungated(db, block):
    """Every flop clocked straight from the clock port."""
    clock = block.findBTerm("core_clk").getNet()
    for inst in block.getInsts():
        pin = inst.findITerm("CLK")
        if pin is not None and re.match(r"^(SDF|DFF)", inst.getMaster().getName()):
            pin.disconnect()
            pin.connect(clock)


def all_slvt(db, block):
    """Every cell swapped to its SLVT twin."""
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        twin = db.findMaster(re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", name))
        if twin is not None and twin.getName() != name:
            inst.swapMaster(twin)


def half_core(db, block):
    """The core cut to its south half."""
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), (core.yMin() + core.yMax()) // 2))


def no_clock(db, block):
    """The clock port cut off its tree."""
    block.findBTerm("core_clk").disconnect()


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("database", type=Path)
    arguments.add_argument("netlist", type=Path)
    arguments.add_argument("out", type=Path)
    arguments.add_argument("--spef", type=Path)
    options = arguments.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    # Databases
    for name, breaker in (("ungated", ungated), ("all_slvt", all_slvt), ("half_core", half_core), ("no_clock", no_clock)):
        db, block = load(options.database)
        breaker(db, block)
        odb.write_db(db, str(options.out / f"{name}.odb"))
        print(f"wrote {options.out / name}.odb")

    # Netlist whose tile module no longer matches its instances
    text = options.netlist.read_text()
    renamed = re.sub(r"^module lane_tile\b", "module lane_tile_renamed", text, count=1, flags=re.M)
    if renamed == text:
        sys.exit(f"no module lane_tile in {options.netlist}")
    (options.out / "renamed_tile.v").write_text(renamed)
    print(f"wrote {options.out / 'renamed_tile.v'}")

    # SPEF with every tenth net dropped
    if options.spef:
        kept = []
        dropping = False
        nets = 0
        for line in options.spef.read_text().splitlines(keepends=True):
            if line.startswith("*D_NET"):
                nets += 1
                dropping = nets % 10 == 0
            if not dropping:
                kept.append(line)
            if line.startswith("*END"):
                dropping = False
        (options.out / "thinned.spef").write_text("".join(kept))
        print(f"wrote {options.out / 'thinned.spef'}, {nets // 10} of {nets} nets dropped")


main()
