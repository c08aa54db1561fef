#!/usr/bin/env python3
# =============================================================================
# summary.py
# Pass and fail count of the CI steps
# =============================================================================
import sys

steps = []
with open(sys.argv[1]) as results:
    for line in results:
        name, status = line.split()
        steps.append((name, int(status)))

for name, status in steps:
    print(f"{name:12s} {'pass' if status == 0 else 'FAIL'}")

failed = sum(1 for _, status in steps if status != 0)
print(f"ci: {len(steps) - failed} passed, {failed} failed")
sys.exit(1 if failed or not steps else 0)
