"""Sums a global-route congestion report by 20 um row and 50 um column, and counts its nets.

Usage: python3 congestion_grid.py REPORT
"""
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*?)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)")


def main():
    with open(sys.argv[1]) as handle:
        text = handle.read()
    entries = ENTRY.findall(text)
    if not entries and "violation type" in text:
        sys.exit("congestion_grid: no entry parsed")
    grid = collections.Counter()
    totals = collections.Counter()
    blocked = 0
    nets = collections.Counter()
    for kind, sources, capacity, _usage, overflow, x0, y0, _x1, _y1 in entries:
        overflow = int(overflow)
        grid[(kind[0], int(float(y0) // 20) * 20, int(float(x0) // 50) * 50)] += overflow
        totals[kind] += overflow
        if capacity == "0":
            blocked += overflow
        for name in sources.split():
            nets[re.sub(r"\\\[\d+\\\]", "[]", re.sub(r"\d+$", "#", name))] += 1
    print(f"gcells {len(entries)} {dict(totals)} in gcells of capacity 0 {blocked}")
    for kind in "HV":
        rows = sorted({row for (each, row, _column) in grid if each == kind})
        print(f"{kind} overflow by 20 um row, 50 um column")
        for row in rows:
            print(f"  y {row:4d}", " ".join(f"{grid[(kind, row, column)]:5d}" for column in range(0, 500, 50)))
    print(nets.most_common(15))


if __name__ == "__main__":
    main()
