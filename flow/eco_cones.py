#!/usr/bin/env python3
"""Writes the Tcl edits that carry the fan-in cones of changed registers from a
flat gate netlist of the patched RTL into the released database.

Register and port names are shared by both designs; gate and net names are
not, so every cone ends at a register, a macro output or a port, and is
joined to the database there."""
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")
SEQUENTIAL = re.compile(r"__(s?df|s?edf|dl[a-z]*|sdl)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        alias = {}
        stream = list(tokens(Path(path).read_text()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def bits(reference):
            # one net name for each bit, most significant first
            name, index = reference
            if index is not None:
                return ["%s[%d]" % (name, index)]
            width = self.widths.get(name)
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]

        def expression():
            token = take()
            if token == "{":
                parts = []
                while True:
                    parts += expression()
                    if take() == "}":
                        return parts
            if "'" in token:
                size, value = token.split("'")
                radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), radix)
                return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(size)))]
            index = None
            if stream[position] == "[":
                take()
                high = int(take())
                if take() == ":":
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (token, i) for i in range(high, low + step, step)]
                index = high
            return bits((token, index))

        while position < len(stream):
            token = take()
            if token in ("module", "endmodule"):
                if token == "module":
                    while take() != ";":
                        pass
                continue
            if token in ("input", "output", "inout", "wire"):
                width = None
                if stream[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = take()
                    if width:
                        self.widths[name] = width
                    if token != "wire":
                        for bit in bits((name, None)):
                            self.ports[bit] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = expression()
                take()
                right = expression()
                take()
                for a, b in zip(left, right):
                    alias[a] = b
                continue
            cell = token
            name = take()
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                if stream[position] == ")":
                    take()
                    continue
                value = expression()
                take()
                if len(value) == 1:
                    pins[pin] = value[0]
                else:
                    # a macro's bus, most significant bit first
                    for offset, bit in enumerate(value):
                        pins["%s[%d]" % (pin, len(value) - 1 - offset)] = bit
            take()
            self.cells[name] = (cell, pins)

        # assigned nets are one net
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for a, b in alias.items():
            ra, rb = find(a), find(b)
            if ra != rb:
                # a port name or a constant wins, so the net keeps it
                if rb in self.ports or rb.startswith("1'b"):
                    parent[ra] = rb
                else:
                    parent[rb] = ra
        self.canonical = find
        for name, (cell, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = find(pins[pin])


def pin_directions(lefs):
    outputs = defaultdict(set)
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def db_name(name):
    # the database keeps the brackets of escaped instance names escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def registers(netlist):
    return {name for name, (cell, _) in netlist.cells.items() if SEQUENTIAL.search(cell)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat gate netlist of the patched RTL")
    parser.add_argument("--released", required=True, help="flat gate netlist of the released RTL's synthesis")
    parser.add_argument("--changed", required=True, help="file of changed register names, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new = Netlist(args.netlist)
    old = Netlist(args.released)
    outputs = pin_directions(args.lef)

    # drivers
    driver = {}
    for name, (cell, pins) in new.cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = (name, pin)

    new_registers = registers(new)
    old_registers = registers(old)
    changed = [line.split("#")[0].strip() for line in Path(args.changed).read_text().splitlines()]
    changed = [name for name in changed if name]
    errors = []
    for name in changed:
        if name not in new_registers or name not in old_registers:
            errors.append("changed register %s is not a register of both netlists" % name)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for name in removed:
        errors.append("register %s of the released design is gone; the ECO removes no register" % name)

    # cones: every combinational cell from each carried register back to a
    # register, a macro or a port
    carried = changed + added
    cone = []
    seen = set()
    leaves = {}
    queue = deque()
    for name in carried:
        cell, pins = new.cells[name]
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()) and pin not in ("CLK", "GATE", "GATE_N"):
                queue.append(net)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            errors.append("a cone reads the constant %s directly" % net)
            continue
        if net in new.ports and new.ports[net] == "input":
            leaves[net] = ("port", net)
            continue
        if net not in driver:
            errors.append("net %s of a cone has no driver" % net)
            continue
        name, pin = driver[net]
        cell = new.cells[name][0]
        if name in new_registers or cell not in outputs or not cell.startswith("sky130_fd_sc_hd__"):
            if name in added:
                continue
            if name not in old.cells:
                errors.append("cone leaf %s is not in the released design" % name)
            leaves[net] = ("pin", name, pin)
            continue
        if name not in cone:
            cone.append(name)
        for input_pin, input_net in new.cells[name][1].items():
            if input_pin not in outputs[cell]:
                queue.append(input_net)

    if errors:
        for line in errors:
            print("eco_cones: " + line, file=sys.stderr)
        return 1

    # new nets: every net driven inside the cones or by an added register
    made = {}

    def net_name(net):
        if net in leaves:
            return None
        if net not in made:
            made[net] = "%s%d" % (args.prefix + "net_", len(made))
        return made[net]

    lines = []
    order = sorted(cone, key=lambda name: new.cells[name][0])
    cell_names = {}
    # The database keeps the release's module hierarchy, and a cell that the
    # ECO adds sits in the top module under its flat name. OpenSTA's SPEF
    # reader did not find cells named under a module that the release lacks
    # (u_det/u_blend_q/eco_123), so their nets kept the placement estimate
    # in every extracted session of try eco function 20. Cell names keep one
    # level, the unit's.
    for index, name in enumerate(order):
        scope = ""
        if "/" in name:
            unit, _, inner = name.rsplit("/", 1)[0].partition("/")
            scope = unit + "/" + (inner.replace("/", "_") + "_" if inner else "")
        cell_names[name] = "%s%s%d" % (scope, args.prefix, index)
    for name in order + added:
        cell, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            net_name(net)
    for net, made_name in made.items():
        lines.append("eco::net %s" % made_name)
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "pin":
            leaf = (leaf[0], db_name(leaf[1]), leaf[2])
        lines.append("eco::leaf {%s} %s" % (net, " ".join("{%s}" % part for part in leaf)))

    for name in order:
        cell, pins = new.cells[name]
        lines.append("eco::cell {%s} %s" % (cell_names[name], cell))
    for name in added:
        cell, pins = new.cells[name]
        lines.append("eco::register {%s} %s" % (db_name(name), cell))

    def reference(net):
        return "{%s}" % (made[net] if net in made else net)

    for name in order + added:
        cell, pins = new.cells[name]
        target = cell_names.get(name, db_name(name))
        for pin, net in sorted(pins.items()):
            if pin in ("CLK", "GATE", "GATE_N") and name in added:
                continue
            lines.append("eco::connect {%s} %s %s" % (target, pin, reference(net)))

    # clock of each added register: every register that shares its clock in
    # the patched netlist is a candidate, and the stage picks the nearest
    # once the register is placed; the dividers' early tap is left out
    for name in added:
        cell, pins = new.cells[name]
        clock = pins.get("CLK")
        candidates = [other for other in sorted(new_registers - set(added))
                      if new.cells[other][1].get("CLK") == clock and not other.startswith("u_clk_rst/")]
        if not candidates:
            print("eco_cones: no register shares the clock of %s" % name, file=sys.stderr)
            return 1
        lines.append("eco::clock_like {%s} {%s}" % (db_name(name), " ".join("{%s}" % db_name(c) for c in candidates)))

    for name in changed:
        cell, pins = new.cells[name]
        lines.append("eco::redrive {%s} D %s" % (db_name(name), reference(pins["D"])))

    Path(args.out).write_text("# generated by flow/eco_cones.py\n" + "\n".join(lines) + "\n")
    print("eco_cones: %d changed and %d added registers, %d cells in their cones, %d new nets, %d leaves"
          % (len(changed), len(added), len(cone), len(made), len(leaves)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
