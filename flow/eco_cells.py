#!/usr/bin/env python3
import re
import sys

SKIPPED = ("FILLER", "DECAP", "TAPCELL")


def components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if match is None:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", match.group(1), re.M):
        if not master.startswith(SKIPPED):
            cells[name] = master
    return cells


base = components(sys.argv[1])
changed = components(sys.argv[2])
added = [name for name in changed if name not in base]
if not added:
    sys.exit("no cell added")
print("\n".join(added))
