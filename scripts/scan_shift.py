#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
DIVIDER_FLOPS = re.compile(r"^u_clk_rst[./]div_count_reg\[[01]\]")
SYNCHRONIZER_FIRST = re.compile(r"meta")

SCAN_FLOP = re.compile(r"__(sdf|sedf)[a-z]*_\d+$")
LOCKUP_LATCH = re.compile(r"__dlxtn_\d+$")
SEQUENTIAL = re.compile(r"__(df|edf|sdf|sedf|dlx|dlr)[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|probe_p)[a-z0-9]*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
MUX2 = re.compile(r"__mux2_\d+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE)


def fail(message):
    print(f"scan_shift: {message}")
    print("FAIL")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unparsed text near '{gap.strip()[:40]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if text[position:].strip():
        raise ValueError(f"unparsed text near '{text[position:].strip()[:40]}'")


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [str((value >> bit) & 1) for bit in range(32)]
    size, rest = literal.split("'")
    size = int(size) if size else 32
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        value = int(digits)
        return [f"1'b{(value >> bit) & 1}" for bit in range(size)]
    bits = []
    for digit in reversed(digits):
        if digit in "xz?":
            bits += [f"1'b{'x' if digit == 'x' else 'z'}"] * width
        else:
            value = int(digit, 16)
            bits += [f"1'b{(value >> bit) & 1}" for bit in range(width)]
    bits += ["1'b0"] * max(0, size - len(bits))
    return bits[:size]


class Netlist:
    def __init__(self, path, top):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.read(path, top)

    def read(self, path, top):
        stream = list(tokens(open(path).read()))
        index = 0
        modules = []
        while index < len(stream):
            if stream[index] == ("name", "module"):
                modules.append(stream[index + 1][1])
            index += 1
        if top not in modules:
            fail(f"module {top} not found in {path}")
        if len(modules) > 1:
            fail(f"{path} is not flat: modules {', '.join(modules[:5])}")
        start = stream.index(("name", "module"))
        index = start + 2
        while stream[index] != ("punct", ";"):
            index += 1
        index += 1
        while index < len(stream):
            kind, value = stream[index]
            end = index
            while stream[end] != ("punct", ";") and stream[end] != ("name", "endmodule"):
                end += 1
            statement = stream[index:end]
            index = end + 1
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "reg"):
                self.declare(statement)
            elif value == "assign":
                self.assign(statement)
            else:
                self.instance(statement)

    def declare(self, statement):
        direction = statement[0][1]
        position = 1
        msb = lsb = None
        if statement[position] == ("punct", "["):
            msb = int(statement[position + 1][1])
            lsb = int(statement[position + 3][1])
            position += 5
        for kind, value in statement[position:]:
            if kind == "punct":
                continue
            if msb is not None:
                self.ranges[value] = (msb, lsb)
            if direction in ("input", "output", "inout"):
                self.ports[value] = direction

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = 1 if lsb <= msb else -1
        return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]

    def expression(self, items, position):
        kind, value = items[position]
        if value == "{":
            parts = []
            position += 1
            while True:
                part, position = self.expression(items, position)
                parts.append(part)
                if items[position][1] == ",":
                    position += 1
                    continue
                if items[position][1] == "}":
                    break
                raise ValueError(f"unexpected '{items[position][1]}' in a concatenation")
            bits = []
            for part in reversed(parts):
                bits += part
            return bits, position + 1
        if kind == "number":
            return constant_bits(value), position + 1
        if position + 1 < len(items) and items[position + 1][1] == "[":
            high = int(items[position + 2][1])
            if items[position + 3][1] == ":":
                low = int(items[position + 4][1])
                step = 1 if low <= high else -1
                return [f"{value}[{bit}]" for bit in range(low, high + step, step)], position + 6
            return [f"{value}[{high}]"], position + 4
        return self.bits(value), position + 1

    def assign(self, statement):
        equals = statement.index(("punct", "="))
        left, _ = self.expression(statement, 1)
        right, _ = self.expression(statement, equals + 1)
        self.aliases += list(zip(left, right))

    def instance(self, statement):
        cell = statement[0][1]
        position = 1
        if statement[position][1] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position][1], 0)
                position += 1
                if depth == 0:
                    break
        name = statement[position][1]
        position += 2
        pins = {}
        while position < len(statement) and statement[position][1] == ".":
            pin = statement[position + 1][1]
            position += 3
            if statement[position][1] == ")":
                pins[pin] = []
            else:
                bits, position = self.expression(statement, position)
                pins[pin] = bits
            position += 1
            if statement[position][1] == ",":
                position += 1
        self.instances[name] = (cell, pins)


class Graph:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of = {}
        for port in netlist.ports:
            for bit in netlist.bits(port):
                self.port_of[self.find(bit)] = bit
        for name, (cell, pins) in netlist.instances.items():
            cell_outputs = outputs.get(cell)
            if cell_outputs is None and pins:
                fail(f"no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    if pin in cell_outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin, offset))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if "'" in left:
                left, right = right, left
            self.parent[left] = right

    def net(self, instance, pin):
        return self.find(self.netlist.instances[instance][1][pin][0])

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    # next chain element behind a net, through buffers and inverters
    def successors(self, net):
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, inverted = queue.popleft()
            if self.port_of.get(current, "").startswith("scan_out["):
                found.append(("port", self.port_of[current], inverted))
            for instance, pin, _ in self.loads[current]:
                cell = self.cell(instance)
                if SCAN_FLOP.search(cell) and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif LOCKUP_LATCH.search(cell) and pin == "D":
                    found.append(("latch", instance, inverted))
                elif BUFFER.search(cell) or INVERTER.search(cell):
                    output = "X" if BUFFER.search(cell) else "Y"
                    if output not in self.netlist.instances[instance][1]:
                        continue
                    following = self.net(instance, output)
                    if following not in seen:
                        seen.add(following)
                        queue.append((following, inverted ^ bool(INVERTER.search(cell))))
        return found

    # clock tree name behind a clock pin, in test mode
    def clock(self, instance, pin):
        net = self.net(instance, pin)
        inverted = False
        for _ in range(200):
            if net in self.port_of:
                name = self.port_of[net]
                break
            if net not in self.driver:
                name = f"undriven {net}"
                break
            source, _ = self.driver[net]
            cell = self.cell(source)
            if BUFFER.search(cell) or INVERTER.search(cell):
                inverted ^= bool(INVERTER.search(cell))
                net = self.net(source, "A")
            elif CLOCK_GATE.search(cell):
                net = self.net(source, "CLK")
            elif MUX2.search(cell):
                name = "clk_half" if "half" in source else "clk_sym" if "sym" in source else source
                break
            else:
                name = f"logic {source}"
                break
        else:
            name = f"loop at {net}"
        return ("~" if inverted else "") + name


def cell_outputs():
    outputs = {}
    library = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v")
    module = None
    for line in open(library):
        match = re.match(r"\s*module\s+(\S+)", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
            continue
        match = re.match(r"\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", line)
        if match and module:
            outputs[module].add(match.group(1))
    outputs["sky130_sram_2kbyte_1rw1r_32x512_8"] = {"dout0", "dout1"}
    return outputs


def trace(graph):
    chains = []
    problems = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = graph.find(port)
        elements = []
        inverted = False
        seen = set()
        while True:
            found = graph.successors(net)
            if len(found) != 1:
                where = elements[-1][1] if elements else port
                targets = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                problems.append(f"chain {chain} breaks after {where}: it reaches {targets}")
                break
            kind, name, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                break
            if name in seen:
                problems.append(f"chain {chain} loops at {name}")
                break
            seen.add(name)
            clock_pin = "GATE_N" if kind == "latch" else "CLK"
            elements.append((kind, name, graph.clock(name, clock_pin)))
            net = graph.net(name, "Q")
        chains.append((elements, inverted))
        flops = [element for element in elements if element[0] == "flop"]
        if not flops:
            problems.append(f"chain {chain} holds no flop")
        if flops and SYNCHRONIZER_FIRST.search(flops[-1][1]):
            problems.append(f"chain {chain} ends on synchronizer stage {flops[-1][1]}")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", "build/pcc/final.v"))
    parser.add_argument("--fault", help="netlist edit script, run as FAULT INPUT OUTPUT")
    parser.add_argument("--out", default="build/own_sim/scan")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlist_path = arguments.netlist
    if not os.path.isfile(netlist_path):
        fail(f"netlist {netlist_path} not found")
    if arguments.fault:
        edited = os.path.join(arguments.out, "fault.v")
        result = subprocess.run([sys.executable, arguments.fault, netlist_path, edited], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            fail(f"fault script {arguments.fault} failed: {result.stderr.strip()}")
        netlist_path = edited
    started = time.time()

    # chains
    try:
        netlist = Netlist(netlist_path, "pcc")
    except (ValueError, IndexError) as error:
        fail(f"netlist {netlist_path}: {error}")
    graph = Graph(netlist, cell_outputs())
    chains, problems = trace(graph)

    chained = {name for elements, _ in chains for _, name, _ in elements}
    dividers = []
    unchained = []
    for name, (cell, _) in sorted(netlist.instances.items()):
        if not SEQUENTIAL.search(cell) or CLOCK_GATE.search(cell) or name in chained:
            continue
        if DIVIDER_FLOPS.match(name):
            dividers.append(name)
        else:
            unchained.append(name)
    if len(dividers) != 2:
        problems.append(f"expected the two divider flops off the chains, found {len(dividers)}")
    for name in unchained[:10]:
        problems.append(f"flop {name} ({netlist.instances[name][0]}) is on no chain")

    lengths = []
    unlatched = 0
    for chain, (elements, inverted) in enumerate(chains):
        flops = [element for element in elements if element[0] == "flop"]
        latches = [element for element in elements if element[0] == "latch"]
        clocks = [clock for kind, _, clock in elements if kind == "flop"]
        changes = [f"{before}->{after}" for before, after in zip(clocks, clocks[1:]) if before != after]
        lengths.append((len(flops), int(inverted)))
        unlatched += sum(1 for before, after in zip(elements, elements[1:])
                         if before[0] == after[0] == "flop" and before[2] != after[2])
        ends = f"{flops[0][1]} to {flops[-1][1]}" if flops else "no flop"
        listed = f" ({' '.join(changes)})" if changes else ""
        print(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, {len(changes)} clock changes{listed}, "
              f"{'inverting' if inverted else 'non-inverting'}, {ends}")
        print(f"FIGURE scan_chain{chain}_flops {len(flops)}")
        print(f"FIGURE scan_chain{chain}_clock_changes {len(changes)}")
        print(f"FIGURE scan_chain{chain}_lockup_latches {len(latches)}")
    counts = [length for length, _ in lengths]
    print(f"FIGURE scan_flops {sum(counts)}")
    print(f"FIGURE scan_longest_chain {max(counts)}")
    print(f"FIGURE scan_shortest_chain {min(counts)}")
    print(f"FIGURE scan_flops_off_chain {len(unchained)}")
    print(f"FIGURE scan_clock_changes_without_latch {unlatched}")
    print(f"FIGURE scan_trace_seconds {time.time() - started:.1f}")
    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        print("FAIL")
        return 1

    # simulation
    cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    image = os.path.join(arguments.out, "scan_shift.vvp")
    log = os.path.join(arguments.out, "scan_shift.log")
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("iverilog or vvp not installed")
    started = time.time()
    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", image,
        os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"),
        os.path.join(ROOT, "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"),
        netlist_path, os.path.join(ROOT, "tb/scan_shift_tb.sv"),
    ]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog failed")
    compile_seconds = time.time() - started
    plusargs = [f"+length{chain}={length}" for chain, (length, _) in enumerate(lengths)]
    plusargs += [f"+invert{chain}={inverted}" for chain, (_, inverted) in enumerate(lengths)]
    try:
        result = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    open(log, "w").write(result.stdout + result.stderr)
    print(f"FIGURE scan_compile_seconds {compile_seconds:.1f}")
    print(f"FIGURE scan_sim_seconds {time.time() - started - compile_seconds:.1f}")

    # verdict from the testbench
    errors = None
    for line in result.stdout.splitlines():
        if line.startswith(("chain ", "mismatch ")):
            print(line)
        match = re.match(r"scan shift done, (\d+) errors", line)
        if match:
            errors = int(match.group(1))
    if result.returncode != 0 or errors is None:
        fail(f"simulation did not finish, see {log}")
    print(f"FIGURE scan_shift_errors {errors}")
    if errors:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
