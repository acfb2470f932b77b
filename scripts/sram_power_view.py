#!/usr/bin/env python3
"""Write the kit's fakeregfile_64x64 Liberty without its own power, for power and IR-drop analysis.

Sign-off adds a fixed power to each SRAM instance, so the kit's internal power tables and
leakage would count twice. Timing tables are kept as they are.
"""

import argparse
import os
import re
import sys
from pathlib import Path

KIT_VIEW = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"


def without_groups(text, name):
    """The text less every group 'name (...) { ... }', matched by braces."""
    kept, position = [], 0
    for match in re.finditer(rf"^[ \t]*{name}\s*\([^)]*\)\s*\{{", text, re.M):
        if match.start() < position:
            continue
        depth, end = 1, match.end()
        while depth:
            if end >= len(text):
                raise ValueError(f"unbalanced braces in a {name} group")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        line_end = text.find("\n", end)
        kept.append(text[position:match.start()])
        position = len(text) if line_end < 0 else line_end + 1
    kept.append(text[position:])
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit-view", default=os.path.expandvars(KIT_VIEW))
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = Path(arguments.kit_view).read_text()
    groups = len(re.findall(r"^\s*internal_power\s*\(", text, re.M))
    text = without_groups(text, "internal_power")
    text, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[\d.eE+-]+", r"\g<1>0.0", text)
    if not groups or leakages != 1 or "internal_power" in text:
        sys.exit(f"{arguments.kit_view}: expected internal power tables and one cell leakage")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"{arguments.output}: {groups} internal power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
