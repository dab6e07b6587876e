#!/usr/bin/env python3
"""Points a patched copy's design.json at its files from the project's root, so that sign-off can run
the copy from there. The bench runs keep their names, which the locked power workload names, because
the patched testbench reads the copy's cases by default. The flow entries keep naming the project's own
settings and constraints, which the ECO's layout stages use and the patch leaves alone."""

import json
import sys


def main():
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    def rooted(name):
        return name if name is None else prefix + "/" + name

    design["files"] = [rooted(name) for name in design["files"]]
    design["inc"] = [rooted(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [rooted(name) for name in bench["files"]]
    bench["inc"] = [rooted(name) for name in bench["inc"]]
    bench["data"] = [rooted(name) for name in bench["data"]]
    design["spec"] = rooted(design["spec"])
    design["model"] = rooted(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    sys.exit(main())
