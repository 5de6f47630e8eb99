#!/usr/bin/env python3
"""Block the spare pins in a held DEF and take the wires off the nets left to route

Usage: block_pins.py HELD_DEF BLOCKAGE_LINES OUT_DEF

The blockage lines go into the BLOCKAGES section. Every net of the NETS section, which the holding
step left with the nets to route, loses its routing, so that the router routes it again from its pins.
"""
import re
import sys


def main(source, lines_file, target):
    text = open(source).read()
    lines = open(lines_file).read()
    added = lines.count("\n")
    section = re.search(r"\nBLOCKAGES (\d+) ;\n", text)
    if section is None:
        sys.exit(f"block_pins: FAIL no BLOCKAGES section in {source}")
    count = int(section.group(1))
    end = text.index("\nEND BLOCKAGES", section.end() - 1)
    text = (text[:section.start()] + f"\nBLOCKAGES {count + added} ;\n" + text[section.end():end + 1]
            + lines + text[end + 1:])

    # Take the routing off the nets left to route
    nets = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    if nets is None:
        sys.exit(f"block_pins: FAIL no NETS section in {source}")
    statements = re.findall(r"-[^;]*;", nets.group(2))
    if len(statements) != int(nets.group(1)):
        sys.exit(f"block_pins: FAIL NETS declares {nets.group(1)} nets, {len(statements)} found")
    unrouted = [re.sub(r"\s*\+ ROUTED .*?(?=\s*(\+ (?!ROUTED)|;))", "", statement, flags=re.S) for statement in statements]
    if any("ROUTED" in statement or "NEW " in statement for statement in unrouted):
        sys.exit("block_pins: FAIL routing left on a net to route")
    text = text[:nets.start(2)] + "\n".join("    " + statement.strip() for statement in unrouted) + text[nets.end(2):]
    open(target, "w").write(text)
    print(f"block_pins: added {added} blockages to the {count} of {source}, took the routing off {len(unrouted)} nets")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
