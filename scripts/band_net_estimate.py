#!/usr/bin/env python3
"""SPEF and netlist of one top net, as estimated and as routed through the partition band."""
import os
import sys

folder = sys.argv[1]
# Wire pieces (um, ohm/um, fF/um) from the kit's layer RC and the flow's
# placement estimate
cases = {
  "estimate_80":   [(80, 32.3151, 0.173323)],
  "corridor_M6_80":[(80, 11.8619, 0.176146)],
  "corridor_M4_80":[(80, 20.3083, 0.189434)],
  "band_deep_80":  [(33.5, 12.5311, 0.147030), (80, 11.8619, 0.176146), (33.5, 12.5311, 0.147030)],
  "band_deep_150": [(33.5, 12.5311, 0.147030), (150, 11.8619, 0.176146), (33.5, 12.5311, 0.147030)],
}
via_stack = 5 * 17.2  # pin to M6 at each end, ohm
for name, segs in cases.items():
  for loads in (1, 8):
    nodes = []
    res = []
    caps = []
    n = 0
    prev = "drv:Y"
    res.append((prev, "w:0", via_stack))
    prev = "w:0"
    for length, r, c in segs:
      pieces = 20
      for i in range(pieces):
        n += 1
        node = f"w:{n}"
        res.append((prev, node, r * length / pieces))
        caps.append((prev, c * length / pieces / 2))
        caps.append((node, c * length / pieces / 2))
        prev = node
    ends = []
    for k in range(loads):
      res.append((prev, f"ld{k}:A", via_stack))
    merged = {}
    for node, c in caps:
      merged[node] = merged.get(node, 0) + c
    caps = list(merged.items())
    total = sum(c for _, c in caps)
    with open(os.path.join(folder, f"{name}_{loads}.spef"), "w") as f:
      f.write('*SPEF "IEEE 1481-1998"\n*DESIGN "t"\n*DATE "x"\n*VENDOR "x"\n*PROGRAM "x"\n*VERSION "x"\n*DESIGN_FLOW "x"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
      f.write(f"*D_NET w {total:.4f}\n*CONN\n*I drv:Y O\n")
      for k in range(loads):
        f.write(f"*I ld{k}:A I\n")
      f.write("*CAP\n")
      for i, (node, c) in enumerate(caps):
        f.write(f"{i+1} {node} {c:.5f}\n")
      f.write("*RES\n")
      for i, (a, b, r) in enumerate(res):
        f.write(f"{i+1} {a} {b} {r:.4f}\n")
      f.write("*END\n")
    with open(os.path.join(folder, f"t_{loads}.v"), "w") as f:
      f.write("module t(input in, output " + ", ".join(f"o{k}" for k in range(loads)) + ");\nwire w;\n")
      f.write("BUFx2_ASAP7_75t_R drv(.A(in), .Y(w));\n")
      for k in range(loads):
        f.write(f"BUFx2_ASAP7_75t_R ld{k}(.A(w), .Y(o{k}));\n")
      f.write("endmodule\n")
