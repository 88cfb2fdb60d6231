#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import roms


def main():
    parser = argparse.ArgumentParser(description="Generate the quarter-wave sine ROM.")
    parser.add_argument("--root", type=Path, default=roms.ROOT,
                        help="tree to write tests/cases/sin_rom.hex and rtl/pcc_sin_rom.sv into")
    args = parser.parse_args()
    roms.write_files(roms.sin_files(), args.root)


if __name__ == "__main__":
    main()
