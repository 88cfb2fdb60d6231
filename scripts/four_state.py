#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCENARIOS = ["together", "rst_n", "rst_tx_n", "presetn"]


def fail(message):
    print(f"four_state: {message}")
    print("FAIL")
    sys.exit(1)


# Icarus 13 rejects a part-select after a variable index into a packed array
# (a[k][23:0] with k a loop variable). Such loops are unrolled in a run-time
# copy. Only loops whose body is plain statements are touched.
LOOP = re.compile(r"^([ \t]*)for \(int (\w+) = (\d+); \2 < (\d+); \2\+\+\) begin\n((?:(?![ \t]*(?:begin|end|for)\b).*\n)+?)\1end\n", re.M)


def unroll(text):
    count = 0

    def expand(match):
        nonlocal count
        _, index, first, last, body = match.groups()
        if not re.search(rf"[\w\]]\[{index}\]\[[^\]]*:[^\]]*\]", body):
            return match.group(0)
        count += 1
        copies = [re.sub(rf"\b{index}\b", str(value), body) for value in range(int(first), int(last))]
        return "".join(copies)

    return LOOP.sub(expand, text), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", help="patch on rtl/, applied to a copy")
    parser.add_argument("--out", default="build/own_sim/four_state")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not installed")
    os.makedirs(arguments.out, exist_ok=True)
    files = [os.path.join(ROOT, name) for name in json.load(open(os.path.join(ROOT, "design.json")))["files"]]

    # fault copy of the rtl
    if arguments.fault:
        copy = os.path.join(arguments.out, "fault_rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
        result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(arguments.fault)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"fault patch {arguments.fault} does not apply: {result.stdout.strip()}")
        files = [os.path.join(copy, os.path.relpath(name, ROOT)) for name in files]

    copy = os.path.join(arguments.out, "rtl_icarus")
    os.makedirs(copy, exist_ok=True)
    for position, name in enumerate(files):
        text, count = unroll(open(name).read())
        if count:
            files[position] = os.path.join(copy, os.path.basename(name))
            open(files[position], "w").write(text)
            print(f"four_state: {os.path.relpath(name, ROOT)}: {count} loops unrolled in a copy for Icarus")

    # The clock wrappers hold kit cells, so the kit's functional models are
    # compiled with the rtl.
    cells = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    image = os.path.join(arguments.out, "four_state.vvp")
    started = time.time()
    command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state_tb", "-o", image,
        os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"),
        os.path.join(ROOT, "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"),
    ] + files + [os.path.join(ROOT, "tb/four_state_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    unexpected = [line for line in messages if "sorry: constant selects in always_* processes" not in line]
    if result.returncode != 0 or unexpected:
        print("\n".join(unexpected))
        fail("iverilog did not compile the rtl cleanly")
    print(f"FIGURE four_state_compile_seconds {time.time() - started:.1f}")

    failed = []
    for scenario in SCENARIOS:
        started = time.time()
        log = os.path.join(arguments.out, f"{scenario}.log")
        try:
            result = subprocess.run(["vvp", "-n", image, f"+scenario={scenario}"],
                                    capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"scenario {scenario} ran past {arguments.timeout} s")
        open(log, "w").write(result.stdout + result.stderr)
        verdict = None
        for line in result.stdout.splitlines():
            if line.startswith(("FIGURE", "unknown ")):
                print(line)
            match = re.match(rf"scenario {scenario} done: (PASS|FAIL)", line)
            if match:
                verdict = match.group(1)
                print(line)
        print(f"FIGURE four_state_{scenario}_seconds {time.time() - started:.1f}")
        if result.returncode != 0 or verdict is None:
            failed.append(scenario)
            print(f"four_state: scenario {scenario} did not finish, see {log}")
        elif verdict == "FAIL":
            failed.append(scenario)

    if failed:
        print(f"four_state: unknown control outputs in {', '.join(failed)}")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
