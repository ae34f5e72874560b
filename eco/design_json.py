#!/usr/bin/env python3
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
prefix = copy.as_posix() + "/"
design_file = copy / "design.json"
design = json.loads(design_file.read_text())

design["files"] = [prefix + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [f"{args} +cases={prefix}tests/cases" for args in bench["plusargs"]]
design["model"] = prefix + design["model"]

for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
    if not Path(name).exists():
        sys.exit(f"{name} is missing from the patched copy")
design_file.write_text(json.dumps(design, indent=2) + "\n")
