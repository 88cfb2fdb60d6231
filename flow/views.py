#!/usr/bin/env python3

import argparse
import os
import pathlib
import re

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_AREA_UM2 = 0.06


def kit_path(kind, suffix):
    root = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"
    return root / kind / f"{MACRO}{suffix}"


# The 0.04 ns limit of the address and mask buses is met by no sky130hd
# driver at the slow corner. The copy drops it and the SDC limits the design.
def liberty(text):
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        raise SystemExit("views: no 0.04 ns max_transition found in the SRAM Liberty")
    return text


# Without a gate area on its inputs the antenna check cannot see the nets
# that end on the macro.
def lef(text):
    text = re.sub(r"^VERSION 5\.\d+ ;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    text, count = re.subn(
        r"(\n   PIN (\S+)\n      DIRECTION INPUT ;\n)",
        rf"\1      ANTENNAGATEAREA {GATE_AREA_UM2} ;\n",
        text,
    )
    if count == 0:
        raise SystemExit("views: no input pin found in the SRAM LEF")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # one copy a corner, since a timer keeps one library of a name
    source = kit_path("lib", "_TT_1p8V_25C.lib")
    text = liberty(source.read_text())
    for corner in ("ss", "ff"):
        name = f"{MACRO}_TT_1p8V_25C_{corner}"
        copy = re.sub(r"^library \(\S+?\)", f"library ({name}_lib)", text, count=1)
        (args.out / f"{name}.lib").write_text(copy)

    source = kit_path("lef", ".lef")
    (args.out / source.name).write_text(lef(source.read_text()))


if __name__ == "__main__":
    main()
