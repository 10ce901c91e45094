#!/usr/bin/env python3
"""Flow stage runner keyed on content"""

import argparse
import fcntl
import hashlib
import pathlib
import shlex
import subprocess
import sys
import time


def digest(inputs, settings):
    hasher = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        hasher.update(name.encode() + b"\0")
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        hasher.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        hasher.update(b"setting\0" + setting.encode() + b"\0")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--stamp", required=True, type=pathlib.Path)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: no command given")

    # Hold the build folder's lock, so that two runs of one design never
    # write the same ORFS results at once, and a run that waited sees the
    # other's stamp.
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    lock = open(args.stamp.parent / "flow.lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        print(f"stage {args.name}: waiting for another run of this design")
        fcntl.flock(lock, fcntl.LOCK_EX)

    key = digest(args.inputs, args.settings)
    outputs_present = all(pathlib.Path(name).exists() for name in args.outputs)
    if outputs_present and args.stamp.is_file() and args.stamp.read_text().strip() == key:
        print(f"stage {args.name}: inputs unchanged, kept")
        return

    # Run the stage and record its key only when it succeeds
    args.stamp.unlink(missing_ok=True)
    print(f"stage {args.name}: running")
    start = time.monotonic()
    shell_line = command[0] if len(command) == 1 else shlex.join(command)
    result = subprocess.run(shell_line, shell=True)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        sys.exit(f"stage {args.name}: failed after {seconds:.0f} s (exit {result.returncode})")
    missing = [name for name in args.outputs if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"stage {args.name}: finished without {' '.join(missing)}")
    args.stamp.write_text(key + "\n")
    args.stamp.with_suffix(".seconds").write_text(f"{seconds:.0f}\n")
    print(f"stage {args.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
