#!/usr/bin/env python3
# =============================================================================
# stamp.py
# Content hash of a stage's inputs
# =============================================================================
"""Write the SHA-256 of the named files (and of any words after --) to STAMP,
but only when it differs from what STAMP holds, so that make redoes a stage
when the content of its inputs changes and never for a date alone.

usage: stamp.py STAMP FILE... [-- WORD...]
"""

import hashlib
import os
import sys


def digest(paths, words):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for word in words:
        total.update(word.encode() + b"\0")
    return total.hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp, rest = argv[1], argv[2:]
    words = []
    if "--" in rest:
        split = rest.index("--")
        rest, words = rest[:split], rest[split + 1:]

    new = digest(rest, words)
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read().strip()
    if new != old:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(new + "\n")


if __name__ == "__main__":
    main(sys.argv)
