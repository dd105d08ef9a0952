#!/usr/bin/env python3
import sys

# The two timers differ by up to 3 fs on the same constraints (partition at
# placement without parasitics), and the hand-off SDC holds every time to
# 0.1 fs.
TOLERANCE_PS = 0.01
SHOWN = 10


def read(path):
    """{line with # for each number: [numbers of each line of that form]}"""
    figures = {}
    with open(path) as file:
        for line in file:
            words, numbers = [], []
            for word in line.split():
                try:
                    numbers.append(float(word))
                    words.append("#")
                except ValueError:
                    words.append(word)
            figures.setdefault(" ".join(words), []).append(numbers)
    return figures


def same(first, second):
    return len(first) == len(second) and all(
        len(a) == len(b) and all(abs(x - y) <= TOLERANCE_PS for x, y in zip(a, b))
        for a, b in zip(sorted(first), sorted(second)))


def show(values):
    return "none" if values is None else "; ".join(" ".join(f"{x:.3f}" for x in numbers) for numbers in values)


def main():
    flow_path, handoff_path, label = sys.argv[1:4]
    flow, handoff = read(flow_path), read(handoff_path)
    if not flow:
        print(f"HANDOFF SDC FAIL: {label}: no figures in {flow_path}")
        return 1
    keys = sorted(set(flow) | set(handoff))
    differ = [key for key in keys if not same(flow.get(key, []), handoff.get(key, []))]
    count = sum(len(values) for values in flow.values())
    if differ:
        print(f"HANDOFF SDC FAIL: {label}: {len(differ)} of {len(keys)} figures differ from the flow's constraints")
        for key in differ[:SHOWN]:
            print(f"  {key}: flow {show(flow.get(key))}, hand-off {show(handoff.get(key))}")
        return 1
    worst = {side: min((numbers[0] for key, values in flow.items() if key.startswith(f"group {side} ")
                        for numbers in values if numbers), default=None) for side in ("max", "min")}
    unconstrained = sum(numbers[0] for key, values in flow.items() if key.endswith("unconstrained endpoint.")
                        or key.endswith("unconstrained endpoints.") for numbers in values if numbers)
    endpoints = sum(len(values) for key, values in flow.items() if key.startswith("slack "))
    print(f"{label}: {count} figures match, {endpoints} endpoints, worst setup {worst['max']} ps, "
          f"worst hold {worst['min']} ps, {unconstrained:g} unconstrained")
    return 0


sys.exit(main())
