#!/usr/bin/env python3
# =============================================================================
# spec_figures.py
# Sign-off figures against the specification's own bounds
# =============================================================================
"""Fails unless every listed figure is in the sign-off report and in bounds."""
import json
import sys

# Figure, bound and reason. The sign-off limit is looser than the
# specification.
BOUNDS = [
    ("logic_cells", 75000,
     "1.5 times the planned 50,000 cells, where the locked ceiling counts 100,000"),
]

report_path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/tagcache/report.json"

try:
    with open(report_path) as report_file:
        figures = json.load(report_file).get("figures", {})
except (OSError, ValueError) as error:
    print(f"spec_figures: FAIL cannot read {report_path}: {error}")
    sys.exit(1)

failed = 0
for name, bound, reason in BOUNDS:
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        print(f"spec_figures: FAIL {name} missing from {report_path}")
        failed += 1
        continue
    verdict = "pass" if value <= bound else "FAIL"
    failed += verdict == "FAIL"
    print(f"spec_figures: {verdict} {name} {value:g} against {bound:g} ({reason})")

sys.exit(1 if failed else 0)
