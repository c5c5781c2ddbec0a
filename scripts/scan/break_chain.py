"""Copy of a netlist with one scan chain broken, to show that the shift simulation fails."""

import argparse
import re
import sys


def instance_span(text, database_name):
    """Start and end of the instance statement of a flop named as in scan_chains.txt."""
    name = database_name.replace("\\", "")
    pattern = r"(?:\\" + re.escape(name) + r"\s|\b" + re.escape(name) + r"\b)\s*\("
    match = re.search(r"^\s*\w+\s+" + pattern, text, re.M)
    if not match:
        sys.exit(f"break_chain: no instance {name} in the netlist")
    return match.start(), text.index(";", match.end())


SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def scan_input(text, flop):
    start, end = instance_span(text, flop)
    match = SCAN_INPUT.search(text, start, end)
    if not match:
        sys.exit(f"break_chain: {flop} has no SI connection")
    return match.group(1)


def connect_scan_input(text, flop, net):
    start, end = instance_span(text, flop)
    match = SCAN_INPUT.search(text, start, end)
    return text[:match.start()] + f".SI({net})" + text[match.end():]


def chain_flops(path, port):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain scan_in\[(\d+)\]", line)
            if header:
                current = int(header.group(1))
            elif line.strip() and current == port:
                flops.append(line.strip())
    if not flops:
        sys.exit(f"break_chain: {path} has no chain at port {port}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the level's scan_chains.txt")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0, help="scan port of the chain to break")
    parser.add_argument("--position", type=int, default=10, help="flop position, 1 at scan_in")
    parser.add_argument("--fault", choices=("swap", "skip", "cut"), default="swap",
                        help="swap the flop with the next one, take it out of the chain, or tie its SI low")
    arguments = parser.parse_args()

    flops = chain_flops(arguments.chains, arguments.chain)
    position = arguments.position
    if not 1 <= position <= len(flops) - 2:
        sys.exit(f"break_chain: position must lie between 1 and {len(flops) - 2}")
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Flops B and C at the position and after it, D after them
    # The nets stay as routed, with their buffers, and only SI pins move.
    first, second, third = flops[position - 1:position + 2]
    into_first = scan_input(text, first)
    into_second = scan_input(text, second)
    into_third = scan_input(text, third)
    if arguments.fault == "swap":
        text = connect_scan_input(text, second, into_first)
        text = connect_scan_input(text, first, into_third)
        text = connect_scan_input(text, third, into_second)
        affected = [first, second]
    elif arguments.fault == "skip":
        text = connect_scan_input(text, second, into_first)
        affected = [first]
    else:
        text = connect_scan_input(text, first, "1'b0")
        affected = [first]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"break_chain: {arguments.fault} in chain {arguments.chain} at position {position}: "
          + ", ".join(affected))


if __name__ == "__main__":
    main()
