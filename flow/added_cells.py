"""List the instances of an ECO's database that its start database lacks, one a line, with their unit's side.

Usage: openroad -python flow/added_cells.py START.odb ECO.odb OUT.txt
Filler cells are left out, since the ECO places them again over the whole die. The script stops with an error when the
ECO database has no new instance, so that an empty list can't stand for a run.
"""
import sys

import odb


def instances(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return {inst.getName(): inst for inst in block.getInsts()}, db


def main():
    start_path, eco_path, out_path = sys.argv[1:4]
    start, _start_db = instances(start_path)
    eco, _eco_db = instances(eco_path)
    added = sorted(name for name, inst in eco.items()
                   if name not in start and inst.getMaster().getType() != "CORE_SPACER")
    if not added:
        sys.exit("added_cells: the ECO database has no instance that the start database lacks")
    with open(out_path, "w") as out:
        out.write("".join(name + "\n" for name in added))
    print(f"added_cells: {len(added)} instances written to {out_path}")


main()
