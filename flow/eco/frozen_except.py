#!/usr/bin/env python3
"""Writes the except list of the ECO's [frozen] table from the ECO stage's list of removed gates."""

import argparse
import re

BEGIN = "except = ["
NEW_SINKS = ["u_ctrl.u_lms.lms_hold[*", "u_ctrl.u_lms.rail[*"] + \
    [f"u_ctrl.u_axi.request_data[{bit}]*" for bit in range(9, 16)] + \
    [f"u_ctrl.u_lms.latched_data[{bit}]*" for bit in range(9, 16)]


def rows(names, per_row):
    return ["  " + ", ".join(f'"{name}"' for name in names[start:start + per_row]) + ","
            for start in range(0, len(names), per_row)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="the ECO stage's eco1_removed.txt")
    parser.add_argument("config", help="the sign-off configuration, rewritten in place")
    arguments = parser.parse_args()

    with open(arguments.removed) as handle:
        removed = [line.strip() for line in handle if line.strip()]
    with open(arguments.config) as handle:
        text = handle.read()
    start = text.index(BEGIN)
    end = text.index("\n]\n", start)
    block = "\n".join([BEGIN] + rows(NEW_SINKS, 4) + rows(removed, 6))
    text = text[:start] + block + text[end:]
    text = re.sub(r"and removes the \d+ gates", f"and removes the {len(removed)} gates", text)
    with open(arguments.config, "w") as handle:
        handle.write(text)
    print(f"frozen except: {len(NEW_SINKS)} patterns of new sinks, {len(removed)} removed gates")


if __name__ == "__main__":
    main()
