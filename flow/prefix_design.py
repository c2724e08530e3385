#!/usr/bin/env python3
"""Print a copy's design.json with its design and bench sources named from the project's root."""
import json
import sys

design_file, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def named(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = named(design["files"])
design["inc"] = named(design["inc"])
design["bench"]["files"] = named(design["bench"]["files"])
design["bench"]["inc"] = named(design["bench"]["inc"])
# The bench opens its cases from the project's root, where the patched generator's new cases are committed
design["spec"] = f"{prefix}/{design['spec']}" if design.get("spec") else design.get("spec")
design["model"] = f"{prefix}/{design['model']}" if design.get("model") else design.get("model")
design["flow"]["config"] = f"{prefix}/{design['flow']['config']}"
design["flow"]["sdc"] = named(design["flow"]["sdc"])
json.dump(design, sys.stdout, indent=2)
print()
