#!/usr/bin/env python3
"""Rewrite a stamp file only when the content hash of its inputs changes."""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [INPUT | -s TEXT]...")
    stamp, items = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    lines = []
    i = 0
    while i < len(items):
        if items[i] == "-s":
            text = items[i + 1]
            i += 2
            digest.update(b"text\0" + text.encode() + b"\0")
            lines.append(f"text {text}")
            continue
        path = items[i]
        i += 1
        try:
            with open(path, "rb") as handle:
                data = handle.read()
        except OSError as error:
            sys.exit(f"stamp: cannot read input {path}: {error}")
        file_hash = hashlib.sha256(data).hexdigest()
        digest.update(path.encode() + b"\0" + file_hash.encode() + b"\0")
        lines.append(f"{file_hash}  {path}")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    try:
        with open(stamp) as handle:
            if handle.read() == text:
                return 0
    except OSError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
