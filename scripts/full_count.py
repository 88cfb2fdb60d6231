#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/full_count/pcc_full_count_tb.sv"
STAND_IN = "tests/full_count/pcc_sync_resolve.sv"
SYNC = "rtl/pcc_sync.sv"
SRAM_MODEL = "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
UNITS = ["rtl/pcc_reset_sync.sv", "rtl/pcc_sram.sv", "rtl/pcc_hbuf_wr.sv", "rtl/pcc_hbuf_rd.sv"]
RUN_SECONDS = 30
BUILD_SECONDS = 300

# case name, +late= request, what is late
CASES = [
    ("none", "", "nothing late"),
    ("full", "u_full_sync", "full flag one edge late"),
    ("pointer", "u_wp_sync:12", "WP bit 12 one edge late"),
]

# The second start of clk_tx is one clk_half period later, so the written
# count reaches 32,768 on an edge of the other half_second phase.
TX_OFFSETS_PS = [0, 23808]


def fail(message):
    print(f"FAIL: full_count: {message}")
    sys.exit(1)


def module_header(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"module\s+pcc_sync\b.*?\);", text, re.S)
    return " ".join(found.group(0).split()) if found else None


def main():
    fault = os.environ.get("FAULT", "")
    out = os.path.join(ROOT, os.environ.get("OUT", "build/pcc/checks"), "full_count_fault" if fault else "full_count")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for tool in ("verilator", "patch"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    for name in (BENCH, STAND_IN, SRAM_MODEL, "design.json") + ((fault,) if fault else ()):
        if not os.path.isfile(os.path.join(ROOT, name)):
            fail(f"cannot read {name}")
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    for name in UNITS + [SYNC]:
        if name not in files:
            fail(f"{name} is not a source of design.json")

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

    # The stand-in replaces the synchronizer, so it must keep its ports.
    if module_header(os.path.join(source, SYNC)) != module_header(os.path.join(ROOT, STAND_IN)):
        fail(f"the ports of {STAND_IN} differ from those of {SYNC}")

    # build
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ZERODLY", "--timescale", "1ns/1ps", "--top-module", "pcc_full_count_tb",
               "-Mdir", os.path.join(out, "obj"), os.path.join(ROOT, SRAM_MODEL), os.path.join(ROOT, STAND_IN)]
    command += [os.path.join(source, name) for name in UNITS]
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

    print("Written count across the first FULL, with late synchronizer bits")
    print("written by scripts/full_count.py\n")
    print(f"design        history buffer of design.json{', fault ' + fault if fault else ''}")
    print(f"bench         {BENCH}, synchronizer {STAND_IN}")
    print(f"build         {build_seconds:.1f} s\n")

    failed = []
    for case, request, meaning in CASES:
        for offset in TX_OFFSETS_PS:
            label = f"{case} (tx +{offset / 1000:.3f} ns)"
            arguments = [os.path.join(out, "obj", "Vpcc_full_count_tb"), f"+tx_offset_ps={offset}"]
            if request:
                arguments.append(f"+late={request}")
            started = time.time()
            try:
                run = subprocess.run(arguments, capture_output=True, text=True, errors="replace", timeout=RUN_SECONDS,
                                     cwd=ROOT)
            except subprocess.TimeoutExpired:
                print(f"{label}: FAIL, the simulation ran past {RUN_SECONDS} s")
                failed.append(label)
                continue
            run_seconds = time.time() - started
            log = run.stdout + run.stderr
            with open(os.path.join(out, f"run_{case}_{offset}.log"), "w") as handle:
                handle.write(log)

            lines = [line for line in log.splitlines() if line.strip()]
            bench_lines = [line for line in lines if not line.startswith("- ") and not line.startswith("late: ")]
            late_lines = [line for line in lines if line.startswith("late: ")]
            failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
            passed = run.returncode == 0 and bench_lines and bench_lines[-1].strip() == "BENCH PASS" and not failures

            # what the stand-in delayed
            name = request.split(":")[0]
            chosen = [line for line in late_lines if " bits " in line and "resolve" not in line]
            acted = [line for line in late_lines if "resolve one edge late" in line]
            note = meaning
            if request and not chosen:
                if case == "full":
                    note = f"no synchronizer matches {name}, the full flag does not cross in this design, nothing late"
                else:
                    note = f"no synchronizer bit matches {request}"
                    passed = False
            elif request and not acted:
                note = f"{meaning}, but the late bit never changed"
                passed = False
            elif request:
                note = f"{meaning} at {acted[0].split(' at ')[-1]}"

            summary = next((line for line in bench_lines if line.startswith("window:")), "")
            if passed:
                print(f"{label}: pass, {note}, {run_seconds:.1f} s")
                if summary:
                    print(f"  {summary}")
            else:
                print(f"{label}: FAIL, {note}, {run_seconds:.1f} s")
                for line in failures[:4] or bench_lines[-1:] or ["no output"]:
                    print(f"  {line}")
                failed.append(label)

    print()
    if failed:
        fail(f"{len(failed)} of {len(CASES) * len(TX_OFFSETS_PS)} runs failed: {', '.join(failed)}")
    print("full_count: pass")


if __name__ == "__main__":
    main()
