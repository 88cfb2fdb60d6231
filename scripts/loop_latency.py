#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
KIT_CELL = re.compile(r"\b(sky130_fd_sc_hd__\w+)\s+(?:\\\S+|\w+)\s*\(")
INJECTED = 1000
RUN_SECONDS = 30
BUILD_SECONDS = 1800


def fail(message):
    print(f"FAIL: loop_latency: {message}")
    sys.exit(1)


def rtl_probes():
    rotator = "dut.u_rot"
    return {
        "ROT_NEXT_INSTANT": f"{rotator}.instant_2",
        "ROT_NEXT_ACTIVE": f"{rotator}.active_2",
        "ROT_INSTANT": f"{rotator}.y_instant",
        "ROT_ACTIVE": f"{rotator}.y_active",
        "CARRIER_STEP": "dut.u_loop.cstep",
        "ROT_OUTPUT": f"{rotator}.y_i",
        "ROT_INJECTED": f"12'd{INJECTED}",
        "FORCE_ROT_NEXT": f"force {rotator}.sum_i = 13'd{INJECTED};",
        "RELEASE_ROT_NEXT": f"release {rotator}.sum_i;",
    }


# cell models from the Liberty functions
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_group(tokens, position):
    items = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            items.append((name, tokens[position + 1].strip('"'), None))
            position += 2
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                body, position = liberty_group(tokens, position + 1)
                items.append((name, arguments, body))
                position += 1
            else:
                items.append((name, arguments, None))
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    return items, position


def liberty_cells(names):
    with open(LIBERTY) as handle:
        text = handle.read()
    cells = {}
    for name in names:
        start = text.find(f'cell ("{name}")')
        if start < 0:
            fail(f"cell {name} is not in {LIBERTY}")
        end = text.find("\n    cell (", start + 1)
        tokens = [token for token in LIBERTY_TOKEN.findall(text, start, end if end > 0 else len(text))
                  if not token.startswith("/*")]
        items, _ = liberty_group(tokens, 0)
        cells[name] = items[0][2]
    return cells


def verilog_expression(function):
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!&|^*+()]", function)
    if "".join(words) != re.sub(r"\s", "", function):
        fail(f"cannot read the Liberty function {function}")
    result = []
    for word in words:
        if result and (word[0].isalnum() or word in "!(") and (result[-1][-1].isalnum() or result[-1] == ")"):
            result.append("&")
        result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(word, word))
    return " ".join(result)


def cell_model(name, body):
    pins = {}
    lines = []
    for kind, arguments, group in body:
        if kind == "pin" and group:
            attributes = {key: value for key, value, inner in group if inner is None}
            pins[arguments[0]] = attributes
    ports = [f"input {pin}" for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    ports += [f"output {pin}" for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    lines.append(f"module {name} ({', '.join(ports)});")

    for kind, arguments, group in body:
        if kind not in ("ff", "latch") or group is None:
            continue
        state, inverse = arguments
        attributes = {key: value for key, value, inner in group if inner is None}
        lines.append(f"  reg {state} = 1'b0;")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = verilog_expression(attributes["clear"]) if "clear" in attributes else "1'b0"
        preset = verilog_expression(attributes["preset"]) if "preset" in attributes else "1'b0"
        lines.append(f"  wire clear = {clear};")
        lines.append(f"  wire preset = {preset};")
        if kind == "ff":
            lines.append(f"  wire clocked = {verilog_expression(attributes['clocked_on'])};")
            lines.append(f"  wire next_value = {verilog_expression(attributes['next_state'])};")
            lines.append("  always @(posedge clocked or posedge clear or posedge preset)")
            lines.append(f"    if (clear) {state} <= 1'b0;")
            lines.append(f"    else if (preset) {state} <= 1'b1;")
            lines.append(f"    else {state} <= next_value;")
        else:
            lines.append(f"  wire enable = {verilog_expression(attributes['enable'])};")
            lines.append(f"  wire data = {verilog_expression(attributes['data_in'])};")
            lines.append("  always_latch")
            lines.append(f"    if (clear) {state} = 1'b0;")
            lines.append(f"    else if (preset) {state} = 1'b1;")
            lines.append(f"    else if (enable) {state} = data;")

    # integrated clock gate
    gating = [value for key, value, inner in body if key == "clock_gating_integrated_cell"]
    if gating:
        if not gating[0].startswith("latch_posedge"):
            fail(f"clock gate {name} of kind {gating[0]} has no model")
        table = [arguments for key, arguments, inner in body if key == "statetable"]
        clock = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin, attributes in pins.items()
                   if "true" in (attributes.get("clock_gate_enable_pin"), attributes.get("clock_gate_test_pin"))]
        if not table or len(clock) != 1 or not enables:
            fail(f"clock gate {name} is not understood")
        state = table[0][1]
        lines.append(f"  reg {state} = 1'b0;")
        lines.append(f"  always_latch if (!{clock[0]}) {state} = {' | '.join(enables)};")

    for pin, attributes in pins.items():
        if attributes.get("direction") != "output":
            continue
        function = attributes.get("function", attributes.get("state_function"))
        if function is None:
            fail(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# netlist reading, enough for Yosys and OpenROAD output
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)")


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        name = match.group(1).lstrip("\\")
        instances = []
        for instance in INSTANCE.finditer(match.group(2)):
            kind, label, body = instance.groups()
            if kind in ("input", "output", "inout", "wire", "reg", "assign", "module"):
                continue
            pins = {pin.lstrip("\\"): net.strip() for pin, net in CONNECTION.findall(body)}
            instances.append((kind.lstrip("\\"), label, pins))
        modules[name] = instances
    return modules


def reference(scope, net):
    parts = ["dut"] + scope + [net]
    return ".".join(part + " " if part.startswith("\\") else part for part in parts)


def leaf_registers(modules, top):
    found = []
    stack = [(top, [])]
    while stack:
        module, scope = stack.pop()
        for kind, label, pins in modules.get(module, []):
            if kind in modules:
                stack.append((kind, scope + [label]))
            else:
                name = "/".join(part.lstrip("\\").strip() for part in scope + [label])
                found.append((name.replace(".", "/"), scope, pins))
    return found


def gate_probes(netlist):
    modules = read_modules(netlist)
    if "pcc" not in modules:
        fail(f"no module pcc in {netlist}")
    bits = {}
    for name, scope, pins in leaf_registers(modules, "pcc"):
        match = re.search(r"(?:^|/)u_(rot|loop)/(y_i|y_instant|y_active|cstep)(?:\[(\d+)\])?_reg(?:\[(\d+)\])?$", name)
        if not match:
            continue
        unit, register, index, index_after = match.groups()
        index = index or index_after
        if "D" not in pins or "Q" not in pins:
            fail(f"register {name} has no D or Q pin")
        bits[(register, int(index) if index else 0)] = (scope, pins)
    wanted = [("y_instant", 0), ("y_active", 0)] + [("y_i", k) for k in range(12)] + [("cstep", k) for k in range(32)]
    missing = [f"{register}[{index}]" for register, index in wanted if (register, index) not in bits]
    if missing:
        fail(f"registers not found in {netlist}: {' '.join(missing[:8])}")

    def pin(register, index, name):
        scope, pins = bits[(register, index)]
        return reference(scope, pins[name])

    step = ", ".join(pin("cstep", k, "Q") for k in range(31, -1, -1))
    output = ", ".join(pin("y_i", k, "Q") for k in range(11, -1, -1))
    force = " ".join(f"force {pin('y_i', k, 'D')} = 1'b{(INJECTED >> k) & 1};" for k in range(12))
    release = " ".join(f"release {pin('y_i', k, 'D')};" for k in range(12))
    return {
        "ROT_NEXT_INSTANT": pin("y_instant", 0, "D"),
        "ROT_NEXT_ACTIVE": pin("y_active", 0, "D"),
        "ROT_INSTANT": pin("y_instant", 0, "Q"),
        "ROT_ACTIVE": pin("y_active", 0, "Q"),
        "CARRIER_STEP": "{" + step + "}",
        "ROT_OUTPUT": "{" + output + "}",
        "ROT_INJECTED": f"12'd{INJECTED}",
        "FORCE_ROT_NEXT": force,
        "RELEASE_ROT_NEXT": release,
    }


def main():
    netlist = os.environ.get("NETLIST", "")
    fault = os.environ.get("FAULT", "")
    folder = "loop_latency_" + os.path.splitext(os.path.basename(netlist))[0] if netlist else "loop_latency"
    out = os.path.join(ROOT, os.environ.get("OUT", "build/pcc/checks"), folder)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for tool in ("verilator", "patch"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    if not os.path.isfile(LIBERTY):
        fail(f"cannot read the Liberty file {LIBERTY}")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    # sources, with the fault patch applied to a copy
    source = os.path.join(out, "source")
    files = design["files"]
    if netlist:
        netlist = os.path.relpath(os.path.join(ROOT, netlist), ROOT)
        if netlist.startswith("..") or not os.path.isfile(os.path.join(ROOT, netlist)):
            fail(f"cannot read the netlist {netlist} inside the repository")
        files = [netlist]
    for name in files:
        os.makedirs(os.path.join(source, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(source, name))
    if fault:
        with open(os.path.join(ROOT, fault)) as handle:
            patched = subprocess.run(["patch", "-p1", "-d", source], stdin=handle, capture_output=True, text=True)
        if patched.returncode:
            fail(f"fault {fault} does not apply: {patched.stdout.strip()}")

    probes = gate_probes(os.path.join(source, netlist)) if netlist else rtl_probes()
    with open(os.path.join(out, "loop_latency_probes.svh"), "w") as handle:
        handle.write("// written by scripts/loop_latency.py\n")
        for name, value in probes.items():
            handle.write(f"`define {name} {value}\n")

    # cell models
    # Kit cells are modelled from their Liberty functions, with flip-flops in
    # nonblocking always blocks. Verilator turns the kit's UDP flip-flops into
    # blocking writes, so a flop that feeds another directly can pass a value
    # through on the same edge or lose it.
    names = set()
    for name in files:
        with open(os.path.join(source, name)) as handle:
            names.update(KIT_CELL.findall(handle.read()))
    models = os.path.join(out, "cells.v")
    with open(models, "w") as handle:
        for name, body in sorted(liberty_cells(sorted(names)).items()):
            handle.write(cell_model(name, body))

    # build
    # The C++ is compiled without optimization, because for a netlist that
    # saves minutes of compiling and costs seconds of simulation.
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-CFLAGS", "-O0", "--timescale", "1ns/1ps", "--top-module", "loop_latency_tb",
               "-Mdir", os.path.join(out, "obj"), f"-I{out}", models]
    command += [os.path.join(source, name) for name in files]
    command += [os.path.join(ROOT, "tb/loop_latency_tb.sv")]
    started = time.time()
    try:
        built = subprocess.run(command, capture_output=True, text=True, errors="replace", timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"the Verilator build ran past {BUILD_SECONDS} s")
    build_seconds = time.time() - started
    with open(os.path.join(out, "build.log"), "w") as handle:
        handle.write(built.stdout + built.stderr)
    if built.returncode:
        fail(f"the Verilator build failed, see {out}/build.log")

    # run
    started = time.time()
    try:
        run = subprocess.run([os.path.join(out, "obj", "Vloop_latency_tb")], capture_output=True, text=True,
                             errors="replace", timeout=RUN_SECONDS, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {RUN_SECONDS} s")
    run_seconds = time.time() - started
    log = run.stdout + run.stderr
    with open(os.path.join(out, "run.log"), "w") as handle:
        handle.write(log)

    lines = log.splitlines()
    injections = [line for line in lines if line.startswith("injection ")]
    figures = [line for line in lines if line.startswith("FIGURE ")]
    failures = [line for line in lines if "LOOP FAIL" in line]
    passed = run.returncode == 0 and "LOOP PASS" in lines and not failures

    report = os.path.join(out, "loop_latency.txt")
    with open(report, "w") as handle:
        handle.write("Carrier loop latency\n")
        handle.write("written by scripts/loop_latency.py\n\n")
        handle.write(f"design        {'gate netlist ' + netlist if netlist else 'RTL of design.json'}\n")
        if fault:
            handle.write(f"fault         {fault}\n")
        handle.write(f"cells         {len(names)} kinds, modelled from {os.path.basename(LIBERTY)}\n")
        handle.write(f"build         {build_seconds:.1f} s, run {run_seconds:.1f} s\n")
        handle.write(f"injected      {INJECTED} on the next value of y_i at a symbol instant, one cycle\n")
        handle.write("measured      clk_smp edges from the rotator output register load to the first change of cstep\n\n")
        for line in injections:
            handle.write(line + "\n")
        handle.write("\n" + "\n".join(figures + failures) + "\n")
        handle.write("Result: " + ("pass" if passed else "FAIL") + "\n")
    for line in injections + figures:
        print(line)
    print(f"loop_latency: report in {report}")
    if not passed:
        fail(failures[0] if failures else f"the simulation ended without LOOP PASS (exit {run.returncode})")
    print("loop_latency: the carrier loop takes 16 clk_smp cycles at every injection")


if __name__ == "__main__":
    main()
