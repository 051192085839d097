#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_fault.py  RTL copy with one register's reset removed
# ---------------------------------------------------------------------------

"""RTL copy with the reset assignment of one register removed, for the self test."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file", required=True, help="RTL file that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True, help="folder of the RTL copy")
    arguments = parser.parse_args()

    source = Path(arguments.file)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in source.parent.glob("*.sv"):
        shutil.copy(path, out / path.name)

    # The reset branch is the one that loads a constant
    lines = source.read_text().splitlines(keepends=True)
    constant = re.compile(r"^\s*" + re.escape(arguments.register) + r"\s*<=\s*\d*'[bdh]\w+\s*;")
    hits = [number for number, line in enumerate(lines) if constant.match(line)]
    if len(hits) != 1:
        print(f"reset fault: {len(hits)} constant loads of {arguments.register} in {source}")
        return 1
    removed = lines.pop(hits[0])
    (out / source.name).write_text("".join(lines))
    print(f"reset fault: {source.name}:{hits[0] + 1} removed: {removed.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
