#!/usr/bin/env python3
"""Compare a block's LEF with another's: byte for byte, else pin by pin in any order."""
import argparse
import re
import sys


def pins_and_rest(path):
    text = open(path).read()
    pattern = re.compile(r"  PIN (\S+)\n.*?\n  END \1\n", re.S)
    pins = {match.group(1): match.group(0) for match in pattern.finditer(text)}
    return text, pins, pattern.sub("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("lef")
    arguments = parser.parse_args()
    text_a, pins_a, rest_a = pins_and_rest(arguments.reference)
    text_b, pins_b, rest_b = pins_and_rest(arguments.lef)
    if text_a == text_b:
        print(f"compare_lef: {arguments.lef} equals {arguments.reference}")
        return 0
    if pins_a == pins_b and rest_a == rest_b:
        order_a = list(pins_a)
        moved = [name for index, name in enumerate(list(pins_b)) if order_a[index] != name]
        print(f"compare_lef: {arguments.lef} holds the same {len(pins_a)} pins and the same outline and obstructions "
              f"as {arguments.reference}, with the pins in another order ({', '.join(moved[:4])} first)")
        return 0
    differing = sorted(name for name in set(pins_a) | set(pins_b) if pins_a.get(name) != pins_b.get(name))
    print(f"compare_lef: {arguments.lef} differs from {arguments.reference}: "
          f"{len(differing)} pins ({', '.join(differing[:5])}){'' if rest_a == rest_b else ', and the rest of the macro'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
