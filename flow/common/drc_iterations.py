"""Where the detailed router's violations sit, iteration by iteration.

Usage: drc_iterations.py REPORT

Reads the reports that detailed_route writes with -drc_report_iter_step
(REPORT-N.rpt, or REPORT-N) and prints, for each iteration, the number of
violations and the three 10 um squares that hold most of them, with their
types and layers. It stops on a report line it cannot read.
"""

import collections
import glob
import re
import sys

BIN = 10.0


def read_report(path):
    violations = []
    kind = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        if line.startswith("srcs:") or line.startswith("congestion information"):
            continue
        box = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
        if box is None or kind is None:
            raise SystemExit(f"drc_iterations: cannot read '{line}' in {path}")
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        violations.append((kind, box.group(5), x, y))
        kind = None
    return violations


def main():
    stem = sys.argv[1]
    reports = {}
    for path in glob.glob(stem + "-*"):
        number = re.search(r"-(\d+)(\.rpt)?$", path)
        if number:
            reports[int(number.group(1))] = path
    if not reports:
        raise SystemExit(f"drc_iterations: no iteration reports beside {stem}")
    for iteration in sorted(reports):
        violations = read_report(reports[iteration])
        squares = collections.defaultdict(list)
        for kind, layer, x, y in violations:
            squares[(int(x // BIN), int(y // BIN))].append(f"{kind} {layer}")
        worst = sorted(squares.items(), key=lambda item: -len(item[1]))[:3]
        places = []
        for (column, row), items in worst:
            common = collections.Counter(items).most_common(2)
            kinds = ", ".join(f"{name} x{count}" for name, count in common)
            places.append(f"({column * BIN:.0f}, {row * BIN:.0f}) {len(items)}: {kinds}")
        print(f"iteration {iteration}: {len(violations)} violations; " + "; ".join(places))


if __name__ == "__main__":
    main()
