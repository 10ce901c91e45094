#!/usr/bin/env python3
"""Withdrawn macro check"""

import pathlib
import re
import sys

WITHDRAWN = ("fakeram_256x128",)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_withdrawn.py NETLIST...")
    failed = 0
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"FAIL {path}: no such netlist")
            failed += 1
            continue
        text = strip_comments(path.read_text(errors="replace"))
        clean = True
        for macro in WITHDRAWN:
            hits = [
                text.count("\n", 0, match.start()) + 1
                for match in re.finditer(rf"(?<![\w$\\]){macro}(?![\w$])", text)
            ]
            if hits:
                print(f"FAIL {path}: withdrawn macro {macro} on line {hits[0]} ({len(hits)} uses)")
                failed += 1
                clean = False
        if clean:
            print(f"ok   {path}: no withdrawn macro")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
