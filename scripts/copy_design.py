#!/usr/bin/env python3
"""design.json of a patched copy of the project (build/design/src).

The copy's RTL, bench and model replace the project's, and its bench reads the copy's cases
through +cases=FOLDER, which every run is given. Everything else is the project's design.json.

usage: copy_design.py design.json COPY > COPY/../design.json
"""
import json
import sys


def main():
    design_path, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(design_path) as source:
        design = json.load(source)
    design["files"] = [f"{copy}/{path}" for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
    bench["data"] = [f"{copy}/cases"]
    bench["plusargs"] = [f"{args} +cases={copy}/cases" for args in bench["plusargs"]]
    design["model"] = f"{copy}/{design['model']}"
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
