#!/usr/bin/env python3
"""Print the RTL file list: design.json's files, else every rtl/*.sv."""
import json
import pathlib

design = pathlib.Path("design.json")
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv"))
print(" ".join(files))
