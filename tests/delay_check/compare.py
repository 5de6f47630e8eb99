#!/usr/bin/env python3
"""The case words in the repository against the words that a revision's model writes now.

Usage: compare.py LOCKED MODEL
LOCKED is the case folder of the repository (tests/cases), MODEL a folder that the revision's
model wrote with `python3 -m model.cases --root MODEL`. Every expected*.hex of MODEL is compared
word by word with its copy in LOCKED, and every other file of MODEL byte by byte. The check fails
on any changed word, on a file or folder of MODEL that LOCKED lacks, on a word file of different
length and on any other file that differs. The project's own cases, committed with their
generator beside the locked ones, are compared the same way.
"""

import argparse
import os
import sys

def words(path):
    with open(path) as handle:
        return [word.upper() for word in handle.read().split()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("locked")
    parser.add_argument("model")
    args = parser.parse_args()

    problems = []
    found = {}
    compared = 0
    others = 0
    if not os.path.isdir(args.model) or not os.listdir(args.model):
        print(f"model cases: FAIL, no cases in {args.model}")
        return 1
    for folder in sorted(os.listdir(args.model)):
        files = sorted(os.listdir(os.path.join(args.model, folder)))
        names = [name for name in files if name.startswith("expected") and name.endswith(".hex")]
        for name in files:
            if name in names:
                continue
            locked_path = os.path.join(args.locked, folder, name)
            if not os.path.isfile(locked_path):
                problems.append(f"{folder}/{name} has no locked copy")
                continue
            with open(locked_path, "rb") as a, open(os.path.join(args.model, folder, name), "rb") as b:
                if a.read() != b.read():
                    problems.append(f"{folder}/{name} differs from its locked copy")
            others += 1
        for name in names:
            locked_path = os.path.join(args.locked, folder, name)
            if not os.path.isfile(locked_path):
                problems.append(f"{folder}/{name} has no locked copy")
                continue
            old = words(locked_path)
            new = words(os.path.join(args.model, folder, name))
            if len(old) != len(new):
                problems.append(f"{folder}/{name}: {len(new)} words against {len(old)} locked")
                continue
            compared += len(new)
            for index, (a, b) in enumerate(zip(old, new)):
                if a != b:
                    found[(folder, name, index)] = (a, b)

    for (folder, name, index), (a, b) in sorted(found.items()):
        problems.append(f"{folder}/{name} report {index}: locked {a}, model {b}")
    for problem in problems:
        print(f"model cases: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"model cases: {verdict}, {compared} words compared, {len(found)} changed, "
          f"{others} other files compared, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
