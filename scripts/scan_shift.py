#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and flush simulation on netlists
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

root = Path(__file__).resolve().parent.parent
started = time.time()

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
PERIOD = 40
LEAD = 2
SETTLE = 4
REPEATS = 6


def fail(message):
    print(f"FAIL  scan_shift  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped if SIMPLE.match(escaped) else "\\" + escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit.lower()}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(Path(path).read_text()))
        position = 0

        def peek():
            return stream[position] if position < len(stream) else ("end", None)

        def take(expected=None):
            nonlocal position
            kind, value = peek()
            if expected is not None and value != expected:
                raise ValueError(f"{path}: expected '{expected}', found '{value}' at token {position}")
            position += 1
            return value

        def expression(module):
            kind, value = peek()
            if value == "{":
                take("{")
                bits = expression(module)
                while peek()[1] == ",":
                    take(",")
                    bits += expression(module)
                take("}")
                return bits
            if kind == "const":
                take()
                return constant_bits(value)
            name = take()
            if peek()[1] == "[":
                take("[")
                high = take()
                if peek()[1] == ":":
                    take(":")
                    low = take()
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            return module.bits_of(name)

        while position < len(stream):
            if take() != "module":
                continue
            module = Module(take())
            modules[module.name] = module
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    value = take()
                    if value != ",":
                        module.ports.append(value)
                take(")")
            take(";")
            while peek()[1] != "endmodule":
                word = take()
                if word in ("input", "output", "inout", "wire", "reg"):
                    bounds = None
                    if peek()[1] == "[":
                        take("[")
                        high = take()
                        take(":")
                        low = take()
                        take("]")
                        bounds = (high, low)
                    while True:
                        name = take()
                        if bounds:
                            module.range[name] = bounds
                        if word in ("input", "output", "inout"):
                            module.direction[name] = word
                        if take() == ";":
                            break
                elif word == "assign":
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    take(";")
                    module.assigns.append((left, right))
                else:
                    cell = word
                    name = take()
                    take("(")
                    pins = {}
                    while peek()[1] != ")":
                        if take() != ".":
                            continue
                        pin = take()
                        take("(")
                        pins[pin] = expression(module) if peek()[1] != ")" else []
                        take(")")
                    take(")")
                    take(";")
                    module.instances.append((cell, name, pins))
            take("endmodule")
    return modules


# Port directions of behavioural models, ANSI or not
def read_directions(paths):
    directions = {}
    for path in paths:
        module = None
        direction = None
        for kind, value in tokens(Path(path).read_text()):
            if value == "module":
                module = None
                direction = "module"
            elif direction == "module" and kind == "id":
                module = directions.setdefault(value, {})
                direction = None
            elif value in ("input", "output", "inout"):
                direction = value
            elif value in (";", ")"):
                direction = None
            elif direction and module is not None and kind == "id" and value not in ("wire", "reg", "logic"):
                module[value] = direction
    return directions


# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------

class Flat:
    def __init__(self, modules, top, cell_ports):
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.cell_ports = cell_ports
        self.expand(modules, self.top, "")
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.cells):
            for pin, bit in pins.items():
                bit = self.find(bit)
                pins[pin] = bit
                direction = cell_ports[cell].get(pin.split("[")[0], "input")
                (self.drivers if direction == "output" else self.sinks)[bit].append((index, pin))
        for port in self.top.ports:
            for bit in self.top.bits_of(port):
                target = self.drivers if self.top.direction[port] == "input" else self.sinks
                target[self.find(bit)].append((None, bit))

    def find(self, bit):
        path = []
        while self.parent.get(bit, bit) != bit:
            path.append(bit)
            bit = self.parent[bit]
        for step in path:
            self.parent[step] = bit
        return bit

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def expand(self, modules, module, prefix):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(prefix + target, source if source.startswith("1'b") else prefix + source)
        for cell, name, pins in module.instances:
            local = {pin: [bit if bit.startswith("1'b") else prefix + bit for bit in bits]
                     for pin, bits in pins.items()}
            if cell in modules:
                child = modules[cell]
                inner = f"{prefix}{name}/"
                for pin, bits in local.items():
                    for port_bit, bit in zip(child.bits_of(pin), bits):
                        self.union(inner + port_bit, bit)
                self.expand(modules, child, inner)
                continue
            flat_pins = {}
            for pin, bits in local.items():
                if len(bits) == 1:
                    flat_pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        flat_pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            self.cells.append((cell, prefix + name, flat_pins))

    def driver(self, bit):
        found = self.drivers.get(bit, [])
        return found[0] if len(found) == 1 else (None, None)

    # Nets reached from a net through buffers and inverters, with their inversion
    def tree(self, bit):
        reached = [(bit, 0)]
        seen = {bit}
        for net, parity in reached:
            for index, pin in self.sinks.get(net, []):
                if index is None or pin != "A":
                    continue
                cell, _, pins = self.cells[index]
                inverting = INVERTER.match(cell) is not None
                if not (inverting or BUFFER.match(cell)):
                    continue
                output = pins.get("Y" if inverting else "X")
                if output and output not in seen:
                    seen.add(output)
                    reached.append((output, parity ^ inverting))
        return reached

    # Port that clocks a pin, through buffers, inverters and clock gates
    def clock_root(self, bit):
        for _ in range(64):
            index, pin = self.driver(bit)
            if index is None:
                return pin if pin in self.top.direction else "undriven"
            cell, _, pins = self.cells[index]
            if CLOCK_GATE.match(cell):
                bit = pins.get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                bit = pins.get("A")
            else:
                return f"logic ({cell})"
        return "too deep"


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chains(flat):
    chains = {}
    problems = []
    on_chain = {}
    scan_in = [bit for bit in flat.top.bits_of("scan_in")] if "scan_in" in flat.top.direction else []
    for bit in scan_in:
        index = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
        net = flat.find(bit)
        members = []
        parity = 0
        end = None
        while True:
            tree = flat.tree(net)
            next_flops = []
            ports = []
            for branch, branch_parity in tree:
                for sink, pin in flat.sinks.get(branch, []):
                    if sink is None:
                        ports.append((pin, branch_parity))
                    elif pin == "SCD":
                        next_flops.append((sink, parity ^ branch_parity))
            outputs = [(port, branch_parity) for port, branch_parity in ports if port.startswith("scan_out")]
            names = ", ".join(port for port, _ in outputs)
            if len(next_flops) > 1:
                forks = ", ".join(flat.cells[sink][1] for sink, _ in next_flops[:3])
                problems.append(f"chain {index} forks after {len(members)} flops into {forks}")
                break
            if not next_flops:
                if len(outputs) == 1:
                    end, branch_parity = outputs[0]
                    parity ^= branch_parity
                    if end != f"scan_out[{index}]":
                        problems.append(f"chain {index} ends on {end}")
                else:
                    problems.append(f"chain {index} stops after {len(members)} flops without reaching scan_out"
                                    f"{' (reaches ' + names + ')' if outputs else ''}")
                break
            if outputs:
                problems.append(f"chain {index} drives {names} after {len(members)} flops")
            sink, parity = next_flops[0]
            if sink in on_chain:
                problems.append(f"chain {index} reaches {flat.cells[sink][1]}, already on chain {on_chain[sink]}")
                break
            on_chain[sink] = index
            members.append(sink)
            cell, name, pins = flat.cells[sink]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                parity ^= 1
            else:
                problems.append(f"chain {index} stops at {name}, whose outputs are unconnected")
                break
        domains = sorted({flat.clock_root(flat.cells[sink][2].get("CLK", "")) for sink in members})
        if len(domains) > 1:
            problems.append(f"chain {index} mixes clock domains {', '.join(domains)}")
        foreign = [domain for domain in domains if domain not in flat.top.direction]
        if foreign:
            problems.append(f"chain {index} has flops clocked by {', '.join(foreign)}")
        chains[index] = {"members": members, "domains": domains, "parity": parity, "end": end}
    return chains, problems, on_chain


# ----------------------------------------------------------------------------
# Flush simulation
# ----------------------------------------------------------------------------

def stimulus(index, length):
    lead = LEAD + index
    bits = [0] * lead + [1] + [0] * SETTLE
    bits += [0, 0, 1, 1] * ((length - len(bits)) // 4 + 1)
    return bits[:length]


def write_bench(flat, path, top, clocks, edges, chain_indices):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in flat.top.ports:
        bounds = flat.top.range.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        kind = "reg " if flat.top.direction[port] == "input" else "wire"
        lines.append(f"    {kind} {width}{port};")
        connections.append(f"        .{port}({port})")
    lines.append("")
    lines.append(f"    {top} dut (\n" + ",\n".join(connections) + "\n    );")
    lines.append("")

    held = {"rst_n": 1, "ring_rst_n": 1, "scan_mode": 1, "scan_en": 1}
    lines.append("    initial begin")
    for port in flat.top.ports:
        if flat.top.direction[port] != "input" or port == "scan_in" or port in clocks:
            continue
        lines.append(f"        {port} = {held.get(port, 0)};")
    for clock in clocks:
        lines.append(f"        {clock} = 1'b0;")
    width = len(flat.top.bits_of("scan_out"))
    lines.append(f"        scan_in = {width}'d0;")
    lines.append("    end")
    lines.append("")

    clock_list = ", ".join(clocks)
    lines.append(f"    always #{PERIOD // 2} {{{clock_list}}} = ~{{{clock_list}}};")
    lines.append("")

    # Rising edge k at (k - 1/2) periods, its scan_in bit set half a period before
    lines.append("    integer edge_index;")
    lines.append("    initial begin")
    lines.append(f"        for (edge_index = 1; edge_index <= {edges}; edge_index = edge_index + 1) begin")
    lines.append("            case (edge_index)")
    columns = {index: stimulus(index, edges) for index in chain_indices}
    for edge in range(edges):
        value = ["0"] * width
        for index, bits in columns.items():
            if index < width:
                value[width - 1 - index] = str(bits[edge])
        lines.append(f"                {edge + 1}: scan_in = {width}'b{''.join(value)};")
    lines.append("            endcase")
    lines.append(f"            #{PERIOD * 3 // 4};")
    lines.append("            $display(\"OUT %0d %b\", edge_index, scan_out);")
    lines.append(f"            #{PERIOD // 4};")
    lines.append("        end")
    lines.append("        $display(\"DONE\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def measure(index, observed, edges, expected_length, parity):
    sent = stimulus(index, edges)
    stream = [row.get(index, "x") for row in observed]
    marker = LEAD + index
    wanted = "0" if parity else "1"
    arrival = next((edge for edge, value in enumerate(stream) if value == wanted and edge >= marker), None)
    if arrival is None:
        return None, f"no marker at scan_out[{index}] in {edges} edges"
    shift = arrival - marker + 1
    for edge in range(shift - 1, edges):
        expected = str(sent[edge - shift + 1] ^ parity)
        if stream[edge] != expected:
            return shift, f"bit {edge - shift + 1} of the pattern reads {stream[edge]} after edge {edge + 1}"
    if expected_length is not None and shift != expected_length:
        return shift, f"shifts in {shift} edges, the netlist holds {expected_length} flops"
    return shift, None


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and flush simulation")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, the top first")
    parser.add_argument("--top", help="top module (default: the first module of the first netlist)")
    parser.add_argument("--out", default="build/sims/scan_shift", help="work folder")
    parser.add_argument("--limit", type=int, default=1800, help="time limit of each tool in seconds")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    stdcell_lib = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / \
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    clock_gate = root / "tests/fourstate/sg13g2_slgcp_1.v"
    sram_stub = root / "tests/scan_shift/sram_stub.v"
    for path in [stdcell_lib, clock_gate, sram_stub] + [Path(name) for name in args.netlists]:
        if not path.is_file():
            fail(f"{path} is missing")

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Cell models from the library functions. Their flops update by nonblocking
    # assignment, so a clock tree of any depth settles before a Q moves and no
    # Q delay is needed. The clock gate has no function there and is modelled by hand.
    cells = out / "cells.v"
    try:
        subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p",
                        f"read_liberty -ignore_miss_func {stdcell_lib}; write_verilog -noattr {cells}"],
                       check=True, capture_output=True, timeout=args.limit)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        fail(f"yosys could not model the cells ({error}, log {out / 'yosys.log'})")

    try:
        design = read_netlists(args.netlists)
    except (ValueError, IndexError, TypeError) as error:
        fail(f"netlist not read: {error}")
    top = args.top or next(iter(design))
    if top not in design:
        fail(f"module {top} is not in the netlists")
    cell_ports = read_directions([cells, clock_gate, sram_stub])
    missing = sorted({cell for module in design.values() for cell, _, _ in module.instances
                      if cell not in design and cell not in cell_ports})
    if missing:
        fail(f"no model of {', '.join(missing)}")
    flat = Flat(design, top, cell_ports)

    # Static trace
    chains, problems, on_chain = trace_chains(flat)
    if not chains:
        fail(f"{top} has no scan_in port")
    flops = [index for index, (cell, _, _) in enumerate(flat.cells) if FLOP.match(cell)]
    latches = [index for index, (cell, _, _) in enumerate(flat.cells) if LATCH.match(cell)]
    plain = [flat.cells[index][1] for index in flops if "SCD" not in flat.cells[index][2]]
    off = [flat.cells[index][1] for index in flops if index not in on_chain and "SCD" in flat.cells[index][2]]
    if plain:
        problems.append(f"flops without a scan input: {len(plain)}, {', '.join(plain[:5])}")
    if off:
        problems.append(f"scan flops on no chain: {len(off)}, {', '.join(off[:5])}")
    if latches:
        problems.append(f"latches on no chain: {len(latches)}, {flat.cells[latches[0]][1]}")
    clocks = sorted({domain for chain in chains.values() for domain in chain["domains"]
                     if domain in flat.top.direction})
    if not clocks:
        fail("no chain is clocked from a port")

    # Flush simulation
    longest = max(len(chain["members"]) for chain in chains.values())
    edges = longest + LEAD + len(chains) + SETTLE + 4 * REPEATS
    bench = out / "scan_shift_tb.v"
    write_bench(flat, bench, top, clocks, edges, sorted(chains))
    sources = [str(bench)] + [str(Path(name)) for name in args.netlists] + [str(cells), str(clock_gate),
                                                                             str(sram_stub)]
    try:
        compiled = subprocess.run(["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", str(out / "sim.vvp")]
                                  + sources, capture_output=True, text=True, timeout=args.limit)
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran out of its {args.limit} s")
    (out / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail(f"iverilog exits {compiled.returncode} (log {out / 'iverilog.log'})")
    try:
        simulated = subprocess.run(["vvp", "-n", str(out / "sim.vvp")], capture_output=True, text=True,
                                   timeout=args.limit)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran out of its {args.limit} s")
    (out / "sim.log").write_text(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0 or "DONE" not in simulated.stdout:
        fail(f"vvp exits {simulated.returncode} without finishing (log {out / 'sim.log'})")

    width = len(flat.top.bits_of("scan_out"))
    observed = []
    for line in simulated.stdout.splitlines():
        match = re.match(r"^OUT (\d+) ([01xz]+)$", line)
        if match:
            value = match.group(2)
            observed.append({index: value[width - 1 - index] for index in range(width)})
        elif line.startswith("BANK_ENABLED"):
            problems.append(f"a bank port is enabled in shift: {line.split('  ', 2)[-1]}")
    if len(observed) != edges:
        fail(f"the simulation gave {len(observed)} of {edges} edges (log {out / 'sim.log'})")

    # Report
    print(f"scan_shift: {top}, flops {len(flops)}, chains {len(chains)}, shift edges {edges}, "
          f"clocks {', '.join(clocks)}")
    print(f"{'chain':>5}  {'domain':<10} {'netlist':>7} {'shift':>7}  first and last flop")
    lengths = []
    for index in sorted(chains):
        chain = chains[index]
        length = len(chain["members"])
        shift, problem = measure(index, observed, edges, length if chain["end"] else None, chain["parity"])
        if problem:
            problems.append(f"chain {index}: {problem}")
        ends = (f"{flat.cells[chain['members'][0]][1]} .. {flat.cells[chain['members'][-1]][1]}"
                if chain["members"] else "").replace("\\", "")
        print(f"{index:>5}  {'/'.join(chain['domains']) or '-':<10} {length:>7} {shift if shift else '-':>7}  "
              f"{ends}")
        lengths.append(str(length))
    chained = len(on_chain)
    seconds = int(time.time() - started)
    for problem in problems[:20]:
        print(f"ERROR  {problem}")
    if problems:
        fail(f"{top}: {len(problems)} problem{'s' if len(problems) > 1 else ''}, "
             f"{chained} of {len(flops)} flops chained ({seconds} s)")
    print(f"PASS  scan_shift  {top}: {len(chains)} chains of {' '.join(lengths)} flops, "
          f"{chained} of {len(flops)} flops chained, every chain shifts in its length ({seconds} s)")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError, RecursionError) as error:
        fail(f"stopped by {type(error).__name__}: {error}")
