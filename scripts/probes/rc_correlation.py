"""Ratios of extracted to estimated wire capacitance and wire delay, by net size.

Reads OUT.grt and OUT.spef from rc_correlation.tcl. Every line must parse
and both files must name the same nets; nets under 2 fF are left out of
the table (pin access dominates them).
    python3 scripts/probes/rc_correlation.py /tmp/rc
"""
import statistics
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 4 fields, got {len(fields)}")
            # report_net gives a range "low-high" where corners differ
            cap = max(float(value) for value in fields[1].split("-") if value)
            rows[fields[0]] = (cap, float(fields[2]), float(fields[3]))
    if not rows:
        sys.exit(f"{path}: no nets")
    return rows


def main():
    base = sys.argv[1]
    estimate = read(base + ".grt")
    extracted = read(base + ".spef")
    if estimate.keys() != extracted.keys():
        sys.exit("the two files name different nets")
    print("estimated wire cap | nets | cap ratio (median) | wire delay ratio (median, p90) | implied R ratio")
    for low, high in [(2, 5), (5, 10), (10, 20), (20, 50), (50, 1e9)]:
        names = [name for name in estimate if low <= estimate[name][0] < high and estimate[name][0] > 0]
        if not names:
            continue
        caps = sorted(extracted[n][0] / estimate[n][0] for n in names)
        timed = [n for n in names if estimate[n][2] > 1]
        delays = sorted(extracted[n][2] / estimate[n][2] for n in timed)
        implied = sorted((extracted[n][2] / estimate[n][2]) / (extracted[n][0] / estimate[n][0]) for n in timed)
        delay_text = (f"{statistics.median(delays):.3f}, {delays[int(0.9 * len(delays))]:.3f}"
                      if delays else "no timed net")
        implied_text = f"{statistics.median(implied):.3f}" if implied else "-"
        print(f"{low}-{high:g} fF | {len(names)} | {statistics.median(caps):.3f} | {delay_text} | {implied_text}")


if __name__ == "__main__":
    main()
