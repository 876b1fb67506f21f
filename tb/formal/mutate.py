#!/usr/bin/env python3
"""Write a copy of the RTL with one sign-off survivor applied, for the internal checks and the co-simulation."""

import argparse
import json
import re
import sys
from pathlib import Path

# Each change replaces one exact text in one file. The gate hold changes apply to the decision
# gate alone, whose hold is the only one of 9 cycles.
MUTANTS = {
    "rom_valid_reset": [
        ("dpc_rotation_table.sv",
         "    if (reset) begin\n      rom_valid <= 1'b0;\n    end else begin\n      rom_valid <= phase_valid;\n    end\n",
         "    rom_valid <= phase_valid;\n"),
    ],
    "hold_count0": [
        ("dpc_gate_hold.sv",
         "  logic [COUNT_WIDTH-1:0] count;\n",
         "  logic [COUNT_WIDTH-1:0] count_q;\n  logic [COUNT_WIDTH-1:0] count;\n\n"
         "  assign count = count_q | COUNT_WIDTH'(CYCLES == 9);\n"),
        ("dpc_gate_hold.sv", "      count <= '0;\n", "      count_q <= '0;\n"),
        ("dpc_gate_hold.sv", "      count <= COUNT_WIDTH'(CYCLES);\n", "      count_q <= COUNT_WIDTH'(CYCLES);\n"),
        ("dpc_gate_hold.sv", "      count <= count - 1'b1;\n", "      count_q <= count - 1'b1;\n"),
    ],
    "hold_bit2": [
        ("dpc_gate_hold.sv",
         "      count <= count - 1'b1;\n",
         "      count <= (count - 1'b1) ^ ((CYCLES == 9) ? COUNT_WIDTH'(4) : COUNT_WIDTH'(0));\n"),
    ],
    # planted fault: a decision gate hold of 5, too short for the pipelines behind it
    "hold_short": [
        ("dpc_gate_hold.sv",
         "      count <= COUNT_WIDTH'(CYCLES);\n",
         "      count <= COUNT_WIDTH'((CYCLES == 9) ? 5 : CYCLES);\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=["none"] + sorted(MUTANTS))
    parser.add_argument("out", type=Path, help="folder for the copy")
    parser.add_argument("--prefix", default="", help="prefix for every module and package name")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    args = parser.parse_args()

    # copy the design's files in its order
    files = [Path(name) for name in json.loads(args.design.read_text())["files"]]
    texts = {path.name: path.read_text() for path in files}

    # apply the change
    for name, old, new in MUTANTS.get(args.mutant, []):
        count = texts[name].count(old)
        if count != 1:
            sys.exit(f"mutate: {args.mutant}: {count} matches in {name}, expected 1")
        texts[name] = texts[name].replace(old, new)

    # rename modules and the package so that two copies can stand in one simulation
    if args.prefix:
        names = set()
        for text in texts.values():
            names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))
        pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
        texts = {name: pattern.sub(lambda match: args.prefix + match.group(1), text) for name, text in texts.items()}

    args.out.mkdir(parents=True, exist_ok=True)
    listed = []
    for path in files:
        target = args.out / path.name
        target.write_text(texts[path.name])
        listed.append(str(target))
    (args.out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"mutate: {args.mutant} written to {args.out} ({len(listed)} files)")


if __name__ == "__main__":
    main()
