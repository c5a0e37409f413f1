#!/usr/bin/env python3
import json
import pathlib
import sys

design = pathlib.Path(sys.argv[1])
if not design.exists():
    sys.exit(f"design_files: {design} does not exist")
files = json.loads(design.read_text()).get("files") or []
if not files:
    sys.exit(f"design_files: {design} lists no RTL files")
print(" ".join(str((design.parent / name).resolve()) for name in files))
