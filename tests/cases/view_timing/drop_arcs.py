#!/usr/bin/env python3
# =============================================================================
# drop_arcs.py
# Views copy with one port's timing arcs taken out
# =============================================================================
"""usage: drop_arcs.py VIEWS OUT PORT TIMING_TYPE

Links every file of VIEWS into OUT, but for tagcache_FF.lib, which is copied
without the timing groups of PORT whose timing_type is TIMING_TYPE."""

import os
import re
import sys


def drop(text, port, timing_type):
    start = text.find(f'pin("{port}") {{')
    if start < 0:
        sys.exit(f"drop_arcs: no pin {port}")
    following = re.compile(r"\n    (pin|bus)\(|\n  \}").search(text, start + 1)
    end = following.start() if following else len(text)
    pin = text[start:end]
    groups = re.findall(r"\n      timing\(\) \{.*?\n      \}", pin, re.S)
    kept = [group for group in groups if f"timing_type : {timing_type};" not in group]
    if len(kept) == len(groups):
        sys.exit(f"drop_arcs: pin {port} has no {timing_type} arc")
    for group in groups:
        if group not in kept:
            pin = pin.replace(group, "", 1)
    print(f"drop_arcs: {len(groups) - len(kept)} {timing_type} arcs of {port} taken out")
    return text[:start] + pin + text[end:]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    views, out, port, timing_type = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(views):
        target = os.path.join(out, name)
        if name == "tagcache_FF.lib":
            continue
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(views, name)), target)
    with open(os.path.join(views, "tagcache_FF.lib")) as handle:
        text = handle.read()
    with open(os.path.join(out, "tagcache_FF.lib"), "w") as handle:
        handle.write(drop(text, port, timing_type))


if __name__ == "__main__":
    main()
