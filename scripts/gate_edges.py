#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import time

from loop_latency import KIT_CELL, LIBERTY, cell_model, liberty_cells

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/gating/pcc_gate_edges_tb.sv"
SRAM_MODEL = "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
RUN_SECONDS = 60
BUILD_SECONDS = 900


def fail(message):
    print(f"FAIL: gate_edges: {message}")
    sys.exit(1)


def main():
    fault = os.environ.get("FAULT", "")
    out = os.path.join(ROOT, os.environ.get("OUT", "build/pcc/checks"), "gate_edges_fault" if fault else "gate_edges")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for tool in ("verilator", "patch"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    for path in (LIBERTY, os.path.join(ROOT, BENCH), os.path.join(ROOT, SRAM_MODEL)):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]

    # sources, with the fault patch applied to a copy
    source = os.path.join(out, "source")
    for name in files:
        os.makedirs(os.path.join(source, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(source, name))
    if fault:
        with open(os.path.join(ROOT, fault)) as handle:
            patched = subprocess.run(["patch", "-p1", "-d", source], stdin=handle, capture_output=True, text=True)
        if patched.returncode:
            fail(f"fault {fault} does not apply: {patched.stdout.strip()}")

    # kit cells from their Liberty functions, as for the loop latency
    names = set()
    for name in files:
        with open(os.path.join(source, name)) as handle:
            names.update(KIT_CELL.findall(handle.read()))
    models = os.path.join(out, "cells.v")
    with open(models, "w") as handle:
        for name, body in sorted(liberty_cells(sorted(names)).items()):
            handle.write(cell_model(name, body))

    # build
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "pcc_gate_edges_tb", "-Mdir", os.path.join(out, "obj"),
               models, os.path.join(ROOT, SRAM_MODEL)]
    command += [os.path.join(source, name) for name in files]
    command += [os.path.join(ROOT, BENCH)]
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
        run = subprocess.run([os.path.join(out, "obj", "Vpcc_gate_edges_tb"), "+period_ns=11.904"], capture_output=True,
                             text=True, errors="replace", timeout=RUN_SECONDS, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {RUN_SECONDS} s")
    run_seconds = time.time() - started
    log = run.stdout + run.stderr
    with open(os.path.join(out, "run.log"), "w") as handle:
        handle.write(log)

    lines = [line for line in log.splitlines() if line.strip()]
    bench_lines = [line for line in lines if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    passed = run.returncode == 0 and bench_lines and bench_lines[-1].strip() == "BENCH PASS" and not failures

    report = os.path.join(out, "gate_edges.txt")
    with open(report, "w") as handle:
        handle.write("Gated registers change only at rising edges of their clock\n")
        handle.write("written by scripts/gate_edges.py\n\n")
        handle.write(f"design        RTL of design.json{', fault ' + fault if fault else ''}\n")
        handle.write(f"bench         {BENCH}\n")
        handle.write(f"cells         {len(names)} kinds, modelled from {os.path.basename(LIBERTY)}\n")
        handle.write(f"build         {build_seconds:.1f} s, run {run_seconds:.1f} s\n\n")
        for line in bench_lines[-4:]:
            handle.write(line + "\n")
        handle.write(f"\nResult: {'pass' if passed else 'FAIL'}\n")
    with open(report) as handle:
        print(handle.read(), end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
