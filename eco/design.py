#!/usr/bin/env python3
# Design description of the patched copy
import json
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))

# Point every RTL, bench and model file at the copy
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"

text = json.dumps(design, indent=2) + "\n"
try:
    unchanged = open(target).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    open(target, "w").write(text)
print(f"eco: design description in {target}")
