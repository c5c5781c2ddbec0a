"""Share of flops whose clock passes a clock gate (openroad -python -exit -no_init clock_gates.py LEVEL [DATABASE])."""
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import database_path, fail, load_block, parser, verdict  # noqa: E402

NAME = "clock gates"
FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace(clock_pin):
    """The clock port reached from a flop's clock pin, whether a gate was passed, and where the trace stopped."""
    gated = False
    seen = set()
    net = clock_pin.getNet()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], gated, None
        source = driver(net)
        if source is None:
            return None, gated, "undriven net"
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            gated = True
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(master):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        else:
            return None, gated, master
    return None, gated, "loop or open clock pin"


def main():
    arguments = parser(__doc__)
    arguments.add_argument("--limit", type=float, default=90.0, help="least share in percent")
    options = arguments.parse_args()
    path = database_path(options.level, options.database)
    block = load_block(NAME, path)

    # Trace every flop
    flops = 0
    gated = 0
    by_port = Counter()
    gated_by_port = Counter()
    stops = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not FLOP.match(master.getName()):
            continue
        flops += 1
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None:
            stops[f"no CLK pin on {master.getName()}"] += 1
            continue
        port, behind_gate, stop = trace(clock_pin)
        if port is None:
            stops[stop] += 1
            continue
        by_port[port] += 1
        if behind_gate:
            gated += 1
            gated_by_port[port] += 1
    if flops == 0:
        fail(NAME, f"no SDF* or DFF* flops in {path}")

    # Figures
    for port in sorted(by_port):
        print(f"  {port}: {gated_by_port[port]} of {by_port[port]} flops gated")
    for stop, count in stops.most_common():
        print(f"  {count} flops not traced to a port, stopped at {stop}")
    share = 100.0 * gated / flops
    verdict(NAME, share >= options.limit,
            f"{options.level} {path.name}, {share:.1f}% of {flops} flops behind a clock gate, at least {options.limit:.0f}%")


main()
