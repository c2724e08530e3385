#!/usr/bin/env python3
"""Setup and hold of every mode and corner after an ECO stage: exit 2 on a negative slack, 1 on a missing or unparsed
result."""

import pathlib
import re
import sys

MODES = ("wide", "narrow", "shift")
CORNERS = ("slow", "typ", "fast")
LINE = re.compile(r"^(\w+) (\w+) setup (-?\d+\.\d+) hold (-?\d+\.\d+)$")


def main():
    folder = pathlib.Path(sys.argv[1])
    failures = []
    broken = False
    print(f"{'mode':8} {'corner':6} {'setup':>8} {'hold':>8}")
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}.{corner}.txt"
            if not path.is_file():
                failures.append(f"{path}: missing")
                broken = True
                continue
            text = path.read_text().strip()
            match = LINE.match(text)
            if not match or match.group(1, 2) != (mode, corner):
                failures.append(f"{path}: unparsed line {text!r}")
                broken = True
                continue
            setup, hold = float(match.group(3)), float(match.group(4))
            print(f"{mode:8} {corner:6} {setup:8.4f} {hold:8.4f}")
            if setup < 0:
                failures.append(f"{mode} {corner}: setup {setup:.4f} ns")
            if hold < 0:
                failures.append(f"{mode} {corner}: hold {hold:.4f} ns")
    for failure in failures:
        print(f"ECO CHECK: {failure}")
    print(f"ECO CHECK {'FAIL' if failures else 'PASS'}: {folder}")
    if broken:
        return 1
    return 2 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
