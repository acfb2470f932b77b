#!/usr/bin/env python3
"""Print the RTL files of one level, from its design description or else from rtl/."""

import glob
import json
import os
import sys


def main():
    level = sys.argv[1]
    description = os.path.join("designs", level + ".json")
    if os.path.isfile(description):
        with open(description) as stream:
            files = json.load(stream)["files"]
    else:
        files = sorted(glob.glob("rtl/*.sv"))
        if "rtl/dmp_pkg.sv" in files:
            files.remove("rtl/dmp_pkg.sv")
            files.insert(0, "rtl/dmp_pkg.sv")
    print(" ".join(files))


if __name__ == "__main__":
    main()
