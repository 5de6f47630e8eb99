#!/usr/bin/env python3
# Matrix case with one wrong word

import argparse
import os
import shutil

# TA field of the report word, bits 24:14
TA_UNIT = 1 << 14


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="final_matrix_r1_1")
    parser.add_argument("--words", default="expected_limit0.hex")
    parser.add_argument("--report", type=int, default=4)
    parser.add_argument("--output", default="build/matrix_bad/cases")
    arguments = parser.parse_args()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
    os.chdir(root)

    # Copy the case folder
    target = os.path.join(arguments.output, arguments.case)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(os.path.join("tests", "cases", arguments.case), target)

    # Move one report's TA by one unit
    path = os.path.join(target, arguments.words)
    with open(path) as handle:
        words = handle.read().split()
    old = int(words[arguments.report], 16)
    new = old ^ TA_UNIT
    words[arguments.report] = f"{new:08X}"
    with open(path, "w") as handle:
        handle.write("\n".join(words) + "\n")
    print(f"matrix_bad: report {arguments.report} of {path} changed from 0x{old:08X} to "
          f"0x{new:08X}")


if __name__ == "__main__":
    main()
