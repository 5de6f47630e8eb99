#!/usr/bin/env python3
"""The case words in the repository against the words that a revision's model writes now.

Usage: compare.py LOCKED MODEL [--removed LIST]
LOCKED is the case folder of the repository (tests/cases), MODEL a folder that the revision's
model wrote with `python3 -m model.cases --root MODEL`. Every expected*.hex of MODEL is compared
word by word with its copy in LOCKED, and every other file of MODEL byte by byte. The check fails
on any changed word, on a file or folder of MODEL that LOCKED lacks, on a word file of different
length and on any other file that differs. The project's own cases, committed with their
generator beside the locked ones, are compared the same way.

LIST names locked word files that predate a change of the model which removes reports, one line
each: the file (FOLDER/NAME) and the words removed. Such a file must equal its locked copy with
exactly those words taken out, in order.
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
    parser.add_argument("--removed", help="locked word files with the words that the model removes")
    args = parser.parse_args()

    # Read the listed removals
    removed = {}
    if args.removed:
        with open(args.removed) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    removed[fields[0]] = [word.upper() for word in fields[1:]]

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
            listed = removed.pop(f"{folder}/{name}", None)
            if listed is not None:
                kept = list(old)
                for word in listed:
                    if word not in kept:
                        problems.append(f"{folder}/{name}: listed word {word} not in the locked copy")
                        break
                    kept.remove(word)
                if new != kept:
                    problems.append(f"{folder}/{name}: {len(new)} words, not the locked {len(old)} "
                                    f"less the {len(listed)} listed")
                compared += len(new)
                continue
            if len(old) != len(new):
                problems.append(f"{folder}/{name}: {len(new)} words against {len(old)} locked")
                continue
            compared += len(new)
            for index, (a, b) in enumerate(zip(old, new)):
                if a != b:
                    found[(folder, name, index)] = (a, b)

    for path in removed:
        problems.append(f"{path} is listed but the model did not write it")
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
