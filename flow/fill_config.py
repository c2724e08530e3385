#!/usr/bin/env python3
"""Metal fill rules of the block, from the platform's: Metal1 to Metal5, denser shapes."""
import json
import sys

# TopMetal1 carries the SoC's routes wherever the block's supply pins leave room, and TopMetal2 is the SoC's
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# The platform's 2 x 5 um shapes at 1.0 um from the routing left Metal2 at 20% of the die, below the window rule's
# 25%. Fill may be 1 to 5 um wide at 0.42 um from fill and metal (MFil), so smaller shapes follow the larger ones
# into the gaps between routes, each set along the layer's preferred direction.
ALONG = ([5.0, 5.0, 2.0, 1.0], [2.0, 1.0, 1.0, 1.0])
SPACE = 0.42

# Metal5 fill at 0.42 um took the layer to 60.61% of the die against M5.k's 60% (the straps and routing hold
# 14.04%). At 0.7 um the fill alone covers 34.40% on the same database, so the layer stands near 48%.
LAYER_SPACE = {"Metal5": 0.7}

source, target = sys.argv[1:3]
with open(source) as handle:
    rules = json.load(handle)
missing = [name for name in BLOCK_LAYERS if name not in rules["layers"]]
if missing:
    sys.exit(f"fill_config: {source} has no rules for {', '.join(missing)}")

layers = {}
for name in BLOCK_LAYERS:
    layer = rules["layers"][name]
    shapes = layer["non-opc"]
    long, short = ALONG
    if shapes["height"][0] > shapes["width"][0]:
        shapes["width"], shapes["height"] = list(short), list(long)
    else:
        shapes["width"], shapes["height"] = list(long), list(short)
    shapes["space_to_fill"] = LAYER_SPACE.get(name, SPACE)
    shapes["space_to_non_fill"] = LAYER_SPACE.get(name, SPACE)
    layers[name] = layer
rules["layers"] = layers

with open(target, "w") as handle:
    json.dump(rules, handle, indent=2)
