"""Share of SLVT cells (openroad -python -exit -no_init vt_share.py LEVEL [DATABASE])."""
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import database_path, fail, is_filler, load_block, parser, verdict  # noqa: E402

NAME = "SLVT share"
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def main():
    arguments = parser(__doc__)
    arguments.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    options = arguments.parse_args()
    path = database_path(options.level, options.database)
    block = load_block(NAME, path)

    # Count by threshold
    # Taps, end caps, fill and decap cells are physical only and are left out.
    flavours = Counter()
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if is_filler(master):
            left_out += 1
            continue
        match = FLAVOUR.search(master.getName())
        flavours[match.group(1) if match else "other"] += 1
    cells = sum(flavours.values())
    if cells == 0:
        fail(NAME, f"no standard cells in {path}")

    print("  " + ", ".join(f"{flavour}VT {100.0 * count / cells:.1f}%" for flavour, count in sorted(flavours.items())))
    print(f"  {left_out} taps, end caps, fill and decap cells left out")
    share = 100.0 * flavours["SL"] / cells
    verdict(NAME, share <= options.limit,
            f"{options.level} {path.name}, {share:.1f}% of {cells} cells SLVT, at most {options.limit:.0f}%")


main()
