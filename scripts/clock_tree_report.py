#!/usr/bin/env python3
"""clk_core insertion, skew and WIDE against NARROW from the arrival lists of flow/clock_arrivals.tcl."""
import argparse
import statistics
import sys

LIMITS = {"insertion": 2.7, "skew": 0.6, "modes": 0.2}


def read_arrivals(path):
    rows = []
    header = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("register", "gated", "sram", "gate"):
                raise SystemExit(f"CLOCK TREE FAIL: {path}:{number} can't be read: {line.strip()}")
            kind, arrival, depth, pin, gate = fields
            rows.append({"kind": kind, "arrival": float(arrival), "depth": int(depth), "pin": pin, "gate": gate})
    if not rows:
        raise SystemExit(f"CLOCK TREE FAIL: {path} lists no clk_core sink")
    return header, rows


def summary(mode, header, rows):
    sinks = [row for row in rows if row["kind"] != "gate"]
    kinds = {kind: [row for row in sinks if row["kind"] == kind] for kind in ("register", "gated", "sram")}
    for kind, found in kinds.items():
        if not found:
            raise SystemExit(f"CLOCK TREE FAIL: no {kind} sink in mode {mode}")
    latest = max(sinks, key=lambda row: row["arrival"])
    earliest = min(sinks, key=lambda row: row["arrival"])
    deepest = max(kinds["gated"], key=lambda row: (row["depth"], row["arrival"]))
    print(f"{mode}: {header}")
    print(f"  {len(kinds['register'])} registers, {len(kinds['gated'])} gated registers, "
          f"{len(kinds['sram'])} SRAM clock pins")
    for kind, found in kinds.items():
        arrivals = [row["arrival"] for row in found]
        print(f"  {kind:8s} arrival {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
              f"mean {statistics.mean(arrivals):.3f} ns, {min(row['depth'] for row in found)} to "
              f"{max(row['depth'] for row in found)} cells")
    sram = kinds["sram"][0]
    register = min(kinds["register"], key=lambda row: abs(row["arrival"] -
                                                          statistics.mean(r["arrival"] for r in kinds["register"])))
    print(f"  an SRAM clock pin      {sram['arrival']:.3f} ns  {sram['pin']}")
    print(f"  an ungated register    {register['arrival']:.3f} ns  {register['pin']}")
    print(f"  deepest gated register {deepest['arrival']:.3f} ns  {deepest['pin']} "
          f"({deepest['depth']} cells, behind {deepest['gate']})")
    print(f"  earliest {earliest['arrival']:.3f} ns  {earliest['pin']}")
    print(f"  latest   {latest['arrival']:.3f} ns  {latest['pin']}")
    return {"insertion": latest["arrival"], "skew": latest["arrival"] - earliest["arrival"],
            "mean": statistics.mean(row["arrival"] for row in sinks)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("wide")
    parser.add_argument("narrow")
    args = parser.parse_args()

    figures = {}
    for mode, path in (("wide", args.wide), ("narrow", args.narrow)):
        figures[mode] = summary(mode, *read_arrivals(path))

    misses = []
    for mode, found in figures.items():
        for item in ("insertion", "skew"):
            verdict = "ok" if found[item] <= LIMITS[item] else "MISS"
            print(f"CLOCK {mode:6s} {item:9s} {found[item]:.3f} ns  limit {LIMITS[item]:.1f} ns  {verdict}")
            if verdict != "ok":
                misses.append(f"{mode} {item} {found[item]:.3f} ns")
    difference = abs(figures["wide"]["insertion"] - figures["narrow"]["insertion"])
    verdict = "ok" if difference <= LIMITS["modes"] else "MISS"
    print(f"CLOCK wide-narrow insertion {difference:.3f} ns  limit {LIMITS['modes']:.1f} ns  {verdict}")
    if verdict != "ok":
        misses.append(f"wide against narrow {difference:.3f} ns")

    if misses:
        print("CLOCK TREE FAIL: " + ", ".join(misses))
        return 1
    print("CLOCK TREE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
