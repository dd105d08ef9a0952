#!/usr/bin/env python3
"""Count the nets whose global-route guides cross vertical cuts of the top."""
import argparse
import collections
import sys

HORIZONTAL = {"M2", "M4", "M6", "M8"}


def read_guides(path):
    nets = {}
    name = None
    rects = []
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "(":
                rects = []
            elif fields[0] == ")":
                nets[name] = rects
            elif len(fields) == 1:
                name = fields[0]
            elif len(fields) == 5:
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
                rects.append((x1, y1, x2, y2, fields[4]))
            else:
                sys.exit(f"cut_crossings: unparsed line: {line.strip()}")
    if not nets:
        sys.exit(f"cut_crossings: no guides in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--cut", action="append", required=True, help="name=x in um")
    parser.add_argument("--region", action="append", required=True, help="name=y_low:y_high in um")
    parser.add_argument("--pins", help="net pin boxes, for the count of corridor nets routed below it")
    parser.add_argument("--corridor", type=float, help="corridor's lower edge in um")
    parser.add_argument("--below", type=float, help="guides of corridor nets under this y (um) count as detours")
    parser.add_argument("--strip", type=float, help="top of the strip under the partitions in um")
    args = parser.parse_args()

    nets = read_guides(args.guides)
    cuts = []
    for item in args.cut:
        name, x = item.split("=")
        cuts.append((name, round(float(x) * args.dbu)))
    regions = []
    for item in args.region:
        name, span = item.split("=")
        low, high = (round(float(value) * args.dbu) for value in span.split(":"))
        regions.append((name, low, high))

    print("cut x_um " + " ".join(f"{name}" for name, _, _ in regions) + " total by_layer")
    for cut_name, x in cuts:
        by_region = collections.Counter()
        by_layer = collections.Counter()
        total = 0
        for rects in nets.values():
            crossing = [r for r in rects if r[4] in HORIZONTAL and r[0] < x < r[2]]
            if not crossing:
                continue
            total += 1
            seen = set()
            for x1, y1, x2, y2, layer in crossing:
                middle = (y1 + y2) / 2
                for name, low, high in regions:
                    if low <= middle < high and name not in seen:
                        seen.add(name)
                        by_region[name] += 1
                by_layer[layer] += 1
        layers = ",".join(f"{layer}:{count}" for layer, count in sorted(by_layer.items()))
        print(f"{cut_name} {x / args.dbu:.3f} " + " ".join(str(by_region[name]) for name, _, _ in regions)
              + f" {total} {layers}")
    if args.pins:
        detours(nets, args)


def detours(nets, args):
    corridor = round(args.corridor * args.dbu)
    below = round(args.below * args.dbu)
    strip = round(args.strip * args.dbu)
    corridor_nets = set()
    with open(args.pins) as pins:
        for line in pins:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"cut_crossings: unparsed pin line: {line.strip()}")
            if int(fields[2]) >= corridor:
                corridor_nets.add(fields[0])
    if not corridor_nets:
        sys.exit("cut_crossings: no net with every pin in the corridor")
    detoured = 0
    in_strip = 0
    low_guides = 0
    for name in corridor_nets:
        rects = nets.get(name, [])
        low = [r for r in rects if r[3] <= below]
        if low:
            detoured += 1
            low_guides += len(low)
            if any(r[3] <= strip for r in low):
                in_strip += 1
    print(f"corridor nets {len(corridor_nets)}, routed below y = {args.below} um: {detoured} "
          f"({low_guides} guides), into the strip: {in_strip}")


if __name__ == "__main__":
    main()
