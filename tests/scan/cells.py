#!/usr/bin/env python3
"""Cell models for a gate-level simulation, one per cell that the netlists use."""

import argparse
import glob
import re

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", help="the platform's folder of RVT cell models")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    used = set()
    for path in arguments.netlists:
        with open(path) as handle:
            used.update(CELL.findall(handle.read()))

    # The kit models only the regular-Vt cells. The other flavours share their logic, so each is
    # written as a renamed copy. dff.v is skipped because it redefines the DFFHQN cells without UDPs.
    modules = {}
    primitives = {}
    for name in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        pattern = f"{arguments.models}/asap7sc7p5t_{name}_RVT_TT_*.v"
        for path in sorted(glob.glob(pattern)):
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
                primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
                modules.setdefault(match.group(1), match.group(0))

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        handle.write("`celldefine\n")
        for base, flavour in sorted(used):
            text = modules.get(base)
            if text is None:
                # Fill, decap and tap cells have no ports and no model.
                handle.write(f"module {base}_ASAP7_75t_{flavour};\nendmodule\n\n")
                continue
            handle.write(text.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1) + "\n\n")
        handle.write("`endcelldefine\n")


if __name__ == "__main__":
    main()
