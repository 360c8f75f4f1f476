#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

from flc_model import KEY_BITS, h3_0, h3_1

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def h3_vectors():
    rng = random.Random(0x4833)
    lines = ["// Written by model/gen_cases.py. Each line holds a key, its H3_0 and its H3_1."]
    for _ in range(64):
        key = rng.getrandbits(KEY_BITS)
        lines.append(f"{key:032x} {h3_0(key):03x} {h3_1(key):02x}")
    return lines


CASES = {
    "h3_vectors.hex": h3_vectors,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write testbench input files into tests/cases.")
    parser.add_argument("names", nargs="+", help="file names, or 'all'")
    args = parser.parse_args(argv)

    names = list(CASES) if args.names == ["all"] else args.names
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case file {', '.join(unknown)}")

    CASES_DIR.mkdir(parents=True, exist_ok=True)
    for name in names:
        (CASES_DIR / name).write_text("\n".join(CASES[name]()) + "\n")
        print(f"wrote tests/cases/{name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
