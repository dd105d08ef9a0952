#!/usr/bin/env python3
"""Usage: check_spare_cells.py LEVEL DEF TYPE..."""
import re
import sys

NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)$")
MASTER = re.compile(r"(.+?)x[0-9p]+(f)?_ASAP7_75t_(R|L|SL)$")
QUARTERS = ("SW", "SE", "NW", "NE")


def fail(level, message):
    print(f"SPARE CELLS FAIL: {level}: {message}")
    sys.exit(1)


def read_def(level, path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(level, f"can't read {path} ({error.strerror})")

    # ROWS
    rows = []
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] != ["ROW"]:
            continue
        try:
            x, y = int(fields[3]), int(fields[4])
            columns, lines = int(fields[7]), int(fields[9])
            step_x, step_y = int(fields[11]), int(fields[12])
        except (IndexError, ValueError):
            fail(level, f"row line not understood: {line.strip()}")
        rows.append((x, y, x + columns * step_x, y + max(0, lines - 1) * step_y))
    if not rows:
        fail(level, f"no rows in {path}")
    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + row_height)

    # COMPONENTS
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        fail(level, f"no COMPONENTS section in {path}")
    components = []
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(level, f"component not understood: {' '.join(fields)[:80]}")
        name, master = fields[1], fields[2]
        location = None
        for index, field in enumerate(fields):
            if field in ("PLACED", "FIXED", "COVER"):
                try:
                    location = (int(fields[index + 2]), int(fields[index + 3]))
                except (IndexError, ValueError):
                    fail(level, f"placement of {name} not understood")
        components.append((name, master, location))
    if len(components) != int(section.group(1)):
        fail(level, f"COMPONENTS gives {section.group(1)} cells, the section holds {len(components)}")
    return core, components


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip())
        sys.exit(2)
    level, path, required = sys.argv[1], sys.argv[2], sys.argv[3:]
    core, components = read_def(level, path)

    # SPARE CELLS BY TYPE AND QUARTER
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    counts = {}
    groups = set()
    errors = []
    for name, master, location in components:
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if match is None:
            errors.append(f"{name} is not named spare_<group>_<type>")
            continue
        group, kind = match.groups()
        cell = MASTER.match(master)
        if cell is None or cell.group(1).lower() != kind:
            errors.append(f"{name} is a {master}")
            continue
        if location is None:
            errors.append(f"{name} is not placed")
            continue
        x, y = location
        quarter = ("N" if y >= middle_y else "S") + ("E" if x >= middle_x else "W")
        counts.setdefault(kind, dict.fromkeys(QUARTERS, 0))[quarter] += 1
        groups.add(int(group))

    # TABLE
    print(f"SPARE CELLS {level}: {path}, core quarters split at x {middle_x / 1000:.2f} um "
          f"and y {middle_y / 1000:.2f} um")
    print(f"{'type':8}" + "".join(f"{quarter:>6}" for quarter in QUARTERS) + f"{'total':>7}")
    totals = dict.fromkeys(QUARTERS, 0)
    for kind in sorted(set(counts) | set(required)):
        row = counts.get(kind, dict.fromkeys(QUARTERS, 0))
        print(f"{kind:8}" + "".join(f"{row[quarter]:6d}" for quarter in QUARTERS) + f"{sum(row.values()):7d}")
        for quarter in QUARTERS:
            totals[quarter] += row[quarter]
    print(f"{'all':8}" + "".join(f"{totals[quarter]:6d}" for quarter in QUARTERS) + f"{sum(totals.values()):7d}")

    # VERDICT
    spares = sum(totals.values())
    if spares == 0:
        errors.append("no spare cells")
    else:
        missing = [kind for kind in required if kind not in counts]
        if missing:
            errors.append(f"no spare {', '.join(missing)}")
    if errors:
        fail(level, "; ".join(errors[:5]) + (f" and {len(errors) - 5} more" if len(errors) > 5 else ""))
    cells = sum(1 for _, master, _ in components
                if "_ASAP7_" in master and not re.match(r"(TAPCELL|FILLER|DECAP)", master))
    print(f"SPARE CELLS PASS: {level}: {spares} spare cells in {len(groups)} groups, "
          f"{100.0 * spares / cells:.2f}% of {cells} cells")


if __name__ == "__main__":
    main()
