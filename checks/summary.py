#!/usr/bin/env python3
# =============================================================================
# summary.py
# Pass, open and fail count of the CI steps
# =============================================================================
"""Reads 'STEP STATUS' lines and the pending list; exits 1 on an unlisted failure."""
import sys

results_path = sys.argv[1]
pending_path = sys.argv[2] if len(sys.argv) > 2 else None

# Own checks stand in the pending list under keys without a colon.
listed = set()
if pending_path:
    try:
        with open(pending_path) as pending:
            for line in pending:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    listed.add(words[0])
    except FileNotFoundError:
        pass

steps = []
with open(results_path) as results:
    for line in results:
        name, status = line.split()
        steps.append((name, int(status)))

passed = failed = opened = 0
for name, status in steps:
    if status == 0:
        verdict = "pass"
        passed += 1
    elif name in listed:
        verdict = "open (listed in pending)"
        opened += 1
    else:
        verdict = "FAIL"
        failed += 1
    print(f"{name:16s} {verdict}")

print(f"open steps, listed in pending: {opened}")
print(f"ci: {passed} passed, {failed} failed")
sys.exit(1 if failed or not steps else 0)
