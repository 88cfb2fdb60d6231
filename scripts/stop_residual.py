#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import time

from loop_latency import KIT_CELL, LIBERTY, cell_model, liberty_cells

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/stop_residual/pcc_stop_residual_tb.sv"
SRAM_MODEL = "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
VECTORS = "scripts/gen_stop_vectors.py"
CASES = ("disable", "underflow", "tx_reset")
SEED = 7
RUN_SECONDS = 60
BUILD_SECONDS = 600


def fail(message):
    print(f"FAIL: stop_residual: {message}")
    sys.exit(1)


def main():
    fault = os.environ.get("FAULT", "")
    out = os.path.join(ROOT, os.environ.get("OUT", "build/pcc/checks"), "stop_residual_fault" if fault else "stop_residual")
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

    # the vectors must match the model as it stands
    try:
        current = subprocess.run([sys.executable, os.path.join(ROOT, VECTORS), "--check"], capture_output=True,
                                 text=True, timeout=120, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{VECTORS} --check ran past 120 s")
    if current.returncode:
        reason = (current.stdout + current.stderr).strip().splitlines()
        fail(f"the stop vectors are not current ({reason[0] if reason else 'no output'}), see {VECTORS}")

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

    # kit cells from their Liberty functions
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
               "--timescale", "1ns/1ps", "--top-module", "pcc_stop_residual_tb", "-Mdir", os.path.join(out, "obj"),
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

    # one run for each way of stopping
    results = []
    for case in CASES:
        started = time.time()
        try:
            run = subprocess.run([os.path.join(out, "obj", "Vpcc_stop_residual_tb"), f"+test={case}", f"+seed={SEED}",
                                  "+period_ns=11.904"], capture_output=True, text=True, errors="replace",
                                 timeout=RUN_SECONDS, cwd=ROOT)
            log = run.stdout + run.stderr
            code = run.returncode
        except subprocess.TimeoutExpired as expired:
            log = (expired.stdout or b"").decode(errors="replace") + f"\nran past {RUN_SECONDS} s\n"
            code = None
        seconds = time.time() - started
        with open(os.path.join(out, f"{case}.log"), "w") as handle:
            handle.write(log)
        lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
        failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
        passed = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and not failures
        if code is None:
            reason = f"ran past {RUN_SECONDS} s"
        elif passed:
            reason = next((line for line in lines if line.startswith(f"{case}: ") and "residuals" in line), "")
        else:
            reason = failures[0] if failures else (lines[-1] if lines else "no output")
        results.append((case, passed, seconds, reason))

    report = os.path.join(out, "stop_residual.txt")
    with open(report, "w") as handle:
        handle.write(f"design  RTL of design.json{', fault ' + fault if fault else ''}\n")
        handle.write(f"build   {build_seconds:.1f} s\n")
        for case, passed, seconds, reason in results:
            handle.write(f"{case:<10} {'pass' if passed else 'FAIL'}  {seconds:5.1f} s  {reason}\n")
        failed = [case for case, passed, _, _ in results if not passed]
        handle.write(f"FAIL: stop_residual: {', '.join(failed)} failed\n" if failed else "stop_residual: pass\n")
    with open(report) as handle:
        print(handle.read(), end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
