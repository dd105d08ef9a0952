"""Rewrite a forwarded clock output of a timing view as a combinational arc.

Usage: clock_output_arc.py LIB PIN...

write_timing_model gives a clock output such as tx_clk a rising_edge and a
falling_edge arc from core_clk, as if it were a register's output. A clock
that the top generates on that output then gets no latency through the
partition, and the top times the transmit lanes against a forwarded clock
about 300 ps too early. Each named pin keeps the delay and transition tables
of its rising_edge arc, now as a positive-unate combinational arc, and loses
its falling_edge arc. The script stops if a pin does not have exactly these
two arcs.
"""

import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opening at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("clock_output_arc: unbalanced braces")


def rewrite_pin(text, pin):
    match = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(pin), text)
    if not match:
        raise SystemExit(f"clock_output_arc: no pin {pin}")
    pin_start, pin_end = match.start(), block_end(text, match.start())
    body = text[pin_start:pin_end]
    arcs = [m.start() for m in re.finditer(r"timing\(\)\s*\{", body)]
    kinds = []
    for start in arcs:
        arc = body[start:block_end(body, start)]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
        kinds.append((start, block_end(body, start), kind.group(1) if kind else None))
    if sorted(k for _, _, k in kinds) != ["falling_edge", "rising_edge"]:
        raise SystemExit(f"clock_output_arc: pin {pin} has arcs {[k for _, _, k in kinds]}")
    pieces = []
    cursor = 0
    for start, end, kind in kinds:
        pieces.append(body[cursor:start])
        if kind == "rising_edge":
            arc = body[start:end]
            arc = re.sub(r"timing_type\s*:\s*rising_edge\s*;",
                         "timing_type : combinational;\n        timing_sense : positive_unate;", arc)
            pieces.append(arc)
        cursor = end
    pieces.append(body[cursor:])
    return text[:pin_start] + "".join(pieces) + text[pin_end:]


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    for pin in sys.argv[2:]:
        text = rewrite_pin(text, pin)
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
