#!/usr/bin/env python3
"""Usage:
    chains.py trace NETLIST.json TOP OUT      chains.json and the testbench
    chains.py compare OUT                     simulation against the trace
"""
import json
import os
import random
import re
import sys

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Only cdc_sync names a register stage1 (the reset synchronizer's is stage1_n).
SYNC_FIRST_STAGE = re.compile(os.environ.get("SYNC_FIRST_STAGE", r"(^|\.)stage1(\[\d+\])?(\$\S*)?$"))
SPARE_FLOP = re.compile(r"(^|\.)spare_\d+_[a-z0-9]+$")
PATTERN_CYCLES = 128
PERIOD_NS = 10


def base(cell_type):
    return SUFFIX.sub("", cell_type)


def is_buffer(cell_type):
    return re.match(r"(BUF|HB\d)", base(cell_type)) is not None


def is_inverter(cell_type):
    return re.match(r"(INV|CKINV)", base(cell_type)) is not None


def is_clock_gate(cell_type):
    return base(cell_type).startswith("ICG")


def is_flop(cell_type):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", base(cell_type)) is not None


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            raise SystemExit(f"scan_shift: module {top} not in {path}")
        module = design["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits else None

    def cell_type(self, cell):
        return self.cells[cell]["type"]

    # Chain successors of a net (SI pins and output port bits) through buffers
    # and inverters only, each with the inversions on the way.
    def successors(self, bit):
        found = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, pin in self.loads.get(net, []):
                if kind == "port":
                    if name == "scan_out":
                        found.append(("port", name, pin, inversions))
                    continue
                cell_type = self.cell_type(name)
                if pin == "SI":
                    found.append(("flop", name, None, inversions))
                elif pin == "A" and (is_buffer(cell_type) or is_inverter(cell_type)):
                    output = self.pin(name, "Y")
                    if output is not None:
                        stack.append((output, inversions + is_inverter(cell_type)))
        return found

    # The input port that clocks a flop, through buffers, inverters and clock gates.
    def clock_root(self, cell, cache):
        net = self.pin(cell, "CLK")
        path = []
        while True:
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            source = self.driver.get(net)
            if source is None:
                root = None
                break
            kind, name, pin = source
            if kind == "port":
                root = name
                break
            cell_type = self.cell_type(name)
            if is_buffer(cell_type) or is_inverter(cell_type):
                net = self.pin(name, "A")
            elif is_clock_gate(cell_type):
                net = self.pin(name, "CLK")
            else:
                root = f"?{base(cell_type)} {name}"
                break
        for visited in path:
            cache[visited] = root
        return root


def trace(json_path, top, out):
    netlist = Netlist(json_path, top)
    errors = []

    # SCAN PORTS
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise SystemExit(f"scan_shift: {top} has no scan_in and scan_out ports")
    width = len(netlist.ports["scan_in"]["bits"])
    if len(netlist.ports["scan_out"]["bits"]) != width:
        errors.append("scan_in and scan_out differ in width")

    # CHAINS
    clock_cache = {}
    on_chain = {}
    chains = []
    for index in range(width):
        flops = []
        faults = []
        inversions = 0
        ending = None
        net = netlist.ports["scan_in"]["bits"][index]
        while True:
            successors = netlist.successors(net)
            if len(successors) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                targets = ", ".join(f"{name}{'' if pin is None else f'[{pin}]'}" for _, name, pin, _ in successors)
                faults.append(f"{where} reaches {len(successors)} chain successors ({targets or 'none'})")
                break
            kind, name, pin, inverted = successors[0]
            inversions += inverted
            if kind == "port":
                ending = (name, pin)
                break
            if name in on_chain:
                faults.append(f"{name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = index
            flops.append(name)
            if "QN" in netlist.cells[name]["connections"]:
                inversions += 1
                net = netlist.pin(name, "QN")
            else:
                net = netlist.pin(name, "Q")
        if ending is not None and ending != ("scan_out", index):
            faults.append(f"ends at {ending[0]}[{ending[1]}], not scan_out[{index}]")

        clocks = sorted({str(netlist.clock_root(flop, clock_cache)) for flop in flops})
        for clock in clocks:
            if clock.startswith("?") or clock == "None":
                faults.append(f"a flop's clock can't be traced to a port ({clock})")
        if len(clocks) > 1:
            by_clock = {}
            for flop in flops:
                by_clock.setdefault(str(netlist.clock_root(flop, clock_cache)), flop)
            example = ", ".join(f"{flop} on {clock}" for clock, flop in sorted(by_clock.items()))
            faults.append(f"crosses clock domains ({example})")
        if not flops:
            faults.append("holds no flop")
        elif SYNC_FIRST_STAGE.search(flops[-1]):
            faults.append(f"ends on synchronizer first stage {flops[-1]}")

        errors.extend(f"chain {index}: {fault}" for fault in faults)
        chains.append({
            "index": index,
            "clock": ",".join(clocks),
            "flops": len(flops),
            "inverted": inversions % 2,
            "complete": ending == ("scan_out", index),
            "faults": faults,
        })

    # FLOPS ON NO CHAIN
    # Flops with an asynchronous reset or set have no scan version in the kit
    # (the reset synchronizers), so they are listed and allowed. So are the
    # plain spare flops, which wait for an ECO with D tied low and QN open.
    unchained = []
    excluded = []
    spares = []
    for name, cell in sorted(netlist.cells.items()):
        if not is_flop(cell["type"]) or name in on_chain:
            continue
        connections = cell["connections"]
        if "SI" not in connections and SPARE_FLOP.search(name):
            spares.append(name)
        elif "SI" not in connections and ({"RESETN", "SETN", "RESET", "SET"} & connections.keys()):
            excluded.append(name)
        else:
            unchained.append(name)
    if unchained:
        errors.append(f"{len(unchained)} flops on no chain, first {', '.join(unchained[:5])}")

    # TESTBENCH
    clocks = sorted({chain["clock"] for chain in chains if chain["clock"] and "," not in chain["clock"]
                     and not chain["clock"].startswith("?")}
                    | {name for name, port in netlist.ports.items()
                       if port["direction"] == "input" and re.search(r"clk", name)})
    write_testbench(netlist, top, clocks, chains, out)

    result = {"top": top, "chains": chains, "errors": errors, "excluded": excluded, "spares": spares,
              "flops": sum(1 for cell in netlist.cells.values() if is_flop(cell["type"]))}
    with open(os.path.join(out, "chains.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    return result


def write_testbench(netlist, top, clocks, chains, out):
    width = len(netlist.ports["scan_in"]["bits"])
    cycles = max([chain["flops"] for chain in chains] + [0]) + PATTERN_CYCLES
    random.seed(1)
    pattern = [random.getrandbits(width) for _ in range(cycles)]
    with open(os.path.join(out, "pattern.txt"), "w") as handle:
        for value in pattern:
            handle.write(f"{value:0{width}b}\n")

    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  logic [{width - 1}:0] scan_in_bits;")
    lines.append(f"  wire  [{width - 1}:0] scan_out_bits;")
    lines.append("  logic clock = 1'b0;")
    lines.append(f"  logic [{width - 1}:0] pattern [{cycles}];")
    lines.append("  int   file;")
    lines.append("")
    connections = []
    toggles = []
    for name, port in netlist.ports.items():
        size = len(port["bits"])
        if name == "scan_in":
            value = "scan_in_bits"
        elif name == "scan_out":
            value = "scan_out_bits"
        elif port["direction"] != "input":
            value = ""
        elif name in clocks:
            value = "clock"
        elif name in ("scan_en", "test_mode") or re.search(r"rst_n", name):
            value = f"{{{size}{{1'b1}}}}"
        elif name.startswith("rx_data"):
            # The lanes toggle every cycle. Shift timing leaves rx_data out,
            # because the capture flops take their scan input then.
            value = f"{name}_toggle"
            words = ", ".join(["$urandom"] * ((size + 31) // 32))
            toggles.append(f"  logic [{size - 1}:0] {name}_toggle = '0;")
            toggles.append(f"  always @(posedge clock) {name}_toggle <= {size}'({{{words}}});")
        else:
            value = f"{size}'d0"
        connections.append(f"    .{name} ({value})")
    lines.extend(toggles)
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS / 2}ns clock = ~clock;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{os.path.abspath(os.path.join(out, 'pattern.txt'))}\", pattern);")
    lines.append(f"    file = $fopen(\"{os.path.abspath(os.path.join(out, 'shift.txt'))}\", \"w\");")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in_bits = pattern[cycle];")
    lines.append("      @(posedge clock);")
    lines.append(f"      #{PERIOD_NS * 0.4}ns;")
    lines.append("      $fdisplay(file, \"%b\", scan_out_bits);")
    lines.append("      @(negedge clock);")
    lines.append("    end")
    lines.append("    $fclose(file);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(out, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# After edge t the last flop of a chain of n holds the bit shifted in at
# cycle t - n + 1, so scan_out in cycle t is that bit, inverted or not. The
# search starts where scan_out stops being unknown.
def measure(inputs, outputs, index):
    width = len(inputs[0])
    column = width - 1 - index
    stream_in = [int(row[column]) for row in inputs]
    stream_out = [row[column] for row in outputs]
    first_known = len(stream_out)
    while first_known > 0 and stream_out[first_known - 1] in "01":
        first_known -= 1
    for delay in range(first_known, len(stream_out) - PATTERN_CYCLES // 2):
        for inverted in (0, 1):
            if all(int(stream_out[t]) == stream_in[t - delay] ^ inverted for t in range(delay, len(stream_out))):
                return delay + 1, inverted
    return None, None


def compare(out):
    with open(os.path.join(out, "chains.json")) as handle:
        result = json.load(handle)
    with open(os.path.join(out, "pattern.txt")) as handle:
        inputs = [line.strip() for line in handle if line.strip()]
    try:
        with open(os.path.join(out, "shift.txt")) as handle:
            outputs = [line.strip() for line in handle if line.strip()]
    except OSError:
        outputs = []
    errors = list(result["errors"])
    if len(outputs) != len(inputs):
        errors.append(f"simulation wrote {len(outputs)} of {len(inputs)} cycles")
        outputs = []

    print(f"{'chain':>5}  {'clock':<16} {'flops':>6} {'inverts':>7}  {'shifted':>7} {'inverts':>7}  result")
    for chain in result["chains"]:
        length, inverted = measure(inputs, outputs, chain["index"]) if outputs else (None, None)
        shifted = length == chain["flops"] and inverted == chain["inverted"]
        good = chain["complete"] and not chain["faults"] and shifted
        if chain["complete"] and outputs and not shifted:
            if length is None:
                errors.append(f"chain {chain['index']}: the pattern never arrived at scan_out[{chain['index']}]")
            else:
                errors.append(f"chain {chain['index']}: shifted {length} flops, inverted {inverted}, "
                              f"traced {chain['flops']}, inverted {chain['inverted']}")
        print(f"{chain['index']:>5}  {chain['clock'] or '-':<16} {chain['flops']:>6} {chain['inverted']:>7}  "
              f"{'-' if length is None else length:>7} {'-' if inverted is None else inverted:>7}  "
              f"{'ok' if good else 'FAIL'}")
    on_chains = sum(chain["flops"] for chain in result["chains"])
    print(f"flops {result['flops']}, on chains {on_chains}, "
          f"left out for an asynchronous reset {len(result['excluded'])}, spare {len(result.get('spares', []))}")
    for error in errors:
        print(f"scan_shift: {error}")
    if errors:
        print(f"SCAN SHIFT FAIL: {result['top']}, {len(errors)} faults")
        return 1
    print(f"SCAN SHIFT PASS: {result['top']}, {len(result['chains'])} chains")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "trace":
        trace(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 3 and sys.argv[1] == "compare":
        sys.exit(compare(sys.argv[2]))
    else:
        sys.exit(__doc__)
