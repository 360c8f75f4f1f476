#!/usr/bin/env python3
"""Write rtl/flc_h3_pkg.sv and model/flc_h3.json from a fixed seed."""
import json
import random
import sys
from pathlib import Path

SEED = 0x4A484C4D   # "JHLM"
KEY_BITS = 128
H3_0_BITS = 11      # shard in 10:8, way-0 bucket in 7:0
H3_1_BITS = 8       # way-1 bucket


def masks(rng, width):
    # One 128-bit mask per output bit; output bit j is the parity of key & mask[j].
    rows = [rng.getrandbits(width) for _ in range(KEY_BITS)]
    return [sum(((rows[i] >> j) & 1) << i for i in range(KEY_BITS)) for j in range(width)]


def sv_masks(name, values):
    # A function rather than a packed-array parameter, because Icarus cannot read those.
    lines = [f"  function automatic logic [127:0] {name}(input int index);", "    case (index)"]
    for j, value in enumerate(values):
        lines.append(f"      {j}: return 128'h{value:032x};")
    lines += ["      default: return '0;", "    endcase", "  endfunction"]
    return lines


def main():
    root = Path(__file__).resolve().parent.parent
    rng = random.Random(SEED)
    h3_0 = masks(rng, H3_0_BITS)
    h3_1 = masks(rng, H3_1_BITS)

    text = [
        "// H3 hash matrices, written by scripts/gen_h3.py (seed 0x%08X); do not edit." % SEED,
        "package flc_h3_pkg;",
        "",
    ]
    text += sv_masks("h3_0_mask", h3_0)
    text.append("")
    text += sv_masks("h3_1_mask", h3_1)
    text += [
        "",
        "endpackage",
        "",
    ]
    (root / "rtl" / "flc_h3_pkg.sv").write_text("\n".join(text))

    table = {"seed": SEED, "h3_0_mask": [f"{m:032x}" for m in h3_0], "h3_1_mask": [f"{m:032x}" for m in h3_1]}
    (root / "model" / "flc_h3.json").write_text(json.dumps(table, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
