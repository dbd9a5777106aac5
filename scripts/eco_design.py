#!/usr/bin/env python3
# ==============================================================
# eco_design.py   design description of the patched copy
# ==============================================================

import json
import sys

design_path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))

# Copied folders
copied = ("rtl/", "tb/", "model/", "tests/")


def moved(path):
    if path.startswith(copied):
        return f"{prefix}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
