#!/usr/bin/env python3
"""List the hand-off folder: each file with its size and SHA-256, and the commit that made it.

Usage: handoff_list.py FOLDER COMMIT
Fails when a level's folder lacks one of the views that chip integration takes.
"""
import hashlib
import os
import sys

# Each level's views: the abstract, the GDS, the netlist, one SPEF (the kit has one set of extraction rules, so it
# serves every corner), one Liberty view a corner and the constraints of each sign-off mode
VIEWS = ["{d}.lef", "{d}.gds", "{d}.v", "{d}.spef", "{d}_slow.lib", "{d}_typical.lib", "{d}_fast.lib",
         "{d}_func.sdc", "{d}_shift.sdc"]
LEVELS = ["tfu_slice", "steppe_tfu"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_list.py FOLDER COMMIT")
    folder, commit = sys.argv[1:]
    missing = [os.path.join(level, view.format(d=level)) for level in LEVELS for view in VIEWS
               if not os.path.isfile(os.path.join(folder, level, view.format(d=level)))]
    if missing:
        sys.exit(f"handoff_list: missing {' '.join(missing)}")
    print(f"# Hand-off views of Steppe-TFU, made by make handoff at commit {commit}")
    print("# file, bytes, SHA-256")
    for level in LEVELS:
        for name in sorted(os.listdir(os.path.join(folder, level))):
            path = os.path.join(folder, level, name)
            digest = hashlib.sha256()
            with open(path, "rb") as file:
                for block in iter(lambda: file.read(1 << 20), b""):
                    digest.update(block)
            print(f"{level}/{name} {os.path.getsize(path)} {digest.hexdigest()}")


main()
