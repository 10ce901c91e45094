#!/usr/bin/env python3
"""Hardened block parameters out of the top netlist"""

import re
import sys


def main():
    path, block = sys.argv[1], sys.argv[2]
    text = open(path).read()
    # The frontend keeps a black box's localparams and genvars as instance
    # parameters, which the hardened block does not have and OpenSTA cannot read.
    pattern = re.compile(rf"^(\s*){block} #\(\n(?:\s*\.\w+\([^)]*\),?\n)*\s*\) ", re.M)
    text, count = pattern.subn(rf"\1{block} ", text)
    open(path, "w").write(text)
    print(f"strip_block_parameters: {count} instances of {block} in {path}")


if __name__ == "__main__":
    main()
