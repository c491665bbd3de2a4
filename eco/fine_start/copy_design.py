#!/usr/bin/env python3
# Design file of the patched copy

import argparse
import json
import sys
from pathlib import Path

# Keys whose values name files or folders, as paths from the project's root
PATH_KEYS = [("files",), ("inc",), ("spec",), ("model",), ("bench", "files"), ("bench", "inc"), ("bench", "data"),
             ("flow", "sdc")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path, help="the copy's folder, relative to the project's root")
    arguments = parser.parse_args()
    path = arguments.copy / "design.json"
    design = json.loads(path.read_text())

    # Point every path that the copy holds into the copy
    # Sign-off reads a design file's paths from the project's root and runs the bench there, so a
    # path left as it is would read release 1.0's file. A path that the copy lacks (the plan) stays.
    moved = 0
    for keys in PATH_KEYS:
        table = design
        for key in keys[:-1]:
            table = table.get(key) or {}
        value = table.get(keys[-1])
        if value is None:
            continue
        names = value if isinstance(value, list) else [value]
        rewritten = []
        for name in names:
            if (arguments.copy / name).exists():
                rewritten.append(str(arguments.copy / name))
                moved += 1
            else:
                rewritten.append(name)
        table[keys[-1]] = rewritten if isinstance(value, list) else rewritten[0]

    # Send the bench to the copy's cases
    # The bench runs from the project's root, where tests/cases holds release 1.0's cases. A bench
    # that takes +cases=FOLDER is given the copy's folder in every run.
    bench = design.get("bench") or {}
    reads_folder = any('"cases=%s"' in file.read_text() for file in (arguments.copy / "tb").glob("*.sv*"))
    if reads_folder and bench.get("plusargs"):
        folder = arguments.copy / "tests" / "cases"
        bench["plusargs"] = [f"{entry} +cases={folder}" for entry in bench["plusargs"]]
        print(f"copy_design: {len(bench['plusargs'])} bench runs read their cases from {folder}")
    else:
        print("copy_design: the bench takes no +cases=FOLDER, so its runs read tests/cases of the project's root")

    missing = [name for name in design.get("files", []) if not Path(name).is_file()]
    if missing:
        print(f"copy_design: FAIL {len(missing)} RTL files missing, first {missing[0]}")
        return 1
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: {moved} paths of {path} point into {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
