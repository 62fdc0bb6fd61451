#!/usr/bin/env python3
"""Print the source files that a module needs, in the order given."""

import re
import sys


def closure(unit, files):
    defines, words = {}, {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(?:module|package)\s+(\w+)", text, re.M):
            defines[match.group(1)] = path
        words[path] = set(re.findall(r"\w+", text))
    needed, queue = set(), [defines.get(unit)]
    while queue:
        path = queue.pop()
        if path is None or path in needed:
            continue
        needed.add(path)
        queue += [defines[w] for w in words[path] if w in defines]
    return [path for path in files if path in needed]


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: filelist.py MODULE FILE...")
    found = closure(sys.argv[1], sys.argv[2:])
    if not found:
        sys.exit(f"filelist: no file defines {sys.argv[1]}")
    print(" ".join(found))
