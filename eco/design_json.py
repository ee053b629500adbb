#!/usr/bin/env python3
"""Writes the design.json of a patched copy with paths from the top of the repository.

Sign-off reads every path of design.json from the folder that it runs in, and
runs the bench there too, so each run also gets +cases= with the copy's case
folder.
"""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy", help="the patched copy, relative to the top of the repository")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    copy = arguments.copy.rstrip("/")
    design = json.loads((Path(copy) / "design.json").read_text())

    def moved(path):
        return None if path is None else f"{copy}/{path}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench[key]]
    bench["plusargs"] = [f"{run} +cases={copy}/tests/cases/" for run in bench["plusargs"]]
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
