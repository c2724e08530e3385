"""Compare every register's fan-in cone in an ECO's database with the same register's in its start database.

Usage: openroad -python scripts/eco_cones.py START.odb ECO.odb REPORT.txt [--changed FILE]

A register's cone is the logic between its functional input pins (D, RESET_B, SET_B, the enables and CLK) and the
nearest registers, latches, clock gates, memories, tie cells and ports. Each net gets a signature from its driver:
the driver's cell type and output pin and the signatures of the driver's inputs, by pin. A leaf stands for itself
by instance and pin name (or port name), so two cones match only where the same cells of the same types join the
same named registers in the same way. Buffers are transparent, so that a buffer that a repair adds or takes away
does not count as a change of function. The scan data pin SCD is left out: the scan chains are judged by the scan
flush.

The registers that the ECO is meant to change are listed in FILE, one glob a line (# starts a comment). The check
fails when a register outside that list has a cone other than its start cone, when a start register is missing
from the ECO's database, or when no register is compared at all.
"""
import argparse
import fnmatch
import hashlib
import re
import sys

import odb

LEAF = re.compile(r"^sg13g2_(s?df|dl|lgcp|slgcp|tie)|^RM_IHPSG13_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
SKIPPED_PINS = {"SCD"}


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def is_signal(iterm):
    return iterm.getSigType() not in ("POWER", "GROUND")


class Cones:
    def __init__(self, block):
        self.block = block
        self.cache = {}

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def signature(self, net):
        """The signature of a net, computed without recursion so that deep adder chains fit."""
        if net is None:
            return "open"
        stack = [net]
        while stack:
            current = stack[-1]
            key = current.getName()
            if key in self.cache:
                stack.pop()
                continue
            driver = self.driver(current)
            if driver is None:
                ports = [bterm.getName() for bterm in current.getBTerms()]
                self.cache[key] = "port:" + ",".join(sorted(ports)) if ports else "undriven"
                stack.pop()
                continue
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if LEAF.match(master) or inst.getMaster().isBlock():
                self.cache[key] = f"leaf:{inst.getName()}/{driver.getMTerm().getName()}"
                stack.pop()
                continue
            inputs = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms()
                      if iterm.isInputSignal() and is_signal(iterm)]
            pending = [n for _, n in inputs if n is not None and n.getName() not in self.cache]
            if pending:
                stack.extend(pending)
                continue
            parts = [(pin, self.cache[n.getName()] if n is not None else "open") for pin, n in inputs]
            if BUFFER.match(master) and len(parts) == 1:
                self.cache[key] = parts[0][1]
            else:
                text = master.split("_")[1] + "." + driver.getMTerm().getName() + "(" + \
                    ",".join(f"{pin}={sig}" for pin, sig in sorted(parts)) + ")"
                self.cache[key] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.cache[net.getName()]

    def register(self, inst):
        return {iterm.getMTerm().getName(): self.signature(iterm.getNet())
                for iterm in inst.getITerms()
                if iterm.isInputSignal() and is_signal(iterm) and iterm.getMTerm().getName() not in SKIPPED_PINS}


def registers(block):
    return {inst.getName(): inst for inst in block.getInsts()
            if re.match(r"^sg13g2_s?df", inst.getMaster().getName())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("report")
    parser.add_argument("--changed", help="file of register name globs that the ECO is meant to change")
    args = parser.parse_args()

    changed = []
    if args.changed:
        with open(args.changed) as listing:
            changed = [line.split("#")[0].strip() for line in listing]
        changed = [glob for glob in changed if glob]

    _start_db, start_block = load(args.start)
    _eco_db, eco_block = load(args.eco)
    start_regs, eco_regs = registers(start_block), registers(eco_block)
    start_cones, eco_cones = Cones(start_block), Cones(eco_block)

    same, expected, differ, missing = [], [], [], []
    for name in sorted(start_regs):
        if name not in eco_regs:
            missing.append(name)
            continue
        if start_cones.register(start_regs[name]) == eco_cones.register(eco_regs[name]):
            same.append(name)
        elif any(fnmatch.fnmatchcase(name, glob) for glob in changed):
            expected.append(name)
        else:
            differ.append(name)
    added = sorted(set(eco_regs) - set(start_regs))

    lines = [
        f"start registers: {len(start_regs)}, ECO registers: {len(eco_regs)}, added: {len(added)}",
        f"cones equal to the start database's: {len(same)}",
        f"cones changed, listed as the ECO's: {len(expected)}",
        f"cones changed, not listed: {len(differ)}",
        f"start registers missing from the ECO: {len(missing)}",
    ]
    lines += [f"  added {name}" for name in added]
    lines += [f"  changed as listed {name}" for name in expected]
    lines += [f"  CHANGED {name}" for name in differ]
    lines += [f"  MISSING {name}" for name in missing]
    failed = bool(differ or missing or not same)
    lines.append(f"ECO CONES {'FAIL' if failed else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5] + lines[-1:]))
    for name in (differ + missing)[:20]:
        print(f"  {name}")
    sys.exit(1 if failed else 0)


main()
