#!/usr/bin/env python3
import json
import os
import sys

# The copy's design description names the copy's files, so that sign-off,
# the bench and synthesis read the patched sources and never the frozen ones.
COPIED = ("rtl/", "tb/", "models/")


def moved(path, folder):
    return os.path.join(folder, path) if path.startswith(COPIED) or path in ("rtl", "tb", "models") else path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_sources.py FOLDER")
    folder = sys.argv[1]
    path = os.path.join(folder, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    design["files"] = [moved(name, folder) for name in design["files"]]
    design["inc"] = [moved(name, folder) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name, folder) for name in bench[key]]
    design["model"] = moved(design["model"], folder)
    for name in design["files"] + bench["files"]:
        if not os.path.isfile(name):
            sys.exit(f"eco_sources: {name} is missing")
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_sources: {len(design['files'])} RTL and {len(bench['files'])} bench files in {folder}")


if __name__ == "__main__":
    main()
