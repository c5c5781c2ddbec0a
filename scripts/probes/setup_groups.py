"""Setup misses of setup_groups.tcl summed by startpoint and endpoint group.

A group is a register's name with its indices and cell suffix removed.
Every line must parse.
    python3 scripts/probes/setup_groups.py /tmp/setup.txt
"""
import collections
import re
import sys


def group(name):
    name = re.sub(r"\\?\[\d+\\?\]", "[]", name)
    name = re.sub(r"\$_\w+", "", name)
    return name.split("/")[0]


def main():
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{sys.argv[1]}:{number}: expected 4 fields, got {len(fields)}")
            slack = float(fields[0])
            entry = groups[(group(fields[1]), group(fields[2]))]
            entry[0] += 1
            entry[1] += slack
            entry[2] = min(entry[2], slack)
            entry[3] = max(entry[3], int(fields[3]))
    print("endpoints | TNS (ps) | worst (ps) | MAJ cells | from | to")
    for (start, end), (count, total, worst, majority) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{count} | {total:.1f} | {worst:.1f} | {majority} | {start} | {end}")


if __name__ == "__main__":
    main()
