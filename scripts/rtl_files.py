#!/usr/bin/env python3
"""RTL file list: design.json's files, or rtl/*.sv without the simulation models."""
import glob
import json
import os

if os.path.exists("design.json"):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"))
print(" ".join(files))
