#!/usr/bin/env python3
"""Design description of the ECO: the project's, with its sources taken from the patched copy."""

import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "model/", "designs/", "tests/cases/")


def moved(path, source):
    return f"{source}/{path}" if path.startswith(COPIED) else path


def main():
    source, original, output = sys.argv[1:4]
    design = json.loads(Path(original).read_text())
    design["files"] = [moved(path, source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, source) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path, source) for path in design["bench"].get("data", [])]
    if design.get("model"):
        design["model"] = moved(design["model"], source)
    for path in design["files"] + design["bench"]["files"] + design["bench"]["data"]:
        if not Path(path).is_file():
            sys.exit(f"eco_design: {path} does not exist")
    Path(output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
