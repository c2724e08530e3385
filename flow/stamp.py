#!/usr/bin/env python3
"""Write a stage's input hash, touching the stamp only when the content changes."""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--value", action="append", default=[], help="setting that the stage depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(f"value {value}\n".encode())
    for path in args.files:
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest.update(f"file {path}\n".encode())
        with path.open("rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)

    line = digest.hexdigest() + "\n"
    if not args.stamp.exists() or args.stamp.read_text() != line:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(line)


if __name__ == "__main__":
    main()
