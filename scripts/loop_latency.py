#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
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
        "FORCE_ROT_NEXT": f"force {rotator}.sum_i = 13'd{INJECTED};",
        "RELEASE_ROT_NEXT": f"release {rotator}.sum_i;",
    }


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
    force = " ".join(f"force {pin('y_i', k, 'D')} = 1'b{(INJECTED >> k) & 1};" for k in range(12))
    release = " ".join(f"release {pin('y_i', k, 'D')};" for k in range(12))
    return {
        "ROT_NEXT_INSTANT": pin("y_instant", 0, "D"),
        "ROT_NEXT_ACTIVE": pin("y_active", 0, "D"),
        "ROT_INSTANT": pin("y_instant", 0, "Q"),
        "ROT_ACTIVE": pin("y_active", 0, "Q"),
        "CARRIER_STEP": "{" + step + "}",
        "FORCE_ROT_NEXT": force,
        "RELEASE_ROT_NEXT": release,
    }


def main():
    out = os.path.join(ROOT, os.environ.get("OUT", "build/pcc/checks"), "loop_latency")
    netlist = os.environ.get("NETLIST", "")
    fault = os.environ.get("FAULT", "")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for tool in ("verilator", "patch"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    # sources, with the fault patch applied to a copy
    source = os.path.join(out, "source")
    files = design["files"]
    if netlist:
        if not os.path.isfile(netlist):
            fail(f"cannot read the netlist {netlist}")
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

    # build
    # The kit's functional cell models stand in for the cells of the netlist
    # and for the clock cells that the RTL instantiates.
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "--top-module", "loop_latency_tb", "-Mdir", os.path.join(out, "obj"),
               f"-I{out}", f"-I{KIT}", os.path.join(KIT, "primitives.v"), os.path.join(KIT, "sky130_fd_sc_hd.v")]
    command += [os.path.join(source, name) for name in files]
    command += [os.path.join(ROOT, "tb/loop_latency_tb.sv")]
    started = time.time()
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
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
                             timeout=RUN_SECONDS, cwd=ROOT)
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
