#!/usr/bin/env python3
"""Hand-off manifest of one level's views."""

import argparse
import hashlib
import pathlib
import shutil
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True, help="name of the run that built the database")
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), required=True)
    args = parser.parse_args()

    level = args.level
    views = args.views

    # Copy each mode's constraints beside the views
    for mode, sdc in args.sdc:
        shutil.copyfile(sdc, views / f"{level}_{mode}.sdc")
        print(f"handoff: {level}: constraints of mode {mode} from {sdc}")

    # Give each corner its SPEF
    # The kit's extraction rules hold one RC corner, so every corner's SPEF
    # is the same extraction of the routed database.
    spef = views / f"{level}.spef"
    if not spef.is_file():
        sys.exit(f"handoff: {level}: no SPEF {spef}")
    for corner in CORNERS:
        shutil.copyfile(spef, views / f"{level}_{corner}.spef")

    # List every view with its checksum
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    expected += [f"{level}_{corner}.lib" for corner in CORNERS]
    expected += [f"{level}_{corner}.spef" for corner in CORNERS]
    expected += [f"{level}_{mode}.sdc" for mode, _ in args.sdc]
    missing = [name for name in expected if not (views / name).is_file()]
    if missing:
        sys.exit(f"handoff: {level}: missing views: {', '.join(missing)}")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        sys.exit(f"handoff: {level}: no commit to name: {commit.stderr.strip()}")
    manifest = views / "MANIFEST.txt"
    with open(manifest, "w") as handle:
        handle.write(f"# {level} hand-off views of run {args.run}, listed at commit {commit.stdout.strip()}\n")
        handle.write("# The SPEF of every corner is one extraction: the kit's rules hold one RC corner.\n")
        for name in expected:
            path = views / name
            handle.write(f"{name}\t{path.stat().st_size}\t{sha256(path)}\n")
    print(f"handoff: {level}: {len(expected)} views listed in {manifest}")


if __name__ == "__main__":
    main()
